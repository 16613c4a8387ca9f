import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from xpt_model import (BIST_BUSY, BIST_DONE, BIST_PASS, BIST_START, CYCLES, DONT, EITHER, ERR_EAV_MISSING,
                       ERR_EXTRA_EAV, ERR_LN0_FLIP, ERR_XYZ, HELD, IN, INPUTS, OUT, OUTPUTS, PKG, REC_COUNT_MAX, ROOT,
                       STATUS_LEAD_MASK, STATUS_LEAD_SHIFT, STATUS_LENGTH_MASK, STATUS_LINE_MASK, STATUS_LOCKED,
                       STATUS_IN_RANGE, STATUS_STALE, SWITCH_RESET, WORD_MASK,
                       Case, Input, Line, Model, RegOp, Reset, Timing, pulses_before)

GENERATOR = "model/make_cases.py"

# A register access is given this many core cycles from its start to its acknowledge.
ACCESS_BUDGET = 64

# Core cycles from the start of one access to the start of the next: 14 reg_clk edges of 25 ns from the request
# to the fall of the acknowledge, and one more edge to see the start time.
ACCESS_CYCLES = 48

# Idle cycles after an input stops at which its status reads locked, and then unlocked (timeout 6,700 cycles).
STOP_LOCKED_CYCLES = 3700
STOP_UNLOCKED_CYCLES = 6950


# COMMON ROUTINES
def aligned(case, lead, phase, length=None):
    # An input whose line N starts lead reference words ahead of reference line N.
    length = length or case.ref_length
    shift, offset = divmod(lead, length)
    result = Input(phase=phase, offset=offset, shift=shift)
    for j in range(case.ref_lines + shift + 4):
        result.lines.append(Line(length, (j + shift - case.ref_pre) % case.ref_frame + 1, case.ref_frame))
    return result


def own_format(length, frame, count, offset=0, phase=0, first=1):
    return Input(phase=phase, offset=offset).add(count, length, frame, first)


def line_of(case_input, ref_line):
    # the input line that carries the number of a reference line
    return ref_line - case_input.shift


class Host:
    def __init__(self, case):
        self.case = case
        self.timing = Timing(case)
        self.free = 0

    def place(self, cycle):
        slot = self.timing.ref_slots_before(cycle) + 1
        return divmod(slot, self.case.ref_length)

    def op(self, line, word, write, address, data=0, mask=0, value=0):
        # An access that waits for the one before it starts when that one is done, and is placed there.
        if self.timing.line_cycle(line, word) < self.free:
            line, word = self.place(self.free)
        start = self.timing.line_cycle(line, word)
        due_line, due_word = self.place(start + ACCESS_BUDGET)
        if due_line >= self.case.ref_lines:
            raise ValueError(f"{self.case.name}: register access at line {line} word {word} ends after the run")
        self.free = start + ACCESS_CYCLES
        op = RegOp(line, word, write, address, data, mask, value, due_line, due_word)
        self.case.regs.append(op)
        return len(self.case.regs) - 1

    def write(self, line, word, address, data):
        return self.op(line, word, True, address, data)

    def read(self, line, word, address, mask=0, value=0):
        return self.op(line, word, False, address, 0, mask, value)

    def read_at(self, cycle, address):
        line, word = self.place(cycle)
        return self.read(line, word, address)


def reset_values():
    # every register at its reset value, and addresses that hold none
    values = []
    for s in range(INPUTS):
        values.append((PKG["ADDR_STATUS_A"] + s, 0))
    for k in range(OUTPUTS):
        values.append((PKG["ADDR_SHADOW"] + k, k))
        values.append((PKG["ADDR_SWITCH"] + k, SWITCH_RESET))
        values.append((PKG["ADDR_ACTIVE"] + k, k))
    values.append((PKG["ADDR_BIST_CTRL"], 0))
    values.append((PKG["ADDR_BIST_FAIL"], 0))
    values.append((PKG["ADDR_ID"], PKG["ID_VALUE"]))
    for address in (0x072, 0x07E, 0x080, 0x100, 0x3FF):
        values.append((address, 0))
    return values


def startup_reads(case):
    # Reads made after the reset and before the reference starts, so before any decision.
    values = reset_values()
    case.start = ACCESS_CYCLES * (len(values) + 4) + 100
    for address, value in values:
        case.regs.append(RegOp(-1, 0, False, address, 0, WORD_MASK, value, 0, 0))


def switch_setup(case, host, line, word, sources, switch_lines):
    for k in range(OUTPUTS):
        host.write(line, word, PKG["ADDR_SWITCH"] + k, switch_lines[k])
    for k in range(OUTPUTS):
        host.write(line, word, PKG["ADDR_SHADOW"] + k, sources[k])


def frame_line(case, frame, number):
    return case.ref_pre + frame * case.ref_frame + number - 1


def status_sweep(host, line, word, sources):
    for s in sources:
        host.read(line, word, PKG["ADDR_STATUS_A"] + s)
        host.read(line, word, PKG["ADDR_STATUS_B"] + s)


def final_sweep(case, host):
    # STATUS_A of every input at the end of the run: the sticky stale and underflow bits read 0.
    timing = Timing(case)
    start = timing.line_cycle(case.ref_lines) - INPUTS * ACCESS_CYCLES - 2 * ACCESS_BUDGET
    if start < host.free:
        raise ValueError(f"{case.name}: no time for the final status reads")
    for s in range(INPUTS):
        host.read_at(start + s * ACCESS_CYCLES, PKG["ADDR_STATUS_A"] + s)


def stop_after(case, source, ref_line):
    # The input stops two words after the start of its line that carries reference line ref_line's number.
    case_input = case.inputs[source]
    case_input.stop = case_input.starts()[line_of(case_input, ref_line)] + 2


def timeout_reads(case, sources):
    # Status of each stopped input while the idle count runs and after the timeout.
    timing = Timing(case)
    plan = []
    for s in sources:
        stop = timing.input_cycle(s, case.inputs[s].stop)
        plan.append((stop + STOP_LOCKED_CYCLES, s))
        plan.append((stop + STOP_UNLOCKED_CYCLES, s))
    return sorted(plan)


def ref_tick(timing, cycle):
    # ref_word at the pins in this cycle
    x = cycle - timing.case.start
    return pulses_before(x + 1) - pulses_before(x) if x >= 0 else 0


def decision_lead(timing, source, ref_line):
    # rec_count - slots_since_line at the decision of ref_line for the record of the input's line
    case_input = timing.case.inputs[source]
    q = case_input.starts()[line_of(case_input, ref_line)]
    c0 = timing.input_cycle(source, q)
    counted = timing.ref_slots_before(timing.decision(ref_line) - 1)
    lead = min(REC_COUNT_MAX, counted - timing.ref_slots_before(c0)) - (counted - timing.line_slot(ref_line))
    return lead, (ref_tick(timing, c0), ref_tick(timing, c0 + 1))


