# ----------------------------------------------------------------------------
# fw_model.py  Vouzela-FW frame-level reference model
# ----------------------------------------------------------------------------

import copy

# ============================================================================
# Constants
# ============================================================================

PARSE_WINDOW_BYTES = 160
BEAT_BYTES         = 32
WINDOW_BEATS       = PARSE_WINDOW_BYTES // BEAT_BYTES
DELAY              = 14 + WINDOW_BEATS
ENTRIES            = 1024
TICK_CYCLES        = 850
TICK_HALF          = 1024

REG_ID             = 0x0000
REG_CTRL           = 0x0004
REG_HASH_SEED      = 0x000C
REG_TIME_PRESCALE  = 0x0010
REG_AGE_TIMEOUT    = 0x0014
REG_TIME_NOW       = 0x0018
REG_AGE_POINTER    = 0x001C
REG_TABLE_CMD      = 0x0020
REG_STAGE          = (0x0030, 0x0034, 0x0038, 0x003C)
REG_COUNT_BASE     = 0x0500
REG_AGED           = REG_COUNT_BASE + 0x20
ID_VALUE           = 0x56465701

CTRL_ENABLE        = 1
CTRL_MONITOR       = 2
CTRL_AGE_ENABLE    = 4

TABLE_DISP         = 0
TABLE_KEY          = 1
TABLE_POLICY       = 2
TABLE_STATE        = 3

PASS, NO_PROFILE, MISS, RATE, REPLAY, CLOSED, SHORT, DISABLED = range(8)
CODE_NAMES = ("PASS", "NO_PROFILE", "MISS", "RATE", "REPLAY", "CLOSED",
              "SHORT", "DISABLED")


def reg_match(profile):
    return 0x0100 + 0x80 * profile


def reg_sel(profile, selector):
    return 0x0104 + 0x80 * profile + 4 * selector


def reg_count(code):
    return REG_COUNT_BASE + 4 * code


def table_cmd(table, index, write):
    return (index & 0x3FF) | (table << 16) | (int(write) << 31)


# ============================================================================
# Hash
# ============================================================================

def rotl10(value, amount):
    amount %= 10
    value &= 0x3FF
    return ((value << amount) | (value >> (10 - amount))) & 0x3FF


def hash_key(key, seed):
    low = seed & 0x3FF
    high = (seed >> 10) & 0x3FF
    bucket = 0
    base = 0
    for i in range(13):
        chunk = (key >> (10 * i)) & 0x3FF
        bucket ^= rotl10((chunk + low) & 0x3FF, i % 10)
        base ^= rotl10((chunk + high) & 0x3FF, (3 * i + 5) % 10)
    return bucket, base


# ============================================================================
# Policy and state words
# ============================================================================

class Policy:
    FIELDS = (("profile", 0, 3), ("valid", 3, 1), ("police", 4, 1),
              ("fresh", 5, 1), ("conn", 6, 1), ("opener", 7, 1),
              ("tag", 8, 8), ("rate", 16, 8), ("window", 24, 10))

    def __init__(self, **fields):
        for name, _, _ in self.FIELDS:
            setattr(self, name, int(fields.pop(name, 0)))
        if fields:
            raise ValueError("unknown policy fields %s" % sorted(fields))

    def word(self):
        value = 0
        for name, low, width in self.FIELDS:
            field = getattr(self, name)
            assert 0 <= field < (1 << width), (name, field)
            value |= field << low
        return value

    @classmethod
    def from_word(cls, word):
        return cls(**{name: (word >> low) & ((1 << width) - 1)
                      for name, low, width in cls.FIELDS})


