#!/bin/bash
# Scan shift simulation

set -uo pipefail
cd "$(dirname "$0")/../.."

level=${LEVEL:-khojak_lane_pair}
stage=${SCAN_NETLIST_STAGE:-6_final.odb}
fault=${SCAN_FAULT:-}
seed=${SCAN_SEED:-1}
results=${RESULTS_DIR:-build/$level}
partition=khojak_lane_pair
partition_results=${SCAN_PARTITION_RESULTS:-build/$partition}
work=${SCAN_SHIFT_DIR:-$results/scan_shift}
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
threads=${THREADS:-4}

fail() {
  echo "scan_shift: FAIL $*" >&2
  exit 1
}

# Check the tools and inputs
for tool in make openroad iverilog vvp awk timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
udp=$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
cells=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
sram=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
sram_core=$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
levels=("$level:$results")
if [[ $level != "$partition" ]]; then
  levels+=("$partition:$partition_results")
fi
inputs=("$udp" "$cells" "$sram" "$sram_core" tb/scan/khojak_scan_tb.sv)
for entry in "${levels[@]}"; do
  inputs+=("${entry#*:}/$stage" "${entry#*:}/reports/scan_chains.txt")
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || fail "$file is missing"
done
if [[ -n $fault && ! -f $fault ]]; then
  fail "fault case $fault is missing"
fi

rm -rf "$work"
mkdir -p "$work"
echo "scan_shift: $level at $stage, seed $seed, work area $work"

# Write each netlist from its database, the fault going into the level's own
netlists=()
for entry in "${levels[@]}"; do
  name=${entry%%:*}
  dir=${entry#*:}
  netlist=$work/$name.v
  case_file=
  if [[ $name == "$level" ]]; then
    case_file=$fault
  fi
  echo "scan_shift: writing $netlist from $dir/$stage${case_file:+ with $case_file}"
  timeout 600 make -s openroad LEVEL="$name" THREADS="$threads" RESULTS_DIR="$dir" REPORTS_DIR="$work" \
    SCRIPT=flow/scan_shift/write_netlist.tcl SCAN_NETLIST_STAGE="$stage" SCAN_NETLIST="$netlist" \
    SCAN_FAULT="$case_file" > "$work/netlist_$name.log" 2>&1 || {
    tail -n 20 "$work/netlist_$name.log" >&2
    fail "openroad could not write $netlist (see $work/netlist_$name.log)"
  }
  grep -q "^module $name" "$netlist" 2> /dev/null || fail "$netlist holds no module $name"
  grep "^scan fault:" "$work/netlist_$name.log" || true
  netlists+=("$netlist")
done

# Read the chain lengths from the stitch reports, the partition's chains ahead of the top's own
read_lengths() {
  awk -v report="$1" '
    NR == 1 && $1 == "chain" && $2 == "flops" { next }
    NF == 5 && $1 == rows && $2 ~ /^[0-9]+$/ && $3 ~ /^[0-9]+$/ { print $2; rows++; next }
    { bad = 1; print "scan_shift: unparsed line " NR " of " report ": " $0 > "/dev/stderr" }
    END { if (bad || rows != 8) { print "scan_shift: " report " has " rows " readable chains, expected 8" > "/dev/stderr"; exit 1 } }
  ' "$1"
}
lengths=$work/lengths.txt
: > "$lengths"
if [[ $level != "$partition" ]]; then
  for instance in 0 1 2 3; do
    read_lengths "$partition_results/reports/scan_chains.txt" >> "$lengths" || fail "cannot read the partition's chain lengths"
  done
fi
read_lengths "$results/reports/scan_chains.txt" >> "$lengths" || fail "cannot read the chain lengths of $level"
echo "scan_shift: expected lengths of $(wc -l < "$lengths") chains in $lengths"

# Give every flop output 0.1 ns in a copy of the kit's cell models. With zero
# delays a flop behind more clock buffers samples its neighbour's new value.
clocked_cells=$work/sg13g2_stdcell_clocked.v
awk '
  /^module / { flop = 0 }
  /^\tihp_dff/ { flop = 1; flops++ }
  flop && /^\tbuf \(Q(_N)?, int_fwire_IQN?\);/ { sub(/^\tbuf /, "\tbuf #(0.1) "); if ($0 ~ /\(Q,/) delayed++ }
  { print }
  END { print flops + 0, delayed + 0 > "/dev/stderr" }
' "$cells" > "$clocked_cells" 2> "$work/patch.txt"
read -r flop_models delayed_models < "$work/patch.txt"
if [[ -z $flop_models || $flop_models -eq 0 || $flop_models != "$delayed_models" ]]; then
  fail "delayed ${delayed_models:-0} of ${flop_models:-0} flop models in $clocked_cells"
fi
echo "scan_shift: delayed the outputs of $flop_models flop models"

# Compile with Icarus, which runs the kit's own models and shifts the whole top in under a minute
defines=()
if [[ $level != "$partition" ]]; then
  defines+=(-DKHOJAK_PHY)
fi
echo "scan_shift: compiling"
timeout 600 iverilog -g2012 "${defines[@]}" -s khojak_scan_tb -o "$work/bench.vvp" tb/scan/khojak_scan_tb.sv \
  "${netlists[@]}" "$clocked_cells" "$udp" "$sram" "$sram_core" > "$work/compile.log" 2>&1
status=$?
# Drop the sorry messages on the kit's specify blocks, which Icarus ignores without -gspecify
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$work/compile.log" >&2
((status == 0)) || fail "iverilog stopped with status $status (see $work/compile.log)"

# Shift every chain and check the closing line as well as the status
echo "scan_shift: simulating"
timeout 1200 vvp -n "$work/bench.vvp" +lengths="$lengths" +seed="$seed" 2>&1 | tee "$work/simulation.log"
status=${PIPESTATUS[0]}
chains=$(wc -l < "$lengths")
summary=$(grep -E "^scan shift: [0-9]+ chains passed, [0-9]+ failed$" "$work/simulation.log")
if ((status == 124)); then
  fail "the simulation timed out"
elif [[ -z $summary ]]; then
  fail "the simulation ended without a summary, status $status"
elif ((status != 0)); then
  fail "$level, $summary"
elif [[ $summary != "scan shift: $chains chains passed, 0 failed" ]]; then
  fail "$level, $summary, expected $chains chains"
fi
echo "scan_shift: PASS $level, all $chains chains shift their full length"