def boundary_input(case, target, lines, wanted, first_phase):
    # An aligned input whose measured lead is exactly target at each of lines, with the reference
    # word pattern next to its first word (ticks at c0 and c0 + 1) in the wanted set at each line.
    # The search starts at first_phase, so inputs of one target get different phases.
    timing = Timing(case)
    source = len(case.inputs)
    best = None
    for step in range(CYCLES):
        phase = (first_phase + step) % CYCLES
        for lead in (target, target - 1, target + 1):
            case.inputs.append(aligned(case, lead, phase))
            results = [decision_lead(timing, source, line) for line in lines]
            case.inputs.pop()
            if any(value != target for value, _ in results):
                continue
            patterns = {pattern for _, pattern in results}
            score = len(patterns & wanted)
            if best is None or score > best[0]:
                best = (score, lead, phase)
    if best is None:
        raise ValueError(f"{case.name}: no phase gives a lead of {target}")
    case.inputs.append(aligned(case, best[1], best[2]))


# CASES
def workload():
    case = Case("workload", [
        "Peak workload: all 32 inputs locked on 2,200-word lines whose active picture is the RP 198 check field,",
        "leads spread over 0 to 700 words, every output switching in every frame, every bank at its full rate.",
        "The figure window is the second frame."],
        ref_length=2200, ref_pre=3, ref_frame=3, ref_lines=3 + 2 * 3)
    for s in range(INPUTS):
        case.inputs.append(aligned(case, round(s * 700 / 31), (s * 37) % CYCLES))
    host = Host(case)
    switch_lines = [2 + k % 2 for k in range(OUTPUTS)]
    source = lambda k, frame: (k + 16 * (frame % 2) + 3 * frame) % INPUTS
    switch_setup(case, host, 0, 100, [source(k, 0) for k in range(OUTPUTS)], switch_lines)
    for frame in range(2):
        for number in range(2, case.ref_frame + 1):
            line = frame_line(case, frame, number) + 1
            if line >= case.ref_lines - 1:
                continue
            for k in range(OUTPUTS):
                if switch_lines[k] == number:
                    host.write(line, 40, PKG["ADDR_SHADOW"] + k, source(k, frame + 1))
    final_sweep(case, host)
    case.figure = (frame_line(case, 1, 1), case.ref_lines)
    return case


LEAD_CHOSEN = [0, 1, 6, 700, 701, 768, 900]
LEAD_BOUNDARY = [700, 0, 700, 0, 700, 699, 701, 700, 0]
LEAD_LINES = (4, 5)


def leads():
    case = Case("leads", [
        "Leads of 0, 1, 6 and 700 words come out aligned (R1); 701, 768 and 900 words are black (R2).",
        "Inputs 0 to 6 carry those leads on the reference cadence; inputs 7 to 15 sit at the limits of the",
        "range (0, 699, 700 and 701 words as measured) with the reference word pattern next to their first word",
        "varied; outputs 0 to 15 show inputs 0 to 15. STATUS_B of every input is read after two decisions and",
        "STATUS_A after a third. 1,100-word lines put each line start at another row position. A reset after",
        "the decision of the last line sets every lead back to 7FFh, read before the next decision."],
        ref_length=1100, ref_pre=4, ref_frame=4, ref_lines=4 + 4)
    for lead in LEAD_CHOSEN:
        case.inputs.append(aligned(case, lead, 0))
    for index, target in enumerate(LEAD_BOUNDARY):
        boundary_input(case, target, LEAD_LINES, {(1, 0), (0, 1)}, index * 47)
    for s in range(len(case.inputs), INPUTS):
        case.inputs.append(aligned(case, (s * 97) % 700, (s * 53) % CYCLES))
    host = Host(case)
    switch_setup(case, host, 0, 200, list(range(OUTPUTS)), [1] * OUTPUTS)
    for line in LEAD_LINES:
        for s in range(INPUTS):
            host.read(line, 30, PKG["ADDR_STATUS_B"] + s)
    for s in range(INPUTS):
        host.read(LEAD_LINES[-1] + 1, 30, PKG["ADDR_STATUS_A"] + s)
    # reset after the decision of the last line
    line = case.ref_lines - 1
    case.resets.append(Reset(line, 30, 12, 0))
    for s in range(INPUTS):
        host.read(line, 60, PKG["ADDR_STATUS_B"] + s, WORD_MASK, 0x7FF << 16)
    return case


def expect(model, source, line, kinds):
    state = model.status[source][line]
    if state.kind not in kinds:
        raise ValueError(f"{model.case.name}: input {source} at reference line {line} is {state.kind}, "
                         f"not one of {kinds}")


def leads_checked(model):
    case = model.case
    timing = model.timing
    for line in LEAD_LINES:
        for source in range(4):
            expect(model, source, line, (IN, EITHER))
        for source in range(4, 7):
            expect(model, source, line, (OUT,))
        for index, target in enumerate(LEAD_BOUNDARY):
            source = len(LEAD_CHOSEN) + index
            lead, _ = decision_lead(timing, source, line)
            if lead != target:
                raise ValueError(f"leads: input {source} has a lead of {lead} at line {line}, not {target}")
            expect(model, source, line, (IN, EITHER) if lead <= PKG["LEAD_MAX"] else (OUT,))
    # every lead is read back at each decision
    for source in range(INPUTS):
        reads = [op for op in case.regs if not op.write and op.address == PKG["ADDR_STATUS_B"] + source]
        checked = [op for op in reads if model.status_read(op)[0] & STATUS_LEAD_MASK]
        if len(checked) < 2:
            raise ValueError(f"leads: the lead of input {source} is checked {len(checked)} times")


# ERRORS
# Events of one input, as (frame, number in frame, kind, argument). Frames are 8 lines long; frame B carries
# the first part of the last-line lesson and its errors, frame D the check of the lesson and the LN0 errors
# that need a differing line, frame F a valid jump of the line number and single errors.
ERROR_FRAME = 8
LAST_LINES = (2045, 2046, 2047)


def error_events(base):
    b, c, d, f = base, base + 1, base + 2, base + 4
    return [
        (b, 2, ERR_EAV_MISSING, 0),       # one missing EAV: lock holds
        (b, 3, ERR_LN0_FLIP, 3),          # line 3 reads a valid 1 once: teaches nothing
        (b, 4, ERR_XYZ, 0),               # one errored XYZ
        (d, 2, ERR_XYZ, 0),               # errored EAV whose LN0 reads a valid 6 ...
        (d, 2, ERR_LN0_FLIP, 4),
        (d, 3, ERR_LN0_FLIP, 4),          # ... then a valid 7 after it: not adopted
        (d, 5, ERR_LN0_FLIP, 2),          # valid 4, then valid 4: two wrong numbers that do not follow
        (d, 6, ERR_LN0_FLIP, 3),
        (f, 1, ERR_EAV_MISSING, 0),       # no EAV on line 1: the learned last line predicts it
        (f, 2, ERR_LN0_FLIP, 4),          # valid 6, then valid 7: the jump is adopted
        (f, 3, ERR_LN0_FLIP, 4),
        (f, 6, ERR_LN0_FLIP, 8),          # invalid LN0
        (f, 7, ERR_EXTRA_EAV, 20),        # one EAV at a wrong word
    ], [(b, n) for n in (6, 7, 8)] + [(c, n) for n in (6, 7, 8)]


