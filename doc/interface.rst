Interface
=========

This chapter specifies what you see at the ports of ``fld_top`` and ``fld_sector`` and in their
registers, fully enough to verify the block from. Arithmetic is two's complement and exact
unless a width or a saturation is given. ``>>>`` is an arithmetic shift right (floor), ``sat(x, m)``
clamps ``x`` to ``[-m, m]``.

Clocks and phases
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Rising edges
   * - ``dclk``
     - 8.477 ns
     - every edge of the port
   * - ``dclk2``
     - 16.954 ns
     - every second ``dclk`` edge, a clock gate on the ``dclk`` tree
   * - ``dclk4``
     - 33.908 ns
     - every fourth ``dclk`` edge, a clock gate on the ``dclk`` tree
   * - ``hclk``
     - 12.5 ns
     - asynchronous to the others
   * - ``scan_clk``
     - 40 ns
     - shift only

A two-bit divider counter on ``dclk`` counts 0, 1, 2, 3. A ``dclk4`` edge coincides with the ``dclk``
edge on which the counter returns to 0, and a ``dclk2`` edge with those on which it enters 0 or 2.
The partition input ``div_phase`` is 0 in the ``dclk`` cycle that begins with a ``dclk4`` edge and
counts 1, 2, 3 in the cycles after it. ``dec_phase`` is a ``dclk2`` register that toggles on every
``dclk2`` edge, and ``mac_phase`` a ``dclk4`` register that toggles on every ``dclk4`` edge.
In shift mode the counter is held at 0 by a synchronous clear from ``scan_mode`` and is left off
the scan chains. In the netlist ``dec_phase`` and ``mac_phase`` are scan flops on chain 8, so in
shift they carry chain data like every other output.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Release
   * - ``rst_n``
     - every ``dclk``, ``dclk2`` and ``dclk4`` register, the partitions included, and the ``dclk`` end of
       the register handshake; through its own synchronizer also the ``hclk`` end of the handshake
     - synchronized to ``dclk`` and aligned to ``div_phase`` 3, so that the next ``dclk`` edge is a
       common ``dclk``, ``dclk2`` and ``dclk4`` edge
   * - ``hresetn``
     - the AHB-Lite slave and both ends of the register handshake (the ``dclk`` end through its own
       synchronizer); no configuration register
     - released synchronously to ``hclk`` by the system, as AHB-Lite requires, so the slave uses
       it directly (blocked in shift by ``scan_mode``); the ``dclk`` end releases through its own
       synchronizer

Assertion is asynchronous in every case. While the ``dclk`` family is in reset:

* every ``dec_`` and ``mac_`` output is 0, ``dec_phase`` and ``mac_phase`` included;
* ``smp_valid`` is ignored, and system time stays at slot 0, sample 0.

The AHB side follows the ``hclk`` synchronizer of ``rst_n`` instead. While it is low, an access
to any ``dclk``-side register, the ID register excepted, completes with an ERROR response, and an
access pending on the handshake when ``rst_n`` is asserted ends with ERROR unless the ``dclk`` end
has already answered it. Once it has released,
an access to the ``dclk`` side waits for the ``dclk`` family (see `Requests that meet`_).

The ``dclk`` synchronizer of ``rst_n`` releases on the second or the third ``dclk`` edge after
``rst_n`` rises. Which of the two it is, is not specified, since the ``rst_n`` wire may take up to a
``dclk`` period. The divider counter is held at 0 until then,
so ``dclk2`` and ``dclk4`` have no edges while ``rst_n`` is low. It counts 1 and 2 on the next two
edges, and the edge after them releases the ``dclk`` family with ``div_phase`` at 3. The following
edge, the sixth or seventh after ``rst_n`` rises, is the first edge out of reset. It is a common
``dclk``, ``dclk2`` and ``dclk4`` edge, and the first toggle of ``dec_phase`` and ``mac_phase``
shows it. The ``hclk`` synchronizer of ``rst_n`` falls on the second or third ``hclk`` edge after
``rst_n`` is asserted and releases on the fourth or fifth ``hclk`` edge after ``rst_n`` rises.

An ``hresetn`` pulse alone leaves configuration, the partitions and every output but the AHB
outputs unchanged. While ``hresetn`` is low, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is 0 and
``ahb_hrdata`` is 0. The slave leaves reset with ``hresetn`` itself, and the ``dclk`` end of the
handshake on the second or the third ``dclk`` edge after ``hresetn`` rises, which of the two not
being specified. The outcome of an access that meets either reset is given in `Requests that meet`_.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``dclk``, ``hclk``, ``scan_clk``
     - in
     -
     - clocks
   * - ``rst_n``, ``hresetn``
     - in
     -
     - active-low resets
   * - ``smp_data[31:0]``
     - in
     - dclk
     - sample pair: ``[7:0]`` antenna 0 I, ``[15:8]`` antenna 0 Q, ``[23:16]`` antenna 1 I,
       ``[31:24]`` antenna 1 Q, each signed
   * - ``smp_valid``
     - in
     - dclk
     - a sample pair is present; pairs come at most once every 48 ``dclk`` cycles
   * - ``dec_data[63:0]``
     - out
     - dclk2
     - ten 6-bit soft values, value ``p`` in bits ``[6p+5:6p]``, bits ``[63:60]`` 0
   * - ``dec_valid``, ``dec_ready``
     - out, in
     - dclk2
     - a word is transferred on a ``dclk2`` edge with both high
   * - ``dec_last``
     - out
     - dclk2
     - the word is the last of its slot
   * - ``dec_abort``
     - out
     - dclk2
     - with ``dec_last``: the slot was cut short and the decoder must discard it
   * - ``dec_slot[3:0]``, ``dec_sector[1:0]``
     - out
     - dclk2
     - slot number and sector of the word
   * - ``dec_phase``
     - out
     - dclk2
     - toggles on every ``dclk2`` edge
   * - ``ahb_*``
     - in/out
     - hclk
     - AHB-Lite slave: ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``,
       ``hwdata[31:0]``, ``hready`` in; ``hrdata[31:0]``, ``hreadyout``, ``hresp`` out.
       ``htrans[0]`` is not read, so SEQ is answered as NONSEQ and BUSY as IDLE.
   * - ``mac_drc[3:0]``, ``mac_drc_cover[2:0]``
     - out
     - dclk4
     - DRC value and cover (serving sector + 1, or 0 for the null cover)
   * - ``mac_valid``
     - out
     - dclk4
     - high for one ``dclk4`` cycle with each evaluation of the predictor, also when the DRC
       value and cover are unchanged
   * - ``mac_rpc[3:0]``, ``mac_drclock[3:0]``
     - out
     - dclk4
     - per sector: the latest RPC and DRCLock bits
   * - ``mac_pcb_valid[3:0]``
     - out
     - dclk4
     - per sector: high for one ``dclk4`` cycle with each new RPC or DRCLock bit
   * - ``mac_phase``
     - out
     - dclk4
     - toggles on every ``dclk4`` edge
   * - ``scan_en``, ``scan_mode``
     - in
     -
     - both 0 in function, both 1 in shift
   * - ``scan_in[9:0]``, ``scan_out[9:0]``
     - in, out
     - scan_clk
     - chains 0 to 7 through the partitions (two each, sector ``s`` has chains ``2s`` and
       ``2s+1``), 8 through the top's ``dclk``-family registers, 9 through its ``hclk`` registers

