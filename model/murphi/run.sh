#!/bin/bash
# Usage: run.sh OUT_DIR
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
out=${1:?output folder}
mkdir -p "$out"

check() {
  local name=$1 source=$2 expect=$3
  rumur --deadlock-detection stuck --output "$out/$name.c" "$source"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  if ! timeout 300 "$out/$name" --threads 4 > "$out/$name.log" 2>&1; then
    status=failed
  else
    status=passed
  fi
  if grep -q "No error found" "$out/$name.log"; then
    result=clean
  elif grep -q "error(s) found" "$out/$name.log"; then
    result=counterexample
  else
    echo "FAIL $name: no verdict in $out/$name.log ($status)"
    return 1
  fi
  if [ "$result" != "$expect" ]; then
    echo "FAIL $name: $result, expected $expect"
    return 1
  fi
  echo "ok   $name: $result ($(grep -m1 'states,' "$out/$name.log" | xargs))"
}

# MODELS AS BUILT
check secured_msg "$here/secured_msg.m" clean
check cmd_pipeline "$here/cmd_pipeline.m" clean

# EACH FIX TAKEN OUT MUST SHOW ITS COUNTEREXAMPLE
sed 's/      prev_valid := true;/      prev_valid := false;/' "$here/secured_msg.m" > "$out/no_previous_key.m"
check no_previous_key "$out/no_previous_key.m" counterexample

sed -e 's/aes_state = A_IDLE & !sha_busy\[d\]/aes_state = A_IDLE/' \
    -e 's/sha_state = S_IDLE & !aes_busy\[d\]/sha_state = S_IDLE/' \
    "$here/cmd_pipeline.m" > "$out/no_busy_bits.m"
check no_busy_bits "$out/no_busy_bits.m" counterexample