def errors():
    case = Case("errors", [
        "Lines of 120 words in frames of 8 lines; inputs of 4k + 1 and 4k + 3 have lines of 121 and 119 words, so",
        "their segments start afresh at every line and the last words before each decision are black. Every",
        "input passes one missing EAV, one errored XYZ, one EAV at a wrong word and a missing EAV on line 1",
        "without losing a line. It also passes LN0 errors: a single valid 1, an errored EAV with a valid wrong",
        "number followed by the next number, two wrong numbers in a row, and a valid jump that is adopted on its",
        "second line. Every input ends two frames (2045 to 2047) on another last line, learns it from the 2 that",
        "follows a 1, and starts the next frame in range. Outputs show the even inputs in even frames and the odd",
        "inputs in odd frames, where each input has its events. Input 30 changes to 140-word lines at the end and",
        "is read by status."],
        ref_length=120, ref_pre=4, ref_frame=ERROR_FRAME, ref_lines=4 + 8 * ERROR_FRAME)
    for s in range(INPUTS):
        phase = (s * 41) % CYCLES
        if s % 4 == 1:
            case.inputs.append(aligned(case, 72 + (s * 7) % 28, phase, length=121))
        elif s % 4 == 3:
            case.inputs.append(aligned(case, 4 + (s * 5) % 30, phase, length=119))
        else:
            case.inputs.append(aligned(case, 4 + (s * 11) % 87, phase))
    for s in range(INPUTS):
        case_input = case.inputs[s]
        events, last_lines = error_events(2 + s % 2)
        for frame, number, kind, argument in events:
            case_input.lines[line_of(case_input, frame_line(case, frame - 1, number))].errors.append((kind, argument))
        for index, (frame, number) in enumerate(last_lines):
            line = case_input.lines[line_of(case_input, frame_line(case, frame - 1, number))]
            line.number = LAST_LINES[index % 3]
    # input 30 changes to 140-word lines after its events
    thirty = case.inputs[30]
    change = line_of(thirty, frame_line(case, 6, 1))
    thirty.lines = thirty.lines[:change] + [Line(140, n % ERROR_FRAME + 1, ERROR_FRAME) for n in range(40)]
    host = Host(case)
    for k in range(OUTPUTS):
        host.write(0, 0, PKG["ADDR_SWITCH"] + k, ERROR_FRAME)
    for frame in range(7):
        # sources from the switch point of this frame's last line: even inputs in frames 2, 4 and 6
        odd = frame % 2 == 1
        for k in range(OUTPUTS):
            host.write(frame_line(case, frame, 2), 0, PKG["ADDR_SHADOW"] + k, 2 * k + int(odd))
        # status of two inputs in each of the other lines, so every input is also read where no output shows it
        for line in range(frame_line(case, frame, 6), min(frame_line(case, frame + 1, 2), frame_line(case, 6, 8))):
            for s in ((2 * line) % INPUTS, (2 * line + 5) % INPUTS):
                host.read(line, 50, PKG["ADDR_STATUS_A"] + s)
    host.read(frame_line(case, 6, 7), 90, PKG["ADDR_STATUS_B"] + 30)
    final_sweep(case, host)
    return case


def errors_checked(model):
    case = model.case
    for s in range(INPUTS):
        base = 2 + s % 2
        # the lesson's check line and the lines after each single error are in range
        for frame, number in ((base + 2, 1), (base, 3), (base, 5), (base + 2, 4), (base + 2, 7), (base + 4, 1),
                              (base + 4, 5), (base + 4, 8)):
            expect(model, s, frame_line(case, frame - 1, number), (IN,))
        # the valid jump is adopted: its second line and the next are out of range
        for number in (3, 4):
            expect(model, s, frame_line(case, base + 3, number), (OUT,))
    for s in range(0, INPUTS, 4):
        cuts = [state for state in model.status[s + 1] if state.cut >= 0 and state.cut_certain]
        if len(cuts) < 20:
            raise ValueError(f"errors: input {s + 1} has {len(cuts)} segments cut by a fresh start")


def lines():
    case = Case("lines", [
        "Whole lines of 4,125 words on the reference and the even inputs (R6), shown on outputs 0 to 15; the odd",
        "inputs have lines of 2,750 and 2,200 words (R7) and are read by status: locked and line length, then each",
        "stops and reads locked until its idle timeout and unlocked after it. Input 31 changes from 2,200 to",
        "2,640 words a line before it stops: black, unlocked, locked again with the new length."],
        ref_length=4125, ref_pre=4, ref_frame=3, ref_lines=4 + 2)
    for s in range(INPUTS):
        if s % 2 == 0:
            case.inputs.append(aligned(case, round(s * 350 / 15), (s * 29) % CYCLES))
        elif s % 4 == 1:
            case.inputs.append(own_format(2750, 1125, 20, offset=(s * 331) % 2750, phase=(s * 13) % CYCLES))
        else:
            case.inputs.append(own_format(2200, 1125, 24, offset=(s * 211) % 2200, phase=(s * 7) % CYCLES))
    last = case.inputs[31]
    last.lines = last.lines[:2] + [Line(2640, n, 1125) for n in range(20, 40)]
    timing = Timing(case)
    host = Host(case)
    switch_setup(case, host, 0, 100, [2 * k for k in range(OUTPUTS)], [1] * OUTPUTS)
    odd = list(range(1, INPUTS, 2))
    status_sweep(host, 2, 2000, odd)
    for s in odd[:-1]:
        starts = case.inputs[s].starts()
        read_end = timing.line_cycle(3, 0)
        j = next(j for j, q in enumerate(starts) if timing.input_cycle(s, q) > read_end)
        case.inputs[s].stop = starts[j] + 2
    # input 31 stops right after the EAV that locks it on 2,640-word lines
    last.stop = last.starts()[8] + 8
    plan = timeout_reads(case, odd)
    plan.append((timing.line_cycle(4, 100), -1))
    plan.append((timing.input_cycle(31, last.stop) + 1500, -2))
    plan.sort()
    for cycle, s in plan:
        if s >= 0:
            host.read_at(cycle, PKG["ADDR_STATUS_A"] + s)
        elif s == -1:
            status_sweep(host, 4, 100, range(0, INPUTS, 2))
        else:
            host.read_at(cycle, PKG["ADDR_STATUS_B"] + 31)
    final_sweep(case, host)
    return case