Every output is driven from a register, ``ahb_hreadyout`` and ``ahb_hresp`` included. An output
holds its value until its next update. While ``dec_valid`` is 0 the other ``dec_`` outputs keep
the last word, except that ``dec_slot`` and ``dec_sector`` change when the output mux takes the
next slot. ``mac_drc`` and ``mac_drc_cover`` change only with ``mac_valid``, and ``mac_rpc[s]``
and ``mac_drclock[s]`` only with ``mac_pcb_valid[s]``. ``ahb_hrdata`` keeps the data of the last
OKAY read through writes and ERROR responses.

The scan chains are inserted and stitched by the flow. In the RTL every ``scan_out``, the
partitions' included, is tied to 0 and no register is on a chain, so scan shift can be verified on
the netlist only.

Sample pairs and system time
----------------------------

A slot is 2,048 chips, or 4,096 sample pairs at twice the chip rate. The top counts system time
in accepted pairs: ``slot[3:0]`` and ``sample[11:0]``, both 0 after reset. Each pair with
``smp_valid`` is registered once at the top (the sample register), sent to the four partitions
with ``smp_slot`` = (``sample`` == 0) and ``smp_slot_num`` = ``slot``, and advances the count.
``smp_slot_num`` holds its value between pairs. A pair arriving sooner than 48 ``dclk`` cycles after
the previous one is still accepted; the partitions are then not guaranteed to process it.

The short PN period is 16 slots, so ``slot`` also counts the PN period.

Sector processing
-----------------

Each partition processes one sector with ``NUM_FINGERS`` rake fingers. ``NUM_FINGERS`` is the
only parameter of ``fld_sector`` (3 to 6). ``fld_top`` builds all four partitions with the default
of 3, which ``STATUS`` reports. The configuration of a sector is the sector registers below.

Timing reference
  ``REF_DELAY`` (0 to 255 half-chips) is the delay of the sector's latest finger. Chip ``c`` of slot
  ``n`` is processed when the sector receives pair ``2c + REF_DELAY`` counted from the first pair of
  slot ``n`` (the count runs on into slot ``n+1``). Every finger processes that chip in the same
  window, so the latest finger's chip is complete a few cycles after its pair is written, and the
  other fingers read older pairs. ``REF_DELAY`` is read only at a start, so the chip count never
  jumps while the sector runs: removing or adding a finger changes no timing.

Fingers
  Finger ``f`` has ``DELAY`` (0 to 255) and ``ENABLE``. For chip ``c`` it reads the pair
  ``REF_DELAY - DELAY`` places behind the newest in the 256-entry delay buffer, that is pair
  ``2c + DELAY`` of the slot. A finger with ``DELAY > REF_DELAY`` takes no part, as a disabled
  finger (``w = 0``, no estimate kept), and sets ``STATUS.bad_finger``. The distance is at most 255, so no finger reads the entry being
  written. Finger registers are copied into the working set at the sector's chip 0 and chip 1,024 of
  every slot (half-slot boundaries), and at a start, on the ``dclk`` edge after the one on which the
  input register takes the pair of that chip. The new set processes the chip of its copy and
  every chip after it. ``STATUS.bad_finger`` is set by each copy in which a
  finger has ``ENABLE`` = 1 and ``DELAY > REF_DELAY``. In these rules ``REF_DELAY`` is the value
  loaded at the start, not a value written since.

Start
  After reset the sector is held (``CTRL.hold`` = 1). The input register of the partition takes a
  pair only in a cycle in which ``hold`` is 0. When ``hold`` falls, the sector waits for the first
  pair of a slot whose number equals ``START_SLOT`` that the input register takes, loads its PN
  generators from ``PN_INIT`` at that pair and processes from chip 0 of that slot on.
  ``PN_INIT`` is the generator state at chip 0 of slot ``START_SLOT``. The start takes ``TIMING``,
  ``MAC`` and ``PN_INIT`` as they stand before its edge, so a write while the sector waits for its
  start counts for that start. A write after the start has no effect until the next start.
  ``STATUS.processing slot`` is ``START_SLOT`` from the start and advances when chip 0 of the next
  slot is processed.

