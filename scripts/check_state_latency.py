#!/usr/bin/env python3
# =============================================================================
# check_state_latency.py          Branch state read to write-back latency
# =============================================================================

import argparse
import concurrent.futures
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models
from gate_models import CheckError

# Limit, branches per engine, and the least number of pairs in each macro for
# each stretch of traffic
LIMIT = 7
BRANCHES = {"A": 20, "B": 40}
MIN_PAIRS = 500
SEED_BASE = 20011
SEED_STEP = 7919

# Every second seed aborts its BIST run this many cycles after the start
ABORT_FIRST = 400
ABORT_SPREAD = 800

PHASES = ("before the core reset", "after the core reset", "around BIST", "after BIST")
TRAFFIC_PHASES = (0, 1, 3)
CLEAN_START_PHASES = (0, 1, 2)
EVENT_PHASES = {1: "the core reset", 2: "the BIST start"}

MACRO = re.compile(r"^\s*fakeregfile_(\d+)x(\d+)\s+\\u_engine_([ab])\.g_state\[(\d+)\]\.g_ram\.u_ram\.u_macro\s*\(", re.M)
TAPS = re.compile(r"localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;")
FINISH_LINE = re.compile(r"\S+: \$finish called at \d+ \(\S+\)$")
RUN_LINE = re.compile(r"LATENCY run cycles (\d+) samples (\d+) gaps (\d+) packets (\d+)$")
RESET_LINE = re.compile(r"LATENCY ready (\w\w) reset at (-?\d+) for (\d+) cycles ready (\w\w) at (-?\d+)$")
BIST_LINE = re.compile(r"LATENCY bist at (-?\d+) start (\w\w) abort (\d+) (\w\w) done at (-?\d+) polls (\d+) "
                       r"status (\w\w) value (\w\w)$")
PHASE_LINE = re.compile(r"LATENCY engine ([AB]) macro (\d+) phase (\d+) reads (\d+) pairs (\d+) largest (-?\d+) "
                        r"smallest (-?\d+) cut (\d+) clear (\d+) addresses (\d+)$")
MACRO_LINE = re.compile(r"LATENCY engine ([AB]) macro (\d+) open (\d+) lost (\d+) unmatched (\d+) mismatched (\d+) "
                        r"ambiguous (\d+) reordered (\d+) overlaps (\d+) unknown (\d+) unknown_data (\d+) "
                        r"revisit (-?\d+)$")
PHASE_FIELDS = ("reads", "pairs", "largest", "smallest", "cut", "clear", "addresses")
MACRO_FIELDS = ("open", "lost", "unmatched", "mismatched", "ambiguous", "reordered", "overlaps", "unknown",
                "unknown_data", "revisit")

# Faults counted over every seed, with their wording in the FAIL line
FAULTS = {
    "open": "reads never written back",
    "lost": "reads never written back",
    "unmatched": "writes with no read",
    "mismatched": "write-backs whose data fits no open read",
    "ambiguous": "write-backs that fit two reads",
    "reordered": "write-backs out of read order",
    "overlaps": "reads before the last write-back",
    "unknown": "unknown enables or addresses",
    "unknown_data": "unknown read data",
}


