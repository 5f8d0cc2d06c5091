Triglavit-FLD design plan
=========================

Triglavit-FLD demodulates the EV-DO Rev. A forward link for up to four active-set sectors in
IHP SG13G2 at 117.96 MHz. Each sector has its own copy of the hardened partition ``fld_sector``,
which buffers the two-antenna samples, runs the rake fingers, estimates the pilot SINR and writes
6-bit soft symbols into ping-pong slot buffers. The top level ``fld_top`` chooses the serving
sector and the DRC value, sequences handovers, streams the serving sector's slots to the turbo
decoder, and holds the clocks, resets and the AHB-Lite register port. The ports, registers and
behaviour are specified in :doc:`interface`, and the block's hand-over in :doc:`integration`.

Units
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Unit
     - Clock
     - Function
   * - fld_sector
     - sample store
     - dclk
     - input register, one write of the 256x32 delay buffer a pair, finger reads in the other
       cycles
   * - fld_sector
     - rake fingers
     - dclk
     - per finger: position, delay-buffer address, descrambling with the sector's PN pair,
       pilot and MAC accumulation
   * - fld_sector
     - channel estimator and SINR
     - dclk
     - filtered pilot estimate and weight per finger and antenna, SINR per half-slot
   * - fld_sector
     - MAC demodulator
     - dclk
     - RPC or DRCLock decision at the end of each slot that carries one, on the phase of the
       sector's MAC index
   * - fld_sector
     - combiner and packer
     - dclk
     - maximal-ratio combining per chip, 16-ary Walsh transform, 6-bit quantizer, ten values a
       word
   * - fld_sector
     - slot buffer
     - dclk
     - two 512x64 buffers in ping-pong, lock and drop, read port registers
   * - fld_sector
     - sector registers
     - dclk
     - configuration, status, hold
   * - fld_top
     - clock and reset control
     - all
     - root muxes, divider, divided-clock gates, reset synchronizers
   * - fld_top
     - AHB-Lite port
     - hclk
     - slave and the ``hclk`` end of the register handshake
   * - fld_top
     - top registers and register bus
     - dclk
     - predictor, sequencer and output settings, status, access to the sector registers
   * - fld_top
     - sample input
     - dclk
     - north-edge sample register, system time, fan-out to the partitions
   * - fld_top
     - sector interfaces
     - dclk4
     - per sector, in the south channel at that partition's clock tap: SINR and power-control
       capture, read-command launch
   * - fld_top
     - rate predictor
     - dclk4
     - SINR filters, hysteretic serving-sector choice, DRC
   * - fld_top
     - handover sequencer
     - dclk4
     - per-slot source, slot order, skips
   * - fld_top
     - output mux
     - dclk2
     - four-way partition select into the decoder output register, valid/ready

Every finger processes the same chip in the same window, behind the sector's timing reference
``REF_DELAY``. The fingers therefore share one PN generator pair, and the combiner weights each
chip before a single 16-ary Walsh transform a sector. Both are exact rearrangements of the
per-finger despreading in the architecture and save a transform and a generator a finger.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Source
     - Setup uncertainty
   * - ``dclk``
     - 117.9648 MHz
     - 8.477 ns
     - port, west edge
     - 0.255 ns
   * - ``dclk2``
     - 58.98 MHz
     - 16.954 ns
     - clock gate on the ``dclk`` tree
     - 0.509 ns
   * - ``dclk4``
     - 29.49 MHz
     - 33.908 ns
     - clock gate on the ``dclk`` tree
     - 1.018 ns
   * - ``hclk``
     - 80 MHz
     - 12.5 ns
     - port, west edge
     - 0.375 ns
   * - ``scan_clk``
     - 25 MHz
     - 40 ns
     - port, west edge
     - 1.2 ns

Hold uncertainty is 50 ps for every clock. Each divided clock is a gated branch of the ``dclk``
tree, with rising edges on ``dclk`` rising edges, so every crossing between ``dclk``, ``dclk2`` and
``dclk4`` is timed as synchronous. A ``dclk`` to ``dclk4`` path has one ``dclk`` period less the
capture clock's 1.018 ns of uncertainty. ``hclk`` is asynchronous to the rest, and its crossings
go through synchronizers (request, acknowledge, reset state) with held data.

In ``func`` mode ``scan_mode`` and ``scan_en`` are 0. In ``shift`` both are 1, the root muxes
select ``scan_clk``, every clock gate is open, asynchronous resets are blocked and the divider
counter is held by a synchronous clear.

Pipeline and fixed timings
--------------------------

