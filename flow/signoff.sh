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

# Partition: build, sign off, and the own scripts
step build-partition make gds LEVEL=khojak_lane_pair THREADS="$threads"
step signoff-partition verdict signoff-partition signoff/khojak_lane_pair.toml -j "$jobs" \
  --out "$out/khojak_lane_pair"
step ir-shift-partition checks_pass ir-shift-partition power,ir signoff/khojak_lane_pair.toml \
  -D workload=shift -D power_mode=shift -j "$jobs" --out "$out/khojak_lane_pair_shift"
step targets-partition make check-targets LEVEL=khojak_lane_pair THREADS="$threads"
step scan-shift-partition make scan-shift LEVEL=khojak_lane_pair THREADS="$threads"
step clocks-partition make report-clocks LEVEL=khojak_lane_pair THREADS="$threads"

# Top: build on the partition's views, sign off, and the own scripts
step build-top make gds-top THREADS="$threads"
step rx-latency make rx-latency THREADS="$threads"
step signoff-top verdict signoff-top signoff/khojak_phy.toml -j "$jobs" --out "$out/khojak_phy"
step ir-shift-top checks_pass ir-shift-top power,ir signoff/khojak_phy.toml \
  -D workload=shift -D power_mode=shift -j "$jobs" --out "$out/khojak_phy_shift"
step targets-top make check-targets LEVEL=khojak_phy THREADS="$threads"
step scan-shift-top make scan-shift LEVEL=khojak_phy THREADS="$threads"
step clocks-top make report-clocks LEVEL=khojak_phy THREADS="$threads"

# Both levels
step reset-sim make reset-sim
step flat-timing make flat-timing

echo "signoff: failed steps: ${failures[*]:-none}"
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
