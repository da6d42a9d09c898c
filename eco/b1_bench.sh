#!/usr/bin/env bash
# ----------------------------------------------------------------------
# b1_bench.sh
# Runs of the revision B1 testbench
# ----------------------------------------------------------------------
#
# Usage: SIM="simulator command" eco/b1_bench.sh DESIGN OUT_DIR [RTL_DIR [RUN...]]
# DESIGN is a design description whose bench lists the runs; RTL_DIR, if
# given and not empty, replaces the folder of the design's own sources,
# and RUN names limit the runs to those given.

set -u -o pipefail

design=$1
out_dir=$2
rtl_dir=${3:-}
shift $(( $# < 3 ? $# : 3 ))
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -z "${SIM:-}" ]; then
  echo "FAIL b1-bench: no simulator command in SIM"
  exit 1
fi
mkdir -p "$out_dir"
list="$out_dir/files.f"

# Design sources, macro models beside them, then the bench
python3 - "$design" "$rtl_dir" > "$list" <<'PYTHON'
import json
import os
import sys

design = json.load(open(sys.argv[1]))
rtl_dir = sys.argv[2]
sources = [os.path.join(rtl_dir, os.path.basename(path)) if rtl_dir else path for path in design["files"]]
models = os.path.join(os.path.dirname(os.path.dirname(design["files"][0])), "models")
for path in sources:
    if not os.path.isfile(path):
        sys.exit(f"missing source {path}")
    print(path)
for name in sorted(os.listdir(models)):
    if name.endswith(".v"):
        print(os.path.join(models, name))
for path in design["bench"]["files"]:
    if not os.path.isfile(path):
        sys.exit(f"missing bench file {path}")
    print(path)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL b1-bench: file list not written from $design"
  exit 1
fi
echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"

# Runs of the design, or those named
mapfile -t runs < <(python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design")
if [ $# -gt 0 ]; then
  wanted=" $* "
  selected=()
  for entry in "${runs[@]}"; do
    name=${entry#+test=}
    name=${name%% *}
    [[ $wanted == *" $name "* ]] && selected+=("$entry")
  done
  runs=("${selected[@]}")
fi
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL b1-bench: no run selected"
  exit 1
fi

# One log a run; a run passes on a last verdict of BENCH PASS alone
passed=0
failed=0
total=$SECONDS
for entry in "${runs[@]}"; do
  name=${entry#+test=}
  name=${name// /,}
  name=${name//+/}
  log="$out_dir/$name.log"
  start=$SECONDS
  $SIM -f "$list" --top ids_slice_tb $entry +period_ns=1.0 > "$log" 2>&1
  status=$?
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    grep -m 3 -E 'BENCH FAIL|error' "$log"
    echo "FAIL $name: exit $status, '${last:-no verdict}', see $log"
  fi
done
echo "b1-bench: $((SECONDS - total)) s for ${#runs[@]} runs"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
