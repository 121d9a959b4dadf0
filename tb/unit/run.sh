#!/usr/bin/env bash
set -euo pipefail

if [[ $# -lt 1 ]]; then
  echo "usage: tb/unit/run.sh BUILD_FOLDER [bench ...]" >&2
  exit 2
fi
mkdir -p "$1"
out=$(realpath "$1")
shift
cd "$(dirname "$0")/../.."
start=$SECONDS

# KIT MODELS
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
models=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
)

# VECTORS
vectors() {
  case $1 in
    sse_aes_gcm_tb) python3 tb/unit/sse_aes_gcm_vectors.py --out "$2/vectors" ;;
    sse_hkdf_tb) mkdir -p "$2/vectors" && python3 tb/unit/sse_hkdf_vectors.py "$2/vectors" ;;
    sse_sha384_tb) python3 tb/unit/sse_sha384_vectors.py "$2/vectors.hex" ;;
  esac
}

# RUNS
# One line per run: name, extra build arguments, plusargs. Runs with the same build arguments
# share a model.
runs() {
  case $1 in
    sse_aes_gcm_tb)
      echo "nsbox8||+cases=$2/vectors"
      echo "nsbox4|-GNSBOX=4|+cases=$2/vectors"
      echo "nsbox16|-GNSBOX=16|+cases=$2/vectors"
      ;;
    sse_hkdf_tb)
      echo "stalls||+vectors=$2/vectors"
      echo "fast||+vectors=$2/vectors +fast"
      ;;
    sse_ide_port_tb)
      # The stand-in replaces rtl/sse_sync.sv and at random catches a changing bit a cycle late.
      echo "key_8ns|tb/unit/sse_sync_jitter.sv|"
      echo "fast_key|tb/unit/sse_sync_jitter.sv|+fast_key"
      echo "slow_key|tb/unit/sse_sync_jitter.sv|+slow_key"
      ;;
    sse_sha384_tb) echo "default||+vectors=$2/vectors.hex" ;;
    *) echo "default||" ;;
  esac
}

# VERDICT
failing='^(\[[0-9]+\] )?%(Error|Fatal)|^(FAIL|ERROR)|TEST FAILED|^0 passed'
passing='^(TEST PASSED: 0 errors|PASS sse_[a-z0-9_]+_tb|PASS [1-9][0-9]* (commands|blocks)|1 passed, 0 failed)$'

verdict() {
  local log=$1 status=$2 first
  first=$(grep -m 1 -E "$failing" "$log" || true)
  if [[ $status -eq 124 ]]; then
    echo "timed out"
  elif [[ -n $first ]]; then
    echo "$(grep -c -E "$failing" "$log") failing lines, first '${first:0:100}'"
  elif [[ $status -ne 0 ]]; then
    echo "exit status $status"
  elif ! grep -q -E "$passing" "$log"; then
    echo "no verdict"
  fi
}

# ONE BENCH
bench() {
  local name=$1 dir=$out/$1 begin=$SECONDS problems="" good_runs="" run args plusargs model status problem
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! vectors "$name" "$dir" > "$dir/vectors.log" 2>&1; then
    echo "FAIL $name $((SECONDS - begin)) s: vectors failed, see $dir/vectors.log" > "$dir/result"
    return
  fi

  while IFS='|' read -r run args plusargs; do
    model=$dir/model${args//[^A-Za-z0-9]/_}
    if [[ ! -e $model.log ]]; then
      # Model functions are not split: Verilator 5.046 can move a fork's sync variable out of
      # the function that uses it, and sse_buf_hub_tb then fails to compile.
      timeout 900 verilator --binary --timing --threads 1 -j 3 --top-module "$name" \
        -Wno-fatal --timescale 1ns/1ps --output-split-cfuncs 0 -y rtl +libext+.sv \
        --Mdir "$model" -o sim "${models[@]}" $args "tb/unit/$name.sv" < /dev/null > "$model.log" 2>&1 || true
    fi
    if [[ ! -x $model/sim ]]; then
      problems+="${problems:+; }$run: build failed, see $model.log"
      continue
    fi
    status=0
    timeout 600 "$model/sim" "+verilator+seed+${UNIT_SEED:-1}" $plusargs < /dev/null > "$dir/$run.log" 2>&1 || status=$?
    problem=$(verdict "$dir/$run.log" "$status")
    if [[ -z $problem ]]; then
      good_runs+="${good_runs:+ }$run"
    else
      problems+="${problems:+; }$run: $problem, see $dir/$run.log"
    fi
  done < <(runs "$name" "$dir")

  if [[ -z $problems ]]; then
    echo "PASS $name $((SECONDS - begin)) s: $good_runs" > "$dir/result"
  else
    echo "FAIL $name $((SECONDS - begin)) s: $problems" > "$dir/result"
  fi
}

# SELECTION
if [[ $# -eq 0 ]]; then
  set -- tb/unit/*_tb.sv
fi
names=()
for file in "$@"; do
  names+=("$(basename "$file" .sv)")
done

# PARALLEL RUN
verilator --version
for name in "${names[@]}"; do
  [[ -f tb/unit/$name.sv ]] || continue
  while [[ $(jobs -rp | wc -l) -ge 4 ]]; do
    wait -n || true
  done
  bench "$name" &
done
wait

# SUMMARY
passed=0
failed=0
for name in "${names[@]}"; do
  line="FAIL $name: no tb/unit/$name.sv"
  if [[ -f tb/unit/$name.sv ]]; then
    line=$(cat "$out/$name/result" 2> /dev/null || echo "FAIL $name: no result")
  fi
  echo "$line"
  if [[ $line == PASS* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "total $((SECONDS - start)) s"
echo "unit: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
