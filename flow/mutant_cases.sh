#!/bin/bash
# Mutant cases of the top's testbench

set -uo pipefail
cd "$(dirname "$0")/.."

out=build/mutant_cases
jobs=${THREADS:-4}
time_limit=${MUTANT_TIMEOUT:-900}
killed=0
failed=0

fail() {
  echo "mutant cases: FAILED, $*"
  exit 1
}

# Check the cases and tools
[ $# -gt 0 ] || fail "no case given, as in tests/cases/NAME.patch:test=lanes"
for tool in signoff git patch python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done

for entry in "$@"; do
  patch_file=${entry%%:*}
  test_name=${entry#*:}
  echo "mutant cases: $patch_file must fail $test_name"
  if [ "$patch_file" = "$entry" ] || [ -z "$test_name" ]; then
    echo "mutant cases: FAILED, $entry names no test after its colon"
    failed=$((failed + 1))
    continue
  fi
  if [ ! -f "$patch_file" ] || ! grep -q '^+++ b/rtl/' "$patch_file" \
    || grep '^+++ ' "$patch_file" | grep -v -q '^+++ b/rtl/'; then
    echo "mutant cases: FAILED, $patch_file is missing or changes files outside rtl/"
    failed=$((failed + 1))
    continue
  fi

  # Copy the tracked files and apply the patch to the copy
  case_dir=$PWD/$out/$(basename "$patch_file" .patch)
  rm -rf "$case_dir"
  mkdir -p "$case_dir/src"
  git ls-files -z | xargs -0 cp --parents -t "$case_dir/src" || fail "cannot copy the tracked files"
  if ! patch -d "$case_dir/src" -p1 --forward --batch --no-backup-if-mismatch < "$patch_file" \
    > "$case_dir/patch.log" 2>&1; then
    sed 's/^/mutant cases:   /' "$case_dir/patch.log"
    echo "mutant cases: FAILED, $patch_file does not apply"
    failed=$((failed + 1))
    continue
  fi

  # Run the top's bench on the copy
  echo "mutant cases: running the bench of khojak_phy in $out/$(basename "$case_dir")"
  start=$(date +%s)
  (cd "$case_dir/src" && timeout "$time_limit" signoff run signoff/khojak_phy.toml --only bench -j "$jobs" \
    --out "$case_dir/signoff") > "$case_dir/signoff.log" 2>&1
  status=$?
  grep -E '^(PASS|FAIL) |^SIGNOFF ' "$case_dir/signoff.log" | cut -c1-100 | sed 's/^/mutant cases:   /'
  echo "mutant cases:   signoff exit code $status after $(( $(date +%s) - start )) s"
  if [ $status -eq 124 ] || [ $status -gt 1 ]; then
    echo "mutant cases: FAILED, the bench run did not finish ($case_dir/signoff.log)"
    failed=$((failed + 1))
    continue
  fi

  # Read the verdict of the named run
  # A kill needs the bench's own BENCH FAIL summary in the run's log, so
  # that a crash or a time-out of that run is never taken for one.
  result=$(python3 - "$case_dir/signoff" "$test_name" <<'EOF'
import json, pathlib, sys

folder = pathlib.Path(sys.argv[1])
test = sys.argv[2]
try:
    report = json.loads((folder / "report.json").read_text())
except (OSError, ValueError) as error:
    print(f"error report.json cannot be read ({error})")
    sys.exit()
items = report.get("checks", {}).get("bench", {}).get("items", [])
runs = [item for item in items if item["name"] == f"run/{test}" or item["name"].startswith(f"run/{test},")]
if len(runs) != 1:
    print(f"error the bench has {len(runs)} runs named {test}")
    sys.exit()
run = runs[0]
log = folder / "bench" / f"run.{run['name'][4:]}.log"
lines = log.read_text(errors="replace").splitlines() if log.is_file() else []
summary = [line for line in lines if line.startswith("BENCH FAIL:") or line == "BENCH PASS"]
if run["status"] == "pass" and summary == ["BENCH PASS"]:
    print(f"survived {report['verdict']}")
elif run["status"] == "fail" and summary and summary[-1].startswith("BENCH FAIL:"):
    print(f"killed {report['verdict']} {summary[-1]}")
else:
    print(f"error {run['name']} is {run['status']} with no bench summary ({run.get('text', '')})")
EOF
  )
  case $result in
    "killed FAIL "*)
      echo "mutant cases: killed, ${result#killed FAIL }"
      killed=$((killed + 1))
      ;;
    survived*)
      echo "mutant cases: FAILED, $patch_file survived, $test_name still passes"
      failed=$((failed + 1))
      ;;
    killed*)
      echo "mutant cases: FAILED, $test_name failed but the verdict is ${result#killed } ($case_dir/signoff.log)"
      failed=$((failed + 1))
      ;;
    *)
      echo "mutant cases: FAILED, ${result#error } ($case_dir/signoff)"
      failed=$((failed + 1))
      ;;
  esac
done

echo "mutant cases: $killed killed, $failed failed"
[ "$failed" -eq 0 ]
