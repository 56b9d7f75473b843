#!/usr/bin/env python3
# =============================================================================
# check_scan.py          Shift run through every chain, stitched netlist
# =============================================================================

import argparse
import math
import os
import random
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models
from gate_models import CheckError

CHAINS = 16
BALANCE = 0.10
CLOCKS = ("core_clk", "ring_clk")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN", "rdata_out"}
SYNCHRONIZER = re.compile(r"(^|\.)u_\w*_sync\.(meta_q|sync_q)(\[\d+\])?(\$|$)"
                          r"|(^|\.)u_\w*_reset\.(reset_meta_q|reset_sync_q)(\[\d+\])?(\$|$)")


def plain(name):
    return name.lstrip("\\")


def is_register(master):
    return re.match(r"(SDF|DFF|DHL|DLL)", master) is not None


# -----------------------------------------------------------------------------
# Chain structure
# -----------------------------------------------------------------------------

def trace(instances, assigns):
    drivers = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net:
                drivers[net] = name

    def resolve(net):
        seen = 0
        while net in assigns and seen < 8:
            net = assigns[net]
            seen += 1
        return net

    def clock_of(name):
        net = resolve(instances[name][1].get("CLK", ""))
        for _ in range(16):
            if net in CLOCKS:
                return net
            if net not in drivers:
                return f"?{net}"
            master, pins = instances[drivers[net]]
            if master.startswith("ICG"):
                net = resolve(pins.get("CLK", ""))
            elif master.startswith("BUF"):
                net = resolve(pins.get("A", ""))
            else:
                return f"?{master}"
        return "?deep"

    chains = []
    errors = []
    for chain in range(CHAINS):
        net = resolve(f"scan_out[{chain}]")
        elements = []
        inversions = 0
        for _ in range(len(instances) + 1):
            if net == f"scan_in[{chain}]":
                break
            if net not in drivers:
                errors.append(f"chain {chain} ends at net {net}, not at scan_in[{chain}]")
                break
            name = drivers[net]
            master, pins = instances[name]
            if master.startswith("SDFH"):
                elements.append(("flop", name, clock_of(name)))
                pin = "SI"
            elif master.startswith("DLL"):
                elements.append(("latch", name, clock_of(name)))
                pin = "D"
            elif master.startswith(("BUF", "HB")):
                pin = "A"
            elif master.startswith("INV"):
                inversions += 1
                pin = "A"
            else:
                errors.append(f"chain {chain} passes through {master} {plain(name)}")
                break
            net = resolve(pins.get(pin, ""))
        elements.reverse()

        # A chain may change clock only through a latch clocked by the flop ahead of it
        previous = None
        pending_latch = None
        lockups = 0
        for kind, name, clock in elements:
            if kind == "latch":
                pending_latch = clock
                lockups += 1
                continue
            if previous and clock != previous and pending_latch != previous:
                errors.append(f"chain {chain} changes from {previous} to {clock} at {plain(name)} without a lockup latch")
            previous = clock
            pending_latch = None
        flops = [name for kind, name, clock in elements if kind == "flop"]
        unclocked = [name for kind, name, clock in elements if clock.startswith("?")]
        if unclocked:
            errors.append(f"chain {chain}: no clock port found for {plain(unclocked[0])}")
        chains.append({"flops": flops, "lockups": lockups, "inversions": inversions})
    return chains, errors


# -----------------------------------------------------------------------------
# Shift run
# -----------------------------------------------------------------------------

