import re
from dataclasses import dataclass, field
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


# PACKAGE CONSTANTS
def package_constants(path=ROOT / "rtl" / "xpt_pkg.sv"):
    text = Path(path).read_text()
    values = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text):
        values[name] = int(value)
    for name, value in re.findall(r"localparam\s+logic\s*\[[^\]]*\]\s*(\w+)\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;", text):
        values[name] = int(value.replace("_", ""), 16)
    return values


PKG = package_constants()
OUTPUT_LATENCY = PKG["OUTPUT_LATENCY"]
DECISION_DELAY = PKG["DECISION_DELAY"]
SWITCH_WORD = PKG["SWITCH_WORD"]
LEAD_MAX = PKG["LEAD_MAX"]
INPUTS = PKG["INPUTS"]
OUTPUTS = PKG["OUTPUTS"]
POP_DELAY = OUTPUT_LATENCY - 4

# Limits from the specification's tracker section.
LINE_MIN = 64
LINE_MAX = 4125
TIMEOUT_CYCLES = 6700
RECORD_LATENCY_MAX = DECISION_DELAY
REC_COUNT_MAX = 2047

# Register port timing that the cases allow for: one access takes a few reg_clk periods.
REG_ACCESS_CYCLES = 40

# March C- is 10 operations on 512 addresses with two backgrounds.
BIST_MIN_CYCLES = 2 * 10 * 512
# Entry, exit and pipeline cycles that a case allows beyond the March operations.
BIST_SLACK_CYCLES = 400

# REGISTER FIELDS
STATUS_LOCKED = 1 << PKG["STATUS_A_LOCKED"]
STATUS_IN_RANGE = 1 << PKG["STATUS_A_IN_RANGE"]
STATUS_STALE = 1 << PKG["STATUS_A_STALE"]
STATUS_LINE_SHIFT = PKG["STATUS_A_LINE_LSB"]
STATUS_LINE_MASK = 0x7FF << STATUS_LINE_SHIFT
STATUS_LEAD_SHIFT = PKG["STATUS_B_LEAD_LSB"]
STATUS_LEAD_MASK = 0x7FF << STATUS_LEAD_SHIFT
STATUS_LENGTH_SHIFT = PKG["STATUS_B_LENGTH_LSB"]
STATUS_LENGTH_MASK = 0x1FFF << STATUS_LENGTH_SHIFT
WORD_MASK = 0xFFFFFFFF
# Bits that no field of the register holds read 0, and so does the underflow bit in a run that passes;
# a read compares them too.
STATUS_UNDERFLOW = 1 << PKG["STATUS_A_UNDERFLOW"]
STATUS_A_ZERO = WORD_MASK & ~(STATUS_LOCKED | STATUS_IN_RANGE | STATUS_STALE | STATUS_LINE_MASK)
STATUS_B_ZERO = WORD_MASK & ~(STATUS_LEAD_MASK | STATUS_LENGTH_MASK)
# The BIST control and failure fields and the map fields are not in the package.
BIST_START = 1
BIST_BUSY = 1
BIST_DONE = 1 << 1
BIST_PASS = 1 << 2
MAP_MASK = 0x1F
SWITCH_LINE_MASK = 0x7FF
SWITCH_RESET = 7

# Status codes of an input for one reference line, as the bench reads them.
OUT = 0       # black
IN = 1        # words from the record's first word on
EITHER = 2    # the whole line in, or the whole line black
HELD = 3      # BIST: in lines, at most one line cut to black, black lines, then in lines
DONT = 4      # not checked


# CADENCE
# A running input and the reference deliver 99 words in 160 cycles, in the Bresenham pattern, which never has
# three words in a row nor two empty cycles in a row.
WORDS = 99
CYCLES = 160


def pulses_before(x):
    return (x * WORDS) // CYCLES if x > 0 else 0