The DRC latency is at most 8 ``dclk4`` cycles, or 32 ``dclk`` cycles, from the edge on which the
top's sample register takes the pair that completes the latest finger's last pilot chip of a
half-slot to the update of the DRC output register. It is shared out as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Budget
   * - top sample register to the partition's input register
     - 1 dclk
   * - input register to the SINR port register
     - 14 dclk
   * - SINR port register to the next ``dclk4`` capture edge
     - at most 4 dclk
   * - capture register to the DRC output register
     - 3 dclk4 (12 dclk)
   * - total
     - 31 dclk

The 512x64 read leaves little of the period. At the slow corner with 5% OCV the access is
6.79 ns, so 8.477 - 0.255 - 6.79 - 0.33 (scan flop setup) leaves 1.10 ns before clock skew.
Each SRAM output therefore goes straight into a register at the macro's pin edge, and the
SRAM's clock pin and its output registers hang from one branch.

Threshold compare
-----------------

The DRC count compares the serving sector's filtered SINR with the 14 ``THRESH`` registers, which
are ``dclk`` registers of the register bank. Done inside the last ``dclk4`` stage, every threshold
bit started a one-``dclk`` crossing through a 12-bit compare, a 14-input count and the ceiling into
``mac_drc``, about 35 cells and 7.0 ns at the slow corner, and under ``dclk4``'s 1.018 ns of setup
uncertainty it missed by 0.156 ns in the d1a97b2 run. The compares are therefore registered on
``dclk`` in the predictor (14 flops), so the threshold's path ends at a ``dclk`` register after a
full period, and the one-``dclk`` crossing into ``mac_drc`` starts at those flops with the count and
the ceiling alone. ``serving_value`` changes only on a ``dclk4`` edge, so the flops hold its
compares for the three ``dclk`` edges before the port takes the count, and the DRC latency is
unchanged. A threshold written on the last ``dclk`` edge before an evaluation counts from the next
one. The configuration registers of the top's tree then aim at the register target, with no early
clock.

MAC demodulator
---------------

The MAC channel follows the forward-link subtypes of the standard (:doc:`interface`, MAC
channel). ``TIMING.MAC_INDEX`` keeps the low six bits of the MAC index, and a new sector
register ``MAC`` at offset 0x40 holds its seventh bit, the subtype, the frame offset and the
DRCLock period. The offset lies outside the range that the partition's port bench writes with
patterns, so its read-back of every older register stands. Like ``TIMING`` the new fields are
copied into the timing unit's working registers at a start, so the channel never changes while the
sector runs.

The per-chip sign stays one AND and a 6-input parity, of the cover number (index bits 6 to 1) and
the chip's position in its burst. A ``W128`` cover below 64 is a ``W64`` cover sent twice, so
subtype 2 needs no 7-bit position, and the fingers' MAC sums, the combiner entries and the feed
sequence are unchanged. At the slot's last MAC chip the timing unit classifies the slot from
``STATUS.processing slot``, ``FRAME_OFFSET``, the period and the subtype as RPC, DRCLock or
neither, and holds the class with the decision. The MAC unit then takes the sign of ``D.re`` or
``D.im`` by index bit 0, writes it to ``pcb_rpc`` or ``pcb_drclock`` by the class and toggles
``pcb_toggle``, or does nothing in a slot of neither kind. The decision comes at the same cycle as
before, so the MAC latency and the top's ``mac_pcb_valid`` path are unchanged, and a subtype 2
sector pulses ``mac_pcb_valid`` once in four slots.

The change adds seven register flops behind a clock gate of their own, seven working flops (the
index bit, the subtype, the offset and the period), two flops that hold the slot's class, the slot
compare of about 15 gates, a read mux input and a 2:1 mux on the sign, against the 21,955 cells of the synthesized partition (the d1a97b2 run).

Floorplan
---------

The die is a strip between the RF front end to the north and the turbo decoder to the south. The
top's own logic fills a west region beside the west-edge pins and the clock root. The four
partitions stand in a row east of it, 40 um apart, between a south channel and a north channel.
The partition abstract obstructs Metal1 to TopMetal1, so every east-west wire of the top runs in
one of the two channels, and north-south wires use the gaps between the partitions.

.. figure:: ../runs/fld_top/layout.png
   :width: 100%

   The routed top after its ECO (``7_eco`` of the a33c8df run, which :doc:`integration` describes,
   drawn by ``scripts/layout_picture.tcl``). The west region is at the left, the partitions
   ``u_sector0`` to ``u_sector3`` follow to the east, and the south channel runs below them.

Partition outline
~~~~~~~~~~~~~~~~~

