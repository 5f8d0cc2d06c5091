Strict antenna check of the top
===============================

The partition abstract carries no gate area, so the top's antenna check in sign-off cannot see the
partitions' inputs, and the kit's deck passes a net whose diode only a higher metal joins.
``make strict-antenna`` runs a copy of the kit's antenna deck, derived at run time by
``scripts/strict_antenna.sh``, that counts no such diode, and judges the cumulative ratios with
``scripts/antenna_summary.py`` against 220 (the kit's limit is 200, and a ratio up to 220 may stand).

Run
---

GDS of the routed top of the make signoff run of 7c1bf83 (``7_eco.gds``), one core, 1,172 s and
3.5 GB::

  Ant.b_Metal4          200.7  polygon: (888.06,23.28;888.06,24.12;888.19,24.12;888.19,23.28)
  Ant.b_Metal4          200.7  polygon: (888.06,25.15;888.06,25.7;888.19,25.7;888.19,25.15)
  ...
  8 markers, worst cumulative ratio 200.7, limit 220
  PASS: strict antenna

The eight markers are one net, the gate pair of one cell in the south channel below ``u_sector0``
(x = 888 um), reported once for each metal from Metal4 up. Its ratio is 200.7 against 200, nearly
all of it on Metal4 (198.4). No partition input was flagged.

``make fault-strict-antenna`` shows the judgement failing on a ratio of 250 and on a missing GDS.

Final run
---------

GDS of the routed top of the a33c8df run (``7_eco.gds``, 155 um south channel), with the script
of ``scripts/strict_antenna.sh`` as committed after that run (it now hands KLayout an absolute
report path; with the relative ``build/reports`` the deck wrote its report beside the GDS, and the
check failed on a missing report)::

  Report in /var/cache/triglavit/strict9/antenna.lyrdb
  0 markers, worst cumulative ratio 0.0, limit 220
  PASS: strict antenna

The report holds all 31 rule categories of the deck and no item, after 15 minutes on one core.
No net of the top, partition inputs included, breaks the kit's ratio with the diodes that only a
higher metal joins left out. The net flagged at x = 888 um on the GDS of 7c1bf83 is gone with the
new floorplan and routing.
