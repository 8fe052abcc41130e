#!/usr/bin/env bash
# The port testbench on a faulty copy of the RTL: the named bench run must fail
#
#   scripts/bench_fault.sh FAULT.patch
#
# FAULT.patch is a unified diff against rtl/ whose first line is "# bench test: NAME". The script applies
# it to a scratch copy of rtl/, builds the bench with Verilator as `make one-set-32` does (C++ at -O0),
# at the RTL's own NUM_WARPS, and runs +test=NAME.
# Exit 0: the bench failed, so the fault is caught. Exit 1: the bench passed, so the fault is not caught.
# Exit 2: the check did not run (no test named, patch does not apply, build failed, no BENCH line).
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

if [[ $# -ne 1 ]]; then
  echo "usage: $0 FAULT.patch" >&2
  exit 2
fi
patch_file=$(realpath "$1")
[[ -f $patch_file ]] || { echo "BENCH FAULT did not run: no file $1" >&2; exit 2; }
test_name=$(sed -n '1s/^# bench test: \([a-z_]*\)$/\1/p' "$patch_file")
[[ -n $test_name ]] || { echo "BENCH FAULT did not run: $1 names no bench test in its first line" >&2; exit 2; }
threads=${THREADS:-8}

name=$(basename "$patch_file" .patch)
work=build/bench_fault/$name
rm -rf "$work"
mkdir -p "$work/src"
cp -r rtl "$work/src/"
(cd "$work/src" && patch -p1 --quiet < "$patch_file") \
  || { echo "BENCH FAULT did not run: $1 does not apply" >&2; exit 2; }

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
files=("${files[@]/#/$work/src/}")
for file in "${files[@]}"; do
  [[ -f $file ]] || { echo "BENCH FAULT did not run: missing $file" >&2; exit 2; }
done

start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -j "$threads" -MAKEFLAGS "OPT_FAST=-O0 OBJCACHE=" --Mdir "$work/obj" -o bench --top-module naartjie_ifu_tb \
  formal/arb_pc/icg_model.sv sim/*.sv "${files[@]}" "${bench[@]}" > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log" >&2; echo "BENCH FAULT did not run: Verilator did not build the bench" >&2; exit 2; }

status=0
timeout 600 "$work/obj/bench" "+test=$test_name" > "$work/bench.log" 2>&1 || status=$?
grep -E '^(CASE|BENCH)' "$work/bench.log" | tail -3 || true
echo "bench fault $name, run $test_name: $(( $(date +%s) - start )) s, log $work/bench.log"

if grep -q '^BENCH FAIL' "$work/bench.log"; then
  echo "BENCH FAULT CAUGHT: $name"
  exit 0
fi
if [[ $status -eq 0 ]] && grep -qx 'BENCH PASS' "$work/bench.log"; then
  echo "BENCH FAULT NOT CAUGHT: $name, run $test_name passed"
  exit 1
fi
echo "BENCH FAULT did not run: bench exit $status and no BENCH line, see $work/bench.log" >&2
exit 2
