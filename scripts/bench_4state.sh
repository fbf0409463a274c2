#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-o DIR] [-j JOBS] [-r FILE]... [-t PLUSARGS]..." >&2
  exit 2
}

out=build/bench4
jobs=4
replacements=()
selected=()
while getopts "o:j:r:t:" option; do
  case $option in
    o) out=$OPTARG ;;
    j) jobs=$OPTARG ;;
    r) replacements+=("$(realpath "$OPTARG")") ;;
    t)
      case $OPTARG in
        +*) selected+=("$OPTARG") ;;
        *) usage ;;
      esac
      ;;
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
rm -f "$out"/*.log "$out"/files.f

# design sources, with replacements for a trial, then the bench's own files and models
sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
for replacement in "${replacements[@]}"; do
  name=$(basename "$replacement")
  if ! grep -q "/$name\$" <<< "$sources"; then
    echo "bench_4state: $name replaces no design file" >&2
    exit 2
  fi
  sources=$(sed "s#^.*/$name\$#$replacement#" <<< "$sources")
done
bench=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
printf '%s\n' $sources tb/cells/*.sv tb/macros/*.sv $bench > "$out/files.f"
top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# One run a line of plusargs, with the first clock's period last, as the bench expects. Runs given with -t
# take the place of the sign-off's list.
python3 -c 'import json, sys
d = json.load(open("design.json"))
for plusargs in sys.argv[1:] or d["bench"]["plusargs"]:
    print(plusargs + " +period_ns=%g" % d["clocks"][0]["period_ns"])' "${selected[@]}" > "$out/runs.txt"

run() {
  local plusargs=$1
  local name
  name=$(sed 's/^+//; s/ +/,/g' <<< "$plusargs" | tr -c 'a-zA-Z0-9_=,.\n' '_')
  local log=$out/$name.log
  local status=0
  timeout 600 sh -c "$command $plusargs" simulate "$out/files.f" "$top" > "$log" 2>&1 || status=$?
  local last
  last=$(grep -v '^\s*$' "$log" | tail -n 1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    echo "pass $plusargs"
  else
    echo "FAIL $plusargs (exit status $status, last line: $last)"
  fi
}
export -f run
export out top command

# every run goes, and any failed, timed-out or unfinished run fails the check
results=$(tr '\n' '\0' < "$out/runs.txt" | xargs -0 -P "$jobs" -I{} bash -c 'run "$1"' _ {})
echo "$results" | sort
runs=$(wc -l < "$out/runs.txt")
passed=$(grep -c '^pass ' <<< "$results" || true)
echo "bench_4state: $passed of $runs runs pass"
[ "$passed" -eq "$runs" ]
