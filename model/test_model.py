# Reference model self-tests

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fld_model as model
from channel import SectorSignal, generate


def clean_run(pairs=8704, signal=None):
    if signal is None:
        signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, truth, _ = generate([signal], pairs, seed=5, noise_rms=0.0)
    timing = 10 | ((signal.mac_index & 0x3F) << 8) | (9 << 16)
    setup = [
        (0x104, signal.pn_init(0)),
        (0x108, timing),
        (0x140, signal.mac_register()),
        (0x110, (1 << 31) | 10),
        (0x100, 0),
        (0x004, 1),
    ]
    return model.run(samples, setup, [], 4), truth


def mac_events(block):
    return [event for _, event in block.log.events if event.kind == "pcb"]


def decision_sector(mac_index, mac_register=0):
    sector = model.Sector(0, 1)
    sector.write(0x08, mac_index << 8)
    sector.write(0x40, mac_register | (mac_index & 0x40))
    sector.write(0x00, 0)
    sector.present(0, [0], True, 0)

    # Set one finger with weight 1 on antenna 0, so D is the MAC sum of that antenna
    sector.working = [(0, 0)]
    sector.weight[0] = [[1, 0], [0, 0]]
    return sector


def decide(sector, slot, mac_sum):
    sector.slot_num = slot
    sector.mac_sum[0] = [list(mac_sum), [0, 0]]
    events = []
    sector.mac_decision(0, events)
    return events


def test_pn_period_and_insertion():
    for taps in (model.SI_TAPS, model.SQ_TAPS):
        state, stall = 1, 0
        outputs = []
        stalls = 0
        for _ in range(model.PN_PERIOD):
            outputs.append(state & 1)
            state, stall = model.pn_register_step(state, stall, taps)
            stalls += stall
        assert (state, stall) == (1, 0)
        assert stalls == 1

        # Find the longest run of zeros, which the stall lengthens from 14 to 15
        doubled = outputs + outputs
        longest = run = 0
        for bit in doubled:
            run = run + 1 if bit == 0 else 0
            longest = max(longest, run)
        assert longest == 15
        print("taps %s: period %d, one stall, zero run %d" % (taps, model.PN_PERIOD, longest))


def test_pn_advance_wraps_after_sixteen_slots():
    word = 0x12345678 & 0x7FFF7FFF
    assert model.pn_advance(word, 16 * model.SLOT_CHIPS) == word
    assert model.pn_advance(word, model.SLOT_CHIPS) != word


def test_log_code():
    expected = {0: 0, 1: 0, 2: 8, 3: 12, 4: 16, 7: 22, 8: 24, 1000: 79, 1024: 80}
    for x, value in expected.items():
        assert model.log_code(x) == value, x
    assert model.sinr_code(5000, 5000) == 2048
    assert model.sinr_code(0, 0) == 2048
    assert model.sinr_code(1 << 300, 1) == 4095
    assert model.sinr_code(1, 1 << 300) == 0


def test_walsh_codes():
    assert all(model.walsh(0, n) == 1 for n in range(16))
    for k in range(16):
        for j in range(16):
            dot = sum(model.walsh(k, n) * model.walsh(j, n) for n in range(16))
            assert dot == (16 if k == j else 0)
    assert model.walsh(3, 1) == -1 and model.walsh(3, 3) == 1 and model.walsh(5, 7) == 1

    chips = [random.Random(3).randint(-2000, 2000) for _ in range(16)]
    transform = model.walsh_transform(chips)
    for k in range(16):
        assert transform[k] == sum(model.walsh(k, n) * chips[n] for n in range(16))


def test_soft_value_rounding():
    assert model.soft_value(24, 4) == 2
    assert model.soft_value(-24, 4) == -1
    assert model.soft_value(-25, 4) == -2
    assert model.soft_value(1000, 4) == 31
    assert model.soft_value(-1000, 0) == -31


def test_packing_of_a_slot():
    generator = random.Random(7)
    values = [generator.randint(-31, 31) for _ in range(3200)]
    words = model.pack_slot(values)
    assert len(words) == 320
    assert all(word >> 60 == 0 for word in words)
    unpacked = [value for word in words for value in model.unpack_word(word)]
    assert unpacked == values
    assert (words[3] >> 6 * 5) & 0x3F == values[35] & 0x3F


def test_drc_count():
    thresholds = model.DEFAULT_THRESHOLDS
    assert model.drc_count(2047, thresholds) == 0
    assert model.drc_count(2048 + 64, thresholds) == 1
    assert model.drc_count(2048 + 64 * 7 + 63, thresholds) == 7
    assert model.drc_count(4095, thresholds) == 14


