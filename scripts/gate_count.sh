#!/usr/bin/env bash
# ----------------------------------------------------------------------
# gate_count.sh
# Memory clock gate edge counts over bench runs
# ----------------------------------------------------------------------
#
# Usage: SIM="simulator command" scripts/gate_count.sh [RTL_DIR [OUT_DIR [RUN...]]]
# SIM is the simulator command of the make include in tools/, and RUN
# names limit the runs to those given. GATE_JOBS, GATE_SEED,
# GATE_TIME_LIMIT and GATE_DESIGN override the values set below.

set -u -o pipefail
source "$(dirname "$0")/bench_runs.sh"

rtl_dir=${1:-build/lp/src/rtl}
out_dir=${2:-build/lp_gates/lp}
shift $(( $# < 2 ? $# : 2 ))
design=${GATE_DESIGN:-designs/ids_slice_lp.json}
jobs=${GATE_JOBS:-1}
seed=${GATE_SEED:-1}
time_limit=${GATE_TIME_LIMIT:-300}

if [ -z "${SIM:-}" ]; then
  echo "FAIL gates: no simulator command in SIM"
  echo "gate count: FAIL (no simulator)"
  exit 1
fi
if [ ! -f "$rtl_dir/ids_slice.sv" ]; then
  echo "FAIL gates: no ids_slice.sv in source folder '$rtl_dir'"
  echo "gate count: FAIL (missing sources)"
  exit 1
fi
mkdir -p "$out_dir"

# ----------------------------------------------------------------------
# File list
# ----------------------------------------------------------------------

# Design sources from RTL_DIR, macro models and the bench, then the
# monitor as a second top and the cell models for the clock gate
monitor=scripts/gate_count.sv
if ! bench_file_list "$design" "$rtl_dir" "$monitor" "$out_dir/files.f"; then
  echo "FAIL gates: file list of $rtl_dir not written from $design"
  echo "gate count: FAIL (missing sources)"
  exit 1
fi

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

mapfile -t runs < <(bench_run_list "$design" "$@")
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL gates: no run selected"
  echo "gate count: FAIL (no run)"
  exit 1
fi

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

# The status file is written only when the simulator returns, so a
# missing one means the run never ended
start_all=$SECONDS
running=0
for entry in "${runs[@]}"; do
  name=$(run_name "$entry")
  prefix="$out_dir/$name"
  rm -f "$prefix".log "$prefix".status "$prefix".gates
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
  (
    start=$SECONDS
    timeout --kill-after=10 "$time_limit" \
      $SIM -f "$out_dir/files.f" --top ids_slice_tb --top gate_count \
      $entry +seed="$seed" +period_ns=1.0 > "$prefix.log" 2>&1
    echo "$? $((SECONDS - start))" > "$prefix.status"
  ) &
  running=$((running + 1))
done
wait
sim_time=$((SECONDS - start_all))

# ----------------------------------------------------------------------
# Counts
# ----------------------------------------------------------------------

failed=0
for entry in "${runs[@]}"; do
  name=$(run_name "$entry")
  python3 - "$name" "$out_dir/$name" "$time_limit" > "$out_dir/$name.gates" <<'PYTHON'
import re
import sys

name, prefix, time_limit = sys.argv[1:]
wrappers = 28
problems = []

# Exit status and bench verdict
log = []
try:
    status = open(f"{prefix}.status").read().split()[0]
except (OSError, IndexError):
    status = None
    problems.append("run never ended")
if status in ("124", "137"):
    problems.append(f"run timed out after {time_limit} s")
elif status is not None and status != "0":
    problems.append(f"simulator exit {status}")
try:
    log = open(f"{prefix}.log", errors="replace").read().splitlines()
except OSError:
    problems.append("run left no log")
verdicts = [line.strip() for line in log if re.match(r"BENCH (PASS|FAIL)", line)]
if not verdicts:
    problems.append("bench gave no verdict")
elif verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
    problems.append("bench '" + next((line for line in verdicts if line.startswith("BENCH FAIL")), verdicts[-1]) + "'")

# One line a wrapper from the monitor, then its end line
pattern = re.compile(r"GATE COUNT (\S+) gated (\d+) expected (\d+) clk (\d+) "
                     r"unknown_enable (\d+) unknown_gated (\d+) late_unknown (\d+)$")
counts = {}
for line in log:
    match = pattern.match(line.strip())
    if match:
        path = match.group(1)
        if path in counts:
            problems.append(f"{path} reported twice")
        counts[path] = [int(value) for value in match.groups()[1:]]
if not any(line.strip() == f"GATE COUNT END {wrappers}" for line in log):
    problems.append("monitor wrote no end line")
if len(counts) != wrappers:
    problems.append(f"{len(counts)} of {wrappers} memory wrappers counted")

# A count that differs is named with its first wrapper only, in the
# monitor's order
first = None
for path, (gated, expected, clock, unknown_enable, unknown_gated, late_unknown) in counts.items():
    share = 100.0 * gated / clock if clock else 0.0
    print(f"  {path:42s} gated {gated:6d}  expected {expected:6d}  clk {clock:6d}  "
          f"share {share:5.1f}%  unknown at start {unknown_enable}")
    if first:
        continue
    if clock == 0:
        first = f"{path} saw no clk edge"
    elif gated + unknown_gated == clock and expected < clock:
        first = f"{path} gated {gated}, expected {expected} of {clock} clk edges: gate always open"
    elif expected >= clock:
        first = f"{path} expected {expected} of {clock} clk edges: an always-open gate would pass"
    elif gated > expected:
        first = f"{path} gated {gated}, expected {expected}: {gated - expected} edges without access, reset or shift"
    elif gated < expected:
        first = f"{path} gated {gated}, expected {expected}: {expected - gated} access, reset or shift edges missed"
    elif late_unknown:
        first = f"{path} enable unknown at {late_unknown} clk edges after reset"
    elif unknown_gated != unknown_enable:
        first = f"{path} gated clock unknown at {unknown_gated} edges, enable at {unknown_enable}"
if first:
    problems.insert(0, first)

if problems:
    print(f"FAIL gates {name}: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS gates {name}: {wrappers} memory clocks open exactly on access, reset and shift")
PYTHON
  [ $? -eq 0 ] || failed=$((failed + 1))
  cat "$out_dir/$name.gates"
done

echo "gate count: $sim_time s of simulation, $((SECONDS - start_all)) s in all, $jobs side by side"
if [ $failed -ne 0 ]; then
  echo "gate count: FAIL ($failed of ${#runs[@]} runs)"
  exit 1
fi
echo "gate count: PASS (${#runs[@]} runs)"
