Top, first sign-off run
=======================

``signoff run signoff/fld_top.toml -j 12 --only`` every check but ``drc``, on the database of
``runs/fld_top/route_first.rst`` (commit fa1a048), partition views from the clean run of 0d58349.
The kit's DRC deck was left out for time. Verdict: **SIGNOFF FAIL** (log ``signoff_first.log``):
21 passed (design, size, equiv, placement, grid, parasitics, bench, corners, constrained,
exceptions, rtl, sdc, coverage, macros, gatesim, power, routing, lvs, mutants, levels, goals);
failed structure, crossings, antenna, ir, slack, clocks, electrical and record; drc not run.

What each miss says, from the log:

- slack: setup -0.904 ns in func at the slow corner, ``u_sector3/sec_active`` to
  ``u_output/dec_data[29]_reg`` (62 of 2,051 endpoints); in shift, hold -2.30 ns at slow and
  -1.48 ns at typical from ``u_ahb/address[4]_reg`` to ``u_regbus/cfg_addr[4]_reg`` (76 endpoints)
  and output hold -1.69 ns on ``ahb_hrdata``.
- electrical: 307 pins over the 1 ns slew limit, worst 1.565 ns at ``u_output/_1486_/B1`` and at
  the antenna diode beside it: long partition output wires into the output mux, left unbuffered.
  The same slew drives the dec_data setup miss.
- clocks: scan_clk port skew 2.39 ns (limit 1.2) over 85 of 244 port registers in shift; the
  hclk-side registers see scan_clk through a tree built for hclk, which also gives the shift hold
  misses above.
- antenna: 84 nets over the ratio (worst 241), as the route stage left them.
- ir: VSS drop 1.34% (limit 1%) at the diodes beside the partitions.
- crossings: 90 crossings without a ``[[crossing]]`` entry in ``signoff/fld_top.toml`` (the reset
  synchronisers and the AHB request/acknowledge handshake).
- structure: ``ahb_htrans[0]`` is unread and not listed under ``[[allow]]``.
- record: ``runs/signoff.csv`` has no fld_top figures yet.

Figures: synthesized cells 6,553; die 7.98 mm2; cell area 186,220 um2; wire 2,422,800 um; power
63.8 mW; timed endpoints 5,211.
