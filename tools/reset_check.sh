#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."

# A changed copy of the RTL can stand in for rtl/, to see the check fail
rtl_folder="${1:-rtl}"
# B0 runs on its patched RTL and testbench (TB_DIR), in a folder of its own.
tb_folder="${TB_DIR:-tb}"
work="${WORK_DIR:-build/tb/reset_check}"
mkdir -p "$work"

command -v poppy >/dev/null || { echo "reset check: poppy not found"; exit 1; }
[ -d "$rtl_folder" ] || { echo "reset check: no folder $rtl_folder"; exit 1; }

# FILE LIST
python3 - "$rtl_folder" "$tb_folder" > "$work/files.f" <<'PYTHON'
import json, sys
folder = sys.argv[1].rstrip("/")
tb = sys.argv[2].rstrip("/")
design = json.load(open("designs/wismar_ce.json"))
for name in design["files"]:
    print(folder + name[len("rtl"):] if name.startswith("rtl/") else name)
for name in ("cells/ICGx1_ASAP7_75t_L.sv", "fakeram_256x128.sv", "wismar_ce_reset_tb.sv"):
    print(tb + "/" + name)
PYTHON

# SIMULATION
status=0
timeout 600 poppy sim -f "$work/files.f" --top wismar_ce_reset_tb --timescale 1ns/1ps --seed 1 \
  > "$work/sim.log" 2>&1 || status=$?
tail -n 30 "$work/sim.log"

if [ "$status" -ne 0 ] || ! grep -q "^RESET CHECK PASS" "$work/sim.log"; then
  echo "reset check: FAIL (exit $status, log $work/sim.log)"
  exit 1
fi
echo "reset check: PASS"