PN generators
  Two 15-bit registers ``si`` and ``sq``; each chip uses bit 0 of each and then steps both.
  A step of ``si`` is ``si = {si[0]^si[5]^si[7]^si[8]^si[9]^si[13], si[14:1]}`` and of ``sq`` is
  ``sq = {sq[0]^sq[3]^sq[4]^sq[5]^sq[6]^sq[10]^sq[11]^sq[12], sq[14:1]}``, except that when a
  register equals ``15'h4000`` and its own ``stall`` flag is 0 it does not change and sets the flag;
  any other step clears the flag. This inserts one 0 into the run of 14 zeros, so each sequence
  repeats every 32,768 chips, exactly 16 slots. ``PN_INIT`` holds ``si`` in ``[14:0]``, ``sq`` in
  ``[30:16]`` and both stall flags in ``[15]`` and ``[31]``. Bit value 0 means +1 and 1 means -1:
  ``pi`` and ``pq``.

Descrambling
  A pair gives, for antenna ``a``, ``rI`` and ``rQ``. The descrambled chip is
  ``d = (pi*rI + pq*rQ) + j(pi*rQ - pq*rI)``, 10 bits signed per part.

Half-slot fields
  Chip ``c`` of a slot lies in half-slot ``h = c / 1024`` at offset ``o = c % 1024``: data 0 to
  399, MAC 400 to 463, pilot 464 to 559, MAC 560 to 623, data 624 to 1023. Data chips are taken in
  groups of 16, 100 groups (Walsh symbols) a slot, numbered ``g`` = 0 to 99 in time order.

Pilot and channel estimate
  For each enabled finger and antenna, ``P1`` sums ``d`` over pilot offsets 464 to 511 and ``P2``
  over 512 to 559 (17 bits signed per part). At the end of the burst the estimate becomes
  ``H = P1 + P2`` if it is the first burst since the start, and ``H = (H + P1 + P2) >>> 1`` per part
  after that. The weight is ``w = sat(H >>> 5, 511)`` per part. Data chips before a burst use the
  weight from the burst before, those after it the new weight. The first data field after a
  start therefore uses ``w = 0``. A finger that is disabled, or not enabled in the working set,
  has ``w = 0`` and keeps no estimate (its next enabled burst counts as a first one).

SINR
  At the end of each pilot burst, over the enabled fingers ``f`` and antennas ``a``:
  ``S = sum |P1 + P2|^2`` and ``N = sum |P1 - P2|^2``. With ``L(0) = 0`` and, for ``x > 0``,
  ``e = floor(log2 x)`` and ``m = ((x << 3) >> e) & 7``, ``L(x) = 8e + m``. Then
  ``sinr = clamp(2048 + L(S) - L(N), 0, 4095)``, in steps of an eighth of a factor 2. The partition
  updates ``sinr_value`` and toggles ``sinr_toggle`` at most 14 ``dclk`` cycles after its input
  register took the pair of the burst's last chip of its latest finger. No enabled finger gives
  ``S = N = 0`` and ``sinr`` 2048.

Data and soft values
  For each data chip, ``x = sum over enabled f, a of conj(w) * d``, that is
  ``x.re = w.re*d.re + w.im*d.im`` and ``x.im = w.re*d.im - w.im*d.re``. For Walsh symbol ``g`` and
  code ``k`` (0 to 15), ``y = sum over n = 0..15 of W(k, n) * x_n``, where ``x_n`` is the symbol's
  ``n``-th chip and ``W(k, n) = (-1)^popcount(k & n)``. Each part of ``y`` becomes a soft value
  ``v = sat(rnd(y), 31)`` with ``rnd(y) = (y + 2^(s-1)) >>> s`` for ``s = SOFT_SHIFT`` > 0 and
  ``rnd(y) = y`` for ``s`` = 0. Value index ``i = 32g + 2k + part`` (part 0 real, 1 imaginary) goes to
  word ``i / 10``, position ``i % 10``; a slot fills words 0 to 319 exactly.

MAC channel
  The sector despreads the forward MAC channel of its own MAC index ``i`` as cdma2000 High Rate
  Packet Data Air Interface Specification, Revision A, Physical Layer, Forward MAC Channel, defines
  it for the forward-link subtype that ``MAC.SUBTYPE_2`` selects. ``i`` has ``MAC.INDEX_6`` in bit 6
  and ``TIMING.MAC_INDEX`` in bits 5 to 0. ``x`` is the slot's number counted from the frame
  offset, ``x = (slot - MAC.FRAME_OFFSET) mod 16``, where ``slot`` is the slot number of system time
  that ``STATUS.processing slot`` shows. The block counts slots from its reset, so you write
  ``FRAME_OFFSET`` as the network's FrameOffset moved into that count,
  ``(FrameOffset + slot - T) mod 16`` for a slot whose CDMA system time is ``T``, the same relation
  that gives ``START_SLOT`` and ``PN_INIT``. ``P`` is the DRCLock period, 8 slots
  with ``MAC.DRCLOCK_PERIOD`` = 0 and 16 with 1.

  .. list-table::
     :header-rows: 1

     * -
       - Subtypes 0 and 1 (``SUBTYPE_2`` = 0)
       - Subtype 2 (``SUBTYPE_2`` = 1)
     * - ``i``
       - 0 to 63
       - 0 to 127
     * - Walsh cover and phase
       - ``W64`` number ``c = i >> 1``, in-phase for even ``i``, quadrature for odd ``i``
       - ``W128`` number ``c = i >> 1``, in-phase for even ``i``, quadrature for odd ``i``
     * - cover in a slot
       - sent four times, one 64-chip burst each
       - sent twice, chips 0 to 63 in the burst before a pilot burst and 64 to 127 in the burst
         after it
     * - slots with an RPC or DRCLock symbol
       - every slot
       - ``x mod 4 = 0`` (the other slots carry the ARQ channel, which the sector does not use)
     * - DRCLock in place of RPC
       - ``x mod P = 0``
       - ``x mod P = 0``

  ``W(c, n) = (-1)^popcount(c & n)`` for either length. Since ``c`` is below 64,
  ``W128(c, n) = W64(c, n mod 64)``, so for both subtypes
  ``M = sum W64(c, n) * d`` over the four MAC bursts of the slot that the finger processed while in
  the working set, for each enabled finger and antenna, ``n`` being the chip's position (0 to 63)
  in its burst. ``M`` is loaded at chip 400. After the slot's last MAC chip (offset 623 of
  half-slot 1), ``D = sum conj(w) * M`` with the current weights, and the bit is
  ``b = (D.re < 0)`` for even ``i`` and ``b = (D.im < 0)`` for odd ``i``. In a DRCLock slot
  ``pcb_drclock`` becomes ``b``, in an RPC slot ``pcb_rpc`` becomes ``b``, the other bit keeps its
  value, and ``pcb_toggle`` toggles, ``9 * NUM_FINGERS + 9`` ``dclk`` cycles after the input
  register took the pair of the slot's last MAC chip of its latest finger (36 at 3 fingers). The
  top's ``mac_pcb_valid[s]`` follows on the second ``dclk4`` edge after that change, 5 to 8
  ``dclk`` cycles later. In a subtype 2 slot without either symbol nothing changes.
  The sector decides each symbol on its own. Repetitions of a DRCLock bit (DRCLockLength) are
  combined by the reverse-link MAC. The first slot after a start gives a bit too, though its
  weights come only from that slot's pilot bursts. An index above 63 is valid only with
  ``SUBTYPE_2`` = 1, and the rule above applies to any value.

