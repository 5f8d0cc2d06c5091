The top's clock tree after the 1210d82 run
==========================================

What the 1210d82 run left
-------------------------

The 1210d82 run's own clock check (``runs/fld_top/own_checks_1210d82.log``) read, at the slow
corner, insertion delay 5.996 ns (``dclk`` and ``dclk4``, at ``u_predictor/filtered[9]_reg``),
skew within ``dclk`` 1.175 ns and crossing pairs up to 0.977 ns; flat timing and the crossing
report missed by up to 0.133 ns (setup into ``u_sector3/u_regs/bad_finger_reg``) and 0.080 ns
(hold from ``scan_in[8]``), and the top's sign-off failed on one antenna net. ``make
clock-branches`` on that run's databases read:

- the root mux (``sg13g2_mux2_2``) drove 547 um to the first trunk buffer: 0.36 ns;
- six ``sg13g2_buf_8`` trunk stages of 547 um took 0.18 to 0.26 ns each, of which about 0.03 ns
  was wire; the trunk's end stood at 1.898 ns;
- four branch stages brought the partition pins to 2.885 to 2.978 ns (the plan: 2.3 ns);
- a partition's registers stood 1.97 (early) to 2.93 ns (late) after its pin;
- every top tap aimed at the latest partition pin plus the view's latest register, and once routed
  the top's registers stood 2.65 to 3.03 ns after the pins, at the partitions' late end.

