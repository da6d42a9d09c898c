#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck_run.sh
# Four-state check of control outputs after reset
# ----------------------------------------------------------------------
#
# Usage: SIM="simulator command" scripts/xcheck_run.sh [RTL_DIR [OUT_DIR]]
# SIM is the simulator command of the make include in tools/.
# XCHECK_DESIGN names another design description for the bench files.

set -u -o pipefail

rtl_dir=${1:-rtl}
out_dir=${2:-build/tbx/xcheck}
design=${XCHECK_DESIGN:-designs/ids_slice.json}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

if [ -z "${SIM:-}" ]; then
  echo "FAIL xcheck: no simulator command in SIM"
  exit 1
fi

mkdir -p "$out_dir"
list="$out_dir/files.f"
log="$out_dir/stalls.log"

# Design sources from RTL_DIR, macro models, testbench
python3 - "$rtl_dir" "$design" > "$list" <<'PYTHON'
import json
import os
import sys

rtl_dir = sys.argv[1]
design = json.load(open(sys.argv[2]))
for path in design["files"]:
    print(os.path.join(rtl_dir, os.path.basename(path)))
for name in sorted(os.listdir("models")):
    if name.endswith(".v"):
        print(os.path.join("models", name))
for path in design["bench"]["files"]:
    print(path)
PYTHON
if [ $? -ne 0 ]; then
  echo "FAIL xcheck: file list not written"
  exit 1
fi
echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"

# One short run from an unknown start
start=$SECONDS
$SIM -f "$list" --top ids_slice_tb +test=stalls +seed=1 +period_ns=1.0 > "$log" 2>&1
status=$?
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
unknown=$(grep -c 'unknown' "$log")

if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  grep -E 'BENCH FAIL|unknown' "$log" | head -5
  echo "FAIL xcheck: run stalls, exit $status, '${last:-no verdict}', $unknown lines on unknown outputs, see $log"
  exit 1
fi
echo "PASS xcheck: run stalls in four states, no unknown control output after reset ($((SECONDS - start)) s)"
