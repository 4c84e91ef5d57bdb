#!/bin/bash
# Usage: scripts/run_mutants.sh SOURCE WORK TARGET MUTANT.patch...
#
# Runs a make target of the partition bench on SOURCE/rtl as it is and then on
# a copy of it with each mutant applied, and prints a table of which mutants
# the bench caught. TARGET is a bench target that takes ENGINE_BENCH_RTL and
# ENGINE_BENCH_DIR, such as check-engine-bench, and further settings of it
# (ENGINE_BENCH_FILE, ENGINE_BENCH_CASES) come from the environment.
set -uo pipefail

if [ $# -lt 4 ]; then
  echo "usage: $0 SOURCE WORK TARGET MUTANT.patch..." >&2
  exit 2
fi
source_dir=$1
work=$2
target=$3
shift 3

rtl_list() {
  local dir=$1
  echo "$dir/rtl/sqrd_pkg.sv"
  ls "$dir"/rtl/*.sv | grep -v '/sqrd_pkg\.sv$'
}

run_bench() {
  local dir=$1 log=$2
  make --no-print-directory "$target" ENGINE_BENCH_RTL="$(rtl_list "$dir" | tr '\n' ' ')" \
    ENGINE_BENCH_DIR="$dir/bench" > "$log" 2>&1
}

mkdir -p "$work"

# BASELINE
if ! run_bench "$source_dir" "$work/baseline.log"; then
  grep -h "^BENCH FAIL" "$work/baseline.log" | head -n 5
  echo "MUTANTS FAIL: the bench fails on the unmutated RTL, see $work/baseline.log" >&2
  exit 1
fi

# MUTANTS
survived=0
broken=0
printf '%-24s %-9s %s\n' mutant result "first failing run"
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  copy=$work/$name
  rm -rf "$copy" && mkdir -p "$copy"
  cp -r "$source_dir/rtl" "$copy/"
  if ! patch -d "$copy" -p1 --batch --quiet -i "$(realpath "$patch")" > "$copy/patch.log" 2>&1; then
    printf '%-24s %-9s %s\n' "$name" broken "the patch does not apply"
    broken=$((broken + 1))
    continue
  fi
  if run_bench "$copy" "$copy/bench.log"; then
    printf '%-24s %-9s %s\n' "$name" survived "-"
    survived=$((survived + 1))
  else
    first=$(grep -h -m 1 "^BENCH FAIL [a-z_]*:" "$copy/bench.log")
    if [ -z "$first" ]; then
      printf '%-24s %-9s %s\n' "$name" broken "no bench failure line, see $copy/bench.log"
      broken=$((broken + 1))
    else
      runs=$(grep -c "^run .* seed " "$copy/bench.log")
      failed=$(grep -h "^BENCH FAIL: runs" "$copy/bench.log" | wc -w)
      printf '%-24s %-9s %s (%s of %s runs fail)\n' "$name" caught "$first" "$((failed - 3))" "$runs"
    fi
  fi
done

if [ "$survived" -ne 0 ] || [ "$broken" -ne 0 ]; then
  echo "MUTANTS FAIL: $survived survived, $broken could not be judged" >&2
  exit 1
fi
echo "MUTANTS PASS: all $# caught"
