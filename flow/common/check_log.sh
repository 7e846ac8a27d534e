#!/bin/bash
# Log scan for constraints that matched nothing

log=$1

if [[ ! -s $log ]]; then
  echo "check_log: $log is missing or empty" >&2
  exit 1
fi

# Fail on every object that a get_* command or an exception did not find
pattern='\[WARNING STA-[0-9]+\] .*(not found|no valid objects specified)'
if grep -E "$pattern" "$log"; then
  echo "check_log: constraints in $log name objects that do not exist" >&2
  exit 1
fi
echo "check_log: $(basename "$log") has no unmatched objects"