The partition's height is set by the strip and its width by the target utilization of 52%
(standard cells and macros over the core), with the growth from synthesis to the routed
partition. ``flow/floorplan_sector.tcl`` derives it from the synthesized netlist, and
:doc:`flow` gives the method.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Derivation
     - Value
   * - core height
     - whole rows of 3.78 um in ``die_height`` (1,060 um) less two 10 um margins
     - 1,039.5 um
   * - partition height ``Hp``
     - 1,039.5 + 2 x 10
     - 1,059.5 um
   * - macro area
     - 2 x 784.48 x 191.34 + 416.64 x 118.78
     - 349,693 um2
   * - core area
     - (1.34 x 327,276 um2 of synthesized cells + 349,693) / 0.52
     - 1,515,852 um2
   * - core width
     - 1,515,852 / 1,039.5, rounded up to the 0.48 um site
     - 1,458.72 um
   * - partition width ``Wp``
     - 1,458.72 + 2 x 10
     - 1,478.72 um

The routed partition reaches 52.42% (``make floorplan-figures``, a33c8df run).

Strip
~~~~~

The strip is sized around the partition by ``flow/floorplan_top.tcl`` from the settings in
``flow/fld_top.cfg.tcl``. The south channel's height ``S`` (``south_channel``) is the setting
most likely to change, so every size that depends on it is written in terms of ``S``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Setting or derivation
     - Value
   * - west region
     - ``west_region``
     - 380 um
   * - gap between partitions
     - ``partition_gap``, the specification's channel limit
     - 40 um
   * - east margin
     - ``east_margin``
     - 20 um
   * - south channel
     - ``south_channel``
     - ``S`` = 155 um
   * - north channel
     - ``north_channel``
     - 70 um
   * - strip width
     - 380 + 4 ``Wp`` + 3 x 40 + 20
     - 6,434.88 um
   * - strip height
     - ``S`` + ``Hp`` + 70
     - ``S`` + 1,129.5 um
   * - strip area
     - width x height
     - 6,434.88 (``S`` + 1,129.5) um2
   * - partition origins
     - x = 380 + k (``Wp`` + 40) for k = 0 to 3, y = ``S``
     - x = 380, 1,898.72, 3,417.44 and 4,936.16 um
   * - north edge, with the sample pins
     - the strip height
     - y = ``S`` + 1,129.5 um

The specification allows an outline of 8.3 mm2. It holds up to ``S`` = 8,300,000 / 6,434.88 -
1,129.5 = 160 um, where the strip is still 5.0:1. ``S`` = 155 um gives 6,434.88 x 1,284.5 um
(8.266 mm2, 5.01:1). It is set by the nets that cross the channel: with the output bank on the
partitions' ports, the worst cut carries 363 nets against 462 horizontal tracks on Metal3 and Metal5
after the layer adjustments, and global routing ends without overflow
(``runs/fld_top/route_capacity.rst``). A 110 um channel, with the bank at the centre, had 440 nets
against 468 tracks with no adjustment at all.

Cells stay 10 um inside the outline (``core_margin``), and no row is left within the partitions'
5 um halos. Rows in the 30 um between two halos are removed (``row_min_width``), since repair
buffers placed there pulled wires straight across the partitions. The first row above the
partitions is removed as well, because its VSS rail got no strap via (``runs/fld_top/ir_rail.rst``).

The south channel holds, from the bottom up, the ``dclk`` trunk at y = 25 um, its branches at
y = 55 um and the partitions' clock taps at y = ``S`` - 10 um. The regions of the sector interfaces
(240 um wide, centred on each partition's clock pin) and of the output bank (600 um wide, centred
on the mean of the partitions' clock pins at x = 3,633 um, beside the decoder pins, with the whole
output mux) fill the channel from y = 11 um to ``S`` - 5 um. The
channel also carries every slot bus to the output bank and the register bus, so ``S`` sets the
top's routing capacity between the partitions and the middle. The sample registers are kept in a
400 um span at the centre of the north channel, beside the sample pins.

Inside a partition the two slot buffers are stacked at the south-west corner with their pin
edges facing a 70 um channel between them (the lower one mirrored in X), which holds the write
and read registers. The delay buffer sits at the north edge with its pins facing south into the
fingers. The south edge carries the partition pins east of the lower slot buffer, and the
north edge the sample pins.

Power grid
~~~~~~~~~~

