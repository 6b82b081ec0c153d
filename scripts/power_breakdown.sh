#!/usr/bin/env bash
# Power breakdown of a workload run
set -euo pipefail
cd "$(dirname "$0")/.."
root=$(pwd)

top_results=build/eco_drive/results/asap7/mothwort_eq/base
tile_results=build/orfs/eq_tile/results/asap7/eq_tile/base
top_netlist=${POWER_TOP_NETLIST:-$top_results/6_final.v}
tile_netlist=${POWER_TILE_NETLIST:-$tile_results/6_final.v}
power_dir=${POWER_DIR:-build/power}
out=${POWER_BREAKDOWN_DIR:-build/power_breakdown}
read -r -a workloads <<< "${POWER_BREAKDOWN_WORKLOADS:-workload}"
threads=${POWER_THREADS:-4}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
export POWER_TILE_SPEF=${POWER_TILE_SPEF:-$power_dir/parasitics/eq_tile.spef}
export POWER_TOP_SPEF=${POWER_TOP_SPEF:-$power_dir/parasitics/mothwort_eq.spef}
export POWER_SDC=${POWER_SDC:-constraints/mothwort_eq.func.sdc}
export POWER_SCOPE=${POWER_SCOPE:-power_window/bench/dut}

step() {
  echo "power_breakdown: $*"
}

fail() {
  echo "power_breakdown: FAIL: $*" >&2
  exit 1
}

# check tools and inputs
for tool in sta python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
for file in "$top_netlist" "$tile_netlist" "$POWER_TILE_SPEF" "$POWER_TOP_SPEF" "$POWER_SDC" \
  "$power_dir/summary.txt"; do
  [ -s "$file" ] || fail "missing $file"
done
for name in "${workloads[@]}"; do
  for file in "$power_dir/$name/window.saif" "$power_dir/$name/figures.txt"; do
    [ -s "$file" ] || fail "missing $file"
  done
done

# The activity belongs to the netlists that the power run simulated
recorded() {
  awk -v key="$1" '$1 == key && $2 == "netlist" { print $3 }' "$power_dir/summary.txt"
}
for pair in "top:$top_netlist" "tile:$tile_netlist"; do
  level=${pair%%:*}
  netlist=${pair#*:}
  [ -n "$(recorded "$level")" ] || fail "no $level netlist in $power_dir/summary.txt"
  [ "$(realpath "$(recorded "$level")")" = "$(realpath "$netlist")" ] \
    || fail "$power_dir was made on the $level netlist $(recorded "$level"), not $netlist"
done

# read the LVT and SLVT Liberty files at TT, as the power run does
lib_dir=$flow_home/platforms/asap7/lib/NLDM
libs=()
for vt in LVT SLVT; do
  libs+=("$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_TT_nldm_2*.lib.gz)
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib")
done
for lib in "${libs[@]}"; do
  [ -s "$lib" ] || fail "missing Liberty $lib"
done
export POWER_LIBS="${libs[*]}"
export POWER_TILE_NETLIST=$(realpath "$tile_netlist")
export POWER_TOP_NETLIST=$(realpath "$top_netlist")
mkdir -p "$out"

# read one figure of the power run
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$power_dir/$1/figures.txt")
  [ -n "$value" ] || fail "$1: no $2 in $power_dir/$1/figures.txt"
  echo "$value"
}

# Name the first workload's files plainly and the others by workload
suffix() {
  [ "$1" = "${workloads[0]}" ] || echo "_$1"
}

# break down each workload in OpenSTA
for name in "${workloads[@]}"; do
  csv=$out/instances$(suffix "$name").csv
  log=$out/breakdown$(suffix "$name").log
  total=$(figure "$name" total_mw)
  tiles=$(figure "$name" tiles_mw)
  step "$name: OpenSTA on $threads threads against $total mW, log in $log"
  rm -f "$csv"
  POWER_SAIF=$power_dir/$name/window.saif BREAKDOWN_CSV=$csv \
    POWER_REFERENCE_TOTAL=$total POWER_REFERENCE_TILES=$tiles \
    timeout 3600 sta -no_init -no_splash -threads "$threads" -exit "$root/scripts/power/breakdown.tcl" \
    > "$log" 2>&1 || fail "$name: OpenSTA failed, see $log"
  grep -q "^Error" "$log" && fail "$name: OpenSTA reported an error, see $log"
  grep "^\(Units\|Leaf\|Set\|Registers\|Sum\|Check\)" "$log" || fail "$name: no progress in $log"
  [ "$(grep -c "^Check .* pass$" "$log")" -eq 5 ] || fail "$name: the sums were not all checked, see $log"
  [ -s "$csv" ] || fail "$name: no $csv"
done

# write the tables
tables=()
for name in "${workloads[@]}"; do
  tables+=("$name=$out/instances$(suffix "$name").csv")
done
step "tables in $out/breakdown.rst"
python3 scripts/power/breakdown_table.py "${tables[@]}" --output "$out/breakdown.rst" \
  || fail "cannot write the tables"