def lines_checked(model):
    case = model.case
    for s in range(0, INPUTS, 2):
        for line in (4, 5):
            expect(model, s, line, (IN, EITHER))
    for s in range(1, INPUTS, 2):
        reads = [op for op in case.regs if not op.write and op.address == PKG["ADDR_STATUS_A"] + s]
        states = [model.status_read(op) for op in reads]
        locked = [value & STATUS_LOCKED for mask, value in states if mask & STATUS_LOCKED]
        if not locked or not locked[-1] == 0 or not any(locked):
            raise ValueError(f"lines: input {s} is not read locked and then unlocked: {locked}")
    reads = [op for op in case.regs if not op.write and op.address == PKG["ADDR_STATUS_B"] + 31]
    mask, value = model.status_read(reads[-1])
    if not mask & STATUS_LENGTH_MASK or value & STATUS_LENGTH_MASK != 2640:
        raise ValueError("lines: input 31's new line length is not read")


def switch():
    case = Case("switch", [
        "Short lines of 200 words. All 16 outputs switch on one word (line 3 of the first frame). In the second",
        "frame output 0's switch line is written as its switch point passes, and output 1 is mapped to input 31,",
        "which never delivers a word (black). Every output switches again in the third frame. Inputs of 4k and",
        "4k + 2 have lines of 201 and 199 words, so their segments start afresh at every line."],
        ref_length=200, ref_pre=12, ref_frame=10, ref_lines=12 + 3 * 10 + 6)
    for s in range(INPUTS):
        phase = (s * 67) % CYCLES
        if s % 4 == 0:
            case.inputs.append(aligned(case, 120 + (s * 13) % 60, phase, length=201))
        elif s % 4 == 2:
            case.inputs.append(aligned(case, 4 + (s * 13) % 60, phase, length=199))
        else:
            case.inputs.append(aligned(case, (s * 13) % 170, phase))
    case.inputs[31].stop = 0
    host = Host(case)
    switch_setup(case, host, 1, 0, [(k + 5) % 16 for k in range(OUTPUTS)], [3] * OUTPUTS)
    for k in range(OUTPUTS):
        host.write(frame_line(case, 0, 4), 10, PKG["ADDR_SHADOW"] + k, 16 + k)
    host.write(frame_line(case, 0, 8), 10, PKG["ADDR_SHADOW"] + 1, 31)
    for k in range(OUTPUTS):
        host.write(frame_line(case, 1, 3), 100, PKG["ADDR_SHADOW"] + k, (k * 3) % 31)
    # output 0's switch line is written as word 8 of line 6 of the second frame pops
    timing = Timing(case)
    point = timing.pop(frame_line(case, 1, 6), PKG["SWITCH_WORD"])
    line, word = divmod(timing.ref_slots_before(point - 24), case.ref_length)
    host.free = 0
    host.write(line, word, PKG["ADDR_SWITCH"] + 0, 6)
    for k in range(OUTPUTS):
        host.read(frame_line(case, 2, 4), 10, PKG["ADDR_SHADOW"] + k, WORD_MASK, (k * 3) % 31)
        host.read(frame_line(case, 2, 4), 10, PKG["ADDR_ACTIVE"] + k, WORD_MASK, (k * 3) % 31)
    final_sweep(case, host)
    return case


def switch_checked(model):
    for s in range(0, INPUTS, 2):
        cuts = [state for state in model.status[s] if state.cut >= 0 and state.cut_certain]
        if len(cuts) < 20:
            raise ValueError(f"switch: input {s} has {len(cuts)} segments cut by a fresh start")


def regport():
    case = Case("regport", [
        "Register port on a 24.7 ns reg_clk, so requests meet every phase of clk. Before the reference starts,",
        "every register but STATUS_B (read after a reset in the leads case) is read at its reset value, with",
        "addresses that hold none. Then back-to-back writes and",
        "read-back of maps and switch lines, writes to read-only registers and to empty addresses, then three",
        "resets in mid-traffic: with both clocks running, with clk stopped while the register side leaves reset,",
        "and with reg_clk stopped while the core leaves reset. Each reset is followed by a read in the first",
        "reg_clk cycle after the register side leaves reset."],
        ref_length=100, ref_pre=30, ref_frame=16, ref_lines=30 + 16 * 5, reg_period_ns=24.7)
    startup_reads(case)
    for s in range(INPUTS):
        case.inputs.append(aligned(case, (s * 11) % 70, (s * 23) % CYCLES))
    host = Host(case)
    switch_setup(case, host, 1, 0, [(k * 7) % 32 for k in range(OUTPUTS)], [1] * OUTPUTS)
    for k in range(OUTPUTS):
        host.read(1, 0, PKG["ADDR_SHADOW"] + k, WORD_MASK, (k * 7) % 32)
        host.read(1, 0, PKG["ADDR_SWITCH"] + k, WORD_MASK, 1)
    host.read(1, 0, PKG["ADDR_ID"], WORD_MASK, PKG["ID_VALUE"])
    # writes to read-only registers and empty addresses change nothing; a STATUS_A write clears only stale
    line = 12
    for address in (PKG["ADDR_ACTIVE"] + 2, PKG["ADDR_ID"], PKG["ADDR_BIST_FAIL"], 0x3FF, 0x080,
                    PKG["ADDR_STATUS_B"] + 3, PKG["ADDR_STATUS_A"] + 4):
        host.write(line, 0, address, WORD_MASK)
    host.read(line, 0, PKG["ADDR_ACTIVE"] + 2, WORD_MASK, 2)
    host.read(line, 0, PKG["ADDR_ID"], WORD_MASK, PKG["ID_VALUE"])
    host.read(line, 0, PKG["ADDR_BIST_FAIL"], WORD_MASK, 0)
    host.read(line, 0, PKG["ADDR_BIST_CTRL"], WORD_MASK, 0)
    host.read(line, 0, 0x3FF, WORD_MASK, 0)
    host.read(line, 0, 0x080, WORD_MASK, 0)
    host.read(line, 0, PKG["ADDR_STATUS_B"] + 3)
    host.read(line, 0, PKG["ADDR_STATUS_A"] + 4)
    for index, mode in enumerate((0, 1, 2)):
        line = frame_line(case, 1 + index, 4)
        # a write is under way when rst_n falls
        for k in range(3):
            host.write(line, 0, PKG["ADDR_SHADOW"] + k, (k * 7) % 32)
        case.resets.append(Reset(line, 20, 12, mode))
        host.free = 0
        after = line + 4
        for k in range(4):
            host.write(after, 10, PKG["ADDR_SWITCH"] + k, 1)
            host.write(after, 10, PKG["ADDR_SHADOW"] + k, (k * 7 + index + 1) % 32)
        for k in range(4):
            host.read(after, 10, PKG["ADDR_SHADOW"] + k, WORD_MASK, (k * 7 + index + 1) % 32)
        host.read(after, 10, PKG["ADDR_ID"], WORD_MASK, PKG["ID_VALUE"])
    final_sweep(case, host)
    return case


