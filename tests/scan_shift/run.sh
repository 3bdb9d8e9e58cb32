#!/usr/bin/env bash
# usage: run.sh OUT_DIR [PARTITION_NETLIST]
# a second argument simulates that netlist in place of the one written from the placed database,
# with the chain figures still taken from the placed database
set -euo pipefail

out_dir=$1
stdcell=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
partition_odb=build/scc_partition/results/asap7/scc_partition/base/3_place.odb
top_odb=build/scc_top/results/asap7/scc_top/base/3_place.odb
mkdir -p "$out_dir"

for odb in $partition_odb $top_odb; do
  [ -f $odb ] || { echo "FAIL: $odb is missing"; exit 1; }
done

# netlists of the placed databases
SCAN_ODB=$partition_odb SCAN_NETLIST=$out_dir/scc_partition.v \
  openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl > "$out_dir/write_partition.log" 2>&1
SCAN_ODB=$top_odb SCAN_NETLIST=$out_dir/scc_top.v \
  openroad -no_init -no_splash -exit tests/scan_shift/write_netlist.tcl > "$out_dir/write_top.log" 2>&1

# the kit's models are written for the R cells only, and the L and SL cells share their function
for threshold in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" "$stdcell"/asap7sc7p5t_*.v "$stdcell/empty.v"
done > "$out_dir/kit_cells.v"

# chain figures
python3 tests/scan_shift/chain_walk.py --top scc_partition --chain core scan_in scan_out \
  "$out_dir/scc_partition.v" | tee "$out_dir/partition_chains.txt"
python3 tests/scan_shift/chain_walk.py --top scc_top --chain core 'scan_in[0]' 'scan_out[0]' \
  --chain mgmt 'scan_in[1]' 'scan_out[1]' "$out_dir/scc_top.v" "$out_dir/scc_partition.v" | tee "$out_dir/top_chains.txt"
figures() {
  awk '{ printf "+%s_length=%s +%s_invert=%s ", $1, $3, $1, $9 }' "$1"
}

partition_netlist=${2:-$out_dir/scc_partition.v}
status=0
for level in ${SCAN_LEVELS:-partition top}; do
  netlists=$partition_netlist
  if [ $level = top ]; then
    netlists="$out_dir/scc_top.v $partition_netlist"
  fi
  iverilog -g2012 -o "$out_dir/$level.vvp" -s scan_shift_${level}_tb tests/scan_shift/scan_shift_tb.sv \
    $netlists macros/fakeregfile_128x64.sv "$out_dir/kit_cells.v" > "$out_dir/$level.compile.log" 2>&1 || {
    cat "$out_dir/$level.compile.log"
    echo "FAIL $level: compile"
    status=1
    continue
  }
  start=$(date +%s)
  timeout 7200 vvp -n "$out_dir/$level.vvp" $(figures "$out_dir/${level}_chains.txt") > "$out_dir/$level.log" 2>&1 || true
  grep -E '^ERROR' "$out_dir/$level.log" | head -10 || true
  grep -E '^(core|mgmt):|^(PASS|FAIL|FATAL)' "$out_dir/$level.log" || true
  echo "$level simulation took $(( $(date +%s) - start )) s"
  if ! grep -q '^PASS' "$out_dir/$level.log" || grep -q '^ERROR' "$out_dir/$level.log"; then
    echo "FAIL $level scan shift, log in $out_dir/$level.log"
    status=1
  fi
done
exit $status
