# ----------------------------------------------------------------------------
# fw_case.py  test case programs for the top-level testbench
# ----------------------------------------------------------------------------

import math
import os

from fw_model import (CODE_NAMES, REG_AGED, REG_AGE_POINTER, REG_COUNT_BASE, REG_STAGE, REG_TABLE_CMD,
                      REG_TIME_NOW,
                      TABLE_KEY, TABLE_STATE, TICK_CYCLES, WINDOW_BEATS, Model, State,
                      reg_count, table_cmd)

# ============================================================================
# Record codes shared with the testbench
# ============================================================================

# Ingress program: data[343:88] keep[87:56] tuser[55:44] flags[43:40]
# arg[39:8] op[7:0]
S_END          = 0x00
S_BEAT         = 0x01
S_IDLE         = 0x02
S_MARK         = 0x03
S_WAIT_APB     = 0x04
S_DRAIN        = 0x05
S_STALL        = 0x06
S_CORE_RESET   = 0x07
S_TICK_BASE    = 0x08
S_AT_TICK      = 0x09
S_RANDOM_RESET = 0x0A
S_RESYNC       = 0x0B
S_MEASURE      = 0x0C
S_READY_RANDOM = 0x0D
S_STRICT_READY = 0x0E
S_WINDOW       = 0x0F

# APB program: extra[159:128] mask[127:96] data[95:64] aux[63:48]
# addr[47:32] group[31:16] flags[15:8] op[7:0]
A_END          = 0x00
A_WRITE        = 0x01
A_READ         = 0x02
A_ALT          = 0x03
A_MARK         = 0x04
A_WAIT_STREAM  = 0x05
A_IDLE         = 0x06
A_AT_TICK      = 0x07
A_TALLY        = 0x08
A_CAPTURE      = 0x09
A_COMPARE      = 0x0A
A_ARM          = 0x0B
A_RESYNC       = 0x0C
A_GROUP_CLEAR  = 0x0D
A_WAIT_RESET   = 0x0E
A_CLOCK        = 0x0F
A_NOW_BASE     = 0x10
A_TEST_MODE    = 0x11
A_SWEEP        = 0x12

F_ERROR        = 0x01
F_TICK_SEEN    = 0x02
F_TICK_WSTART  = 0x04
F_TICK_LOW     = 0x08
F_ANY_ERROR    = 0x10
F_PHASE_B      = 0x20
F_DIFFER       = 0x40
F_CLEAR        = 0x80
F_DELTA        = 0x02
F_FROM_RESET   = 0x04

INJECT_CORE    = 1
INJECT_APB     = 2

# Egress expectations: tuserB[119:88] tuserA[87:56] flags[55:48]
# group[47:32] frame[31:0]
E_PRESENT_A    = 0x01
E_PRESENT_B    = 0x02
E_SWITCH       = 0x04
E_END_FRAME    = 0xFFFFFFFF

ALL_ONES       = 0xFFFFFFFF


# ============================================================================
# Schedule of the APB program against tick marks
# ============================================================================

# A tick mark (A_AT_TICK) is a core cycle: the bench lets the APB program go
# on at the first pclk edge at which that cycle has passed, and fails the run
# when the program reaches the mark after it. Every other operation of the
# APB program is paced by pclk, so the same operations take more core cycles
# the faster the core clock runs. The marks must therefore leave room for the
# fastest core clock of the releases, that of the 1 GHz grade.
#
# One access, counted in pclk edges from the edge P0 at which the bench
# raises psel (the edge at which it saw the previous apb_pready):
#   P1  penable rises
#   P2  the slave registers the request (access phase seen)
#       the core takes it through two flops (up to 3 core edges), performs
#       it at the next edge and raises the acknowledge at the one after,
#       within 4 core cycles of P2, or within 4 plus the table engine's
#       cycles for a TABLE_CMD write: under 10 ns, one pclk period, for a
#       core period of 1.176 ns or less with the stream idle
#   P3  first acknowledge flop; P4 second (ack_sync)
#   P5  apb_pready registered
#   P6  the bench samples apb_pready high and starts the next operation
# so an access is 6 pclk periods, 60 core cycles at 1.0 ns and 51 at
# 1.176 ns. The request falls at P5, the acknowledge within 4 core cycles
# after it, and its second flop is low by P7, before the next access raises
# its request at its own P2 (P8). A_IDLE lasts its count of pclk periods, A_CLOCK and
# A_TEST_MODE four, and a counter read during traffic (A_TALLY) six more
# after its access. A mark adds up to one pclk period, since the program
# goes on at the first pclk edge after the marked cycle.
PCLK_NS          = 10.0
CORE_PERIODS_NS  = (1.0, 1.176)
ACCESS_PCLK      = 6
MARK_PCLK        = 1
TICK_FIRST_CYCLE = 3

