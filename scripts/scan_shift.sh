#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation through every chain of a level
# ----------------------------------------------------------------------
#
# Usage: SIM="simulator command" scripts/scan_shift.sh LEVEL [NETLIST [OUT_DIR]]
# SIM is the simulator command of the make include in tools/.
# SCAN_NETLIST_<partition> replaces a partition's netlist below the top.

set -u -o pipefail

level=${1:?level name}
netlist=${2:-build/$level/stitched.v}
out_dir=${3:-build/tbx/scan/$level}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "FAIL scan_shift $level: $*"
  exit 1
}

[ -n "${SIM:-}" ] || fail "no simulator command in SIM"
[ -s "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$out_dir"

# Chains of the partitions below the top, from their own netlists
partitions=()
partition_netlists=()
if [ "$level" = ids_slice ]; then
  for partition in ids_tile ids_update; do
    override="SCAN_NETLIST_$partition"
    partition_netlist=${!override:-build/$partition/stitched.v}
    python3 scripts/scan_trace.py "$partition_netlist" > "$out_dir/$partition.json" \
      || fail "chains of $partition not traced"
    partitions+=("$partition=$out_dir/$partition.json")
    partition_netlists+=("$partition_netlist")
  done
fi

# Chains of this level
python3 scripts/scan_trace.py "$netlist" "${partitions[@]}" > "$out_dir/chains.json" \
  || fail "chains not traced: $(grep -o '"error": "[^"]*"' "$out_dir/chains.json" | head -3)"
python3 scripts/scan_bench.py "$out_dir/chains.json" "designs/$level.json" > "$out_dir/scan_shift_tb.sv" \
  || fail "testbench not written"

# Kit cell models, with copies for the low and super-low threshold cells
list="$out_dir/files.f"
: > "$list"
for model in "$cell_dir"/asap7sc7p5t_*_RVT_*.v; do
  echo "$model" >> "$list"
  for flavor in L SL; do
    copy="$out_dir/$(basename "${model%.v}")_$flavor.v"
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$model" > "$copy"
    echo "$copy" >> "$list"
  done
done
ls models/*.v >> "$list"
for partition_netlist in "${partition_netlists[@]}"; do
  echo "$partition_netlist" >> "$list"
done
echo "$netlist" >> "$list"
echo "$out_dir/scan_shift_tb.sv" >> "$list"

# Shift with scan_en held high
log="$out_dir/scan_shift.log"
start=$SECONDS
$SIM -f "$list" --top scan_shift_tb > "$log" 2>&1
status=$?
grep -E '^chain [0-9]+:' "$log"
last=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  grep -E 'SCAN FAIL' "$log" | head -5
  fail "exit $status, '${last:-no verdict}', see $log"
fi
echo "PASS scan_shift $level: every chain shifts its pattern through ($((SECONDS - start)) s)"
