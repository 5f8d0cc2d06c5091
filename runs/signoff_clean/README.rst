First make signoff from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit 0d58349 with an empty ``build/``, on 8 threads for
the flow and ``-j 6`` for the partition's sign-off, started at 05:34 on 2026-12-22. The clone had
no lock folder beside it, so ``lock`` had nothing to compare (N/A) in this run; CI runs it.

Partition
---------

The partition went from RTL to ``7_eco`` in 28 minutes (synthesis 28 s, placement 76 s, tree
273 s, route 825 s, finish 24 s, ECO and views about 6 minutes). Its ECO slack report equals the
one of the earlier incremental build byte for byte, so the flow repeats from committed files.

``signoff run signoff/fld_sector.toml`` then gave **SIGNOFF PASS** (log: ``fld_sector.log`` here):
28 checks passed and six had nothing to judge (lock, frozen, rebuilt, levels, goals, faults). The
kit's DRC deck took 40 of its 41 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner, max RC
     - +0.061 ns
   * - hold slack, fast corner, min RC
     - +0.018 ns
   * - utilization
     - 52.25%
   * - synthesized cells, registers
     - 23,056, 3,109
   * - power, workload
     - 14.18 mW
   * - lines, branches covered
     - 98.8%, 98.1%
   * - mutants caught, all and control
     - 86.7%, 90.0%

Top
---

The top was synthesized, placed and given its tree on the new views in under two minutes. The
fast-corner hold stage found one dclk endpoint (``dec_phase``, -0.208 ns) and ended at +0.120 ns.
Global routing had no overflow (Metal3 29%, Metal5 19% of capacity). Slack on the global routes,
slow corner: dclk +0.672, dclk2 +0.070, dclk4 -0.569 ns (20 endpoints), hclk +2.901 ns; hold
+0.176 ns. The dclk4 misses are the paths from the dclk configuration register ``hysteresis`` into
the predictor's ``serving_value``, which had +0.047 ns with placement estimates on the same
database: the global-route estimate adds about 0.6 ns, as on the partition.

Detailed routing converged to 0 markers in round 16 (21,795 markers after the first round). Then
``check_antennas`` found 84 nets. The first antenna round placed 150 diodes and routed again for
70 minutes to 0 markers, leaving 8 nets; the second placed 9 diodes and routed to 0 markers,
leaving 1 net; the third placed 2 diodes and was at 12 markers after its second pass.

The run was stopped there, at 10:03, on a wrong reading: the route log's file date had not moved
for an hour, which was taken for a stall, but OpenROAD writes its log in blocks and the rounds were
converging. Before that was seen, commit fa1a048 had taken the antenna rounds after detailed
routing out of the top's flow, and the top was rebuilt from that commit on the partition of this
run (``runs/fld_top/route_first.rst``), so the top of this session keeps the antenna misses that
the rounds would have mended. The rounds are back in the flow from the commit after fa1a048. The
clean run of ``make signoff`` therefore has no top verdict.
