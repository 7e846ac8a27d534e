#!/bin/bash
# Receive latency from pop to ll_rx_data

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/rx_latency
fault=${RX_LATENCY_FAULT:-}
limit=7
seed=${RX_LATENCY_SEED:-1}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
kit_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

fail() {
  echo "rx latency: FAILED, $*"
  exit 1
}

# Check the tools and kit models
for tool in verilator make python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "${kit_models[@]}"; do
  [ -f "$file" ] || fail "kit file $file is missing"
done

# Copy the RTL, and apply a fault to the copy only
rm -rf "$out"
mkdir -p "$out/src"
cp -r rtl "$out/src/rtl" || fail "cannot copy rtl"
if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "fault file $fault is missing"
  if grep '^+++ ' "$fault" | grep -v -q '^+++ b/rtl/'; then
    fail "$fault changes a file outside rtl/"
  fi
  echo "rx latency: applying $fault to the copy in $out/src"
  patch -d "$out/src" -p1 --no-backup-if-mismatch < "$fault" || fail "$fault does not apply"
fi

# Take the RTL and bench files from the design description, and add the kit cells and the pop probe
mapfile -t rtl_files < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/khojak_phy.json"))["files"]]') \
  || fail "cannot read designs/khojak_phy.json"
mapfile -t bench_files < <(python3 -c 'import json; [print(f) for f in json.load(open("designs/khojak_phy.json"))["bench"]["files"]]')
sources=("${kit_models[@]}")
for file in "${rtl_files[@]}"; do
  sources+=("$out/src/$file")
done
sources+=(tb/probe/khojak_tb_cells.sv "${bench_files[@]}" tb/probe/khojak_tb_pop_probe.sv)

# Build the bench with the probe
echo "rx latency: building the bench with the pop probe"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --top-module khojak_phy_tb \
  --Mdir "$out/obj" -o bench -j "${THREADS:-2}" "${sources[@]}" > "$out/build.log" 2>&1 \
  || fail "the bench did not build (see $out/build.log)"

# Run the workload and read the figure
echo "rx latency: running test=workload, seed $seed"
timeout 300 "$out/obj/bench" +test=workload +seed="$seed" +period_ns=7 > "$out/workload.log" 2>&1
status=$?
grep -E '^cycle [0-9]+: rx latency' "$out/workload.log"
[ $status -eq 124 ] && fail "the workload run timed out"
grep -q '^BENCH PASS$' "$out/workload.log" || fail "the workload run did not pass (see $out/workload.log)"
figure=$(sed -n -E 's/^FIGURE rx_latency_cycles ([0-9]+)$/\1/p' "$out/workload.log")
[ -n "$figure" ] || fail "the workload run printed no rx_latency_cycles figure"
if [ "$figure" -gt "$limit" ]; then
  fail "$figure cycles from pop to ll_rx_data, over the limit of $limit"
fi
echo "rx latency: $figure cycles from pop to ll_rx_data, within the limit of $limit"