Partitions route signals on Metal1 to Metal5. Their grid is Metal1 rails, Metal5 straps (which
also cross the SRAMs' Metal4 supply pins) and TopMetal1 straps, with the supply pins on
TopMetal1. The top routes signals up to TopMetal1 and carries its grid on TopMetal2, joined to
each partition's TopMetal1 pins. Of the 3% static IR-drop limit a partition takes 2.0% and the
top 1.0%, since the drops add. The a33c8df run measured 0.097% in the partition and 0.097% in the
top.

Clock tree
----------

The root muxes sit at the west edge, fixed beside the clock pins. An ``sg13g2_buf_16`` stands
beside the ``dclk`` root mux, and the ``dclk`` trunk runs unloaded along the south channel at
y = 25 um to the middle of the strip, 3.2 mm from the root, with an ``sg13g2_buf_16`` every
1,100 um or less. Its last stage of wire ends at the first buffers of the branches. The tree
stage gives the trunk and branch nets double width and spacing on Metal2 to Metal5, and global
routing takes that rule off again, since with it this OpenROAD's global routing stopped with
GRT-0183 (``flow/fld_top.cfg.tcl``): they route at the default width. The top routes globally with
the stock router, since the resistance-aware one stopped with GRT-0183 in the slew repair's reroute.

From the middle, branches at y = 55 um, each of two ``sg13g2_buf_16`` stages and a last
``sg13g2_buf_16`` beside its taps, run east and west to the taps:

* each partition's clock pin;
* each ``dclk4`` gate of a sector interface, in its region below that partition's clock pin;
* the ``dclk2`` gate of the output register bank at the middle;
* the sample registers, up the gap between ``u_sector1`` and ``u_sector2``;
* the west registers and the ``dclk4`` gate of the predictor and sequencer.

``flow/clock_top.tcl`` lays the trunk, the branches and the taps from the netlist before the
tree builder runs, and afterwards pads each tap with ``sg13g2_buf_2`` stages. The partition pins
are padded to the latest of them, with a partition's pads beside its last branch buffer. Every
other tap is padded to that arrival plus the partitions' latest internal latency from their slow
view (2.415 ns), derated by 5%, and moved by its own offset (``clock_tap_offsets``). A partition's
registers stand about 1.97 ns (early) to 2.42 ns (late) after its pin in the view, and the skew of
a top register with both ends stays within 0.8 ns only inside a window after the pins; each offset
puts its tap in it and comes from the routed arrivals of an earlier run (``flow/fld_top.cfg.tcl``). The tree builder makes the trees below
the taps only, at a fanout of 8. ``hclk`` has an ordinary tree in the west region. In shift its root mux's
``scan_clk`` input is padded to the arrival of the ``dclk`` family's registers
(``flow/hold_shift.tcl``).

.. list-table:: Insertion delay, dclk port to any flop or SRAM
   :header-rows: 1

   * - Segment
     - Plan
   * - root mux
     - 0.3 ns
   * - unloaded trunk, 3.3 mm
     - 1.1 ns
   * - branch
     - 0.9 ns
   * - inside a partition
     - 1.5 ns
   * - clock gates inside a partition, release 2.0 (one for port registers, two for the rest)
     - 0.3 to 0.7 ns
   * - total (limit 5.1 ns)
     - 3.8 ns, 4.1 to 4.5 ns from release 2.0

As built, the insertion delay is 3.745 to 4.838 ns at the slow corner and 1.679 to 2.239 ns at
the fast corner (``make clock-check`` on the final databases of the fbf7016 run), within the limit.

The planned skew is 0.4 ns nominal against the 0.8 ns limit, which leaves 0.25 ns for 5% OCV on
the unshared clock paths. Skew is measured as the difference of two registers' derated clock
arrivals, net of common-path pessimism and without uncertainty, within each clock and at every
crossing register pair between ``dclk`` and a divided clock. The built tree meets the limit at
every figure (below).

.. list-table:: Skew at the slow corner, ``make clock-check``, fbf7016 run (limit 0.8 ns)
   :header-rows: 1

   * - Figure
     - Setup
     - Hold
   * - within ``dclk``
     - 0.651 ns
     - 0.665 ns
   * - within ``dclk2``
     - 0.060 ns
     - 0.060 ns
   * - within ``dclk4``
     - 0.651 ns
     - 0.675 ns
   * - ``dclk`` to ``dclk2`` pairs
     - 0.455 ns
     - 0.499 ns
   * - ``dclk`` to ``dclk4`` pairs
     - 0.557 ns
     - 0.416 ns
   * - ``dclk2`` to ``dclk`` pairs
     - 0.497 ns
     - 0.346 ns
   * - ``dclk4`` to ``dclk`` pairs
     - 0.444 ns
     - 0.278 ns

At the fast corner every figure is within the limit.

Register bank gates
~~~~~~~~~~~~~~~~~~~

Banks that load on a rare enable have a clock gate of their own (``fld_clock_gate``), whose
enable is the bank's load condition and whose test enable is ``scan_en``. A gate on the root net
is a tap of its own and goes on the branch of its registers. A gate below a divided-clock gate
belongs to that tree, which the tree builder makes below its tap. Its registers sit one gate
deeper than the other registers of that clock, and the tree builder must balance them with the
rest.

The crossing registers between ``dclk`` and the divided clocks get no bank gate: the sector
interfaces, the handover select and the decoder output bank (``dec_data``). A gate there would put
its delay between the two ends of a crossing whose skew the specification bounds, for 64 flops on
``dclk2``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Clock
     - Place
     - Registers
     - Enable
   * - ``u_registers/u_gate_write``
     - ``dclk``
     - west region, tap of its own on the west branch
     - ``u_registers``: ``OUT_CTRL``, ``PRED_CFG``, ``DRC_LIMIT`` and the 14 thresholds (188 flops)
     - ``top_wr``
   * - ``u_sample/u_gate_pair``
     - ``dclk``
     - north channel, at the sample registers up the gap between ``u_sector1`` and ``u_sector2``
     - ``u_sample``: ``pair_data``, ``pair_slot``, ``pair_slot_num``, the sample count and
       ``system_slot`` (53 flops), ``pair_valid`` staying on ``dclk``
     - ``smp_valid``
   * - ``u_regbus/u_gate_access``
     - ``dclk``
     - west region, tap of its own on the west branch
     - ``u_regbus``: the taken access (``target``, ``write_q``, ``cfg_addr``, ``cfg_wdata``, 42 flops)
     - ``load`` (idle and the synchronized request up)
   * - ``u_regbus/u_gate_rdata``
     - ``dclk``
     - west region, tap of its own on the west branch
     - ``u_regbus``: ``rdata`` (32 flops), the held read data of the ``hclk`` crossing
     - the capture edge, third after the strobe
   * - ``u_ahb/u_gate_phase``
     - ``hclk``
     - west region, on the ``hclk`` tree
     - ``u_ahb``: the registered address phase (``phase_addr``, ``phase_size``, ``phase_write``,
       16 flops)
     - ``accept_phase``
   * - ``u_ahb/u_gate_rdata``
     - ``hclk``
     - west region, on the ``hclk`` tree
     - ``u_ahb``: ``ahb_hrdata`` (32 flops)
     - an ``ID`` read in the decode cycle, or the response of a bus read
   * - ``u_ahb/u_gate_wdata``
     - ``hclk``
     - west region, on the ``hclk`` tree
     - ``u_ahb``: ``wdata`` (32 flops), the held write data of the ``hclk`` crossing
     - the data phase of a write
   * - ``u_predictor/u_gate_filter``
     - ``dclk4``
     - west region, below the ``dclk4`` gate of the predictor and sequencer
     - ``u_predictor``: ``filtered`` of the four sectors (48 flops)
     - a SINR report of an active sector
   * - ``u_sequencer/u_gate_record``
     - ``dclk4``
     - west region, below the ``dclk4`` gate of the predictor and sequencer
     - ``u_sequencer``: the source table and ``recorded_slot`` (52 flops)
     - the first pair of a slot
   * - ``u_sequencer/u_gate_advance``
     - ``dclk4``
     - west region, below the ``dclk4`` gate of the predictor and sequencer
     - ``u_sequencer``: ``next_slot`` and the streamed and skipped counts of ``SLOT_COUNT`` (36 flops)
     - a slot finished or skipped

While a sector is held (``sec_active`` low), the top still clocks its sector interface (31 flops on
that sector's ``dclk4`` gate), its ``filtered_valid`` bit on ``dclk4`` and its toggle and activity
copies in the output mux (2 flops on ``dclk2``). Its filter state takes a clock edge only on the
SINR report of an active sector. The sector interface keeps the divider enable alone on its gate,
because its registers are the ``dclk`` to ``dclk4`` crossing registers. An enable that also read
``sec_active`` would end a partition port at the gate, whose clock pin stands ahead of the capture
registers, and the copied toggles would then rest on the partition moving no toggle during a hold.

Power
-----

Release 2.0 spends less power at the same function, above all in a held sector, since in a
handset the active set holds one or two sectors most of the time. The figures of release 1.1 come
from sign-off power checks on its own databases (``runs/power_baseline.rst``). A running
partition draws 14.19 mW in the workload run, and 7.17 mW of it is its clock tree. A held
partition draws 20.15 mW, more than a running one: each finger's clock gate is opened by the
hold itself, so the 795 register bits of the three finger banks clock on every edge, and nothing
else in the partition stops.

.. list-table:: Savings of release 2.0 against release 1.1
   :header-rows: 1
   :widths: 22 40 20 18

   * - Step
     - Cause in release 1.1
     - Change
     - Expected
   * - Held datapath
     - Every register and both clock trees of a held partition clock at 117.96 MHz, although
       the hold has cleared the datapath.
     - One gate at the root of the partition's datapath, closed from the third edge of a hold
     - held partition from 20.15 to under 1.4 mW
   * - SRAM output registers
     - 160 flops a partition take the macro outputs on every edge, but the outputs move only
       after a read.
     - A gate per macro, open on the edge after its read
     - 0.6 mW a running partition
   * - Register banks
     - Wide banks load on a rare enable through a mux, and their clock pins and leaf buffers
       switch on every edge.
     - A gate per bank, enabled by the load condition (see Register banks of the partition)
     - 1 to 2 mW a running partition
   * - Top registers and sample register
     - 188 configuration flops and 53 sample flops of the top clock on every ``dclk`` edge,
       but load only on a register write or once a pair.
     - A gate for each bank
     - 1.2 mW
   * - Clock buffers
     - The trees below the taps are built from ``sg13g2_buf_16`` (685 in a partition), and 254
       dummy loads balance them. Buffer internal power is most of the tree's power.
     - Trees of ``sg13g2_buf_8`` and smaller, no dummy loads
     - 2 to 3 mW a partition
   * - Repair cells
     - Repair leaves cells larger than their paths need.
     - Downsizing on paths that the run shows with slack
     - estimated after layout

Every new gate is an ``fld_clock_gate`` instance whose test enable is ``scan_en``, so it is open
in shift and every register behind it shifts on ``scan_clk``. In capture (``scan_mode`` 1,
``scan_en`` 0) the gates act as in the functional mode.

Held datapath
~~~~~~~~~~~~~

``CTRL.hold`` clears the datapath synchronously, so after the first held edge the datapath holds
constants. The gate ``u_datapath_gate`` in ``fld_sector`` is closed while ``hold`` has been 1 on
the two previous edges as well (``hold``, registered twice on ``dclk``). The first two held edges
therefore act as before, the first clearing the datapath and the second loading what the first
left in flight (the delay-buffer read and the cleared finger sums). The gate opens in the cycle in
which ``hold`` falls, so the first edge after the hold reaches the datapath as it did in release
1.1. Reset counts as the start of a hold, since ``hold`` resets to 1.

The sector registers (``fld_sec_regs``: configuration, ``hold``, ``sec_active``, ``cfg_rdata``,
``sinr_value``) and the read-command samplers of the slot buffer stay on a free clock, one
always-open gate below the pin (see Register banks of the partition). Register writes
during a hold therefore take effect, and the samplers follow ``rd_start`` and ``rd_next`` through
the hold, so no command appears when it ends. The five unit gates (three fingers, SINR, Walsh), both
SRAM kinds and their output registers hang below the datapath gate.

Register banks of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank below loads through an ``fld_clock_gate`` whose enable is its release 1.1 load
condition, hold clear included, in place of a load mux. In the workload the partition's clocked
flops fall from 1,116 to 326 a cycle, and to 20 while it is held (register census of the RTL
workload run).

.. list-table::
   :header-rows: 1

   * - Unit
     - Bank (flops)
     - Gate clock
   * - sector registers
     - ``PN_INIT`` (32), ``TIMING`` (23), finger set (27), ``cfg_rdata`` (32)
     - ``dclk``
   * - sample store
     - pair (32)
     - ``dclk``
   * - sample store, slot buffer
     - delay-buffer read data (32), slot-buffer read data (2 x 64)
     - datapath
   * - timing
     - pair count (20), working fields (19), chip field (18), finger distances (24)
     - datapath
   * - PN generator
     - PN state (34)
     - datapath
   * - despreader, combiner
     - operand (44), weight (40), factors (40), product (19), combined parts (30)
     - datapath
   * - Walsh, packer
     - Walsh output (54), packer word (60)
     - datapath
   * - slot buffer
     - slot port bank (67)
     - ``dclk``

Every register on a partition port path is exactly one gate below the clock pin. The sector
registers and the read-command samplers take an always-open gate (``u_control_gate``), the port
banks of the table take ``dclk`` directly, and the rest of the datapath's port registers sit
below the datapath gate. The port banks' enables are 0 through a hold, so they need no datapath
gate above them. The top's tap padding then meets one internal latency for every port of the
partition.

Clock gates in the tree
~~~~~~~~~~~~~~~~~~~~~~~

Each gate sits at the root of its own branch. The tree builder makes a tree for every gated net
below its gate, so a closed gate stops its whole branch, buffers included. In the partition the
datapath gate is placed by the placer among the cells that it drives, and its tree, the unit gates
and the SRAM clock pins hang below it. An SRAM clock pin is hung on a buffer of its own gated tree
beside its output registers, never below the read gate of those registers (``flow/cts.tcl``).
No gate is cloned. A gate whose straight line to its leaf buffer crosses a macro is hung on that
buffer's input net where that net already has a load within 80 um of the gate, and a buffer left
without loads is removed: the tree builder hung the packer's word gate and the upper slot buffer's
read gate, both in the channel between the slot buffers, on a leaf north of the upper slot buffer,
and their nets ran round its east edge and set the partition's latest registers.

The read path of the 512x64 leaves about 1.1 ns (see Pipeline and fixed timings). Its output
registers now clock one gate below the macro's branch, and ``flow/cts.tcl`` hangs the macro's
clock pin on a buffer of the same gated tree as close to their arrival as it can. The margin is
taken from the routed read paths at slow and their hold at fast, not from the gate delay, and the
hang is judged by its reported spread rather than by the 0.15 ns of release 1.1. The crossing registers of
the top (sector interfaces, the ``dclk4`` handover select, the decoder output bank) keep their
gates and taps as in release 1.1, and the partition ports that they meet (``sinr_*``, ``pcb_*``,
``slot_*``) are driven from registers on the ungated or datapath clock, whose added latency the
top's tap padding takes from the partition's slow view as before.

Delay buffers and insertion delay
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances each gated tree against the deepest one with delay buffers of the root
buffer's size. ``flow/cts.tcl`` swaps every delay buffer inside a chain to ``sg13g2_buf_4``, keeps
the last of each chain at its size, and trims chain ends (hierarchical names included) while their
registers arrive more than 0.05 ns after the register mean; rebuffer chains that setup repair strings
are removed (``runs/closure_2_0.rst``). The delay buffers on the branches that a hold leaves running
were 0.33 of the held partition's 0.588 mW in the release 2.0 run.

Gating deepens the partition's tree: a register behind a bank gate sits below the root buffers,
the datapath gate and its tree, then the bank gate and its own tree. The partition's view gave an
internal latency of up to 2.54 ns in the release 2.0 run (release 1.1: 1.29 ns), and with the top's
2.6 ns to the partition pins the registers of both levels stood above the 5.1 ns insertion limit.
The hierarchical trim brings the view to 2.37 ns. The taps of the top aim at the register target
(see `Threshold compare`_), except the sample port's two, which aim 0.15 ns early to keep their
registers under the insertion limit, and the pads of each tap are legalized between the padding
rounds and start beside the branch buffer.
A shallower tree, one gate level between the pin and a bank-gated register (the datapath enable in
each bank gate's enable), is the remaining way to margin under the limit; it is not built.

DRC ceiling ECO
---------------

Release 1.1 adds the ``DRC_LIMIT`` register (0x014, ``DRC_MAX`` with reset value 14) and clamps the
predictor's DRC to ``min(count, DRC_MAX)`` (:doc:`interface`). The change is made on the routed
release 1.0 top (``build/fld_top/7_eco.odb``) by ``flow/eco_drc_max.tcl``. No cell of the release
is moved or removed, and release 1.0 itself is rebuilt unchanged by ``make``. The RTL change is
``eco/drc_max/1_rtl.patch``.

This section is the plan of release 1.1, and the files that it names exist only at its commit,
``608c97c``. From release 2.0 the register and the ceiling are part of the RTL, both levels are
synthesized with them, and the ``DRC_MAX`` flops are scan flops on a chain like every other
register.

Logic
~~~~~

The change touches three places.

.. list-table::
   :header-rows: 1

   * - Unit
     - Change
     - Cells
   * - ``u_ahb``
     - The slave maps top words 0 to 4 through ``~((a2 | a3) & a4) & ~a5 & ~a6`` (gate
       ``u_ahb/_316_``). Its ``a2`` input is moved to ``a3``, which gives ``~(a3 & a4)`` and maps
       word 5. Words 6 and 7 stay unmapped, and so do words 36 to 39, which the gate for
       ``a4 & (a7 | a2 & a3 & a5)`` rejects as before.
     - none, one pin moved
   * - ``u_registers``
     - Word-5 decode of ``cfg_addr[7:2]``, write enable with ``top_wr``, four flops with hold
       muxes, and a read mux in each of ``top_rdata[3:0]``, whose only load is the read-data
       register's input. Bits 1 to 3 reset to 1, so their flops hold the inverted value and give the
       true one on ``Q_N``.
     - 18
   * - ``u_predictor``
     - The clamp is ``serving_changed & (D > DRC_MAX)``, where ``D`` is the existing input of each
       ``mac_drc`` flop. ``D`` equals the count whenever the stage evaluates a valid serving sector,
       is 0 for the null cover and holds ``mac_drc`` otherwise, so a lowered ``DRC_MAX`` never
       changes the port between evaluations. The clamp takes over the ``mac_drc`` flops' scan
       mux: ``SCE`` is ``scan_en | clamp``, and ``SCD`` is the chain in shift and ``DRC_MAX``
       otherwise.
     - 25

The count's bits arrive last, ``D[3]`` latest, with 1.06, 1.18, 1.40 and 1.59 ns of setup slack
at bits 3 to 0 in release 1.0. ``D`` therefore keeps its direct path into each flop, and only the
clamp is added. The clamp selects one of four terms by ``D[3:2]``. Each term is
``A + B & (D[1:0] > DRC_MAX[1:0])``, where ``A`` and ``B`` come from ``serving_changed``,
``scan_en`` and ``DRC_MAX[3:2]`` alone, so it is split into a mux4 of the ``A`` values and a mux4
of the ``B`` values, joined by one AND-OR cell with the low compare (two levels of NAND gates).
``D[3]`` and ``D[2]`` pass a buffer beside their drivers, a mux4 and the AND-OR cell to ``SCE``,
and ``D[1]`` and ``D[0]`` three NAND levels and the AND-OR cell.

Three earlier mappings missed setup at the slow corner. Four output muxes after a rippled compare
missed by 0.32 ns through the carry of ``D[1]``. With the low bits on the selects of two mux4s,
``D[0]`` passed five cells and missed by 0.22 ns. With the clamp on ``SCE`` but the mux4s placed by
their connections alone, the wire to them loaded the driver of ``D[2]`` with 36 fF and missed by
0.13 ns, which the buffers and the placement of the clamp between the drivers and the DRC flops
remove. The equations were checked over every value of ``D``, ``DRC_MAX``,
``serving_changed`` and ``scan_en`` before the script was written, and the sign-off's ``equiv`` and
``rtl`` checks compare the result with the patched RTL in the functional mode.

Spare cells
~~~~~~~~~~~

The change needs four flops and 39 gates, among them a four-input NOR, an AND3, NAND3 gates, two
mux4s and an AND-OR cell. The spare sites hold one ``sg13g2_nand2_2``, ``sg13g2_nor2_2``, ``sg13g2_inv_2``,
``sg13g2_buf_2``, ``sg13g2_mux2_2`` and ``sg13g2_sdfrbpq_1`` each.

.. list-table::
   :header-rows: 1

   * - Spare sites
     - Location (um)
     - Distance from the DRC flops
   * - ``spare_00``, ``spare_15``, ``spare_16`` (west region)
     - x 205 to 230, y 219, 650 and 1,077
     - 270 to 700 um (Manhattan)
   * - ``spare_01``, ``spare_17`` (nearest channel sites)
     - x 632 to 657, y 144 and 1,225
     - over 880 um
   * - the other 26 sites
     - channels, at about 430 um pitch
     - over 1 mm

The three west sites give three flops and 15 gates of five kinds, so the change can't be made from
them alone.
Timing rules out the wider mapping too. The count reaches the ``mac_drc`` flops on a one-``dclk``
crossing from ``THRESH`` (``dclk`` to ``dclk4``), with setup slack at the slow corner of 1.06,
1.18, 1.40 and 1.59 ns at bits 3 to 0 (release 1.0's crossing report, from ``thresh[49]``).
Built from two-input NAND, NOR and mux cells, the compare becomes a ripple chain in which ``D[0]``
passes nine cells, about 1.8 ns at the slow corner before any wire, and every mux but three would
come from a channel site at least 880 um away. The ECO therefore places new cells in the west
region instead, leaves every spare free for later changes, and is signed off with ``placement``
frozen in place of ``base_layers``.

Placement, clock, reset and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each new cell is put at the mean of the cells that it connects, and only the new cells are
legalized. Fill is taken out first and put back afterwards.

The four ``DRC_MAX`` flops join ``clknet_leaf_15_clock_tap_west_10_net``, a leaf of the west
``dclk`` tree beside the predictor with three sinks (seven afterwards, within the fanout limit of
eight). Their reset is the ``rst_dclk_n`` branch that resets ``mac_drc[3]`` (four loads, eight
afterwards). The crossing from ``DRC_MAX`` to ``mac_drc`` is a one-``dclk`` path like the one from
``THRESH``, and its shortest branch (flop, ``SCD`` mux, ``mac_drc`` scan input) is the hold risk
where the ``dclk`` and ``dclk4`` edges coincide. Both are in the crossing report and in flat timing.

The new flops are plain ``sg13g2_dfrbp_1`` cells and stay off the scan chains, so the chains and
their lengths are those of release 1.0. In shift, ``scan_en`` forces ``SCE`` high and selects the
chain on ``SCD``, so the ``mac_drc`` flops shift as before. In capture, ``scan_mode`` holds the
clamp off, so the ``mac_drc`` flops take ``D`` and the count's cone (about 540 cells) stays
observable as in release 1.0, although the ``DRC_MAX`` flops hold unknown values. What test loses
is the ``DRC_MAX`` logic itself: the flops, their hold muxes, the read muxes' ``DRC_MAX`` inputs
and the clamp, which can only be tested functionally. No ATPG is run in this project, so the fault
count is not given.

Routing
~~~~~~~

The nets whose pins changed are routed again: the new nets, the ``D``, ``SCD`` and scan-enable
nets of the four ``mac_drc`` flops, ``top_rdata[3:0]``, the address, data and write nets that gained a load, the
clock leaf and the reset branch. The trunk and branch clock nets are held as special nets, and the
other leaf clock nets are routed within guides made from their own wires, as in the release's
ECO (``runs/fld_top/eco_closure.rst``). TopMetal2, which holds only the power grid, is frozen.
