Clean sign-off of release 1.1
=============================

``make signoff`` ran once, without a break, from a clean checkout of ``608c97c`` (release 1.1)
with an empty ``build/`` (a link to a new folder under ``/var/cache``) and the lock present. It
built release 1.0 from RTL to GDS at both levels, then the DRC ceiling ECO on release 1.0's final
top, and signed off all three. Nothing was started by hand between its targets. Every stage ran
with 8 threads, as the stage inputs pin it, on a 15-core machine that ran other jobs beside it
during the partition's layout and sign-off (the release bench on the ECO, below, and the strict
antenna deck on the ECO's GDS of the earlier build).

.. list-table:: Targets of the run (times of day from the logs' file times)
   :header-rows: 1

   * - Target
     - From
     - To
     - Result
   * - partition, RTL to ``7_eco``
     - 16:14
     - 16:42
     - 0 markers
   * - partition sign-off, beside the top's layout
     - 16:42
     - 17:35
     - SIGNOFF PASS, 30 passed
   * - top, views to ``7_eco`` and its GDS
     - 16:42
     - 17:26
     - 0 markers
   * - ECO build: patched copy, synthesis, ``8_drc_max`` and its GDS
     - 17:35
     - 17:39
     - 0 markers, 43 cells added
   * - top sign-off, beside the ECO build
     - 17:35
     - 17:49
     - SIGNOFF PASS, 31 passed
   * - ECO sign-off
     - 17:49
     - 18:05
     - SIGNOFF PASS, 32 passed
   * - ``make own-checks``
     - 18:05
     - 18:25
     - PASS: own checks
   * - ``make own-checks-eco``
     - 18:25
     - 18:46
     - PASS: own checks

The whole run took 2 hours 32 minutes. Its summary::

  fld_sector: SIGNOFF PASS fld_sector: 30 passed; not applicable: frozen, rebuilt, levels, faults
  fld_top: SIGNOFF PASS fld_top: 31 passed; not applicable: frozen, rebuilt, faults
  fld_top_drc_max: SIGNOFF PASS fld_top_drc_max: 32 passed; not applicable: rebuilt, faults
  own checks: PASS: own checks
  own checks, drc_max: PASS: own checks

All three compared the lock (``PASS lock``) and the recorded figures (``PASS record``, 17 of 17
at both tops). The ECO's run passed ``frozen`` (6 of 6), ``goals`` (7 of 7) and ``levels``
against the partition's run of the same build. The logs are ``fld_sector/signoff_608c97c.log``,
``fld_top/signoff_608c97c.log``, ``fld_top/own_checks_608c97c.log``,
``fld_top_drc_max/signoff_608c97c.log`` and ``fld_top_drc_max/own_checks_608c97c.log``, and the
ECO's crossing excerpt is ``fld_top_drc_max/crossings_608c97c.txt``.

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - earlier run
     - 608c97c run
   * - partition setup, hold (ns)
     - +0.02814, +0.013955 (b143e0f run)
     - +0.02814, +0.013955
   * - top setup, hold (ns)
     - +0.40446, +0.018952 (b143e0f run)
     - +0.40446, +0.018952
   * - top cell area (um2), wire length (um), power (mW)
     - 1.9806e+05, 2.4656e+06, 64.033 (b143e0f run)
     - 1.9806e+05, 2.4656e+06, 64.033
   * - ECO setup, hold (ns)
     - +0.16886, +0.019638 (707d3e4 run on the b143e0f run's databases)
     - +0.16886, +0.019638
   * - ECO cell area (um2), wire length (um), power (mW)
     - 1.9878e+05, 2.4696e+06, 64.063 (707d3e4 run)
     - 1.9878e+05, 2.4696e+06, 64.063
   * - own checks of release 1.0
     - ``fld_top/own_checks_b143e0f.log``
     - equal line for line, but for the make lines
   * - release 1.0 crossing excerpt
     - ``fld_top/crossings_b143e0f.txt``
     - equal but for the commit in its title

The top's ``7_eco.v`` and ``7_eco.def`` are byte for byte equal to those of the b143e0f run, and
the ECO's ``1_synth_names.v``, ``8_drc_max.v``, ``8_drc_max.def`` and its cell and net reports
are byte for byte equal to those of the build that the 707d3e4 run signed off. The ECO's GDS
differs from that build's only in the date fields of its library and structure records.

Release sign-off of the ECO
---------------------------

``signoff run signoff/fld_top_drc_max.toml --release`` on this run's databases, in the same
checkout, gave SIGNOFF PASS fld_top_drc_max, 32 passed (``fld_top_drc_max/release_608c97c.log``;
the command notes that the kit's extra rules and density are not run at a release of over 10,000
cells).

Hand-off of the ECO
-------------------

``make handoff-eco`` in the same checkout wrote the views of the ECO's top and of the partition
under ``build/handoff_drc_max/`` (GDS, database, LEF, Liberty at slow, typ and fast with arcs on
the ``dec_*`` and ``mac_*`` ports against ``dclk``, netlists, SPEF per corner, SDC of both
modes, and ``spares.txt`` with the top's spares, none used) and ended in
``PASS: handoff of fld_top``. Its PASS and Note lines are in ``fld_top_drc_max/handoff_608c97c.txt``.

Pictures
--------

``make pictures-eco`` (``eco/eco.mk`` of a later commit, ``ECO_OUT`` pointed at this run's
``build/eco/drc_max/fld_top``) drew ``fld_top_drc_max/layout.png``, the whole die with the 43 new
cells framed, and ``fld_top_drc_max/west.png``, the west region's cells without wires with each
new cell marked, from this run's ``8_drc_max.odb`` and its cell report.

Not covered
-----------

- Release 1.0's ``ahb`` run expects ERROR at 0x014 and cannot pass on release 1.1. ``make
  eco-release-bench`` ran release 1.0's other runs and gate simulation on the ECO's RTL and
  netlists in the build that the 707d3e4 run signed off, whose netlists equal this run's
  (``fld_top_drc_max/release_bench_608c97c.log``), not in this run's build.
- The ECO's bench took 46 s in this run, over the 40 s after which the command notes that gate
  simulation and mutants run slowly.
