# ----------------------------------------------------------------------
# bench_runs.sh
# File lists and run names for bench runs
# ----------------------------------------------------------------------
#
# Sourced by the scripts that run the slice testbench with a monitor.

# bench_file_list DESIGN RTL_DIR MONITOR LIST writes the design sources
# from RTL_DIR, the macro models, the bench, the monitor as a second top
# and the cell models for the clock gate. It fails on a missing file.
bench_file_list() {
  local design=$1 rtl_dir=$2 monitor=$3 list=$4
  local cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
  python3 - "$design" "$rtl_dir" "$monitor" > "$list" <<'PYTHON' || return 1
import json
import os
import sys

design = json.load(open(sys.argv[1]))
folder = sys.argv[2]
paths = [os.path.join(folder, os.path.basename(path)) for path in design["files"]]
paths += sorted(os.path.join("models", name) for name in os.listdir("models") if name.endswith(".v"))
paths += design["bench"]["files"]
paths.append(sys.argv[3])
for path in paths:
    if not os.path.isfile(path):
        sys.exit(f"missing file {path}")
    print(path)
PYTHON
  echo "-v $cell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$list"
}

# bench_run_list DESIGN [NAME...] prints the plusargs of each bench run
# of DESIGN, or of the runs named
bench_run_list() {
  local design=$1
  shift
  local wanted=" $* " entry name
  python3 -c 'import json, sys
for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(entry)' "$design" | while read -r entry; do
    name=${entry#+test=}
    name=${name%% *}
    if [ $# -eq 0 ] || [[ $wanted == *" $name "* ]]; then
      echo "$entry"
    fi
  done
}

# run_name PLUSARGS gives a run's name for its files
run_name() {
  local name=${1#+test=}
  name=${name// /,}
  echo "${name//+/}"
}
