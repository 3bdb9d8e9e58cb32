#!/usr/bin/env bash
# every level from a clean build to GDS, then the sign-off command and the project's own checks
# each step runs even after a failure, and the summary lists what failed
#
# thread counts are pinned, so that a run repeats exactly: the partition is built on 6 threads
# (CPUs 0-5), the top on 12 (CPUs 0-11). Steps that do not wait for each other run side by side
# on the CPUs that the flow leaves free (12-14, and 6-11 while the partition is built).
set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff
summary=build/signoff/summary.txt
: > "$summary"

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "$name started $(date -u +%FT%TZ)" >> build/signoff/times.txt
  if "$@" > "build/signoff/$name.log" 2>&1; then
    echo "$name passed $(( $(date +%s) - start )) s" | tee -a "$summary"
  else
    echo "$name FAILED $(( $(date +%s) - start )) s" | tee -a "$summary"
  fi
}

rm -rf build/scc_partition build/scc_top build/scc_partition_views build/tests build/measure build/views
: > build/signoff/times.txt
start_all=$(date +%s)

# the partition, and beside it the simulations that read the RTL only
step partition-flow make CPU_LIST=0-5 NUM_CORES=6 partition partition-cts partition-route partition-eco &
{
  step four-state make TESTS_CPU_LIST=6 four-state
  step four-state-damaged make TESTS_CPU_LIST=6 four-state-damaged
  step reset-skew make TESTS_CPU_LIST=6 reset-skew
  step reset-skew-damaged make TESTS_CPU_LIST=6 reset-skew-damaged
} &
wait
step partition-abstract make TOP_CPU_LIST=0-11 partition-abstract

# the top on 12 threads, and beside it the partition's sign-off and measurements
step top-flow make TOP_CPU_LIST=0-11 TOP_NUM_CORES=12 \
  top-synth top-floorplan top-place top-cts top-route top-eco-vt &
top_flow=$!
{
  step signoff-partition taskset -c 12-14 signoff run signoff/scc_partition.toml --record --out build/signoff/scc_partition
  step measure-partition make -k MEASURE_CPU_LIST=12-13 measure MEASURE_LEVEL=scc_partition
} &
# the scan shift reads the placed databases and takes over an hour, so it starts once the top is placed
{
  placed=build/scc_top/results/asap7/scc_top/base/3_place.odb.stamp
  while [ ! -f $placed ] && kill -0 $top_flow 2> /dev/null; do sleep 60; done
  step scan-shift make TESTS_CPU_LIST=14 scan-shift
  step scan-shift-damaged make TESTS_CPU_LIST=14 scan-shift-damaged
} &
wait

# the top's sign-off, and beside it the views and the top's measurements
step signoff-top taskset -c 0-7 signoff run signoff/scc_top.toml --record --out build/signoff/scc_top &
step views make VIEWS_CPU_LIST=8-11 VIEWS_NUM_CORES=4 TOP_CPU_LIST=8-11 views &
{
  step measure-top make -k MEASURE_CPU_LIST=13-14 measure MEASURE_LEVEL=scc_top
  step measure-damaged make -k MEASURE_CPU_LIST=13-14 measure-damaged
} &
wait

failed=$(grep -c FAILED "$summary")
echo "signoff: $(grep -c passed "$summary") passed, $failed failed, $(( $(date +%s) - start_all )) s in all" | tee -a "$summary"
[ "$failed" -eq 0 ]