# Icarus cannot read the slot package's unpacked array parameters, so Yosys
# elaborates the RTL first, as synthesis does, and drops the assertions. Names
# of the flattened hierarchy stay as escaped identifiers.
def elaborate(source, out_dir, clock_gate):
    with open(os.path.join(gate_models.REPO, "design.json")) as handle:
        design = json.load(handle)
    files = [os.path.join(source, path) for path in design["files"]]
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"no RTL file {path}")
    macros = [os.path.join(gate_models.REPO, "sim", f"{name}.v") for name in gate_models.MACROS]

    netlist = os.path.join(out_dir, "chan_rtl.v")
    script = os.path.join(out_dir, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -lib {' '.join(macros)} {clock_gate}\n")
        handle.write(f"read_slang --top {design['top']} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("chformal -remove\n")
        handle.write("opt_clean\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    gate_models.run(["yosys", "-q", "-s", script], os.path.join(out_dir, "elaborate.log"), 300)
    return netlist


def state_layout(source):
    path = os.path.join(source, "rtl", "chan_sched_pkg.sv")
    if not os.path.isfile(path):
        raise CheckError(f"no slot package {path}")
    with open(path) as handle:
        found = TAPS.findall(handle.read())
    if len(found) != 1:
        raise CheckError(f"no single TAPS in {path}")
    taps = int(found[0])
    return taps, (taps - 1) // 2, (taps - 3) // 4


def need_net(text, name, netlist):
    if not re.search(rf"^\s*(?:wire|reg)\s+(?:\[\d+:0\]\s+)?{re.escape(name)}\s*;", text, re.M):
        raise CheckError(f"no net {name} in {netlist}")


def write_probes(netlist, path, odd, even):
    with open(netlist) as handle:
        text = handle.read()
    macros = {}
    for depth, width, engine, index in MACRO.findall(text):
        macros.setdefault(engine.upper(), {})[int(index)] = (int(depth), int(width))
    for engine in BRANCHES:
        indices = sorted(macros.get(engine, {}))
        if not indices or indices != list(range(len(indices))):
            raise CheckError(f"engine {engine} state macros not found in {netlist}: {indices}")
        if len(set(macros[engine].values())) != 1:
            raise CheckError(f"engine {engine} mixes macro sizes in {netlist}")
        depth, width = macros[engine][0]
        if len(indices) * width < 20 * (odd + even):
            raise CheckError(f"engine {engine} macros hold {len(indices) * width} bits, the state {20 * (odd + even)}")
    need_net(text, r"\u_mbist.bist_select_q", netlist)

    with open(path, "w") as handle:
        handle.write("// Generated by scripts/check_state_latency.py from the elaborated RTL\n")
        for engine in sorted(macros):
            scope = f"\\u_engine_{engine.lower()}"
            for name in ("issue_data", "reset_q", "clear_active"):
                need_net(text, f"{scope}.{name}", netlist)
            count = len(macros[engine])
            depth, width = macros[engine][0]
            pins = [f"dut.{scope}.g_state[{index}].g_ram.u_ram.u_macro " for index in range(count)]
            rdata = ", ".join(f"{pins[index]}.rdata_out" for index in reversed(range(count)))
            for index in range(count):
                handle.write(f"""
  check_state_latency_monitor #(
    .ENGINE    ("{engine}"),
    .MACRO     ({index}),
    .MACROS    ({count}),
    .WIDTH     ({width}),
    .ADDR_BITS ({depth.bit_length() - 1}),
    .ODD       ({odd}),
    .EVEN      ({even})
  ) u_monitor_{engine.lower()}{index} (
    .clk       (core_clk),
    .active    (active),
    .report    (report),
    .cycle     (cycle),
    .phase     (phase),
    .flush     (dut.{scope}.reset_q ),
    .clear     (dut.{scope}.clear_active ),
    .select    (dut.\\u_mbist.bist_select_q ),
    .pair      (dut.{scope}.issue_data ),
    .ren       ({pins[index]}.ren_in),
    .raddr     ({pins[index]}.raddr_in),
    .rdata     ({{{rdata}}}),
    .wen       ({pins[index]}.wen_in),
    .waddr     ({pins[index]}.waddr_in),
    .wdata     ({pins[index]}.wdata_in)
  );
""")
    return {engine: (len(items), items[0][0]) for engine, items in macros.items()}


def read_results(log, counts):
    run = reset = bist = None
    phases = {}
    rows = {}
    with open(log) as handle:
        for line in handle:
            line = line.strip()
            if not line or FINISH_LINE.match(line):
                continue
            for pattern, name in ((RUN_LINE, "run"), (RESET_LINE, "reset"), (BIST_LINE, "bist")):
                match = pattern.match(line)
                if match:
                    break
            if match:
                if name == "run" and run is None:
                    run = [int(value) for value in match.groups()]
                elif name == "reset" and reset is None:
                    reset = match.groups()
                elif name == "bist" and bist is None:
                    bist = match.groups()
                else:
                    raise CheckError(f"second {name} line in {log}: {line}")
                continue
            match = PHASE_LINE.match(line)
            if match:
                key = (match.group(1), int(match.group(2)), int(match.group(3)))
                if key in phases:
                    raise CheckError(f"second line for {key} in {log}")
                phases[key] = dict(zip(PHASE_FIELDS, (int(value) for value in match.groups()[3:])))
                continue
            match = MACRO_LINE.match(line)
            if match:
                key = (match.group(1), int(match.group(2)))
                if key in rows:
                    raise CheckError(f"second line for {key} in {log}")
                rows[key] = dict(zip(MACRO_FIELDS, (int(value) for value in match.groups()[2:])))
                continue
            raise CheckError(f"unparsed line in {log}: {line}")
    if run is None or reset is None or bist is None:
        raise CheckError(f"no run summary in {log}")
    for engine, (count, depth) in counts.items():
        for index in range(count):
            if (engine, index) not in rows:
                raise CheckError(f"no result for engine {engine} macro {index} in {log}")
            for phase in range(len(PHASES)):
                if (engine, index, phase) not in phases:
                    raise CheckError(f"no result for engine {engine} macro {index} phase {phase} in {log}")
    return run, reset, bist, phases, rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=gate_models.REPO, help="folder that holds the RTL files of design.json")
    parser.add_argument("--out", default="build/verify/state_latency")
    parser.add_argument("--seeds", type=int, default=4, help="number of seeds, each a run of its own")
    parser.add_argument("--jobs", type=int, default=1, help="runs at a time")
    args = parser.parse_args()

    for tool in ("yosys", "iverilog", "vvp"):
        gate_models.need_tool(tool)
    if args.seeds < 1 or args.jobs < 1:
        raise CheckError("seeds and jobs must be at least 1")
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(gate_models.REPO, "scripts", "check_state_latency_tb.v")

    # Elaborated RTL and probes
    source = os.path.abspath(args.source)
    taps, odd, even = state_layout(source)
    clock_gate = os.path.join(args.out, "clock_gate.v")
    with open(clock_gate, "w") as handle:
        handle.write("// Generated by scripts/check_state_latency.py: clock gate model\n")
        handle.write(gate_models.CLOCK_GATE.format(name="ICGx1_ASAP7_75t_R"))
    netlist = elaborate(source, args.out, clock_gate)
    counts = write_probes(netlist, os.path.join(args.out, "state_probes.vh"), odd, even)
    print(f"RTL      {args.source}, {taps} taps, state macros A {counts['A'][0]}, B {counts['B'][0]}")

    # Compile once, one run a seed
    image = os.path.join(args.out, "state_latency.vvp")
    gate_models.run(["iverilog", "-g2012", "-I", args.out, "-s", "check_state_latency_tb", "-o", image, bench,
                     netlist, clock_gate] + gate_models.macro_models(),
                    os.path.join(args.out, "compile.log"), 300)
    seeds = [SEED_BASE + SEED_STEP * index for index in range(args.seeds)]
    aborts = {seed: 0 if index % 2 == 0 else ABORT_FIRST + seed % ABORT_SPREAD for index, seed in enumerate(seeds)}
    logs = {seed: os.path.join(args.out, f"run_{seed}.log") for seed in seeds}
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(gate_models.run, ["vvp", "-n", image, f"+seed={seed}", f"+abort={aborts[seed]}"],
                               logs[seed], 300)
                   for seed in seeds]
        for future in futures:
            future.result()
    print(f"Runs     {len(seeds)} seeds in {time.time() - start:.0f} s, {args.jobs} at a time, "
          f"logs {os.path.join(args.out, 'run_*.log')}")

    # Results by seed
    problems = {}

    def note(kind, where):
        problems.setdefault(kind, [])
        if where not in problems[kind]:
            problems[kind].append(where)

    totals = {}
    largest = {}
    by_phase = [{"fewest": None, "largest": -1, "cut": 0, "clear": None} for _ in PHASES]
    event_cuts = {}
    print(f"{'Seed':8} {'cycles':>7} {'samples':>7} {'packets':>7} {'reset':>6} {'length':>6} {'ready':>6} "
          f"{'BIST':>6} {'abort':>6} {'done':>6} {'status':>6}")
    for seed in seeds:
        run, reset, bist, phases, rows = read_results(logs[seed], counts)
        power_status, reset_at, reset_length, reset_status, ready_at = reset
        bist_at, start_status, abort_at, abort_status, done_at, polls, poll_status, bist_value = bist
        print(f"{seed:<8} {run[0]:>7} {run[1]:>7} {run[3]:>7} {reset_at:>6} {reset_length:>6} {ready_at:>6} "
              f"{bist_at:>6} {abort_at if aborts[seed] else '-':>6} {done_at:>6} {bist_value:>6}")
        if power_status.lower() != "01":
            note("no ready answer after power-on", str(seed))
        if reset_status.lower() != "01":
            note("no ready answer after the core reset", str(seed))
        if start_status.lower() != "01":
            note("BIST start not answered OK", str(seed))
        if int(abort_at) != aborts[seed] or (aborts[seed] and abort_status.lower() != "01"):
            note("BIST abort not answered OK", str(seed))
        if poll_status.lower() != "01" or bist_value.lower() != ("09" if aborts[seed] else "01"):
            note("BIST did not end done (or aborted) and passing", f"{seed} ({poll_status} {bist_value})")

        for (engine, index), row in rows.items():
            name = f"{engine}{index}"
            total = totals.setdefault(name, {field: 0 for field in MACRO_FIELDS + ("pairs", "cut", "clear")})
            for field in MACRO_FIELDS:
                if field == "revisit":
                    if row[field] >= 0 and (total[field] == 0 or row[field] < total[field]):
                        total[field] = row[field]
                else:
                    total[field] += row[field]
                    if row[field] and field in FAULTS:
                        note(FAULTS[field], name)
            words = counts[engine][1]
            for phase in range(len(PHASES)):
                figures = phases[(engine, index, phase)]
                total["pairs"] += figures["pairs"]
                total["cut"] += figures["cut"]
                total["clear"] += figures["clear"]
                largest[engine] = max(largest.get(engine, -1), figures["largest"])
                stretch = by_phase[phase]
                stretch["largest"] = max(stretch["largest"], figures["largest"])
                stretch["cut"] += figures["cut"]
                for field, value in (("fewest", figures["pairs"]), ("clear", figures["clear"])):
                    if stretch[field] is None or value < stretch[field]:
                        stretch[field] = value
                if phase in TRAFFIC_PHASES:
                    if figures["pairs"] < MIN_PAIRS:
                        note(f"fewer than {MIN_PAIRS} pairs {PHASES[phase]}", name)
                    if figures["addresses"] < BRANCHES[engine]:
                        note(f"branches not read {PHASES[phase]}", name)
                if phase in CLEAN_START_PHASES and figures["clear"] < words:
                    note(f"no clear pass {PHASES[phase]}", name)
                if phase in EVENT_PHASES:
                    event_cuts[(name, phase)] = event_cuts.get((name, phase), 0) + figures["cut"]

    # The level pointers can finish every owed visit before an event, so a
    # visit in flight at the core reset and at the BIST start is required of
    # every macro in some seed, not in each.
    for (name, phase), cuts in sorted(event_cuts.items()):
        if cuts == 0:
            note(f"no visit in flight at {EVENT_PHASES[phase]} in any seed", name)

    # Table over every seed
    columns = ("pairs", "cut", "clear") + MACRO_FIELDS
    widths = [max(8, len(field)) for field in columns]
    print(f"{'Macro':6} " + " ".join(f"{field:>{width}}" for field, width in zip(columns, widths)))
    for name, total in sorted(totals.items()):
        print(f"{name:6} " + " ".join(f"{total[field]:>{width}}" for field, width in zip(columns, widths)))

    print(f"{'Phase':22} {'fewest pairs':>12} {'largest':>8} {'cut':>8} {'clear':>8}")
    for name, stretch in zip(PHASES, by_phase):
        print(f"{name:22} {stretch['fewest']:>12} {stretch['largest']:>8} {stretch['cut']:>8} {stretch['clear']:>8}")

    overall = max(largest.values())
    pairs = sum(total["pairs"] for total in totals.values())
    if pairs:
        figures = f"largest {overall} cycles (engine A {largest['A']}, engine B {largest['B']})"
    else:
        figures = "no read paired with its write-back"
    summary = [f"{kind} in {' '.join(names)}" for kind, names in problems.items()]
    if overall > LIMIT:
        figures += f" over the limit of {LIMIT}"
    if summary or overall > LIMIT or not pairs:
        gate_models.fail(f"state_latency  {', '.join([figures] + summary)}")
    print(f"PASS  state_latency  {figures}, limit {LIMIT}, {pairs} pairs by address and data in {len(totals)} "
          f"macros over {len(seeds)} seeds, each with a core reset and a BIST run in mid-traffic")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        gate_models.fail(f"state_latency  cannot run: {error}")
