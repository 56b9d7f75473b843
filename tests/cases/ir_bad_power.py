#!/usr/bin/env python3
# =============================================================================
# ir_bad_power.py          Power table with every cell drawing three times
# =============================================================================

import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as table, open(target, "w") as out:
    out.write(table.readline())
    for line in table:
        fields = line.rstrip("\n").split("\t")
        fields[2:] = [repr(3 * float(value)) for value in fields[2:]]
        out.write("\t".join(fields) + "\n")
