Top: sign-off checks on the routed top of the second clean run
==============================================================

``signoff run`` with ``--only`` design, size, structure, crossings, antenna, parasitics,
electrical, slack, corners, placement, grid, exceptions, constrained, clocks, sdc, routing, power
and ir, at ``-j 8``, on ``build/fld_top/6_final.odb`` of the clean ``make signoff`` run of
``785a2ac`` (``runs/signoff_clean/second_run.rst``), before the top's ECO. The configuration was
``signoff/fld_top.toml`` with its paths made absolute, so that it read that run's build. Log:
``signoff_route.log``. The bench, coverage, mutants, gate simulation, equivalence, RTL, macros, DRC
and LVS checks were left out for time.

The route stage took 3 hours 10 minutes: 1 hour 55 minutes of detailed routing to 0 markers in 20
rounds, then two antenna rounds (66 nets and 94 diodes, then 3 nets), which ended at 0 antenna
nets and 0 markers.

.. list-table:: Against the first sign-off run (``signoff_first.rst``, commit ``fa1a048``)
   :header-rows: 1

   * - Check
     - First run
     - This run
   * - clocks
     - FAIL, scan_clk port skew 2.39 ns
     - PASS (19 of 19)
   * - slack
     - FAIL, func setup -0.904 ns, shift hold -2.30 ns, output hold -1.69 ns
     - FAIL, func setup -0.780 ns (66 endpoints, ``u_sector3/sec_active`` to ``dec_data``), shift hold -0.031 ns at typical and -0.043 ns at fast (``u_ahb`` to ``u_regbus``)
   * - electrical
     - FAIL, 307 pins over 1 ns, worst 1.565 ns
     - FAIL, 248 pins over 1 ns, worst 1.621 ns (``u_output/_1034_/A1``)
   * - antenna
     - FAIL, 84 nets
     - PASS
   * - ir
     - FAIL, VSS 1.34%
     - PASS
   * - crossings, structure
     - FAIL, 90 unlisted crossings; ``ahb_htrans[0]`` unread
     - PASS

The shift hold repair ran at the slow corner only, where the remaining hold figures are met; the
typical and fast corners still see the two trees' mismatch on the shortest ``hclk`` to ``dclk``
paths. The power figure here (6.76 mW) leaves out the partitions, whose own sign-off report this
run could not find from the project's root.
