#!/bin/sh
name=$1
log=$2
states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states, \([0-9]*\) rules fired in \([0-9]*\)s\./\1 states, \2 rules fired, \3 s/p' "$log")
if grep -q '^[[:space:]]*No error found\.' "$log" && grep -q '^exit 0$' "$log" && [ -n "$states" ]; then
  echo "$name: pass, $states"
  exit 0
fi
reason=$(grep -m1 -A2 'error trace for the error' "$log" | sed -n 3p | sed 's/^[[:space:]]*//')
[ -n "$reason" ] || reason="incomplete ($(tail -n 1 "$log"))"
echo "$name: FAIL, $reason" >&2
echo "$name: FAIL, $reason"
exit 1
