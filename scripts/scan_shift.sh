#!/usr/bin/env bash
# Scan shift simulation
set -euo pipefail
cd "$(dirname "$0")/.."

target=${1:-top}
tile_netlist=${SCAN_TILE_NETLIST:-build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.v}
top_netlist=${SCAN_TOP_NETLIST:-build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.v}
work=${SCAN_WORK:-build/scan/$target}
threads=${SCAN_THREADS:-4}
build_limit=${SCAN_BUILD_SECONDS:-5400}
run_limit=${SCAN_RUN_SECONDS:-1800}
started=$SECONDS

fail() {
  echo "Scan shift FAIL: $*"
  exit 1
}

# Check the tools and netlists
for tool in verilator yosys python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
case $target in
  tile)
    netlists=("$tile_netlist")
    defines=(-DSCAN_TILE)
    # The tile has one chain, on clk.
    clocks=clk
    ;;
  top)
    netlists=("$tile_netlist" "$top_netlist")
    defines=()
    # Chains 0 to 7 shift on clk and chain 8 on reg_clk, as the shift
    # constraints time them. Chain k passes u_tile_2k and then u_tile_2k+1,
    # as the RTL wires them, and chain 8 passes no tile.
    clocks=clk,clk,clk,clk,clk,clk,clk,clk,reg_clk
    tiles=$(for chain in 0 1 2 3 4 5 6 7; do printf 'u_tile_%d+u_tile_%d,' $((2 * chain)) $((2 * chain + 1)); done)
    ;;
  *)
    fail "target '$target' is neither tile nor top"
    ;;
esac
for netlist in "${netlists[@]}"; do
  [ -r "$netlist" ] || fail "cannot read $netlist"
done
mkdir -p "$work"
echo "Scan shift of the $target: ${netlists[*]}"

# Build the cell models
scripts/scan/cell_models.sh build/scan/cells

# Trace every chain through the netlists
status=0
rm -f "$work/expect.args" "$work/chains.txt" "$work/run.log"
top_option=()
[ "$target" = top ] && top_option=(--top "$top_netlist" --tiles "$tiles")
python3 scripts/scan/chains.py --ports build/scan/cells/ports.v --tile "$tile_netlist" "${top_option[@]}" \
  --clocks $clocks --args "$work/expect.args" --table "$work/chains.txt" | tee "$work/trace.log" || status=1
[ -s "$work/expect.args" ] || fail "the trace wrote no chain lengths"

# Drop the tile's black box from the top, since the tile netlist defines it
sources=()
for netlist in "${netlists[@]}"; do
  if [ "$netlist" = "$top_netlist" ] && grep -q '^module eq_tile\b' "$netlist"; then
    awk '/^module eq_tile[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$netlist" > "$work/top.v"
    netlist=$work/top.v
  fi
  sources+=("$netlist")
done

# Compile with Verilator
echo "Verilating into $work/obj with $threads jobs"
build_start=$SECONDS
timeout "$build_limit" verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-MULTIDRIVEN -Wno-UNOPTFLAT --x-initial unique -O3 -CFLAGS -O1 \
  --top-module scan_shift_tb -Mdir "$work/obj" "${defines[@]}" \
  scripts/scan/verilator.vlt build/scan/cells/cells.v scripts/scan/clock_gate.v "${sources[@]}" tb/scan_shift_tb.sv \
  > "$work/verilator.log" 2>&1 || { tail -20 "$work/verilator.log"; fail "Verilator build failed, see $work/verilator.log"; }
echo "Built in $((SECONDS - build_start)) s"

# Shift the chains from a random start
echo "Running with $(tr '\n' ' ' < "$work/expect.args")"
run_start=$SECONDS
timeout "$run_limit" "$work/obj/Vscan_shift_tb" $(cat "$work/expect.args") +verilator+rand+reset+2 +verilator+seed+7 \
  2>&1 | tee "$work/run.log" || status=1
grep -q '^Scan shift PASS' "$work/run.log" || status=1
echo "Ran in $((SECONDS - run_start)) s, $((SECONDS - started)) s in all"

if [ $status -ne 0 ]; then
  fail "see $work/trace.log and $work/run.log"
fi
echo "Scan shift PASS: the $target, chains passed: $(grep -c "^chain .* PASS" "$work/run.log")"
