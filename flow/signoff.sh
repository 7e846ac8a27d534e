#!/bin/bash
# Full build and sign-off of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
jobs=${SIGNOFF_JOBS:-8}
out=build/signoff
log=build/signoff_run
mkdir -p "$log"
passed=0
failed=0
failures=()

# Run one step, log it, time it, and count it
step() {
  local name=$1
  shift
  echo "signoff: $name"
  local start=$(date +%s)
  if "$@" > "$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff:   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff:   FAILED in $(( $(date +%s) - start )) s, see $log/$name.log"
  fi
  grep -h "^SIGNOFF \|PASS, \|FAIL" "$log/$name.log" | tail -n 3 | sed 's/^/signoff:     /'
}

# Run the command and pass only on SIGNOFF PASS
verdict() {
  local name=$1
  shift
  signoff run "$@" > "$log/$name.verdict" 2>&1
  cat "$log/$name.verdict"
  tail -n 1 "$log/$name.verdict" | grep -q "^SIGNOFF PASS"
}

# Run the command on a few checks, and pass only when each of them passed
checks_pass() {
  local name=$1 checks=$2
  shift 2
  signoff run "$@" --only "$checks" > "$log/$name.verdict" 2>&1
  cat "$log/$name.verdict"
  flow/partial_verdict.sh "$log/$name.verdict" "$checks"
}

# Partition: build
step build-partition make gds LEVEL=khojak_lane_pair THREADS="$threads"

# Sign off the partition and run its own scripts while the top is built
# Both read the partition's finished build and write to folders of their own,
# so the partition's checks run beside the top's build and keep their counts
# in a file of their own.
partition_checks() {
  step signoff-partition verdict signoff-partition signoff/khojak_lane_pair.toml -j "$jobs" \
    --out "$out/khojak_lane_pair"
  step ir-shift-partition checks_pass ir-shift-partition power,ir signoff/khojak_lane_pair.toml \
    -D workload=shift -D power_mode=shift -j "$jobs" --out "$out/khojak_lane_pair_shift"
  step targets-partition make check-targets LEVEL=khojak_lane_pair THREADS="$threads"
  step scan-shift-partition make scan-shift LEVEL=khojak_lane_pair THREADS="$threads"
  step clocks-partition make report-clocks LEVEL=khojak_lane_pair THREADS="$threads"
  step strict-antennas-partition make strict-antennas LEVEL=khojak_lane_pair THREADS="$threads"
  echo "$passed $failed ${failures[*]}" > "$log/partition_checks.counts"
}
rm -f "$log/partition_checks.counts"
(passed=0; failed=0; failures=(); partition_checks) > "$log/partition_checks.out" 2>&1 &
partition_pid=$!

# Top: build on the partition's views, sign off, and the own scripts
step build-top make gds-top THREADS="$threads"

# Collect the partition's checks
wait "$partition_pid"
cat "$log/partition_checks.out"
if [ -s "$log/partition_checks.counts" ]; then
  read -r partition_passed partition_failed partition_failures < "$log/partition_checks.counts"
  passed=$((passed + partition_passed))
  failed=$((failed + partition_failed))
  [ -n "$partition_failures" ] && failures+=($partition_failures)
else
  failed=$((failed + 1))
  failures+=("partition-checks")
  echo "signoff: the partition's checks left no counts, see $log/partition_checks.out"
fi

step rx-latency make rx-latency THREADS="$threads"
step signoff-top verdict signoff-top signoff/khojak_phy.toml -j "$jobs" --out "$out/khojak_phy"
step ir-shift-top checks_pass ir-shift-top power,ir signoff/khojak_phy.toml \
  -D workload=shift -D power_mode=shift -j "$jobs" --out "$out/khojak_phy_shift"
step targets-top make check-targets LEVEL=khojak_phy THREADS="$threads"
step scan-shift-top make scan-shift LEVEL=khojak_phy THREADS="$threads"
step clocks-top make report-clocks LEVEL=khojak_phy THREADS="$threads"
step strict-antennas-top make strict-antennas LEVEL=khojak_phy THREADS="$threads"

# Both levels
step reset-sim make reset-sim
step flat-timing make flat-timing

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
