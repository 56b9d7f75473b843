#!/usr/bin/env python3
# =============================================================================
# sched_table.py          Split schedule tables, checks and package
# =============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import chan_model  # noqa: E402

SLOTS = 64
FIFO_DEPTH = 3
REVISIT_TICKS = 3
SPLIT_LATENCY = 8
FRAME_WORDS = 1024
READ_START = 2
WRITE_LATENCY_AFTER_SPLIT = 2
STREAMS = 4
LEVEL_ENGINE = {1: "a", 2: "b", 3: "a", 4: "b"}

# Level-2 lo and hi children of stream s sit at these positions (+ s) of
# every 16-tick block.  The lo child reads each pair exactly 8 ticks after
# it is issued, the largest latency that four level-2 slots in every
# aligned eight allow.
LEVEL2_LO_POSITION = 4
LEVEL2_HI_POSITION = 8


# -----------------------------------------------------------------------------
# Matching
# -----------------------------------------------------------------------------

def match(items, slots, score, threshold):
    """Assign every item a distinct slot with score >= threshold, or None."""
    owner = {}

    def augment(item, seen):
        for slot in slots:
            if slot in seen or score(item, slot) < threshold:
                continue
            seen.add(slot)
            if slot not in owner or augment(owner[slot], seen):
                owner[slot] = item
                return True
        return False

    for item in items:
        if not augment(item, set()):
            return None
    return {item: slot for slot, item in owner.items()}


def best_match(items, slots, score, limit):
    """Matching that maximizes the smallest score; returns (score, assignment)."""
    for threshold in range(limit, 0, -1):
        assignment = match(items, slots, score, threshold)
        if assignment is not None:
            return threshold, assignment
    return 0, None


def slack(tick, ready, period):
    """Ticks from ready to the first visit at tick (mod period), in 1..period."""
    return (tick - ready - 1) % period + 1


# -----------------------------------------------------------------------------
# Construction
# -----------------------------------------------------------------------------

