#!/usr/bin/env python3
# =============================================================================
# state_latency_bad_data.py          RTL copy writing back the previous visit
# =============================================================================

# The write-back keeps its address and cycle but carries the state of the
# engine's previous visit, which belongs to another branch. Pairing by address
# alone passes this copy, and check_state_latency must refuse it.
import json
import os
import shutil
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENGINE = "rtl/chan_split_engine.sv"

ORIGINAL = """\
  assign write_data   = clear_active ? '0 : RAM_BITS'(next_state);
"""

PREVIOUS = """\
  logic [STATE_BITS-1:0] previous_state_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      previous_state_q <= '0;
    end else if (valid2_q) begin
      previous_state_q <= next_state;
    end
  end

  assign write_data   = clear_active ? '0 : RAM_BITS'(previous_state_q);
"""

target = sys.argv[1]
with open(os.path.join(REPO, "design.json")) as handle:
    files = json.load(handle)["files"]
for path in files:
    os.makedirs(os.path.dirname(os.path.join(target, path)), exist_ok=True)
    shutil.copyfile(os.path.join(REPO, path), os.path.join(target, path))

with open(os.path.join(REPO, ENGINE)) as handle:
    text = handle.read()
if text.count(ORIGINAL) != 1:
    sys.exit(f"expected the write-data assignment once in {ENGINE}, found {text.count(ORIGINAL)}")
with open(os.path.join(target, ENGINE), "w") as handle:
    handle.write(text.replace(ORIGINAL, PREVIOUS))
print(f"state written back with the previous visit's data in {os.path.join(target, ENGINE)}")
