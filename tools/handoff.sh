#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=""
views=""
partitions=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --views) views=$2; shift 2 ;;
    --partition) partitions+=("$2"); shift 2 ;;
    -*) echo "hand-off: unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 5 ] || [ -z "$out" ]; then
  echo "usage: $0 --out DIR [--views DIR | --partition NAME]... LEVEL ODB DEF NETLIST GDS" >&2
  exit 2
fi
level=$1 odb=$2 def=$3 netlist=$4 gds=$5

router=${LAYOUT_TOOL:-laypnr}
threads=${TOOL_THREADS:-2}
corners="slow typ fast"
modes="func shift"

die() {
  echo "hand-off: $level: $*" >&2
  exit 2
}

command -v "$router" > /dev/null || die "the router ($router) is not on PATH"

# INPUTS
for file in "$odb" "$def" "$netlist" "$gds" constraints/$level.func.sdc constraints/$level.shift.sdc; do
  [ -s "$file" ] || die "missing input $file"
done
grep -q "^DESIGN $level ;" "$def" || die "$def is not a layout of $level"
grep -q "^module $level\b" "$netlist" || die "$netlist defines no module $level"
if [ -n "$views" ]; then
  for file in "$views/$level.lef" "$views/${level}_slow.lib" "$views/${level}_typ.lib" "$views/${level}_fast.lib"; do
    [ -s "$file" ] || die "missing view $file"
  done
fi

# The partitions' hand-off views stand in for them at the top.
partition_views=()
for partition in "${partitions[@]}"; do
  for corner in $corners; do
    file=$out/$partition/${partition}_$corner.lib
    [ -s "$file" ] || die "no hand-off view of $partition at $file: hand off the partitions first"
  done
  partition_views+=("$out/$partition")
done

# LIBRARIES
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
rules=$FLOW_HOME/platforms/asap7/rcx_patterns.rules
[ -s "$rules" ] || die "no extraction rules at $rules"
declare -A kit_corner=([slow]=SS [typ]=TT [fast]=FF)

# The clock gates' falling arc carries a when condition that leaves the gated registers
# unclocked where the test enable is held at 1 (shift mode). The sessions read copies of the
# sequential libraries without it, as sign-off does.
dir=$out/$level
rm -rf "$dir"
mkdir -p "$dir/logs/liberty"
liberty_for() {
  local corner=$1 files=() family vt file copy
  for family in AO INVBUF OA SIMPLE; do
    for vt in LVT SLVT; do
      file=$(ls "$nldm"/asap7sc7p5t_${family}_${vt}_${kit_corner[$corner]}_nldm_2*.lib* 2> /dev/null | head -n 1)
      [ -n "$file" ] || die "no $family $vt library for $corner in $nldm"
      files+=("$file")
    done
  done
  for vt in LVT SLVT; do
    file=$(ls "$nldm"/asap7sc7p5t_SEQ_${vt}_${kit_corner[$corner]}_nldm_2*.lib 2> /dev/null | head -n 1)
    [ -n "$file" ] || die "no SEQ $vt library for $corner in $nldm"
    copy=$dir/logs/liberty/$(basename "$file")
    [ -s "$copy" ] || sed '/timing_type : combinational_fall;/{n;s/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";$/\1/}' \
      "$file" > "$copy"
    files+=("$(realpath "$copy")")
  done
  [ -s "$nldm/fakeram_256x128.lib" ] || die "no fakeram_256x128.lib in $nldm"
  files+=("$nldm/fakeram_256x128.lib")
  for folder in "${partition_views[@]}"; do
    files+=("$(realpath "$folder"/*_$corner.lib)")
  done
  echo "${files[*]}"
}

# FILES
cp "$gds" "$dir/$level.gds"
cp "$netlist" "$dir/$level.v"
if [ -n "$views" ]; then
  cp "$views/$level.lef" "$dir/"
  for corner in $corners; do
    cp "$views/${level}_$corner.lib" "$dir/"
  done
fi

# The view's constraints leave out set_driving_cell, as the partitions' do.
view_sdc=$dir/logs/$level.view.sdc
grep -v "^set_driving_cell" constraints/$level.func.sdc > "$view_sdc"

# SESSIONS
# One session a corner and mode. ASAP7's rules hold one model, so each corner's extraction
# takes model 0.
session() {
  local name=$1 corner=$2 task=$3 log=$dir/logs/$1_$2.log libraries
  shift 3
  libraries=$(liberty_for "$corner") || exit 2
  if ! env "$@" HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_TASK=$task \
      HANDOFF_ODB=$(realpath "$odb") HANDOFF_LIBERTY="$libraries" \
      HANDOFF_RULES=$rules HANDOFF_RULES_MODEL=0 HANDOFF_SPEF=$(realpath "$dir")/${level}_$corner.spef \
      "$router" -exit -no_init -no_splash -threads "$threads" "$root/tools/handoff.tcl" > "$log" 2>&1; then
    tail -n 20 "$log" >&2
    die "the $task session at $corner failed, see $log"
  fi
  grep "^hand-off:" "$log" || true
}

for corner in $corners; do
  for mode in $modes; do
    extract=0
    [ "$mode" = func ] && extract=1
    session "$mode" "$corner" constraints HANDOFF_EXTRACT=$extract HANDOFF_SDC=$root/constraints/$level.$mode.sdc \
      HANDOFF_SDC_OUT=$(realpath "$dir")/$level.${mode}_$corner.sdc
  done
  [ -s "$dir/${level}_$corner.spef" ] || die "no parasitics written at $corner"
  if [ -z "$views" ]; then
    lef=()
    [ "$corner" = slow ] && lef=(HANDOFF_LEF_OUT=$(realpath "$dir")/$level.lef)
    session view "$corner" view HANDOFF_EXTRACT=0 HANDOFF_SDC=$(realpath "$view_sdc") \
      HANDOFF_LIBERTY_OUT=$(realpath "$dir")/${level}_$corner.lib "${lef[@]}"
  fi
done

# Every file that the chip top reads must be there and not empty.
for file in $level.gds $level.v $level.lef; do
  [ -s "$dir/$file" ] || die "no $file written"
done
for corner in $corners; do
  for file in ${level}_$corner.lib ${level}_$corner.spef $level.func_$corner.sdc $level.shift_$corner.sdc; do
    [ -s "$dir/$file" ] || die "no $file written"
  done
done
echo "hand-off: $level done in $dir"
