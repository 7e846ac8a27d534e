#!/bin/bash
# Flat timing of both levels

set -uo pipefail
cd "$(dirname "$0")/.."

signoff_dir=${FLAT_SIGNOFF_DIR:-build/signoff}
work=${FLAT_WORK:-build/flat_timing}
jobs=${FLAT_JOBS:-4}
export FLAT_SIGNOFF_DIR=$signoff_dir FLAT_WORK=$work
rm -rf "$work"
mkdir -p "$work"

# Run each mode and corner in an sta session of its own
pairs=()
for mode in func shift capture; do
  for corner in slow fast; do
    pairs+=("$mode $corner")
  done
done
printf '%s\n' "${pairs[@]}" | xargs -P "$jobs" -L 1 sh -c \
  'FLAT_MODE=$0 FLAT_CORNER=$1 timeout 1800 sta -no_init -no_splash -exit flow/flat_timing.tcl > "$FLAT_WORK/$0_$1.log" 2>&1; echo "flat_timing: $0 $1 exited with $?"'

# Collect one slack line for every pair, and fail on a missing one
report=$work/flat_timing.txt
printf '%-8s %-5s %10s %10s %s\n' mode corner setup_ns hold_ns verdict > "$report"
missed=0
for pair in "${pairs[@]}"; do
  set -- $pair
  slack=$work/$1_$2.slack
  if [[ ! -s $slack ]]; then
    echo "flat_timing: FAIL $1 $2 gave no slack, see $work/$1_$2.log"
    grep -m3 "FAIL\|Error" "$work/$1_$2.log" | sed 's/^/flat_timing:   /'
    missed=$((missed + 1))
    printf '%-8s %-5s %10s %10s %s\n' "$1" "$2" - - "NOT RUN" >> "$report"
    continue
  fi
  read -r mode corner setup hold < "$slack"
  verdict=ok
  if awk -v s="$setup" -v h="$hold" 'BEGIN { exit !(s < 0 || h < 0) }'; then
    verdict=MISS
    missed=$((missed + 1))
  fi
  printf '%-8s %-5s %10s %10s %s\n' "$mode" "$corner" "$setup" "$hold" "$verdict" >> "$report"
done

# The scan_en settling time, from the shift mode at each corner
for corner in slow fast; do
  settle=$work/shift_$corner.settle
  if [[ ! -s $settle ]]; then
    echo "flat_timing: FAIL shift $corner gave no scan_en settling time"
    missed=$((missed + 1))
    continue
  fi
  read -r delay limit < "$settle"
  verdict=ok
  if awk -v d="$delay" -v l="$limit" 'BEGIN { exit !(d > l) }'; then
    verdict=MISS
    missed=$((missed + 1))
  fi
  printf 'scan_en settling, %s: %s ns against %s ns, %s\n' "$corner" "$delay" "$limit" "$verdict" >> "$report"
done
cat "$report"
if [[ $missed -gt 0 ]]; then
  echo "flat_timing: FAIL, $missed of the ${#pairs[@]} mode and corner pairs and two scan_en settling times missed or did not run"
  exit 1
fi
echo "flat_timing: PASS, every mode meets setup and hold at both corners, and scan_en settles in time"