Every figure there is derated, as the own clock check reads it. The skew at a pair of a top
register and a partition register stays within 0.8 ns only while the top register stands between
about 2.45 and 2.69 ns after the partition pins (the partition's early and late ends, the derates
on the unshared paths and the common path's pessimism), so the top's registers stood about 0.4 ns
too late, and the tree's cell stages set the insertion delay.

Changes (b9ec851)
-----------------

- ``flow/clock_top.tcl``, ``flow/fld_top.cfg.tcl``: the trunk starts with an ``sg13g2_buf_16``
  beside the root mux and keeps one every 1,100 um (three stages to the middle); each branch takes
  two ``sg13g2_buf_16`` stages and ends in a buffer beside its taps; the trunk's last wire drives
  the branches' first buffers without a hub buffer; a partition's pads stand beside its last branch
  buffer. The tree stage's estimate of the latest partition pin fell from 2.613 to 1.931 ns.
- Each top tap aims 2.57 ns after the partition pins: its offset is 2.57 ns less the distance at
  which it routed in the 1210d82 run.
- ``flow/eco_top.tcl``: where no size of a gate has the gate area that its antenna ratio needs, the
  ECO puts the smallest buffer that has it ahead of the pin.

Trials
------

Each trial ran the top from synthesis on the 1210d82 run's partition (``7_eco`` and views), at
eight threads, in a checkout of its own.

1. First form, with a hub buffer and the last branch buffer halfway along each branch: the pads
   of the nearer partitions stood beside the branch's first buffer and drove the last 1,288 um of
   wire, one ``sg13g2_buf_2`` added 0.39 ns, and the padding rounds chased the pins up to
   2.685 ns. Global routing then stopped with GRT-0183 (heap underflow during 3D maze routing) on
   ``net3853`` in ``repair_design``. The branch's end buffer and the pads beside the last branch
   buffer came from this trial.
2. The form of b9ec851 (the trial of b9ec851's flow): routed, no router marker, the ECO left no
   antenna violation. ``signoff run signoff/fld_top.toml``: 30 checks passed, ``record`` failed on
   the recorded exception count (196 against 200; a ``--record`` run writes it anew); setup
   +0.133 ns, hold +0.056 ns, antenna PASS (``runs/fld_top/trial_tree_signoff.log``). ``make
   own-checks`` (``runs/fld_top/trial_tree_own_checks.log``): flat timing PASS in both modes at
   both corners, crossing report PASS (881 endpoints), clock check FAIL at slow on 4 figures:

   ============================================  ===========  =========
   Figure (slow)                                 1210d82 run  trial
   ============================================  ===========  =========
   insertion delay, ``dclk``                     5.996 ns     5.137 ns
   insertion delay, ``dclk2``                    5.707 ns     4.862 ns
   insertion delay, ``dclk4``                    5.996 ns     4.946 ns
   skew within ``dclk`` (setup, hold pairs)      1.175, 0.849 0.703, 0.939
   ``dclk`` to ``dclk2`` pairs (hold)            0.846 ns     0.922 ns
   ``dclk2`` to ``dclk`` pairs (setup)           0.845 ns     0.920 ns
   ``dclk4`` to ``dclk`` pairs (setup)           0.977 ns     0.663 ns
   ============================================  ===========  =========

   The latest sink is ``u_sector3/u_packer/word[33]_reg``; the worst pairs are
   ``u_clocks/released_reg`` to that register (hold, 0.939 ns) and
   ``u_sector1/u_regs/sec_active_reg`` to ``u_output/rd_next[2]_reg`` (hold, 0.922 ns), and
   ``u_output/rd_next[1]_reg`` to ``u_sector1/u_slotbuf/next_sample_reg`` (setup, 0.920 ns). On the
   trial's ``6_final`` (the flow's own extraction), ``make clock-branches`` read the far
   partition's pin at 2.121 ns and the others at 1.923 to 1.975 ns: the tree stage's estimate,
   1.931 ns for each, was short on the far partition's two 1,288 um branch stages, whose wires
   took 0.165 ns each with 0.33 ns of slew at the next buffer. That 0.19 ns sets the insertion
   delay and the ``dclk`` hold pair.
3. The trunk's and branches' non-default rule kept (double width and spacing), otherwise as 2:
   with resistance-aware routing, global routing stopped with GRT-0183 in ``repair_design`` on
   ``u_output/net3754``, and again on ``u_output/net3763`` with the antenna repair moved after the
   repairs; with the stock router it routed, but the global-route stage read 1.12 ns of slew at
   ``clock_pad_5/A`` and +0.011 ns worst setup, and the trial was stopped.
4. The west register tap aimed 0.15 ns later, for the ``dclk`` hold pair of 2, and the output
   bank's gate 0.1 ns later (offsets -0.26 and +0.02, then -0.27 and +0.01): both stopped in global
   routing with GRT-0183 on ``net3819``. The output bank's move was the wrong way: its pairs with
   ``u_sector1`` (0.922 and 0.920 ns) have the output bank late against that partition's early pin,
   so it needs to aim earlier, or that pin later.

5. After the b9ec851 run: the partition pins given offsets of their own (``u_sector0`` +0.15,
   ``u_sector1`` +0.20, ``u_sector2`` +0.19 ns, each taken off its arrival when the latest pin is
   found) and the west register tap 0.15 ns later (-0.26), otherwise as 2. Global routing passed.
   The tree stage padded the three pins to within a stage of their targets (estimates 1.961 to
   2.037 ns against 1.931 ns for ``u_sector3``). ``make clock-check``'s script on the trial's
   ``6_final`` with the flow's own extraction (so against 2's ``6_final`` figures by the same
   method: insertion 5.020 ns, ``dclk`` hold pairs 0.960 ns, ``dclk``/``dclk2`` pairs 0.877 and
   0.875 ns, ``dclk4`` setup pairs 0.753 ns) read insertion 5.192 ns at
   ``u_sector0/u_packer/word[33]_reg``, ``dclk`` hold pairs 0.873 ns, ``dclk``/``dclk2`` pairs 0.810
   and 0.809 ns and ``dclk4`` setup pairs 0.813 ns: the pairs came closer to the limit, but
   ``u_sector0`` overshot the far partition by 0.17 ns and set a later insertion delay. The trial
   was stopped in its ECO stage.

GRT-0183 is a fault of this OpenROAD's global router in its incremental 3D maze routing,
particularly with resistance-aware routing; the tree's forms that route here are those of
1210d82 and of 2. The partition was not changed: a tree-stage probe that sized up each partition
tree buffer with more than 0.12 ns of estimated slew (13 buffers) moved its registers' estimated
arrivals from 2.246-2.717 ns to 2.094-2.584 ns, and was not carried on to routing.

The antenna net
---------------

The ECO stage of b9ec851's ``flow/eco_top.tcl``, run on the 1210d82 run's ``6_final`` (six
threads), put ``sg13g2_buf_8`` ``antenna_buffer_11382`` ahead of ``u_output/_0937_/A2`` (ratio
1.71 times the rule, no ``sg13g2_a22oi`` large enough) and sized two wire buffers; its second round
found no violation, and ``signoff run signoff/fld_top.toml --only antenna`` on the result passed
every net, reporting the pending row ``fld_top:antenna:nets`` as one to remove
(``runs/fld_top/trial_antenna_buffer.log``).
