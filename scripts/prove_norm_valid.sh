#!/bin/bash
# Usage: scripts/prove_norm_valid.sh SOURCE WORK
#
# Proves that the mutant u_column_norm.norm_valid stuck at 1 leaves every
# output of the partition unchanged, on the RTL in SOURCE/rtl (release 1.1 or
# 1.2). Each proof also runs once on a faulty input and must fail there.
set -uo pipefail

if [ $# -ne 2 ]; then
  echo "usage: $0 SOURCE WORK" >&2
  exit 2
fi
source_dir=$(realpath "$1")
mkdir -p "$2"
work=$(realpath "$2")
proofs=$(realpath "$(dirname "$0")/../tests/survivors/norm_valid")
limit=${PROOF_TIME_LIMIT:-1800}
failed=0

export TMPDIR=/tmp

result() {
  printf '%-34s %-8s %s\n' "$1" "$2" "$3"
  if [ "$2" != "$4" ]; then failed=1; fi
}

rtl_files() {
  echo "$1/sqrd_pkg.sv"
  ls "$1"/*.sv | grep -v '/sqrd_pkg\.sv$'
}

# COPIES
# The monitor is added to the select unit, and the recursion assertion, which
# the front end cannot read and which drives no logic, is left out.
rm -rf "$work/rtl" "$work/fault" "$work/unit"
cp -r "$source_dir/rtl" "$work/rtl"
patch -d "$work" -p1 --batch --quiet -i "$proofs/monitor.patch" || exit 1
patch -d "$work" -p1 --batch --quiet -i "$proofs/no_recursion_assert.patch" || exit 1

mkdir -p "$work/fault"
cp -r "$work/rtl" "$work/fault/rtl"
sed -i 's/dirty\[context_index\]\[column\] <= !update_valid;/dirty[context_index][column] <= 1'"'"'b1;/' \
  "$work/fault/rtl/sqrd_select.sv"
if cmp -s "$work/rtl/sqrd_select.sv" "$work/fault/rtl/sqrd_select.sv"; then
  echo "PROOF FAIL: the fault was not injected into the monitor" >&2
  exit 1
fi

mkdir -p "$work/unit"
patch --batch --quiet -o "$work/unit/sqrd_select_probe.sv" "$source_dir/rtl/sqrd_select.sv" \
  -i "$proofs/probe.patch" || exit 1
cp "$proofs/select_miter.sv" "$work/unit/"
sed 's/      clean_read : assume (/      clean_read : assert (1'"'"'b1 || /' "$proofs/select_miter.sv" \
  > "$work/unit/select_miter_free.sv"
if cmp -s "$proofs/select_miter.sv" "$work/unit/select_miter_free.sv"; then
  echo "PROOF FAIL: the assumption was not dropped from the miter" >&2
  exit 1
fi

printf '%-34s %-8s %s\n' check result log

# FANOUT
# Without its assertion the scheduler leaves norm_update_valid unread, while
# an input that it uses (pending_valid) must show a reader.
fanout() {
  local wires=$1 log=$2
  yosys -q -l "$log" -p "read_slang --ignore-assertions --top sqrd_scheduler $source_dir/rtl/sqrd_pkg.sv \
    $source_dir/rtl/sqrd_scheduler.sv; hierarchy -top sqrd_scheduler; proc; opt -purge; \
    select -assert-none $wires %co1 $wires %d" > /dev/null 2>&1
}
if fanout 'w:norm_update_*' "$work/fanout.log"; then
  result "scheduler reads norm_update_valid" no "$work/fanout.log" no
else
  result "scheduler reads norm_update_valid" yes "$work/fanout.log" no
fi
if fanout 'w:pending_valid' "$work/fanout_fault.log"; then
  result "scheduler reads pending_valid" no "$work/fanout_fault.log" yes
else
  result "scheduler reads pending_valid" yes "$work/fanout_fault.log" yes
fi

# PROOFS
run_sby() {
  local name=$1 top=$2 engine=$3 script=$4
  shift 4
  local job=$work/$name.sby
  {
    printf '[options]\nmode prove\n'
    if [ "$engine" != "abc pdr" ]; then printf 'depth 3\n'; fi
    printf '\n[engines]\n%s\n\n[script]\n' "$engine"
    printf 'read_slang %s --top %s' "$script" "$top"
    for file in "$@"; do printf ' %s' "$(basename "$file")"; done
    printf '\nhierarchy -top %s\nproc\nflatten\n' "$top"
    if [ "$top" = norm_proof_top ]; then
      printf 'cutpoint w:u_engine.u_select.running_norm\ncutpoint w:u_engine.read_data\n'
      printf 'cutpoint w:u_engine.record_busy\n'
    fi
    printf 'opt -purge\nmemory -nomap\nopt -purge\nselect -assert-none t:$dlatch\n\n[files]\n'
    for file in "$@"; do echo "$file"; done
  } > "$job"
  (cd "$work" && timeout "$limit" sby -f "$job" > "$work/$name.log" 2>&1)
  if grep -q "DONE (PASS, rc=0)" "$work/$name.log"; then
    echo pass
  elif grep -q "DONE (FAIL" "$work/$name.log"; then
    echo fail
  else
    echo undecided
  fi
}

models="$source_dir/tb/models/ICGx1_ASAP7_75t_R.sv $source_dir/tb/models/fakeram_256x64.sv"

# The partition, its norms, store data and record flags cut free: every
# selection after the first reset reads only entries that the mutant left
# equal to the design's.
status=$(run_sby partition norm_proof_top "abc pdr" "-D NORM_MONITOR" \
  $(rtl_files "$work/rtl") $models "$proofs/norm_proof_top.sv")
result "partition reads no dirty norm" "$status" "$work/partition.log" pass
status=$(run_sby partition_fault norm_proof_top "abc pdr" "-D NORM_MONITOR" \
  $(rtl_files "$work/fault/rtl") $models "$proofs/norm_proof_top.sv")
result "partition, monitor faulted" "$status" "$work/partition_fault.log" fail

# The select unit beside its mutant: with such reads, every valid result and
# all per-context state are the same.
status=$(run_sby select select_miter "smtbmc yices" "" "$source_dir/rtl/sqrd_pkg.sv" \
  "$work/unit/sqrd_select_probe.sv" "$work/unit/select_miter.sv")
result "select equal to its mutant" "$status" "$work/select.log" pass
status=$(run_sby select_free select_miter "smtbmc yices" "" "$source_dir/rtl/sqrd_pkg.sv" \
  "$work/unit/sqrd_select_probe.sv" "$work/unit/select_miter_free.sv")
result "select, reads unconstrained" "$status" "$work/select_free.log" fail

if [ "$failed" -ne 0 ]; then
  echo "PROOF FAIL: norm_valid stuck at 1 is not settled" >&2
  exit 1
fi
echo "PROOF PASS: norm_valid stuck at 1 changes no output"
