#!/usr/bin/env bash
# Four-state reset simulation
set -euo pipefail
cd "$(dirname "$0")/.."

level=${1:-rtl}
tile_netlist=${FOUR_STATE_TILE_NETLIST:-build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.v}
top_netlist=${FOUR_STATE_TOP_NETLIST:-build/orfs/mothwort_eq/results/asap7/mothwort_eq/base/6_final.v}
work=${FOUR_STATE_WORK:-build/fourstate/$level}
limit=${FOUR_STATE_SECONDS:-3600}
started=$SECONDS

fail() {
  echo "Four-state FAIL: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool not found"
done
mkdir -p "$work"

# Collect the sources of the chosen level
case $level in
  rtl)
    if [ -n "${FOUR_STATE_FILES:-}" ]; then
      read -r -a sources <<< "$FOUR_STATE_FILES"
    else
      mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    fi
    ;;
  gates|deposit)
    scripts/scan/cell_models.sh build/scan/cells
    [ -r "$top_netlist" ] || fail "cannot read $top_netlist"
    # Drop the tile's black box from the top, since the tile netlist defines it
    awk '/^module eq_tile[ (]/ { skip = 1 } !skip { print } /^endmodule/ { skip = 0 }' "$top_netlist" > "$work/top.v"
    sources=(build/scan/cells/cells.v scripts/scan/clock_gate.v "$tile_netlist" "$work/top.v")
    ;;
  *)
    fail "level '$level' is neither rtl, gates nor deposit"
    ;;
esac

# Set one scan flop of the top to 0 in one run and to 1 in another, after
# both resets are released, to see whether anything at the outputs depends on
# its start value. Only SDFH flops, whose model keeps its state in IQN and
# _00_, can be set.
if [ "$level" = deposit ]; then
  flop=${FOUR_STATE_DEPOSIT:?FOUR_STATE_DEPOSIT names no flop of the top netlist}
  grep -F " \\$flop " "$work/top.v" | grep -q '^ *SDFH' || fail "no SDFH flop named $flop in $top_netlist"
  cat > "$work/deposit.sv" <<EOF
// Flop set after reset
\`timescale 1ns/1ps
module four_state_deposit;
  bit value;
  initial begin
    if (!\$value\$plusargs("deposit=%d", value)) \$fatal(1, "no +deposit");
    #25.2;
    four_state_tb.dut.\\$flop .IQN = !value;
    four_state_tb.dut.\\$flop ._00_ = !value;
  end
  final begin
    \$display("Deposit result: u_tile_0 coef_data %h", four_state_tb.dut.u_tile_0.coef_data);
    \$display("Deposit result: u_tile_15 coef_data %h", four_state_tb.dut.u_tile_15.coef_data);
    \$display("Deposit result: soft_data %h", four_state_tb.soft_data);
  end
endmodule
EOF
  sources+=("$work/deposit.sv")
fi
for source in "${sources[@]}"; do
  [ -r "$source" ] || fail "cannot read $source"
done
echo "Four-state simulation of the $level: ${#sources[@]} source files"

# Compile with Icarus, whose registers start at X
compile_start=$SECONDS
tops=(-s four_state_tb)
[ "$level" = deposit ] && tops+=(-s four_state_deposit)
timeout "$limit" iverilog -g2012 -o "$work/sim.vvp" "${tops[@]}" "${sources[@]}" tb/four_state_tb.sv \
  > "$work/iverilog.log" 2>&1 || { tail -20 "$work/iverilog.log"; fail "iverilog failed, see $work/iverilog.log"; }
echo "Compiled in $((SECONDS - compile_start)) s"

# Run reset, idle, a packet and two reads
run_start=$SECONDS
status=0
if [ "$level" != deposit ]; then
  timeout "$limit" vvp -n "$work/sim.vvp" 2>&1 | tee "$work/run.log" || status=1
  grep -q '^Four-state PASS' "$work/run.log" || status=1
  echo "Ran in $((SECONDS - run_start)) s, $((SECONDS - started)) s in all"
  [ $status -eq 0 ] || fail "see $work/run.log"
  echo "Four-state PASS: the $level"
  exit 0
fi

# Compare the coefficients, soft outputs and register reads of both runs.
# The four-state verdict of each run is reported but not judged here.
for value in 0 1; do
  echo "Run with $flop set to $value"
  timeout "$limit" vvp -n "$work/sim.vvp" +deposit=$value > "$work/run$value.log" 2>&1 || true
  grep -E '^(Deposit result|Four-state (PASS|FAIL)|.*read of 0x)' "$work/run$value.log" | sed 's/^[0-9.]* ns: //' \
    > "$work/result$value.txt"
  grep -q '^Deposit result' "$work/result$value.txt" || fail "run $value gave no result, see $work/run$value.log"
  cat "$work/result$value.txt"
done
echo "Ran in $((SECONDS - run_start)) s, $((SECONDS - started)) s in all"
grep '^Deposit result' "$work/result0.txt" | grep -q '[xXzZ]' && status=1
diff "$work/result0.txt" "$work/result1.txt" > "$work/results.diff" || status=1
[ $status -eq 0 ] || fail "$flop changes or leaves unknown an output, see $work/results.diff"
echo "Four-state deposit PASS: $flop at 0 or 1 gives the same known coefficients, soft output and reads"
