#!/usr/bin/env bash
set -euo pipefail

usage() {
  echo "usage: $0 [-o DIR] [-n NETLIST] [-c CHAIN_LIST]" >&2
  exit 2
}

out=build/scan_shift
netlist=build/flow/stitch.v
chain_list=build/flow/stitch_chains.txt
while getopts "o:n:c:" option; do
  case $option in
    o) out=$OPTARG ;;
    n) netlist=$OPTARG ;;
    c) chain_list=$OPTARG ;;
    *) usage ;;
  esac
done
if [ $# -ge "$OPTIND" ]; then
  usage
fi

for input in "$netlist" "$chain_list"; do
  if [ ! -s "$input" ]; then
    echo "scan_shift_check: $input is missing or empty" >&2
    exit 1
  fi
done
netlist=$(realpath "$netlist")
chain_list=$(realpath "$chain_list")
mkdir -p "$out"
out=$(realpath "$out")
cd "$(dirname "$0")/.."
command=${SIMULATE_NETLIST:?the netlist simulator command is not set}
top=scan_shift_tb
list=$out/files.f
log=$out/scan_shift.log
rm -f "$list" "$log"

# Chain lengths and a tap on every flop's output, in chain order. Every position of every chain must be
# listed exactly once.
rm -f "$out/scan_chains.svh"
awk -v include="$out/scan_chains.svh" -v quote="'" '
  NF != 3 || $1 !~ /^[0-9]+$/ || $2 !~ /^[0-9]+$/ { bad = 1 }
  { count[$1]++; seen[$1 " " $2]++; name[$1 " " $2] = $3 }
  END {
    for (chain = 0; chain < 16; chain++) {
      if (count[chain] == 0) bad = 1
      for (position = 0; position < count[chain]; position++) {
        if (seen[chain " " position] != 1) bad = 1
      }
      lengths = lengths (chain ? ", " : "") count[chain]
      starts = starts (chain ? ", " : "") total + 0
      total += count[chain]
    }
    if (total != NR || bad) exit 1
    print "localparam int CHAIN_LENGTH [16] = " quote "{" lengths "};" > include
    print "localparam int CHAIN_START [16] = " quote "{" starts "};" > include
    print "wire [" total - 1 ":0] chain_state;" > include
    flop_index = 0
    for (chain = 0; chain < 16; chain++) {
      for (position = 0; position < count[chain]; position++) {
        flop = name[chain " " position]
        gsub(/\\/, "", flop)
        printf "assign chain_state[%d] = dut.\\%s .QN;\n", flop_index++, flop > include
      }
    }
  }' "$chain_list" || {
  echo "scan_shift_check: $chain_list is not a list of 16 whole chains" >&2
  exit 1
}

# The kit ships RVT models only, so each threshold flavour gets a renamed copy. The flops' outputs get a
# 50 ps delay. Without it, a flop behind a clock gate or a test clock mux sees the edge a few delta cycles
# late, and whether it then takes its neighbour's old or new value depends on the simulator's event order.
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
models=$out/cells
rm -rf "$models"
mkdir -p "$models"
for flavour in L SL; do
  for model in "$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v "$platform"/verilog/stdcell/empty.v; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
      -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.05 (\2, int_fwire_\3);/' \
      "$model" > "$models/$flavour-$(basename "$model")"
  done
done
if ! grep -q 'buf #0.05 (QN, int_fwire_IQN)' "$models"/L-asap7sc7p5t_SEQ_*.v; then
  echo "scan_shift_check: no flop output delay was set in the cell models" >&2
  exit 1
fi

printf '%s\n' "$netlist" "$models"/*.v tb/macros/*.sv "+incdir+$out" tests/scan_shift_tb.sv >> "$list"

# a crash, a time-out or a missing result line fails the check
status=0
timeout 1800 sh -c "$command" simulate "$list" "$top" > "$log" 2>&1 || status=$?
result=$(grep -E '^SCAN SHIFT (PASS|FAIL)' "$log" | tail -n 1 || true)
grep -E '^chain |ns: chain ' "$log" || true
if [ "$status" -eq 124 ]; then
  echo "scan_shift_check: time-out, see $log" >&2
  exit 1
fi
if [ -z "$result" ]; then
  tail -n 20 "$log" >&2
  echo "scan_shift_check: no result line (exit status $status), see $log" >&2
  exit 1
fi
echo "$result"
if [ "$status" -ne 0 ]; then
  head -n 20 "$log" >&2
  echo "scan_shift_check: the simulator exited with status $status, see $log" >&2
  exit 1
fi
[ "$result" = "SCAN SHIFT PASS" ]