def pulse_offset(k):
    return -((-(k + 1) * CYCLES) // WORDS) - 1


# STIMULUS DESCRIPTION
@dataclass
class Line:
    length: int
    number: int
    frame: int
    errors: list = field(default_factory=list)   # (kind, argument)


ERR_EAV_MISSING = 1
ERR_XYZ = 2
ERR_LN0_FLIP = 3
ERR_EXTRA_EAV = 4


@dataclass
class Input:
    phase: int = 0            # cadence offset in cycles
    offset: int = 0           # first word sent: word index in line 0
    lines: list = field(default_factory=list)
    stop: int = -1            # stream index of the first word not sent, -1 for none
    shift: int = 0            # line j carries the number of reference line j + shift

    def add(self, count, length, frame, first):
        for n in range(count):
            self.lines.append(Line(length, (first - 1 + n) % frame + 1, frame))
        return self

    def starts(self):
        position = -self.offset
        result = []
        for line in self.lines:
            result.append(position)
            position += line.length
        return result


@dataclass
class RegOp:
    line: int                 # reference line of issue
    word: int                 # reference word of issue within that line
    write: bool
    address: int
    data: int = 0
    mask: int = 0             # read check: (rdata & mask) == value
    value: int = 0
    due_line: int = 0         # the access has its acknowledge before this reference word
    due_word: int = 0


@dataclass
class Reset:
    line: int
    word: int
    cycles: int               # rst_n low, in clk cycles
    mode: int                 # 0 both clocks run, 1 clk stopped over the release, 2 reg_clk stopped over it


@dataclass
class Case:
    name: str
    description: list
    start: int = 20           # first reference and input cycle
    ref_length: int = 64
    ref_pre: int = 6          # reference lines before the first frame
    ref_frame: int = 8
    ref_lines: int = 40
    inputs: list = field(default_factory=list)
    regs: list = field(default_factory=list)
    bist: list = field(default_factory=list)      # indices into regs of BIST start writes
    resets: list = field(default_factory=list)
    figure: tuple = None
    reg_period_ns: float = 25.0


# TIMING OF ONE CASE
class Timing:
    def __init__(self, case):
        self.case = case

    def ref_cycle(self, slot):
        return self.case.start + pulse_offset(slot)

    def ref_slots_before(self, cycle):
        return pulses_before(cycle - self.case.start)

    def line_slot(self, line):
        return line * self.case.ref_length

    def line_cycle(self, line, word=0):
        return self.ref_cycle(self.line_slot(line) + word)

    def ref_number(self, line):
        if line < self.case.ref_pre:
            return 0
        return (line - self.case.ref_pre) % self.case.ref_frame + 1

    def input_cycle(self, source, q):
        phase = self.case.inputs[source].phase
        return self.case.start + pulse_offset(q + pulses_before(phase)) - phase

    def decision(self, line):
        return self.line_cycle(line) + DECISION_DELAY

    def pop(self, line, word):
        return self.line_cycle(line, word) + POP_DELAY


# TRACKER
@dataclass
class Record:
    q: int                    # stream index of the first word
    c0: int                   # cycle of the first word at the pins
    c5: int                   # cycle of LN1 at the pins
    number: int
    kind: int                 # IN, EITHER or DONT
    black_from: int = -1      # first word of a reference line from this record that leaves black, -1 for none
    words_kind: int = DONT    # kind of the words before black_from


@dataclass
class Lock:
    gain_early: int           # cycles
    gain_late: int
    loss_early: int
    loss_late: int


@dataclass
class Track:
    records: list = field(default_factory=list)
    clears: list = field(default_factory=list)    # (earliest, latest) cycles of lock loss
    locks: list = field(default_factory=list)
    lengths: list = field(default_factory=list)   # line length of each lock


def received_codes(case_input):
    eav = set()
    info = {}
    starts = case_input.starts()
    stop = case_input.stop if case_input.stop >= 0 else 1 << 60
    for start, line in zip(starts, case_input.lines):
        kinds = [kind for kind, _ in line.errors]
        if start >= 0 and start + 6 <= stop and ERR_EAV_MISSING not in kinds and ERR_XYZ not in kinds:
            valid = True
            number = line.number
            for kind, argument in line.errors:
                if kind == ERR_LN0_FLIP:
                    if 2 <= argument <= 7:
                        number ^= 1 << (argument - 2)
                    else:
                        valid = False
            eav.add(start)
            info[start] = (valid, number)
        for kind, argument in line.errors:
            if kind == ERR_EXTRA_EAV and start + argument >= 0 and start + argument + 6 <= stop:
                eav.add(start + argument)
                info[start + argument] = (False, 0)
    return sorted(eav), info, stop


def find_lock(eavs, first):
    chosen = [e for e in eavs if e >= first]
    for n in range(2, len(chosen)):
        a, b, c = chosen[n - 2], chosen[n - 1], chosen[n]
        if b - a == c - b and LINE_MIN <= c - b <= LINE_MAX:
            return c
    return None


# LINE NUMBER ADOPTION
# The tracker's rules of adoption, one line start at a time, on the tracker's own registers. A number is sure when
# two sources agree on it: the received number and the prediction, or the received numbers of this line and of the
# previous line or the one before it. The last line is learned only from a sure 2 whose line before the previous
# one is sure.
LINE_NUMBER_MASK = 0x7FF


class LineNumbers:
    def __init__(self):
        # values after reset
        self.predicted = 1
        self.numbered = False
        self.line_number = 0
        self.previous_valid = False
        self.previous_differs = False
        self.previous_counted = False
        self.previous_last = False
        self.previous_sure = False
        self.previous_next = 0
        self.previous_received = 0
        self.two_valid = False
        self.two_sure = False
        self.two_next = 0
        self.before_line = 0
        self.last_line = 0
        self.last_known = False

    def lose(self):
        # leaving lock forgets the last line
        self.last_known = False

    def adopt(self, valid, received, locked):
        # One line start, with its received number and whether that is valid; locked when its LN words arrive in
        # lock. Returns the adopted number. Every register takes its next value from the values before the line.
        # An invalid received number is only compared under a flag that its line cleared.
        received &= LINE_NUMBER_MASK
        one = received == 1
        two = received == 2
        match_predicted = received == self.predicted
        match_previous = received == self.previous_next or (one and self.previous_last)
        match_two = self.two_valid and received == self.two_next
        # the count from before an unconfirmed 1 is never sure, whichever term takes it
        counted_next = self.previous_counted and received == self.previous_next
        follows_missing = not self.previous_valid and not self.last_known
        one_unconfirmed = (valid and one and not self.last_known and not match_predicted and
                           not (self.previous_differs and match_previous))
        adopt_received = valid and (match_predicted or
                                    (self.previous_differs and (match_previous or match_two or two)) or
                                    follows_missing or ((one or two) and not self.last_known))
        adopt_sure = ((match_predicted and self.numbered) or
                      (self.previous_differs and not counted_next and (match_previous or match_two or two)))
        number_sure = adopt_sure if adopt_received else (self.previous_sure and self.last_known)
        learn = locked and adopt_received and adopt_sure and two and self.two_sure
        adopted = received if adopt_received else self.predicted

        self.previous_last = self.last_known and received == self.last_line
        if learn:
            self.last_line = self.before_line
            self.last_known = True
        self.previous_differs = valid and not match_predicted and self.numbered
        self.numbered = True
        self.two_valid = self.previous_valid
        self.previous_valid = valid
        self.previous_counted = one_unconfirmed
        self.two_sure = self.previous_sure
        self.previous_sure = number_sure
        self.previous_next = ((self.predicted if one_unconfirmed else received) + 1) & LINE_NUMBER_MASK
        self.two_next = (self.previous_received + 2) & LINE_NUMBER_MASK
        self.previous_received = received
        self.before_line = self.line_number
        self.line_number = adopted
        if self.last_known and adopted == self.last_line:
            self.predicted = 1
        else:
            self.predicted = (adopted + 1) & LINE_NUMBER_MASK
        return adopted


def track(timing, source, since=0, since_early=None):
    case_input = timing.case.inputs[source]
    eavs, info, stop = received_codes(case_input)
    eav_set = set(eavs)
    ref_length = timing.case.ref_length
    cycle = lambda q: timing.input_cycle(source, q)
    result = Track()
    numbers = LineNumbers()
    # While unlocked the tracker adopts a number at every valid EAV after the last loss of lock.
    unlocked_after = since - 1
    position = since
    position_early = since if since_early is None else since_early
    while True:
        base = find_lock(eavs, position)
        if base is None or base + 6 > stop:
            return result
        early = find_lock(eavs, position_early)
        if early is None or early > base:
            early = base
        for e in eavs:
            if early <= e < base and e + 6 <= stop:
                valid, number = info[e]
                kind = EITHER if valid else DONT
                result.records.append(Record(e, cycle(e), cycle(e + 5), number, kind, -1, kind))
        for e in eavs:
            if unlocked_after < e < base:
                numbers.adopt(*info[e], False)
        length = base - max(e for e in eavs if e < base)
        gain_early = cycle(early)
        gain_late = cycle(base)
        uncertain = 2
        bad = 0
        m = 0
        while True:
            p = base + m * length
            if p + 6 > stop:
                last = cycle(stop - 1)
                result.clears.append((last + TIMEOUT_CYCLES - 8, last + TIMEOUT_CYCLES + 24))
                result.locks.append(Lock(gain_early, gain_late, last + TIMEOUT_CYCLES - 8,
                                         last + TIMEOUT_CYCLES + 24))
                result.lengths.append(length)
                return result
            inside = [e for e in eavs if p < e < p + length]
            has_eav = p in eav_set
            good = has_eav and not inside
            valid, number = info[p] if has_eav else (False, 0)
            kind = IN if uncertain == 0 else EITHER
            bad = 0 if good else bad + 1
            # A second bad line without its EAV leaves lock at its XYZ word, before its LN words arrive.
            lost_here = bad >= 2 and not has_eav
            if lost_here:
                numbers.lose()
            adopted = numbers.adopt(valid, number, not lost_here)
            if bad >= 2:
                kind = DONT
            # Word q goes to position q % 3 of its row, and a row is written when its third word arrives. A row
            # that an input stopped before completing holds an older lap, or the background of a BIST run, and its
            # words leave black. The line number after the stop is not checked.
            words_kind = kind
            black_from = -1
            if p + ref_length + 2 > stop:
                kind = DONT
                black_from = stop - stop % 3 - p
                if black_from >= ref_length:
                    black_from = -1
            result.records.append(Record(p, cycle(p), cycle(p + 5), adopted, kind, black_from, words_kind))
            if bad >= 2:
                detect = p if not has_eav else inside[0]
                numbers.lose()
                unlocked_after = detect
                loss_late = cycle(min(p + length, stop - 1)) + 4
                result.clears.append((cycle(detect), loss_late))
                result.locks.append(Lock(gain_early, gain_late, cycle(detect), loss_late))
                result.lengths.append(length)
                position_early = max([e for e in eavs if e < detect], default=0)
                position = p + length
                break
            if uncertain and valid:
                uncertain -= 1
            m += 1


# BIST AND RESET WINDOWS
@dataclass
class Window:
    rise_early: int
    rise_late: int
    fall_early: int
    fall_late: int


def bist_windows(timing, case):
    windows = []
    for index in case.bist:
        op = case.regs[index]
        issue = timing.line_cycle(op.line, op.word)
        due = timing.line_cycle(op.due_line, op.due_word)
        windows.append(Window(issue, due + 8, issue + BIST_MIN_CYCLES,
                              due + 8 + BIST_MIN_CYCLES + BIST_SLACK_CYCLES))
    return windows


def reset_windows(timing, case):
    windows = []
    for reset in case.resets:
        low = timing.line_cycle(reset.line, reset.word)
        windows.append((low, low + reset.cycles + 3))
    return windows


# DECISIONS
@dataclass
class Status:
    kind: int
    q: int = 0
    lead: int = -1
    number: int = 0
    in_range: bool = False
    valid: bool = False       # a record stood at the decision
    pending: bool = False     # the next record may already stand at the decision
    cut: int = -1             # first word made black by the next segment or by a stop, -1 for none
    cut_certain: bool = True
    stale_word: int = -1      # first word of the first row that the input never completed, -1 for none
    stale: int = OUT          # a row of another lap lands in this line: OUT never, IN surely, EITHER maybe


def line_span(case):
    return case.ref_length * CYCLES // WORDS + 2


def decide(timing, case, track_result, bists, resets):
    result = []
    records = track_result.records
    span = line_span(case)
    # The reference runs on after the last line, so the decision of one more line can cut the last one.
    for line in range(case.ref_lines + 1):
        r0 = timing.line_cycle(line)
        d = timing.decision(line)
        number = timing.ref_number(line)
        hit = False
        for low, high in resets:
            if r0 <= high + 2 and r0 + span + POP_DELAY >= low - 8:
                hit = True
            elif high + 2 < r0:
                frames = [n for n in range(case.ref_lines)
                          if timing.line_cycle(n) > high + 2 and timing.ref_number(n) == 1]
                if not frames or line < frames[0]:
                    number = 0
        if hit:
            result.append(Status(DONT))
            continue
        made = [r for r in records if r.c0 <= r0]
        pending = [r for r in records if r0 < r.c0 and r.c5 < d]
        if not made:
            result.append(Status(OUT))
            continue
        record = made[-1]
        # rec_count - slots_since_line in the decision cycle; rec_count saturates at 2,047
        counted = timing.ref_slots_before(d - 1)
        lead = min(REC_COUNT_MAX, counted - timing.ref_slots_before(record.c0)) - (counted - timing.line_slot(line))
        state = Status(OUT, record.q, lead, record.number)
        cleared = False
        unsure = False
        for low, high in track_result.clears:
            if record.c0 <= high and low <= d:
                if high < d and record.c0 < low:
                    cleared = True
                else:
                    unsure = True
        for low, high in resets:
            if record.c0 <= high and low <= d:
                cleared = True
        in_range = record.number == number and 0 <= lead <= LEAD_MAX and not cleared
        state.in_range = in_range
        state.valid = not cleared and not unsure
        state.pending = bool(pending)
        if in_range:
            state.kind = record.words_kind
        if (pending or unsure) and in_range:
            state.kind = DONT
        # The words of an in-range line from the first row that its input never completed leave black.
        if record.black_from >= 0 and in_range:
            state.stale_word = record.black_from
            if state.kind in (IN, EITHER):
                state.cut = record.black_from
                state.stale = state.kind
            else:
                state.stale = EITHER
        for window in bists:
            if r0 + span + POP_DELAY < window.rise_early:
                continue
            settled = d > window.fall_late and record.c0 > window.fall_late
            if settled:
                continue
            if state.kind == IN:
                state.kind = HELD
            elif state.kind != OUT:
                state.kind = DONT
        result.append(state)
    # An in-range segment that does not continue the last one starts afresh: the old segment's words that would
    # pop after its decision are black.
    for line in range(case.ref_lines):
        old, new = result[line], result[line + 1]
        if old.kind not in (IN, EITHER) or new.kind in (OUT, HELD):
            continue
        if new.kind in (IN, EITHER) and new.q == old.q + case.ref_length:
            continue
        decision = timing.decision(line + 1)
        cut = next(k for k in range(case.ref_length + 1) if k == case.ref_length or timing.pop(line, k) > decision)
        if old.cut < 0 or cut < old.cut:
            old.cut = cut
            old.cut_certain = new.kind == IN
            # the fresh start may stop the reads before the first row that was not completed
            if old.stale != OUT:
                old.stale = EITHER
    return result[:case.ref_lines]


# REGISTER EFFECTS AND SWITCHING
def register_value(table, point, resets):
    last_reset = max([high for low, high in resets if low <= point], default=None)
    settled = None
    racing = None
    for value, issue, due in table:
        if last_reset is not None and issue <= last_reset:
            continue
        if due <= point:
            settled = value
        elif issue <= point:
            racing = value
    return settled, racing


def output_switches(timing, case):
    shadow = [[] for _ in range(OUTPUTS)]
    switch_line = [[] for _ in range(OUTPUTS)]
    for op in case.regs:
        if not op.write:
            continue
        issue = timing.line_cycle(op.line, op.word)
        due = timing.line_cycle(op.due_line, op.due_word)
        offset = op.address - PKG["ADDR_SHADOW"]
        if 0 <= offset < OUTPUTS:
            shadow[offset].append((op.data & MAP_MASK, issue, due))
        offset = op.address - PKG["ADDR_SWITCH"]
        if 0 <= offset < OUTPUTS:
            switch_line[offset].append((op.data & SWITCH_LINE_MASK, issue, due))
    resets = reset_windows(timing, case)
    events = []
    for output in range(OUTPUTS):
        previous_point = -1
        for line in range(case.ref_lines):
            point = timing.pop(line, SWITCH_WORD)
            if any(previous_point < low <= point for low, _ in resets):
                events.append(("sw", output, line, -1))
            previous_point = point
            number = timing.ref_number(line)
            if number == 0:
                continue
            source, source_race = register_value(shadow[output], point, resets)
            value, value_race = register_value(switch_line[output], point, resets)
            if source_race is not None and (value == number or value_race == number):
                raise ValueError(f"{case.name}: shadow map of output {output} written across its switch point "
                                 f"at reference line {line}")
            new = -1 if source is None else source
            if value_race is not None and (value_race == number or value == number):
                events.append(("swx", output, line, new))
            elif value == number:
                events.append(("sw", output, line, new))
    return events


# CASE
class Model:
    def __init__(self, case):
        self.case = case
        self.timing = Timing(case)
        self.bists = bist_windows(self.timing, case)
        self.resets = reset_windows(self.timing, case)
        self.tracks = []
        for source in range(len(case.inputs)):
            result = track(self.timing, source)
            for low, high in self.resets:
                kept = [r for r in result.records if r.c0 < low - 4]
                restart = 0
                while self.timing.input_cycle(source, restart) <= high + 4:
                    restart += 1
                after = track(self.timing, source, restart)
                locks = [Lock(k.gain_early, k.gain_late, min(k.loss_early, low), min(k.loss_late, low))
                         for k in result.locks if k.gain_early < low] + after.locks
                result = Track(kept + after.records, result.clears + [(low, high)] + after.clears, locks,
                               result.lengths + after.lengths)
            # After a reset the packer's pointer starts again at row position 0, at a word that the model does not
            # know exactly, so a line in which the input stops is not checked.
            stop = case.inputs[source].stop
            if stop >= 0 and any(low <= self.timing.input_cycle(source, stop) for low, _ in self.resets):
                for record in result.records:
                    if record.kind != record.words_kind or record.black_from >= 0:
                        record.words_kind = DONT
                        record.black_from = -1
            self.tracks.append(result)
        self.status = [decide(self.timing, case, self.tracks[s], self.bists, self.resets)
                       for s in range(len(case.inputs))]
        self.stale_events = [self.stale_windows(s) for s in range(len(case.inputs))]
        self.stale_clears = [self.resets + [(self.timing.line_cycle(op.line, op.word),
                                             self.timing.line_cycle(op.due_line, op.due_word))
                                            for op in case.regs if op.write and op.address == PKG["ADDR_STATUS_A"] + s]
                             for s in range(len(case.inputs))]
        self.events = output_switches(self.timing, case)
        self.check()

    # STALE FLAG
    def stale_windows(self, source):
        # (earliest, latest, certain) cycles in which the first row of another lap of a line lands. A row is asked
        # for while the read side holds at most RAB_DEPTH words, so for depths 3 to 5 it lands less than 16 words
        # ahead of its first word's pop, and never before the line's decision.
        windows = []
        for line, state in enumerate(self.status[source]):
            if state.stale == OUT:
                continue
            latest = self.timing.pop(line, state.stale_word)
            earliest = self.timing.decision(line)
            if state.stale_word >= 16:
                earliest = max(earliest, self.timing.pop(line, state.stale_word - 16))
            windows.append((earliest, latest, state.stale == IN))
        return windows

    def stale_at(self, source, low, high):
        # The stale flag for a read between cycles low and high: True, False, or None when it is not known.
        events = self.stale_events[source]
        if any(early <= high and low <= late for early, late, _ in events):
            return None
        events = [event for event in events if event[1] < low]
        if not events:
            return False
        clears = [(first, last) for first, last in self.stale_clears[source] if first <= high]
        if any(low <= last for _, last in clears):
            return None
        if clears:
            first, last = max(clears, key=lambda clear: clear[1])
            if any(early <= last and first <= late for early, late, _ in events):
                return None
            events = [event for event in events if event[0] > last]
        if any(certain for _, _, certain in events):
            return True
        if events:
            return None
        return False

    def check(self):
        case = self.case
        end = self.timing.line_cycle(case.ref_lines) + OUTPUT_LATENCY
        for source, case_input in enumerate(case.inputs):
            words = sum(line.length for line in case_input.lines) - case_input.offset
            if case_input.stop < 0 and self.timing.input_cycle(source, words) < end:
                raise ValueError(f"{case.name}: input {source} runs out of lines before the end")
        previous = None
        for op in case.regs:
            issue = self.timing.line_cycle(op.line, op.word)
            if previous is not None and issue < previous:
                raise ValueError(f"{case.name}: register accesses out of order at line {op.line}")
            previous = issue
        for op in case.regs:
            issue = self.timing.line_cycle(op.line, op.word)
            due = self.timing.line_cycle(op.due_line, op.due_word)
            if due - issue < REG_ACCESS_CYCLES:
                raise ValueError(f"{case.name}: register access at line {op.line} word {op.word} has under "
                                 f"{REG_ACCESS_CYCLES} cycles")
        span = line_span(case)
        for window in self.bists:
            for kind, output, line, _ in self.events:
                point = self.timing.pop(line, SWITCH_WORD)
                if window.rise_early - span <= point <= window.fall_late + 4 * span + 4 * DECISION_DELAY:
                    raise ValueError(f"{case.name}: output {output} switches at line {line} during BIST")

    # STATUS READS
    def decision_before(self, cycle):
        latest = None
        for line in range(self.case.ref_lines):
            if self.timing.decision(line) + 4 < cycle:
                latest = line
        return latest

    def locked_at(self, source, low, high):
        for lock in self.tracks[source].locks:
            if lock.gain_late + 40 <= low and high <= lock.loss_early:
                return True
        for lock in self.tracks[source].locks:
            if lock.gain_early - 8 <= high and low <= lock.loss_late + 40:
                return None
        return False

    def length_at(self, source, low, high):
        for lock, length in zip(self.tracks[source].locks, self.tracks[source].lengths):
            if lock.gain_late + 40 <= low and high <= lock.loss_early:
                return length
        return None

    def number_at(self, source, low, high):
        records = self.tracks[source].records
        before = [r for r in records if r.c5 + 16 < low]
        if not before or any(low - 16 <= r.c5 <= high for r in records):
            return None
        record = before[-1]
        return record.number if record.kind == IN else None

    def status_read(self, op):
        # Expected fields of a status read issued at op.line/op.word and acknowledged by the due word.
        low = self.timing.line_cycle(op.line, op.word)
        high = self.timing.line_cycle(op.due_line, op.due_word)
        first = self.decision_before(low)
        decided = first is not None and first == self.decision_before(high)
        for source in range(INPUTS):
            state = self.status[source][first] if decided else None
            if state is not None and state.kind in (DONT, HELD, EITHER):
                state = None
            locked = self.locked_at(source, low, high)
            mask = 0
            value = 0
            if op.address == PKG["ADDR_STATUS_A"] + source:
                mask |= STATUS_A_ZERO
                if locked is not None:
                    mask |= STATUS_LOCKED
                    value |= STATUS_LOCKED if locked else 0
                if state is not None:
                    mask |= STATUS_IN_RANGE
                    value |= STATUS_IN_RANGE if state.kind == IN else 0
                stale = self.stale_at(source, low, high)
                if stale is not None:
                    mask |= STATUS_STALE
                    value |= STATUS_STALE if stale else 0
                number = self.number_at(source, low, high) if locked else None
                if number is not None:
                    mask |= STATUS_LINE_MASK
                    value |= number << STATUS_LINE_SHIFT
                return mask, value
            if op.address == PKG["ADDR_STATUS_B"] + source:
                mask |= STATUS_B_ZERO
                # the lead of the last decision, 7FFh when it is negative or no record stood
                whole = self.status[source][first] if decided else None
                if whole is not None and whole.kind not in (DONT, HELD) and not whole.pending:
                    mask |= STATUS_LEAD_MASK
                    lead = whole.lead if whole.valid and whole.lead >= 0 else 0x7FF
                    value |= min(lead, 0x7FF) << STATUS_LEAD_SHIFT
                length = self.length_at(source, low, high) if locked else None
                if length is not None:
                    mask |= STATUS_LENGTH_MASK
                    value |= length << STATUS_LENGTH_SHIFT
                return mask, value
        return op.mask, op.value

    # CASE FILE
    def write(self, path, generator):
        case = self.case
        text = [f"# Generated by {generator} with model/xpt_model.py from the specification; do not edit."]
        text += [f"# {line}" for line in case.description]
        text.append(f"case {case.name}")
        text.append(f"start {case.start}")
        text.append(f"ref {case.ref_length} {case.ref_pre} {case.ref_frame} {case.ref_lines}")
        text.append(f"regclk {int(round(case.reg_period_ns * 1000))}")
        for source, case_input in enumerate(case.inputs):
            text.append(f"in {source} {case_input.phase} {case_input.offset} {case_input.stop}")
            runs = []
            for line in case_input.lines:
                if runs:
                    count, length, frame, first = runs[-1]
                    if length == line.length and frame == line.frame and \
                            (first - 1 + count) % frame + 1 == line.number:
                        runs[-1][0] += 1
                        continue
                runs.append([1, line.length, line.frame, line.number])
            for count, length, frame, first in runs:
                text.append(f"seg {source} {count} {length} {frame} {first}")
            for j, line in enumerate(case_input.lines):
                for kind, argument in line.errors:
                    text.append(f"err {source} {j} {kind} {argument}")
        for op in case.regs:
            # a read that gives its own mask keeps it; a status read without one is judged by the model
            mask, value = (op.mask, op.value) if op.write or op.mask else self.status_read(op)
            text.append(f"reg {op.line} {op.word} {int(op.write)} {op.address} {op.data} {mask} {value} "
                        f"{op.due_line} {op.due_word}")
        for reset in case.resets:
            text.append(f"rst {reset.line} {reset.word} {reset.cycles} {reset.mode}")
        for source in range(len(case.inputs)):
            runs = []
            for line, state in enumerate(self.status[source]):
                if runs:
                    run = runs[-1]
                    kind, first, last, q, step = run
                    if kind == state.kind and last == line - 1:
                        if kind in (OUT, DONT):
                            run[2] = line
                            continue
                        if first == last:
                            run[4] = state.q - q
                            run[2] = line
                            continue
                        if state.q == q + step * (line - first):
                            run[2] = line
                            continue
                runs.append([state.kind, line, line, state.q if state.kind not in (OUT, DONT) else 0, 0])
            for kind, first, last, q, step in runs:
                text.append(f"st {source} {first} {last} {kind} {q} {step}")
        for source in range(len(case.inputs)):
            for line, state in enumerate(self.status[source]):
                if state.cut >= 0:
                    text.append(f"cut {source} {line} {state.cut} {int(state.cut_certain)}")
        for kind, output, line, source in self.events:
            text.append(f"{kind} {output} {line} {source}")
        for window in self.bists:
            black = BIST_MIN_CYCLES - (window.rise_late - window.rise_early)
            text.append(f"bistmin {max(0, black // line_span(case) - 2)}")
        if case.figure:
            text.append(f"fig {case.figure[0]} {case.figure[1]}")
        text.append("end")
        Path(path).write_text("\n".join(text) + "\n")

    def summary(self):
        counts = {}
        for rows in self.status:
            for state in rows:
                counts[state.kind] = counts.get(state.kind, 0) + 1
        names = {OUT: "out", IN: "in", EITHER: "either", HELD: "held", DONT: "unchecked"}
        return ", ".join(f"{names[k]} {v}" for k, v in sorted(counts.items()))
