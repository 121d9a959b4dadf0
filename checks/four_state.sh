#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${1:-$root/build/four_state}

fail() {
  echo "four-state check: $*" >&2
  echo "FOUR STATE FAIL"
  exit 1
}

# TOOLS AND KIT MODELS
command -v iverilog >/dev/null || fail "iverilog not found"
command -v vvp >/dev/null || fail "vvp not found"
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[[ ${version:-0} -ge 13 ]] || fail "Icarus Verilog 13 or later is needed, found '${version:-none}'"

[[ -n ${PDK_ROOT:-} ]] || fail "PDK_ROOT is not set"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)

# SOURCES
cd "$root"
# DESIGN_JSON names another design file, such as the ECO's patched copy.
design=${DESIGN_JSON:-design.json}
[[ -f $design ]] || fail "missing $design"
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || fail "cannot read the RTL list from $design"
[[ ${#rtl[@]} -gt 0 ]] || fail "$design lists no RTL files"

for file in "${models[@]}" "${rtl[@]}" tb/four_state_tb.sv; do
  [[ -f $file ]] || fail "missing $file"
done

# BUILD AND RUN
mkdir -p "$out"
rm -f "$out/four_state.vvp" "$out/sim.log"

# The kit models and the RTL give many "sorry" notes on constructs that Icarus
# simulates conservatively, so only errors are shown. SYNTHESIS leaves out the
# crossing assertions, which use $past, a function that Icarus lacks; the bench
# runs them.
if ! iverilog -g2012 -DFUNCTIONAL -DSYNTHESIS -s sse_four_state_tb -o "$out/four_state.vvp" \
    "${models[@]}" "${rtl[@]}" tb/four_state_tb.sv > "$out/compile.log" 2>&1; then
  grep -i 'error' "$out/compile.log" >&2 || tail -n 20 "$out/compile.log" >&2
  fail "compile failed, see $out/compile.log"
fi

status=0
timeout 600 vvp -n "$out/four_state.vvp" > "$out/sim.log" 2>&1 || status=$?
cat "$out/sim.log"
[[ $status -eq 0 ]] || fail "simulation exited with status $status"

# VERDICT
# Only the last line counts, so a crash after the verdict or a missing verdict fails.
verdict=$(tail -n 1 "$out/sim.log")
[[ $verdict == "FOUR STATE PASS" ]] || fail "last line of $out/sim.log is '$verdict'"