Slot buffers
  Slot ``n`` is written to buffer ``n % 2``. When its first word is ready: if that buffer is locked
  by a read, the whole slot is dropped and ``STATUS.drops`` counts it; otherwise ``slot_full`` of
  that buffer falls and the slot is written. After word 319 is written, ``slot_full`` rises and
  ``slot_tag`` of that buffer becomes ``n``. A word is written, and is ready for these rules, 22 to
  26 ``dclk`` cycles plus ``4 * NUM_FINGERS`` after the input register took the pair of the last
  chip, of the latest finger, of the Walsh symbol that completes it. Word 319 is written, and
  ``slot_full`` rises, ``4 * NUM_FINGERS + 26`` cycles after the pair of symbol 99's last chip (38
  at 3 fingers). A slot that is dropped leaves the other buffer alone.
  If the first word of a slot is ready on the same ``dclk`` edge on which a ``rd_start`` locks that
  buffer, the read wins: the slot is dropped and counted.

Slot reads
  ``rd_start`` and ``rd_next`` are toggles. The partition samples ``rd_start`` and ``rd_buf`` only
  on the ``dclk`` edge that ends a cycle with ``div_phase`` 0, and ``rd_next`` only on edges that end
  a cycle with ``div_phase`` 0 or 2, that is one ``dclk`` after the divided-clock edge that launched
  them, so each command is seen once. A command acts in the cycle after the edge that samples it.

  A change of ``rd_start`` reads buffer ``rd_buf``. If that buffer is full, it is locked and word 0
  is presented. If not, an empty answer is presented (``slot_empty`` = 1, ``slot_last`` = 1,
  ``slot_data`` = 0) and nothing is locked. A change of ``rd_next`` presents the next word. After
  the word with ``slot_last`` it is a closing ``rd_next``, which unlocks the buffer, clears its
  ``slot_full`` and presents nothing. A change of ``rd_start`` while a slot is being read first ends
  that read, which unlocks its buffer without clearing its ``slot_full``. A change of ``rd_next``
  while no buffer is locked by a read is ignored and presents nothing.

  Each presented word changes ``slot_data``, ``slot_last`` and ``slot_empty`` together with a
  toggle of ``slot_toggle``, on the third ``dclk`` edge after the edge that sampled its command, so
  four ``dclk`` edges after the divided-clock edge that launched the command.

Sector hold
  While ``CTRL.hold`` is 1, or the sector is in reset, ``sec_active`` is 0. ``sec_active`` follows
  ``CTRL.hold`` one ``dclk`` cycle later. The hold clears the datapath synchronously. Processing
  stops, and the estimates, slot-buffer states (full, lock, tags), the drop count and
  ``STATUS.processing slot`` are cleared. The pilot, MAC and symbol sums are not cleared, but each
  is loaded afresh by the first chip of its field after the next start. The sector registers,
  ``STATUS.bad_finger`` and ``STATUS.drop seen`` among them, and every port register
  (``sinr_value``, the ``pcb_`` bits, ``slot_data``, ``slot_last``, ``slot_empty`` and the three
  port toggles) keep their values, and register writes during the hold take effect. A SINR or MAC
  result that is still being computed when ``CTRL.hold`` is set is lost, and its port register
  keeps its old value.

  A read command is dropped if ``CTRL.hold`` is 1 in the cycle in which it would act. A command
  sampled on the edge that writes ``CTRL.hold`` to 0 therefore acts. A word is presented only if
  ``CTRL.hold`` is 0 both in the cycle in which its command acts and in the cycle after it.

Partition ports
---------------

