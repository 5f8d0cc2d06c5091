Top: first ECO on the routed top
================================

``flow/eco_top.tcl`` ran as the top's ``eco`` stage in the clean ``make signoff`` run of ``785a2ac``
(``runs/signoff_clean/second_run.rst``), on ``6_final`` (``signoff_route.rst``). The slow session
read the flow's SPEF scaled to sign-off's slow RC and repaired slew and capacitance with 20%
margins (248 slew misses found, 178 buffers in 203 nets, 58 cells resized), then setup with a
0.2 ns margin (87 endpoints), and rerouted 965 nets. Antenna repair then took three rounds (73 nets
and 108 diodes, 6 nets and 9 diodes, 1 net and 9 diodes) to 0 antenna nets and 0 router markers. The
session took 58 minutes. The fast session found no hold miss and changed nothing (25 s).

Sign-off checks on ``7_eco`` (the same ``--only`` list as ``signoff_route.rst``, log
``signoff_eco.log``):

.. list-table::
   :header-rows: 1

   * - Check
     - ``6_final``
     - ``7_eco``
   * - slack
     - func setup -0.780 ns (66 endpoints, ``dec_data``); shift hold -0.043 ns at fast
     - func setup -0.167 ns (4 endpoints, ``u_registers/hysteresis`` to
       ``u_predictor/serving_value``, dclk4); every hold figure met (+0.011 ns)
   * - electrical
     - 248 pins over 1 ns, worst 1.621 ns
     - 21 pins over, worst 2.145 ns at ``fanout3609/A``
   * - routing
     - PASS
     - FAIL: 3 clock nets open, 8 Metal4 shorts between clock branch nets and the partitions'
       clock pins, 10 minimum-area markers on the same nets
   * - parasitics
     - PASS
     - FAIL: the 3 open clock nets are not annotated
   * - clocks, antenna, ir, crossings, structure, power, grid
     - PASS
     - PASS

Two faults of the ECO script lie behind the new misses:

* Its antenna rounds put diodes on clock nets (``ANTENNA_97`` on ``clock_branch_u_sector3_2_net``,
  ``ANTENNA_98`` on ``clock_branch_u_sector0_0_net``), and the reroute of those double-width trunk
  and branch nets left them open and shorted at the partitions' clock pins. The route stage's own
  antenna rounds had left every clock net whole. The next version should keep the clock network out
  of the ECO's antenna repair and out of its reroute.
* The resizer estimated the nets of its new buffers with no parasitics (``EST-0027``), so several
  ``sg13g2_buf_1`` fanout buffers that it swapped pins on or added drive far more wire than it saw:
  21 slews over the limit after extraction.

The ECO's own extraction and sign-off agree on setup (-0.167 ns on dclk4).
