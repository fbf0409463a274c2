#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-o DIR] [-r FILE]..." >&2
  exit 2
}

out=build/status_w1c
replacements=()
while getopts "o:r:" option; do
  case $option in
    o) out=$OPTARG ;;
    r) replacements+=("$(realpath "$OPTARG")") ;;
    *) usage ;;
  esac
done
if [ $# -ge "$OPTIND" ]; then
  usage
fi

mkdir -p "$out"
out=$(realpath "$out")
cd "$(dirname "$0")/.."
command=${SIMULATE:?the simulator command is not set}
top=status_w1c_tb
list=$out/files.f
log=$out/status_w1c.log
rm -f "$list" "$log"

# design sources, with replacements for a trial
sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "${replacements[@]}"; do
  name=$(basename "$replacement")
  if ! grep -q "/$name\$" <<< "$sources"; then
    echo "status_w1c_check: $name replaces no design file" >&2
    exit 2
  fi
  sources=$(sed "s#^.*/$name\$#$replacement#" <<< "$sources")
done
printf '%s\n' $sources tb/cells/*.sv tb/macros/*.sv tests/status_w1c_tb.sv > "$list"

# a crash, a time-out or a missing result line fails the check
status=0
timeout 900 sh -c "$command" simulate "$list" "$top" > "$log" 2>&1 || status=$?
result=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
grep -E ' ns: ' "$log" || true
if [ "$status" -eq 124 ]; then
  echo "status_w1c_check: time-out, see $log" >&2
  exit 1
fi
if [ -z "$result" ]; then
  tail -n 20 "$log" >&2
  echo "status_w1c_check: no result line (exit status $status), see $log" >&2
  exit 1
fi
echo "$result"
if [ "$status" -ne 0 ]; then
  head -n 20 "$log" >&2
  echo "status_w1c_check: the simulator exited with status $status, see $log" >&2
  exit 1
fi
[ "$result" = "BENCH PASS" ]