All are on ``dclk``. Every output is a register and is 0 after reset. ``cfg_wr``, ``cfg_rd``,
``cfg_addr`` and ``cfg_wdata`` are shared by the four partitions and also carry top-register
accesses, so a partition acts on a strobe only with its own ``cfg_sel``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``dclk``, ``rst_n``
     - in
     - clock and synchronized reset
   * - ``div_phase[1:0]``
     - in
     - divider phase
   * - ``scan_en``, ``scan_mode``, ``scan_in[1:0]``, ``scan_out[1:0]``
     - in, out
     - scan
   * - ``smp_data[31:0]``, ``smp_valid``, ``smp_slot``, ``smp_slot_num[3:0]``
     - in
     - sample pair, first pair of a slot, slot number
   * - ``cfg_sel``, ``cfg_wr``, ``cfg_rd``, ``cfg_addr[7:0]``, ``cfg_wdata[31:0]``
     - in
     - register bus: a one-cycle write or read strobe with ``cfg_sel``
   * - ``cfg_rdata[31:0]``
     - out
     - read data, valid on the second ``dclk`` edge after the read strobe, held until the next read
   * - ``sec_active``
     - out
     - the sector runs
   * - ``sinr_value[11:0]``, ``sinr_toggle``
     - out
     - SINR of the latest pilot burst
   * - ``pcb_rpc``, ``pcb_drclock``, ``pcb_toggle``
     - out
     - latest RPC and DRCLock bits, and a toggle with each new bit
   * - ``rd_buf``, ``rd_start``, ``rd_next``
     - in
     - read commands
   * - ``slot_data[63:0]``, ``slot_toggle``, ``slot_last``, ``slot_empty``
     - out
     - presented word
   * - ``slot_full[1:0]``, ``slot_tag[7:0]``
     - out
     - per buffer: holds a complete slot, and its number (buffer ``b`` in ``[4b+3:4b]``)

Register map
------------

AHB-Lite accesses are 32-bit (``hsize`` = 2) and word-aligned. Any other size, an unaligned address,
an unmapped address or a ``dclk``-side register while the ``hclk`` synchronizer of ``rst_n`` is low
gives the two-cycle ERROR response, after one wait state (two for a ``dclk``-side register in the
first ``hclk`` cycle after ``hresetn`` rises). The unmapped addresses are 0x018 to
0x040, 0x07C, 0x090 to 0x0FC and 0x500 to 0xFFF (in release 1.0, 0x014 to 0x040, since
``DRC_LIMIT`` is new in release 1.1). The slave decodes a registered address phase, so
every transfer has at least one wait state, and an access to a ``dclk``-side register has more
while the handshake runs (about ten at the nominal clock frequencies, varying with the phase of
``hclk`` to ``dclk``). The order of AHB accesses is kept. An IDLE or BUSY transfer gets a zero-wait
OKAY.

.. list-table:: Top registers (``haddr`` 0x000 to 0x0FF)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO, ``hclk`` side
     - 0x464C_4401
   * - 0x004
     - ``OUT_CTRL``
     - RW
     - ``[0]`` enable the sequencer (0)
   * - 0x008
     - ``PRED_CFG``
     - RW
     - ``[2:0]`` filter shift ``k`` (2), ``[15:4]`` hysteresis (32)
   * - 0x00C
     - ``STATUS``
     - RO
     - ``[1:0]`` serving sector, ``[2]`` serving valid, ``[7:4]`` system slot, ``[11:8]`` next slot
       to stream, ``[15:12]`` sectors active (0)
   * - 0x010
     - ``SLOT_COUNT``
     - RO
     - ``[15:0]`` slots streamed, ``[31:16]`` slots skipped, both wrapping (0)
   * - 0x014
     - ``DRC_LIMIT``
     - RW
     - ``[3:0]`` ``DRC_MAX``, the DRC ceiling (14); from release 1.1
   * - 0x040 + 4i
     - ``THRESH[i]``, i = 1 to 14
     - RW
     - ``[11:0]`` DRC threshold (i * 64 + 2048)
   * - 0x080 + 4s
     - ``FILTERED[s]``
     - RO
     - ``[11:0]`` filtered SINR of sector ``s``, ``[12]`` valid (0)

.. list-table:: Sector registers (``haddr`` 0x100 + 0x100 s + offset, ``cfg_addr`` = offset)
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``CTRL``
     - RW
     - ``[0]`` hold (1)
   * - 0x04
     - ``PN_INIT``
     - RW
     - as above (0)
   * - 0x08
     - ``TIMING``
     - RW
     - ``[7:0]`` ``REF_DELAY``, ``[13:8]`` ``MAC_INDEX``, ``[20:16]`` ``SOFT_SHIFT``,
       ``[27:24]`` ``START_SLOT`` (0)
   * - 0x10 + 4f
     - ``FINGER[f]``, f < ``NUM_FINGERS``
     - RW
     - ``[7:0]`` ``DELAY``, ``[31]`` ``ENABLE`` (0); for f at or above ``NUM_FINGERS`` reads 0, writes
       ignored
   * - 0x30
     - ``STATUS``
     - RO / W1C
     - ``[0]`` bad_finger (W1C), ``[1]`` drop seen (W1C), ``[11:8]`` processing slot, ``[23:16]`` drops
       (wraps), ``[31:28]`` ``NUM_FINGERS`` (0, with 3 in ``[31:28]``)
   * - 0x34
     - ``SINR``
     - RO
     - ``[11:0]`` latest ``sinr`` (0)
   * - 0x40
     - ``MAC``
     - RW
     - ``[0]`` ``SUBTYPE_2``, ``[1]`` ``DRCLOCK_PERIOD``, ``[6]`` ``INDEX_6``, ``[11:8]``
       ``FRAME_OFFSET`` (0)

Unused bits read 0. When the serving sector loses its valid bit, ``STATUS`` keeps the last serving
sector in ``[1:0]``, and ``FILTERED[s]`` keeps the last filtered value when its valid bit clears.
A write to a read-only top register is ignored with OKAY. Sector offsets not in the table read 0
and ignore writes, with no ERROR, since the top does not decode sector offsets. A top register
takes ``hwdata[15:0]`` only, which holds every field.

