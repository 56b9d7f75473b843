#!/usr/bin/env python3
# =============================================================================
# timing_model_bad.py          Timing model with one hold arc 10 ps short
# =============================================================================

import re
import sys

SHIFT_PS = -10.0

if len(sys.argv) != 3:
    sys.exit("usage: timing_model_bad.py MODEL.lib BAD.lib")

with open(sys.argv[1]) as handle:
    text = handle.read()

# The rising hold constraint of smp_valid, the first hold arc of the pin
pin = re.search(r'\n    pin\("smp_valid"\) \{\n.*?\n    \}\n', text, re.S)
if pin is None:
    sys.exit("no pin smp_valid in " + sys.argv[1])
arc = re.search(r'timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);',
                pin.group(0))
if arc is None:
    sys.exit("no rising hold constraint on smp_valid in " + sys.argv[1])

old = float(arc.group(1))
start = pin.start() + arc.start(1)
end = pin.start() + arc.end(1)
text = text[:start] + f"{old + SHIFT_PS:.5f}" + text[end:]

with open(sys.argv[2], "w") as handle:
    handle.write(text)
print(f"smp_valid rising hold to core_clk: {old:.2f} ps made {old + SHIFT_PS:.2f} ps in {sys.argv[2]}")