PCLK_OPS = {
    0x01: ACCESS_PCLK,           # A_WRITE
    0x02: ACCESS_PCLK,           # A_READ
    0x08: ACCESS_PCLK + 6,       # A_TALLY
    0x09: ACCESS_PCLK,           # A_CAPTURE
    0x0A: ACCESS_PCLK,           # A_COMPARE
    0x0F: 4,                     # A_CLOCK
    0x10: ACCESS_PCLK,           # A_NOW_BASE
    0x11: 4,                     # A_TEST_MODE
    0x12: ACCESS_PCLK,           # A_SWEEP
}


def mark_cycle(tick, offset):
    """Core cycle of a tick mark, counted from the tick base."""
    return tick * TICK_CYCLES + TICK_FIRST_CYCLE + offset


def replay_schedule(schedule, core_ns):
    """Core cycles to spare at the given core period before each tick mark,
    and before each stream tick point that follows register writes issued
    since the last mark, whose effect the frames after that point assume.
    A list of (kind, tick, offset, spare), kind "apb" or "stream", spare
    None where the program waited on the stream or a reset since the last
    mark, which the bench bounds alone."""
    per_pclk = PCLK_NS / core_ns
    result = []
    due = None
    pclk = 0
    written = False
    for item in schedule:
        kind = item[0]
        if kind in ("mark", "stream"):
            _, tick, offset = item
            cycle = mark_cycle(tick, offset)
            if due is None:
                spare = None
            else:
                # One core cycle more for the count at the sampling edge
                spare = cycle - (due + math.ceil(pclk * per_pclk) + 1)
            if kind == "mark":
                result.append(("apb", tick, offset, spare))
                due = cycle
                pclk = MARK_PCLK
                written = False
            elif written:
                result.append(("stream", tick, offset, spare))
        elif kind == "pclk":
            pclk += item[1]
        elif kind == "write":
            written = True
        else:
            due = None
    return result


def state_tick_flags(state):
    """APB flags for the upper half of a state word with relative ticks."""
    flags = 0
    if state.seen_rel and state.seen is not None:
        flags |= F_TICK_SEEN
    if state.wstart_rel and state.wstart is not None:
        flags |= F_TICK_WSTART
    return flags


class Alternative:
    def __init__(self, value, mask=ALL_ONES, flags=0, group=0, phase_b=False):
        self.value = value & ALL_ONES
        self.mask = mask & ALL_ONES
        self.flags = flags | (F_PHASE_B if phase_b else 0)
        self.group = group