Register handshake
~~~~~~~~~~~~~~~~~~

The ``hclk`` end takes the address phase, then (for a write) ``hwdata``, raises ``req`` and holds
address, data and direction. The ``dclk`` end synchronizes ``req``, performs one ``cfg_`` strobe
(or a top-register access), and raises ``ack`` with the read data. The ``hclk`` end synchronizes
``ack``, ends the transfer with OKAY and lowers ``req``; the ``dclk`` end lowers ``ack`` when it sees
``req`` low. Either reset returns both ends to idle as the resets table gives, so no phantom or
lost transfer follows a reset of one end: the ``hclk`` end never takes an ``ack`` that is left from
before its reset, because the ``dclk`` end is reset with it.

Rate predictor
--------------

The predictor runs on ``dclk4``. A sector's new SINR is a change of its ``sinr_toggle`` while it is
active. On it, the filtered value becomes ``F = sinr`` if ``F`` is not valid, else
``F = F + ((sinr - F) >>> k)`` (13-bit signed difference). ``F`` loses its valid bit while the sector
is inactive.

An update is a new SINR of an active sector, or the loss of a valid ``F``. Each evaluation uses
``F`` as it stands after its own update, and an inactive serving sector is one whose ``F`` is not
valid. After any update, among the active sectors with a valid ``F``, the candidate ``c`` is the one with
the largest ``F`` (the lowest index on a tie). If no sector is serving, or the serving sector is
inactive or has no valid ``F``, ``c`` becomes serving. Otherwise ``c`` replaces the serving sector
only if ``F[c] > F[serving] + hysteresis``. Then ``DRC`` is ``min(count, DRC_MAX)``, where
``count`` is the number of ``i`` (1 to 14) with ``F[serving] >= THRESH[i]``, the cover is
``serving + 1``, and ``mac_valid`` pulses. With no valid sector the DRC is 0 and the cover 0, and
``mac_valid`` pulses only when that output changes.

``DRC_MAX`` is the ceiling that the reverse-link MAC sets on the requested rate, for example to
keep the handset below what its SINR allows for thermal or capability reasons. Every value from 0
to 15 can be written and reads back as written. At 14 and 15 it never binds, since ``count`` is at
most 14, so with its reset value the DRC is the count alone, as in release 1.0. At 0 every
evaluation with a valid serving sector gives DRC 0 with the cover ``serving + 1``, which differs
from the null cover.

The predictor is a pipeline of three ``dclk4`` stages. When a new SINR is captured on a ``dclk4``
edge, ``F`` is updated on the next ``dclk4`` edge, the serving sector is chosen on the edge after
that, and the DRC output register and ``mac_valid`` are written on the third ``dclk4`` edge after
the capture. Events of several sectors in one ``dclk4`` cycle are handled together.

The predictor copies ``PRED_CFG`` into ``dclk4`` registers of its own on every ``dclk4`` edge and
works from the copy, to keep the ``dclk`` register out of the serving choice. A write of
``PRED_CFG`` therefore counts from the second ``dclk4`` edge after the ``dclk`` edge that writes it,
for ``k`` and the hysteresis alike. ``DRC_MAX`` is read by the DRC stage directly and counts from
the first ``dclk4`` edge after its write. ``THRESH[i]`` is compared with the serving sector's value
on every ``dclk`` edge, a cycle ahead of the DRC stage, so it counts from the first ``dclk4`` edge
that comes at least two ``dclk`` edges after its write. A read of any of these
registers returns the new value at once. A write starts no evaluation, so a new setting first shows
at the DRC port with the next update. In particular, lowering ``DRC_MAX`` below the DRC that the
port holds leaves the port unchanged until the next evaluation.

``DRC_LIMIT`` is a ``dclk``-side register like ``THRESH[i]``. ``rst_n`` sets it to 14, and an
``hresetn`` pulse alone leaves it unchanged.

A new ``pcb_toggle`` of an active sector copies its ``pcb_rpc`` and ``pcb_drclock`` to
``mac_rpc[s]`` and ``mac_drclock[s]`` and pulses ``mac_pcb_valid[s]`` for one ``dclk4`` cycle.
Each pulse belongs to one slot that carries an RPC or DRCLock symbol, the pulses come in slot
order, and each comes within the MAC latency of its slot's last MAC chip, far less than a slot.
You tell the new bit by the slot's class: ``mac_drclock[s]`` is new after a DRCLock slot and
``mac_rpc[s]`` after an RPC slot, and the other bit repeats its last value.

While a sector is inactive the top copies its ``sinr_toggle`` and ``pcb_toggle`` every ``dclk4``
cycle, so a change captured while it is inactive is never an event.

Handover sequencer and output
-----------------------------

A slot belongs to the sector that was serving when the slot began. When the sample input
accepts the first pair of slot ``n`` (slot 0 after reset included), the sequencer records
``source[n]``, the predictor's registered serving sector, or none. It takes the serving sector as
the predictor holds it after the first ``dclk4`` edge that follows the ``dclk`` edge accepting the
pair. After reset no sector is serving before the first pilot burst, so slot 0 is never streamed.
The sequencer streams slots in increasing order from ``next`` (0 after reset), one at a time, and
decides on slot ``n = next`` only while no slot is being streamed. With
``d = (system slot - n) % 16``:

#. If ``d`` is 0, the slot has not ended: wait.
#. If ``source[n]`` is an active sector that holds a full buffer tagged ``n`` and
   ``OUT_CTRL.enable`` is 1, the sequencer sets ``rd_buf`` and toggles ``rd_start`` of that sector
   and starts the output mux on it.
#. Otherwise, if ``source[n]`` is none or inactive, or ``OUT_CTRL.enable`` is 0, the slot is
   skipped: ``next`` advances and the skip count increments.
