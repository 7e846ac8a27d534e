#!/bin/bash
# Stage input stamp

set -euo pipefail

stamp=$1
output=$2
shift 2

# Hash the named values and every file's path and content
digest=$(
  for item in "$@"; do
    if [[ $item == *=* ]]; then
      echo "value $item"
    elif [[ -f $item ]]; then
      echo "file $item $(sha256sum < "$item" | cut -d' ' -f1)"
    else
      echo "stamp: missing input $item" >&2
      exit 1
    fi
  done | sha256sum | cut -d' ' -f1
)

mkdir -p "$(dirname "$stamp")"
if [[ -f $stamp && $(cat "$stamp") == "$digest" ]]; then
  # Set the stamp just before an output built from the same inputs. A build
  # folder that is restored with fresh dates is then not run again.
  if [[ -f $output && -f $stamp.done && $(cat "$stamp.done") == "$digest" ]]; then
    touch -d "@$(( $(stat -c %Y "$output") - 1 ))" "$stamp"
  fi
else
  echo "$digest" > "$stamp"
  echo "stamp: inputs of $(basename "$stamp" .sha) changed"
fi
