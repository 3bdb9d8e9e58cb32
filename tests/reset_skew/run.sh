#!/usr/bin/env bash
# usage: run.sh RTL_DIR OUT_DIR
set -euo pipefail

rtl_dir=$1
out_dir=$2
mkdir -p "$out_dir"

# the request and discard registers of the crossing take the mgmt reset 60 ps after the rest of the mgmt
# registers, as a skewed reset net would deliver it
rm -rf "$out_dir/rtl"
cp -r "$rtl_dir" "$out_dir/rtl"
crossing="$out_dir/rtl/scc_cfg_crossing.sv"
sed -i '0,/^);$/s//);\n\n  logic mgmt_rst_late_n;\n  assign #0.06 mgmt_rst_late_n = mgmt_rst_n;/' "$crossing"
sed -i '0,/if (!mgmt_rst_n) begin/s//if (!mgmt_rst_late_n) begin/' "$crossing"
if ! grep -q 'assign #0.06 mgmt_rst_late_n' "$crossing" || ! grep -q 'if (!mgmt_rst_late_n) begin' "$crossing"; then
  echo "FAIL: the late reset could not be put into $crossing"
  exit 1
fi

sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open('designs/scc_top.json'))['files']))" "$out_dir/rtl")
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
kit="$stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v $stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
printf '`timescale 1ns/1ps\n' > "$out_dir/timescale.v"

iverilog -g2012 -o "$out_dir/scc_reset_skew_tb.vvp" -s scc_reset_skew_tb "$out_dir/timescale.v" $sources \
  macros/fakeregfile_128x64.sv tests/reset_skew/scc_reset_skew_tb.sv $kit > "$out_dir/compile.log" 2>&1 || {
  cat "$out_dir/compile.log"
  echo "FAIL reset skew: compile"
  exit 1
}
timeout 600 vvp -n "$out_dir/scc_reset_skew_tb.vvp" > "$out_dir/reset_skew.log" 2>&1 || true
grep -E '^(ERROR|PASS|FAIL|reset [0-9])' "$out_dir/reset_skew.log" || true
if ! grep -q '^PASS' "$out_dir/reset_skew.log" || grep -q '^ERROR' "$out_dir/reset_skew.log"; then
  echo "FAIL reset skew, log in $out_dir/reset_skew.log"
  exit 1
fi