#. Otherwise, if ``d`` is 2 or more, the slot is skipped, because it was dropped or overwritten.
   A slot is complete early in system slot ``n + 1``, since its last chip comes at most 255
   pairs into that slot.
#. Otherwise wait.

``next`` never passes the system slot, so ``d`` stays small while the decoder keeps up. ``d`` is
counted modulo 16, so a decoder stall that lets system time run 16 or more slots past ``next``
makes ``d`` wrap, and the sequencer then takes up the slot of that number in the next PN period.

The output mux (``dclk2``) then presents each word that the sector presents, with ``dec_slot`` = ``n``
and ``dec_sector`` the source, and after each accepted word toggles ``rd_next``. After the word with
``dec_last`` is accepted it toggles ``rd_next`` once more (this unlocks the buffer) and tells the
sequencer, which advances ``next``. An empty answer is not sent to the decoder, no ``rd_next``
follows it, and the slot counts as skipped.

If the source becomes inactive while its slot is being streamed, a word that is on ``dec_data``
stays until it is accepted; then one closing word with ``dec_data`` = 0, ``dec_last`` = 1 and
``dec_abort`` = 1 ends the slot. The slot counts as streamed. The mux decides on the abort in
the first ``dclk2`` cycle in which it sees the source inactive, and a later rise of ``sec_active``
does not cancel it. From then on it toggles ``rd_next`` no more for that slot. If the word on
``dec_data`` already carries ``dec_last``, the slot ends normally and no closing word follows. A
source found inactive on the ``dclk4`` edge that launched ``rd_start``, or on the ``dclk2`` edge
after it, also aborts, with the closing word only.

Each word stays on ``dec_data`` with ``dec_valid`` high until it is accepted. Before each word that
the sector presents, ``dec_valid`` is low for at least three ``dclk2`` cycles, while the ``rd_next``
for that word crosses to the partition and the word comes back. A closing word can follow an
accepted word on the next ``dclk2`` edge. With ``dec_ready`` held high a slot therefore streams one word
every four ``dclk2`` cycles (320 words in 1,280 cycles).