class State:
    """Flow-state word. WSTART and SEEN are ticks, counted from the run's
    tick base where the rel flags are set, and not wrapped, so that they
    may lie before the base. None is a tick the model does not know. A kept
    word is one that a core reset left in the table: an operation takes
    both its ticks as 1,024 ticks old, whatever NOW is, and an APB read
    returns them as NOW - 1024."""

    def __init__(self, last=0, count=0, wstart=0, seen=0, last_valid=0,
                 open=0, wstart_rel=False, seen_rel=False, kept=False):
        self.last = last
        self.count = count
        self.wstart = wstart
        self.seen = seen
        self.last_valid = last_valid
        self.open = open
        self.wstart_rel = wstart_rel
        self.seen_rel = seen_rel
        self.kept = kept

    def copy(self):
        return copy.copy(self)

    def age(self, field, now, now_rel):
        """Ticks since WSTART or SEEN as tick_difference counts them, and
        TICK_HALF for a kept word."""
        if self.kept:
            return TICK_HALF
        return tick_difference(now, getattr(self, field), now_rel, getattr(self, field + "_rel"))

    def pin(self, now, now_rel):
        """A kept word as its first write-back leaves it: both ticks at
        NOW - 1024, for the operation to overwrite those it writes."""
        for field in ("wstart", "seen"):
            setattr(self, field, None if now is None else now - TICK_HALF)
            setattr(self, field + "_rel", now_rel)
        self.kept = False

    def view(self, now, now_rel):
        """The word as an APB read in a slot at NOW returns it: a kept word
        with both ticks at NOW - 1024 and the other fields as stored."""
        seen = self.copy()
        if self.kept:
            seen.pin(now, now_rel)
        return seen

    def word(self):
        """Word with unknown ticks as zero, its mask of known bits, and the
        flags of the tick fields that are relative to the tick base."""
        value = (self.last & 0xFFFFFFFF) | (self.count << 32)
        value |= (self.last_valid << 62) | (self.open << 63)
        mask = (1 << 64) - 1
        for tick, low in ((self.wstart, 40), (self.seen, 51)):
            if tick is None:
                mask &= ~(0x7FF << low)
            else:
                value |= (tick & 0x7FF) << low
        return value, mask, (self.seen_rel, self.wstart_rel)

    @classmethod
    def from_word(cls, word, rel=False):
        return cls(last=word & 0xFFFFFFFF, count=(word >> 32) & 0xFF,
                   wstart=(word >> 40) & 0x7FF, seen=(word >> 51) & 0x7FF,
                   last_valid=(word >> 62) & 1, open=(word >> 63) & 1,
                   wstart_rel=rel, seen_rel=rel)


def tick_difference(now, then, now_rel, then_rel):
    """Ticks from then to now as an unbounded time base counts them, or None
    when the tick base would be needed. The block takes the difference modulo
    2048, and its sweep pins a field that is 1,024 or more ticks old, so both
    agree on every window and timeout."""
    if now is None or then is None or now_rel != then_rel:
        return None
    if now < then:
        raise ValueError("tick field %d ahead of NOW %d" % (then, now))
    return now - then


# ============================================================================
# Frames
# ============================================================================

class Frame:
    """Beats as (data, keep) with data an int of 256 bits, lane 0 lowest."""

    def __init__(self, beats, tuser):
        assert beats
        self.beats = beats
        self.tuser = tuser & 0x7FF

    @classmethod
    def from_bytes(cls, payload, tuser, tail_fill=None):
        """Frame of whole bytes. tail_fill gives the data of lanes past the
        end of the last beat, whose keep bits are clear."""
        beats = []
        for start in range(0, len(payload), BEAT_BYTES):
            chunk = payload[start:start + BEAT_BYTES]
            keep = (1 << len(chunk)) - 1
            data = int.from_bytes(bytes(chunk), "little")
            if len(chunk) < BEAT_BYTES and tail_fill is not None:
                filler = int.from_bytes(bytes(tail_fill[:BEAT_BYTES]), "little")
                data |= filler & ~((1 << (8 * len(chunk))) - 1) & ((1 << 256) - 1)
            beats.append((data, keep))
        return cls(beats, tuser)

    def window(self):
        window = bytearray(PARSE_WINDOW_BYTES)
        for position in range(PARSE_WINDOW_BYTES):
            beat = position // BEAT_BYTES
            lane = position % BEAT_BYTES
            if beat >= len(self.beats):
                break
            data, keep = self.beats[beat]
            if (keep >> lane) & 1:
                window[position] = (data >> (8 * lane)) & 0xFF
        return window


