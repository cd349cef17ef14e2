#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/flat_timing
modes="func shift"
jobs=4
no_spef=0
runs=()
while [ $# -gt 0 ]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --no-spef) no_spef=1; shift ;;
    -*) echo "flat timing: unknown option $1" >&2; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
if [ ${#runs[@]} -lt 2 ]; then
  echo "usage: $0 [--out DIR] [--modes \"func shift\"] [--jobs N] [--no-spef] TOP_RUN PARTITION_RUN..." >&2
  exit 2
fi

# The timer is sign-off's own, OpenSTA, one corner and one mode a session.
timer=${FLAT_TIMER:-sta}
threads=${TOOL_THREADS:-4}
unannotated_limit=${FLAT_UNANNOTATED_LIMIT:-10}
corners="SS FF"

die() {
  echo "flat timing: $*" >&2
  mkdir -p "$out"
  { echo "Flat timing could not start: $*"; echo "FLAT TIMING ERROR"; } > "$out/summary.txt"
  exit 2
}

command -v "$timer" > /dev/null || die "the timer ($timer) is not on PATH"

# INPUTS
# A run is a level's sign-off output folder (layout/final.v, parasitics/CORNER.spef). A dry
# run without parasitics also takes a bare netlist.
netlist_of() {
  if [ -d "$1" ]; then
    echo "$1/layout/final.v"
  elif [ $no_spef -eq 1 ] && [ -f "$1" ]; then
    echo "$1"
  else
    echo "$1/layout/final.v"
  fi
}

module_of() {
  sed -n 's/^[[:space:]]*module[[:space:]]\+\([A-Za-z_][A-Za-z0-9_$]*\).*/\1/p' "$1" | head -n 1
}

netlists=()
modules=()
for run in "${runs[@]}"; do
  netlist=$(netlist_of "$run")
  [ -s "$netlist" ] || die "no netlist at $netlist"
  module=$(module_of "$netlist")
  [ -n "$module" ] || die "$netlist defines no module"
  netlists+=("$(realpath "$netlist")")
  modules+=("$module")
done
top=${modules[0]}

spef_of() {
  local run=$1 module=$2 corner=$3
  local spef=$run/parasitics/$corner.spef
  [ -s "$spef" ] || die "no $corner parasitics for $module at $spef"
  head -n 20 "$spef" | grep -q "^\*DESIGN \"$module\"" || die "$spef is not an extraction of $module"
  realpath "$spef"
}

for mode in $modes; do
  [ -s "constraints/$top.$mode.sdc" ] || die "no constraints/$top.$mode.sdc for mode $mode"
done

# LIBRARIES
# The clock gates' falling arc carries a when condition that leaves the gated registers
# unclocked when the enable or the test enable is held at 1 (shift mode). The sessions read
# copies of the sequential libraries without it, as sign-off does.
nldm=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$out/liberty"
liberty_for() {
  local corner=$1 files=() family vt file
  for family in AO INVBUF OA SIMPLE; do
    for vt in LVT SLVT; do
      file=$(ls "$nldm"/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*.lib* 2> /dev/null | head -n 1)
      [ -n "$file" ] || die "no $family $vt library for $corner in $nldm"
      files+=("$file")
    done
  done
  for vt in LVT SLVT; do
    file=$(ls "$nldm"/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_*.lib 2> /dev/null | head -n 1)
    [ -n "$file" ] || die "no SEQ $vt library for $corner in $nldm"
    sed '/timing_type : combinational_fall;/{n;s/^\([[:space:]]*\)when : "(ENA) + (!ENA \* SE)";$/\1/}' \
      "$file" > "$out/liberty/$(basename "$file")"
    files+=("$(realpath "$out/liberty/$(basename "$file")")")
  done
  [ -s "$nldm/fakeram_256x128.lib" ] || die "no fakeram_256x128.lib in $nldm"
  files+=("$nldm/fakeram_256x128.lib")
  echo "${files[*]}"
}

declare -A liberty
for corner in $corners; do
  liberty[$corner]=$(liberty_for $corner)
done

# SESSIONS
# One corner and one mode a session, as sign-off times them.
session_threads=$(( threads / jobs ))
[ $session_threads -ge 1 ] || session_threads=1
pids=()
dirs=()
for mode in $modes; do
  for corner in $corners; do
    dir=$out/$mode/$corner
    rm -rf "$dir"
    mkdir -p "$dir"
    top_spef=""
    partitions=""
    if [ $no_spef -eq 0 ]; then
      top_spef=$(spef_of "${runs[0]}" "$top" "$corner")
    fi
    for index in $(seq 1 $(( ${#runs[@]} - 1 ))); do
      spef=""
      if [ $no_spef -eq 0 ]; then
        spef=$(spef_of "${runs[$index]}" "${modules[$index]}" "$corner")
      fi
      partitions+="${modules[$index]} {$spef} "
    done
    FLAT_DIR=$(realpath "$dir") FLAT_TOP=$top FLAT_NETLISTS="${netlists[*]}" \
      FLAT_TOP_SPEF=$top_spef FLAT_PARTITIONS=$partitions \
      FLAT_LIBERTY="${liberty[$corner]}" FLAT_SDC=$root/constraints/$top.$mode.sdc \
      FLAT_UNANNOTATED_LIMIT=$unannotated_limit FLAT_LINK_OPTIONS=-no_black_boxes \
      "$timer" -exit -no_init -no_splash -threads $session_threads "$root/tools/flat_timing.tcl" \
      > "$dir/session.log" 2>&1 &
    pids+=($!)
    dirs+=("$dir")
    if [ ${#pids[@]} -ge "$jobs" ]; then
      wait "${pids[0]}" || true
      pids=("${pids[@]:1}")
    fi
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || true
done

# SUMMARY
field() {
  awk -F '\t' -v key="$2" '$1 == key { print $'"$3"'; exit }' "$1/figures.tsv" 2> /dev/null
}

summary=$out/summary.txt
errors=0
misses=0
{
  echo "Flat timing of $top"
  echo
  if [ $no_spef -eq 1 ]; then
    echo "DRY RUN WITHOUT PARASITICS: wires are ideal, so these figures are not sign-off figures."
    echo
  fi
  echo "Netlists:"
  for netlist in "${netlists[@]}"; do echo "  $netlist"; done
  echo "Instances: $(field "${dirs[0]}" instances 2)"
  echo
  printf "%-6s %-6s %12s %14s %12s %14s\n" Mode Corner "Setup WNS" "Setup TNS" "Hold WNS" "Hold TNS"
  for dir in "${dirs[@]}"; do
    mode=$(basename "$(dirname "$dir")")
    corner=$(basename "$dir")
    if [ -z "$(field "$dir" done 1)" ]; then
      printf "%-6s %-6s %s\n" "$mode" "$corner" "no result"
      continue
    fi
    printf "%-6s %-6s %12s %14s %12s %14s\n" "$mode" "$corner" \
      "$(field "$dir" setup 2)" "$(field "$dir" setup 3)" "$(field "$dir" hold 2)" "$(field "$dir" hold 3)"
  done
  echo "(ps; setup and hold are judged at both corners)"
  echo
  echo "Worst paths:"
  for dir in "${dirs[@]}"; do
    [ -n "$(field "$dir" done 1)" ] || continue
    mode=$(basename "$(dirname "$dir")")
    corner=$(basename "$dir")
    for check in setup hold; do
      printf "  %-5s %-2s %-5s %9s  %s -> %s\n" "$mode" "$corner" "$check" "$(field "$dir" $check 2)" \
        "$(field "$dir" $check 4)" "$(field "$dir" $check 5)"
    done
  done
  echo
  echo "Inputs:"
  for dir in "${dirs[@]}"; do
    mode=$(basename "$(dirname "$dir")")
    corner=$(basename "$dir")
    error=$(field "$dir" error 2)
    if [ -n "$error" ]; then
      echo "  $mode $corner: ERROR $error"
    elif [ -z "$(field "$dir" done 1)" ]; then
      echo "  $mode $corner: ERROR the session ended early, see $dir/session.log"
    else
      parasitics="no parasitics read"
      if [ $no_spef -eq 0 ]; then
        parasitics="$(field "$dir" unannotated 2) loaded nets without parasitics, $(field "$dir" partial 2) in part"
      fi
      echo "  $mode $corner: $parasitics; $(field "$dir" unconstrained 2) unconstrained endpoints," \
        "$(field "$dir" bounded 2) bounded by set_max_delay alone"
    fi
  done
} > "$summary"

for dir in "${dirs[@]}"; do
  if [ -n "$(field "$dir" error 2)" ] || [ -z "$(field "$dir" done 1)" ]; then
    errors=$(( errors + 1 ))
    continue
  fi
  for check in setup hold; do
    slack=$(field "$dir" $check 2)
    if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
      misses=$(( misses + 1 ))
    fi
  done
done

label="FLAT TIMING"
[ $no_spef -eq 0 ] || label="FLAT TIMING DRY RUN (not a sign-off figure)"
if [ $errors -gt 0 ]; then
  echo "$label ERROR: $errors sessions could not read their inputs" >> "$summary"
  status=2
elif [ $misses -gt 0 ]; then
  echo "$label FAIL: $misses checks miss" >> "$summary"
  status=1
else
  echo "$label PASS" >> "$summary"
  status=0
fi
cat "$summary"
exit $status