class Case:
    """One run: the APB program, the ingress program and the expected egress
    frames, built in program order against the model."""

    def __init__(self, name, model=None):
        self.name = name
        self.model = model or Model()
        self.ingress = []
        self.apb = []
        self.egress = []
        self.frames = 0
        self.marks = 0
        self.groups = 0
        self.now = None
        self.staging = [(0, 0)] * 4
        self.stream_ahead = False
        self.apb_ahead = False
        self.timed = False
        self.schedule = []
        self.stream_op(S_WINDOW, WINDOW_BEATS, "parse window of %d beats" % WINDOW_BEATS)

    def ordered(self, race):
        """APB accesses follow the frames sent before them unless a race is
        intended or the run orders them by tick."""
        if race:
            return
        if self.stream_ahead and not self.timed:
            raise RuntimeError("APB access not ordered after the frames before it")
        self.apb_ahead = True

    # ------------------------------------------------------------------------
    # Records
    # ------------------------------------------------------------------------

    def stream_op(self, op, arg=0, comment=None):
        line = "%08x_%02x" % (arg & ALL_ONES, op)
        if comment:
            line += "  // " + comment
        self.ingress.append(line)

    def apb_op(self, op, flags=0, group=0, addr=0, aux=0, data=0,
               mask=0, extra=0, comment=None):
        line = "%08x_%08x_%08x_%04x_%04x_%04x_%02x_%02x" % (
            extra & ALL_ONES, mask & ALL_ONES, data & ALL_ONES, aux & 0xFFFF,
            addr & 0xFFFF, group & 0xFFFF, flags & 0xFF, op)
        # Time of the operation for the schedule check: an access with an
        # injected reset, or a wait on the stream or a reset, is unbounded
        if op == A_AT_TICK:
            self.schedule.append(("mark", data, extra))
        elif op in (A_WAIT_STREAM, A_WAIT_RESET, A_ARM) or (op in (A_WRITE, A_READ) and aux >> 12):
            self.schedule.append(("wait",))
        elif op == A_IDLE:
            self.schedule.append(("pclk", data))
        elif op == A_WRITE:
            # Staging writes and table reads change nothing that a frame sees
            if addr not in REG_STAGE and not (addr == REG_TABLE_CMD and not data >> 31):
                self.schedule.append(("write",))
            self.schedule.append(("pclk", PCLK_OPS[op]))
        elif op in PCLK_OPS:
            self.schedule.append(("pclk", PCLK_OPS[op]))
        if comment:
            line += "  // " + comment
        self.apb.append(line)

    def new_group(self):
        self.groups += 1
        return self.groups

    # ------------------------------------------------------------------------
    # APB accesses
    # ------------------------------------------------------------------------

    def write(self, address, data, expect_error=None, flags=0, inject=None,
              resolve=0, update=True, race=False, comment=None, now=None, now_rel=True):
        """Register write. update applies it to the model; expect_error
        defaults to what the register map says. now is the tick of the slot
        of a state read, where the run knows it."""
        self.ordered(race)
        performed = True
        if update:
            performed = self.model.write_register(address, data, now, now_rel)
            if address in REG_STAGE:
                self.staging[REG_STAGE.index(address)] = (data, flags)
            if address == REG_TABLE_CMD and not data >> 31:
                self.note_staging_from_model()
        if expect_error is None:
            expect_error = not performed
        aux = 0
        if inject:
            kind, delay = inject
            aux = (kind << 12) | delay
        extra = resolve
        if address in [reg_count(code) for code in range(8)]:
            flags |= F_CLEAR
            extra |= ((address - REG_COUNT_BASE) // 4) << 24
        self.apb_op(A_WRITE, flags | (F_ERROR if expect_error else 0),
                    addr=address, aux=aux, data=data, extra=extra,
                    comment=comment)

    def read(self, address, value=None, mask=ALL_ONES, alternatives=None,
             expect_error=False, flags=0, inject=None, resolve=0, group=0,
             phase_b=False, race=False, comment=None):
        """Register read with its expected value, or a list of Alternative
        where the outcome is order free."""
        self.ordered(race)
        if alternatives is None:
            if value is None:
                value = self.model.read_register(address)
                assert value is not None, "no model value for 0x%04x" % address
            alternatives = [Alternative(value, mask, flags, group, phase_b)]
        aux = 0
        if inject:
            kind, delay = inject
            aux = (kind << 12) | delay
        first = alternatives[0]
        self.apb_op(A_READ, first.flags | (F_ERROR if expect_error else 0),
                    group=first.group, addr=address, aux=aux,
                    data=first.value, mask=first.mask, extra=resolve,
                    comment=comment)
        for other in alternatives[1:]:
            self.apb_op(A_ALT, other.flags, group=other.group, addr=address,
                        data=other.value, mask=other.mask)

    def note_staging_from_model(self):
        self.staging = [(value, 0) if value is not None else (None, 0)
                        for value in self.model.staging]

    def stage(self, words, flags=None, race=False):
        flags = flags or [0] * len(words)
        for number, (word, flag) in enumerate(zip(words, flags)):
            if self.staging[number] != (word, flag):
                self.write(REG_STAGE[number], word, flags=flag, race=race)

    def table_write(self, table, index, word, race=False, comment=None):
        """Table word through the staging registers. A State keeps its
        relative tick fields."""
        flags = [0, 0, 0, 0]
        if isinstance(word, State):
            flags[1] = state_tick_flags(word)
            state = word
            word = word.word()[0]
        count = 4 if table == TABLE_KEY else 2
        words = [(word >> (32 * i)) & ALL_ONES for i in range(count)]
        self.stage(words, flags[:count])
        self.write(REG_TABLE_CMD, table_cmd(table, index, True), race=race, comment=comment)
        if table == TABLE_STATE:
            self.model.state[index] = state.copy()
            self.model.state[index].kept = False

    def table_check(self, table, index, alternatives=None, race=False, comment=None, halves=None,
                    now=None, now_rel=True):
        """Table word read back through the staging registers. Alternatives
        are (State or int, group, phase_b) for order-free outcomes. halves
        limits the staging registers read to those given. now is the tick
        of the read's slot, or a list of the ticks it may take, which a kept
        state word needs."""
        nows = now if isinstance(now, (list, tuple, range)) else [now]
        self.write(REG_TABLE_CMD, table_cmd(table, index, False), race=race, comment=comment,
                   now=nows[0] if len(nows) == 1 else None, now_rel=now_rel)
        if alternatives is None:
            word = self.model.table_word(table, index)
            assert word is not None, "table %d entry %d unknown" % (table, index)
            alternatives = [(word, 0, False)]

        # A kept word reads with both ticks at NOW - 1024
        views = []
        for word, group, phase_b in alternatives:
            if isinstance(word, State) and word.kept:
                assert None not in nows, "kept entry %d read without the tick of its slot" % index
                views += [(word.view(tick, now_rel), group, phase_b) for tick in nows]
            else:
                views.append((word, group, phase_b))
        alternatives = views
        count = 4 if table == TABLE_KEY else 2
        for half in range(count) if halves is None else halves:
            options = []
            for word, group, phase_b in alternatives:
                flags = 0
                mask = ALL_ONES
                if isinstance(word, State):
                    value, known, rel = word.word()
                    if half == 1:
                        flags = state_tick_flags(word)
                    mask = (known >> (32 * half)) & ALL_ONES
                else:
                    value = word
                options.append(Alternative((value >> (32 * half)) & ALL_ONES,
                                           mask, flags, group, phase_b))
            self.read(REG_STAGE[half], alternatives=options, race=race)
        self.staging = [(None, 0)] * 4

    def check_counters(self, codes=range(8), aged=True):
        for code in codes:
            self.read(reg_count(code), comment="COUNT%d" % code)
        if aged:
            self.read(REG_AGED, comment="AGED")

    def clear_counters(self, codes=range(8), aged=True):
        for code in codes:
            self.write(reg_count(code), 0)
        if aged:
            self.write(REG_AGED, 0)

    def capture(self, address, slot, mask=ALL_ONES, comment=None):
        """Register read kept in a slot, with the cycles of its access."""
        self.apb_op(A_CAPTURE, addr=address, mask=mask, aux=slot, comment=comment)

    def sweep_read(self, slot, others=0, from_reset=False, comment=None):
        """AGE_POINTER read against the read kept in slot, or against the
        end of rst_n: it has stepped once in every cycle between the two
        but for the slots of the others APB state operations issued in
        between. The stream must be idle, and the read is kept in slot."""
        self.apb_op(A_SWEEP, F_FROM_RESET if from_reset else 0, addr=REG_AGE_POINTER, aux=slot,
                    data=others, mask=0x3FF, comment=comment)

    def reset_core_model(self):
        self.model.reset_core()
        self.staging = [(0, 0)] * 4

    # ------------------------------------------------------------------------
    # Ordering between the two programs
    # ------------------------------------------------------------------------

    def apb_after_stream(self, drain=True):
        """The APB program waits until the stream has reached this point and,
        with drain, every frame sent so far has left or been removed."""
        if drain:
            self.stream_op(S_DRAIN)
            self.stream_ahead = False
        self.marks += 1
        self.stream_op(S_MARK, self.marks, "mark %d" % self.marks)
        self.apb_op(A_WAIT_STREAM, data=self.marks, comment="mark %d" % self.marks)

    def core_reset(self, length=4, phase=64, apb_length=0, note=""):
        """rst_n from the stream's position, with presetn as well when
        apb_length is given. Registers and counters return to reset."""
        self.stream_op(S_CORE_RESET, length | (phase << 16) | (apb_length << 24),
                       "reset of %d cycles %s" % (length, note))
        self.reset_core_model()

    def race_mark(self):
        """The APB program goes on when the stream reaches this point, with
        frames still in flight."""
        self.marks += 1
        self.stream_op(S_MARK, self.marks, "mark %d" % self.marks)
        self.apb_op(A_WAIT_STREAM, data=self.marks, comment="mark %d" % self.marks)

    def tally(self, code):
        """Counter read checked against the verdicts seen on egress."""
        self.apb_op(A_TALLY, addr=reg_count(code), data=code, comment="COUNT%d by egress" % code)

    def stream_after_apb(self):
        self.apb_ahead = False
        self.marks += 1
        self.apb_op(A_MARK, data=self.marks, comment="mark %d" % self.marks)
        self.stream_op(S_WAIT_APB, self.marks, "mark %d" % self.marks)

    def tick_base(self, lead):
        """Start of tick counting, lead ticks ahead of the stream."""
        self.timed = True
        self.stream_op(S_TICK_BASE, lead, "tick base %d ahead" % lead)

    def stream_at(self, tick, offset):
        """Frames sent after this see NOW = tick."""
        self.stream_op(S_AT_TICK, (tick << 16) | offset, "tick %d + %d" % (tick, offset))
        self.schedule.append(("stream", tick, offset))
        self.now = tick

    def apb_at(self, tick, offset):
        self.apb_op(A_AT_TICK, data=tick, extra=offset, comment="tick %d + %d" % (tick, offset))

    def now_base(self, tick=0):
        """Relative ticks of later APB data count from TIME_NOW as read
        here, which is taken as the given tick."""
        self.apb_op(A_NOW_BASE, addr=REG_TIME_NOW, data=tick, comment="tick base from TIME_NOW")

    def test_mode(self, value):
        """test_mode for the accesses that follow, scan_en staying low. The
        stream must be idle."""
        self.apb_op(A_TEST_MODE, data=value, comment="test_mode %d" % value)

    def core_clock(self, period_ps=0):
        """Core clock period for the APB accesses that follow, 0 for the
        run's own. The stream must be idle."""
        self.apb_op(A_CLOCK, data=period_ps,
                    comment="core clock %s" % ("%d ps" % period_ps if period_ps else "restored"))

    # ------------------------------------------------------------------------
    # Frames
    # ------------------------------------------------------------------------

    def beats(self, frame, gaps=None, comment=None):
        gaps = gaps or {}
        number = self.frames
        self.frames += 1
        for position, (data, keep) in enumerate(frame.beats):
            last = position == len(frame.beats) - 1
            line = "%064x_%08x_%03x_%x_%08x_%02x" % (
                data, keep, frame.tuser, int(last), gaps.get(position, 0),
                S_BEAT)
            if position == 0:
                line += "  // frame %d" % number
                if comment:
                    line += " " + comment
            self.ingress.append(line)
        return number

    def send(self, frame, gaps=None, now=None, note="", race=False, now_rel=None):
        """Frame judged by the model now. Returns the verdict. now_rel False
        takes now as a tick of the block's own count, not of the tick base."""
        if self.apb_ahead and not race and not self.timed:
            raise RuntimeError("frame not ordered after the APB accesses before it")
        self.stream_ahead = True
        now = self.now if now is None else now
        if now_rel is None:
            now_rel = now is not None
        verdict = self.model.judge(frame, now, now_rel=now_rel)
        comment = "%s index %d tag %d%s%s" % (
            CODE_NAMES[verdict.code], verdict.index, verdict.tag,
            " forwarded" if verdict.forward else "", (" " + note) if note else "")
        number = self.beats(frame, gaps, comment)
        if verdict.forward:
            self.expect(number, verdict.tuser)
        return verdict

    def cut(self, frame, count, note=""):
        """The first beats of a frame that a reset will cut."""
        self.stream_ahead = True
        partial = type(frame)(frame.beats[:count], frame.tuser)
        return self.beats(partial, None, "cut after %d beats %s" % (count, note)) if count < len(frame.beats) \
            else self.beats(frame, None, note)

    def send_either(self, frame, first, second, group, switch=False, note=""):
        """Frame whose verdict is order free: first or second, each a
        Verdict or None where it would be removed."""
        self.stream_ahead = True
        number = self.beats(frame, None, "either %s or %s %s" % (
            CODE_NAMES[first.code] if first else "removed",
            CODE_NAMES[second.code] if second else "removed", note))
        flags = E_SWITCH if switch else 0
        tuser_a = tuser_b = 0
        if first is not None and first.forward:
            flags |= E_PRESENT_A
            tuser_a = first.tuser
        if second is not None and second.forward:
            flags |= E_PRESENT_B
            tuser_b = second.tuser
        if flags & (E_PRESENT_A | E_PRESENT_B):
            self.egress.append("%08x_%08x_%02x_%04x_%08x" % (
                tuser_b, tuser_a, flags, group, number))
        return number

    def expect(self, number, tuser):
        self.egress.append("%08x_%08x_%02x_%04x_%08x" % (
            0, tuser, E_PRESENT_A, 0, number))

    # ------------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------------

    def finish(self):
        self.stream_op(S_DRAIN)
        self.stream_op(S_END)
        self.apb_op(A_END)
        self.egress.append("%08x_%08x_%02x_%04x_%08x" % (0, 0, 0, 0, E_END_FRAME))

    def counts(self):
        """What the three programs hold, for the bench to account for at
        load and at the end of the run."""
        def fields(line):
            return line.split("//")[0].split()[0].split("_")

        stream_ops = [int(fields(line)[-1], 16) for line in self.ingress]
        apb_records = [[int(field, 16) for field in fields(line)] for line in self.apb]
        egress = [[int(field, 16) for field in fields(line)] for line in self.egress]
        reads = (A_READ, A_TALLY, A_CAPTURE, A_COMPARE, A_SWEEP, A_NOW_BASE)

        # A reset of both domains makes the APB program skip to its next
        # resync, so any read before a resync may go unchecked
        optional = 0
        pending = 0
        injected = 0
        for extra, mask, data, aux, addr, group, flags, op in apb_records:
            if op == A_RESYNC:
                optional += pending
                pending = 0
            elif op in reads:
                if op == A_READ and (aux >> 12 or flags & F_ANY_ERROR):
                    optional += 1
                else:
                    pending += 1
            if op in (A_WRITE, A_READ) and aux >> 12:
                injected += 1

        entries = [entry for entry in egress if entry[-1] != E_END_FRAME]
        absent = [entry for entry in entries
                  if not entry[2] & E_PRESENT_A or (entry[3] and not entry[2] & E_PRESENT_B)]
        return [
            ("ingress_records", len(self.ingress)),
            ("frames", self.frames),
            ("beats", stream_ops.count(S_BEAT)),
            ("apb_records", len(apb_records)),
            ("apb_operations", sum(1 for record in apb_records if record[-1] not in (A_ALT, A_END))),
            ("apb_reads", sum(1 for record in apb_records if record[-1] in reads)),
            ("apb_reads_optional", optional),
            ("egress_frames", len(entries)),
            ("egress_optional", len(absent)),
            ("resets", stream_ops.count(S_CORE_RESET) + stream_ops.count(S_RANDOM_RESET) + injected),
        ]

    def write_files(self, folder):
        os.makedirs(folder, exist_ok=True)
        header = "// generated by model/gen_cases.py for run %s, do not edit\n" % self.name
        counts = ["%-18s %d" % item for item in self.counts()]
        for name, lines in (("ingress.hex", self.ingress), ("apb.hex", self.apb),
                            ("egress.hex", self.egress), ("counts.txt", counts)):
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(header)
                handle.write("\n".join(lines))
                handle.write("\n")
