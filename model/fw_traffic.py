# ----------------------------------------------------------------------------
# fw_traffic.py  frames, profiles and table set-up for test cases
# ----------------------------------------------------------------------------

from fw_case import S_STRICT_READY
from fw_compiler import Flow, compile_tables
from fw_model import (CTRL_ENABLE, PARSE_WINDOW_BYTES, REG_CTRL, REG_HASH_SEED,
                      TABLE_DISP, TABLE_KEY, TABLE_POLICY, TABLE_STATE, Frame,
                      Policy, Profile, State, hash_key, parse, reg_match,
                      reg_sel)

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_IPV6 = 0x86DD
ETHERTYPE_AVTP = 0x22F0
ETHERTYPE_LOCAL = 0x88B5
ETHERTYPE_LOCAL_B = 0x88B6
ETHERTYPE_PARKED = 0x9000
ETHERTYPE_VLAN = 0x8100

# ============================================================================
# Profiles
# ============================================================================

def ipv4_selectors():
    """Addresses, protocol, ports and DSCP behind the EtherType, which move
    with a tag, and the group bit of the destination MAC, which does not."""
    selectors = [(26 + i, 1, 0xFF) for i in range(4)]
    selectors += [(30 + i, 1, 0xFF) for i in range(4)]
    selectors += [(23, 1, 0xFF), (34, 1, 0xFF), (35, 1, 0xFF), (36, 1, 0xFF),
                  (37, 1, 0xFF), (15, 1, 0xFC), (0, 0, 0x01), (200, 1, 0xFF)]
    selectors += [(38 + i, 1, 0xFF) for i in range(4)]
    return selectors


def avtp_selectors():
    selectors = [(14, 1, 0x7F)]
    selectors += [(18 + i, 1, 0xFF) for i in range(8)]
    selectors += [(i, 0, 0xFF) for i in range(6)]
    selectors += [(17, 1, 0x01)]
    selectors += [(26 + i, 1, 0xFF) for i in range(4)]
    return selectors


def tail_selectors():
    """Bytes at the end of the window: a tag moves the last four past it."""
    end = PARSE_WINDOW_BYTES
    selectors = [(end - 16 + i, 1, 0xFF) for i in range(8)]
    selectors += [(end - 8 + i, 0, 0xFF) for i in range(4)]
    selectors += [(end - 4 + i, 1, 0xFF) for i in range(4)]
    selectors += [(end - 28 + i, 1, 0xFF) for i in range(4)]
    return selectors


def ipv6_selectors():
    return [(22 + i, 1, 0xFF) for i in range(16)]


def double_tag_selectors():
    return [(14, 0, 0x0F), (15, 0, 0xFF), (14, 1, 0x0F), (15, 1, 0xFF),
            (20, 1, 0xFF), (21, 1, 0xFF), (30, 1, 0xFF), (31, 1, 0xFF)]


def standard_profiles():
    profiles = [Profile() for _ in range(8)]
    profiles[0] = Profile(ETHERTYPE_IPV4, 1, ipv4_selectors())
    profiles[1] = Profile(ETHERTYPE_AVTP, 1, avtp_selectors())
    profiles[2] = Profile(ETHERTYPE_LOCAL, 1, tail_selectors())
    profiles[3] = Profile(ETHERTYPE_IPV6, 1, ipv6_selectors())
    profiles[4] = Profile(ETHERTYPE_LOCAL_B, 1, tail_selectors())
    profiles[5] = Profile(ETHERTYPE_PARKED, 0, ipv4_selectors())
    profiles[6] = Profile(ETHERTYPE_IPV4, 1, ipv4_selectors())
    profiles[7] = Profile(ETHERTYPE_VLAN, 1, double_tag_selectors())
    return profiles


# ============================================================================
# Frames
# ============================================================================

