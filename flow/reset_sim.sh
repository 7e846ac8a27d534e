#!/bin/bash
# Four-state reset simulation

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/reset_sim
fault=${RESET_FAULT:-}
time_limit=${RESET_TIMEOUT:-60}
kit=${PDK_ROOT:-}/ihp-sg13g2/libs.ref
kit_models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
kit_liberty=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

# Icarus 13 stops on the variable selects of two-dimensional packed arrays in these
# modules, so yosys elaborates them from the same RTL into plain Verilog first
translated=(khojak_tx_striper khojak_rx_destriper)

fail() {
  echo "reset sim: FAILED, $*"
  exit 1
}

# Check the tools and kit models
for tool in iverilog vvp yosys timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
for file in "${kit_models[@]}" "$kit_liberty"; do
  [ -f "$file" ] || fail "kit file $file is missing"
done
echo "reset sim: $(iverilog -V 2>&1 | head -n 1)"

# Copy the RTL, and apply a fault to the copy only
rm -rf "$out/src" "$out/khojak_phy" "$out/khojak_lane_pair"
mkdir -p "$out/src" "$out/khojak_phy" "$out/khojak_lane_pair"
cp -r rtl "$out/src/rtl" || fail "cannot copy rtl"

if [ -n "$fault" ]; then
  [ -f "$fault" ] || fail "fault file $fault is missing"
  command -v patch > /dev/null || fail "patch is not on PATH"
  if grep '^+++ ' "$fault" | grep -v -q '^+++ b/rtl/'; then
    fail "$fault changes a file outside rtl/"
  fi
  echo "reset sim: applying $fault to the copy in $out/src"
  patch -d "$out/src" -p1 --no-backup-if-mismatch < "$fault" || fail "$fault does not apply"
fi

src=$out/src/rtl

# Translate the modules that Icarus cannot read
for module in "${translated[@]}"; do
  echo "reset sim: elaborating $module with yosys for Icarus"
  yosys -q -l "$out/khojak_phy/$module.yosys.log" -p "
    read_liberty -lib $kit_liberty
    read_slang --ignore-assertions --top $module $src/khojak_pkg.sv $src/khojak_clock_gate.sv \
      $src/khojak_tx_lane_slice.sv $src/$module.sv
    hierarchy -top $module
    proc
    flatten
    opt_clean
    write_verilog -noattr $out/khojak_phy/$module.v
  " > /dev/null 2>&1 || fail "yosys could not elaborate $module (see $out/khojak_phy/$module.yosys.log)"
done

# Simulate one level and read its summary
run_level() {
  local level=$1
  local dir=$out/$level
  local sources=("$src/khojak_pkg.sv" tb/reset/khojak_reset_checker.sv "tb/reset/${level}_reset_tb.sv")
  local file name

  for file in "$src"/*.sv; do
    name=$(basename "$file" .sv)
    [ "$name" = khojak_pkg ] && continue
    [[ " ${translated[*]} " == *" $name "* ]] && continue
    sources+=("$file")
  done
  if [ "$level" = khojak_phy ]; then
    for module in "${translated[@]}"; do
      sources+=("$dir/$module.v")
    done
  fi

  echo "reset sim: compiling $level"
  if ! iverilog -g2012 -DFUNCTIONAL -s "${level}_reset_tb" -o "$dir/sim.vvp" \
      "${sources[@]}" "${kit_models[@]}" > "$dir/compile.log" 2>&1; then
    grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\*' \
      "$dir/compile.log" | head -n 20
    echo "reset sim: $level FAILED to compile (see $dir/compile.log)"
    return 1
  fi
  echo "reset sim: compiled with $(grep -c 'sorry: ifnone' "$dir/compile.log") specify warnings from the kit" \
    "and $(grep -c 'sorry: constant selects' "$dir/compile.log") sensitivity warnings"
  grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_\*' \
    "$dir/compile.log" | sed 's/^/reset sim: compile: /'

  echo "reset sim: running $level"
  timeout "$time_limit" vvp -n "$dir/sim.vvp" > "$dir/sim.log" 2>&1
  local status=$?
  cat "$dir/sim.log"
  if [ $status -eq 124 ]; then
    echo "reset sim: $level FAILED, the simulation timed out after $time_limit s"
    return 1
  fi

  local summary
  summary=$(grep -E '^reset sim: [0-9]+ outputs known, [0-9]+ unknown$' "$dir/sim.log")
  if [ -z "$summary" ]; then
    echo "reset sim: $level FAILED, the simulation ended before its summary"
    return 1
  fi
  local known unknown
  read -r known unknown < <(echo "$summary" | sed -E 's/^reset sim: ([0-9]+) outputs known, ([0-9]+) unknown$/\1 \2/')
  if [ $status -ne 0 ] || [ "$unknown" -ne 0 ] || [ "$known" -eq 0 ]; then
    echo "reset sim: $level FAILED with exit status $status"
    return 1
  fi
  echo "reset sim: $level passed"
}

failed=()
for level in khojak_phy khojak_lane_pair; do
  run_level "$level" || failed+=("$level")
done

if [ ${#failed[@]} -ne 0 ]; then
  echo "reset sim: FAILED at ${failed[*]}"
  exit 1
fi
echo "reset sim: passed at both levels"
