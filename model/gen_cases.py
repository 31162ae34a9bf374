#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  test inputs and expected results of every run
# ----------------------------------------------------------------------------

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from fw_case import (A_ARM, A_CAPTURE, A_COMPARE, A_IDLE, A_RESYNC, A_WAIT_RESET, ACCESS_PCLK,
                     ALL_ONES, CORE_PERIODS_NS, F_ANY_ERROR, F_DELTA, F_DIFFER, F_TICK_LOW, INJECT_APB, INJECT_CORE,
                     MARK_PCLK, PCLK_NS, S_DRAIN, S_IDLE, S_MEASURE, S_RANDOM_RESET, S_READY_RANDOM, S_RESYNC,
                     S_STALL, S_STRICT_READY, Alternative, Case, mark_cycle, replay_schedule)
from fw_compiler import Flow, Tables, compile_tables
from fw_model import (CTRL_AGE_ENABLE, CTRL_ENABLE, CTRL_MONITOR, ID_VALUE, REG_AGED,
                      REG_AGE_POINTER, REG_AGE_TIMEOUT, REG_CTRL, REG_TIME_NOW,
                      REG_HASH_SEED, REG_ID, REG_STAGE, REG_TABLE_CMD,
                      REG_TIME_PRESCALE, TABLE_DISP, TABLE_KEY, TABLE_POLICY, TABLE_STATE,
                      CLOSED, DISABLED, ENTRIES, MISS, PASS, RATE, REPLAY, TICK_CYCLES, TICK_HALF,
                      PARSE_WINDOW_BYTES, WINDOW_BEATS,
                      Frame, Policy, Profile, State, hash_key, parse, reg_count, reg_match,
                      reg_sel, table_cmd)
from fw_traffic import (Traffic, flow_from_frame, ipv4_fields, load_states,
                        load_tables, plain_policy, program_profiles,
                        standard_profiles, standard_setup)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")


def only(profiles, *numbers):
    """The given profiles, the others left at their reset value."""
    return [profile if number in numbers else Profile() for number, profile in enumerate(profiles)]


# ============================================================================
# workload
# ============================================================================

def workload():
    """64-byte frames at one every two cycles, all passing."""
    case = Case("workload")
    rng = random.Random(101)
    traffic = Traffic(rng)
    profiles = only(standard_profiles(), 0)

    plain = [ipv4_fields(rng) for _ in range(16)]
    fresh = [ipv4_fields(rng) for _ in range(4)]
    opener = [ipv4_fields(rng) for _ in range(4)]
    flows = []
    for number, fields in enumerate(plain):
        flows.append(flow_from_frame("plain%d" % number, traffic.ipv4(fields), profiles,
                                     plain_policy(number + 1)))
    for number, fields in enumerate(fresh):
        flows.append(flow_from_frame("fresh%d" % number, traffic.ipv4(fields), profiles,
                                     plain_policy(0x40 + number, fresh=1)))
    for number, fields in enumerate(opener):
        flows.append(flow_from_frame("opener%d" % number, traffic.ipv4(fields), profiles,
                                     plain_policy(0x80 + number, conn=1, opener=1)))

    # Flow 0 takes every sixth frame and saturates its COUNT
    sequences = [rng.getrandbits(30) for _ in fresh]
    frames = []
    for number in range(2000):
        if number % 6 == 0:
            choice = 0
        else:
            choice = rng.randrange(1, len(flows))
        vlan = rng.getrandbits(12) if rng.random() < 0.3 else None
        if choice < 16:
            frame = traffic.ipv4(plain[choice], vlan=vlan)
        elif choice < 20:
            sequences[choice - 16] += rng.randrange(1, 5000)
            frame = traffic.ipv4(fresh[choice - 16], vlan=vlan, sequence=sequences[choice - 16])
        else:
            frame = traffic.ipv4(opener[choice - 20], vlan=vlan)
        frames.append(frame)

    tables = standard_setup(case, profiles, flows, frames)
    case.stream_op(S_MEASURE, 1)
    for frame in frames:
        verdict = case.send(frame)
        assert verdict.code == 0, verdict
    case.stream_op(S_MEASURE, 0)

    case.apb_after_stream()
    case.check_counters()
    for flow in (tables.flows[0], tables.flows[16], tables.flows[20]):
        case.table_check(TABLE_STATE, flow.index, comment="state of " + flow.name)
    return case


# ============================================================================
# mixed
# ============================================================================

def frame_length(rng):
    """Lengths from 2 to 48 beats, most of them short."""
    draw = rng.random()
    if draw < 0.4:
        return rng.randrange(42, 65)
    if draw < 0.7:
        return rng.randrange(65, 257)
    if draw < 0.9:
        return rng.randrange(257, 1025)
    return rng.randrange(1025, 1537)


class Mix:
    """Flows of every kind on the standard profiles, and a generator of
    frames that reach each verdict."""

    def __init__(self, rng, traffic, profiles):
        self.rng = rng
        self.traffic = traffic
        self.profiles = profiles
        self.flows = []
        self.kinds = {}
        self.sequence = {}

        def add(name, kind, frame_maker, policy, state=None, profile=None):
            frame = frame_maker()
            flow = flow_from_frame(name, frame, profiles, policy, state, profile)
            self.flows.append(flow)
            self.kinds.setdefault(kind, []).append((name, frame_maker))

        for number in range(6):
            fields = ipv4_fields(rng)
            add("ipv4_%d" % number, "pass",
                lambda fields=fields, **k: traffic.ipv4(fields, **k), plain_policy(10 + number))
        for number, rate in enumerate((3, 5, 0)):
            fields = ipv4_fields(rng)
            add("police_%d" % number, "rate",
                lambda fields=fields, **k: traffic.ipv4(fields, **k),
                plain_policy(20 + number, police=1, rate=rate))
        for number in range(2):
            fields = ipv4_fields(rng)
            self.sequence["fresh_%d" % number] = rng.getrandbits(32)
            add("fresh_%d" % number, "fresh",
                lambda fields=fields, **k: traffic.ipv4(fields, **k), plain_policy(30 + number, fresh=1))
        fields = ipv4_fields(rng)
        add("closed", "closed", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            plain_policy(40, conn=1))
        fields = ipv4_fields(rng)
        add("held_open", "pass", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            plain_policy(41, conn=1), State(open=1))
        fields = ipv4_fields(rng)
        add("opener", "pass", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            plain_policy(42, conn=1, opener=1))
        fields = ipv4_fields(rng)
        add("invalid", "miss", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            Policy(valid=0, tag=43, window=1023))
        fields = ipv4_fields(rng)
        add("shadow", "miss", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            plain_policy(44), profile=6)
        fields = ipv4_fields(rng)
        self.sequence["fresh_police"] = 100
        add("fresh_police", "fresh", lambda fields=fields, **k: traffic.ipv4(fields, **k),
            plain_policy(45, fresh=1, police=1, rate=6))
        for number in range(3):
            stream = rng.getrandbits(8)
            add("avtp_%d" % number, "pass",
                lambda stream=stream, **k: traffic.avtp(stream, **k), plain_policy(50 + number))
        stream = rng.getrandbits(8)
        self.sequence["avtp_fresh"] = 5000
        add("avtp_fresh", "fresh", lambda stream=stream, **k: traffic.avtp(stream, **k),
            plain_policy(54, fresh=1))
        for number in range(2):
            tail = rng.randbytes(16)
            add("tail_%d" % number, "pass",
                lambda tail=tail, **k: traffic.local(tail, **k), plain_policy(60 + number))
        tail = rng.randbytes(16)
        add("mismatch", "miss", lambda tail=tail, **k: traffic.local(tail, **k),
            plain_policy(62), profile=4)
        self.kinds["pass"].append(
            ("other_type", lambda tail=tail, **k: traffic.local(tail, ethertype=0x88B6, **k)))
        for number in range(2):
            source = rng.getrandbits(128)
            add("ipv6_%d" % number, "pass",
                lambda source=source, **k: traffic.ipv6(source, **k), plain_policy(70 + number))
        outer, inner = rng.getrandbits(12), rng.getrandbits(12)
        add("qinq", "pass", lambda outer=outer, inner=inner, **k: traffic.double_tagged(outer, inner, **k),
            plain_policy(80))

    def frame(self, kind=None, length=None):
        """A frame of one kind: pass, rate, fresh, replay, closed, miss,
        unknown, no_profile or short."""
        rng = self.rng
        traffic = self.traffic
        kind = kind or rng.choice(("pass", "pass", "pass", "rate", "fresh", "replay",
                                   "closed", "miss", "miss", "unknown", "no_profile", "short"))
        length = length or frame_length(rng)
        vlan = rng.getrandbits(12) if rng.random() < 0.4 else None
        if kind == "short":
            return traffic.one_beat()
        if kind == "unknown":
            return traffic.ipv4(ipv4_fields(rng), length=length, vlan=vlan)
        if kind == "no_profile":
            ethertype = rng.choice((0x9000, 0x1234, 0x88F7))
            return traffic.other(ethertype, length=length, vlan=vlan)
        if kind in ("fresh", "replay"):
            name, maker = rng.choice(self.kinds["fresh"])
            if kind == "fresh":
                self.sequence[name] = (self.sequence[name] + rng.randrange(1, 1 << 20)) & 0xFFFFFFFF
                value = self.sequence[name]
            else:
                value = (self.sequence[name] - rng.choice((0, 1, 1 << 31, 12345))) & 0xFFFFFFFF
            return self.make(name, maker, length, vlan, value)
        name, maker = rng.choice(self.kinds[kind])
        return self.make(name, maker, length, vlan, 0)

    def make(self, name, maker, length, vlan, value):
        if name.startswith("tail") or name in ("mismatch", "other_type"):
            return maker(length=max(length, PARSE_WINDOW_BYTES), vlan=vlan, counter=value)
        if name.startswith("avtp"):
            return maker(length=max(length, 64), vlan=vlan, timestamp=value)
        if name.startswith("ipv6"):
            return maker(length=max(length, 64), vlan=vlan)
        if name == "qinq":
            return maker(length=max(length, 64))
        return maker(length=length, vlan=vlan, sequence=value)