class Traffic:
    """Frame builder with its own random numbers. Every frame carries a
    serial number in TUSER so that egress frames are told apart."""

    def __init__(self, rng):
        self.rng = rng
        self.serial = 0

    def tuser(self):
        self.serial += 1
        return self.serial & 0x7FF

    def body(self, length):
        return bytearray(self.rng.randbytes(length))

    def header(self, frame, ethertype, vlan, source=1):
        frame[0:6] = bytes([0x02, 0x10, 0x00, 0x00, 0x00, 0x01])
        frame[6:12] = bytes([0x02, 0x20, 0x00, 0x00, source >> 8 & 0xFF, source & 0xFF])
        offset = 0
        if vlan is not None:
            frame[12:14] = ETHERTYPE_VLAN.to_bytes(2, "big")
            frame[14:16] = (vlan & 0xFFFF).to_bytes(2, "big")
            offset = 4
        frame[12 + offset:14 + offset] = ethertype.to_bytes(2, "big")
        return offset

    def finish(self, frame, tuser=None, tail=True):
        fill = self.rng.randbytes(32) if tail else None
        return Frame.from_bytes(bytes(frame), self.tuser() if tuser is None else tuser, fill)

    def ipv4(self, fields, length=64, vlan=None, sequence=0, tuser=None, group=False):
        source, destination, protocol, sport, dport, dscp = fields
        frame = self.body(length)
        offset = self.header(frame, ETHERTYPE_IPV4, vlan)
        if group:
            frame[0] |= 0x01
        frame[14 + offset] = 0x45
        frame[15 + offset] = (dscp << 2) | self.rng.randrange(4)
        frame[23 + offset] = protocol
        frame[26 + offset:30 + offset] = source.to_bytes(4, "big")
        frame[30 + offset:34 + offset] = destination.to_bytes(4, "big")
        frame[34 + offset:36 + offset] = sport.to_bytes(2, "big")
        frame[36 + offset:38 + offset] = dport.to_bytes(2, "big")
        frame[38 + offset:42 + offset] = (sequence & 0xFFFFFFFF).to_bytes(4, "big")
        return self.finish(frame[:length], tuser)

    def avtp(self, stream, length=96, vlan=None, timestamp=0, tuser=None):
        frame = self.body(length)
        offset = self.header(frame, ETHERTYPE_AVTP, vlan)
        frame[0:6] = bytes([0x91, 0xE0, 0xF0, 0x00, 0xFE, stream & 0xFF])
        frame[14 + offset] = 0x02
        frame[17 + offset] = 0x01
        frame[18 + offset:26 + offset] = (0x0011223344550000 | stream).to_bytes(8, "big")
        frame[26 + offset:30 + offset] = (timestamp & 0xFFFFFFFF).to_bytes(4, "big")
        return self.finish(frame[:length], tuser)

    def local(self, tag_bytes, length=PARSE_WINDOW_BYTES + 32, vlan=None, counter=0,
              ethertype=ETHERTYPE_LOCAL, tuser=None):
        end = PARSE_WINDOW_BYTES
        frame = self.body(max(length, end))
        offset = self.header(frame, ethertype, vlan)
        frame[end - 28 + offset:end - 24 + offset] = (counter & 0xFFFFFFFF).to_bytes(4, "big")
        frame[end - 16:end] = tag_bytes
        return self.finish(frame[:length], tuser)

    def ipv6(self, source, length=96, vlan=None, tuser=None):
        frame = self.body(length)
        offset = self.header(frame, ETHERTYPE_IPV6, vlan)
        frame[14 + offset] = 0x60
        frame[22 + offset:38 + offset] = source.to_bytes(16, "big")
        return self.finish(frame[:length], tuser)

    def double_tagged(self, outer, inner, length=80, tuser=None):
        frame = self.body(length)
        self.header(frame, ETHERTYPE_VLAN, outer)
        frame[18:20] = (inner & 0xFFFF).to_bytes(2, "big")
        frame[20:22] = ETHERTYPE_IPV4.to_bytes(2, "big")
        return self.finish(frame[:length], tuser)

    def other(self, ethertype, length=64, vlan=None, tuser=None):
        frame = self.body(length)
        self.header(frame, ethertype, vlan)
        return self.finish(frame[:length], tuser)

    def one_beat(self, length=None, tuser=None):
        length = length or self.rng.randrange(1, 33)
        frame = self.body(length)
        if length >= 14:
            self.header(frame, ETHERTYPE_IPV4, None)
        return self.finish(frame[:length], tuser)


def ipv4_fields(rng):
    return (0x0A000000 | rng.getrandbits(16), 0xC0A80000 | rng.getrandbits(16),
            rng.choice((6, 17)), rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(6))


def flow_from_frame(name, frame, profiles, policy, state=None, profile=None):
    """Flow whose key is the one the frame selects. profile overrides the
    profile number written in the policy."""
    parsed, key, _ = parse(frame, profiles)
    assert parsed is not None, name
    policy.profile = parsed if profile is None else profile
    return Flow(name, key, policy, state or State())


def plain_policy(tag, **fields):
    fields.setdefault("window", 1023)
    return Policy(valid=1, tag=tag, **fields)


# ============================================================================
# Set-up through APB
# ============================================================================

def program_profiles(case, profiles):
    for number, profile in enumerate(profiles):
        if profile.match_word():
            case.write(reg_match(number), profile.match_word())
        for selector, value in enumerate(profile.selectors):
            word = Profile.selector_word(value)
            if word:
                case.write(reg_sel(number, selector), word)


def touched_words(case, tables, frames):
    """Displacement words that the flows and the given frames read."""
    words = set(flow.bucket // 4 for flow in tables.flows)
    for frame in frames:
        profile, key, _ = parse(frame, case.model.profiles)
        if profile is not None and len(frame.beats) > 1:
            words.add(hash_key(key, tables.seed)[0] // 4)
    return sorted(words)


def load_tables(case, tables, frames=(), states=True):
    """Seed, displacements, keys, policies and states, grouped by table so
    that the staging registers change as little as possible."""
    case.write(REG_HASH_SEED, tables.seed)
    words = tables.displacement_words()
    for word in touched_words(case, tables, frames):
        case.table_write(TABLE_DISP, word, words[word])
    for flow in tables.flows:
        case.table_write(TABLE_KEY, flow.index, flow.key)
    for flow in sorted(tables.flows, key=lambda flow: flow.policy.word()):
        case.table_write(TABLE_POLICY, flow.index, flow.policy.word())
    if states:
        load_states(case, tables.flows)


def load_states(case, flows):
    for flow in sorted(flows, key=lambda flow: flow.state.word()[0]):
        case.table_write(TABLE_STATE, flow.index, flow.state)


def standard_setup(case, profiles, flows, frames, ctrl=CTRL_ENABLE, seed=None,
                   strict=True):
    """Profiles and tables, then CTRL, then the stream may start."""
    tables = compile_tables(flows, first_seed=seed)
    program_profiles(case, profiles)
    load_tables(case, tables, frames)
    case.write(REG_CTRL, ctrl)
    case.stream_after_apb()
    if strict:
        case.stream_op(S_STRICT_READY, 1)
    return tables
