#!/bin/bash
set -uo pipefail

work=$1
top=$2
word=$3
shift 3

netlist=0
if [ "${1:-}" = "--netlist" ]; then
  netlist=1
  shift
fi

# INPUTS
mkdir -p "$work"
list=$work/sim.f
: > "$list"
for argument in "$@"; do
  case $argument in
    +*=*)
      file=${argument#*=}
      if [ ! -r "$file" ]; then
        echo "$word FAIL: cannot read $file" >&2
        exit 1
      fi
      printf '%s=%s\n' "${argument%%=*}" "$(realpath "$file")" >> "$list"
      ;;
    *)
      if [ ! -r "$argument" ]; then
        echo "$word FAIL: cannot read $argument" >&2
        exit 1
      fi
      realpath "$argument" >> "$list"
      ;;
  esac
done

# The RTL sets no timescale. A netlist runs from X with its specify blocks off.
options=(--timescale 1ns/1ps --threads "${SIM_THREADS:-4}" --build-threads "${SIM_THREADS:-4}")
if [ "$netlist" -eq 1 ]; then
  options+=(-nospecify)
fi

# RUN
# Only the harness's own pass line passes, so that a run cut short fails.
log=$work/sim.log
status=0
(cd "$work" && timeout "${SIM_TIME_LIMIT:-3600}" "${SIMULATOR:-poppy}" sim "${options[@]}" -f sim.f --top "$top" --seed 1) \
  > "$log" 2>&1 || status=$?

grep -h '^FIGURE\|^recursion_cycles' "$log" || true
if [ "$status" -ne 0 ] || ! grep -q "^$word PASS" "$log"; then
  grep -h -m 20 "FAIL\|rror\|is .* before\|expected" "$log" | head -n 30
  echo "$word FAIL: $top ended with status $status, see $log" >&2
  exit 1
fi
echo "$word PASS: $top"
