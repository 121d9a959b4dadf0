#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
start=$SECONDS

fail() {
  echo "scan shift check: $*" >&2
  echo "SCAN SHIFT FAIL"
  exit 1
}

[[ $# -eq 2 ]] || fail "usage: checks/scan_shift.sh DATABASE_OR_NETLIST OUTPUT_DIR"
input=$(realpath -e "$1" 2>/dev/null) || fail "missing $1"
mkdir -p "$2"
out=$(realpath "$2")

# TOOLS AND KIT
for tool in yosys verilator python3 timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $liberty ]] || fail "missing $liberty"
for file in checks/scan_shift.py checks/scan_shift_tb.sv; do
  [[ -f $root/$file ]] || fail "missing $root/$file"
done

rm -rf "$out/obj" "$out/netlist.v" "$out/cells.v" "$out/scan_shift_chains.svh" "$out/chain_order.txt" "$out/sim.log"

# NETLIST
case $input in
  *.odb)
    command -v openroad >/dev/null || fail "openroad not found"
    cat > "$out/write_netlist.tcl" <<'EOF'
read_db $::env(SCAN_DATABASE)
write_verilog $::env(SCAN_NETLIST)
EOF
    SCAN_DATABASE=$input SCAN_NETLIST=$out/netlist.v \
      timeout 600 openroad -no_init -no_splash -threads 1 -exit "$out/write_netlist.tcl" > "$out/netlist.log" 2>&1 \
      || fail "openroad could not write the netlist, see $out/netlist.log"
    ;;
  *.v)
    cp "$input" "$out/netlist.v"
    ;;
  *)
    fail "$input is neither an .odb database nor a .v netlist"
    ;;
esac
[[ -s $out/netlist.v ]] || fail "no netlist written from $input"

# CHAINS
trace=0
timeout 600 python3 "$root/checks/scan_shift.py" "$out/netlist.v" "$out/scan_shift_chains.svh" "$out/chain_order.txt" > "$out/chains.txt" 2>&1 || trace=$?
cat "$out/chains.txt"
[[ $trace -eq 0 ]] || fail "the chains do not trace cleanly"

# CELL MODELS
# Yosys turns the Liberty functions into models. It leaves out the clock gate,
# which the testbench models instead.
timeout 300 yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" \
  > /dev/null 2>&1 || fail "yosys could not read $liberty, see $out/cells.log"

# BUILD AND RUN
# Verilator keeps the clock tree at zero delay and orders every flop update after
# all clock edges of a time step, so no bit races ahead through a deeper clock branch.
build_start=$SECONDS
if ! timeout 1200 verilator --binary --timing -j 2 --top-module sse_scan_shift_tb \
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-TIMESCALEMOD \
    -O3 --x-assign fast --x-initial fast --output-split 20000 \
    -CFLAGS -O0 -I"$out" --Mdir "$out/obj" -o scan_shift \
    "$out/cells.v" "$out/netlist.v" "$root/checks/scan_shift_tb.sv" > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log" >&2 || tail -n 20 "$out/build.log" >&2
  fail "verilator build failed, see $out/build.log"
fi
echo "build: $((SECONDS - build_start)) s"

run_start=$SECONDS
status=0
timeout 600 "$out/obj/scan_shift" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
echo "simulation: $((SECONDS - run_start)) s, total: $((SECONDS - start)) s"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"

# VERDICT
# Every result line must pass as well as the last line, and a crash after the verdict fails.
verdict=$(grep -v '^- ' "$out/sim.log" | tail -n 1)
[[ $verdict == "SCAN SHIFT PASS" ]] || fail "the simulation did not pass, see $out/sim.log"
passed=$(grep -c -E '^(chain [0-7]:|R12|R14|reset pins|key registers) .*PASS' "$out/sim.log" || true)
[[ $passed -eq 12 ]] || fail "$passed of 12 result lines pass in $out/sim.log"
! grep -q 'FAIL' "$out/sim.log" || fail "a result line fails in $out/sim.log"
