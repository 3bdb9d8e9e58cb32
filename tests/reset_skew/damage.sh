#!/usr/bin/env bash
# usage: damage.sh OUT_DIR
# copies the rtl with the mgmt registers reset straight from the synchronizer, as if the
# reset register were not there, so that a command taken just before the reset is lost
set -euo pipefail

out_dir=$1
rm -rf "$out_dir/damaged_rtl"
mkdir -p "$out_dir"
cp -r rtl "$out_dir/damaged_rtl"

sed -i 's/\.rst_n(mgmt_rst_q_n)/.rst_n(mgmt_rst_sync_n)/; s/\.mgmt_rst_n(mgmt_rst_q_n)/.mgmt_rst_n(mgmt_rst_sync_n)/' \
  "$out_dir/damaged_rtl/scc_top.sv"
if [ "$(grep -c 'rst_n(mgmt_rst_sync_n)' "$out_dir/damaged_rtl/scc_top.sv")" != 3 ]; then
  echo "FAIL: the mgmt reset connections to change were not found"
  exit 1
fi
diff -r rtl "$out_dir/damaged_rtl" || true

if tests/reset_skew/run.sh "$out_dir/damaged_rtl" "$out_dir"; then
  echo "FAIL: reset skew check passed on the damaged rtl"
  exit 1
fi
grep -q -E '^ERROR .* (ran the earlier clear of 0x123 again|the command taken before the reset ran 0 times)' \
  "$out_dir/reset_skew.log" || {
  echo "FAIL: the check failed on the damaged rtl, but not on the command caught by the reset"
  exit 1
}
echo "PASS: the check fails on the damaged rtl, on the command caught by the reset"