def test_drc_limit_register():
    block = model.Block(4)
    assert block.read(model.DRC_LIMIT) == 14
    for value in range(16):
        assert block.write(model.DRC_LIMIT, 0xFFFFFFF0 | value) == "OKAY"
        assert block.read(model.DRC_LIMIT) == value
    block.reset_dclk()
    assert block.read(model.DRC_LIMIT) == 14


def test_drc_ceiling():
    block = model.Block(4)
    for sector in block.sectors:
        sector.hold = 0
    block.filter_shift = 0
    block.new_sinr(0, 4095)
    assert (block.cover, block.drc) == (1, 14)

    # Lower the ceiling, which shows only at the next evaluation
    block.write(model.DRC_LIMIT, 7)
    assert block.drc == 14 and len(block.log.drc_lines) == 1
    block.new_sinr(1, 2100)
    assert (block.cover, block.drc) == (1, 7)
    block.write(model.DRC_LIMIT, 0)
    block.new_sinr(0, 4095)
    assert (block.cover, block.drc) == (1, 0)
    block.write(model.DRC_LIMIT, 15)
    block.new_sinr(0, 2048 + 64 * 3)
    assert (block.cover, block.drc) == (1, 3)
    assert [line[2:] for line in block.log.count_lines] == [(14, 14), (14, 7), (14, 0), (3, 15)]


def test_predictor_hysteresis():
    block = model.Block(4)
    for sector in block.sectors:
        sector.hold = 0
    block.filter_shift = 0
    block.new_sinr(0, 2100)
    block.new_sinr(1, 2120)
    assert block.serving == 0
    block.new_sinr(1, 2140)
    assert block.serving == 1
    assert (block.cover, block.drc) == (2, 1)
    assert len(block.log.drc_lines) == 3