def build_table():
    """Slot tables for both engines and the level-4 window.

    Branches are keyed (level, stream, path) with path LSB-aligned.  Level 1
    is fixed by the input and level 2 takes the positions above.  Level 3
    (16 positions of every 32 on engine A) and level 4 (sibling pairs on the
    remaining engine B slots) are matched so that the smallest latency
    slack is as large as possible.
    """
    first_tick = {}
    slots_of = {}
    engine_a = [None] * SLOTS
    engine_b = [None] * SLOTS

    # level 1
    for slot in range(SLOTS):
        if slot % 8 >= 4:
            branch = (1, slot % 8 - 4, 0)
            engine_a[slot] = branch
            slots_of.setdefault(branch, []).append(slot)
    for stream in range(STREAMS):
        first_tick[(1, stream, 0)] = 4 + stream

    # level 2
    for stream in range(STREAMS):
        for path, base in ((0, LEVEL2_LO_POSITION), (1, LEVEL2_HI_POSITION)):
            branch = (2, stream, path)
            position = base + stream
            parent_ready = first_tick[(1, stream, 0)] + 8
            first_tick[branch] = parent_ready + slack(position, parent_ready, 16)
            for block in range(SLOTS // 16):
                engine_b[16 * block + position] = branch
                slots_of.setdefault(branch, []).append(16 * block + position)
    level4_slots = [slot for slot in range(SLOTS) if engine_b[slot] is None]

    # level 3
    level3_positions = [slot for slot in range(32) if slot % 8 < 4]
    level3 = [(3, stream, path) for stream in range(STREAMS) for path in range(4)]

    def level3_ready(branch):
        parent = (2, branch[1], branch[2] >> 1)
        return first_tick[parent] + 16

    def level3_score(branch, position):
        return slack(position, level3_ready(branch), 32)

    level3_slack, assignment = best_match(level3, level3_positions, level3_score, 32)
    for branch, position in assignment.items():
        first_tick[branch] = level3_ready(branch) + level3_score(branch, position)
        for half in range(2):
            engine_a[32 * half + position] = branch
            slots_of.setdefault(branch, []).append(32 * half + position)

    # level 4: sibling pairs in consecutive level-4 slots of one window
    parents = level3

    def level4_ready(parent):
        return first_tick[parent] + 32

    best = None
    for window_start in range(0, 8 * SLOTS):
        if window_start % SLOTS not in level4_slots:
            continue
        ordered = sorted(level4_slots, key=lambda s: (s - window_start) % SLOTS)
        pairs = [(ordered[2 * i], ordered[2 * i + 1]) for i in range(16)]

        def tick_of(slot, start=window_start):
            return start + (slot - start) % SLOTS

        def pair_score(parent, pair):
            ready = level4_ready(parent)
            values = [tick_of(slot) - ready for slot in pair]
            if min(values) < 1 or max(values) > 64:
                return 0
            return min(values)

        score, assignment = best_match(parents, pairs, pair_score, 64)
        if assignment is not None and (best is None or score > best[0]):
            best = (score, window_start, assignment, tick_of)
    level4_slack, window_start, assignment, tick_of = best
    for parent, pair in assignment.items():
        for bit, slot in enumerate(pair):
            branch = (4, parent[1], (parent[2] << 1) | bit)
            engine_b[slot] = branch
            first_tick[branch] = tick_of(slot)
            slots_of[branch] = [slot]

    # first valid period of every slot
    def first_period(slot, branch):
        return max(0, -((slot - first_tick[branch]) // SLOTS))

    table = {
        "a": [(b[0], b[1], b[2], first_period(slot, b)) for slot, b in enumerate(engine_a)],
        "b": [(b[0], b[1], b[2], first_period(slot, b)) for slot, b in enumerate(engine_b)],
        "window_first_slot": window_start % SLOTS,
        "window_first_period": window_start // SLOTS,
        "level3_slack": level3_slack,
        "level4_slack": level4_slack,
    }
    return table


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def tick_cycles(ticks, gaps=None):
    """Cycle of every tick; gaps maps a tick to the idle cycles after it."""
    cycles = []
    cycle = 0
    for tick in range(ticks):
        cycles.append(cycle)
        cycle += 1 + (gaps.get(tick, 0) if gaps else 0)
    return cycles


def simulate(table, latency, cycles, conservative=False):
    """Run the table over the given tick-to-cycle map; return a list of faults.

    conservative=True applies rules (a) and (b) in ticks with a sample
    holding its FIFO entry from its parent's issue.  Otherwise landings are
    in cycles (issue cycle + latency) and every edge FIFO is checked for a
    read before landing and an overwrite before reading.
    """
    faults = []
    clock = list(range(len(cycles))) if conservative else cycles
    issued = {}
    read = {}
    visits = {}
    last_visit = {}
    outputs = []

    def fault(text):
        if len(faults) < 20:
            faults.append(text)

    for tick in range(len(cycles)):
        slot = tick % SLOTS
        period = tick // SLOTS
        for engine in ("a", "b"):
            level, stream, path, first = table[engine][slot]
            if period < first:
                continue
            branch = (level, stream, path)
            index = visits.get(branch, 0)
            visits[branch] = index + 1

            if branch in last_visit and tick - last_visit[branch] < REVISIT_TICKS:
                fault("branch %s revisited at tick %d" % (branch, tick))
            last_visit[branch] = tick

            if level == 1:
                if tick != 8 * index + 4 + stream:
                    fault("level-1 %s visit %d at tick %d" % (branch, index, tick))
            else:
                edge = (level - 1, stream, path)
                for sample in (2 * index, 2 * index + 1):
                    if (edge, sample) not in issued:
                        fault("%s visit %d reads unissued sample %d at tick %d" % (branch, index, sample, tick))
                        continue
                    read[(edge, sample)] = clock[tick]
            for bit in (0, 1):
                issued[((level, stream, (path << 1) | bit), index)] = clock[tick]
            if level == 4:
                outputs.append((branch, index, tick))

    # landing and overwrite per edge
    for (edge, sample), issue in issued.items():
        if edge[0] == 4:
            continue
        if (edge, sample) in read:
            if read[(edge, sample)] < issue + latency:
                fault("edge %s sample %d read at %d before landing at %d"
                      % (edge, sample, read[(edge, sample)], issue + latency))
        if sample >= FIFO_DEPTH:
            older = (edge, sample - FIFO_DEPTH)
            deadline = issue if conservative else issue + latency - 1
            if older not in read or read[older] > deadline:
                if older in read or issue + latency < clock[-1] - 200:
                    fault("edge %s sample %d overwritten by %d (read %s, write %d)"
                          % (edge, sample - FIFO_DEPTH, sample, read.get(older), deadline))

    # level-4 window alignment
    first_slot = table["window_first_slot"]
    first_window = table["window_first_period"]
    for branch, index, tick in outputs:
        window = (tick - first_slot) // SLOTS
        if window != first_window + index:
            fault("level-4 %s sample %d in window %d" % (branch, index, window))
    return faults


def corner_margin(table, latency, cycles, with_idle=False):
    """Smallest free gap (cycles) between the last read of a half and the next write into it.

    A word {s, path[3:2]} is written WRITE_LATENCY_AFTER_SPLIT cycles after
    the result of its odd sibling, the reader starts READ_START cycles after
    a half's last word and reads 4096 consecutive cycles when idle.
    """
    writes = {}
    visits = {}
    for tick in range(len(cycles)):
        slot = tick % SLOTS
        level, stream, path, first = table["b"][slot]
        if level != 4 or tick // SLOTS < first:
            continue
        index = visits.get((stream, path), 0)
        visits[(stream, path)] = index + 1
        if path & 1:
            frame = index // 64
            cycle = cycles[tick] + latency + WRITE_LATENCY_AFTER_SPLIT
            writes.setdefault(frame, []).append(cycle)
    complete = sorted(f for f, words in writes.items() if len(words) == FRAME_WORDS)
    reader_free = None
    last_read = {}
    margins = []
    idle = []
    for frame in complete:
        start = max(writes[frame]) + READ_START
        if reader_free is not None:
            idle.append(start - reader_free)
            start = max(start, reader_free)
        last_read[frame] = start + 4095
        reader_free = start + 4096
        if frame - 2 in last_read:
            margins.append(min(writes[frame]) - last_read[frame - 2] - 1)
    if with_idle:
        return (min(margins) if margins else None), (max(idle) if idle else None)
    return min(margins) if margins else None


# -----------------------------------------------------------------------------
# Level pointers
# -----------------------------------------------------------------------------

AHEAD_LIMIT = 127
FRAME_TICKS = 4096


def simulate_pointers(table, latency, arrivals, run_ahead=True, guard=True, tail=3000):
    """Run the RTL's level pointers over the input; return (faults, frames, margin).

    arrivals holds one flag a cycle, True where a tick is taken. Level 1
    issues on ticks. Levels 2 to 4 each keep a pointer that moves with the
    tick position or, where its engine is free, runs ahead one slot a cycle
    to a visit whose operands are visible (landed by the end of the cycle
    before) and, for levels 2 and 3, whose child level's pointer is further
    ahead. frames[f] is (cycle of the frame's last tick, fill cycle, last
    read cycle); margin is the smallest free gap between the last read of a
    half and the next write into it.
    """
    faults = []

    def fault(text):
        if len(faults) < 20:
            faults.append(text)

    def visit(position, level):
        slot, period = position % SLOTS, position // SLOTS
        row = table[LEVEL_ENGINE[level]][slot]
        if row[0] != level or period < row[3]:
            return None
        return row[:3]

    position = 0
    pointer = {2: 0, 3: 0, 4: 0}
    visits = {}
    last_visit = {}
    visible = {}
    taken = {}
    seen = {}
    landed_at = {}
    read_at = {}
    writes = {}
    fill = {}
    last_read = {}
    reader_free = None
    tick_at = []

    def operands_visible(edge, cycle):
        stamps = visible.get(edge, [])
        count = seen.get(edge, 0)
        while count < len(stamps) and stamps[count] <= cycle:
            count += 1
        seen[edge] = count
        return count - taken.get(edge, 0) >= 2

    def issue(branch, cycle):
        level, stream, path = branch
        index = visits.get(branch, 0)
        visits[branch] = index + 1
        if branch in last_visit and cycle - last_visit[branch] < REVISIT_TICKS:
            fault("branch %s revisited at cycle %d" % (branch, cycle))
        last_visit[branch] = cycle
        if level > 1:
            edge = (level - 1, stream, path)
            for sample in (2 * index, 2 * index + 1):
                if landed_at.get((edge, sample), cycle + 1) >= cycle + 1:
                    fault("edge %s sample %d read at cycle %d before landing" % (edge, sample, cycle + 1))
                read_at[(edge, sample)] = cycle + 1
            taken[edge] = taken.get(edge, 0) + 2
        if level < 4:
            for bit in (0, 1):
                edge = (level, stream, (path << 1) | bit)
                visible.setdefault(edge, []).append(cycle + latency + 1)
                landed_at[(edge, index)] = cycle + latency
        elif path & 1:
            frame = index // 64
            write = cycle + latency + WRITE_LATENCY_AFTER_SPLIT
            writes.setdefault(frame, []).append(write)
            if frame - 2 in last_read and write <= last_read[frame - 2]:
                fault("frame %d written at cycle %d into a half read until %d" % (frame, write, last_read[frame - 2]))
            if len(writes[frame]) == FRAME_WORDS:
                fill[frame] = write

    cycle = 0
    while cycle < len(arrivals) + tail:
        for frame in sorted(fill):
            if frame not in last_read and fill[frame] < cycle:
                start = fill[frame] + READ_START
                if reader_free is not None:
                    start = max(start, reader_free)
                last_read[frame] = start + 4095
                reader_free = start + 4096
        tick = cycle < len(arrivals) and arrivals[cycle]
        engine_busy = {"a": False, "b": False}
        moved = set()
        if tick:
            tick_at.append(cycle)
            branch = visit(position, 1)
            if branch:
                issue(branch, cycle)
                engine_busy["a"] = True
            for level in (2, 3, 4):
                if pointer[level] == position:
                    branch = visit(position, level)
                    if branch:
                        issue(branch, cycle)
                        engine_busy[LEVEL_ENGINE[level]] = True
                    pointer[level] += 1
                    moved.add(level)
            position += 1
        if run_ahead:
            for level in (4, 3, 2):
                if level in moved or pointer[level] - position >= AHEAD_LIMIT:
                    continue
                branch = visit(pointer[level], level)
                if branch is None:
                    pointer[level] += 1
                    continue
                ready = operands_visible((level - 1, branch[1], branch[2]), cycle)
                ready = ready and not engine_busy[LEVEL_ENGINE[level]]
                if guard and level < 4:
                    ready = ready and pointer[level + 1] > pointer[level]
                if ready:
                    issue(branch, cycle)
                    engine_busy[LEVEL_ENGINE[level]] = True
                    pointer[level] += 1
        cycle += 1

    for (edge, sample), landing in landed_at.items():
        if sample >= FIFO_DEPTH:
            older = read_at.get((edge, sample - FIFO_DEPTH))
            if (older is None and landing < cycle - tail) or (older is not None and older > landing):
                fault("edge %s sample %d overwritten at cycle %d (read %s)" % (edge, sample - FIFO_DEPTH, landing, older))
    frames = {}
    for frame, read in last_read.items():
        last_tick = FRAME_TICKS * frame + FRAME_TICKS - 1
        if last_tick < len(tick_at):
            frames[frame] = (tick_at[last_tick], fill[frame], read)
    for frame in range(len(tick_at) // FRAME_TICKS):
        if frame not in frames:
            fault("frame %d never filled its half" % frame)
    margins = [min(words) - last_read[frame - 2] - 1 for frame, words in writes.items() if frame - 2 in last_read]
    return faults, frames, (min(margins) if margins else None)


def arrivals_from_gaps(ticks, gaps):
    """Per-cycle tick flags for tick_cycles(ticks, gaps)."""
    cycles = tick_cycles(ticks, gaps)
    arrivals = [False] * (cycles[-1] + 1)
    for cycle in cycles:
        arrivals[cycle] = True
    return arrivals


def drain_cases(seed=7):
    """Input that stops after a frame, or goes on at lower rates."""
    rng = random.Random(seed)
    cases = {"stop after frame 0": [True] * FRAME_TICKS}
    for rate in (0.5, 0.25):
        arrivals = [True] * FRAME_TICKS
        while sum(arrivals) < 3 * FRAME_TICKS:
            arrivals.append(rng.random() < rate)
        cases["rate %.2f after frame 0" % rate] = arrivals
    arrivals = [True] * (2 * FRAME_TICKS + 100)
    while sum(arrivals) < 3 * FRAME_TICKS:
        if rng.random() < 0.5:
            arrivals += [True] * rng.randint(1, 64)
        else:
            arrivals += [False] * rng.randint(1, 900)
    cases["bursts from frame 2"] = arrivals
    return cases


# -----------------------------------------------------------------------------
# Gap patterns
# -----------------------------------------------------------------------------

def gap_pattern(seed=5):
    """Directed gaps of 1..16 cycles after every slot phase, random and long gaps."""
    gaps = {}
    block = 0
    for length in range(1, 17):
        for phase in range(SLOTS):
            gaps[SLOTS * (8 + block) + phase] = length
            block += 1
    rng = random.Random(seed)
    start = SLOTS * (8 + block)
    for tick in range(start, start + 16384):
        if rng.random() < 0.05:
            gaps[tick] = rng.randint(1, 16)
    for index, length in enumerate((100, 1000, 4097, 20000)):
        gaps[start + 16384 + 1000 * index + 7 * index] = length
    return gaps, start + 16384 + 8192


# -----------------------------------------------------------------------------
# Report and package
# -----------------------------------------------------------------------------

def structure_faults(table):
    """Slot rules that do not depend on timing."""
    faults = []
    counts = {}
    for slot in range(SLOTS):
        level, stream, path, first = table["a"][slot]
        if slot % 8 >= 4 and (level, stream, path) != (1, slot % 8 - 4, 0):
            faults.append("engine A slot %d is not level 1 of stream %d" % (slot, slot % 8 - 4))
        if slot % 8 < 4 and level != 3:
            faults.append("engine A slot %d is not level 3" % slot)
        for engine in ("a", "b"):
            branch = table[engine][slot][:3]
            counts[branch] = counts.get(branch, 0) + 1
    for group in range(SLOTS // 8):
        levels = [table["b"][slot][0] for slot in range(8 * group, 8 * group + 8)]
        if levels.count(2) != 4 or levels.count(4) != 4:
            faults.append("engine B slots %d..%d do not hold four of each level" % (8 * group, 8 * group + 7))
    for level, visits in ((1, 8), (2, 4), (3, 2), (4, 1)):
        for stream in range(STREAMS):
            for path in range(1 << (level - 1)):
                if counts.get((level, stream, path), 0) != visits:
                    faults.append("branch %s has %d slots" % ((level, stream, path), counts.get((level, stream, path), 0)))

    # sibling pairs in window order, even path first
    first_slot = table["window_first_slot"]
    ordered = [slot for slot in sorted(range(SLOTS), key=lambda s: (s - first_slot) % SLOTS)
               if table["b"][slot][0] == 4]
    if not ordered or ordered[0] != first_slot:
        faults.append("window does not start on a level-4 slot")
    for index in range(0, len(ordered) - 1, 2):
        even = table["b"][ordered[index]]
        odd = table["b"][ordered[index + 1]]
        if even[1] != odd[1] or even[2] & 1 or odd[2] != even[2] + 1:
            faults.append("level-4 slots %d, %d are not a sibling pair" % (ordered[index], ordered[index + 1]))
    for slot in ordered:
        expected = table["window_first_period"] + (1 if slot < first_slot else 0)
        if table["b"][slot][3] != expected:
            faults.append("level-4 slot %d first period %d, window needs %d" % (slot, table["b"][slot][3], expected))
    return faults


def check_table(table, latency, periods=24):
    """Structure plus rules (a) and (b) in ticks for one latency."""
    return structure_faults(table) + simulate(table, latency, tick_cycles(periods * SLOTS), conservative=True)


def latency_range(table, top=24):
    good = [latency for latency in range(1, top + 1) if not check_table(table, latency)]
    low = high = SPLIT_LATENCY
    if SPLIT_LATENCY not in good:
        return None
    while low - 1 in good:
        low -= 1
    while high + 1 in good:
        high += 1
    return low, high


def describe(branch):
    level, stream, path, first = branch
    width = level - 1
    bits = format(path, "0%db" % width) if width else "-"
    return "L%d s%d %-3s p%d" % (level, stream, bits, first)


def table_text(table):
    lines = []
    for block in range(SLOTS // 8):
        cells = []
        for slot in range(8 * block, 8 * block + 8):
            cells.append("%2d A %-15s B %-15s" % (slot, describe(table["a"][slot]), describe(table["b"][slot])))
        lines.extend(cells)
    lines.append("window first slot %d, first period %d"
                 % (table["window_first_slot"], table["window_first_period"]))
    return "\n".join(lines)


def package_text(table, taps):
    coef = chan_model.coefficients(taps)
    rule = "=" * 77

    def array(name, kind, values):
        body = []
        for start in range(0, len(values), 16):
            body.append("    " + ", ".join("%d" % v for v in values[start:start + 16]))
        return "  localparam %s %s [%d] = '{\n%s\n  };\n" % (kind, name, len(values), ",\n".join(body))

    out = []
    out.append("// %s\n// chan_sched_pkg.sv          Split coefficients and slot tables\n// %s\n" % (rule, rule))
    out.append("// Generated by model/sched_table.py (taps %d); do not edit.\n\n" % taps)
    out.append("package chan_sched_pkg;\n\n")
    out.append("  // %s\n  // Half-band split\n  // %s\n" % ("-" * 75, "-" * 75))
    out.append("  localparam int TAPS          = %d;\n" % taps)
    out.append("  localparam int COEF_FRAC     = %d;\n" % chan_model.COEF_FRAC)
    out.append("  localparam int NUM_COEFS     = %d;\n" % len(coef))
    out.append("  localparam int SPLIT_LATENCY = %d;\n\n" % SPLIT_LATENCY)
    out.append("  // COEF[i] belongs to odd offset d = 2i + 1 with the sign s_d folded in,\n"
               "  // so D = sum COEF[i] * (u[n0 - d] - u[n0 + d]).\n")
    out.append(array("COEF", "int", coef))
    out.append("\n  // %s\n  // Slot tables, index = tick mod 64\n  // %s\n" % ("-" * 75, "-" * 75))
    for engine, upper_level in (("a", 3), ("b", 4)):
        rows = table[engine]
        name = engine.upper()
        out.append(array(name + "_LEVEL_UPPER", "logic", [1 if r[0] == upper_level else 0 for r in rows]))
        out.append(array(name + "_STREAM", "logic [1:0]", [r[1] for r in rows]))
        out.append(array(name + "_PATH", "logic [2:0]", [r[2] for r in rows]))
        out.append(array(name + "_FIRST_PERIOD", "int", [r[3] for r in rows]))
        out.append("\n")
    out.append("  // Level-4 window carrying sample 0 of every subband\n")
    out.append("  localparam int WINDOW_FIRST_SLOT   = %d;\n" % table["window_first_slot"])
    out.append("  localparam int WINDOW_FIRST_PERIOD = %d;\n\n" % table["window_first_period"])
    out.append("endpackage\n")
    return "".join(out)


def main(argv=None):
    here = os.path.dirname(os.path.abspath(__file__))
    parser = argparse.ArgumentParser(description="Generate and check the split schedule")
    parser.add_argument("--taps", type=int, default=15, choices=(11, 15, 19))
    parser.add_argument("--package", default=os.path.join(here, "..", "rtl", "chan_sched_pkg.sv"))
    parser.add_argument("--no-package", action="store_true")
    parser.add_argument("--gaps", action="store_true", help="run the cycle simulation with gaps")
    args = parser.parse_args(argv)

    table = build_table()
    print(table_text(table))
    print("matched slack: level 3 %d ticks, level 4 %d ticks"
          % (table["level3_slack"], table["level4_slack"]))
    span = latency_range(table)
    print("latency range (ticks, conservative rules): %s" % (span,))
    margin, idle = corner_margin(table, SPLIT_LATENCY, tick_cycles(SLOTS * 64 * 6), with_idle=True)
    print("corner-turn margin, continuous: %s free cycles; reader idle between frames: %s cycles"
          % (margin, idle))

    failed = span is None
    if args.gaps and span is not None:
        gaps, ticks = gap_pattern()
        cycles = tick_cycles(ticks, gaps)
        for latency in range(span[0], span[1] + 2):
            faults = simulate(table, latency, cycles)
            print("gaps, L = %2d: %d faults %s" % (latency, len(faults), faults[:2]))
            if latency <= span[1] and faults:
                failed = True
        print("corner-turn margin with gaps: %s cycles" % corner_margin(table, SPLIT_LATENCY, cycles))
        cases = {"gap pattern": arrivals_from_gaps(ticks, gaps), "continuous": [True] * (4 * FRAME_TICKS)}
        cases.update(drain_cases())
        for name, arrivals in cases.items():
            faults, frames, margin = simulate_pointers(table, SPLIT_LATENCY, arrivals)
            fills = [fill - last for last, fill, read in frames.values()]
            print("level pointers, %-22s %d faults %s, fill %s to %s cycles after a frame's last tick, "
                  "corner-turn margin %s cycles" % (name + ":", len(faults), faults[:2], min(fills), max(fills), margin))
            if faults:
                failed = True

    if not args.no_package and not failed:
        with open(args.package, "w") as handle:
            handle.write(package_text(table, args.taps))
        print("wrote %s" % os.path.normpath(args.package))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
