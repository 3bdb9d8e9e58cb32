#!/usr/bin/env bash
# usage: damage.sh OUT_DIR LIMIT
# copies the rtl with two more register stages ahead of the event port registers, so that events are
# written two cycles late and the measurement must fail
set -euo pipefail

out_dir=$1
limit=$2
rm -rf "$out_dir/rtl"
mkdir -p "$out_dir"
cp -r rtl "$out_dir/rtl"

python3 - "$out_dir/rtl/scc_event_ingress.sv" <<'PYTHON'
import re
import sys

path = sys.argv[1]
text = open(path).read()
stages = """  logic [1:0][1:0] delay_valid;
  logic [1:0][1:0][INDEX_W-1:0] delay_index;
  logic [1:0][1:0][LENGTH_W-1:0] delay_length;
  logic [1:0][1:0][COLOR_W-1:0] delay_color;

  always_ff @(posedge clk) begin
    delay_valid[0] <= {ev1_valid, ev0_valid};
    delay_index[0] <= {ev1_index, ev0_index};
    delay_length[0] <= {ev1_length, ev0_length};
    delay_color[0] <= {ev1_color, ev0_color};
    delay_valid[1] <= delay_valid[0];
    delay_index[1] <= delay_index[0];
    delay_length[1] <= delay_length[0];
    delay_color[1] <= delay_color[0];
  end

"""
marker = "  // port registers, nothing ahead of them\n"
if marker not in text:
    sys.exit("port register block not found")
text = text.replace(marker, stages + marker)
text, count = re.subn(r"<= ev([01])_(valid|index|length|color);", r"<= delay_\2[1][\1];", text)
if count != 8:
    sys.exit(f"replaced {count} port register inputs, 8 expected")
open(path, "w").write(text)
PYTHON
diff rtl/scc_event_ingress.sv "$out_dir/rtl/scc_event_ingress.sv" || true

if tests/latency/run.sh "$out_dir/rtl" "$out_dir" "$limit" | tee "$out_dir/check.log"; then
  echo "FAIL: the latency measurement passed on the damaged rtl"
  exit 1
fi
if ! grep -q '^latency: FAIL uncontended events written after up to' "$out_dir/check.log"; then
  echo "FAIL: the damaged rtl failed for another reason"
  exit 1
fi
echo "PASS: the latency measurement fails on the rtl with two more event stages"
