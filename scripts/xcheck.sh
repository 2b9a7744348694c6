#!/usr/bin/env bash
set -u

usage() {
  echo "usage: $0 --work DIR --sim CMD --sim-gates CMD --rtl 'FILES' --models 'FILES' [--netlist FILE --cells 'FILES']" >&2
  exit 2
}

work=
sim=
sim_gates=
rtl=
models=
netlist=
cells=
while [ $# -gt 0 ]; do
  case "$1" in
    --work) work=$2 ;;
    --sim) sim=$2 ;;
    --sim-gates) sim_gates=$2 ;;
    --rtl) rtl=$2 ;;
    --models) models=$2 ;;
    --netlist) netlist=$2 ;;
    --cells) cells=$2 ;;
    *) usage ;;
  esac
  shift 2 || usage
done
[ -n "$work" ] && [ -n "$sim" ] && [ -n "$rtl" ] || usage
[ -z "$netlist" ] || [ -n "$sim_gates" ] || usage

bench=$(realpath tests/xcheck_tb.sv)
mkdir -p "$work"
failed=0

# ONE RUN
# A run passes only if the simulator exits 0 and the bench prints its PASS line.
run() {
  local name=$1 command=$2 plusarg=$3
  shift 3
  local list=$work/$name.f log=$work/$name.log
  : > "$list"
  for file in "$@" "$bench"; do
    realpath "$file" >> "$list" || return 1
  done
  local start=$SECONDS
  $command -f "$list" --top xcheck_tb $plusarg > "$log" 2>&1
  local status=$?
  local seconds=$((SECONDS - start))
  grep '^XCHECK ' "$log" | sed "s/^XCHECK /$name: /"
  if [ $status -ne 0 ] || ! grep -q '^XCHECK result PASS$' "$log"; then
    echo "$name: FAIL (exit $status, ${seconds} s, log $log)"
    return 1
  fi
  echo "$name: PASS (${seconds} s)"
}

# RTL
# shellcheck disable=SC2086
run rtl "$sim" "" $models $rtl || failed=1

# NETLIST
if [ -n "$netlist" ]; then
  # shellcheck disable=SC2086
  run netlist "$sim_gates" +gates $cells $models "$netlist" || failed=1
else
  echo "netlist: not run, no netlist given"
  failed=1
fi

exit $failed
