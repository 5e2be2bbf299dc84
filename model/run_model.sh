#!/bin/sh
# Run one model verifier and hold it to its expected verdict: run_model.sh VERIFIER pass|fail RESULT
set -u
verifier=$1
expect=$2
result=$3
log=${result%.result}.log
limit=${MODEL_TIME_LIMIT:-300}

start=$(date +%s)
timeout "$limit" "$verifier" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .* rules fired.*/\1/p' "$log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  verdict="timeout after ${limit} s"
elif [ "$status" -eq 0 ] && grep -q "No error found" "$log"; then
  verdict=pass
elif [ "$status" -ne 0 ] && grep -q "error(s) found" "$log"; then
  verdict="fail: $(grep -m 1 -A 2 'error trace for the error' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')"
else
  verdict="crash (exit $status)"
fi

line="$(basename "$verifier" .bin): $verdict, ${states:-?} states, ${seconds} s"
echo "$line"
case "$expect:$verdict" in
  pass:pass|fail:fail:*)
    echo "$line" > "$result"
    ;;
  *)
    echo "expected $expect, see $log" >&2
    rm -f "$result"
    exit 1
    ;;
esac