# BIST ENTRY AGAINST A LINE START
# The bench's clocks are fixed, so the bank slices first see hold of the first run in one known cycle: 13 cycles
# after the start write is issued (w + 2 for the write's register access w, measured on the RTL). A record is
# confirmed 4 cycles after its LN1 word is at the pins. Input 22's confirmation falls in that first hold cycle, so
# its record is cancelled; input 23's falls one cycle earlier and stands. If the register port or the tracker
# moves either cycle, one of the two STATUS_B reads fails.
ENTRY_HOLD_DELAY = 13
CONFIRM_DELAY = 4
ENTRY_CANCELLED = 22
ENTRY_KEPT = 23


def confirm_at(case, source, target, first_lead):
    # Replaces an aligned input by one whose record of some line is confirmed in cycle target.
    timing = Timing(case)
    phase = case.inputs[source].phase
    for lead in range(first_lead, first_lead + 64):
        for step in range(CYCLES):
            candidate = aligned(case, lead, (phase + step) % CYCLES)
            case.inputs[source] = candidate
            if any(timing.input_cycle(source, q + 5) + CONFIRM_DELAY == target for q in candidate.starts()):
                return
    raise ValueError(f"{case.name}: no input {source} is confirmed in cycle {target}")


def standing_read(case, host, line, word, source, hold_first):
    # STATUS_B read after a decision under hold: the lead of the newest record confirmed before hold_first.
    timing = Timing(case)
    op = case.regs[host.read(line, word, PKG["ADDR_STATUS_B"] + source)]
    low = timing.line_cycle(op.line, op.word)
    high = timing.line_cycle(op.due_line, op.due_word)
    decided = [n for n in range(case.ref_lines) if timing.decision(n) + 4 < low]
    if not decided or timing.decision(decided[-1]) <= hold_first or timing.decision(decided[-1] + 1) + 4 < high:
        raise ValueError(f"{case.name}: the STATUS_B read of input {source} does not follow one decision under hold")
    ref_line = decided[-1]
    starts = [q for q in case.inputs[source].starts() if q >= 0]
    c0 = max(timing.input_cycle(source, q) for q in starts
             if timing.input_cycle(source, q + 5) + CONFIRM_DELAY < hold_first)
    counted = timing.ref_slots_before(timing.decision(ref_line) - 1)
    lead = min(REC_COUNT_MAX, counted - timing.ref_slots_before(c0)) - (counted - timing.line_slot(ref_line))
    if not 0 <= lead < REC_COUNT_MAX:
        raise ValueError(f"{case.name}: input {source} has a lead of {lead} under hold")
    op.mask = STATUS_LEAD_MASK
    op.value = lead << STATUS_LEAD_SHIFT
    return lead


