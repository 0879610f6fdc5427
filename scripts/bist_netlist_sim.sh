#!/usr/bin/env bash
# Memory BIST on the gate-level netlist

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-$root/build/flow/results/ihp-sg13g2/chnl_top/base/6_final.v}
work=${BIST_WORK:-$root/build/bist_netlist}
fault_memory=${FAULT_MEMORY:-hist_ram_2}
fault_word=${FAULT_WORD:-17}
fault_bit=${FAULT_BIT:-5}
fault_value=${FAULT_VALUE:-0}
run_seconds=${RUN_SECONDS:-600}
period_ns=7.272

sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
bench=$root/tb/chnl_bist_fault_tb.sv

die() {
  echo "bist_netlist_sim: FAIL: $*"
  exit 1
}

# Check the inputs
for tool in iverilog vvp timeout awk sed; do
  command -v "$tool" >/dev/null || die "$tool not found"
done
[[ -f $netlist ]] || die "netlist $netlist not found"
[[ -f $bench ]] || die "testbench $bench not found"
for file in "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
  [[ -f $file ]] || die "kit model $file not found"
done

# Find the faulty memory's instance and fail bit
[[ $fault_word =~ ^[0-9]+$ && $fault_bit =~ ^[0-9]+$ && $fault_value =~ ^[01]$ ]] ||
  die "fault word $fault_word, bit $fault_bit or value $fault_value is not a number of its range"
memories=(hist_ram_0 hist_ram_1 hist_ram_2 hist_ram_3 tap_ram_0 tap_ram_1 bin_ram state_ram sine_ram resamp_ram)
units=(u_pfb u_pfb u_pfb u_pfb u_pfb u_pfb u_binbuf u_tone u_tone u_tone)
fault_index=-1
for i in "${!memories[@]}"; do
  [[ ${memories[$i]} == "$fault_memory" ]] && fault_index=$i
done
((fault_index >= 0)) || die "unknown memory $fault_memory"
fault_instance=${units[$fault_index]}.$fault_memory.u_macro
fault_mask=$(printf '%03x' $((1 << fault_index)))

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.vvp
echo "bist_netlist_sim: netlist $netlist"
echo "bist_netlist_sim: work folder $work"

# Copy the cell models with a Q delay
# Add 10 ps to every flop and latch output. With zero-delay flops, Icarus lets
# a flop whose clock passes fewer buffers change Q before a later leaf of the
# clock tree samples it.
sequential=$(grep -cE '^\s*ihp_(dff|latch)\w* \(' "$cells/sg13g2_stdcell.v" || true)
sed -E 's/^(\s*)(ihp_(dff|latch)\w*) \(/\1\2 #0.01 (/' "$cells/sg13g2_stdcell.v" >"$work/sg13g2_stdcell_qdelay.v"
delayed=$(grep -cE '^\s*ihp_(dff|latch)\w* #0\.01 \(' "$work/sg13g2_stdcell_qdelay.v" || true)
((sequential > 0 && delayed == sequential)) ||
  die "Q delay added to $delayed of $sequential flop and latch primitives"
echo "bist_netlist_sim: Q delay added to $delayed flop and latch primitives"

# Find the macro of the faulty memory
macro_lines=$(awk -v name="$fault_instance" '{ instance = $2; sub(/^\\/, "", instance); gsub("/", ".", instance) }
  $1 ~ /^RM_IHPSG13_/ && instance == name { print NR ":" $1 }' "$netlist")
[[ $(wc -l <<<"$macro_lines") -eq 1 && -n $macro_lines ]] ||
  die "expected one macro $fault_instance in the netlist, found: ${macro_lines:-none}"
macro_line=${macro_lines%%:*}
macro=${macro_lines#*:}
case $macro in
  RM_IHPSG13_1P_*) core_file=$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v ;;
  RM_IHPSG13_2P_*) core_file=$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v ;;
  *) die "no behavioural core for $macro" ;;
esac
[[ -f $sram/$macro.v ]] || die "kit model $sram/$macro.v not found"

# Copy the macro's model with one stuck-at cell
# Every write to the faulty word puts the stuck value back into its bit
# after the written data, so reads of that bit always return the stuck value.
stuck=${macro}_stuck
fault_text="bit $fault_bit of word $fault_word stuck at $fault_value"
fault_line="if (\\3 == $fault_word) \\2[\\3][$fault_bit] <= 1'b$fault_value;"
sed -E -e "s/^module $macro \(/module $stuck (/" \
  -e 's/\bSRAM_([12])P_behavioral_bm_bist\b/SRAM_\1P_behavioral_bm_bist_stuck/g' \
  "$sram/$macro.v" >"$work/$stuck.v"