class Profile:
    def __init__(self, ethertype=0, valid=0, selectors=None):
        self.ethertype = ethertype
        self.valid = valid
        self.selectors = list(selectors or [])
        self.selectors += [(0, 0, 0)] * (20 - len(self.selectors))
        assert len(self.selectors) == 20

    def match_word(self):
        return (self.ethertype & 0xFFFF) | (self.valid << 16)

    @staticmethod
    def selector_word(selector):
        offset, tag_shift, mask = selector
        return (offset & 0xFF) | (tag_shift << 8) | ((mask & 0xFF) << 16)


def parse(frame, profiles):
    """Profile number (or None), key and freshness value of a frame."""
    window = frame.window()
    tagged = window[12] == 0x81 and window[13] == 0x00
    if tagged:
        ethertype = (window[16] << 8) | window[17]
    else:
        ethertype = (window[12] << 8) | window[13]
    chosen = None
    for number, profile in enumerate(profiles):
        if profile.valid and profile.ethertype == ethertype:
            chosen = number
            break
    if chosen is None:
        return None, 0, 0
    selected = []
    for offset, tag_shift, mask in profiles[chosen].selectors:
        position = offset + (4 if tag_shift and tagged else 0)
        byte = window[position] if position < PARSE_WINDOW_BYTES else 0
        selected.append(byte & mask)
    key = 0
    for number in range(16):
        key |= selected[number] << (8 * number)
    fresh = (selected[16] << 24) | (selected[17] << 16) | (selected[18] << 8) \
        | selected[19]
    return chosen, key, fresh


# ============================================================================
# Block model
# ============================================================================

class Verdict:
    def __init__(self, code, index=0, tag=0, forward=False, tuser=0):
        self.code = code
        self.index = index
        self.tag = tag
        self.forward = forward
        self.tuser = tuser

    def __repr__(self):
        return "Verdict(%s, index %d, tag %d%s)" % (
            CODE_NAMES[self.code], self.index, self.tag,
            ", forwarded" if self.forward else "")