def mixed_run(name, seed, phase_frames):
    """Every verdict, with and without monitor, then with the block
    disabled, and the register fields."""
    case = Case(name)
    rng = random.Random(seed)
    traffic = Traffic(rng)
    profiles = standard_profiles()
    mix = Mix(rng, traffic, profiles)

    # Every kind in every phase, the rest drawn
    kinds = ("pass", "rate", "fresh", "replay", "closed", "miss", "unknown", "no_profile", "short")
    phases = []
    for phase in range(2):
        frames = [mix.frame(kind) for kind in kinds]
        frames += [mix.frame() for _ in range(phase_frames)]
        rng.shuffle(frames)
        phases.append(frames)
    phases.append([mix.frame() for _ in range(16)])

    everything = [frame for phase in phases for frame in phase]
    standard_setup(case, profiles, mix.flows, everything)

    for number, ctrl in enumerate((CTRL_ENABLE, CTRL_ENABLE | CTRL_MONITOR, CTRL_MONITOR)):
        if number:
            case.write(REG_CTRL, ctrl)
            case.stream_after_apb()
        for frame in phases[number]:
            case.send(frame)
        case.apb_after_stream()
        case.check_counters()
        case.clear_counters()
        case.check_counters()

    # Flow state read back
    by_name = {flow.name: flow for flow in mix.flows}
    for name in ("police_0", "fresh_0", "fresh_police", "opener", "closed", "avtp_fresh"):
        case.table_check(TABLE_STATE, by_name[name].index, comment="state of " + name)
    case.table_check(TABLE_POLICY, by_name["shadow"].index, comment="policy of shadow")
    case.table_check(TABLE_KEY, by_name["qinq"].index, comment="key of qinq")

    register_fields(case)
    upper_staging(case, rng, [(TABLE_DISP, by_name["qinq"].bucket // 4),
                              (TABLE_POLICY, by_name["shadow"].index),
                              (TABLE_STATE, by_name["closed"].index)])

    # Register accesses with the core clock below and far below pclk
    for period_ps in (13300, 41000):
        case.core_clock(period_ps)
        slow_core_accesses(case, rng, by_name["police_1"].index)
    case.core_clock()
    case.read(REG_ID)
    return case


def upper_staging(case, rng, words):
    """A 64-bit table read fills STAGE0 and STAGE1 and keeps STAGE2 and
    STAGE3."""
    for table, index in words:
        case.stage([rng.getrandbits(32) for _ in range(4)])
        case.write(REG_TABLE_CMD, table_cmd(table, index, False), comment="64-bit read")
        for word in range(4):
            case.read(REG_STAGE[word])
    case.staging = [(None, 0)] * 4


def slow_core_accesses(case, rng, index):
    """Writes and reads whose addresses differ in single bits, a table
    word through the staging registers and the counters."""
    for word in range(4):
        case.write(REG_STAGE[word], rng.getrandbits(32))
    for word in (3, 1, 2, 0):
        case.read(REG_STAGE[word])
    prescale, timeout = case.model.prescale, case.model.age_timeout
    for _ in range(2):
        case.write(REG_TIME_PRESCALE, rng.getrandbits(32))
        case.write(REG_AGE_TIMEOUT, rng.getrandbits(32))
        case.read(REG_TIME_PRESCALE)
        case.read(REG_AGE_TIMEOUT)
    case.write(REG_TIME_PRESCALE, prescale)
    case.write(REG_AGE_TIMEOUT, timeout)
    for selector in range(8):
        case.write(reg_sel(5, selector), rng.getrandbits(32))
    for selector in range(8):
        case.read(reg_sel(5, selector))
    case.write(reg_match(5), case.model.profiles[5].match_word() ^ 0xFFFF)
    case.read(reg_match(5))
    case.write(reg_match(5), case.model.profiles[5].match_word() ^ 0xFFFF)
    for address in (REG_ID, REG_CTRL, REG_HASH_SEED, REG_TABLE_CMD):
        case.read(address)
    case.check_counters()
    policy = case.model.policy[index].word()
    case.table_write(TABLE_POLICY, index, policy ^ (0xFF << 8))
    case.table_check(TABLE_POLICY, index)
    case.table_write(TABLE_POLICY, index, policy)
    case.table_check(TABLE_POLICY, index)


def register_fields(case):
    """Writable fields, read-only registers and unmapped addresses."""
    for address, restore in ((REG_AGE_TIMEOUT, case.model.age_timeout),
                             (REG_HASH_SEED, case.model.seed),
                             (REG_TIME_PRESCALE, case.model.prescale),
                             (reg_match(5), case.model.profiles[5].match_word()),
                             (reg_sel(5, 19), 0)):
        case.write(address, 0xFFFFFFFF)
        case.read(address)
        case.write(address, 0x5A5A5A5A)
        case.read(address)
        case.write(address, restore)
    ctrl = case.model.ctrl
    case.write(REG_CTRL, 0xFFFFFFF8)
    case.read(REG_CTRL)
    case.write(REG_CTRL, ctrl)
    case.read(REG_CTRL)
    for word in range(4):
        case.write(REG_STAGE[word], 0xA5A5A5A5 ^ (word << 8))
    for word in range(4):
        case.read(REG_STAGE[word])
    case.write(REG_ID, 0)
    case.read(REG_ID)
    case.read(REG_TABLE_CMD)
    for address in (0x0008, 0x0024, 0x002C, 0x0040, 0x0154, 0x04FC, reg_count(0) + 0x24, 0x0FFC,
                    0x8000, 0x0106):
        case.write(address, 0xFFFFFFFF, expect_error=True)
        case.read(address, 0, expect_error=True)


def mixed():
    return mixed_run("mixed", 202, 120)


def mixed_b():
    return mixed_run("mixed_b", 909, 60)


# ============================================================================
# stalls
# ============================================================================

def stalls():
    """A full stream against egress stalls of 1 to 20 cycles, then random
    stalls."""
    case = Case("stalls")
    rng = random.Random(303)
    traffic = Traffic(rng)
    profiles = standard_profiles()
    fields = [ipv4_fields(rng) for _ in range(8)]
    flows = [flow_from_frame("ipv4_%d" % number, traffic.ipv4(value), profiles,
                             plain_policy(number + 1)) for number, value in enumerate(fields)]

    def frame():
        if rng.random() < 0.1:
            return traffic.ipv4(ipv4_fields(rng), length=rng.randrange(42, 200))
        return traffic.ipv4(rng.choice(fields), length=rng.randrange(42, 200),
                            vlan=rng.getrandbits(12) if rng.random() < 0.3 else None)

    lengths = list(range(1, 21)) + [rng.randrange(1, 21) for _ in range(12)]
    plan = []
    for length in lengths:
        plan.append(("stall", length, rng.randrange(0, 8)))
        plan += [("frame", frame()) for _ in range(24)]
    random_frames = [frame() for _ in range(500)]
    frames = [item[1] for item in plan if item[0] == "frame"] + random_frames

    standard_setup(case, profiles, flows, frames, strict=False)
    for item in plan:
        if item[0] == "stall":
            case.stream_op(S_STALL, (item[2] << 16) | item[1], "stall of %d" % item[1])
        else:
            case.send(item[1])
    case.stream_op(S_READY_RANDOM, (20 << 8) | 10)
    for frame_item in random_frames:
        case.send(frame_item)
    case.stream_op(S_READY_RANDOM, 0)
    case.apb_after_stream()
    case.check_counters()
    return case


# ============================================================================
# gaps
# ============================================================================

def gaps_run(name, seed, count):
    """tvalid gaps inside and outside the parse window."""
    case = Case(name)
    rng = random.Random(seed)
    traffic = Traffic(rng)
    profiles = standard_profiles()
    mix = Mix(rng, traffic, profiles)

    frames = []
    for number in range(count):
        frame = mix.frame(length=rng.choice((rng.randrange(42, 200), frame_length(rng))))
        spaces = {}
        for beat in range(len(frame.beats)):
            if rng.random() < (0.3 if beat < WINDOW_BEATS else 0.1):
                spaces[beat] = rng.randrange(1, 9 if beat < WINDOW_BEATS else 12)
        frames.append((frame, spaces))

    # A long frame stopped for 20 cycles after its second beat
    long_frame = mix.frame("pass", length=1400)
    frames.insert(count // 2, (long_frame, {2: 20}))
    frames.insert(count // 2 + 1, (mix.frame("pass", length=64), {}))

    standard_setup(case, profiles, mix.flows, [frame for frame, _ in frames],
                   ctrl=CTRL_ENABLE | CTRL_MONITOR)
    for number, (frame, spaces) in enumerate(frames):
        if number == count // 2 + 20:
            case.apb_after_stream()
            case.write(REG_CTRL, CTRL_ENABLE)
            case.stream_after_apb()
        case.send(frame, gaps=spaces)
    case.apb_after_stream()
    case.check_counters()
    return case


def gaps():
    return gaps_run("gaps", 404, 160)


def gaps_b():
    return gaps_run("gaps_b", 808, 100)


# ============================================================================
# short
# ============================================================================

def short():
    """One-beat, truncated and unmatched frames at full rate."""
    case = Case("short")
    rng = random.Random(505)
    traffic = Traffic(rng)
    profiles = standard_profiles()

    ipv4 = [ipv4_fields(rng) for _ in range(4)]
    tails = [rng.randbytes(16) for _ in range(2)]
    flows = [flow_from_frame("ipv4_%d" % number, traffic.ipv4(value), profiles, plain_policy(number + 1))
             for number, value in enumerate(ipv4)]

    # Truncated frames select zeros past their end, so each length has its
    # own key
    makers = [lambda length, tail=tail: traffic.local(tail, length=length) for tail in tails]
    makers += [lambda length, fields=ipv4_fields(rng): traffic.ipv4(fields, length=length)]
    end = PARSE_WINDOW_BYTES
    truncated = [(0, end - 15), (0, end - 10), (1, end - 4), (1, end - 28), (2, 34), (2, 36), (2, 40)]
    for number, (maker, length) in enumerate(truncated):
        frame = makers[maker](length)
        flows.append(flow_from_frame("truncated_%d" % number, frame, profiles,
                                     plain_policy(16 + number)))

    def one_of(kind):
        if kind == "one":
            return traffic.one_beat()
        if kind == "hit":
            return traffic.ipv4(rng.choice(ipv4), length=rng.randrange(33, 129))
        if kind == "truncated":
            maker, length = rng.choice(truncated)
            return makers[maker](length)
        if kind == "unmatched":
            return traffic.other(rng.choice((0x1234, 0x9000)), length=rng.randrange(33, 97))
        return traffic.ipv4(ipv4_fields(rng), length=rng.randrange(33, 97))

    def phase():
        frames = []
        for burst in range(40):
            kind = rng.choice(("one", "one", "hit", "truncated", "unmatched", "miss"))
            repeat = rng.randrange(1, 12) if kind == "one" else rng.randrange(1, 4)
            frames += [one_of(kind) for _ in range(repeat)]
        return frames

    phases = [phase() for _ in range(3)]
    standard_setup(case, profiles, flows, [frame for frames in phases for frame in frames])
    for number, ctrl in enumerate((CTRL_ENABLE, CTRL_ENABLE | CTRL_MONITOR, CTRL_MONITOR)):
        if number:
            case.write(REG_CTRL, ctrl)
            case.stream_after_apb()
        for frame in phases[number]:
            case.send(frame)
        case.apb_after_stream()
        case.check_counters()
    return case


# ============================================================================
# walk
# ============================================================================

def walk():
    """A one and a zero walked through every data bit, keep lengths 1 to
    32, every TUSER bit and the tag and code fields."""
    case = Case("walk")
    rng = random.Random(606)
    traffic = Traffic(rng)
    profiles = only(standard_profiles(), 0)
    all_ones = (1 << 256) - 1

    frames = []
    for pattern in (lambda bit: 1 << bit, lambda bit: all_ones ^ (1 << bit)):
        for first in range(0, 256, 8):
            beats = [(pattern(bit), 0xFFFFFFFF) for bit in range(first, first + 8)]
            frames.append(Frame(beats, traffic.tuser()))
    for count in range(1, 33):
        beats = [(rng.getrandbits(256), 0xFFFFFFFF), (rng.getrandbits(256), (1 << count) - 1)]
        frames.append(Frame(beats, traffic.tuser()))
    for bit in range(11):
        frames.append(traffic.other(0x1234, length=64, tuser=1 << bit))
        frames.append(traffic.other(0x1234, length=64, tuser=0x7FF ^ (1 << bit)))

    # Tags and codes through TUSER[31:21]
    fields = [ipv4_fields(rng) for _ in range(10)]
    flows = [flow_from_frame("tag_%d" % bit, traffic.ipv4(fields[bit]), profiles,
                             plain_policy(1 << bit)) for bit in range(8)]
    flows.append(flow_from_frame("rate", traffic.ipv4(fields[8]), profiles,
                                 plain_policy(0xFF, police=1, rate=0)))
    flows.append(flow_from_frame("fresh", traffic.ipv4(fields[9]), profiles,
                                 plain_policy(0x00, fresh=1)))
    tagged = [traffic.ipv4(fields[bit], vlan=bit) for bit in range(8)]
    tagged += [traffic.ipv4(fields[8]), traffic.ipv4(fields[9], sequence=7),
               traffic.ipv4(fields[9], sequence=7), traffic.ipv4(ipv4_fields(rng))]

    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    case.stream_after_apb()
    for frame in frames:
        case.send(frame)
    case.apb_after_stream()
    standard_setup(case, profiles, flows, tagged, ctrl=CTRL_ENABLE | CTRL_MONITOR)
    for frame in tagged:
        case.send(frame)
    case.apb_after_stream()
    case.check_counters()

    profile_register_bits(case, rng)
    selector_positions(case, rng, traffic)
    case.check_counters()
    return case


def profile_register_bits(case, rng):
    """Every MATCH and SEL register written with a random word and then
    with its complement, and read back after each pass."""
    addresses = [reg_match(number) for number in range(8)]
    addresses += [reg_sel(number, selector) for number in range(8) for selector in range(20)]
    patterns = [rng.getrandbits(32) for _ in addresses]
    for flip in (0, ALL_ONES):
        for address, pattern in zip(addresses, patterns):
            case.write(address, pattern ^ flip)
        for address in addresses:
            case.read(address)


# ============================================================================
# Crossbar positions
# ============================================================================

XBAR_ETHERTYPE = 0x9A00
XBAR_FIXED     = {8, 9, 12, 13}


def selector_plan(rng, first, last, sets):
    """Offsets of the 20 selectors in each profile set-up, from first to
    last. A selector reads its offset in untagged frames and the offset
    plus four in tagged ones, and over the set-ups it meets every beat and
    lane of that range and each group often. Offsets whose byte is part of
    the header are avoided."""
    needed = [set((position // 32, position % 8) for position in range(first, last + 4))
              for _ in range(20)]
    groups = [[0] * 4 for _ in range(20)]
    plan = []
    while any(needed) or len(plan) % sets:
        used = set()
        offsets = []
        for selector in range(20):
            best = None
            for offset in rng.sample(range(first, last), last - first):
                if offset in XBAR_FIXED or offset in used:
                    continue
                cells = {(position // 32, position % 8) for position in (offset, offset + 4)}
                spread = -min(groups[selector][offset // 8 % 4], groups[selector][(offset + 4) // 8 % 4])
                score = (len(needed[selector] & cells), spread)
                if best is None or score > best[0]:
                    best = (score, offset, cells)
            _, offset, cells = best
            used.add(offset)
            offsets.append(offset)
            needed[selector] -= cells
            groups[selector][offset // 8 % 4] += 1
            groups[selector][(offset + 4) // 8 % 4] += 1
        plan.append(offsets)
    return plan


def xbar_frame(rng, traffic, number, offsets, values, tagged):
    """Frame of random non-zero bytes that carries the given byte values at
    the selector positions."""
    length = PARSE_WINDOW_BYTES + rng.randrange(0, 65)
    payload = bytearray(rng.randrange(1, 256) for _ in range(length))
    ethertype = (XBAR_ETHERTYPE | number).to_bytes(2, "big")
    if tagged:
        payload[12:14] = b"\x81\x00"
        payload[16:18] = ethertype
    else:
        payload[12:14] = ethertype
    shift = 4 if tagged else 0
    for offset, value in zip(offsets, values):
        if offset + shift < PARSE_WINDOW_BYTES:
            payload[offset + shift] = value
    return traffic.finish(payload, tail=False)


def selector_positions(case, rng, traffic):
    """Key and freshness bytes from every beat and lane of the window, and
    from beyond it. Each profile has one entry whose key the frames carry
    and whose freshness check needs each value to be the last one plus one,
    so a wrong or merged byte turns a pass into a miss or a replay."""
    case.apb_after_stream()
    plan = selector_plan(rng, 0, PARSE_WINDOW_BYTES - 4, 8)

    # Bytes of one or two bits, which a merged random byte almost always
    # changes
    def sparse(top=8):
        bits = rng.sample(range(top), rng.randrange(1, 3))
        return sum(1 << bit for bit in bits)

    keys = [[sparse() for _ in range(16)] for _ in range(8)]
    chains = [int.from_bytes(bytes([sparse(7), sparse(), sparse(), 0x10]), "big") for _ in range(8)]
    flows = []
    for number in range(8):
        key = sum(value << (8 * position) for position, value in enumerate(keys[number]))
        flows.append(Flow("xbar_%d" % number, key,
                          plain_policy(0xA0 + number, fresh=1, profile=number),
                          State(last=chains[number], last_valid=1)))
    tables = compile_tables(flows)

    rounds = [plan[start:start + 8] for start in range(0, len(plan), 8)]
    for number in range(8):
        case.write(reg_match(number), (XBAR_ETHERTYPE | number) | 1 << 16)
    load_tables(case, tables)
    for round_offsets in rounds:
        for number, offsets in enumerate(round_offsets):
            for selector, offset in enumerate(offsets):
                case.write(reg_sel(number, selector), Profile.selector_word((offset, 1, 0xFF)))
        case.stream_after_apb()
        # Profiles interleaved, each profile's values in order
        order = [number for number in range(8) for _ in range(4)]
        rng.shuffle(order)
        frames = []
        for position, number in enumerate(order):
            chains[number] += 1
            values = keys[number] + list(chains[number].to_bytes(4, "big"))
            frames.append(xbar_frame(rng, traffic, number, round_offsets[number], values,
                                     order[:position].count(number) % 2 == 1))
        for frame in frames:
            verdict = case.send(frame)
            assert verdict.code == PASS, verdict
        case.apb_after_stream()
    for flow in flows:
        case.table_check(TABLE_STATE, flow.index, comment="last value of " + flow.name)

    # Offsets beyond the window read zero, so every frame has the same key
    # and leaves with the same index
    beyond = selector_plan(rng, PARSE_WINDOW_BYTES, 252, 1)
    for number, offsets in enumerate(beyond):
        for selector, offset in enumerate(offsets):
            case.write(reg_sel(number % 8, selector), Profile.selector_word((offset, 1, 0xFF)))
        if number % 8 == 7 or number == len(beyond) - 1:
            frames = [xbar_frame(rng, traffic, profile, [], [], tagged)
                      for profile in range(number % 8 + 1) for tagged in (False, True)]
            beyond_frames(case, tables, flows, frames)


def beyond_frames(case, tables, flows, frames):
    bucket = hash_key(0, tables.seed)[0]
    if case.model.disp[bucket // 4] is None:
        case.table_write(TABLE_DISP, bucket // 4, tables.displacement_words()[bucket // 4])
    case.stream_after_apb()
    for frame in frames:
        verdict = case.send(frame)
        assert verdict.code == MISS, verdict
    case.apb_after_stream()


# ============================================================================
# aging
# ============================================================================

def aging():
    """Connections opened, kept, aged out, refused and reopened beside
    traffic, with policing windows, on ticks of the reset prescaler."""
    case = Case("aging")
    rng = random.Random(707)
    traffic = Traffic(rng)
    profiles = only(standard_profiles(), 0)

    specs = {
        "keep": plain_policy(1, conn=1, opener=1),
        "fresh": plain_policy(2, conn=1, opener=1, fresh=1),
        "idle": plain_policy(3, conn=1, opener=1),
        "held": plain_policy(4, conn=1),
        "refused": plain_policy(5, conn=1),
        "window": plain_policy(6, police=1, rate=2, window=2),
        "every": plain_policy(7, police=1, rate=1, window=0),
        "at_timeout": plain_policy(8, conn=1),
        "below_timeout": plain_policy(9, conn=1),
        "edge_0": plain_policy(10, conn=1),
        "edge_1": plain_policy(11, conn=1),
    }
    fields = {name: ipv4_fields(rng) for name in specs}
    background = [ipv4_fields(rng) for _ in range(4)]
    flows = [flow_from_frame(name, traffic.ipv4(fields[name]), profiles, policy)
             for name, policy in specs.items()]
    flows += [flow_from_frame("background_%d" % number, traffic.ipv4(value), profiles,
                              plain_policy(16 + number)) for number, value in enumerate(background)]
    entry = {flow.name: flow for flow in flows}

    def frame(name, sequence=0):
        return traffic.ipv4(fields[name], sequence=sequence,
                            vlan=rng.getrandbits(12) if rng.random() < 0.3 else None)

    def fill(count):
        return [traffic.ipv4(rng.choice(background)) for _ in range(count)]

    tables = compile_tables(flows)
    sweep_order(case)
    program_profiles(case, profiles)
    load_tables(case, tables)
    case.write(REG_AGED, 0)
    case.write(REG_AGE_TIMEOUT, 3)
    case.stream_after_apb()

    # Tick fields that decide are written within tick 0. A field ahead of
    # NOW would be pinned by the next visit as one 1,024 ticks old.
    case.tick_base(4)
    case.apb_after_stream(drain=False)
    case.apb_at(0, 0)
    entry["window"].state = State(wstart=0, wstart_rel=True)
    for name in ("held", "refused"):
        entry[name].state = State(open=1, seen=0, seen_rel=True, wstart=0, wstart_rel=True)
    load_states(case, [entry[name] for name in ("window", "held", "refused")])
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    case.stream_after_apb()

    # A pair of frames stays together, so that the second one takes its
    # state from the older bypass entry
    def burst(tick, frames):
        case.stream_at(tick, 300)
        mixed = [[item] for item in fill(40)]
        for item in frames:
            mixed.insert(rng.randrange(0, len(mixed) + 1), item if isinstance(item, list) else [item])
        for group in mixed:
            for item in group:
                case.send(item)

    # A frame meets the sweep on an entry that became idle long enough at
    # the start of its tick: it passes and renews SEEN, or finds the entry
    # closed. Counters and state must agree with what the frame showed.
    def edge_frame(name, tick, offset):
        group = case.new_group()
        index = entry[name].index
        item = frame(name)
        passed = case.model.copy()
        verdict_passed = passed.judge(item, tick, True)
        refused = case.model.copy()
        assert refused.visit(index, tick)
        verdict_refused = refused.judge(item, tick, True)
        case.stream_at(tick, offset)
        case.send_either(item, verdict_passed, verdict_refused, group, note="meets the sweep")
        return group, index, passed.state[index], refused.state[index]

    def edge_check(group, index, passed, refused):
        counts = case.model.counts
        aged = case.model.aged
        for address, first, second in ((REG_AGED, aged, aged + 1),
                                        (reg_count(PASS), counts[PASS] + 1, counts[PASS]),
                                        (reg_count(CLOSED), counts[CLOSED], counts[CLOSED] + 1)):
            case.read(address, alternatives=[Alternative(first, group=group),
                                             Alternative(second, group=group, phase_b=True)])
        case.table_check(TABLE_STATE, index, alternatives=[(passed, group, False), (refused, group, True)])

    def edge_close(index):
        case.clear_counters(codes=(PASS, CLOSED))
        case.table_write(TABLE_STATE, index, State(wstart=0, wstart_rel=True))

    for tick in range(1, 13):
        if tick == 10:
            edge = edge_frame("edge_0", 10, 100)
        frames = [frame("keep"), frame("held")]
        if tick == 1:
            frames += [frame("fresh", 1000), frame("idle"), frame("window"), frame("window"),
                       frame("window"), frame("every"), frame("every")]
        elif tick == 2:
            frames += [frame("window") for _ in range(3)]
        elif tick in (3, 4):
            frames += [frame("window")]
        elif tick == 10:
            frames += [frame("fresh", 10), frame("refused")]
        elif tick == 11:
            frames += [frame("fresh", 11), frame("fresh", 11), frame("fresh", 9)]
        if tick > 1:
            frames.append([frame("every"), frame("every")])
        if tick > 10:
            frames.append([frame("refused"), frame("refused")])
        burst(tick, frames)

        if tick == 4:
            case.apb_at(5, 0)
            case.apb_op(A_CAPTURE, addr=REG_AGE_POINTER, mask=0x3FF, aux=0)
            case.apb_at(6, 0)
            case.apb_op(A_COMPARE, F_DIFFER, addr=REG_AGE_POINTER, mask=0x3FF, aux=0)
            case.read(REG_AGE_POINTER, 0, mask=0xFFFFFC00)
        if tick == 7:
            # Entries idle since tick 0 or 1 are closed by tick 8
            for name in ("refused", "fresh", "idle"):
                assert case.model.visit(entry[name].index, 8)
            case.apb_at(8, 50)
            for name in ("refused", "fresh", "idle"):
                case.table_check(TABLE_STATE, entry[name].index, comment="aged " + name)
        if tick == 8:
            # The three state reads from 8 + 50 are nine accesses, 54 pclk
            # periods and one for the mark: 550 core cycles at 1.0 ns, so
            # the next mark stands 570 after it (19 to spare by the schedule
            # check, 101 at 1.176 ns). The write below may land anywhere in
            # tick 8: edge_0 turns idle only at tick 10.
            case.apb_at(8, 620)
            case.table_write(TABLE_STATE, entry["edge_0"].index,
                             State(open=1, seen=7, seen_rel=True, wstart=0, wstart_rel=True))
            case.apb_at(9, 50)
            case.read(REG_AGED, comment="AGED")
            case.apb_at(9, 400)
            case.read(REG_TIME_NOW, 9, flags=F_TICK_LOW)
            case.apb_at(9, 500)
        if tick == 9:
            case.table_check(TABLE_STATE, entry["keep"].index, comment="kept open")
            case.apb_at(9, 700)
            case.clear_counters(codes=(PASS, CLOSED))
        if tick == 10:
            case.apb_at(10, 500)
            case.table_write(TABLE_STATE, entry["edge_1"].index,
                             State(open=1, seen=9, seen_rel=True, wstart=0, wstart_rel=True))
            case.apb_at(11, 20)
            edge_check(*edge)
        if tick == 11:
            case.apb_at(11, 500)
            edge_close(edge[1])
        if tick == 12:
            edge = edge_frame("edge_1", 12, 750)
            case.apb_at(13, 20)
            edge_check(*edge)
            edge_close(edge[1])

    # From 13 + 20 the check and close of edge_1 are twelve accesses, 72 pclk
    # periods and one for the mark: 730 core cycles at 1.0 ns (621 at
    # 1.176 ns), so aging goes off at 13 + 760 (9 to spare by the schedule
    # check, 118 at 1.176 ns). The write takes effect some two pclk periods
    # and four core cycles into its access, by 13 + 794 at 1.0 ns, before
    # tick 14 starts at 13 + 850: from tick 14 on, "fresh" (SEEN 11) is idle
    # for the timeout of 3 and must stay open until the long prescale below.
    case.apb_at(13, 760)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    case.apb_at(14, 0)
    case.capture(REG_AGE_POINTER, 1, mask=0x3FF)
    case.apb_at(14, 100)
    case.sweep_read(1, comment="the sweep runs on with aging off")

    # The longest prescale holds NOW at 14 for some 64,000 cycles, long
    # enough for whole sweeps over entries idle for exactly the timeout and
    # for one tick less, first with aging off
    case.apb_at(14, 300)
    case.write(REG_TIME_PRESCALE, 0xFFFF)
    for name, seen in (("at_timeout", 11), ("below_timeout", 12)):
        case.table_write(TABLE_STATE, entry[name].index,
                         State(open=1, seen=seen, seen_rel=True, wstart=0, wstart_rel=True))
    case.apb_op(A_IDLE, data=150)
    assert not case.model.visit(entry["at_timeout"].index, 14)
    case.table_check(TABLE_STATE, entry["at_timeout"].index, comment="idle but kept with aging off")
    case.read(REG_AGED, comment="AGED with aging off")
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=400)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    closed_now = [flow.name for flow in flows if case.model.visit(flow.index, 14, close=True)]
    assert "at_timeout" in closed_now and "below_timeout" not in closed_now, closed_now
    for name in ("at_timeout", "below_timeout"):
        case.table_check(TABLE_STATE, entry[name].index, comment=name)
    case.read(REG_TIME_NOW, 14, flags=F_TICK_LOW, comment="NOW held")
    case.write(REG_TIME_PRESCALE, 849)
    case.timed = False
    case.apb_after_stream()
    for name in ("fresh", "refused", "held", "window", "every"):
        case.table_check(TABLE_STATE, entry[name].index, comment="state of " + name)
    case.check_counters()

    # Tick lengths, measured between two tick marks, which count core cycles
    # at every core period. The stream takes a new tick base two ticks ahead,
    # so the first mark lies over 850 cycles after it. Each read samples NOW
    # two pclk periods and three or four core cycles after its access starts,
    # which is at most one pclk period after its mark, so the cycles between
    # the two samples are those between the marks within 11 at 1.0 ns (10 at
    # 1.176 ns).
    case.stream_after_apb()
    case.tick_base(2)
    case.apb_after_stream(drain=False)

    # A tick every four cycles: 900 cycles are 225 ticks, within 3 ticks for
    # the sampling and one for the phase of the prescaler
    case.write(REG_TIME_PRESCALE, 3)
    case.apb_at(0, 0)
    case.apb_op(A_CAPTURE, addr=REG_TIME_NOW, mask=0x7FF, aux=2)
    case.apb_at(0, 900)
    case.apb_op(A_COMPARE, F_DELTA, addr=REG_TIME_NOW, mask=0x7FF, aux=2, data=225, extra=20)

    # The 1 GHz grade's prescale, a tick of 1,000 core cycles (1 us at
    # 1.0 ns): 100,000 cycles are 100 ticks, within one for a tick edge that
    # falls inside the sampling spread. The read half way keeps the bench's
    # progress watchdog (60,000 cycles) quiet.
    grade_tick = GRADE_PRESCALE + 1
    case.write(REG_TIME_PRESCALE, GRADE_PRESCALE)
    case.apb_at(1, 200)
    case.apb_op(A_CAPTURE, addr=REG_TIME_NOW, mask=0x7FF, aux=2)
    case.apb_at(1, 200 + GRADE_TICKS // 2 * grade_tick)
    case.read(REG_TIME_PRESCALE, comment="prescale of the 1 GHz grade")
    case.apb_at(1, 200 + GRADE_TICKS * grade_tick)
    case.apb_op(A_COMPARE, F_DELTA, addr=REG_TIME_NOW, mask=0x7FF, aux=2, data=GRADE_TICKS, extra=1)
    case.write(REG_TIME_PRESCALE, 849)
    case.timed = False

    aging_beside_key_reads(case, rng, traffic)
    silent_flows(case, rng, traffic)
    return case


GRADE_PRESCALE = 999
GRADE_TICKS    = 100

KEY_READ_ETHERTYPE = 0x9B00


def aging_beside_key_reads(case, rng, traffic):
    """Aging operations beside table reads of the key that the last frame
    hit. Such a read makes the key compare true again while no frame is in
    the state pipeline, and the aging operation of that cycle must not take
    a frame's update. Every entry but the hit ones is open and idle for
    some 600 ticks, so a wrong update renews SEEN and keeps the entry open
    through the sweep that follows."""
    case.now = None
    profiles = [Profile(KEY_READ_ETHERTYPE | number, 1, [(14 + i, 0, 0xFF) for i in range(4)])
                for number in range(8)]
    for number, profile in enumerate(profiles):
        case.write(reg_match(number), profile.match_word())
        for selector in range(4):
            case.write(reg_sel(number, selector), Profile.selector_word(profile.selectors[selector]))

    # A hit entry in each bank of the key and policy tables for each profile
    candidates = []
    for number in range(8):
        for serial in range(24):
            frame = traffic.other(KEY_READ_ETHERTYPE | number)
            flow = flow_from_frame("bank_%d_%d" % (number, serial), frame, case.model.profiles,
                                   plain_policy(0xB0 + number))
            candidates.append((number, frame, flow))
    tables = compile_tables([flow for _, _, flow in candidates])
    chosen = {}
    for number, frame, flow in candidates:
        chosen.setdefault((number, flow.index >> 8), (frame, flow))
    assert len(chosen) == 32, sorted(chosen)
    flows = [flow for _, flow in chosen.values()]
    tables.flows = flows
    load_tables(case, tables, states=False)

    case.now_base()
    idle = State(open=1, seen=-600, seen_rel=True)
    hit = set(flow.index for flow in flows)
    for index in range(1024):
        if index not in hit:
            case.table_write(TABLE_STATE, index, idle)
    load_states(case, flows)
    case.write(REG_AGE_TIMEOUT, 1023)
    case.write(REG_AGED, 0)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    case.stream_after_apb()

    for key in sorted(chosen):
        frame, flow = chosen[key]
        assert case.send(frame).code == PASS
        case.apb_after_stream()
        case.write(REG_TABLE_CMD, table_cmd(TABLE_KEY, flow.index, False),
                   comment="key that the last frame hit")
        case.stream_after_apb()
    case.apb_after_stream()
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    case.read(REG_AGED)

    case.write(REG_AGE_TIMEOUT, 300)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=300)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    for index in range(1024):
        case.model.visit(index, 100, close=True)
    assert case.model.aged == 1024 - len(flows)
    case.read(REG_AGED, comment="every idle entry closed")
    for index in sorted(rng.sample(sorted(set(range(1024)) - hit), 8)):
        case.table_check(TABLE_STATE, index, comment="closed by the sweep")


SILENT_PRESCALE = 3
SILENT_TICKS    = 2048 + 50


def keyed_frame(traffic, ethertype, body):
    """Frame of a fixed body, so that every selector of the profile reads
    the same bytes."""
    frame = bytearray(body)
    traffic.header(frame, ethertype, None)
    return traffic.finish(frame)


def pinned_states(state, visits=range(-2, 2)):
    """The state with WSTART and SEEN pinned at a visit one tick after the
    tick base read, or up to two ticks before it, or at the given ticks."""
    options = []
    for visit in visits:
        pinned = state.copy()
        pinned.wstart = pinned.seen = visit - TICK_HALF
        pinned.wstart_rel = pinned.seen_rel = True
        options.append((pinned, 0, False))
    return options


def silent_flows(case, rng, traffic):
    """A policed flow and an open connection silent for more than 2,048
    ticks with aging off. The sweep pins their old ticks, so the flow's
    frames inside its old window modulo 2048 find the window expired and
    pass, and the connection is idle past every timeout once aging is on."""
    ethertype = KEY_READ_ETHERTYPE
    keys = [rng.randbytes(64) for _ in range(2)]
    police = flow_from_frame("silent_police", keyed_frame(traffic, ethertype, keys[0]),
                             case.model.profiles, plain_policy(0xC1, police=1, rate=2, window=100))
    conn = flow_from_frame("silent_conn", keyed_frame(traffic, ethertype, keys[1]),
                           case.model.profiles, plain_policy(0xC2, conn=1))
    tables = compile_tables([police, conn])
    load_tables(case, tables, states=False)
    case.write(REG_AGE_TIMEOUT, 1023)
    case.write(REG_AGED, 0)

    # The police window starts well before the frames, and the connection
    # was last seen at the tick base
    case.now_base()
    police.state = State(wstart=-200, wstart_rel=True, seen=-200, seen_rel=True)
    conn.state = State(open=1, seen=0, seen_rel=True, wstart=0, wstart_rel=True)
    load_states(case, [police, conn])
    case.write(REG_TIME_PRESCALE, SILENT_PRESCALE)
    case.stream_after_apb()

    # NOW of the frames is known only to a few ticks, which decides nothing
    # here: the first window rolls, and the second group comes 50 ticks into
    # the first window modulo 2048
    first = 20
    codes = [case.send(keyed_frame(traffic, ethertype, keys[0]), now=first).code for _ in range(3)]
    assert codes == [PASS, PASS, RATE], codes
    case.stream_op(S_IDLE, (SILENT_PRESCALE + 1) * SILENT_TICKS, "silent for %d ticks" % SILENT_TICKS)
    late = first + SILENT_TICKS
    codes = [case.send(keyed_frame(traffic, ethertype, keys[0]), now=late, note="old window").code
             for _ in range(3)]
    assert codes == [PASS, PASS, RATE], codes
    case.apb_after_stream()

    # Aging closes the connection at its next visit
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=150)
    assert case.model.visit(conn.index, late + 50)
    case.read(REG_AGED, comment="silent connection closed")
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)

    # Past 1,024 ticks after the last frames the police entry is pinned too.
    # With slow ticks again, a whole sweep pins both entries within a tick
    # or two of the base read.
    case.apb_op(A_IDLE, data=600)
    case.write(REG_TIME_PRESCALE, 849)
    case.apb_op(A_IDLE, data=150)
    case.now_base()
    for flow in (police, conn):
        state = case.model.state[flow.index]
        case.table_check(TABLE_STATE, flow.index, alternatives=pinned_states(state),
                         comment="pinned " + flow.name)
        state = state.copy()
        state.wstart = state.seen = None
        case.model.state[flow.index] = state


SWEEP_ENTRIES = 256


def sweep_order(case):
    """The sweep from rst_n on: AGE_POINTER steps in every free slot whatever
    AGE_ENABLE is, visits without AGE_ENABLE close nothing, and a whole
    sweep with it and a zero timeout closes every open entry once."""

    # Close whatever the state table holds before the run
    case.write(REG_AGE_TIMEOUT, 0)
    case.write(REG_CTRL, CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=400)
    case.write(REG_CTRL, 0)
    case.stream_after_apb()
    case.core_reset(note="to restart the sweep at entry 0")
    case.apb_after_stream()
    case.sweep_read(3, from_reset=True, comment="sweep since rst_n")

    # State operations take their slots from the sweep
    for index in range(SWEEP_ENTRIES):
        case.table_write(TABLE_STATE, index, State(open=1))
    case.write(REG_AGE_TIMEOUT, 0)
    case.capture(REG_AGE_POINTER, 3, mask=0x3FF)
    for index in (0, SWEEP_ENTRIES - 1):
        case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, index, False))
    case.sweep_read(3, others=2, comment="two state reads in between")

    # With the core clock far below pclk an access spans few core cycles
    case.core_clock(41000)
    case.capture(REG_AGE_POINTER, 3, mask=0x3FF)
    case.apb_op(A_IDLE, data=40)
    case.sweep_read(3, comment="slow core clock")
    case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, 1, False))
    case.sweep_read(3, others=1, comment="slow core clock, one state read")
    case.core_clock()

    # Whole sweeps with AGE_ENABLE clear close nothing
    case.apb_op(A_IDLE, data=300)
    case.read(REG_AGED, comment="nothing closed with aging off")
    for index in (0, 1, SWEEP_ENTRIES - 1):
        assert not case.model.visit(index, None)
        case.table_check(TABLE_STATE, index, comment="entry %d open" % index)

    # A whole sweep with AGE_ENABLE closes each open entry once
    case.write(REG_CTRL, CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=300)
    case.write(REG_CTRL, 0)
    for index in range(SWEEP_ENTRIES):
        assert case.model.visit(index, None, close=True)
    case.read(REG_AGED, comment="one closure for each open entry")
    for index in range(SWEEP_ENTRIES):
        case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, index, False))
        case.read(REG_STAGE[1], comment="entry %d closed" % index)
    case.staging = [(None, 0)] * 4


# ============================================================================
# apb_traffic
# ============================================================================

def same_index_key(traffic, rng, profiles, tables, index):
    """Fields of an IPv4 frame whose key lands on a given entry."""
    for _ in range(200000):
        fields = ipv4_fields(rng)
        _, key, _ = parse(traffic.ipv4(fields, tuser=0), profiles)
        bucket, base = hash_key(key, tables.seed)
        if base ^ tables.displacements[bucket] == index:
            return fields, key, bucket
    raise RuntimeError("no key found for entry %d" % index)


def apb_traffic():
    """Table updates, state accesses and counter reads during traffic."""
    case = Case("apb_traffic")
    rng = random.Random(808)
    traffic = Traffic(rng)
    profiles = only(standard_profiles(), 0, 1)

    background = [ipv4_fields(rng) for _ in range(8)]
    names = ("reader", "closer", "counter", "update")
    fields = {name: ipv4_fields(rng) for name in names}
    streams = [rng.getrandbits(8) for _ in range(2)]
    flows = [flow_from_frame("background_%d" % number, traffic.ipv4(value), profiles,
                             plain_policy(number + 1)) for number, value in enumerate(background)]
    flows.append(flow_from_frame("reader", traffic.ipv4(fields["reader"]), profiles, plain_policy(0x20)))
    flows.append(flow_from_frame("closer", traffic.ipv4(fields["closer"]), profiles,
                                 plain_policy(0x21, conn=1), State(open=1)))
    flows.append(flow_from_frame("counter", traffic.ipv4(fields["counter"]), profiles, plain_policy(0x22)))
    flows.append(flow_from_frame("update", traffic.ipv4(fields["update"]), profiles, plain_policy(0x23)))
    flows += [flow_from_frame("avtp_%d" % number, traffic.avtp(stream), profiles, plain_policy(0x30 + number))
              for number, stream in enumerate(streams)]
    entry = {flow.name: flow for flow in flows}
    tables = compile_tables(flows)
    new_fields, new_key, new_bucket = same_index_key(traffic, rng, profiles, tables,
                                                     entry["update"].index)

    def busy(count):
        for _ in range(count):
            case.send(traffic.ipv4(rng.choice(background), length=rng.choice((64, 64, 64, 96)),
                                   vlan=rng.getrandbits(12) if rng.random() < 0.3 else None),
                      race=True)

    def own(name, **fields_):
        return traffic.ipv4(fields[name], **fields_)

    program_profiles(case, profiles)
    misses = [ipv4_fields(rng) for _ in range(8)]
    load_tables(case, tables, [traffic.ipv4(value) for value in [new_fields] + misses])

    # Buckets of the background flows under a second seed
    other_seed = tables.seed ^ 0x5A5A5
    words = tables.displacement_words()
    for word in sorted(set(hash_key(flow.key, other_seed)[0] // 4 for flow in flows[:8])):
        case.table_write(TABLE_DISP, word, words[word])
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    case.stream_after_apb()

    # Counter reads during traffic
    busy(60)
    case.race_mark()
    case.tally(0)
    case.tally(2)
    case.tally(0)
    busy(200)

    # State read on the entry that a frame is hitting
    for lead in (0, 2, 4, 6, 8, 10, 12, 14):
        case.apb_after_stream(drain=False)
        case.stream_after_apb()
        case.race_mark()
        before = case.model.state[entry["reader"].index].copy()
        busy(lead)
        case.send(own("reader"), race=True)
        after = case.model.state[entry["reader"].index].copy()
        busy(30)
        case.table_check(TABLE_STATE, entry["reader"].index,
                         alternatives=[(before, 0, False), (after, 0, False)], race=True,
                         comment="reader before or after its frame")

    # State write racing a frame whose verdict it changes
    closed = State(open=0, count=7)
    for lead in (0, 2, 4, 6, 8, 10, 12, 14):
        case.apb_after_stream()
        opened = State(open=1)
        case.table_write(TABLE_STATE, entry["closer"].index, opened)
        case.stage([closed.word()[0] & ALL_ONES, closed.word()[0] >> 32])
        case.stream_after_apb()
        case.race_mark()
        group = case.new_group()
        busy(lead)
        frame = own("closer")
        judged_before = case.model.copy().judge(frame)
        case.model.state[entry["closer"].index] = closed.copy()
        judged_after = case.model.copy().judge(frame)
        case.send_either(frame, judged_before, judged_after, group, note="state write race")
        case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, entry["closer"].index, True),
                   race=True, update=False, comment="closer state write")
        busy(30)
        case.apb_after_stream()
        case.table_check(TABLE_STATE, entry["closer"].index, comment="closer holds the write")

    # State write racing a frame whose verdict it keeps
    counted = State(count=50)
    for lead in (0, 3, 6, 9, 12):
        case.apb_after_stream()
        case.table_write(TABLE_STATE, entry["counter"].index, State())
        case.stage([0, counted.word()[0] >> 32])
        case.stream_after_apb()
        case.race_mark()
        busy(lead)
        case.send(own("counter"), race=True)
        written = counted.copy()
        counted_after = counted.copy()
        counted_after.count += 1
        counted_after.seen = None
        case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, entry["counter"].index, True),
                   race=True, update=False, comment="counter state write")
        busy(30)
        case.apb_after_stream()
        case.table_check(TABLE_STATE, entry["counter"].index,
                         alternatives=[(written, 0, False), (counted_after, 0, False)],
                         comment="counter written before or after its frame")
        case.model.state[entry["counter"].index] = None

    # Entry changed to a new key during traffic: VALID clear, key, VALID set
    update = entry["update"]
    steps = [(TABLE_POLICY, Policy(valid=0, tag=0x23, window=1023).word()),
             (TABLE_KEY, new_key),
             (TABLE_POLICY, plain_policy(0x24).word())]
    for table, word in steps:
        case.apb_after_stream()
        count = 4 if table == TABLE_KEY else 2
        case.stage([(word >> (32 * i)) & ALL_ONES for i in range(count)])
        case.stream_after_apb()
        case.race_mark()
        busy(20)
        case.write(REG_TABLE_CMD, table_cmd(table, update.index, True), race=True,
                   comment="update entry during traffic")
        busy(80)
        case.stream_after_apb()
        case.send(own("update"))
        case.send(traffic.ipv4(new_fields))
        busy(4)
    case.apb_after_stream()
    case.table_check(TABLE_KEY, update.index, comment="new key")

    # Counter clear during traffic
    busy(40)
    case.race_mark()
    case.write(reg_count(0), 0, race=True, update=False, comment="clear during traffic")
    case.tally(0)
    busy(200)
    case.race_mark()
    case.tally(0)
    busy(100)

    # Profile switched off during traffic
    avtp_group = case.new_group()
    case.apb_after_stream()
    case.stream_after_apb()
    case.race_mark()
    case.write(reg_match(1), profiles[1].match_word() & 0xFFFF, race=True, update=False,
               comment="profile 1 off")
    for number in range(120):
        if number % 3 == 0:
            frame = traffic.avtp(rng.choice(streams), vlan=rng.getrandbits(12) if rng.random() < 0.5 else None)
            on = case.model.judge(frame)
            off_model = case.model.copy()
            off_model.profiles[1].valid = 0
            off = off_model.judge(frame)
            case.send_either(frame, on, off, avtp_group, switch=True, note="profile write race")
        else:
            busy(1)
    case.model.profiles[1].valid = 0
    case.apb_after_stream()

    # Seed changed during traffic: the background flows start to miss
    seed_group = case.new_group()
    case.stream_after_apb()
    case.race_mark()
    case.write(REG_HASH_SEED, other_seed, race=True, update=False, comment="seed during traffic")
    for number in range(100):
        frame = traffic.ipv4(rng.choice(background), vlan=rng.getrandbits(12) if rng.random() < 0.3 else None)
        old_verdict = case.model.copy().judge(frame)
        changed = case.model.copy()
        changed.seed = other_seed
        new_verdict = changed.judge(frame)
        case.send_either(frame, old_verdict, new_verdict, seed_group, switch=True, note="seed race")
    case.model.seed = other_seed
    for flow in flows[:8]:
        case.model.state[flow.index] = None
    case.apb_after_stream()
    case.write(REG_HASH_SEED, tables.seed)
    for flow in flows[:8]:
        flow.state = State()
    load_states(case, flows[:8])
    case.stream_after_apb()
    busy(20)
    case.apb_after_stream()

    # Counters against the verdicts seen on egress
    for code in range(6):
        case.tally(code)
    case.read(reg_count(6), 0)
    case.read(reg_count(7), 0)

    # Monitor switched off and on during traffic
    for ctrl in (CTRL_ENABLE, CTRL_ENABLE | CTRL_MONITOR):
        group = case.new_group()
        case.stream_after_apb()
        case.race_mark()
        case.write(REG_CTRL, ctrl, race=True, update=False, comment="monitor change during traffic")
        for number in range(100):
            if number % 4 == 0:
                frame = traffic.ipv4(rng.choice(misses))
                now_model = case.model.copy()
                now_verdict = now_model.judge(frame)
                next_model = case.model.copy()
                next_model.ctrl = ctrl
                next_verdict = next_model.judge(frame)
                case.model.counts[MISS] += 1
                case.send_either(frame, now_verdict if now_verdict.forward else None,
                                 next_verdict if next_verdict.forward else None, group,
                                 switch=True, note="monitor race")
            else:
                busy(1)
        case.model.ctrl = ctrl
        case.apb_after_stream()
    case.tally(0)
    return case


# ============================================================================
# resets
# ============================================================================

RESET_VALUES = ((REG_ID, ID_VALUE), (REG_TIME_NOW, 0), (REG_CTRL, 0), (REG_HASH_SEED, 0),
                (REG_TIME_PRESCALE, 849), (REG_AGE_TIMEOUT, 1023), (REG_TABLE_CMD, 0))


def resets():
    """Each reset alone and both together, in traffic and in every cycle of
    an APB transfer, at their minimum lengths."""
    case = Case("resets")
    rng = random.Random(909)
    traffic = Traffic(rng)
    profiles = only(standard_profiles(), 0)

    background = [ipv4_fields(rng) for _ in range(8)]
    flows = [flow_from_frame("background_%d" % number, traffic.ipv4(value), profiles,
                             plain_policy(number + 1)) for number, value in enumerate(background)]
    flows.append(flow_from_frame("test", traffic.ipv4(ipv4_fields(rng)), profiles,
                                 Policy(valid=0, tag=0x5A, rate=0x33, window=1023)))
    test = flows[-1]
    tables = compile_tables(flows)

    def frame(length=None):
        return traffic.ipv4(rng.choice(background), length=length or rng.choice((64, 64, 100, 200)),
                            vlan=rng.getrandbits(12) if rng.random() < 0.3 else None)

    def busy(count, race=False):
        for _ in range(count):
            case.send(frame(), race=race)

    def reinit():
        program_profiles(case, profiles)
        case.write(REG_HASH_SEED, tables.seed)
        case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)

    # Reset values after power-on. The sweep starts at entry 0 and steps in
    # every free slot from then on.
    for address, value in RESET_VALUES:
        case.read(address, value)
    case.sweep_read(0, from_reset=True, comment="sweep since rst_n")
    case.sweep_read(0, comment="sweep since the last read")
    for word in range(4):
        case.read(REG_STAGE[word], 0)
    for number in range(8):
        case.read(reg_match(number), 0)
        case.read(reg_sel(number, 19), 0)
    case.check_counters()

    program_profiles(case, profiles)
    load_tables(case, tables)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    case.stream_after_apb()
    case.stream_op(S_STRICT_READY, 0)

    # rst_n alone in traffic: in an ingress frame, behind a long frame
    # leaving on egress, and between frames
    for place in ("ingress", "egress", "idle"):
        busy(30)
        # The first access after rst_n may still meet the core in reset
        case.race_mark()
        case.apb_op(A_ARM)
        group = case.new_group()
        case.write(REG_HASH_SEED, 0x77 + len(place), flags=F_ANY_ERROR, resolve=group, update=False,
                   race=True, comment="first access after rst_n")
        case.read(REG_HASH_SEED, alternatives=[Alternative(0x77 + len(place), group=group),
                                               Alternative(0, group=group, phase_b=True)], race=True)
        busy(10)
        if place == "ingress":
            case.cut(frame(length=320), 3)
        elif place == "egress":
            case.send(frame(length=960))
        else:
            case.stream_op(S_IDLE, 60)
        case.core_reset(note=place)
        case.send(traffic.one_beat())
        for _ in range(5):
            case.send(frame())
        case.apb_after_stream()
        case.check_counters()
        reinit()
        case.stream_after_apb()
        busy(20)

    # The sweep pointer returns to entry 0 with rst_n, and no state operation
    # may write that entry as the reset ends. Another entry of its bank is
    # the last one read before the reset.
    marker = State(last=0x5EED0A11, count=0x3C, last_valid=1)
    assert not {0, 5} & set(flow.index for flow in flows)
    case.apb_after_stream()
    case.table_write(TABLE_STATE, 0, marker)
    case.table_write(TABLE_STATE, 5, State(last=0x0BADF00D, count=0x11, open=1))
    case.table_check(TABLE_STATE, 5)
    case.stream_after_apb()

    # APB accesses that reach the core in reset
    case.apb_after_stream()
    case.race_mark()
    case.stream_op(S_IDLE, 20)
    case.core_reset(length=200, note="long")
    case.apb_op(A_WAIT_RESET)
    case.write(REG_TABLE_CMD, table_cmd(TABLE_POLICY, test.index, True), expect_error=True,
               update=False, race=True, comment="in reset")
    case.read(REG_STAGE[0], alternatives=[Alternative(0, 0)], expect_error=True, race=True,
              comment="in reset")
    case.apb_after_stream()
    case.sweep_read(0, from_reset=True, comment="sweep restarted by rst_n")
    case.table_check(TABLE_POLICY, test.index, comment="unchanged by the access in reset")

    # The sweep's first operation after rst_n pins both ticks of the kept
    # word at NOW 0, and its next visit of entry 0 comes after this read
    case.model.visit(0, 0, now_rel=False)
    case.table_check(TABLE_STATE, 0, comment="kept through rst_n")
    reinit()
    case.stream_after_apb()

    # presetn alone in every cycle of an APB transfer, with traffic
    busy(10)
    case.race_mark()
    for delay in range(9):
        baseline, fresh = 100 + delay, 500 + delay
        case.write(REG_AGE_TIMEOUT, baseline, race=True)
        case.write(REG_AGE_TIMEOUT, fresh, inject=(INJECT_APB, delay), update=False, race=True,
                   comment="presetn after %d cycles" % delay)
        case.read(REG_AGE_TIMEOUT, alternatives=[Alternative(baseline), Alternative(fresh)], race=True,
                  comment="first access after presetn")
    for delay in range(0, 9, 2):
        old, new = 0x1000 + delay, 0x2000 + delay
        case.stage([old, 0], race=True)
        case.write(REG_TABLE_CMD, table_cmd(TABLE_POLICY, test.index, True), race=True)
        case.write(REG_STAGE[0], new, race=True)
        case.write(REG_TABLE_CMD, table_cmd(TABLE_POLICY, test.index, True), update=False,
                   inject=(INJECT_APB, delay), race=True, comment="presetn after %d cycles" % delay)
        case.table_check(TABLE_POLICY, test.index, race=True,
                         alternatives=[(old, 0, False), (new, 0, False)])
    case.model.age_timeout = None
    busy(300, race=True)
    case.apb_after_stream()
    case.write(REG_AGE_TIMEOUT, 1023)

    # rst_n in every cycle of an APB write and read, stream idle
    for delay in range(64):
        old, new = 0x3000 + delay, 0x4000 + delay
        group = case.new_group()
        case.stage([old, 0])
        case.write(REG_TABLE_CMD, table_cmd(TABLE_POLICY, test.index, True))
        case.write(REG_STAGE[0], new)
        case.write(REG_TABLE_CMD, table_cmd(TABLE_POLICY, test.index, True), update=False,
                   inject=(INJECT_CORE, delay), resolve=group, comment="rst_n after %d cycles" % delay)
        case.reset_core_model()
        # Performed after the reset, the write copies the cleared staging
        case.table_check(TABLE_POLICY, test.index,
                         alternatives=[(new, group, False), (0, group, False), (old, group, True)])
    for delay in range(64):
        value = 0x5000 + delay
        group = case.new_group()
        case.write(REG_HASH_SEED, value)
        case.read(REG_HASH_SEED, alternatives=[Alternative(value), Alternative(0)], inject=(INJECT_CORE, delay),
                  resolve=group, comment="rst_n after %d cycles" % delay)
        case.reset_core_model()
        if delay % 8 == 7:
            case.read(REG_HASH_SEED, 0)
    case.table_write(TABLE_POLICY, test.index, test.policy.word())
    reinit()
    case.stream_after_apb()

    # Both resets together at a random moment of traffic and APB reads
    for _ in range(3):
        busy(10)
        case.race_mark()
        case.stream_op(S_RANDOM_RESET, 40 | (400 << 16))
        for _ in range(40):
            case.read(REG_ID, race=True)
        busy(200)
        case.stream_op(S_RESYNC)
        case.apb_op(A_RESYNC)
        case.reset_core_model()
        case.stream_ahead = False
        case.check_counters()
        reinit()
        case.stream_after_apb()
        busy(40)

    case.apb_after_stream()
    case.check_counters()
    case.table_check(TABLE_POLICY, test.index, comment="test entry")

    # With test_mode high and scan_en low the resets bypass their
    # synchronizers and the block works on
    case.test_mode(1)
    case.read(REG_ID)
    case.read(REG_CTRL)
    case.table_check(TABLE_POLICY, test.index)
    case.write(REG_HASH_SEED, 0x3C3C3)
    case.read(REG_HASH_SEED)
    case.write(REG_HASH_SEED, tables.seed)
    case.test_mode(0)
    case.read(REG_HASH_SEED)

    reset_edge_updates(case, rng, traffic, profiles, tables, reinit)
    return case


# Two-beat frames back to back: the second one's last beat transfers at edge
# 3, and each takes its state slot at edge 8 after its first beat and writes
# back two edges later. rst_n falls a quarter cycle after the stream reaches
# a reset record, and the core enters reset at the third edge after that.
PAIR_LAST_EDGE   = 3
PAIR_SLOT_EDGE   = 8
WRITE_BACK_EDGES = 2
RESET_EDGES      = 3
RESET_EDGE_TICK  = 4


def reset_edge_updates(case, rng, traffic, profiles, tables, reinit):
    """A frame on entry 0 whose state write-back falls on the edge at which
    the core enters reset leaves the entry unchanged, and one written back
    an edge earlier is kept. In the lost case the sweep visits entry 0 in
    the slot after the frame and a second frame on it takes the next slot,
    so that the update stage and the bypass hold entry 0 alone as the reset
    ends. The lost case is repeated on an entry of every other state bank,
    because a read or an unjudged frame writes back nothing that a read can
    tell from the stored word, so this edge alone shows a bank written
    outside its operations."""
    policy = plain_policy(0x3E, conn=1, opener=1, fresh=1)
    policy.profile = 0
    stored = State(last=0x100, count=7, last_valid=1)
    used = set(flow.index for flow in tables.flows)
    banks = [min(set(range(128 * bank + 64, 128 * bank + 128)) - used) for bank in range(1, 8)]

    # The sweep visits entry 0 in cycle 0 of tick 0 and steps in every free
    # cycle. A beat placed at cycle o of tick t transfers at the end of the
    # next cycle, so the first frame's slot is cycle 850 t + o + 9, which
    # must be a whole number of sweeps.
    offset = -(TICK_CYCLES * RESET_EDGE_TICK + 1 + PAIR_SLOT_EDGE) % ENTRIES
    assert offset + PAIR_SLOT_EDGE + WRITE_BACK_EDGES < TICK_CYCLES

    fields = entry_zero = None
    for index, kept in [(0, True), (0, False)] + [(index, False) for index in banks]:
        if fields is None or index:
            fields, key, bucket = same_index_key(traffic, rng, profiles, tables, index)
            entry_zero = entry_zero or fields
            if case.model.disp[bucket // 4] is None:
                case.table_write(TABLE_DISP, bucket // 4, tables.displacement_words()[bucket // 4])
            case.table_write(TABLE_KEY, index, key)
            case.table_write(TABLE_POLICY, index, policy.word())
        case.table_write(TABLE_STATE, index, stored)
        case.stream_after_apb()
        case.core_reset(note="to restart the sweep and the ticks")
        case.apb_after_stream()
        case.tick_base(0)
        reinit()
        case.stream_after_apb()

        # Pair and the reset. On another entry the second frame goes to entry
        # 0, because its slot in the reset would read the old word and, with
        # the bank written outside its operations, write it over the first
        # frame's update.
        first = traffic.ipv4(fields, sequence=0x200)
        second = traffic.ipv4(entry_zero, sequence=0x300)
        write_back = PAIR_SLOT_EDGE + WRITE_BACK_EDGES
        reset_edge = write_back + (1 if kept else 0)
        place = "before the reset" if kept else "as the core enters reset"
        case.stream_at(RESET_EDGE_TICK, offset)
        case.beats(first, comment="written back " + place)
        case.beats(second, comment="lost in the reset")
        case.stream_op(S_IDLE, reset_edge - RESET_EDGES - PAIR_LAST_EDGE)
        trial = case.model.copy()
        assert trial.judge(first, RESET_EDGE_TICK).code == PASS
        if kept:
            case.model.state[index] = trial.state[index]
        case.core_reset(note="entered at edge %d of the pair" % reset_edge)

        # Entry 0 after the first sweep visit, at NOW 0. Another entry reads
        # the same whether the sweep has visited it or not.
        if index == 0:
            case.model.visit(0, 0, now_rel=False)
        case.apb_after_stream()
        case.table_check(TABLE_STATE, index, now=0, now_rel=False,
                         comment="frame update %s on entry %d" % ("kept" if kept else "lost", index))

    case.timed = False
    case.now = None


# ============================================================================
# kept_state
# ============================================================================

KEPT_ETHERTYPE = 0x9C00
KEPT_TIMEOUT   = 10
KEPT_MARK      = 60
KEPT_TICK      = 4
KEPT_OFFSET    = 100
PRESET_NOW     = (20, 200)
HELD_PRESCALE  = 0xFFFF
DISABLED_AT    = 570
ENABLE_AT      = 600
FRAMES_AT      = 750
RAW_READ_AT    = 790
SWEEP_SLACK    = 64
WRITTEN_TICK   = 3
READ_BACK_TICK = 2


def kept_profiles():
    """Profile 0 alone, with two key bytes and a freshness byte behind the
    EtherType, so that every window size holds them."""
    selectors = [(14, 0, 0xFF), (15, 0, 0xFF)] + [(0, 0, 0)] * 17 + [(16, 0, 0xFF)]
    return [Profile(KEPT_ETHERTYPE, 1, selectors)] + [Profile() for _ in range(7)]


def kept_frame(traffic, key, fresh=0):
    frame = traffic.body(64)
    traffic.header(frame, KEPT_ETHERTYPE, None)
    frame[14:16] = key.to_bytes(2, "little")
    frame[16] = fresh
    return traffic.finish(frame)


def placed_tables(flows, rng):
    """Tables with every flow at the entry that its index names. Each flow
    takes a bucket of its own, whose displacement moves its base there."""
    for _ in range(1000):
        seed = rng.getrandbits(20)
        hashed = [hash_key(flow.key, seed) for flow in flows]
        if len(set(bucket for bucket, _ in hashed)) < len(flows):
            continue
        displacements = [0] * ENTRIES
        for flow, (bucket, base) in zip(flows, hashed):
            flow.bucket = bucket
            displacements[bucket] = base ^ flow.index
        return Tables(seed, displacements, flows)
    raise RuntimeError("no seed gives every flow a bucket of its own")


def performed_by(mark, accesses):
    """Latest core cycle, at the fastest core clock, by which the last of
    the given number of accesses after an APB tick mark is performed. The
    first one starts within a pclk period of the mark, and each is performed
    two pclk periods after its start, with up to eight core cycles for the
    handshake and a state slot."""
    per_pclk = PCLK_NS / min(CORE_PERIODS_NS)
    return mark + math.ceil((MARK_PCLK + ACCESS_PCLK * (accesses - 1) + 2) * per_pclk) + 8


def first_visit(index):
    """Earliest core cycle of an entry's first visit after a core reset: the
    sweep starts at entry 0 in cycle 0 of tick 0 and steps once a cycle at
    most."""
    return mark_cycle(0, index)


def frame_slot(mark, position):
    """State slot of the frame at the given position of a burst of two-beat
    frames from a stream tick point."""
    return mark + 1 + PAIR_SLOT_EDGE + 2 * position


def now_past_twenty(case):
    """The two prescale writes take effect 16 pclk periods apart within four
    core cycles, so NOW moves on by 33 to 42 ticks at a tick every four
    cycles. With what passed before, it lies within PRESET_NOW until the
    next core reset."""
    prescale = case.model.prescale
    case.write(REG_TIME_PRESCALE, 3)
    case.apb_op(A_IDLE, data=10)
    case.write(REG_TIME_PRESCALE, prescale)


def send_between(case, frame, low, high):
    """Frame whose NOW is known to lie from low to high ticks, in the
    block's own count. The model judges it at both, which must agree."""
    late = case.model.copy()
    late_verdict = late.judge(frame, high)
    verdict = case.send(frame, now=low, now_rel=False)
    assert (verdict.code, verdict.tuser) == (late_verdict.code, late_verdict.tuser), verdict
    assert late.state[verdict.index].word() == case.model.state[verdict.index].word()
    return verdict


def restart(case, note):
    """rst_n once the stream has drained, with the tick base at its end."""
    case.stream_op(S_DRAIN)
    case.core_reset(note=note)
    case.apb_after_stream()
    case.tick_base(0)


def sweep_model(case, now):
    for index, state in enumerate(case.model.state):
        if state is not None:
            case.model.visit(index, now)


def group_states(taken):
    """A state word in every group of 16 kept flags, at a low index nibble
    that steps by 7 from one group to the next, so that each nibble comes up
    in four groups. Both ticks lie 1 to 570 ticks before tick 0, behind NOW
    when they are written and still recent at NOW 0 after a core reset."""
    states = {}
    for group in range(ENTRIES // 16):
        index = 16 * group + (7 * group + 8) % 16
        assert index not in taken, index
        states[index] = State(last=0x6E000000 | index, count=group, last_valid=group & 1,
                              wstart=-1 - 8 * group, seen=-3 - 9 * group)
    return states


def kept_state():
    """State words kept across a core reset: their ticks count as 1,024
    ticks old at their first write-back, and reads return them as NOW -
    1024."""
    case = Case("kept_state")
    rng = random.Random(1111)
    traffic = Traffic(rng)
    profiles = kept_profiles()

    # The first two resets keep window_one, connection and window_zero,
    # which the sweep first visits late in its first pass, once NOW may have
    # come up to their ticks again. The third keeps raw, pair, replay and
    # adjacent, which a frame or read reaches before the sweep, and a word in
    # every group of kept flags, and written is written again after it.
    # Written and the word of group 56 are the first entries of their groups,
    # which the sweep reaches before the rest of the group. The APB write on
    # written must clear its own flag, and the frame on replay, in group 56,
    # must leave the flag of that word set. Further resets check reads of
    # kept words in each state bank and writes of the first entries of more
    # groups, before the sweep reaches them.
    specs = (("window_one",  1005, plain_policy(0xA1, police=1, rate=2, window=500)),
             ("connection",  974,  plain_policy(0xB1, conn=1)),
             ("window_zero", 932,  plain_policy(0xC1, police=1, rate=2, window=500)),
             ("raw",         1000, plain_policy(0xD1)),
             ("pair",        940,  plain_policy(0xD2, police=1, rate=1)),
             ("replay",      900,  plain_policy(0xD3, police=1, rate=1, fresh=1)),
             ("written",     672,  plain_policy(0xD4, conn=1, police=1, rate=2, window=500)),
             ("adjacent",    880,  plain_policy(0xD5, conn=1)),
             ("review",      1020, plain_policy(0xD6, police=1, rate=1, window=500, fresh=1)))
    keys = rng.sample(range(1 << 16), len(specs))
    flows = []
    for (name, index, policy), key in zip(specs, keys):
        flow = Flow(name, key, policy, State())
        flow.index = index
        flows.append(flow)
    tables = placed_tables(flows, rng)
    entry = {flow.name: flow for flow in flows}

    # A key of no flow that lands on the entry of raw
    raw = entry["raw"]
    for miss_key in rng.sample(range(1 << 16), 1 << 16):
        bucket, base = hash_key(miss_key, tables.seed)
        if miss_key not in keys and base ^ tables.displacements[bucket] == raw.index:
            break
    else:
        raise RuntimeError("no key lands on entry %d" % raw.index)

    # Close whatever the state table holds before the run
    case.write(REG_AGE_TIMEOUT, 0)
    case.write(REG_CTRL, CTRL_AGE_ENABLE)
    case.apb_op(A_IDLE, data=150)
    case.write(REG_CTRL, 0)
    case.write(REG_AGED, 0)
    program_profiles(case, profiles)
    load_tables(case, tables, [kept_frame(traffic, miss_key)], states=False)

    # ------------------------------------------------------------------------
    # First two resets, with and without monitor
    # ------------------------------------------------------------------------

    trio = [entry[name] for name in ("window_one", "connection", "window_zero")]
    for ctrl in (CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE, CTRL_ENABLE | CTRL_AGE_ENABLE):

        # Aging stays off before the reset, so that the connection is open
        # when it comes
        case.write(REG_AGE_TIMEOUT, KEPT_TIMEOUT)
        case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
        now_past_twenty(case)
        trio[0].state = State(count=2, wstart=1, seen=1)
        trio[1].state = State(open=1, wstart=1, seen=1)
        trio[2].state = State(count=2)
        load_states(case, trio)
        case.stream_after_apb()
        verdict = send_between(case, kept_frame(traffic, trio[0].key), *PRESET_NOW)
        assert verdict.code == RATE, verdict
        restart(case, "with the three words kept")

        # Registers again. The sweep must visit the connection first with
        # AGE_ENABLE set, and all three before the frames.
        case.apb_at(0, KEPT_MARK)
        first = len(case.apb)
        program_profiles(case, profiles)
        case.write(REG_HASH_SEED, tables.seed)
        case.write(REG_AGE_TIMEOUT, KEPT_TIMEOUT)
        case.write(REG_CTRL, ctrl)
        enabled = performed_by(mark_cycle(0, KEPT_MARK), len(case.apb) - first)
        assert first_visit(trio[1].index) > enabled
        assert mark_cycle(KEPT_TICK, KEPT_OFFSET) >= max(3000, enabled + 2100)

        # Both windows expired and the connection closed
        case.stream_at(KEPT_TICK, KEPT_OFFSET)
        sweep_model(case, KEPT_TICK)
        codes = [case.send(kept_frame(traffic, flow.key), note=flow.name).code for flow in trio]
        assert codes == [PASS, CLOSED, PASS], codes

        # The connection's ticks follow the NOW of its last visit, at most
        # two ticks before that of the frames
        case.apb_after_stream()
        state = case.model.state[trio[1].index]
        case.table_check(TABLE_STATE, trio[1].index,
                         alternatives=pinned_states(state, range(KEPT_TICK - 2, KEPT_TICK + 1)),
                         comment="connection closed by the sweep")
        for flow in (trio[0], trio[2]):
            case.table_check(TABLE_STATE, flow.index, comment="window of %s rolled" % flow.name)
        case.check_counters()
        case.timed = False
        case.now = None

    # ------------------------------------------------------------------------
    # Third reset: frames and reads before the sweep
    # ------------------------------------------------------------------------

    # Aging off again up to the reset
    pair, replay, written, adjacent = (entry[name] for name in ("pair", "replay", "written", "adjacent"))
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)
    raw.state = State(last=0x0BADC0DE, count=3)
    pair.state = State(count=1)
    replay.state = State(last=0x40, last_valid=1, count=1)
    adjacent.state = State(open=1, count=5)
    load_states(case, [raw, pair, replay, adjacent])

    # One word in each flag group
    spread = group_states([flow.index for flow in flows])
    for index, state in spread.items():
        case.table_write(TABLE_STATE, index, state, comment="group %d" % (index // 16))
    case.stream_after_apb()
    restart(case, "with raw, pair, replay, adjacent and a word in each group kept")
    sent = case.frames

    # NOW is held at 0 by the longest prescale, so that every pinned tick
    # reads 1,024. The state write must come before the sweep visits entry
    # written.
    mark = mark_cycle(0, KEPT_MARK)
    case.apb_at(0, KEPT_MARK)
    first = len(case.apb)
    case.write(REG_TIME_PRESCALE, HELD_PRESCALE)
    written.state = State(open=1, count=2, wstart=0, wstart_rel=True, seen=0, seen_rel=True)
    case.table_write(TABLE_STATE, written.index, written.state, comment="written after the reset")
    assert performed_by(mark, len(case.apb) - first) < first_visit(written.index)
    program_profiles(case, profiles)
    case.write(REG_HASH_SEED, tables.seed)

    # A frame while disabled and a miss leave raw kept
    case.stream_at(0, DISABLED_AT)
    assert case.send(kept_frame(traffic, raw.key), now=0, note="raw").code == DISABLED
    assert frame_slot(mark_cycle(0, DISABLED_AT), 0) < mark_cycle(0, ENABLE_AT)
    case.apb_at(0, ENABLE_AT)
    first = len(case.apb)
    case.write(REG_AGE_TIMEOUT, KEPT_TIMEOUT)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR | CTRL_AGE_ENABLE)
    enabled = performed_by(mark_cycle(0, ENABLE_AT), len(case.apb) - first)

    # The replayed value drops its frame after the window rolls, which
    # leaves SEEN pinned. The second frame of the pair takes its state from
    # the bypass and is dropped on the count that the first one renewed.
    burst = [(kept_frame(traffic, miss_key), MISS, "miss on raw"),
             (kept_frame(traffic, replay.key, fresh=0x40), REPLAY, "replay"),
             (kept_frame(traffic, pair.key), PASS, "pair"),
             (kept_frame(traffic, pair.key), RATE, "pair")]
    case.stream_at(0, FRAMES_AT)
    for frame, code, note in burst:
        assert case.send(frame, now=0, note=note).code == code
    last_slot = frame_slot(mark_cycle(0, FRAMES_AT), len(burst) - 1)
    assert last_slot < min(first_visit(replay.index), first_visit(pair.index))
    assert last_slot < mark_cycle(0, RAW_READ_AT)

    # LAST and COUNT as stored, ticks as the pinned ones of NOW 0
    case.apb_at(0, RAW_READ_AT)
    case.table_check(TABLE_STATE, raw.index, now=0, comment="kept word in its read view")
    assert performed_by(mark_cycle(0, RAW_READ_AT), 1) < first_visit(raw.index)

    # A frame in the slot just before the sweep visits its kept entry. The
    # visit still reads the flag as set but takes the word from the bypass,
    # so it must find the connection active. Every frame and state access
    # since the reset has taken one step from the sweep, which visits entry
    # 0 in cycle 0 of tick 0.
    taken = case.frames - sent + 2
    offset = adjacent.index + taken - 1 - PAIR_SLOT_EDGE
    assert performed_by(mark_cycle(0, RAW_READ_AT), 1) < frame_slot(mark_cycle(0, offset), 0)
    case.stream_at(0, offset)
    assert case.send(kept_frame(traffic, adjacent.key), now=0, note="adjacent").code == PASS

    # The frame on written follows a visit with AGE_ENABLE set
    sweep_model(case, 0)
    assert enabled < first_visit(written.index + ENTRIES)
    assert first_visit(written.index + ENTRIES + SWEEP_SLACK) < mark_cycle(WRITTEN_TICK, 0)
    case.stream_at(WRITTEN_TICK, 0)
    assert case.send(kept_frame(traffic, written.key), now=0, note="written").code == RATE

    case.apb_after_stream()
    for flow in (raw, replay, pair, written, adjacent):
        case.table_check(TABLE_STATE, flow.index, comment="state of " + flow.name)

    # Both ticks of every group's word pinned at its first visit
    for index, state in spread.items():
        pinned = case.model.state[index]
        assert (pinned.wstart, pinned.seen) == (-TICK_HALF, -TICK_HALF)
        assert TICK_HALF not in (state.wstart & 0x7FF, state.seen & 0x7FF)
        case.table_check(TABLE_STATE, index, comment="group %d pinned" % (index // 16))
    case.read(REG_TIME_NOW, 0, comment="NOW held")
    case.check_counters()
    case.timed = False
    case.now = None

    # ------------------------------------------------------------------------
    # Further resets: kept words read twice before the sweep
    # ------------------------------------------------------------------------

    # A read writes nothing back, so a second read must still return the
    # kept word's view. Each read pair goes to the last free entry of the
    # next state bank that the sweep reaches after it, and the banks left
    # over take another reset. Bank 0 is swept before any pair can end.
    taken = set(flow.index for flow in flows) | set(spread)
    mark = mark_cycle(0, KEPT_MARK)
    banks = range(ENTRIES // 128)
    while True:
        twice = {}
        for bank in banks:
            index = max(set(range(128 * bank, 128 * bank + 128)) - taken)
            if performed_by(mark, 3 * len(twice) + 2) < first_visit(index):
                twice[index] = State(last=0x7E000000 | index, count=bank, wstart=0, seen=0)
        if not twice:
            break
        banks = [bank for bank in banks if bank not in [index // 128 for index in twice]]

        for index, state in twice.items():
            case.table_write(TABLE_STATE, index, state, comment="bank %d" % (index // 128))
        case.stream_after_apb()
        restart(case, "with words kept in banks " + ", ".join(str(index // 128) for index in twice))

        case.apb_at(0, KEPT_MARK)
        first = len(case.apb)
        for index in twice:
            case.write(REG_TABLE_CMD, table_cmd(TABLE_STATE, index, False), comment="first read")
            late = performed_by(mark, len(case.apb) - first + 1)
            case.table_check(TABLE_STATE, index, halves=(1,), now=[0, 1] if late >= TICK_CYCLES else 0,
                             comment="bank %d read again" % (index // 128))
            assert late < first_visit(index)
        sweep_model(case, None)
        case.stream_after_apb()
    assert banks == [0], banks

    # ------------------------------------------------------------------------
    # Last reset: first entries of groups written before the sweep
    # ------------------------------------------------------------------------

    # Each write goes to the first entry of the lowest group that the sweep
    # reaches after it. Its own write-back must clear its flag, so the sweep
    # leaves the recent ticks alone.
    restart(case, "before the first entries are written")
    case.apb_at(0, KEPT_MARK)
    first = len(case.apb)
    opened = State(open=1, count=7, wstart=0, wstart_rel=True, seen=0, seen_rel=True)
    firsts = []
    for group in range(ENTRIES // 16):
        staging = 0 if firsts else 1
        if performed_by(mark, len(case.apb) - first + staging + 1) < first_visit(16 * group):
            case.table_write(TABLE_STATE, 16 * group, opened, comment="first entry of group %d" % group)
            assert performed_by(mark, len(case.apb) - first) < first_visit(16 * group)
            firsts.append(16 * group)

    case.apb_at(READ_BACK_TICK, 0)
    assert first_visit(firsts[-1]) + SWEEP_SLACK < mark_cycle(READ_BACK_TICK, 0)
    sweep_model(case, None)
    for index in firsts:
        case.table_check(TABLE_STATE, index, comment="group %d not pinned" % (index // 16))
    case.stream_after_apb()

    # ------------------------------------------------------------------------
    # Kept word read, LAST_VALID cleared and written back
    # ------------------------------------------------------------------------

    # A policed flow whose window holds its one frame at tick 0 of the block's
    # own count. Software writes back the read view, so the window of its
    # next frame rolls. The word as stored would have kept the window
    # current and dropped that frame on the rate.
    review = entry["review"]
    review.state = State(last=0x5A, last_valid=1, count=1)
    load_states(case, [review])
    case.stream_after_apb()
    restart(case, "with review kept")
    case.apb_at(0, KEPT_MARK)
    first = len(case.apb)
    case.write(REG_TIME_PRESCALE, HELD_PRESCALE)
    case.table_check(TABLE_STATE, review.index, now=0, comment="review in its read view")
    cleared = case.model.state[review.index].view(0, True)
    cleared.last_valid = 0
    case.table_write(TABLE_STATE, review.index, cleared, comment="review written back")
    assert performed_by(mark, len(case.apb) - first) < first_visit(review.index)
    program_profiles(case, profiles)
    case.write(REG_HASH_SEED, tables.seed)
    case.write(REG_CTRL, CTRL_ENABLE | CTRL_MONITOR)

    stored = case.model.copy()
    stored.state[review.index] = State(last=0x5A, count=1, wstart=0, seen=0, wstart_rel=True, seen_rel=True)
    assert stored.judge(kept_frame(traffic, review.key, fresh=0x5A), 0, True).code == RATE
    sweep_model(case, 0)
    case.stream_after_apb()
    case.stream_at(WRITTEN_TICK, 0)
    assert case.send(kept_frame(traffic, review.key, fresh=0x5A), now=0, note="review").code == PASS
    case.apb_after_stream()
    case.table_check(TABLE_STATE, review.index, comment="state of review")
    case.check_counters()
    case.timed = False
    return case


# ============================================================================
# Main
# ============================================================================

RUNS = {
    "workload": workload,
    "mixed": mixed,
    "stalls": stalls,
    "gaps": gaps,
    "short": short,
    "walk": walk,
    "aging": aging,
    "apb_traffic": apb_traffic,
    "resets": resets,
    "mixed_b": mixed_b,
    "gaps_b": gaps_b,
    "kept_state": kept_state,
}


def schedule_misses(case):
    """Points that the APB program could reach late at a core period of the
    releases, by the access lengths of the schedule check."""
    misses = []
    for period in CORE_PERIODS_NS:
        for kind, tick, offset, spare in replay_schedule(case.schedule, period):
            if spare is not None and spare < 0:
                misses.append("%s tick %d + %d at %.3f ns: %d cycles short" % (kind, tick, offset, period, -spare))
    return misses


def print_schedule(case):
    rows = [replay_schedule(case.schedule, period) for period in CORE_PERIODS_NS]
    if not rows[0]:
        return
    print("run %s: core cycles to spare, at each core period, before each tick mark" % case.name)
    print("of the APB program and each stream tick point after APB writes")
    print("  %-18s %s" % ("point", "  ".join("%9.3f ns" % period for period in CORE_PERIODS_NS)))
    for points in zip(*rows):
        kind, tick, offset = points[0][:3]
        print("  %-18s %s" % ("%s %d + %d" % (kind, tick, offset),
                              "  ".join("%12s" % ("after wait" if point[3] is None else point[3])
                                        for point in points)))


def generate(folder, names, schedule=False):
    for name in names:
        case = RUNS[name]()
        case.finish()
        if schedule:
            print_schedule(case)
        misses = schedule_misses(case)
        if misses:
            raise RuntimeError("run %s: tick marks reached late: %s" % (name, "; ".join(misses)))
        case.write_files(os.path.join(folder, name))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench inputs of every run.")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and compare")
    parser.add_argument("--schedule", action="store_true",
                        help="print the core cycles to spare before each tick mark")
    parser.add_argument("runs", nargs="*", help="runs to write (default all)")
    arguments = parser.parse_args()
    names = arguments.runs or list(RUNS)

    if not arguments.check:
        generate(CASES, names, arguments.schedule)
        return 0

    with tempfile.TemporaryDirectory() as folder:
        generate(folder, names, arguments.schedule)
        differ = []
        for name in names:
            for file in ("ingress.hex", "apb.hex", "egress.hex", "counts.txt"):
                fresh = os.path.join(folder, name, file)
                kept = os.path.join(CASES, name, file)
                if not os.path.exists(kept) or not filecmp.cmp(fresh, kept, shallow=False):
                    differ.append(os.path.join(name, file))
    if differ:
        print("out of date: " + ", ".join(differ))
        return 1
    print("%d runs up to date" % len(names))
    return 0


if __name__ == "__main__":
    sys.exit(main())