sed -E -e 's/\bSRAM_([12])P_behavioral_bm_bist\b/SRAM_\1P_behavioral_bm_bist_stuck/g' \
  -e "s/^(\s*)(\w+)\[(\w+)\] <= \(\2\[\3\] & ~.*;/&\n\1$fault_line/" \
  -e "s/^endmodule/initial \$display(\"bist_netlist_sim: %m: $fault_text\");\n&/" \
  "$core_file" >"$work/core_stuck.v"
grep -q "^module $stuck (" "$work/$stuck.v" || die "model $macro not renamed"
grep -qE "^module SRAM_[12]P_behavioral_bm_bist_stuck\b" "$work/core_stuck.v" || die "core model not renamed"
writes=$(grep -cE '^\s*\w+\[\w+\] <= \(\w+\[\w+\] & ~' "$core_file" || true)
faults=$(grep -cE "^\s*if \(\w+ == $fault_word\) \w+\[\w+\]\[$fault_bit\] <= 1'b$fault_value;" \
  "$work/core_stuck.v" || true)
((writes > 0 && faults == writes)) || die "stuck-at cell added to $faults of $writes write ports"

# Copy the netlist with the faulty model for one instance
sed "${macro_line}s/^\(\s*\)$macro /\1$stuck /" "$netlist" >"$work/netlist_fault.v"
changed=$(diff "$netlist" "$work/netlist_fault.v" | grep -c '^>' || true)
((changed == 1)) || die "$changed netlist lines changed, expected 1"
echo "bist_netlist_sim: fault in $fault_instance ($macro): $fault_text"

# Compile both benches
models=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
for macro_file in $(grep -oE '^\s*RM_IHPSG13_\w+' "$netlist" | sed -E 's/^\s+//' | sort -u); do
  [[ -f $sram/$macro_file.v ]] || die "kit model $sram/$macro_file.v not found"
  models+=("$sram/$macro_file.v")
done
models+=("$cells/sg13g2_udp.v" "$work/sg13g2_stdcell_qdelay.v")

compile() {
  local name=$1
  shift
  local start=$SECONDS
  if ! iverilog -g2012 -DFUNCTIONAL -s chnl_bist_fault_tb -o "$work/$name.vvp" "$@" \
    >"$work/compile_$name.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/compile_$name.log" | tail -20
    return 1
  fi
  echo "bist_netlist_sim: compiled $name in $((SECONDS - start)) s"
}

echo "bist_netlist_sim: compiling"
compile clean "${models[@]}" "$netlist" "$bench" &
clean_job=$!
compile fault "${models[@]}" "$work/core_stuck.v" "$work/$stuck.v" "$work/netlist_fault.v" "$bench" &
fault_job=$!
wait $clean_job || die "compile of the clean netlist failed (compile_clean.log)"
wait $fault_job || die "compile of the faulty netlist failed (compile_fault.log)"

# Run one simulation and judge its log
# A run that should fail passes only when the fail bits are its one miss.
simulate() {
  local name=$1 image=$2 expect=$3 outcome=$4
  local log=$work/run_$name.log
  local start=$SECONDS
  local status=0
  timeout "$run_seconds" vvp -n "$work/$image.vvp" "+expect_fail=$expect" "+period_ns=$period_ns" 2>&1 |
    tee "$log" | sed -u "s/^/[$name] /" || status=${PIPESTATUS[0]}
  local verdict=FAIL
  if ((status == 124)); then
    echo "[$name] time-out after $run_seconds s"
  elif ((status != 0)); then
    echo "[$name] simulator exit $status"
  elif [[ $outcome == pass ]]; then
    if [[ $(grep -cE '^BIST (PASS|FAIL)' "$log") -eq 1 ]] && grep -q '^BIST PASS$' "$log" &&
      ! grep -qE 'miss:|ERROR|Error' "$log"; then
      verdict=PASS
    fi
  else
    if grep -q '^BIST FAIL 1 misses$' "$log" && grep -q 'miss: fail bits' "$log"; then
      verdict=PASS
    fi
  fi
  echo "bist_netlist_sim: run $name: $verdict in $((SECONDS - start)) s"
  [[ $verdict == PASS ]]
}

failed=0
echo "bist_netlist_sim: run clean, kit models, no fail bit expected"
simulate clean clean 000 pass || failed=1
echo "bist_netlist_sim: run fault, $fault_memory faulty, fail bits $fault_mask expected"
simulate fault fault "$fault_mask" pass || failed=1
echo "bist_netlist_sim: run checker, $fault_memory faulty, no fail bit expected, so the bench must fail"
simulate checker fault 000 fail || failed=1

if ((failed)); then
  echo "bist_netlist_sim: FAIL"
  exit 1
fi
echo "bist_netlist_sim: PASS"