def bist():
    case = Case("bist", [
        "A frame of 1,125 lines of 64 words (R7), with BIST started under full traffic at lines 100 and 400.",
        "Outputs show the even inputs until line 880 and go black during BIST and until the records refill, then",
        "come back aligned. The even inputs other than 22 have leads 2 words apart, so a line start straddles the",
        "end of BIST (review case 3). Input 22's line start is confirmed in the first cycle in which the bank",
        "slices see hold of the first run, and input 23's one cycle earlier: STATUS_B under hold shows that input",
        "22's record was cancelled and input 23's stands. March C- passes on all 16 macros; BIST_CTRL reads busy",
        "during a run and a second start is ignored. From line 880 the outputs show the odd inputs, and the frame",
        "ends at line 1,125 and wraps to line 1 in range. The even inputs stop at line 930 and read locked until",
        "their idle timeout and unlocked after it. Input 30 sends no EAV in lines 600 to 735, longer than its word",
        "count reaches."],
        ref_length=64, ref_pre=6, ref_frame=1125, ref_lines=6 + 1125 + 3)
    for s in range(INPUTS):
        lead = (s // 2) * 2 if s % 2 == 0 else (s * 7) % 40
        case.inputs.append(aligned(case, lead, (s * 31) % CYCLES))
    timing = Timing(case)
    entry = frame_line(case, 0, 100)
    hold_first = timing.line_cycle(entry, 30) + ENTRY_HOLD_DELAY
    confirm_at(case, ENTRY_CANCELLED, hold_first, 22)
    confirm_at(case, ENTRY_KEPT, hold_first - 1, 22)
    # input 30 sends no EAV for 136 lines (8,704 words): its unlocked word count saturates, then it locks again
    thirty = case.inputs[30]
    for number in range(600, 736):
        thirty.lines[line_of(thirty, frame_line(case, 0, number))].errors.append((ERR_EAV_MISSING, 0))
    even = list(range(0, INPUTS, 2))
    for s in even:
        stop_after(case, s, frame_line(case, 0, 930))
    host = Host(case)
    switch_setup(case, host, 1, 0, [2 * k for k in range(OUTPUTS)], [1] * OUTPUTS)
    # The observed line starts cover about 40 of the 64 words of a line; the second BIST starts 32 words later
    # in the line, so in one of the two runs a line start comes a few cycles before hold falls.
    for number, word in ((100, 30), (400, 62)):
        start = frame_line(case, 0, number)
        host.free = 0
        case.bist.append(host.write(start, word, PKG["ADDR_BIST_CTRL"], BIST_START))
        if start == entry:
            standing_read(case, host, start + 1, 40, ENTRY_CANCELLED, hold_first)
            standing_read(case, host, start + 2, 40, ENTRY_KEPT, hold_first)
        during = start + 20
        host.read(during, 0, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_BUSY)
        host.write(during, 0, PKG["ADDR_BIST_CTRL"], BIST_START)
        host.read(during, 0, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_BUSY)
        host.read(during, 0, PKG["ADDR_BIST_FAIL"], WORD_MASK, 0)
        end = start + 120
        host.read(end, 10, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_DONE | BIST_PASS)
        host.read(end, 10, PKG["ADDR_BIST_FAIL"], WORD_MASK, 0)
        for s in range(0, INPUTS, 5):
            host.read(end + 2, 40, PKG["ADDR_STATUS_A"] + s)
    switch = frame_line(case, 0, 860)
    for k in range(OUTPUTS):
        host.write(switch, 0, PKG["ADDR_SWITCH"] + k, 880)
        host.write(switch, 0, PKG["ADDR_SHADOW"] + k, 2 * k + 1)
    for cycle, s in timeout_reads(case, even):
        host.read_at(cycle, PKG["ADDR_STATUS_A"] + s)
    final_sweep(case, host)
    return case


def bist_checked(model):
    case = model.case
    for source in range(0, INPUTS, 2):
        for number in (99, 300, 399, 870):
            expect(model, source, frame_line(case, 0, number), (IN,))
        if source == 30:
            expect(model, source, frame_line(case, 0, 700), (OUT,))
        expect(model, source, frame_line(case, 0, 150), (HELD,))
        expect(model, source, frame_line(case, 0, 450), (HELD,))
    for source in range(1, INPUTS, 2):
        for number in (880, 1124, 1125):
            expect(model, source, frame_line(case, 0, number), (IN,))
        for number in (1, 2, 3):
            expect(model, source, frame_line(case, 1, number), (IN,))


# BIST WITH A FAULTY MACRO
# The bench runs this case with the macro model's bridge between two bits of one word in bank 2 (design.json).
FAULT_BANK = 2


def bist_fault():
    case = Case("bist_fault", [
        "Lines of 64 words and one BIST run under traffic, for the run whose macro model shorts two adjacent bits",
        "of one word in bank 2. The solid background writes the two bits alike and passes; the checkerboard",
        "writes them apart and fails. BIST_CTRL reads done without pass and BIST_FAIL names bank 2 alone.",
        "Inputs 4 and 5, whose rows are in bank 2, send nothing, so no traffic meets the fault; outputs 4 and 5",
        "stay black and the other outputs go black during BIST and come back aligned."],
        ref_length=64, ref_pre=6, ref_frame=125, ref_lines=6 + 124)
    silent = (2 * FAULT_BANK, 2 * FAULT_BANK + 1)
    for s in range(INPUTS):
        case.inputs.append(aligned(case, (s * 7) % 40, (s * 31) % CYCLES))
        if s in silent:
            case.inputs[s].stop = 0
    host = Host(case)
    start = frame_line(case, 0, 6)
    case.bist.append(host.write(start, 30, PKG["ADDR_BIST_CTRL"], BIST_START))
    host.read(start + 20, 0, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_BUSY)
    end = start + 102
    host.read(end, 10, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_DONE)
    host.read(end, 10, PKG["ADDR_BIST_FAIL"], WORD_MASK, 1 << FAULT_BANK)
    for s in (0, 2 * FAULT_BANK, 2 * FAULT_BANK + 1, 31):
        host.read(end + 4, 10, PKG["ADDR_STATUS_A"] + s)
    return case


def bist_fault_checked(model):
    case = model.case
    for source in range(OUTPUTS):
        if source in (2 * FAULT_BANK, 2 * FAULT_BANK + 1):
            for line in range(case.ref_lines):
                expect(model, source, line, (OUT,))
            continue
        expect(model, source, frame_line(case, 0, 4), (IN,))
        expect(model, source, frame_line(case, 0, 60), (HELD,))
        expect(model, source, case.ref_lines - 1, (IN,))


def loss():
    case = Case("loss", [
        "Lines of 500 words, every input aligned with a lead of 0 to 441 words. Each input has an EAV at a wrong",
        "word in line 3 and another in line 4, placed so that it leaves lock in the cycles before the decision of",
        "line 4, after that line's record was made: the segment of line 3 ends where it should, line 4 is black",
        "or unchecked, and no row is read after that: a read past the segment would meet the next lap, and the",
        "stale bits read at the end would show it. Outputs keep their reset sources, inputs 0 to 15."],
        ref_length=500, ref_pre=2, ref_frame=8, ref_lines=8)
    for s in range(INPUTS):
        case.inputs.append(aligned(case, (s * 14 * 7) % 442, (s * 37) % CYCLES))
    timing = Timing(case)
    for s in range(INPUTS):
        case_input = case.inputs[s]
        case_input.lines[line_of(case_input, 3)].errors.append((ERR_EXTRA_EAV, 240))
        # the XYZ word of the stray EAV reaches the pins LOSS_CYCLE cycles after the reference line start
        j = line_of(case_input, 4)
        q = case_input.starts()[j]
        target = timing.line_cycle(4) + LOSS_CYCLE
        word = next(w for w in range(8, 480) if timing.input_cycle(s, q + w + 3) >= target)
        case_input.lines[j].errors.append((ERR_EXTRA_EAV, word))
    host = Host(case)
    for s in range(0, INPUTS, 2):
        host.read(3, 60, PKG["ADDR_STATUS_B"] + s)
    final_sweep(case, host)
    return case


# The stray XYZ at the pins this many cycles after the line start clears the record about 4 cycles later,
# before the decision 32 cycles after the line start.
LOSS_CYCLE = 20


def loss_checked(model):
    for s in range(INPUTS):
        expect(model, s, 3, (IN, EITHER))
        expect(model, s, 4, (DONT, OUT))


# INPUT STOP IN MID-LINE
# Input 0 sends words 0 to STOP_WORD - 1 of the line that reference line STOP_LINE shows, and nothing after them.
STOP_LEAD = 300
STOP_LINE = 6
STOP_WORD = 400


def stop():
    case = Case("stop", [
        "Lines of 864 words in frames of 12 lines. Input 0 leads the reference by 300 words with clean TRS and LN.",
        "It locks, is in range from line 5 at the latest (lines 3 and 4 are whole or black), and shows on output 0.",
        "It sends words 0 to 399 of the line that reference line 6 shows and nothing after them. Output 0 carries",
        "that line's words up to the first row that the input did not complete, BLACK_WORD from there to the end",
        "of the line, and black lines after it. STATUS_A of input 0 reads stale 0 before the stop and 1 after it.",
        "The other inputs run on with leads of 0 to 700 words."],
        ref_length=864, ref_pre=2, ref_frame=12, ref_lines=10)
    case.inputs.append(aligned(case, STOP_LEAD, 0))
    for s in range(1, INPUTS):
        case.inputs.append(aligned(case, round(s * 700 / 31), (s * 37) % CYCLES))
    first = case.inputs[0]
    first.stop = first.starts()[line_of(first, STOP_LINE)] + STOP_WORD
    host = Host(case)
    host.read(STOP_LINE - 1, 400, PKG["ADDR_STATUS_A"])
    host.read(STOP_LINE + 1, 100, PKG["ADDR_STATUS_A"])
    final_sweep(case, host)
    return case


def stop_checked(model):
    case = model.case
    for line in range(3, 5):
        expect(model, 0, line, (IN, EITHER))
    for line in range(5, STOP_LINE + 1):
        expect(model, 0, line, (IN,))
    state = model.status[0][STOP_LINE]
    first = case.inputs[0]
    q = first.starts()[line_of(first, STOP_LINE)]
    black_from = first.stop - first.stop % 3 - q
    if state.cut != black_from or not state.cut_certain or black_from > STOP_WORD:
        raise ValueError(f"stop: line {STOP_LINE} is black from word {state.cut}, not from word {black_from}")
    for line in range(STOP_LINE + 1, case.ref_lines):
        expect(model, 0, line, (OUT,))
    reads = [op for op in case.regs if not op.write and op.address == PKG["ADDR_STATUS_A"]]
    stale = [(mask & STATUS_STALE, value & STATUS_STALE) for mask, value in map(model.status_read, reads)]
    if stale != [(STATUS_STALE, 0), (STATUS_STALE, STATUS_STALE), (STATUS_STALE, STATUS_STALE)]:
        raise ValueError(f"stop: STATUS_A of input 0 does not read stale 0, then 1, then 1: {stale}")


# INPUT STOP AFTER A BIST RUN
# After a BIST run every ring row holds the checkerboard background of the last March element: bits 63:60 read
# 1010 (lap 10) at even row addresses and 0101 (lap 5) at odd ones, and bits 59:0 read AAAAAh or 55555h in each
# word. A stop soon after a run leaves the rows after it as the run wrote them. Each stopped input is given as
# (input, offset of its line starts, input line of the stop, first word of that line not sent). Each has a BIST
# run of its own, timed so that the stop's line is the second line that starts after the run. The first row that
# the input does not complete is an even row of a lap whose field is 10 (input 2) or 5 (input 0).
BIST_STOP_LENGTH = 300
BIST_STOPS = [(2, 150, 27, 43), (0, 221, 55, 60)]
# The bank slices see hold fall this many cycles after the start write is issued: the write's register access
# comes ENTRY_HOLD_DELAY - 2 cycles after the issue, and the slices see hold low 10,252 cycles after the access.
BIST_EXIT_DELAY = ENTRY_HOLD_DELAY - 2 + 10252
# BIST_CTRL is read this many reference lines after the start write, when the run (21.2 lines) is done.
BIST_RUN_LINES = 23


def bist_stop():
    case = Case("bist_stop", [
        "Lines of 300 words in frames of 8 lines, every input 0 to 260 words ahead of the reference. Input 0",
        "leads by 221 words and input 2 by 150 words; outputs keep their reset sources, inputs 0 to 15. Two BIST",
        "runs under traffic, each followed by the stop of one input in mid-line in the second line that starts",
        "after the run, so the rows after the stop hold the run's checkerboard background. Input 2 sends words 0",
        "to 42 of its line 27 (word 7,950 since reset, row 90 of ring lap 10, lap field 10): output 2 carries",
        "BLACK_WORD from word 42 (row 104) to the end of that line. Input 0 sends words 0 to 59 of its line 55",
        "(word 16,279, row 50 of lap 21, lap field 5): output 0 carries BLACK_WORD from word 59 (row 70). Every",
        "later line of a stopped input is black. STATUS_A of each reads stale 0 in the line before its stop's",
        "line and 1 after it."],
        ref_length=BIST_STOP_LENGTH, ref_pre=2, ref_frame=8, ref_lines=60)
    offsets = {source: offset for source, offset, _, _ in BIST_STOPS}
    for s in range(INPUTS):
        if s in offsets:
            case.inputs.append(aligned(case, offsets[s], (s * 37) % CYCLES))
        else:
            case.inputs.append(aligned(case, round(s * 260 / 31), (s * 37) % CYCLES))
    timing = Timing(case)
    host = Host(case)
    for source, _, line, word in BIST_STOPS:
        case_input = case.inputs[source]
        q = case_input.starts()[line]
        case_input.stop = q + word
        # hold falls at the bank slices halfway between the starts of the two lines before the stop's line
        before = timing.input_cycle(source, q - 2 * BIST_STOP_LENGTH)
        fall = (before + timing.input_cycle(source, q - BIST_STOP_LENGTH)) // 2
        start, start_word = host.place(fall - BIST_EXIT_DELAY)
        case.bist.append(host.write(start, start_word, PKG["ADDR_BIST_CTRL"], BIST_START))
        host.read(start + BIST_RUN_LINES, 0, PKG["ADDR_BIST_CTRL"], WORD_MASK, BIST_DONE | BIST_PASS)
        host.read(start + BIST_RUN_LINES, 0, PKG["ADDR_BIST_FAIL"], WORD_MASK, 0)
        reference_line = line + case_input.shift
        host.read(reference_line - 1, 30, PKG["ADDR_STATUS_A"] + source)
        host.read(reference_line + 1, 30, PKG["ADDR_STATUS_A"] + source)
    final_sweep(case, host)
    return case


def bist_stop_checked(model):
    case = model.case
    timing = model.timing
    for index, window, (source, _, line, word) in zip(case.bist, model.bists, BIST_STOPS):
        case_input = case.inputs[source]
        q = case_input.starts()[line]
        op = case.regs[index]
        fall = timing.line_cycle(op.line, op.word) + BIST_EXIT_DELAY
        # the stop's line is the second that starts after hold falls, and the model's window has ended by then
        first_after = timing.input_cycle(source, q - BIST_STOP_LENGTH)
        if not timing.input_cycle(source, q - 2 * BIST_STOP_LENGTH) < fall < first_after or \
                not timing.input_cycle(source, q) > window.fall_late:
            raise ValueError(f"bist_stop: the stop of input {source} is not in the second line after its run")
        reference_line = line + case_input.shift
        first_row = case_input.stop // 3
        if first_row % 2 != 0 or (first_row >> 8) % 16 not in (5, 10) or first_row // 256 != (q + 299) // 768:
            raise ValueError(f"bist_stop: input {source} stops before row {first_row}")
        state = model.status[source][reference_line]
        if state.kind != IN or state.cut != case_input.stop - case_input.stop % 3 - q or not state.cut_certain:
            raise ValueError(f"bist_stop: line {reference_line} of input {source} is {state.kind}, black from "
                             f"word {state.cut}")
        # the first line after the run is in range or still black from the run
        expect(model, source, reference_line - 1, (IN, HELD))
        for later in range(reference_line + 1, case.ref_lines):
            expect(model, source, later, (OUT,))
        reads = [op for op in case.regs if not op.write and op.address == PKG["ADDR_STATUS_A"] + source]
        stale = [(mask & STATUS_STALE, value & STATUS_STALE) for mask, value in map(model.status_read, reads)]
        if stale != [(STATUS_STALE, 0), (STATUS_STALE, STATUS_STALE), (STATUS_STALE, STATUS_STALE)]:
            raise ValueError(f"bist_stop: STATUS_A of input {source} does not read stale 0, then 1, then 1: {stale}")


# LINE NUMBER FAULTS AROUND LOCK
# Input line j carries reference line j's number, and reference line 3 is line 1 of the first frame, so input line
# 0 is line 6 and line 1 is line 7. The inputs of scenario k are the inputs s with s % 5 = k, except input 5, which
# carries scenario 5. A scenario is the input line of its first EAV and its LN0 errors, each the input line and the
# inverted bit of the Y half (argument of the error). Lines before the first EAV carry no EAV.
LN_LOCK_FRAME = 8
LN_LOCK_PRE = 3
LN_LOCK_SECOND = LN_LOCK_PRE + LN_LOCK_FRAME
LN_LOCK_SCENARIOS = [
    (3, ((LN_LOCK_SECOND, 4),)),                  # first EAV line 1's, lock at line 3; the next line 1 reads 5
    (3, ((LN_LOCK_SECOND + 1, 5),)),              # first EAV line 1's, lock at line 3; the next line 2 reads 10
    (1, ((1, 4),)),                               # first EAV line 7's, which reads 3; lock at line 1
    (2, ((2, 4),)),                               # first EAV line 8's, which reads 12; lock at line 2
    (3, ((LN_LOCK_PRE + 4, 4),)),                 # first EAV line 1's, lock at line 3; line 5 reads 1
    # first EAV line 1's, lock at line 3; the next line 2 reads 10 and line 4 reads 2
    (3, ((LN_LOCK_SECOND + 1, 5), (LN_LOCK_SECOND + 3, 4), (LN_LOCK_SECOND + 3, 3))),
]
LN_LOCK_TWO_FAULTS = 5
LN_LOCK_THIRD = LN_LOCK_SECOND + LN_LOCK_FRAME
# Reference lines in which STATUS_A of inputs 16 to 31 and of input 5 is read, by scenario.
LN_LOCK_READS = [(11, 12), (12, 13), (7,), (11,), (7, 8), (LN_LOCK_THIRD, LN_LOCK_THIRD + 1)]


def ln_lock_scenario(source):
    return 5 if source == LN_LOCK_TWO_FAULTS else source % 5


def ln_lock_read(source):
    return source >= OUTPUTS or source == LN_LOCK_TWO_FAULTS


def ln_lock():
    case = Case("ln_lock", [
        "Lines of 300 words in frames of 8 lines, every input 0 to 260 words ahead of the reference, with one",
        "LN0 bit of the Y half inverted on one line. Lines before an input's first EAV carry no EAV. The first EAV",
        "of inputs 5k is line 1's, they lock at line 3, and the next line 1 reads 5 (bit 14, L2): only that line",
        "is black. Inputs 5k + 1 start the same way, and the next line 2 reads 10 (bit 15, L3): only that line is",
        "black. Inputs 5k + 2 start in mid-line 6, their first EAV (line 7's) reads 3 (bit 14), and they lock at",
        "line 1. The first EAV of inputs 5k + 3 is line 8's and reads 12 (bit 14), and they lock at line 2. Inputs",
        "5k + 4 start with line 1 and lock at line 3, and line 5 reads 1 (bit 14): only that line is black. Input 5",
        "has two faults in place of its scenario's one. It starts with line 1 and locks at line 3. In the next frame",
        "line 2 reads 10 (bit 15), the count from before the unconfirmed line 1, and line 4 reads 2 (bits 14 and",
        "13). Only those two lines are black, and the third frame's line 1 is in range with number 1. The lock line",
        "and the line after it are whole or black, and every later line is in range but the ones named. Outputs keep",
        "their reset sources, inputs 0 to 15. STATUS_A of inputs 16 to 31 is read in the lines around their faults,",
        "and that of input 5 in the third frame's lines 1 and 2."],
        ref_length=300, ref_pre=LN_LOCK_PRE, ref_frame=LN_LOCK_FRAME,
        ref_lines=LN_LOCK_PRE + 3 * LN_LOCK_FRAME + 2)
    for s in range(INPUTS):
        lead = round(s * 260 / 15) if s < OUTPUTS else (130 + (s - OUTPUTS) * 67) % 261
        case.inputs.append(aligned(case, lead, (s * 53) % CYCLES))
        first, errors = LN_LOCK_SCENARIOS[ln_lock_scenario(s)]
        case_input = case.inputs[s]
        for j in range(first):
            case_input.lines[j].errors.append((ERR_EAV_MISSING, 0))
        for line, bit in errors:
            case_input.lines[line].errors.append((ERR_LN0_FLIP, bit))
    host = Host(case)
    for line in sorted({line for reads in LN_LOCK_READS for line in reads}):
        for s in range(INPUTS):
            if ln_lock_read(s) and line in LN_LOCK_READS[ln_lock_scenario(s)]:
                host.read(line, 25, PKG["ADDR_STATUS_A"] + s)
    final_sweep(case, host)
    return case


def ln_lock_checked(model):
    case = model.case
    for s in range(INPUTS):
        first, errors = LN_LOCK_SCENARIOS[ln_lock_scenario(s)]
        lock = first + 2
        for line in range(case.ref_lines):
            if line < lock or line in [error for error, _ in errors]:
                expect(model, s, line, (OUT,))
            elif line < lock + 2:
                expect(model, s, line, (IN, EITHER))
            else:
                expect(model, s, line, (IN,))
    # every read around the faults checks the in-range bit
    for op in case.regs:
        s = op.address - PKG["ADDR_STATUS_A"]
        if not op.write and 0 <= s < INPUTS and ln_lock_read(s) and op.line in LN_LOCK_READS[ln_lock_scenario(s)]:
            mask, _ = model.status_read(op)
            if not mask & STATUS_IN_RANGE:
                raise ValueError(f"ln_lock: the read of input {s} in line {op.line} does not check the in-range bit")
            if s == LN_LOCK_TWO_FAULTS and (mask & STATUS_LINE_MASK) != STATUS_LINE_MASK:
                raise ValueError(f"ln_lock: the read of input {s} in line {op.line} does not check the line number")


CASES = {"workload": workload, "leads": leads, "errors": errors, "lines": lines, "switch": switch,
         "regport": regport, "bist": bist, "loss": loss, "bist_fault": bist_fault, "stop": stop,
         "ln_lock": ln_lock, "bist_stop": bist_stop}
CHECKS = {"leads": leads_checked, "errors": errors_checked, "lines": lines_checked, "switch": switch_checked,
          "bist": bist_checked, "loss": loss_checked, "bist_fault": bist_fault_checked, "stop": stop_checked,
          "ln_lock": ln_lock_checked, "bist_stop": bist_stop_checked}


def main():
    parser = argparse.ArgumentParser(description="Write the bench's case files from the model.")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.names:
        case = CASES[name]()
        model = Model(case)
        if name in CHECKS:
            CHECKS[name](model)
        path = Path(args.out) / f"{name}.txt"
        model.write(path, GENERATOR)
        timing = Timing(case)
        cycles = timing.line_cycle(case.ref_lines) + 100
        print(f"{name}: {cycles} cycles, {len(case.regs)} register accesses; {model.summary()}")


if __name__ == "__main__":
    main()
