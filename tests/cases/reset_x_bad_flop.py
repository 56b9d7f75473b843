#!/usr/bin/env python3
# =============================================================================
# reset_x_bad_flop.py          Gate netlist with bin_valid's reset removed
# =============================================================================

# The bin_valid flop takes its own QN as D, so it toggles from X to X and
# never resets, which check_reset_x must refuse.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    text = handle.read()

pattern = re.compile(r"(DFFHQNx\d_ASAP7_75t_\w+ \\bin_valid\$\S* +\(\s*\.CLK\([^)]*\),\s*\.D\()([^)]*)(\),\s*\.QN\()([^)]*)\)")
found = pattern.findall(text)
if len(found) != 1:
    sys.exit(f"expected one bin_valid flop in {source}, found {len(found)}")
text = pattern.sub(lambda match: match.group(1) + match.group(4) + match.group(3) + match.group(4) + ")", text)

with open(target, "w") as handle:
    handle.write(text)
print(f"bin_valid flop fed from its own QN in {target}")
