#!/bin/bash
# Hand-off checks on bad inputs

set -uo pipefail
cd "$(dirname "$0")/../.."

handoff=${HANDOFF_ROOT:-build/handoff}
scratch=$handoff/check_tests
partition=khojak_lane_pair
rm -rf "$scratch"
mkdir -p "$scratch"
failures=0
cases=0

for input in "$handoff/$partition/checked.txt" "$handoff/serdes/checked.txt" build/$partition/6_final.v \
  build/khojak_phy/6_final.v; do
  if [[ ! -f $input ]]; then
    echo "test_checks: $input is missing, run make handoff first" >&2
    exit 1
  fi
done

# Run one bad case and expect the check to stop it with the given message
expect_failure() {
  local name=$1 message=$2
  shift 2
  cases=$((cases + 1))
  echo "test_checks: $name"
  if "$@" > "$scratch/$name.log" 2>&1; then
    echo "test_checks:   FAIL, the check let it pass ($scratch/$name.log)"
    failures=$((failures + 1))
  elif ! grep -q -E "$message" "$scratch/$name.log"; then
    echo "test_checks:   FAIL, it stopped for another reason ($scratch/$name.log)"
    failures=$((failures + 1))
  else
    echo "test_checks:   ok, $(grep -m1 -E "$message" "$scratch/$name.log")"
  fi
}

# Copy the partition's views with one file replaced by an edited view
views_with() {
  local name=$1 file=$2 edit=$3 source=${4:-$2}
  local folder=$scratch/$name
  mkdir -p "$folder"
  for view in "$handoff/$partition"/$partition*; do
    ln -sf "$(realpath "$view")" "$folder/"
  done
  rm -f "$folder/$file"
  sed -f "$edit" "$handoff/$partition/$source" > "$folder/$file"
  echo "$folder"
}

folder=$(views_with supply_layer $partition.lef tests/cases/handoff_supply_layer.sed)
expect_failure supply_layer "VDD lies on" python3 flow/handoff/check_views.py $partition "$folder"

folder=$(views_with slow_fast_model ${partition}_fast.lib tests/cases/handoff_slow_fast_model.sed ${partition}_slow.lib)
expect_failure slow_fast_model "do not fall from the slow to the fast corner" \
  python3 flow/handoff/check_views.py $partition "$folder"

# SerDes views with one edit in the max view
for case in open_group no_budget; do
  folder=$scratch/serdes_$case
  mkdir -p "$folder"
  cp "$handoff/serdes"/khojak_serdes.v "$handoff/serdes"/khojak_serdes_min.lib "$folder/"
  sed -f tests/cases/serdes_view_$case.sed "$handoff/serdes/khojak_serdes_max.lib" > "$folder/khojak_serdes_max.lib"
  expect_failure serdes_$case "check_serdes: FAIL" \
    env SERDES_VERILOG="$folder/khojak_serdes.v" sta -no_init -no_splash -exit flow/handoff/check_serdes.tcl
done

# Partition netlist with a chain cut at its first flop
folder=$scratch/broken_chain
mkdir -p "$folder/$partition" "$folder/khojak_phy"
sed -f tests/cases/phase_map_broken_chain.sed build/$partition/6_final.v > "$folder/$partition/6_final.v"
ln -sf "$(realpath build/khojak_phy/6_final.v)" "$folder/khojak_phy/6_final.v"
expect_failure broken_chain "the chain from .* meets 0 scan inputs" \
  python3 flow/handoff/phase_map.py --build "$folder" --out "$folder/phase_map"

# Level without its final database
mkdir -p "$scratch/no_database"
expect_failure no_database "stamp: missing input .*6_final" \
  make -s handoff-level LEVEL=$partition RESULTS_DIR="$scratch/no_database" HANDOFF_ROOT="$scratch/no_database/handoff"

# Flat timing folder without its phase steps
mkdir -p "$scratch/no_phase_steps"
expect_failure no_phase_steps "phase_steps.txt is missing" \
  python3 flow/handoff/phase_map.py --flat-timing "$scratch/no_phase_steps" --out "$scratch/no_phase_steps/phase_map"

echo "test_checks: $((cases - failures)) of $cases bad inputs stopped"
[[ $failures -eq 0 ]]
