#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [ $# -lt 2 ]; then
  echo "usage: $0 HANDOFF_DIR LEVEL..." >&2
  exit 2
fi
out=$1
shift
levels=("$@")

# The chip top's timer reads the hand-off with the kit's own libraries and nothing of sign-off's.
timer=${HANDOFF_TIMER:-sta}
threads=${TOOL_THREADS:-2}
corners="slow typ fast"
modes="func shift"
declare -A kit_corner=([slow]=SS [typ]=TT [fast]=FF)

die() {
  echo "hand-off SDC check: $*" >&2
  exit 2
}

command -v "$timer" > /dev/null || die "the timer ($timer) is not on PATH"
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM

libraries_for() {
  local corner=$1 level=$2 files=() file
  for file in "$nldm"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{LVT,SLVT}_${kit_corner[$corner]}_nldm_2*.lib.gz \
      "$nldm"/asap7sc7p5t_SEQ_{LVT,SLVT}_${kit_corner[$corner]}_nldm_2*.lib "$nldm/fakeram_256x128.lib"; do
    [ -s "$file" ] || die "no library $file"
    files+=("$file")
  done
  for other in "${levels[@]}"; do
    [ "$other" = "$level" ] && continue
    if grep -q "^ *$other " "$out/$level/$level.v"; then
      file=$out/$other/${other}_$corner.lib
      [ -s "$file" ] || die "no hand-off view $file"
      files+=("$(realpath "$file")")
    fi
  done
  echo "${files[*]}"
}

failures=0
report=$out/sdc_check.txt
: > "$report"
for level in "${levels[@]}"; do
  netlist=$out/$level/$level.v
  [ -s "$netlist" ] || die "no netlist $netlist"
  for corner in $corners; do
    libraries=$(libraries_for "$corner" "$level") || exit 2
    for mode in $modes; do
      sdc=$out/$level/$level.${mode}_$corner.sdc
      [ -s "$sdc" ] || die "no constraints $sdc"
      leftover=$(grep -n -E "^ *source |sdc\.tcl|at_mean_arrival|mean_clock_arrival|-reference_pin" "$sdc" | head -n 1 || true)
      if [ -n "$leftover" ]; then
        echo "$level $mode $corner: FAIL, needs sign-off's procedures: $leftover" | tee -a "$report"
        failures=$(( failures + 1 ))
        continue
      fi
      log=$out/$level/logs/sta_${mode}_$corner.log
      script=$out/$level/logs/sta_${mode}_$corner.tcl
      {
        for library in $libraries; do
          echo "read_liberty $library"
        done
        echo "read_verilog $(realpath "$netlist")"
        echo "link_design $level"
        echo "read_sdc $(realpath "$sdc")"
        echo 'puts "constraints read: [llength [all_inputs]] inputs, [llength [all_outputs]] outputs"'
        echo "check_setup -unconstrained_endpoints"
      } > "$script"
      status=0
      "$timer" -no_init -no_splash -threads "$threads" -exit "$script" > "$log" 2>&1 || status=$?
      problems=$(grep -i -E "error|sdc\.tcl|unknown command|invalid command|no such" "$log" | head -n 3 || true)
      if [ $status -ne 0 ] || [ -n "$problems" ] || ! grep -q "^constraints read" "$log"; then
        echo "$level $mode $corner: FAIL (exit $status) ${problems//$'\n'/ | }" | tee -a "$report"
        failures=$(( failures + 1 ))
      else
        echo "$level $mode $corner: read, $(grep '^constraints read' "$log" | cut -d: -f2-)" | tee -a "$report"
      fi
    done
  done
done
if [ $failures -gt 0 ]; then
  echo "HANDOFF SDC CHECK FAIL: $failures sessions, see $out/LEVEL/logs/sta_*.log" | tee -a "$report"
  exit 1
fi
echo "HANDOFF SDC CHECK PASS" | tee -a "$report"
