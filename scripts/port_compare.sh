#!/usr/bin/env bash
# ----------------------------------------------------------------------
# port_compare.sh
# Cycle-by-cycle port comparison of A0 and a build
# ----------------------------------------------------------------------
#
# Usage: SIM="simulator command" scripts/port_compare.sh [A0_RTL [BUILD_RTL [OUT_DIR [RUN...]]]]
# SIM is the simulator command of the make include in tools/, and RUN
# names limit the runs to those given. PORT_JOBS, PORT_SEED,
# PORT_TIME_LIMIT and PORT_DESIGN override the values set below.
# The traces of identical runs are removed unless PORT_KEEP_TRACES is 1,
# because the ten runs write about 900 MB.

set -u -o pipefail
source "$(dirname "$0")/bench_runs.sh"

a0_dir=${1:-rtl}
build_dir=${2:-build/lp/src/rtl}
out_dir=${3:-build/lp_ports/lp}
shift $(( $# < 3 ? $# : 3 ))
design=${PORT_DESIGN:-designs/ids_slice.json}
jobs=${PORT_JOBS:-4}
seed=${PORT_SEED:-1}
time_limit=${PORT_TIME_LIMIT:-600}

if [ -z "${SIM:-}" ]; then
  echo "FAIL ports: no simulator command in SIM"
  echo "port comparison: FAIL (no simulator)"
  exit 1
fi
for folder in "$a0_dir" "$build_dir"; do
  if [ ! -f "$folder/ids_slice.sv" ]; then
    echo "FAIL ports: no ids_slice.sv in source folder '$folder'"
    echo "port comparison: FAIL (missing sources)"
    exit 1
  fi
done
mkdir -p "$out_dir"

# ----------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------

# Design sources from the side's folder, A0's macro models and bench,
# then the monitor as a second top
monitor=scripts/port_monitor.sv
for side in a0 build; do
  if [ $side = a0 ]; then folder=$a0_dir; else folder=$build_dir; fi
  if ! bench_file_list "$design" "$folder" "$monitor" "$out_dir/$side.f"; then
    echo "FAIL ports: file list of $folder not written from $design"
    echo "port comparison: FAIL (missing sources)"
    exit 1
  fi
done

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

mapfile -t runs < <(bench_run_list "$design" "$@")
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL ports: no run selected"
  echo "port comparison: FAIL (no run)"
  exit 1
fi

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

# Every run twice, A0 and the build, with the same seed and plusargs.
# The status file is written only when the simulator returns, so a
# missing one means the run never ended.
start_all=$SECONDS
running=0
for entry in "${runs[@]}"; do
  name=$(run_name "$entry")
  for side in a0 build; do
    prefix="$out_dir/$name.$side"
    rm -f "$prefix".log "$prefix".status "$prefix".clk "$prefix".ring_clk
    if [ $running -ge "$jobs" ]; then
      wait -n
      running=$((running - 1))
    fi
    (
      start=$SECONDS
      timeout --kill-after=10 "$time_limit" \
        $SIM -f "$out_dir/$side.f" --top ids_slice_tb --top port_monitor \
        $entry +seed="$seed" +period_ns=1.0 +port_trace="$prefix" > "$prefix.log" 2>&1
      echo "$? $((SECONDS - start))" > "$prefix.status"
    ) &
    running=$((running + 1))
  done
done
wait
sim_time=$((SECONDS - start_all))

# ----------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------

failed=0
for entry in "${runs[@]}"; do
  name=$(run_name "$entry")
  python3 - "$name" "$out_dir/$name" "$a0_dir/ids_slice.sv" "$build_dir/ids_slice.sv" "$time_limit" <<'PYTHON'
import os
import re
import sys

name, prefix, top_source, build_top_source, time_limit = sys.argv[1:]
problems = []

def port_list(path):
    header = open(path).read().split(");", 1)[0]
    return re.findall(r"^\s*(?:input|output|inout)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", header, re.M)

# Ports of A0's top, in declaration order
ports = port_list(top_source)
if port_list(build_top_source) != ports:
    problems.append(f"ports of {build_top_source} differ from those of {top_source}")
expected_header = {
    "clk": ["time_ps"] + ports,
    "ring_clk": ["time_ps"] + [port for port in ports if port.startswith("ring_") and port != "ring_clk"],
}

# Exit status and verdict of each simulation
for side, label in (("a0", "A0"), ("build", "build")):
    try:
        status = open(f"{prefix}.{side}.status").read().split()[0]
    except (OSError, IndexError):
        problems.append(f"{label} run never ended")
        continue
    if status == "124" or status == "137":
        problems.append(f"{label} run timed out after {time_limit} s")
        continue
    try:
        log = open(f"{prefix}.{side}.log", errors="replace").read().splitlines()
    except OSError:
        problems.append(f"{label} run left no log")
        continue
    verdicts = [line for line in log if re.match(r"BENCH (PASS|FAIL)", line)]
    if status != "0":
        problems.append(f"{label} run exit {status}")
    if not verdicts:
        problems.append(f"{label} run gave no verdict")
    elif verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        first_fail = next(line for line in verdicts if line.startswith("BENCH FAIL"))
        problems.append(f"{label} run '{first_fail.strip()}'")
    if any(line.startswith("PORT TRACE FAIL") for line in log):
        problems.append(f"{label} monitor wrote no trace")

settings = []
for side in ("a0", "build"):
    try:
        lines = open(f"{prefix}.{side}.log", errors="replace").read().splitlines()
        settings.append(next((line.split(" ns ", 1)[-1] for line in lines if " run " in line and " seed " in line), None))
    except OSError:
        settings.append(None)
if None not in settings and settings[0] != settings[1]:
    problems.append(f"settings differ: A0 '{settings[0]}', build '{settings[1]}'")

def shown(value):
    if re.fullmatch(r"[01]+", value):
        return f"{len(value)}'h{int(value, 2):0{(len(value) + 3) // 4}x}"
    return f"{len(value)}'b{value}"

def compare(clock):
    files = {}
    for side, label in (("a0", "A0"), ("build", "build")):
        path = f"{prefix}.{side}.{clock}"
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            return None, f"{label} trace of {clock} missing or empty"
        files[side] = open(path).read().splitlines()
    for side, label in (("a0", "A0"), ("build", "build")):
        lines = files[side]
        if lines[0].split() != expected_header[clock]:
            return None, f"{label} trace of {clock} does not list every port of {top_source}"
        if not lines[-1].startswith("end ") or len(lines) < 3:
            return None, f"{label} trace of {clock} is cut off or holds no edge"
    a0_lines = files["a0"][1:]
    build_lines = files["build"][1:]
    for index in range(max(len(a0_lines), len(build_lines))):
        a0_line = a0_lines[index] if index < len(a0_lines) else "end"
        build_line = build_lines[index] if index < len(build_lines) else "end"
        if a0_line == build_line:
            continue
        a0_fields = a0_line.split()
        build_fields = build_line.split()
        edge = index + 1
        if a0_fields[0] == "end" and build_fields[0] == "end":
            return None, f"runs end at different times: A0 at {a0_fields[-1]} ps, build at {build_fields[-1]} ps"
        if a0_fields[0] == "end" or build_fields[0] == "end":
            if a0_fields[0] == "end":
                ended, going, other = "A0", build_fields, "build"
            else:
                ended, going, other = "build", a0_fields, "A0"
            return None, f"first difference at {clock} edge {edge}: {ended} run ended, {other} has an edge at {going[0]} ps"
        if a0_fields[0] != build_fields[0]:
            return None, f"first difference at {clock} edge {edge}: A0 at {a0_fields[0]} ps, build at {build_fields[0]} ps"
        for port, a0_value, build_value in zip(expected_header[clock][1:], a0_fields[1:], build_fields[1:]):
            if a0_value != build_value:
                return None, (f"first difference at {clock} edge {edge} ({a0_fields[0]} ps), "
                              f"{port}: A0 {shown(a0_value)}, build {shown(build_value)}")
        return None, f"first difference at {clock} edge {edge} ({a0_fields[0]} ps): lines of different form"
    return len(a0_lines) - 1, None

counts = {}
for clock in ("clk", "ring_clk"):
    counts[clock], problem = compare(clock)
    if problem:
        problems.append(problem)

if problems:
    print(f"FAIL ports {name}: " + "; ".join(problems))
    sys.exit(1)
print(f"PASS ports {name}: {counts['clk']} edges of clk, {counts['ring_clk']} of ring_clk, identical")
PYTHON
  if [ $? -ne 0 ]; then
    failed=$((failed + 1))
  elif [ "${PORT_KEEP_TRACES:-0}" != 1 ]; then
    rm -f "$out_dir/$name".*.clk "$out_dir/$name".*.ring_clk
  fi
done

echo "port comparison: $sim_time s of simulation, $((SECONDS - start_all)) s in all, $jobs side by side"
if [ $failed -ne 0 ]; then
  echo "port comparison: FAIL ($failed of ${#runs[@]} runs)"
  exit 1
fi
echo "port comparison: PASS"
