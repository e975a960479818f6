#!/bin/bash
# builds and runs every protocol model, and the reduced variants that must fail
set -u
out=${1:-build/model}
mkdir -p "$out"
status=0

check() {
  local name=$1 source=$2 expect=$3
  rumur "$source" --output "$out/$name.c" > "$out/$name.rumur.log" 2>&1 || { echo "FAIL $name: rumur"; status=1; return; }
  gcc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread || { echo "FAIL $name: gcc"; status=1; return; }
  timeout 300 "$out/$name" --threads 8 > "$out/$name.log" 2>&1
  local rc=$?
  if [ $rc -eq 124 ]; then
    echo "FAIL $name: over five minutes"
    status=1
    return
  fi
  local states
  states=$(grep -o '[0-9]* states' "$out/$name.log" | tail -1)
  if grep -q "No error found" "$out/$name.log"; then
    result=pass
  elif grep -q "error(s) found" "$out/$name.log"; then
    result=fail
  else
    echo "FAIL $name: no verdict in the log"
    status=1
    return
  fi
  if [ "$result" = "$expect" ]; then
    echo "ok   $name: $result as expected, $states"
  else
    echo "FAIL $name: $result, expected $expect, $states"
    status=1
  fi
}

# the committed sizes must pass
check messages formal/murphi/messages.m pass
check pipeline formal/murphi/pipeline.m pass

# one entry fewer must fail, which shows that each bound is needed
sed 's/^  TQ: 4;/  TQ: 2;/' formal/murphi/messages.m > "$out/messages_short_queue.m"
check messages_short_queue "$out/messages_short_queue.m" fail
sed 's/^  DEPTH: 2;/  DEPTH: 1;/' formal/murphi/pipeline.m > "$out/pipeline_depth1.m"
check pipeline_depth1 "$out/pipeline_depth1.m" fail

exit $status