def shift(netlist, models, out_dir, cycles):
    generator = random.Random(1)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(cycles)]
    pattern_file = os.path.join(out_dir, "pattern.txt")
    with open(pattern_file, "w") as handle:
        for word in pattern:
            handle.write("".join(str(word[chain]) for chain in reversed(range(CHAINS))) + "\n")

    bench = os.path.join(gate_models.REPO, "scripts", "check_scan_tb.v")
    image = os.path.join(out_dir, "scan.vvp")
    gate_models.run(["iverilog", "-g2012", "-s", "check_scan_tb", "-o", image, bench, netlist] + models,
                    os.path.join(out_dir, "compile.log"), 1200)
    observed_file = os.path.join(out_dir, "scan_out.txt")
    log = os.path.join(out_dir, "run.log")
    start = time.time()
    gate_models.run(["vvp", "-n", image, f"+pattern={pattern_file}", f"+cycles={cycles}", f"+log={observed_file}"],
                    log, 3600)
    print(f"Shift run    {cycles} cycles of 10 ns in {time.time() - start:.0f} s, log {log}")
    with open(log) as handle:
        if f"SCAN done {cycles} cycles" not in handle.read():
            raise CheckError(f"the shift run did not finish, log {log}")

    with open(observed_file) as handle:
        rows = [line.strip() for line in handle if line.strip()]
    if len(rows) != cycles or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, row) for row in rows):
        raise CheckError(f"unparsed scan_out log {observed_file}")

    # observed[k] follows the k-th rising edge, pattern[k - 1] was applied before it
    results = []
    for chain in range(CHAINS):
        observed = [None] + [row[CHAINS - 1 - chain] for row in rows]
        length = None
        for cycle in range(cycles, 0, -1):
            if observed[cycle] not in "01":
                break
            length = cycle
        if length is None or length > cycles - 64:
            results.append({"length": None, "mismatches": None, "compared": 0})
            continue
        parity = length % 2
        mismatches = sum(1 for cycle in range(length, cycles + 1)
                         if int(observed[cycle]) != pattern[cycle - length][chain] ^ parity)
        results.append({"length": length, "mismatches": mismatches, "compared": cycles + 1 - length})
    return results


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", default="build/flow/3_chains.odb")
    parser.add_argument("--out", default="build/verify/scan")
    args = parser.parse_args()

    for tool in ("openroad", "iverilog", "vvp"):
        gate_models.need_tool(tool)
    if not os.path.isfile(args.odb):
        raise CheckError(f"no database {args.odb}")
    os.makedirs(args.out, exist_ok=True)

    # Netlist from the database
    netlist = os.path.join(args.out, "chains.v")
    if os.path.exists(netlist):
        os.remove(netlist)
    os.environ["CHAN_ODB"] = args.odb
    os.environ["CHAN_NETLIST"] = netlist
    gate_models.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "4",
                     os.path.join(gate_models.REPO, "scripts", "check_scan_netlist.tcl")],
                    os.path.join(args.out, "netlist.log"), 600)
    instances, assigns = gate_models.read_netlist(netlist)
    print(f"Netlist      {netlist} from {args.odb}, {len(instances)} instances")

    cells = gate_models.build_cells(os.path.join(args.out, "cells"))
    models = [cells] + gate_models.macro_models()
    physical = gate_models.check_masters(instances, models)
    if physical:
        models.append(gate_models.physical_stubs(physical, os.path.join(args.out, "physical.v")))

    # Structure and coverage
    chains, errors = trace(instances, assigns)
    scan_flops = {name for name, (master, pins) in instances.items() if master.startswith("SDFH")}
    placed = {}
    for chain, row in enumerate(chains):
        for name in row["flops"]:
            if name in placed:
                errors.append(f"{plain(name)} is on chains {placed[name]} and {chain}")
            placed[name] = chain
    off_chain = sorted(scan_flops - set(placed))
    registers = [name for name, (master, pins) in instances.items()
                 if is_register(master) and not master.startswith("SDFH") and not name.startswith("scan_lockup")]
    synchronizers = [name for name in registers if SYNCHRONIZER.search(plain(name))]
    unscanned = sorted(set(registers) - set(synchronizers))
    if off_chain:
        errors.append(f"{len(off_chain)} scan flops on no chain, first {plain(off_chain[0])}")
    if unscanned:
        errors.append(f"{len(unscanned)} flops are neither scan flops nor synchronizer stages, "
                      f"first {plain(unscanned[0])}")

    # Shift run long enough for twice the even share
    share = math.ceil(len(scan_flops) / CHAINS)
    longest_traced = max(len(row["flops"]) for row in chains)
    cycles = max(2 * share, longest_traced + share) + 64
    results = shift(netlist, models, args.out, cycles)

    # Report
    print()
    print(f"{'chain':<6} {'traced':>7} {'lockups':>8} {'inverting':>10} {'shifted':>8} {'compared':>9} {'mismatches':>11}")
    for chain in range(CHAINS):
        row, result = chains[chain], results[chain]
        traced = len(row["flops"])
        shifted = result["length"]
        print(f"{chain:<6} {traced:>7} {row['lockups']:>8} {(traced + row['inversions']) % 2:>10} "
              f"{shifted if shifted else '-':>8} {result['compared']:>9} "
              f"{result['mismatches'] if result['mismatches'] is not None else '-':>11}")
        if shifted is None:
            errors.append(f"chain {chain}: the pattern never came out of scan_out[{chain}]")
            continue
        if result["mismatches"]:
            errors.append(f"chain {chain}: {result['mismatches']} of {result['compared']} bits differ "
                          f"after {shifted} cycles")
        if shifted != traced:
            errors.append(f"chain {chain}: shifts in {shifted} cycles but {traced} flops were traced")
        if row["inversions"]:
            errors.append(f"chain {chain}: {row['inversions']} inverters beside the flops")

    shifted = [result["length"] for result in results if result["length"]]
    matched = sum(1 for result in results if result["length"] and result["mismatches"] == 0)
    lockups = sum(row["lockups"] for row in chains)
    on_chains = sum(len(row["flops"]) for row in chains)
    print()
    print(f"Chains       {matched} of {CHAINS} shift the pattern through unchanged")
    if shifted:
        shortest, longest = min(shifted), max(shifted)
        spread = (longest - shortest) / shortest
        print(f"Lengths      {shortest} to {longest} cycles, spread {100 * spread:.2f}% (at most {100 * BALANCE:.0f}%)")
        if longest > (1 + BALANCE) * shortest:
            errors.append(f"chain lengths {shortest} to {longest} differ by more than {100 * BALANCE:.0f}%")
    print(f"Coverage     {on_chains} of {len(scan_flops)} scan flops on a chain, "
          f"{len(synchronizers)} synchronizer stages left out, {len(unscanned)} other flops without scan")
    print(f"Lockups      {lockups}")

    print()
    for error in errors:
        print(f"      {error}")
    if errors:
        gate_models.fail(f"scan  {len(errors)} problems, first: {errors[0]}")
    print(f"PASS  scan  {CHAINS} chains of {min(shifted)} to {max(shifted)} flops shift a {cycles}-cycle pattern "
          f"with every flop but {len(synchronizers)} synchronizer stages on a chain")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        gate_models.fail(f"scan  cannot run: {error}")