class Model:
    """Registers, tables and counters as the block holds them. Table words
    that software has not written are None."""

    def __init__(self):
        self.disp = [None] * 256
        self.key = [None] * ENTRIES
        self.policy = [None] * ENTRIES
        self.state = [None] * ENTRIES
        self.reset_core()

    def reset_core(self):
        # The table keeps its words, flagged as kept
        for index, state in enumerate(self.state):
            if state is not None:
                self.state[index] = state.copy()
                self.state[index].kept = True
        self.ctrl = 0
        self.seed = 0
        self.prescale = 849
        self.age_timeout = 1023
        self.table_cmd = 0
        self.staging = [0, 0, 0, 0]
        self.profiles = [Profile() for _ in range(8)]
        self.counts = [0] * 8
        self.aged = 0

    def copy(self):
        return copy.deepcopy(self)

    # Registers

    def write_register(self, address, data, now=None, now_rel=False):
        """Register write as the block performs it; returns False for an
        address that is not in the map. now is the tick of the slot of a
        state read, None where the run does not know it."""
        if address == REG_CTRL:
            self.ctrl = data & 0x7
        elif address == REG_HASH_SEED:
            self.seed = data & 0xFFFFF
        elif address == REG_TIME_PRESCALE:
            self.prescale = data & 0xFFFF
        elif address == REG_AGE_TIMEOUT:
            self.age_timeout = data & 0x3FF
        elif address in (REG_ID, REG_TIME_NOW, REG_AGE_POINTER):
            pass
        elif address == REG_TABLE_CMD:
            self.table_cmd = data & 0x800303FF
            self.table_operation(self.table_cmd, now, now_rel)
        elif address in REG_STAGE:
            self.staging[REG_STAGE.index(address)] = data & 0xFFFFFFFF
        elif 0x0100 <= address < 0x0500 and (address - 0x0100) % 0x80 < 0x54:
            profile = (address - 0x0100) // 0x80
            slot = (address - 0x0100) % 0x80 // 4
            if (address & 3) != 0:
                return False
            if slot == 0:
                self.profiles[profile].ethertype = data & 0xFFFF
                self.profiles[profile].valid = (data >> 16) & 1
            else:
                self.profiles[profile].selectors[slot - 1] = (
                    data & 0xFF, (data >> 8) & 1, (data >> 16) & 0xFF)
        elif address in [reg_count(code) for code in range(8)]:
            self.counts[(address - REG_COUNT_BASE) // 4] = 0
        elif address == REG_AGED:
            self.aged = 0
        else:
            return False
        return True

    def read_register(self, address):
        """Value of a register whose contents the model knows, else None."""
        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return self.ctrl
        if address == REG_HASH_SEED:
            return self.seed
        if address == REG_TIME_PRESCALE:
            return self.prescale
        if address == REG_AGE_TIMEOUT:
            return self.age_timeout
        if address == REG_TABLE_CMD:
            return self.table_cmd
        if address in REG_STAGE:
            return self.staging[REG_STAGE.index(address)]
        if 0x0100 <= address < 0x0500 and (address - 0x0100) % 0x80 < 0x54:
            profile = (address - 0x0100) // 0x80
            slot = (address - 0x0100) % 0x80 // 4
            if slot == 0:
                return self.profiles[profile].match_word()
            return Profile.selector_word(self.profiles[profile].selectors[slot - 1])
        if REG_COUNT_BASE <= address < REG_AGED:
            return self.counts[(address - REG_COUNT_BASE) // 4]
        if address == REG_AGED:
            return self.aged
        return None

    # Tables

    def staged_word(self, table):
        if table == TABLE_KEY:
            return sum(self.staging[i] << (32 * i) for i in range(4))
        return self.staging[0] | (self.staging[1] << 32)

    def table_operation(self, command, now=None, now_rel=False):
        index = command & 0x3FF
        table = (command >> 16) & 3
        if command >> 31:
            word = self.staged_word(table)
            if table == TABLE_DISP:
                self.disp[index & 0xFF] = word
            elif table == TABLE_KEY:
                self.key[index] = word
            elif table == TABLE_POLICY:
                self.policy[index] = Policy.from_word(word)
            else:
                self.state[index] = State.from_word(word)
            return
        # A 64-bit word fills STAGE0 and STAGE1 and leaves the upper two
        count = 4 if table == TABLE_KEY else 2
        word = self.table_word(table, index)
        if word is None:
            self.staging[:count] = [None] * count
            return
        known = (1 << 64) - 1
        if table == TABLE_STATE and isinstance(word, State):
            word, known, _ = word.view(now, now_rel).word()
        for i in range(count):
            half = (word >> (32 * i)) & 0xFFFFFFFF
            self.staging[i] = half if (known >> (32 * i)) & 0xFFFFFFFF == 0xFFFFFFFF else None

    def table_word(self, table, index):
        if table == TABLE_DISP:
            return self.disp[index & 0xFF]
        if table == TABLE_KEY:
            return self.key[index]
        if table == TABLE_POLICY:
            policy = self.policy[index]
            return None if policy is None else policy.word()
        return self.state[index]

    def displacement(self, bucket):
        word = self.disp[bucket // 4]
        if word is None:
            raise ValueError("bucket %d has no displacement written" % bucket)
        return (word >> (16 * (bucket % 4))) & 0xFFFF

    # Frames

    def lookup(self, frame):
        """Profile, key, freshness, index and hit of a frame."""
        profile, key, fresh = parse(frame, self.profiles)
        if profile is None:
            return None, 0, 0, 0, False
        bucket, base = hash_key(key, self.seed)
        index = base ^ (self.displacement(bucket) & 0x3FF)
        policy = self.policy[index]
        stored = self.key[index]
        if stored is None or policy is None:
            hit = False
            assert key != (1 << 128) - 1, "an unwritten key may read as ones"
        else:
            hit = stored == key and policy.valid and policy.profile == profile
        return profile, key, fresh, index, hit

    def judge(self, frame, now=None, now_rel=False):
        """Verdict of one frame, with state and counters updated. now is the
        tick of its state slot, None where the run does not track time."""
        if len(frame.beats) == 1:
            self.counts[SHORT] += 1
            return Verdict(SHORT)
        if not self.ctrl & CTRL_ENABLE:
            self.counts[DISABLED] += 1
            return Verdict(DISABLED)
        profile, key, fresh, index, hit = self.lookup(frame)
        if profile is None:
            verdict = Verdict(NO_PROFILE)
        elif not hit:
            verdict = Verdict(MISS, index)
        else:
            policy = self.policy[index]
            code = self.update_state(index, policy, fresh, now, now_rel)
            verdict = Verdict(code, index, policy.tag)
        self.counts[verdict.code] += 1
        verdict.forward = verdict.code == PASS or (
            self.ctrl & CTRL_MONITOR and verdict.code <= CLOSED)
        verdict.tuser = frame.tuser | (verdict.index << 11) | \
            (verdict.tag << 21) | (verdict.code << 29)
        return verdict

    def update_state(self, index, policy, fresh, now, now_rel):
        state = self.state[index]
        if state is None:
            raise ValueError("entry %d is hit before its state is written" % index)
        # A kept word's window rolls, and the ticks that the frame leaves
        # stay pinned
        state = state.copy()
        age = state.age("wstart", now, now_rel)
        kept = state.kept
        if kept:
            state.pin(now, now_rel)
        closed = policy.conn and not state.open
        if closed and not policy.opener:
            if kept:
                self.state[index] = state
            return CLOSED
        if closed or policy.window == 0:
            roll = True
        elif age is None:
            # Untimed runs keep NOW below 1023, so only the longest window
            # is decided without the tick base
            assert policy.window == 1023, \
                "window %d needs a timed run" % policy.window
            roll = False
        else:
            roll = age >= policy.window
        if roll:
            state.count = 0
            state.wstart = now
            state.wstart_rel = now_rel
        code = PASS
        if policy.police and state.count >= policy.rate:
            code = RATE
        elif policy.fresh and state.last_valid and not closed and \
                not 1 <= (fresh - state.last) % (1 << 32) <= (1 << 31) - 1:
            code = REPLAY
        if code == PASS:
            state.count = min(state.count + 1, 255)
            state.seen = now
            state.seen_rel = now_rel
            if policy.conn:
                state.open = 1
            if policy.fresh:
                state.last = fresh
                state.last_valid = 1
        self.state[index] = state
        return code

    def visit(self, index, now, now_rel=True, close=None):
        """One sweep visit of an entry. A WSTART or SEEN that is 1,024 or
        more ticks old, or of a kept word, becomes NOW - 1024, and with
        AGE_ENABLE an idle open entry is closed. close overrides AGE_ENABLE,
        for visits made while it was set. Returns True when the visit
        closed the entry."""
        if close is None:
            close = bool(self.ctrl & CTRL_AGE_ENABLE)
        state = self.state[index]
        if state is None:
            return False
        state = state.copy()
        idle = state.age("seen", now, now_rel)
        if state.kept:
            state.pin(now, now_rel)
        for field in ("wstart", "seen"):
            age = state.age(field, now, now_rel)
            if age is not None and age >= TICK_HALF:
                setattr(state, field, now - TICK_HALF)
        closing = False
        if close and state.open:
            if idle is None and self.age_timeout != 0:
                raise ValueError("entry %d aged without a known SEEN" % index)
            closing = self.age_timeout == 0 or idle >= self.age_timeout
        if closing:
            state.open = 0
            self.aged += 1
        self.state[index] = state
        return closing