def test_clean_channel_mac_and_signs():
    block, truth = clean_run()
    log = block.log

    # Check the MAC decision of every slot, DRCLock in slot 0 and RPC in slot 1
    events = mac_events(block)
    assert [(event.slot, event.mac_kind) for event in events] == [(0, "drclock"), (1, "rpc")]
    for event in events:
        assert (event.mac_kind, event.bit) == truth[0]["mac"][event.pair // model.SLOT_PAIRS]
    assert events[1].drclock == events[0].bit and events[1].rpc == events[1].bit
    assert len(log.pcb_lines) == 2

    # Check the soft value signs, the first data field of slot 0 excepted
    assert [event.slot for _, event in log.slot_events] == [0, 1]
    for _, event in log.slot_events:
        symbols = truth[0]["symbols"][event.slot]
        for index, value in enumerate(event.values):
            symbol, rest = divmod(index, 32)
            code, part = divmod(rest, 2)
            sent = symbols[symbol, code].imag if part else symbols[symbol, code].real
            if event.slot == 0 and symbol < 25:
                assert value == 0
            else:
                assert value != 0 and (value > 0) == (sent > 0)
        print("slot %d: every QPSK sign recovered" % event.slot)

    # Check the stream of slot 1
    assert [(stream.slot, stream.sector) for _, stream in log.streams] == [(1, 0)]
    assert log.streams[0][1].words == log.slot_events[1][1].words


def test_held_sectors_stay_silent():
    signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, _, _ = generate([signal], 8704, seed=5, noise_rms=0.0)
    setup = [(0x004, 1)]

    # Configure every sector, then release sector 0 alone
    for sector in range(4):
        base = 0x100 * (sector + 1)
        setup += [(base + 0x04, signal.pn_init(0)), (base + 0x08, 10 | (10 << 8) | (9 << 16)),
                  (base + 0x10, (1 << 31) | 10)]
    setup.append((0x100, 0))
    block = model.run(samples, setup, [], 4)
    log = block.log

    assert set(event.sector for _, event in log.events) == {0}
    assert [(stream.slot, stream.sector) for _, stream in log.streams] == [(1, 0)]
    assert block.read(0x00C) >> 12 & 15 == 1
    for sector in range(1, 4):
        base = 0x100 * (sector + 1)
        assert block.read(base) == 1
        assert block.read(base + 0x34) == 0
        assert block.read(base + 0x30) & 0xF00 == 0
        assert block.read(0x080 + 4 * sector) >> 12 == 0
    print("held sectors 1 to 3: no event, sector 0 streams slot 1")


def test_release_in_start_slot_waits():
    signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, _, _ = generate([signal], model.SLOT_PAIRS + 1400, seed=5, noise_rms=0.0)
    setup = [(0x004, 1)]

    # Configure every sector for slot 1
    for sector in range(4):
        base = 0x100 * (sector + 1)
        setup += [(base + 0x04, signal.pn_init(1)), (base + 0x08, 10 | (10 << 8) | (9 << 16) | (1 << 24)),
                  (base + 0x10, (1 << 31) | 10)]

    # Release sector 0 before the first pair of slot 1, sector 1 after it, sector 2 in mid-slot
    actions = [(model.SLOT_PAIRS - 1, 0x100, 0), (model.SLOT_PAIRS, 0x200, 0),
               (model.SLOT_PAIRS + 700, 0x300, 0)]
    block = model.run(samples, setup, actions, 4)
    log = block.log

    starts = [(event.sector, event.pair) for _, event in log.events if event.kind == "start"]
    assert starts == [(0, model.SLOT_PAIRS)]
    assert set(event.sector for _, event in log.events) == {0}
    assert [sector for _, _, sector, _ in log.sinr_lines] == [0]
    assert block.read(0x134) > 2048 + 80
    assert block.read(0x130) >> 8 & 15 == 1
    assert block.read(0x00C) >> 12 & 15 == 7
    for sector in (1, 2):
        base = 0x100 * (sector + 1)
        assert block.read(base) == 0
        assert block.read(base + 0x34) == 0
        assert block.read(base + 0x30) & 0xF00 == 0
    print("sector 0 starts at pair %d, sectors 1 and 2 wait for the next slot 1" % model.SLOT_PAIRS)


def test_mac_slot_kinds():
    kind = model.mac_slot_kind

    # Subtypes 0 and 1 carry a symbol in every slot
    assert [kind(slot, 0, 0, 0) for slot in range(9)] == ["drclock"] + ["rpc"] * 7 + ["drclock"]
    assert [kind(slot, 0, 1, 0) for slot in (0, 8)] == ["drclock", "rpc"]
    assert kind(5, 0, 1, 5) == "drclock" and kind(4, 0, 1, 5) == "rpc"

    # Subtype 2 carries one in slots with x mod 4 = 0
    assert [kind(slot, 1, 0, 0) for slot in range(9)] == (
        ["drclock", None, None, None, "rpc", None, None, None, "drclock"])
    assert [kind(slot, 1, 1, 0) for slot in (0, 4, 8, 12)] == ["drclock", "rpc", "rpc", "rpc"]
    assert kind(1, 1, 1, 1) == "drclock" and kind(1, 1, 1, 9) == "rpc" and kind(0, 1, 1, 9) is None
    assert kind(0, 1, 0, 12) == "rpc" and kind(0, 1, 0, 8) == "drclock"
    print("slot kinds follow x, P and the subtype")


def test_mac_phase_and_slot_rules():
    # Take D.re for an even index and D.im for an odd one
    even = decision_sector(20)
    odd = decision_sector(21)
    for sector, bit in ((even, 0), (odd, 1)):
        events = decide(sector, 0, (5, -7))
        assert [(event.mac_kind, event.bit, event.rpc, event.drclock) for event in events] == [
            ("drclock", bit, 0, bit)]

    # Write the RPC slot bit and keep the DRCLock bit
    events = decide(odd, 1, (-5, 7))
    assert [(event.mac_kind, event.bit, event.rpc, event.drclock) for event in events] == [("rpc", 0, 0, 1)]
    events = decide(odd, 2, (5, -7))
    assert (events[0].rpc, events[0].drclock) == (1, 1)

    # Decide nothing in a subtype 2 slot without a symbol, and keep both bits
    sector = decision_sector(101, 0x943)
    assert sector.mac_index == 101 and sector.frame_offset == 9 and sector.drclock_period == 1
    assert decide(sector, 0, (-5, -7)) == []
    assert (sector.pcb_rpc, sector.pcb_drclock) == (0, 0)
    events = decide(sector, 1, (5, -7))
    assert [(event.mac_kind, event.bit) for event in events] == [("rpc", 1)]
    events = decide(sector, 9, (5, 7))
    assert [(event.mac_kind, event.rpc, event.drclock) for event in events] == [("drclock", 1, 0)]
    print("even and odd indices read D.re and D.im, slots without a symbol give no event")


def test_subtype2_channel_odd_index_above_63():
    signal = SectorSignal(12, [(10, 0.0)], mac_index=101, subtype2=1, drclock_period=1, frame_offset=1)
    block, truth = clean_run(signal=signal)
    assert block.read(0x140) == 0x143
    assert [mac[0] for mac in truth[0]["mac"][:2]] == ["arq", "drclock"]

    # Check the one DRCLock symbol of slot 1 against the own user and the partner
    events = mac_events(block)
    assert [(event.slot, event.mac_kind) for event in events] == [(1, "drclock")]
    assert events[0].bit == truth[0]["mac"][1][1]
    print("subtype 2, index 101: slot 0 silent, DRCLock of slot 1 recovered")


def test_timing_and_mac_taken_at_start():
    block, _ = clean_run(pairs=5000)
    reference = mac_events(block)

    # Rewrite MAC_INDEX, SOFT_SHIFT and MAC after the start, which must change nothing
    signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, _, _ = generate([signal], 5000, seed=5, noise_rms=0.0)
    setup = [(0x104, signal.pn_init(0)), (0x108, 10 | (10 << 8) | (9 << 16)), (0x110, (1 << 31) | 10),
             (0x100, 0), (0x004, 1)]
    actions = [(100, 0x108, 10 | (11 << 8) | (2 << 16)), (101, 0x140, 0xF43)]
    block = model.run(samples, setup, actions, 4)
    assert [(event.pair, event.bit) for event in mac_events(block)] == [(e.pair, e.bit) for e in reference]
    assert block.read(0x140) == 0xF43 and block.read(0x108) >> 8 & 0x3F == 11
    assert block.sectors[0].mac_index == 10 and block.sectors[0].soft_shift == 9
    print("TIMING and MAC written after the start wait for the next start")


def test_hold_race_loses_the_sinr():
    signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, _, _ = generate([signal], 3400, seed=5, noise_rms=0.0)
    setup = [(0x104, signal.pn_init(0)), (0x108, 10 | (10 << 8) | (9 << 16)), (0x110, (1 << 31) | 10),
             (0x100, 0), (0x004, 1)]
    last_pilot = 2 * (model.HALF_CHIPS + model.PILOT_LAST) + 10
    block = model.run(samples, setup, [(last_pilot - 1, model.ACTION_HOLD_RACE, 0)], 4)
    log = block.log

    # Keep the SINR of half-slot 0 and lose the one that the hold meets
    assert [pair for _, pair, _, _ in log.sinr_lines] == [2 * model.PILOT_LAST + 10]
    assert block.read(0x134) == log.sinr_lines[0][3]
    lost = [event for _, event in log.events if event.kind == "lost"]
    assert [(event.pair, event.result) for event in lost] == [(last_pilot, "sinr")]
    assert block.read(0x100) == 1 and block.read(0x080) >> 12 == 0
    print("hold at pair %d: SINR lost, register keeps %d" % (last_pilot, block.read(0x134)))


def test_hold_race_at_launch_aborts_the_slot():
    block, _ = clean_run()
    streams = [stream for _, stream in block.log.streams]
    assert [(stream.slot, stream.sector, stream.aborted) for stream in streams] == [(1, 0, False)]
    launch = streams[0].start_pair
    completed = [event.pair for _, event in block.log.slot_events if event.slot == 1]
    assert completed == [launch]

    # Hold the source beside the pair after the launch, as the hold_launch case does
    signal = SectorSignal(12, [(10, 0.0)], mac_index=10, other_covers=())
    samples, _, _ = generate([signal], 8704, seed=5, noise_rms=0.0)
    timing = 10 | ((signal.mac_index & 0x3F) << 8) | (9 << 16)
    setup = [(0x104, signal.pn_init(0)), (0x108, timing), (0x140, signal.mac_register()),
             (0x110, (1 << 31) | 10), (0x100, 0), (0x004, 1)]
    raced = model.run(samples, setup, [(launch, model.ACTION_HOLD_RACE, 0)], 4)
    streams = [(stream.slot, stream.start_pair, stream.aborted) for _, stream in raced.log.streams]
    assert streams == [(1, launch, True)]
    aborts = [(pair, fields["slot"]) for _, pair, kind, _, fields in raced.log.notes if kind == "abort"]
    assert aborts == [(launch + 1, 1)]
    assert raced.read(0x010) & 0xFFFF == 1 and raced.read(0x100) == 1
    print("slot 1 launched at pair %d and aborted by the hold at pair %d" % (launch, launch + 1))


def test_register_map():
    block = model.Block(4)
    assert block.read(0x000) == model.ID_VALUE
    assert block.read(0x008) == 2 | (32 << 4)
    assert block.read(0x044) == 2048 + 64
    assert block.write(0x102, 1) == "ERROR"
    assert block.write(0x018, 1) == "ERROR"
    assert block.write(0x500, 1) == "ERROR"
    assert block.write(0x000, 1) == "OKAY"

    # Check fingers beyond NUM_FINGERS and unused offsets
    assert block.write(0x12C, 0x80000005) == "OKAY"
    assert block.read(0x12C) == 0
    assert block.write(0x10C, 0xFFFFFFFF) == "OKAY"
    assert block.read(0x10C) == 0
    assert block.read(0x130) >> 28 == 4

    # Check the MAC register fields
    assert block.read(0x240) == 0
    assert block.write(0x240, 0xFFFFFFFF) == "OKAY"
    assert block.read(0x240) == 0xF43
    block.reset_dclk()
    assert block.read(0x240) == 0

    # Set bad_finger at a start and clear it by W1C
    block.write(0x004, 1)
    block.write(0x108, 10)
    block.write(0x110, (1 << 31) | 20)
    block.write(0x100, 0)
    block.present(0, [0])
    assert block.read(0x130) & 1 == 1
    block.write(0x130, 1)
    assert block.read(0x130) & 1 == 0
