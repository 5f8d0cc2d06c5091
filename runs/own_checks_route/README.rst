Own checks on the routed top of the second clean run
====================================================

The project's own checks (``doc/checks.rst``) on the top's ``6_final`` from the clean ``make
signoff`` run of ``785a2ac``, before its ECO, with the partition's ``7_eco`` from the same run. The
SPEF files were those that the sign-off run of ``signoff_route.rst`` extracted. The databases,
netlists and SPEF files were given by the checks' variables (``TOP_NETLIST``, ``TOP_SPEF_SLOW`` and
so on), because the run's own sign-off folder held the partition only.

The first pass (``verdicts_first_pass.txt``) named the sign-off folder through ``SIGNOFF_DIR``,
which the Makefile sets for itself, so flat timing, the crossing report and the clock check found
no SPEF and failed; scan shift (2 chains of the partition, 10 of the top) and the four-state
simulation passed. Later passes gave the ``.txt`` files here:

- flat timing: FAIL, func slow and shift fast (table below);
- crossing report: FAIL, 73 negative slacks over 928 crossing endpoints, all setup at the slow
  corner, dclk to dclk2 (``dec_data``, worst -0.897 ns) and dclk to dclk4 (worst -0.338 ns);
- clock check: FAIL at slow, 3 figures over 0.8 ns (skew within dclk 1.286 ns for setup, the dclk4
  to dclk pair -0.318 ns, and dclk to dclk4 at 0.799 ns within the limit); insertion delay 3.055
  to 4.013 ns against 5.1 ns; fast passes;
- floorplan figures: PASS, with the IR-drop sum at 0.190% (partition 0.097%, top 0.093%).

.. list-table:: Flat timing, worst slack (ns)
   :header-rows: 1

   * - Mode and corner
     - dclk
     - dclk2
     - dclk4
     - hclk or scan_clk
   * - func slow, setup
     - -0.211
     - -0.897 (63 endpoints)
     - -0.338
     - +3.293
   * - func fast, hold
     - +0.018
     - +0.125
     - +0.020
     - +0.122
   * - shift slow, hold
     - 
     - 
     - 
     - +0.056
   * - shift fast, hold
     - 
     - 
     - 
     - -0.043 (35 endpoints)

The setup misses are those that the top's ECO works on (``runs/fld_top/eco_first.rst``), and the
shift hold miss at fast is the one that the tree stage's fast-corner shift session of ``12ebd06``
was added for; that session was later dropped, and the ECO stage's shift sessions at the typical
and fast corners repair shift hold on the extracted wires instead (``605ddd8``).
