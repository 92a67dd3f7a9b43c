#!/usr/bin/env bash
# model checks, the given models or all of them
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
work=${MODEL_BUILD:-$root/build/model}
limit=${MODEL_LIMIT:-300}
threads=2

if ! command -v rumur > /dev/null || ! command -v cc > /dev/null; then
  echo "FAIL: rumur and cc are needed (apt-get install rumur)"
  exit 1
fi
mkdir -p "$work" || exit 1

if [ $# -gt 0 ]; then
  models=("$@")
else
  models=("$here/claim.m" "$here/messages.m")
fi

status=0
for model in "${models[@]}"; do
  name=$(basename "$model" .m)
  log=$work/$name.log

  if ! rumur --threads "$threads" --deadlock-detection stuck --output "$work/$name.c" "$model" > "$log" 2>&1 \
    || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
    echo "$name: FAIL, does not build (see $log)"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$work/$name" >> "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1)

  if [ $code -eq 124 ]; then
    echo "$name: FAIL, time-out after ${limit} s"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    reason=$(grep -m 1 -A 2 -E 'error trace for|violated|not hit' "$log" | tr -s ' \t\n' ' ')
    echo "$name: FAIL, ${states:-no state count}, ${seconds} s:${reason:- exit code $code}"
    status=1
  else
    echo "$name: pass, $states, ${seconds} s"
  fi
done
exit $status
