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

# Memory macros of each level, the partitions' included
case $level in
  ids_tile)   memories=6 ;;
  ids_update) memories=4 ;;
  ids_slice)  memories=28 ;;
  *)          fail "no memory count for level $level" ;;
esac
models=(models/*.v)
[ -s "${models[0]}" ] || fail "no memory models in models/"

# Chains of the partitions below the top, from their own netlists
partitions=()
partition_netlists=()
if [ "$level" = ids_slice ]; then
  for partition in ids_tile ids_update; do
    override="SCAN_NETLIST_$partition"
    partition_netlist=${!override:-build/$partition/stitched.v}
    python3 scripts/scan_trace.py "$partition_netlist" "${models[@]}" > "$out_dir/$partition.json" \
      || fail "chains of $partition not traced"
    partitions+=("$partition=$out_dir/$partition.json")
    partition_netlists+=("$partition_netlist")
  done
fi

# Chains of this level
python3 scripts/scan_trace.py "$netlist" "${partitions[@]}" "${models[@]}" > "$out_dir/chains.json" \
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
printf '%s\n' "${models[@]}" >> "$list"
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

# Chain verdict, then the memory clocks, both reported before a failure
problems=()
last=$(grep -E '^SCAN (PASS|FAIL)' "$log" | tail -1)
if [ $status -ne 0 ] || [ "$last" != "SCAN PASS" ]; then
  grep -E 'SCAN FAIL' "$log" | head -5
  problems+=("exit $status, '${last:-no verdict}'")
fi
count=$(grep -E '^memory clocks: [0-9]+ of [0-9]+ ran on every shift cycle' "$log" | tail -1)
if [ -z "$count" ]; then
  problems+=("no memory clock count")
else
  echo "$count"
  read -r running found < <(echo "$count" | sed -E 's/^memory clocks: ([0-9]+) of ([0-9]+) .*/\1 \2/')
  if [ "$running" -ne "$found" ]; then
    grep -E '^MEMORY CLOCK FAIL' "$log" | head -10
    problems+=("memory clocks: $running of $found ran on every shift cycle")
  fi
  if [ "$found" -ne "$memories" ]; then
    problems+=("$found memories in the netlist, $memories expected")
  fi
fi
if [ ${#problems[@]} -ne 0 ]; then
  fail "$(printf '%s; ' "${problems[@]}")see $log"
fi
echo "PASS scan_shift $level: every chain shifts its pattern through, every memory clock runs ($((SECONDS - start)) s)"
