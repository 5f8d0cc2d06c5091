Top: scan_clk balance on the hclk side
======================================

The first top sign-off run (``signoff_first.rst``) missed scan_clk port skew by 2.39 ns against its
1.2 ns limit and shift hold by 2.30 ns, from ``u_ahb`` to ``u_regbus``. In shift both root muxes pass
``scan_clk``. The 104 ``hclk`` registers then hang on their own short tree, and every other register
on the ``dclk`` trunk, branches and taps, about 2.6 ns later.

Cause and fix
-------------

A first fix (commit ``98a00fb``) padded the ``hclk`` tree after its root mux. That moved the ``hclk``
registers' mean arrival in func as well, from which the AHB-Lite port budgets count, and
``hresetn`` into the ``dclk`` reset synchronizer then missed its 8.477 ns bound by 1.971 ns at the
tree stage. Commit ``4a9fa6a`` puts the pads on the mux's ``scan_clk`` input instead (A1), which
func deselects, in a session of its own after the tree (``flow/hold_shift.tcl``, shift constraints,
slow corner, clock wires estimated on Metal5). The same session repairs hold with a 0.1 ns margin on
the paths that start or end at an ``hclk`` register.

From ``build/fld_top/4_hold_shift.log`` of the clean ``make signoff`` run of ``4a9fa6a``::

  Round 1: scan_clk at the hclk registers 0.941, at the others 3.591, pad 17
  Round 5: scan_clk at the hclk registers 3.497, at the others 3.589, pad 0
  scan_clk pad buffers on the hclk mux: 26

.. list-table:: Tree stage, slow corner, placement estimate
   :header-rows: 1

   * - Figure
     - ``98a00fb`` (hclk tree padded)
     - ``4a9fa6a`` (scan_clk input padded)
   * - func setup, dclk
     - -1.971 ns (``hresetn`` bound)
     - +0.116 ns
   * - func setup, dclk2, dclk4, hclk
     - +0.052, +0.073, +2.938 ns
     - +0.029, +0.073, +3.095 ns
   * - shift hold before repair, hclk side
     - -0.602 ns
     - -0.044 ns
   * - shift hold buffers
     - 77
     - 48

The ``98a00fb`` session estimated the clock wires with the default layer, which read the long
``dclk`` branches 1.3 ns slower than the Metal5 estimate that the tree stage pads to; hence its
larger hold figure. Whether the balance holds on the routed wires is judged by sign-off's clocks
and slack checks on the routed top.
