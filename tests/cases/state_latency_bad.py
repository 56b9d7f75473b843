#!/usr/bin/env python3
# =============================================================================
# state_latency_bad.py          RTL copy with a late state write-back
# =============================================================================

# Six more register stages behind stage 2 move the write-back from 2 to 8
# cycles after the read, which check_state_latency must refuse.
import json
import os
import shutil
import sys

REPO = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
ENGINE = "rtl/chan_split_engine.sv"

ORIGINAL = """\
  assign write_enable = clear_active || valid2_q;
  assign write_addr   = clear_active ? clear_addr[ADDR_BITS-1:0] : addr2_q;
  assign write_data   = clear_active ? '0 : RAM_BITS'(next_state);
"""

LATE = """\
  localparam int EXTRA_STAGES = 6;

  logic                 late_valid_q [EXTRA_STAGES];
  logic [ADDR_BITS-1:0] late_addr_q  [EXTRA_STAGES];
  logic [RAM_BITS-1:0]  late_data_q  [EXTRA_STAGES];

  always_ff @(posedge clk) begin
    late_valid_q[0] <= valid2_q && !reset_q;
    late_addr_q[0]  <= addr2_q;
    late_data_q[0]  <= RAM_BITS'(next_state);
    for (int i = 1; i < EXTRA_STAGES; i++) begin
      late_valid_q[i] <= late_valid_q[i - 1] && !reset_q;
      late_addr_q[i]  <= late_addr_q[i - 1];
      late_data_q[i]  <= late_data_q[i - 1];
    end
  end

  assign write_enable = clear_active || late_valid_q[EXTRA_STAGES - 1];
  assign write_addr   = clear_active ? clear_addr[ADDR_BITS-1:0] : late_addr_q[EXTRA_STAGES - 1];
  assign write_data   = clear_active ? '0 : late_data_q[EXTRA_STAGES - 1];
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
    sys.exit(f"expected the write-back assignments once in {ENGINE}, found {text.count(ORIGINAL)}")
with open(os.path.join(target, ENGINE), "w") as handle:
    handle.write(text.replace(ORIGINAL, LATE))
print(f"state write-back 6 stages later in {os.path.join(target, ENGINE)}")
