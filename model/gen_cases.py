#!/usr/bin/env python3
# Test vector generator

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fld_model as model
from channel import SectorSignal, generate
from fld_model import (ACTION_HOLD_RACE, ACTION_HRESETN, ACTION_READY_LOW, ACTION_RST_N,
                       ACTION_RST_N_LIMIT, ACTION_TIMED_LIMIT, DRC_LIMIT, DRC_MAX_RESET, HALF_CHIPS,
                       MAC_BURSTS, PILOT_FIRST, PILOT_LAST, PILOT_SPLIT, SLOT_CHIPS, SLOT_PAIRS,
                       PnGenerator)

SECTOR_BASE = 0x100
PAIR_DCLK2 = 24

# Set in the length of an rst_n action, the bench asserts rst_n during the next
# mac_pcb_valid pulse. The model reads no length.
RESET_AT_PULSE = 1 << 31

# Sector channels: PN offset, paths (half-chip delay, dB), MAC index, strong MAC cover. The
# strong covers keep the MAC chips of the cases as they were, because a MAC chip leaks into
# the pilot and data sums of the other paths and sectors. Covers 44 and 58 have no index in
# subtypes 0 and 1, so sectors 2 and 3 use a terminal on a weaker cover.
STANDARD_SECTORS = [
    (12, [(20, 0.0), (23, -6.0), (31, -9.0), (46, -12.0)], 21, 10),
    (140, [(60, 0.0), (64, -5.0), (75, -9.0), (90, -12.0)], 50, 25),
    (268, [(100, 0.0), (103, -6.0), (118, -9.0), (130, -13.0)], 15, 44),
    (396, [(150, 0.0), (157, -5.0), (170, -9.0), (190, -12.0)], 38, 58),
]
STANDARD_LEVELS = [0.0, -6.0, -9.0, -12.0]


def sector_address(sector, offset):
    return SECTOR_BASE + 0x100 * sector + offset


def finger_delays(paths, num_fingers):
    strongest = sorted(paths, key=lambda path: -path[1])
    delays = [delay for delay, _ in strongest[:num_fingers]]
    for delay, _ in strongest:
        if len(delays) == num_fingers:
            break
        delays.append(delay - 1)
    return delays


