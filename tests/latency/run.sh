#!/usr/bin/env bash
# usage: run.sh RTL_DIR OUT_DIR LIMIT
# event port to register-file write, in cycles from the cycle in which the event is presented at the port
# to the cycle whose closing edge writes its count, which is how the specification counts its 8 cycles
set -euo pipefail

rtl_dir=$1
out_dir=$2
limit=$3
mkdir -p "$out_dir"

sources=$(python3 -c "import json, sys; print(' '.join(sys.argv[1] + '/' + f.split('/', 1)[1] for f in json.load(open('designs/scc_top.json'))['files']))" "$rtl_dir")

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -O2 --top-module scc_latency_tb \
    -Mdir "$out_dir/obj" -o scc_latency_tb $sources macros/fakeregfile_128x64.sv tb/scc_qdr_model.sv \
    tests/latency/icg_model.sv tests/latency/scc_latency_tb.sv > "$out_dir/compile.log" 2>&1; then
  tail -30 "$out_dir/compile.log"
  echo "latency: FAIL compile"
  exit 1
fi
timeout 900 "$out_dir/obj/scc_latency_tb" > "$out_dir/run.log" 2>&1 || true
grep -E '^(ERROR|FIGURE|checked|(un)?contended)' "$out_dir/run.log" | head -40 || true

status=0
if grep -q '^ERROR' "$out_dir/run.log"; then
  echo "latency: FAIL the bench reported errors, log in $out_dir/run.log"
  status=1
fi
for kind in uncontended contended; do
  cycles=$(sed -n "s/^FIGURE latency_cycles_$kind \([0-9][0-9]*\)$/\1/p" "$out_dir/run.log")
  if [ -z "$cycles" ]; then
    echo "latency: FAIL no $kind figure, log in $out_dir/run.log"
    status=1
  elif [ "$cycles" -gt "$limit" ]; then
    echo "latency: FAIL $kind events written after up to $cycles cycles, limit $limit"
    status=1
  elif [ "$cycles" -eq 0 ] && [ "$kind" = uncontended ]; then
    echo "latency: FAIL no uncontended event was measured"
    status=1
  else
    echo "latency: $kind events written after at most $cycles cycles, limit $limit"
  fi
done
[ $status -eq 0 ] && echo "latency: pass"
exit $status
