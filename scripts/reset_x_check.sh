#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-o DIR] [-r FILE]... [-n NETLIST]" >&2
  exit 2
}

out=build/xcheck
netlist=
replacements=()
while getopts "o:r:n:" option; do
  case $option in
    o) out=$OPTARG ;;
    r) replacements+=("$(realpath "$OPTARG")") ;;
    n) netlist=$(realpath "$OPTARG") ;;
    *) usage ;;
  esac
done
if [ $# -ge "$OPTIND" ]; then
  usage
fi

mkdir -p "$out"
out=$(realpath "$out")
cd "$(dirname "$0")/.."
top=reset_x_tb
list=$out/files.f
log=$out/reset_x.log
rm -f "$list" "$log"

# design sources
if [ -z "$netlist" ]; then
  command=${SIMULATE:?the simulator command is not set}
  sources=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  for replacement in "${replacements[@]}"; do
    name=$(basename "$replacement")
    if ! grep -q "/$name\$" <<< "$sources"; then
      echo "reset_x_check: $name replaces no design file" >&2
      exit 2
    fi
    sources=$(sed "s#^.*/$name\$#$replacement#" <<< "$sources")
  done
  printf '%s\n' $sources tb/cells/*.sv >> "$list"
else
  command=${SIMULATE_NETLIST:?the netlist simulator command is not set}
  [ ${#replacements[@]} -eq 0 ] || usage

  # the kit ships RVT models only, so each threshold flavour gets a renamed copy
  platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
  models=$out/cells
  rm -rf "$models"
  mkdir -p "$models"
  for flavour in L SL; do
    for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform"/verilog/stdcell/empty.v; do
      sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" > "$models/$flavour-$(basename "$model")"
    done
  done
  printf '%s\n' "$netlist" "$models"/*.v >> "$list"
fi
printf '%s\n' tb/macros/*.sv tests/reset_x_tb.sv >> "$list"

# a crash, a time-out or a missing result line fails the check
status=0
timeout 900 sh -c "$command" simulate "$list" "$top" > "$log" 2>&1 || status=$?
result=$(grep -E '^RESET X (PASS|FAIL)' "$log" | tail -n 1 || true)
grep -E 'ns: .* is |not high|did not toggle|watchdog' "$log" || true
if [ "$status" -eq 124 ]; then
  echo "reset_x_check: time-out, see $log" >&2
  exit 1
fi
if [ -z "$result" ]; then
  tail -n 20 "$log" >&2
  echo "reset_x_check: no result line (exit status $status), see $log" >&2
  exit 1
fi
echo "$result"
if [ "$status" -ne 0 ]; then
  head -n 20 "$log" >&2
  echo "reset_x_check: the simulator exited with status $status, see $log" >&2
  exit 1
fi
[ "$result" = "RESET X PASS" ]
