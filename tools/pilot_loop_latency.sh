#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
cases="${1:-tests/cases}"
limit=74                     # last pilot in to new phasors active, the specification's

# A changed copy of the RTL can stand in for rtl/, to see the check fail. B0 runs on its patched
# RTL and testbench (TB_DIR) with its own workload case (PILOT_CASE) in a folder of its own.
rtl_folder="${2:-rtl}"
tb_folder="${TB_DIR:-tb}"
case_name="${PILOT_CASE:-workload}"
work="${WORK_DIR:-build/tb/pilot_loop}"
mkdir -p "$work"

command -v poppy >/dev/null || { echo "pilot loop: poppy not found"; exit 1; }
[ -f "$cases/$case_name/meta.hex" ] || { echo "pilot loop: no case $case_name in $cases"; exit 1; }
[ -d "$rtl_folder" ] || { echo "pilot loop: no folder $rtl_folder"; exit 1; }

# FILE LIST
python3 - "$rtl_folder" "$tb_folder" > "$work/files.f" <<'PYTHON'
import json, sys
folder = sys.argv[1].rstrip("/")
tb = sys.argv[2].rstrip("/")
design = json.load(open("designs/wismar_ce.json"))
for name in design["files"]:
    print(folder + name[len("rtl"):] if name.startswith("rtl/") else name)
for name in ("cells/ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "wismar_ce_tb.sv",
             "wismar_ce_pilot_loop_tb.sv"):
    print(tb + "/" + name)
PYTHON

# SIMULATION
status=0
timeout 900 poppy sim -f "$work/files.f" --top wismar_ce_pilot_loop_tb --timescale 1ns/1ps --threads 3 \
  "+test=$case_name" "+cases=$cases" > "$work/sim.log" 2>&1 || status=$?
grep -E "^(PILOT LOOP|SUMMARY|BENCH)" "$work/sim.log" | tail -n 20

# VERDICT
data_symbols=$(python3 -c "
import sys
lines = open('$cases/$case_name/stimulus.hex').read().split()
count = 0
for line in lines:
    word = int(line, 16)
    if (word >> 51) & 1 and (word >> 48) & 3 == 1 and (word >> 50) & 1 and (word >> 212) & 1:
        count += 1
print(count)")
summary=$(grep -E "^PILOT LOOP symbols" "$work/sim.log" | tail -n 1 || true)
symbols=$(echo "$summary" | awk '{print $4}')
worst=$(echo "$summary" | awk '{print $6}')
if [ -z "$summary" ] || [ "$symbols" != "$data_symbols" ] || [ "$worst" -lt 0 ]; then
  echo "pilot loop: FAIL, $symbols of $data_symbols loops measured (exit $status, log $work/sim.log)"
  exit 1
fi
echo "FIGURE pilot_loop_cycles $worst"
if [ "$worst" -gt "$limit" ]; then
  echo "pilot loop: FAIL, $worst cycles against $limit"
  exit 1
fi
echo "pilot loop: PASS, $worst cycles against $limit"
