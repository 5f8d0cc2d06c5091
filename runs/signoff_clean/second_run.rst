Second make signoff from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit ``98a00fb`` with an empty ``build/``, on 8 threads
for the flow and ``-j 6`` for the partition's sign-off, started at 15:11 on 2026-12-22. The clone
had no lock folder beside it, so ``lock`` had nothing to compare (N/A); CI runs it.

Twice the top's flow changed before its route began. At 16:40 the clone was brought to ``4a9fa6a``
(shift balance moved from the ``hclk`` tree to the mux's ``scan_clk`` input,
``runs/fld_top/shift_balance.rst``), and at 16:49 to ``785a2ac`` (the first row above the
partitions removed, ``runs/fld_top/ir_rail.rst``), each time by ``git pull`` and a new ``make
signoff``. Make rebuilds a stage when its inputs' content changes, so it rebuilt the top from
synthesis, whose configuration file had changed, and none of the partition's stages, whose inputs
were the same in all three commits. Each invocation ran the partition's sign-off again.

Partition
---------

The partition went from RTL to its views in 26 minutes (synthesis 18 s, placement 52 s, tree
245 s, route 810 s, finish 23 s, ECO 345 s, three views 35 s). The last sign-off run, on
``785a2ac``, gave **SIGNOFF PASS** (log: ``second_run_fld_sector.log``): 28 checks passed and six
had nothing to judge (lock, frozen, rebuilt, levels, goals, faults). It took 51 minutes beside the
top's route, nearly all of them in the kit's DRC deck (3,080 s). Its figures equal those of the first clean run:
setup +0.061 ns at the slow corner, hold +0.018 ns at the fast corner, 23,056 synthesized cells,
14.18 mW.

Top
---

The top was rebuilt from synthesis on ``785a2ac``: placement and the tree stage in under two
minutes, the route stage in 3 hours 10 minutes (1 hour 55 minutes of detailed routing to 0 markers
in 20 rounds, then two antenna rounds, 66 nets and then 3, to 0 antenna nets), and the ECO stage in
59 minutes (``runs/fld_top/eco_first.rst``). The top's ``signoff run`` then started at about 21:00
with ``-j 12``. The session's records were written at 21:25, while it was still running the DRC deck
(with the extra rules, since this commit predates ``[decks] extra_rules = false`` for the top),
slack and electrical; ``second_run_fld_top_partial.log`` is its log at that time, with no verdict
line.

By then equiv, bench, coverage, mutants, macros, rtl, gatesim, power, placement, grid, corners,
constrained, exceptions and sdc had passed. routing, parasitics and lvs failed on the three clock
nets that the ECO left open. structure, antenna, crossings, clocks and ir failed only on their
``pending/*`` item: each found nothing under its pending row of ``785a2ac``, so each of those checks
passed, and the rows are gone from ``signoff/pending`` since. Slack and electrical on the same
database are in ``runs/fld_top/eco_first.rst`` (func setup -0.167 ns, 21 slew misses). The own
checks of ``make signoff`` had not run; ``runs/own_checks_route/README.rst`` has them on the routed
top before the ECO.
