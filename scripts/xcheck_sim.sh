#!/usr/bin/env bash
# Reset X check of a gate-level netlist

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work_home=${WORK_HOME:-$root/build/flow}
variant=${FLOW_VARIANT:-base}
netlist=$work_home/results/ihp-sg13g2/chnl_top/$variant/6_final.v
folder=$root/build/netlist_sim/xcheck

usage() {
  echo "usage: $0 [-o folder] [netlist.v]"
  echo "  default netlist $netlist"
}

while getopts "o:h" option; do
  case $option in
    o) folder=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] && netlist=$1

fail() {
  echo "ERROR: $*"
  echo "XCHECK FAIL"
  exit 1
}

start=$SECONDS
step() {
  echo "== $* ($((SECONDS - start)) s)"
}

# Check the inputs
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$folder" || fail "cannot create $folder"
netlist=$(realpath "$netlist")

# Build the simulation
step "Writing cell models for $netlist"
python3 "$root/scripts/netlist_models.py" models "$netlist" "$folder/models" || fail "cell models"

step "Compiling with Icarus"
iverilog -g2012 -s xcheck_tb -o "$folder/xcheck.vvp" \
  "$root/scripts/xcheck_tb.sv" "$netlist" -f "$folder/models/models.f" \
  >"$folder/compile.log" 2>&1
status=$?
head -20 "$folder/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status (see $folder/compile.log)"

# Reset and watch the outputs
step "Simulating"
( cd "$folder" && timeout 1800 vvp -n xcheck.vvp ) 2>&1 | tee "$folder/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"

step "Done"
grep -q "^RESULT PASS$" "$folder/sim.log" || fail "control outputs are unknown after reset"
echo "XCHECK PASS"
