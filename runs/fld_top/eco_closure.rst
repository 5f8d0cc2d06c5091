Top ECO closure: held trunk, separate extraction and reset slew
===============================================================

Three complete runs of the top's ECO stage decided the present script (``flow/eco_top.tcl``).
Every other stage of both levels gave the same databases in each, since their inputs did not
change.

The 56e974b run
---------------

The ``make signoff`` run of ``56e974b`` (clean checkout) signed off the partition (SIGNOFF PASS,
28 passed, setup +0.028 ns, hold +0.014 ns) and routed the top to 0 overflow and 0 markers. The
top's ECO then stopped at the start of the typical shift session's second round::

  The wire of the clock net scan_pad_hclk_30_net changed
  Error: eco_top.tcl, 658 326 clock nets' wires changed under the routers, which were to keep them as routed

Every clock net was held in that session, and the script compared the held wires with the shapes
recorded at the start of the session. The extraction at the end of round 1 had ordered every wire
again. A probe on a copy of the top found 326 of 326 clock wires reading differently after
``extract_parasitics``, and 139 even with their shapes sorted, so the extraction splits and merges
segments. The script now records the clock wires again at every round.

On a copy of that top after the slow session, the typical shift session with every clock net
regular stopped with DRT-0206 on ``clock_branch_u_sector3_2_net``, even with guides made from
every clock wire. Holding only the 28 trunk and branch nets (those with the tree's non-default
rule) and routing the leaf nets as regular nets within guides from their wires, the typical and
fast shift sessions routed to 0 markers (``eco_clock_guides``). The same copy, taken to sign-off,
failed routing on ``clock_branch_u_sector3_2_net`` (open at ``u_sector3/dclk``) and 8 Metal4
shorts between the partitions' clock branches and the partitions' edges, which the slow session's
router had made with every clock net regular and 0 markers of its own. It also failed electrical
on 7 pins up to 2.264 ns, behind ``wire3948``, an ``sg13g2_buf_1`` that the second slow round's
``repair_design`` had put at the head of a 1.2 mm scan-enable net to ``u_sample`` without its wire
(EST-0027).

Fixes: the trunk and branch nets are held in every session, the slow session included, and the
last slow round only sizes. It sizes up the driver of each net with a pin over 0.9 ns on the
extracted wires, one drive strength a pass, and repairs setup without new cells.

The ae13c2b checkout, pulled to ddb889f
---------------------------------------

The top signed off in every check but routing (29 passed, setup +0.255 ns, hold +0.019 ns,
electrical passed)::

  FAIL  routing      5 of 8 items passed
        fail rules/Min_Area/Metal2: 20 ... clock_branch_centre_0_net at 3220.800 57.540 um ...
        fail rules/Min_Area/Metal3: 6 ...
        fail rules/Min_Area/Metal4: 2 ...

Every marker lay on a held trunk or branch net. The router's checker found 0 markers in a
300 x 140 um window round the clock root on ``6_final`` and 10 on ``7_eco``, and 8,044 in the
same window of ``6_final`` right after ``extract_parasitics``. The ECO session had extracted in
memory, so the next round's router started from those wires, rerouted the regular nets and left
the held nets without their minimum-area patches. Each round's checkpoint is now extracted in an
OpenROAD session of its own (``flow/extract_top.tcl``). The second slow round then changed 0 of
298 leaf clock wires, where it had rewritten all of them.

The project's flat timing of the same databases missed one group::

  dclk      setup      -0.190       -2.582       32      39126

The path is the reset release from ``u_clocks/released_reg`` into ``u_sector3`` (recovery at
``u_sector3/u_walsh/ring[691]_reg/RESET_B``). It reached ``u_sector3/rst_n`` with a slew of
0.467 ns from ``fanout875`` (``sg13g2_buf_1``, 9 loads). The partition's view gives ``rst_n`` one
scalar setup time, taken with the ``sg13g2_buf_4`` that the partition's constraints put on its
inputs, so the top's sign-off cannot see how a slow edge slows the partition's reset tree. The last
slow round now also sizes the drivers of the four ``rst_n`` pins to 0.15 ns
(``eco_partition_reset_slew``): ``fanout875`` and its three neighbours became ``sg13g2_buf_4`` and
``sg13g2_buf_8``, with 0.091 to 0.145 ns at the pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Top verdict
     - Top setup / hold (ns)
     - Flat timing, func slow, dclk setup (ns)
   * - 56e974b
     - stopped in the ECO
     - not timed
     - not run
   * - ae13c2b pulled to ddb889f
     - SIGNOFF FAIL, 29 passed (routing: 28 Min Area)
     - +0.255 / +0.019
     - -0.190
   * - a33c8df
     - SIGNOFF PASS, 30 passed
     - +0.404 / +0.019
     - +0.028 (a partition's own path)

The a33c8df run is a clean clone of ``ddb889f`` pulled to ``a33c8df`` before the top's ECO stage,
the only stage that the later commits change; the ECO stage and both sign-offs ran on the new
scripts. Logs: ``runs/fld_top/signoff_a33c8df.log``, ``runs/fld_sector/signoff_a33c8df.log`` (the
build path shortened to ``build``).

In that run the second slow round changed 0 of 298 leaf clock wires (all 298 before the separate
extraction), every session ended at 0 router markers, and the slow session's last round sized 4
drivers for slew and 4 for the ``rst_n`` pins. The top's sign-off was first started by hand beside
the partition's and failed lvs, drc and levels, because the partition's report did not exist yet
(``make signoff`` runs them in that order); run again after it, it passed.