So, around a handover from sector A to sector B that is decided during slot ``n``: slots up to ``n``
come from A, and slots from ``n + 1`` from B, in order, while B has already begun to buffer them.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one register or resource. "Edge"
means a ``dclk`` edge unless a clock is named.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Resource
     - Requests
     - Outcome
   * - sector ``STATUS`` W1C bit
     - an AHB write of 1 and the sector's own set on the same edge
     - The bit stays set.
   * - ``FINGER[f]``
     - an AHB write on the edge on which a half-slot copy or a start takes the finger set
     - The new value is copied, and ``STATUS.bad_finger`` is judged on it.
   * - ``TIMING``, ``MAC``, ``PN_INIT``
     - an AHB write on the edge on which the sector starts
     - The start uses the old value. The new one takes effect at the next start.
   * - ``CTRL.hold``
     - a write of 0 on the edge that ends the cycle in which ``smp_valid`` of the partition brings
       the first pair of slot ``START_SLOT``
     - The input register does not take the pair, because ``hold`` is still 1 in that cycle. The
       sector starts at the next first pair of slot ``START_SLOT``, 16 slots later.
   * - ``CTRL.hold``
     - a write of 1 on the edge on which the sector starts
     - The start takes place and the hold clears it on the next edge, so the sector stays held.
       A bad finger found by the copy of that start still sets ``STATUS.bad_finger``.
   * - sector ``STATUS``, ``SINR``
     - an AHB read and the sector's own update
     - The read returns the register as it stands after the edge on which the partition takes
       the read strobe. An update on that edge is seen, a later one is not.
   * - top ``STATUS``, ``SLOT_COUNT``, ``FILTERED``
     - an AHB read and the update of the fields
     - Every field is sampled on the same edge, so the word is consistent. Which update it shows
       is free, since ``hclk`` is asynchronous.
   * - ``PRED_CFG``
     - an AHB write and a ``dclk4`` evaluation
     - The new value counts from the second ``dclk4`` edge after the edge that writes it. For a
       SINR captured on ``dclk4`` edge T, the update of ``F`` uses the new ``k`` if the write is on
       an edge before T, and the serving choice uses the new hysteresis if the write is on an edge
       before the first ``dclk4`` edge after T.
   * - ``DRC_LIMIT``, ``OUT_CTRL``
     - an AHB write and a ``dclk4`` evaluation
     - The new value counts for every ``dclk4`` edge after the edge that writes it. The DRC stage
       uses a ``DRC_MAX`` written on any edge before its own ``dclk4`` edge. ``DRC_LIMIT`` is from
       release 1.1.
   * - ``THRESH[i]``
     - an AHB write and a ``dclk4`` evaluation
     - The DRC stage uses a threshold written at least two ``dclk`` edges before its own ``dclk4``
       edge. A threshold written on the last ``dclk`` edge before it counts from the next
       evaluation. Which ``dclk`` edge an AHB write acts on is not visible at the ports, so a write
       that ends within a ``dclk4`` cycle of an evaluation may count for it or for the next one.
   * - ``OUT_CTRL.enable``
     - a write of 0 while a slot is streamed
     - The slot ends normally. The sequencer reads ``enable`` only when it decides on the next
       slot.
   * - register handshake
     - two AHB transfers, the second address phase in the last cycle of the first data phase
     - Both are performed, in order. Every transfer to the ``dclk`` side has wait states while
       the handshake runs, and a transfer to ``ID`` has one.
   * - register handshake
     - ``rst_n`` asserted during an access to the ``dclk`` side
     - The access ends with ERROR. The register that it addressed is reset with the rest. If the
       ``dclk`` end had answered the access before the assertion, it can instead end with OKAY
       within three ``hclk`` cycles of the assertion, and a read then returns the value from
       before the reset.
   * - register handshake
     - an access whose first data-phase cycle sees the ``hclk`` synchronizer of ``rst_n`` low
       (from the second or third ``hclk`` edge after ``rst_n`` is asserted until the fourth or
       fifth after it rises), outside the first ``hclk`` cycle after ``hresetn`` rises
     - ``ID`` answers OKAY. Every other access ends with ERROR.
   * - register handshake
     - an access to the ``dclk`` side after the ``hclk`` synchronizer of ``rst_n`` has released,
       while the ``dclk`` family is still in reset
     - The access waits in the handshake until the ``dclk`` family leaves reset, and it is then
       performed.
   * - register handshake
     - ``hresetn`` asserted during an access to the ``dclk`` side
     - The master sees no response, as AHB reset requires. The access stays performed if the
       ``dclk`` end had issued its strobe, and is dropped otherwise.
   * - register handshake
     - an access in the first ``hclk`` cycle after ``hresetn`` rises
     - The slave takes it. ``ID`` answers after one wait state. An access to the ``dclk`` side
       ends with ERROR after two wait states if the ``hclk`` reset synchronizer of ``rst_n``, which
       releases on the second or third ``hclk`` edge after ``rst_n`` rises, is low on its
       address-phase edge. Otherwise it waits until the ``dclk`` end and the ``dclk`` family leave
       reset, and it is then performed.
   * - sample input
     - ``smp_valid`` in a cycle that ends before the first edge out of reset
     - The pair is ignored.
   * - sample input
     - ``smp_valid`` in the cycle that ends with the first edge out of reset (the first toggle of
       ``dec_phase`` and ``mac_phase``)
     - The pair is accepted as slot 0, sample 0.
   * - ``mac_pcb_valid``, ``mac_valid``
     - ``rst_n`` asserted during a pulse
     - The pulse ends at once.
   * - slot buffer
     - the first word of a slot and a ``rd_start`` that locks the same buffer, acting in the same
       cycle
     - The read wins. The slot is dropped and counted, and the other buffer is left alone.
   * - slot buffer
     - the first word of a slot and a command that unlocks its buffer (a closing ``rd_next``, or a
       ``rd_start`` that ends a read of it), acting in the same cycle
     - The lock is judged after the command, so the slot is written.
   * - slot buffer
     - a ``rd_start`` on a buffer that the writer has begun to fill, acting before or in the cycle
       in which word 319 is written
     - The empty answer, since ``slot_full`` is still 0. The top skips the slot.
   * - slot buffer
     - a ``rd_start`` while a slot is being read
     - The read ends (unlocked, ``slot_full`` kept) and the new read starts. A start on the same
       buffer reads it again from word 0.
   * - slot buffer
     - a closing ``rd_next`` and a ``rd_start`` acting in the same cycle
     - The closing command acts first and clears ``slot_full``. The start is judged against
       ``slot_full`` as it stood before, so a start on the same buffer reads it again and locks it
       with ``slot_full`` at 0.
   * - slot buffer
     - any other ``rd_next`` and a ``rd_start`` acting in the same cycle
     - The ``rd_next`` is dropped.
   * - slot buffer
     - a ``rd_next`` while no buffer is locked by a read
     - Ignored.
   * - sector hold
     - ``CTRL.hold`` and a read command
     - The command is dropped if ``hold`` is 1 in the cycle in which it would act, and a word is
       presented only if ``hold`` is 0 in that cycle and the next (see `Sector processing`_).
   * - sector hold
     - ``CTRL.hold`` set while the top streams a slot of that sector
     - A word on ``dec_data`` stays until it is accepted, then the closing word with
       ``dec_abort`` ends the slot, unless the accepted word carried ``dec_last``. The slot counts
       as streamed. No ``rd_next`` follows, since the hold has cleared the lock.
   * - sector hold
     - ``CTRL.hold`` set while the slot's ``rd_start`` is launched
     - The closing word alone ends the slot if the source is inactive on the launching ``dclk4``
       edge or the ``dclk2`` edge after it. Set later, it acts as in the row above.
   * - sector hold
     - ``CTRL.hold`` set before the sequencer reaches a slot of that sector
     - The slot is skipped, since its source is inactive, or after release its buffer is no
       longer full.
   * - sector hold
     - ``CTRL.hold`` set on the serving sector
     - Its ``F`` loses its valid bit, and the next evaluation picks the best other sector, or the
       null cover if none is valid.
   * - sector interface
     - a change of a sector's toggle captured on the same ``dclk4`` edge that first captures its
       ``sec_active`` as 1
     - The change counts as an event. A change captured while the sector is inactive never does.
   * - predictor
     - new SINRs of several sectors in one ``dclk4`` cycle
     - They are handled together in one evaluation.
   * - sequencer
     - a change of the serving sector and the first pair of slot ``n``
     - A change that the predictor makes on or before the first ``dclk4`` edge after the pair is
       accepted belongs to slot ``n``, and a later one to slot ``n + 1``.
   * - sequencer
     - a change of the serving sector and the end of a slot
     - No interaction. The slot's source was fixed when the slot began.
   * - sequencer
     - a late read of slot ``n`` (``d`` of 2 or more) and the first word of slot ``n + 2``, which
       goes to the same buffer
     - The sequencer judges ``slot_full`` and ``slot_tag`` as captured on the ``dclk4`` edge
       before its decision. If its ``rd_start`` acts before or in the cycle of the first word, slot
       ``n`` streams and slot ``n + 2`` is dropped and counted. If it acts later, the sector gives
       the empty answer and slot ``n`` counts as skipped.
   * - output mux
     - the acceptance of a word and the loss of its source on the same ``dclk2`` edge
     - The word is accepted, then the closing word follows unless the word carried ``dec_last``.
