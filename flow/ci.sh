#!/bin/bash
# Continuous integration checks

set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
out=build/ci
mkdir -p "$out"
passed=0
failed=0
failures=()

# Run one step, log it, and count it
step() {
  local name=$1
  shift
  echo "ci: $name"
  local start=$(date +%s)
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "ci:   passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci:   FAILED in $(( $(date +%s) - start )) s, last lines of $out/$name.log:"
    tail -n 15 "$out/$name.log" | sed 's/^/ci:     /'
  fi
}

# Expect a step to fail with a given message
step_fails() {
  local name=$1
  local message=$2
  shift 2
  echo "ci: $name (must fail)"
  if "$@" > "$out/$name.log" 2>&1; then
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci:   FAILED, the check let a bad input pass"
  elif grep -q -E "$message" "$out/$name.log"; then
    passed=$((passed + 1))
    echo "ci:   passed, $(grep -m1 -E "$message" "$out/$name.log")"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci:   FAILED, it stopped for another reason ($out/$name.log)"
  fi
}

# Reference model
step model python3 -m unittest discover -v model

# Verdict of a sign-off run on a few checks, on a bad input
step_fails partial-verdict-ir-fail "FAIL, ir has no PASS line" \
  flow/partial_verdict.sh tests/cases/partial_verdict_ir_fail.txt power,ir

# Strict antenna check on two small layouts: a gate with its diode joined on
# Metal1 passes; a gate without a diode and one whose diode joins it only on
# Metal3 fail
antenna_cases=$out/strict_antenna_cases
mkdir -p "$antenna_cases"
step strict-antenna-layouts klayout -zz -r tests/cases/strict_antenna_layouts.py -rd out="$antenna_cases"
step strict-antennas-good make strict-antennas STRICT_GDS="$antenna_cases/antenna_good.gds" \
  STRICT_TOPCELL=antenna_good STRICT_OUT="$antenna_cases/good" THREADS="$threads"
step_fails strict-antennas-bad "FAIL, 2 gates of antenna_bad over an antenna limit" \
  make strict-antennas STRICT_GDS="$antenna_cases/antenna_bad.gds" STRICT_TOPCELL=antenna_bad \
  STRICT_OUT="$antenna_cases/bad" THREADS="$threads"

# ECO stage on a small routed block: its extraction leaves the session's
# wires as read, and one in the session itself fails; the nets whose pins the
# stage leaves alone keep their wires, and the block routed again as a whole
# fails the check
eco_case=$out/eco_route
rm -rf "$eco_case"
step eco-route-build make openroad LEVEL=khojak_lane_pair THREADS="$threads" \
  SCRIPT=tests/cases/eco_route_build.tcl RESULTS_DIR="$eco_case"
step extraction-wires make extraction-wires LEVEL=khojak_lane_pair THREADS="$threads" RESULTS_DIR="$eco_case" \
  SDC_FILE=tests/cases/eco_route_block.sdc EXTRACTION_ODB="$eco_case/5_3_detail_route.odb"
step_fails extraction-wires-in-session "FAIL, [0-9]+ of [0-9]+ wires changed by the extraction" \
  make extraction-wires LEVEL=khojak_lane_pair THREADS="$threads" RESULTS_DIR="$eco_case" \
  SDC_FILE=tests/cases/eco_route_block.sdc EXTRACTION_ODB="$eco_case/5_3_detail_route.odb" EXTRACTION_FAULT=1
step eco-route-stage env ECO_PASS=1 FLOW_CORNERS="slow fast" make openroad LEVEL=khojak_lane_pair \
  THREADS="$threads" SCRIPT=flow/eco.tcl RESULTS_DIR="$eco_case" DESIGN=eco_route_block \
  SDC_FILE=tests/cases/eco_route_block.sdc
step eco-wires make eco-wires LEVEL=khojak_lane_pair ECO_WIRES_BEFORE="$eco_case/5_3_detail_route.odb" \
  ECO_WIRES_AFTER="$eco_case/5_4_eco_routed.odb"
step eco-route-full-reroute env FAULT_ODB="$eco_case/full_reroute.odb" make openroad LEVEL=khojak_lane_pair \
  THREADS="$threads" SCRIPT=tests/cases/eco_route_full_reroute.tcl RESULTS_DIR="$eco_case"
step_fails eco-wires-full-reroute "FAIL, [0-9]+ of [0-9]+ nets with unchanged pins routed anew" \
  make eco-wires LEVEL=khojak_lane_pair ECO_WIRES_BEFORE="$eco_case/5_3_detail_route.odb" \
  ECO_WIRES_AFTER="$eco_case/full_reroute.odb"

# Function at both levels, with coverage and mutants
jobs=${SIGNOFF_JOBS:-8}
for level in khojak_phy khojak_lane_pair; do
  step "signoff-$level" signoff run "signoff/$level.toml" --only "lock,design,bench,coverage,mutants" -j "$jobs" \
    --out "$out/signoff-$level"
done

# Partition through placement, with the flow's own checks
step flow-partition make place LEVEL=khojak_lane_pair THREADS="$threads"
step flow-checks-partition make test-checks LEVEL=khojak_lane_pair THREADS="$threads"
step targets-partition make check-targets LEVEL=khojak_lane_pair THREADS="$threads"
step_fails targets-turned-memory "MISS .* is MX, expected R0" \
  make check-targets LEVEL=khojak_lane_pair THREADS="$threads" CHECK_FAULT=tests/cases/targets_turned_memory.tcl
step_fails targets-broken-chain "MISS chain 0 does not reach" \
  make check-targets LEVEL=khojak_lane_pair THREADS="$threads" CHECK_FAULT=tests/cases/targets_broken_chain.tcl

# Scan shift through every chain of the placed partition
step scan-shift-partition make scan-shift LEVEL=khojak_lane_pair SCAN_NETLIST_STAGE=4_3_detail.odb THREADS="$threads"
step_fails scan-shift-skipped-flop "scan_in\[5\] .*FAIL" \
  make scan-shift LEVEL=khojak_lane_pair SCAN_NETLIST_STAGE=4_3_detail.odb THREADS="$threads" \
  SCAN_FAULT=tests/cases/scan_skipped_flop.tcl

# Four-state reset simulation of both levels
step reset-sim make reset-sim
step_fails reset-ack-unreset "reg_ack +UNKNOWN" make reset-sim RESET_FAULT=tests/cases/reset_ack_unreset.patch

# Receive latency from pop to ll_rx_data
step rx-latency make rx-latency THREADS="$threads"
step_fails rx-latency-four-late "8 cycles from pop to ll_rx_data, over the limit of 7" \
  make rx-latency THREADS="$threads" RX_LATENCY_FAULT=tests/cases/receive_output_four_late.patch

# Mutant cases of the top's bench, and a harmless patch that must survive
step mutant-cases make mutant-cases THREADS="$jobs"
step_fails mutant-case-survivor "deskew_comment_only.patch survived, test=lanes still passes" \
  make mutant-cases THREADS="$jobs" MUTANT_CASES=tests/cases/deskew_comment_only.patch:test=lanes

# Constraints and taps before routing
step early-partition signoff run signoff/khojak_lane_pair.toml --early build/khojak_lane_pair/4_3_detail.odb \
  -j "$threads" --out "$out/early-khojak_lane_pair"
step synth-top make synth LEVEL=khojak_phy THREADS="$threads"
step early-top signoff run signoff/khojak_phy.toml --early build/khojak_phy/1_synth.v \
  -j "$threads" --out "$out/early-khojak_phy"

echo "ci: failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
