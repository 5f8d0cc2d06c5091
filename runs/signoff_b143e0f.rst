Clean sign-off of release 1.0
=============================

``make signoff`` ran once, without a break, from a clean checkout of ``b143e0f`` (release 1.0) with an
empty ``build/``. Nothing was started by hand between its targets, so it is the first run in
which one commit took both levels from RTL to GDS and through every check in one piece. Every
stage ran with 8 threads, as the stage inputs pin it.

.. list-table:: Targets of the run (times of day from the logs' file times)
   :header-rows: 1

   * - Target
     - From
     - To
     - Result
   * - partition, RTL to ``7_eco``
     - 00:55
     - 01:21
     - 0 markers
   * - partition sign-off, beside the top's layout
     - 01:21
     - 01:59
     - SIGNOFF PASS, 30 passed
   * - top, views to ``7_eco``
     - 01:21
     - 01:56
     - 0 markers
   * - top sign-off
     - 01:59
     - 02:09
     - SIGNOFF PASS, 31 passed
   * - ``make own-checks``
     - 02:09
     - 02:23
     - PASS: own checks

The whole run took 1 hour 27 minutes. Its summary::

  fld_sector: SIGNOFF PASS fld_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
  fld_top: SIGNOFF PASS fld_top: 31 passed; not applicable: frozen, rebuilt, faults
  own checks: PASS: own checks

Both levels compared the lock (``PASS lock 2 of 2``) and the recorded figures (``PASS record``,
17 of 17 at the top). The logs are ``fld_sector/signoff_b143e0f.log``,
``fld_top/signoff_b143e0f.log`` and ``fld_top/own_checks_b143e0f.log``, and the crossing excerpt
is ``fld_top/crossings_b143e0f.txt``.

Against the a33c8df run
-----------------------

The a33c8df run had signed off the same flow, but from a clone that was pulled to a newer commit
before the top's ECO, with the top's sign-off and the own checks started by hand. This run gave
the same results from one commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - a33c8df run
     - b143e0f run
   * - partition setup, hold (ns)
     - +0.02814, +0.013955
     - +0.02814, +0.013955
   * - top setup, hold (ns)
     - +0.404462, +0.018952
     - +0.404462, +0.018952
   * - top cell area (um2), wire length (um)
     - 198,062, 2,465,570
     - 198,062, 2,465,570
   * - top power on the workload (mW)
     - 64.033
     - 64.033
   * - own-check report
     - ``own_checks_a33c8df.log``
     - equal line for line, but for the make lines
   * - crossing excerpt
     - ``crossings_a33c8df.txt``
     - equal but for the commit in its title

The synthesized and final netlists of both levels are byte for byte equal to those of the a33c8df
run, and the SPEF files differ only in their ``*DATE`` line. ``make pictures`` on this run's
databases drew both layout pictures byte for byte equal to those committed.

Release sign-off
----------------

``signoff run signoff/NAME.toml --release`` on this run's databases, in the same checkout, gave
SIGNOFF PASS at both levels (``fld_sector/release_b143e0f.log``, ``fld_top/release_b143e0f.log``).

Hand-off and strict antenna
---------------------------

``make handoff`` in the same checkout wrote every view of both levels from this run's databases
and ended in ``PASS: handoff of fld_sector fld_top``, with the same PASS and Note lines as on the
a33c8df run's databases. ``scripts/strict_antenna.sh`` of ``e65a5cd`` (the one that fixes the
report path) on this run's ``fld_top/7_eco.gds`` ended in::

  0 markers, worst cumulative ratio 0.0, limit 220
  PASS: strict antenna

Not covered
-----------

The bench of ``b143e0f`` has eleven runs. The two runs added after the release (``mac_edges`` and
the capture cycle of ``ahb``) were checked with ``signoff run --only`` on this run's databases
(bench, gate simulation, coverage and mutants), not in a whole sign-off.