class Case:
    def __init__(self, name, pairs, seed, description):
        self.name = name
        self.pairs = pairs
        self.seed = seed
        self.description = description
        self.levels = list(STANDARD_LEVELS)
        self.pn_offsets = [pn_offset for pn_offset, _, _, _ in STANDARD_SECTORS]
        self.paths = [list(paths) for _, paths, _, _ in STANDARD_SECTORS]
        self.mac_indices = [mac_index for _, _, mac_index, _ in STANDARD_SECTORS]
        self.strong_covers = [cover for _, _, _, cover in STANDARD_SECTORS]
        self.mac_settings = [(0, 0, 0)] * 4
        self.fingers = None
        self.disabled = {}
        self.held = ()
        self.start_slots = [0] * 4
        self.exact_releases = ()
        self.launch_race = False
        self.fading_db = 1.5
        self.steps = []
        self.filter_shift = 1
        self.hysteresis = 16
        self.timing_dependent = False
        self.bad_finger = None
        self.craft = None
        self.check = None
        self.choose_thresholds = choose_thresholds
        self.actions = lambda case, block: []

    def sector_signals(self, rng):
        signals = []
        for s in range(4):
            subtype2, drclock_period, frame_offset = self.mac_settings[s]
            signal = SectorSignal(self.pn_offsets[s], self.paths[s], self.mac_indices[s], self.levels[s],
                                  strong_cover=self.strong_covers[s], subtype2=subtype2,
                                  drclock_period=drclock_period, frame_offset=frame_offset)
            level = self.levels[s]
            for half_slot in range(1, self.pairs // 2048 + 1):
                level += rng.normal(0.0, self.fading_db)
                for first_pair, sector, step_db in self.steps:
                    if sector == s and first_pair == 2048 * half_slot:
                        level += step_db
                signal.schedule.append((2048 * half_slot, level))
            signals.append(signal)
        return signals

    def finger_table(self, num_fingers):
        if self.fingers is not None:
            return [self.fingers(s, num_fingers) for s in range(4)]
        return [finger_delays(self.paths[s], num_fingers) for s in range(4)]

    def setup(self, signals, num_fingers, soft_shift, thresholds):
        writes = [(0x008, self.filter_shift | (self.hysteresis << 4))]
        writes += [(0x040 + 4 * i, thresholds[i]) for i in range(1, 15)]
        writes.append((0x004, 1))
        for s, signal in enumerate(signals):
            delays = self.finger_table(num_fingers)[s]
            ref_delay = max(delays)
            timing = ref_delay | ((signal.mac_index & 0x3F) << 8) | (soft_shift[s] << 16)
            timing |= self.start_slots[s] << 24
            writes.append((sector_address(s, 0x04), signal.pn_init(self.start_slots[s])))
            writes.append((sector_address(s, 0x08), timing))
            if signal.mac_register():
                writes.append((sector_address(s, model.MAC_REGISTER), signal.mac_register()))
            for finger, delay in enumerate(delays):
                enable = 0 if finger in self.disabled.get(s, ()) else 1 << 31
                writes.append((sector_address(s, 0x10 + 4 * finger), enable | delay))
            if self.bad_finger == s:
                writes[-1] = (writes[-1][0], (1 << 31) | (ref_delay + 9))
            if s not in self.held:
                writes.append((sector_address(s, 0x00), 0))
        return writes


# Case configurations

def first_completion(block, sector, slot):
    for segment, event in block.log.slot_events:
        if event.sector == sector and event.slot == slot:
            return event.pair
    raise ValueError("sector %d never completes slot %d" % (sector, slot))


def serving_at(block, pair):
    serving = None
    for _, note_pair, kind, sector, _ in block.log.notes:
        if kind == "serving" and note_pair <= pair:
            serving = sector
    return serving


def quiet_pair(block, first, sector=None, margin=3):
    busy = set()
    for _, event in block.log.events:
        if sector is None or event.sector == sector or event.kind == "sinr":
            busy.update(range(event.pair - margin, event.pair + margin + 1))
    pair = first
    while pair in busy or (pair + margin + 1) % SLOT_PAIRS <= 2 * margin + 1:
        pair += 1
    return pair


def stall_slot(case, block, slot):
    serving = serving_at(block, slot * SLOT_PAIRS - 1)
    done = first_completion(block, serving, slot)
    low_start = done + 1
    drop_pair = (slot + 2) * SLOT_PAIRS + 30 + max(case.finger_table(case.num_fingers)[serving])
    low_pairs = drop_pair + 12 - low_start
    return [(low_start, ACTION_READY_LOW, low_pairs * PAIR_DCLK2)]


def actions_backpressure(case, block):
    return stall_slot(case, block, 1)


def actions_backpressure_even(case, block):
    return stall_slot(case, block, 2)


def actions_hold(case, block):
    serving = serving_at(block, 4095)
    done = first_completion(block, serving, 1)
    signal = case.signals[serving]
    delays = case.finger_table(case.num_fingers)[serving]
    timing = max(delays) | ((signal.mac_index & 0x3F) << 8) | (case.soft_shift[serving] << 16) | (3 << 24)
    hold_pair = quiet_pair(block, done + 6)
    release_pair = quiet_pair(block, hold_pair + 30)
    writes_at = [quiet_pair(block, hold_pair + 6 * i) for i in (1, 2, 3)]
    return [
        (done + 1, ACTION_READY_LOW, (release_pair + 25 - done) * PAIR_DCLK2),
        (hold_pair, sector_address(serving, 0x00), 1),
        (writes_at[0], sector_address(serving, 0x14), (1 << 31) | max(0, delays[1] - 1)),
        (writes_at[1], sector_address(serving, 0x08), timing),
        (writes_at[2], sector_address(serving, 0x04), signal.pn_init(3)),
        (release_pair, sector_address(serving, 0x00), 0),
    ]


def first_pcb(block, sector):
    for _, event in block.log.events:
        if event.kind == "pcb" and event.sector == sector:
            return event.pair
    raise ValueError("sector %d gives no power-control bits" % sector)


# DRC ceiling

# Ceilings that the rst_dclk case shows binding (count above) and free (count at or below).
# At 14 and 15 the ceiling is shown against a count of 14.
CEILING_BINDS = (0, 1, 7, 13)
CEILING_FREE = (0, 1, 7, 13, 14, 15)

# The second rst_n comes before any SINR report of its segment and is followed by a
# DRC_LIMIT write of 0, so the next segment starts with every DRC at 0
LIMIT_RESET_PAIR = 200
LIMIT_AFTER_RESET = 0
TIMED_WRITES = 7

# Thresholds rewritten in mid-run, so that the two filtered values give counts 3 and 10
RELAYOUT_LOW = (1, 2, 3)
RELAYOUT_HIGH = (11, 12, 13, 14)


def ceiling_thresholds(block):
    values = sorted(set(block.filtered_history))
    if len(values) < 2:
        raise ValueError("the serving sector keeps one filtered value, so no count can change")

    # Give the lowest filtered value a count of 0 and the highest a count of 14
    low, high = values[0], values[-1]
    return [0] + [low + 1] * 13 + [high]


def ceiling_targets():
    targets = [(value, True) for value in CEILING_BINDS]
    return targets + [(value, False) for value in CEILING_FREE]


def meets(target, count):
    value, binding = target
    if binding:
        return count > value
    if value >= 14:
        return count == 14
    return count <= value


def plan_ceiling(evaluations, current, targets, unwritten, timed_left):
    plan = []
    previous = None
    for pair, count in evaluations:
        chosen = next((target for target in targets if meets(target, count)), None)
        if chosen is not None:
            targets.remove(chosen)
            value = chosen[0]
        else:
            # Change the DRC where the count allows, with a value not yet written if one does
            changes = [v for v in range(16) if min(count, v) != min(count, current)]
            fresh = [v for v in changes if v in unwritten]
            value = (fresh or changes or [15 - current])[0]

        # Time a write only where the bench has measured the latency in this segment, and
        # after a plain write, so that the value it replaces is known if the cut drops it
        timed = (previous is not None and not (plan and plan[-1][3]) and timed_left[0] > 0
                 and min(count, value) != min(count, current))
        if timed:
            timed_left[0] -= 1
        plan.append((previous, pair, value, timed, min(count, current)))

        # A timed write may be dropped, so it does not count towards the read-back
        if not timed:
            unwritten.discard(value)
        current = value
        previous = pair
    return plan


def ceiling_actions(block, plan, unwritten, first_pair):
    actions = []
    for previous, pair, value, timed, old_drc in plan:
        start = first_pair if previous is None else previous + 4

        # Write a value not yet used early in a long gap, for its read-back
        if unwritten and pair - start > 40 and not timed:
            extra = min(unwritten)
            unwritten.discard(extra)
            actions.append((quiet_pair(block, start), DRC_LIMIT, extra))
            start = actions[-1][0] + 8
        if timed:
            actions.append((pair - 1, ACTION_TIMED_LIMIT, old_drc << 8 | value))
        else:
            actions.append((quiet_pair(block, max(start, pair - 20)), DRC_LIMIT, value))
    return actions


def actions_rst_dclk(case, block):
    pulse = first_pcb(block, 0)
    evaluations = [(pair, value) for (_, pair, _, _), value in zip(block.log.count_lines, block.filtered_history)]
    low, high = min(block.filtered_history), max(block.filtered_history)
    count = model.drc_count

    # Rewrite thresholds in the long gap nearest the middle of the last segment
    middle = len(evaluations) // 2
    gaps = [(evaluations[i][0] - evaluations[i + 1][0], abs(i - middle), i) for i in range(len(evaluations) - 1)]
    _, _, gap = min(gaps)
    relayout = list(case.thresholds)
    for i in RELAYOUT_LOW:
        relayout[i] = low
    for i in RELAYOUT_HIGH:
        relayout[i] = high + 1
    thresholds_at = lambda index: relayout if index > gap else case.thresholds

    before_pulse = [(pair, count(value, case.thresholds)) for pair, value in evaluations if pair < pulse - 4]
    last_segment = [(pair, count(value, thresholds_at(i))) for i, (pair, value) in enumerate(evaluations)]
    targets = ceiling_targets()
    unwritten = set(range(16))
    timed_left = [TIMED_WRITES]
    first = plan_ceiling(before_pulse, model.DRC_MAX_RESET, targets, unwritten, timed_left)
    unwritten.discard(LIMIT_AFTER_RESET)
    second = plan_ceiling(last_segment, LIMIT_AFTER_RESET, targets, unwritten, timed_left)
    if targets:
        raise ValueError("the counts of the case leave ceilings unchecked: %s" % targets)

    actions = ceiling_actions(block, first, set(), 400)
    actions.append((pulse, ACTION_RST_N, RESET_AT_PULSE | 20))
    actions.append((quiet_pair(block, LIMIT_RESET_PAIR), ACTION_RST_N_LIMIT, 20 << 8 | LIMIT_AFTER_RESET))
    later = ceiling_actions(block, second, unwritten, 400)

    # Write the new thresholds one a pair, early in the gap
    pair = evaluations[gap][0] + 100
    for i in RELAYOUT_LOW + RELAYOUT_HIGH:
        pair = quiet_pair(block, pair + 2)
        later.append((pair, 0x040 + 4 * i, relayout[i]))

    # Put both hresetn pulses in one gap: a DRC_LIMIT write in the first cycle after the
    # first, and a read in the first cycle after the second that must return it
    index = next(i for i in range(len(second)) if second[i][0] is not None and i - 1 != gap
                 and not second[i][3] and second[i][1] - second[i][0] > 200)
    previous, pair, value, _, _ = second[index]
    moved = [action for action in later if action[1] == DRC_LIMIT and previous < action[0] < pair]
    later = [action for action in later if action not in moved]
    unwritten.update(data for _, _, data in moved if data != value)
    first_reset = quiet_pair(block, previous + 20)
    second_reset = quiet_pair(block, first_reset + 30)
    later += [(first_reset, ACTION_HRESETN, 4), (first_reset, DRC_LIMIT, value),
              (second_reset, ACTION_HRESETN, 4)]

    # Write what is left after the last evaluation, for the read-back
    pair = last_segment[-1][0]
    for value in sorted(unwritten):
        pair = quiet_pair(block, pair + 8)
        later.append((pair, DRC_LIMIT, value))
    return actions + sorted(later, key=lambda action: action[0])


def check_ceiling(block):
    problems = []
    log = block.log
    written = set()
    timed = False
    for _, _, kind, _, fields in log.notes:
        if kind == "drc_limit" and not timed:
            written.add(fields["value"])
        timed = kind == "timed_limit"
    if written != set(range(16)):
        problems.append("DRC_LIMIT values never written: %s" % sorted(set(range(16)) - written))
    for target in ceiling_targets():
        if not any(meets(target, count) and drc_max == target[0] for _, _, count, drc_max in log.count_lines):
            problems.append("no evaluation has DRC_MAX %d %s its count" % (
                target[0], "below" if target[1] else "at or above"))
    counts = set(count for _, _, count, _ in log.count_lines)
    if len(counts) < 4:
        problems.append("the evaluations give only the counts %s" % sorted(counts))
    timed = [note for note in log.notes if note[2] == "timed_limit"]
    if len(timed) != TIMED_WRITES:
        problems.append("%d timed DRC_LIMIT writes, expected %d" % (len(timed), TIMED_WRITES))
    return problems


def actions_rst_hclk(case, block):
    pair = quiet_pair(block, 5000)
    return [(pair, ACTION_HRESETN, 4), (pair, 0x040 + 4 * 7, case.thresholds[7] - 12)]


def hold_while_streaming(block):
    serving = serving_at(block, 4095)
    done = first_completion(block, serving, 1)
    hold_pair = quiet_pair(block, done + 6)
    release_pair = quiet_pair(block, hold_pair + 30)
    return [
        (done + 1, ACTION_READY_LOW, (release_pair + 25 - done) * PAIR_DCLK2),
        (hold_pair, sector_address(serving, 0x00), 1),
        (release_pair, sector_address(serving, 0x00), 0),
    ]


def actions_ahb(case, block):
    bad = case.bad_finger
    plan = [
        (1500, 0x00000106, 0x1),
        (1700, 0x00000018, 0x5),
        (1900, 0x00000500, 0x0),
        (2100, 0x00000FFC, 0x0),
        (2300, 0x00000040, 0x7FF),
        (2500, 0x00000000, 0x12345678),
        (2700, sector_address(bad, 0x30), 0x1),
        (2900, sector_address(bad, 0x0C), 0xFFFFFFFF),
        (3100, sector_address(bad, 0x2C), 0x80000005),
        (3300, 0x000000C0, 0x1),
        (4500, 0x008, 3 | (8 << 4)),
    ]
    step = max(2, (case.thresholds[14] - case.thresholds[1]) // 28)
    for i in range(1, 15):
        plan.append((5200 + 40 * i, 0x040 + 4 * i, case.thresholds[i] - 4 * step))
    actions = [(quiet_pair(block, pair), address, data) for pair, address, data in plan]

    # Disable every finger of sector 0 before its copy at chip 1024 of slot 1
    delays = case.finger_table(case.num_fingers)[0]
    for finger, delay in enumerate(delays):
        address = sector_address(0, 0x10 + 4 * finger)
        actions.append((quiet_pair(block, 5900 + 20 * finger, 0), address, delay))
    return sorted(actions + hold_while_streaming(block), key=lambda action: action[0])


def actions_finger_change(case, block):
    serving = serving_at(block, 4095)
    delays = case.finger_table(case.num_fingers)[serving]
    latest = delays.index(max(delays))
    address = sector_address(serving, 0x10 + 4 * latest)
    return [
        (quiet_pair(block, 5200, serving), address, max(delays)),
        (quiet_pair(block, 7200, serving), address, (1 << 31) | max(delays)),
    ]


# Pilot bursts with set squarer inputs

# REF_DELAY of each sector. Pairs of one parity are read only by the sectors of that
# parity, and the two sectors of a parity are far enough apart that neither reads the
# other's set pairs in its pilot burst.
EDGE_REF_DELAY = [0, 61, 200, 255]

# dclk cycles by which each sector's hold write leads its last pilot pair of half-slot 1.
# Sectors 2 and 3 swap the leads of release 1.0, because the bench's DRC_LIMIT reads move the
# traffic against hclk and only a lead of 2 still lands the hold of sector 3 between its last
# square and the SINR update.
EDGE_RACE_LEAD = [0, 1, 3, 2]


def single_chips(first, second, antenna=0):
    return [(PILOT_SPLIT - 1, antenna, first), (PILOT_SPLIT, antenna, second)]


def spread(total, offsets, antenna):
    count = len(offsets)
    return [(offset, antenna, (total // count + (i < total % count),) * 2)
            for i, offset in enumerate(offsets)]


def whole_burst(first, second, antennas=(0, 1)):
    chips = []
    for antenna in antennas:
        chips += spread(first, range(PILOT_FIRST, PILOT_SPLIT), antenna)
        chips += spread(second, range(PILOT_SPLIT, PILOT_LAST + 1), antenna)
    return chips


def constant_burst(first, second, antenna):
    return ([(offset, antenna, first) for offset in range(PILOT_FIRST, PILOT_SPLIT)]
            + [(offset, antenna, second) for offset in range(PILOT_SPLIT, PILOT_LAST + 1)])


# Descrambled chips (offset, antenna, d) per sector and half-slot. Sectors 1 and 2 put their
# sums just below a step of L(), so that one wrong partial product in any squarer moves the SINR.
EDGE_CHIPS = {
    (0, 0): single_chips((-2, 0), (1, 1)),
    (1, 0): single_chips((8, 8), (2, 2)) + single_chips((8, 8), (2, 2), antenna=1),
    (2, 0): whole_burst(4940, 4216),
    (3, 0): constant_burst((254, 0), (-254, 0), 0) + constant_burst((0, 254), (0, 0), 1),
    (0, 1): single_chips((1, 1), (0, 0)),
    (1, 1): single_chips((3, 1), (-1, 1)),
    (2, 1): single_chips((2, 0), (1, 1)),
    (3, 1): single_chips((5, 3), (-6, 2)),
}


def set_chip_samples(case, table, ref_delays):
    samples = [0] * case.pairs
    owner = {}
    for (sector, half), chips in table.items():
        generator = PnGenerator(case.signals[sector].pn_init(0))
        codes = [generator.next_chip() for _ in range(SLOT_CHIPS)]
        for offset, antenna, (re, im) in chips:
            if (re, im) == (0, 0):
                continue
            chip = half * HALF_CHIPS + offset
            pi, pq = codes[chip]

            # Solve d = (pi - j pq)(rI + j rQ) for the received pair
            r_i, r_rest = divmod(pi * re - pq * im, 2)
            r_q, q_rest = divmod(pq * re + pi * im, 2)
            if r_rest or q_rest or not (-128 <= r_i <= 127 and -128 <= r_q <= 127):
                raise ValueError("chip %s of sector %d cannot be sent" % ((re, im), sector))
            pair = 2 * chip + ref_delays[sector]
            if owner.setdefault((pair, antenna), sector) != sector:
                raise ValueError("pair %d is set for two sectors" % pair)
            samples[pair] |= ((r_i & 0xFF) | (r_q & 0xFF) << 8) << (16 * antenna)
    return samples


def edge_samples(case):
    return set_chip_samples(case, EDGE_CHIPS, EDGE_REF_DELAY)


def edge_pair(sector, chip):
    return 2 * chip + EDGE_REF_DELAY[sector]


def actions_pilot_edges(case, block):
    actions = []
    for s in range(4):
        delay = EDGE_REF_DELAY[s]

        # Swap the finger in mid half-slot, so the swap must wait for chip 1024
        disable = quiet_pair(block, edge_pair(s, 200) + 8 * s, s)
        enable = quiet_pair(block, edge_pair(s, 800) + 8 * s, s)
        actions.append((disable, sector_address(s, 0x10), delay))
        actions.append((enable, sector_address(s, 0x14), (1 << 31) | delay))

        # Hold the sector as its last pilot pair of half-slot 1 is taken, then release it
        race = edge_pair(s, HALF_CHIPS + PILOT_LAST)
        actions.append((race - 1, ACTION_HOLD_RACE, EDGE_RACE_LEAD[s] << 8 | s))
        actions.append((quiet_pair(block, race + 20), sector_address(s, 0x00), 0))
    return sorted(actions, key=lambda action: action[0])


# MAC bursts with set chips

# REF_DELAY of each sector. Sectors 1 and 2 carry the set chips. Sectors 0 and 3 share a
# parity with them and lie 100 and 97 chips later, so they read those chips as data.
MAC_REF_DELAY = [200, 61, 0, 255]

# One pilot chip per burst gives the weight, and one chip at MAC position 0, whose Walsh
# sign is +1 for every cover, gives M. Sector 2 has weight (-1, 0) on antenna 0 and M =
# (3, 3), so D = (-3, -3) with both high halves of M at 0. Sector 1 has weight (1, 0) on both
# antennas and M = (-1, -1) and (2, 2), so D = (1, 1) with the high halves at -1 and 0.
# Slot 0 is a DRCLock slot, and the odd index of sector 2 reads D.im.
MAC_CHIPS = {
    (1, 0): [(PILOT_FIRST, 0, (32, 0)), (PILOT_FIRST, 1, (32, 0)),
             (MAC_BURSTS[0][0], 0, (-1, -1)), (MAC_BURSTS[0][0], 1, (2, 2))],
    (1, 1): [(PILOT_FIRST, 0, (32, 0)), (PILOT_FIRST, 1, (32, 0))],
    (2, 0): [(PILOT_FIRST, 0, (-32, 0)), (MAC_BURSTS[0][0], 0, (3, 3))],
    (2, 1): [(PILOT_FIRST, 0, (-32, 0))],
}

# RPC and DRCLock bits that the set chips must give
MAC_BITS = {1: (0, 0), 2: (0, 1)}


def mac_samples(case):
    return set_chip_samples(case, MAC_CHIPS, MAC_REF_DELAY)


def check_mac_bits(block):
    problems = []
    for sector, bits in MAC_BITS.items():
        lines = [(rpc, drclock) for _, _, line_sector, rpc, drclock in block.log.pcb_lines
                 if line_sector == sector]
        if lines != [bits]:
            problems.append("sector %d gives MAC bits %s, expected %s" % (sector, lines, [bits]))
    return problems


# MAC channel of subtype 2

# MAC index and MAC register fields (SUBTYPE_2, DRCLOCK_PERIOD, FRAME_OFFSET) per sector.
# Slot 0 then carries no symbol in sectors 0 and 1, RPC in sector 2 and DRCLock in sector 3,
# and slot 1 DRCLock in sectors 0 and 2 and RPC in sectors 1 and 3. Sectors 1 and 3 are at
# x = 8, where the DRCLock period decides.
SUBTYPE2_INDICES = [100, 77, 44, 59]
SUBTYPE2_SETTINGS = [(1, 1, 1), (1, 1, 9), (0, 1, 1), (0, 0, 8)]
SUBTYPE2_DECISIONS = {
    0: [(1, "drclock")],
    1: [(1, "rpc")],
    2: [(0, "rpc"), (1, "drclock")],
    3: [(0, "drclock"), (1, "rpc")],
}


# Pair near which sector 0 gets MAC 0 and sector 2 a TIMING with the other phase and a larger
# SOFT_SHIFT, before the first MAC chip. Both wait for the next start, so neither changes a result.
SUBTYPE2_REWRITE_PAIR = 300


def actions_subtype2(case, block):
    pair = quiet_pair(block, SUBTYPE2_REWRITE_PAIR, 0)
    actions = [(pair, sector_address(0, model.MAC_REGISTER), 0)]
    signal = case.signals[2]
    timing = max(case.finger_table(case.num_fingers)[2]) | (((signal.mac_index ^ 1) & 0x3F) << 8)
    timing |= (case.soft_shift[2] + 3) << 16
    actions.append((quiet_pair(block, pair + 8, 2), sector_address(2, 0x08), timing))
    return actions


def check_subtype2(block):
    problems = []
    decisions = mac_decisions(block)
    for sector, expected in SUBTYPE2_DECISIONS.items():
        found = [(event.slot, event.mac_kind) for event in decisions if event.sector == sector]
        if found != expected:
            problems.append("sector %d decides %s, expected %s" % (sector, found, expected))

        # Require a line that the other kind would not give, so a wrong slot rule shows
        rpc, drclock = 0, 0
        for event in decisions:
            if event.sector != sector:
                continue
            other = (rpc, event.bit) if event.mac_kind == "rpc" else (event.bit, drclock)
            if other == (event.rpc, event.drclock):
                problems.append("sector %d slot %d: the %s bit %d gives the line of either kind"
                                % (sector, event.slot, event.mac_kind, event.bit))
            rpc, drclock = event.rpc, event.drclock
    return problems


# Standby

# DRC_LIMIT writes for the bench's read-back. Neither 15 nor 14 binds, since a count is at most 14.
STANDBY_LIMIT_FIRST = 600
STANDBY_LIMIT_STEP = 1500


def actions_standby(case, block):
    actions = []
    pairs = range(STANDBY_LIMIT_FIRST, case.pairs - 100, STANDBY_LIMIT_STEP)
    for index, pair in enumerate(pairs):
        actions.append((quiet_pair(block, pair), DRC_LIMIT, 15 - index % 2))
    return actions


def check_standby(block):
    problems = []
    log = block.log
    busy = sorted(set((event.sector, event.kind) for _, event in log.events if event.sector != 0))
    if busy:
        problems.append("held sectors give events: %s" % busy)
    streamed = [(stream.slot, stream.sector) for _, stream in log.streams]
    if streamed[:2] != [(1, 0), (2, 0)]:
        problems.append("the decoder gets slots %s, not slots 1 and 2 of sector 0" % streamed)
    return problems


# Releases around the start slot

# START_SLOT of each sector. Sector 1 runs from setup. Sector 2 is released after a pair in the
# middle of slot 0, sector 0 after the last pair of slot 0 and sector 3 after the first of slot 1.
RELEASE_START_SLOTS = [1, 0, 0, 1]
RELEASE_MIDDLE = SLOT_PAIRS // 2


def actions_hold_release(case, block):
    return [
        (quiet_pair(block, RELEASE_MIDDLE, 2), sector_address(2, 0x00), 0),
        (SLOT_PAIRS - 1, sector_address(0, 0x00), 0),
        (SLOT_PAIRS, sector_address(3, 0x00), 0),
    ]


def check_hold_release(block):
    problems = []
    log = block.log
    starts = sorted((event.sector, event.pair) for _, event in log.events if event.kind == "start")
    if starts != [(0, SLOT_PAIRS), (1, 0)]:
        problems.append("starts at %s, expected sector 1 at pair 0 and sector 0 at pair %d"
                        % (starts, SLOT_PAIRS))
    waiting = sorted(set(event.sector for _, event in log.events if event.sector in (2, 3)))
    if waiting:
        problems.append("sectors %s run before their next start slot" % waiting)
    if not any(event.kind == "sinr" and event.sector == 0 for _, event in log.events):
        problems.append("sector 0 reports no SINR after its start")
    if not any(kind == "serving" and sector == 0 for _, _, kind, sector, _ in log.notes):
        problems.append("sector 0 never serves")
    return problems


# Hold at a slot launch

# The raced hold starts this many dclk cycles before the pair after the one that completes the
# source's slot 1. In the RTL, sec_active then falls after the last dclk4 edge on which the
# sequencer still sees the sector active and before the dclk2 edge after the launch, so the
# output mux answers the launch with the closing word alone. Leads of 15 to 17 do this and pass
# the bench (tb/README.rst, Hold at a slot launch).
LAUNCH_LEAD = 16


def actions_hold_launch(case, block):
    source = serving_at(block, SLOT_PAIRS - 1)
    done = first_completion(block, source, 1)
    return [(done, ACTION_HOLD_RACE, LAUNCH_LEAD << 8 | source)]


def check_hold_launch(block):
    problems = []
    streams = [(stream.slot, stream.sector, stream.start_pair, stream.aborted)
               for _, stream in block.log.streams]
    races = [pair for _, pair, kind, _, _ in block.log.notes if kind == "hold_race"]
    if len(streams) != 1 or len(races) != 1:
        problems.append("streams %s and hold races at pairs %s, expected one of each" % (streams, races))
    elif streams[0][0] != 1 or streams[0][2] != races[0] or not streams[0][3]:
        problems.append("stream %s, expected slot 1 launched at pair %d and aborted" % (streams[0], races[0]))
    return problems


def build_cases():
    cases = []

    case = Case("workload", 8704, 101, "Four sectors with every finger enabled, decoder always ready.")
    cases.append(case)

    case = Case("handover", 12800, 202, "Sector 2 rises above sector 1 early in slot 1, so slot 1 "
                "streams from sector 1 and slot 2 from sector 2.")
    case.levels = [-10.0, 0.0, -6.0, -12.0]
    case.steps = [(SLOT_PAIRS, 1, -4.0), (SLOT_PAIRS, 2, 10.0)]
    case.fading_db = 0.5
    case.filter_shift = 1
    case.hysteresis = 6

    # Run sector 0 on finger 1 alone, so its MAC bits rest on that finger's sums
    case.disabled = {0: (0, 2)}
    cases.append(case)

    case = Case("backpressure", 13312, 303, "dec_ready is low for over a slot from the start of "
                "slot 1, so the locked buffer makes the serving sector drop slot 3.")
    case.levels = [-12.0, -9.0, -6.0, 0.0]
    case.actions = actions_backpressure
    case.timing_dependent = True
    cases.append(case)

    case = Case("backpressure_even", 16896, 313, "dec_ready is low for over a slot from the end "
                "of slot 2, so the lock on buffer 0 makes the serving sector drop slot 4.")
    case.levels = [-9.0, -12.0, 0.0, -6.0]
    case.actions = actions_backpressure_even
    case.timing_dependent = True
    cases.append(case)

    case = Case("hold", 13824, 404, "The serving sector is held while slot 1 streams, "
                "reconfigured during the hold and restarted at slot 3.")
    case.actions = actions_hold
    case.timing_dependent = True
    cases.append(case)

    case = Case("rst_dclk", 8704, 505, "rst_n alone after the first SINR reports, then setup again "
                "and a full run.")
    case.actions = actions_rst_dclk
    case.choose_thresholds = ceiling_thresholds
    case.check = check_ceiling
    case.timing_dependent = True
    cases.append(case)

    case = Case("rst_hclk", 8704, 606, "hresetn alone in mid-traffic, then a THRESH write in the "
                "first hclk cycle after release.")
    case.actions = actions_rst_hclk
    case.timing_dependent = True
    cases.append(case)

    case = Case("ahb", 8704, 707, "ERROR writes, RO and ignored writes, W1C of bad_finger, "
                "new predictor settings and sector 0 without fingers in mid-run, then sector 3 is "
                "held while slot 1 streams.")
    case.levels = [-12.0, -9.0, -6.0, 0.0]
    case.bad_finger = 3
    case.actions = actions_ahb
    case.timing_dependent = True
    cases.append(case)

    case = Case("span", 8704, 808, "Sector 0 has REF_DELAY 255 and a finger at DELAY 0, "
                "the others spread between.")
    case.paths[0] = [(0, -2.0), (85, 0.0), (170, -3.0), (255, -5.0)]
    case.levels = [2.0, -4.0, -7.0, -10.0]
    case.hysteresis = 8

    def span_fingers(sector, num_fingers, case=case):
        if sector != 0:
            return finger_delays(case.paths[sector], num_fingers)
        return [0, 255, 85, 170, 84, 169][:num_fingers]

    case.fingers = span_fingers
    cases.append(case)

    case = Case("finger_change", 10240, 909, "The serving sector's latest finger is disabled "
                "from chip 1024 of slot 1 and enabled again from chip 0 of slot 2.")
    case.actions = actions_finger_change

    # Start sector 0 one chip before the 15'h4000 state of both generators, so the
    # inserted zero falls inside the run
    case.pn_offsets[0] = 0
    cases.append(case)

    case = Case("pilot_edges", 3600, 1010, "Set pilot chips drive the squarers with boundary "
                "values, fingers change in mid half-slot, and every sector is held while its SINR "
                "is computed.")
    case.craft = edge_samples
    case.fingers = lambda sector, num_fingers: [EDGE_REF_DELAY[sector]] * num_fingers
    case.disabled = {s: tuple(range(1, 6)) for s in range(4)}
    case.actions = actions_pilot_edges
    case.timing_dependent = True
    cases.append(case)

    case = Case("mac_edges", 3600, 1111, "Set pilot and MAC chips give MAC sums of either sign "
                "that rest on the low halves of M.")
    case.craft = mac_samples
    case.check = check_mac_bits
    case.fingers = lambda sector, num_fingers: [MAC_REF_DELAY[sector]] * num_fingers
    case.disabled = {s: tuple(range(1, 6)) for s in range(4)}
    cases.append(case)

    case = Case("standby", 12544, 1212, "Sector 0 alone runs and streams slots 1 and 2, sectors 1 "
                "to 3 stay held from reset, DRC_LIMIT is written and read back in mid-run.")
    case.held = (1, 2, 3)
    case.actions = actions_standby
    case.check = check_standby
    cases.append(case)

    case = Case("hold_release", 5632, 1313, "Sectors are released in the middle of their start "
                "slot, just before its first pair and just after it, so only the second starts.")
    case.held = (0, 2, 3)
    case.start_slots = RELEASE_START_SLOTS
    case.exact_releases = (0, 3)
    case.hysteresis = 8
    case.actions = actions_hold_release
    case.check = check_hold_release
    cases.append(case)

    case = Case("mac_subtype2", 8704, 1417, "Two sectors on subtype 2 with MAC indices above 63, "
                "frame offsets and both DRCLock periods, so slots carry RPC, DRCLock or neither.")
    case.mac_indices = list(SUBTYPE2_INDICES)
    case.strong_covers = [index >> 1 for index in SUBTYPE2_INDICES]
    case.mac_settings = list(SUBTYPE2_SETTINGS)
    case.actions = actions_subtype2
    case.check = check_subtype2
    cases.append(case)

    case = Case("hold_launch", 8704, 1515, "The source of slot 1 is held as the sequencer launches "
                "its read, so the output mux ends the slot with the closing word alone.")
    case.actions = actions_hold_launch
    case.check = check_hold_launch
    case.launch_race = True
    case.timing_dependent = True
    cases.append(case)
    return cases


# Calibration

def choose_soft_shift(magnitudes):
    values = np.array([m for m in magnitudes if m > 0])
    if len(values) == 0:
        return 0
    for shift in range(0, 32):
        rounded = (values + (1 << (shift - 1) if shift else 0)) >> shift
        if np.mean(rounded > 31) <= 0.02:
            return shift
    return 31


def choose_thresholds(block):
    filtered = block.filtered_history[2:]
    low = int(np.percentile(filtered, 10))
    high = int(np.percentile(filtered, 90))
    if high - low < 14:
        low = (low + high) // 2 - 7
        high = low + 14
    return [0] + [low + (high - low) * i // 15 for i in range(1, 15)]


def run_model(case, samples, setup, actions, record=False):
    def prepare(block):
        block.filtered_history = []
        original = block.new_sinr

        def new_sinr(index, value):
            original(index, value)
            block.filtered_history.append(block.filtered[block.serving])

        block.new_sinr = new_sinr
        if record:
            for sector in block.sectors:
                sector.y_magnitudes = []

    return model.run(samples, setup, actions, case.num_fingers, prepare=prepare)


# Checks

def action_segments(actions):
    segment = 0
    placed = []
    for pair, address, data in actions:
        placed.append((segment, pair, address, data))
        if address in (ACTION_RST_N, ACTION_RST_N_LIMIT):
            segment += 1
    return placed


def check_actions(case, block, actions):
    problems = []
    events = [(segment, event) for segment, event in block.log.events]
    for segment, pair, address, data in action_segments(actions):
        if address in (ACTION_HRESETN, ACTION_READY_LOW):
            continue
        window = range(pair - 1, pair + 3)
        if address == ACTION_HOLD_RACE and case.launch_race:
            # The hold meets the launch of the slot that the sector completes with pair k
            sector = data & 3
            launched = [stream for stream_segment, stream in block.log.streams
                        if stream_segment == segment and stream.sector == sector
                        and stream.start_pair == pair and stream.aborted]
            if len(launched) != 1:
                problems.append("pair %d: held sector %d launches no slot" % (pair, sector))
            related = lambda event, sector=sector, pair=pair: event.kind in ("sinr", "pcb", "slot") and not (
                event.kind == "slot" and event.sector == sector and event.pair == pair)
        elif address == ACTION_HOLD_RACE:
            sector = data & 3
            raced = [event for event_segment, event in events if event_segment == segment
                     and event.kind == "lost" and event.result == "sinr" and event.sector == sector
                     and event.pair == pair + 1]
            if len(raced) != 1:
                problems.append("pair %d: held sector %d has no SINR next" % (pair, sector))
            related = lambda event: event.kind in ("sinr", "pcb", "slot")
        elif address == ACTION_RST_N and data & RESET_AT_PULSE:
            waited = [event for event_segment, event in events if event_segment == segment
                      and event.kind == "pcb" and event.pair == pair]
            related = lambda event, waited=waited: len(waited) != 1 or event is not waited[0]
        elif address in (ACTION_RST_N, ACTION_RST_N_LIMIT):
            related = lambda event: True
        elif address == ACTION_TIMED_LIMIT:
            timed = [event for event_segment, event in events if event_segment == segment
                     and event.kind == "sinr" and event.pair == pair + 1]
            if len(timed) != 1:
                problems.append("pair %d: timed DRC_LIMIT write without one SINR next" % pair)
            related = lambda event, timed=timed: event.kind == "sinr" and event not in timed
        elif SECTOR_BASE <= address < 0x500 and address % 4 == 0:
            sector = (address >> 8) - 1
            is_ctrl = address & 0xFF == 0

            # A release of a sector that has never run may meet its own start, because the
            # bench writes it between pair k and pair k + 1, as the model does
            exact = is_ctrl and data & 1 == 0 and sector in case.exact_releases
            if exact and any(event_segment == segment and event.sector == sector and event.pair <= pair
                             for event_segment, event in events):
                problems.append("pair %d: exact release of sector %d after it has run" % (pair, sector))
            related = lambda event, sector=sector, is_ctrl=is_ctrl, exact=exact: (
                (event.sector == sector and not (exact and event.kind == "start"))
                or (is_ctrl and event.kind in ("sinr", "pcb", "slot")))
            if is_ctrl and not exact and any((p + 1) % SLOT_PAIRS <= 3 for p in window):
                problems.append("pair %d: hold change next to a slot boundary" % pair)
        elif address < 0x100 and address % 4 == 0:
            related = lambda event: event.kind == "sinr"
        else:
            continue
        for event_segment, event in events:
            if event_segment == segment and event.pair in window and related(event):
                problems.append("pair %d: write %03x next to %s of sector %d at pair %d"
                                % (pair, address, event.kind, event.sector, event.pair))
    for segment, event in events:
        if event.kind in ("first_word", "drop"):
            for stream_segment, stream in block.log.streams:
                if (stream_segment == segment and stream.sector == event.sector
                        and stream.buffer == event.buffer and not stream.aborted):
                    end_min, end_max = block.stream_end_window(stream)
                    if end_min <= event.pair <= end_max:
                        problems.append("pair %d: buffer decision of sector %d inside the stream end "
                                        "window %d to %d" % (event.pair, event.sector, end_min, end_max))
    return problems


def qpsk_share(case, block, sector, slot):
    good = 0
    total = 0
    for _, event in block.log.slot_events:
        if event.sector != sector or event.slot != slot:
            continue
        symbols = case.truth[sector]["symbols"][event.slot]
        for index, value in enumerate(event.values):
            if value == 0:
                continue
            symbol, rest = divmod(index, 32)
            code, part = divmod(rest, 2)
            sent = symbols[symbol, code].imag if part else symbols[symbol, code].real
            total += 1
            good += (value > 0) == (sent > 0)
    return good, total


def mac_decisions(block):
    return [event for _, event in block.log.events if event.kind == "pcb"]


def mac_share(case, block):
    good = 0
    decisions = mac_decisions(block)
    for event in decisions:
        _, bit = case.truth[event.sector]["mac"][event.pair // SLOT_PAIRS]
        good += event.bit == bit
    return good, len(decisions)


def check_mac_kinds(case, block):
    problems = []
    for event in mac_decisions(block):
        kind, _ = case.truth[event.sector]["mac"][event.pair // SLOT_PAIRS]
        if event.mac_kind != kind:
            problems.append("pair %d: sector %d decides %s in a slot that carries %s"
                            % (event.pair, event.sector, event.mac_kind, kind))
    return problems


# Files

def write_lines(path, lines):
    with open(path, "w") as handle:
        for line in lines:
            handle.write(line + "\n")


def write_case(case, block, setup, actions, samples, directory):
    os.makedirs(directory, exist_ok=True)
    log = block.log

    dec = []
    if not case.timing_dependent:
        for _, stream in log.streams:
            for index, word in enumerate(stream.words):
                flags = 1 if index == len(stream.words) - 1 else 0
                dec.append("%x%x%x0%016x" % (stream.slot, stream.sector, flags, word))
    slots = []
    for _, event in log.slot_events:
        for index, word in enumerate(event.words):
            slots.append("%x%x%03x0%016x" % (event.sector, event.slot, index, word))
    drc = ["%x%x" % (cover, value) for _, _, cover, value in log.drc_lines]
    pcb = ["%x%x" % (sector, rpc << 1 | drclock) for _, _, sector, rpc, drclock in log.pcb_lines]
    latency = ["%08x" % pair for _, pair in log.latency_lines]
    sinr = ["%x%03x" % (sector, value) for _, _, sector, value in log.sinr_lines]

    files = {
        "samples.hex": ["%08x" % sample for sample in samples],
        "setup.hex": ["%08x%08x" % (address, data) for address, data in setup],
        "actions.hex": ["%08x%08x%08x" % (pair, address, data) for pair, address, data in actions],
        "dec.hex": dec,
        "drc.hex": drc,
        "pcb.hex": pcb,
        "slots.hex": slots,
        "latency.hex": latency,
        "sinr.hex": sinr,
    }
    counts = [len(samples), len(setup), len(actions), len(dec), len(drc), len(pcb),
              case.num_fingers, len(slots), len(latency), len(sinr)]
    files["meta.hex"] = ["%08x" % count for count in counts]
    for name, lines in files.items():
        write_lines(os.path.join(directory, name), lines)
    return counts


def generate_case(case, num_fingers, out):
    print("case %s: %d pairs, %d fingers" % (case.name, case.pairs, num_fingers), flush=True)
    case.num_fingers = num_fingers
    rng = np.random.default_rng(case.seed)
    case.signals = case.sector_signals(rng)
    if case.craft is None:
        samples, case.truth, stats = generate(case.signals, case.pairs, seed=case.seed + 1)
        print("  samples: rms %.1f LSB, %.4f%% clipped" % (stats["rms"], 100 * stats["clipped"]))
    else:
        samples = case.craft(case)
        case.truth = None
        print("  samples: %d set pairs" % sum(1 for sample in samples if sample))

    # Calibrate soft shifts and thresholds without actions
    case.soft_shift = [0] * 4
    setup = case.setup(case.signals, num_fingers, case.soft_shift, model.DEFAULT_THRESHOLDS)
    first = run_model(case, samples, setup, [], record=True)
    case.soft_shift = [choose_soft_shift(sector.y_magnitudes) for sector in first.sectors]
    case.thresholds = case.choose_thresholds(first)
    setup = case.setup(case.signals, num_fingers, case.soft_shift, case.thresholds)
    first = run_model(case, samples, setup, [])
    actions = case.actions(case, first)

    # Final run
    block = run_model(case, samples, setup, actions)
    problems = check_actions(case, block, actions)
    for problem in problems:
        print("  TIMING HAZARD " + problem)
    checks = [] if case.check is None else case.check(block)
    if case.truth is not None:
        checks += check_mac_kinds(case, block)
    for problem in checks:
        print("  CASE CHECK " + problem)
        problems.append(problem)

    counts = write_case(case, block, setup, actions, samples, os.path.join(out, case.name))
    report(case, block, counts)
    return problems


def report(case, block, counts):
    log = block.log
    print("  soft shift %s, thresholds %d to %d" % (case.soft_shift, case.thresholds[1],
                                                     case.thresholds[14]))
    for s in range(4):
        values = [value for _, _, sector, value in log.sinr_lines if sector == s]
        if values:
            print("  sector %d: %d SINR reports, %d to %d, mean %.0f"
                  % (s, len(values), min(values), max(values), np.mean(values)))
    drc_values = [value for _, _, _, value in log.drc_lines]
    covers = sorted(set(cover for _, _, cover, _ in log.drc_lines))
    print("  DRC: %d updates, values %s, covers %s" % (len(drc_values), sorted(set(drc_values)), covers))
    for segment, pair, kind, sector, fields in log.notes:
        if kind in ("serving", "skip", "abort", "rst_n", "stream_end", "ready_low", "hold_race"):
            print("  segment %d pair %d: %s %s %s" % (segment, pair, kind, sector, fields))
    for _, event in log.events:
        if event.kind == "drop":
            print("  pair %d: sector %d drops slot %d" % (event.pair, event.sector, event.slot))
    values = [v for _, event in log.slot_events for v in event.values]
    if values:
        saturated = np.mean([abs(v) == 31 for v in values])
        print("  soft values: %.2f%% saturated, mean magnitude %.1f"
              % (100 * saturated, np.mean([abs(v) for v in values])))
    if case.truth is not None:
        for _, stream in log.streams:
            good, total = qpsk_share(case, block, stream.sector, stream.slot)
            print("  streamed slot %d from sector %d: QPSK signs %d of %d (%.2f%%)"
                  % (stream.slot, stream.sector, good, total, 100.0 * good / max(1, total)))
        good, total = mac_share(case, block)
        kinds = [event.mac_kind for event in mac_decisions(block)]
        print("  MAC symbols: %d RPC and %d DRCLock decided, bits correct in %d of %d"
              % (kinds.count("rpc"), kinds.count("drclock"), good, total))
    print("  files: dec %d, drc %d, pcb %d, slots %d, latency %d, sinr %d"
          % (counts[3], counts[4], counts[5], counts[7], counts[8], counts[9]), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors of Triglavit-FLD.")
    parser.add_argument("--fingers", type=int, default=3, help="NUM_FINGERS of the partition (3 to 6)")
    parser.add_argument("--out", default="tests/cases", help="output folder")
    parser.add_argument("--case", action="append", help="generate only this case (repeatable)")
    arguments = parser.parse_args()
    if not 3 <= arguments.fingers <= 6:
        parser.error("--fingers must be 3 to 6")

    failed = []
    for case in build_cases():
        if arguments.case and case.name not in arguments.case:
            continue
        if generate_case(case, arguments.fingers, arguments.out):
            failed.append(case.name)
    if failed:
        print("failed checks in: " + ", ".join(failed))
        return 1
    print("all cases written to " + arguments.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
