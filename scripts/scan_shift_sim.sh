#!/usr/bin/env bash
# Scan shift simulation

set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work_home=${WORK_HOME:-$root/build/flow}
variant=${FLOW_VARIANT:-base}
netlist=$work_home/results/ihp-sg13g2/chnl_top/$variant/6_final.v
report=$work_home/reports/ihp-sg13g2/chnl_top/$variant/scan_chains.rpt
folder=$root/build/netlist_sim/scan_shift

usage() {
  echo "usage: $0 [-r stitch_report] [-o folder] [netlist.v]"
  echo "  default netlist $netlist"
  echo "  default report  $report"
}

while getopts "r:o:h" option; do
  case $option in
    r) report=$OPTARG ;;
    o) folder=$OPTARG ;;
    *) usage; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ $# -gt 0 ] && netlist=$1

fail() {
  echo "ERROR: $*"
  echo "SCAN SHIFT FAIL"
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
[ -f "$report" ] || fail "no stitch report $report"
mkdir -p "$folder" || fail "cannot create $folder"
netlist=$(realpath "$netlist")
report=$(realpath "$report")

# Trace the chains and compare them with the report
step "Tracing chains in $netlist"
chains_ok=1
python3 "$root/scripts/netlist_models.py" chains "$netlist" "$report" "$folder/lengths.f" || chains_ok=0
[ -s "$folder/lengths.f" ] || fail "no chain lengths from $report"

# Build the simulation
step "Writing cell models"
python3 "$root/scripts/netlist_models.py" models "$netlist" "$folder/models" || fail "cell models"

step "Compiling with Icarus"
iverilog -g2012 -s scan_shift_tb -o "$folder/scan_shift.vvp" \
  "$root/scripts/scan_shift_tb.sv" "$netlist" -f "$folder/models/models.f" \
  >"$folder/compile.log" 2>&1
status=$?
head -20 "$folder/compile.log"
[ $status -eq 0 ] || fail "iverilog stopped with status $status (see $folder/compile.log)"

# Shift
step "Simulating"
( cd "$folder" && timeout 3600 vvp -n scan_shift.vvp $(cat lengths.f) ) 2>&1 | tee "$folder/sim.log"
status=${PIPESTATUS[0]}
[ $status -eq 0 ] || fail "vvp stopped with status $status"

step "Done"
grep -q "^RESULT PASS$" "$folder/sim.log" || fail "the shift check did not pass"
[ $chains_ok -eq 1 ] || fail "the netlist's chains differ from the stitch report"
echo "SCAN SHIFT PASS"
