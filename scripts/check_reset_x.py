#!/usr/bin/env python3
# =============================================================================
# check_reset_x.py          No unknown output after reset, gate level
# =============================================================================

import argparse
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_models
from gate_models import CheckError

PORTS = ("bin_valid", "bin_re", "bin_im", "bin_chan", "ring_out_valid", "ring_out_data", "scan_out")
BINS_WANTED = 64


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/1_synth.v")
    parser.add_argument("--out", default="build/verify/reset_x")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        gate_models.need_tool(tool)
    if not os.path.isfile(args.netlist):
        raise CheckError(f"no netlist {args.netlist}")
    os.makedirs(args.out, exist_ok=True)
    bench = os.path.join(gate_models.REPO, "scripts", "check_reset_x_tb.v")

    # Models and netlist
    cells = gate_models.build_cells(os.path.join(args.out, "cells"))
    models = [cells] + gate_models.macro_models()
    instances, _ = gate_models.read_netlist(args.netlist)
    physical = gate_models.check_masters(instances, models)
    if physical:
        models.append(gate_models.physical_stubs(physical, os.path.join(args.out, "physical.v")))
    print(f"Netlist  {args.netlist}, {len(instances)} instances")

    # Compile and run
    image = os.path.join(args.out, "reset_x.vvp")
    gate_models.run(["iverilog", "-g2012", "-s", "check_reset_x_tb", "-o", image, bench, args.netlist] + models,
                    os.path.join(args.out, "compile.log"), 1200)
    log = os.path.join(args.out, "run.log")
    start = time.time()
    gate_models.run(["vvp", "-n", image], log, 1800)
    print(f"Run      {time.time() - start:.0f} s, log {log}")

    # Results
    with open(log) as handle:
        lines = [line.strip() for line in handle if line.startswith("RESETX")]
    for line in lines:
        print(line)
    run_line = [line for line in lines if line.startswith("RESETX run ")]
    result = [line for line in lines if line.startswith("RESETX result ")]
    if len(run_line) != 1 or len(result) != 1:
        raise CheckError(f"no run summary in {log}")

    # Traffic and the register accesses during it
    traffic = [re.match(r"RESETX traffic from (\d+) samples (\d+) bins (\d+) first_bin (-?\d+) packets (\d+)$", line)
               for line in lines if line.startswith("RESETX traffic ")]
    ring = [re.match(r"RESETX ring id (\w\w) (\w\w) write (\w\w) read (\w\w) (\w\w)$", line)
            for line in lines if line.startswith("RESETX ring ")]
    if len(traffic) != 1 or not traffic[0] or len(ring) != 1 or not ring[0]:
        raise CheckError(f"no traffic summary in {log}")
    samples, bins = int(traffic[0].group(2)), int(traffic[0].group(3))
    id_status, id_data, write_status, read_status, read_data = (value.lower() for value in ring[0].groups())
    missing = []
    if samples == 0:
        missing.append("no sample was sent")
    if bins < BINS_WANTED:
        missing.append(f"{bins} bins left the block, {BINS_WANTED} wanted")
    if (id_status, id_data) != ("01", "c4"):
        missing.append(f"ID read answered status {id_status} data {id_data}")
    if (write_status, read_status, read_data) != ("01", "01", "99"):
        missing.append(f"gain write answered {write_status}, read back {read_status} {read_data}")

    unknown = []
    for port in PORTS:
        rows = [line for line in lines if re.match(rf"RESETX port {port} ", line)]
        if len(rows) != 1:
            raise CheckError(f"no result for {port} in {log}")
        match = re.match(r"RESETX port \w+ early \d+ checked (\d+) busy (\d+) unknown (\d+) first (-?\d+) "
                         r"last (-?\d+)$", rows[0])
        if not match:
            raise CheckError(f"unparsed line: {rows[0]}")
        checked, busy, count = (int(value) for value in match.group(1, 2, 3))
        if checked == 0:
            raise CheckError(f"{port} was never sampled")
        if busy == 0:
            raise CheckError(f"{port} was never sampled during traffic")
        if count:
            unknown.append(f"{port} ({count} of {checked} samples)")
    if unknown or result[0] != "RESETX result PASS":
        gate_models.fail(f"reset_x  unknown after reset: {', '.join(unknown) or 'see ' + log}")
    if missing:
        gate_models.fail(f"reset_x  traffic incomplete: {', '.join(missing)}")
    print(f"PASS  reset_x  every output known from the 4th edge after reset, through {samples} samples, "
          f"{bins} bins and {int(traffic[0].group(5))} ring packets")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        gate_models.fail(f"reset_x  cannot run: {error}")
