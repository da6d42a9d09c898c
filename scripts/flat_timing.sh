#!/usr/bin/env bash
# ----------------------------------------------------------------------
# flat_timing.sh
# Flat timing of the slice in every mode and corner
# ----------------------------------------------------------------------
#
# Usage: PNR="layout tool command" scripts/flat_timing.sh SOURCE OUT_DIR
# SOURCE is signoff (each level's sign-off output) or flow (each level's
# routed netlist and SPEF). FLAT_NETLIST_<level> and FLAT_SPEF_<instance>
# replace one input, and FLAT_SESSIONS limits the runs (func_SS ...).
# FLAT_SUFFIX follows each level's folder name (_b1 for revision B1).

set -u -o pipefail

source_kind=${1:?signoff or flow}
out_dir=${2:?output folder}

fail() {
  echo "FAIL  $*"
  echo "flat timing: FAIL"
  exit 1
}

[ -n "${PNR:-}" ] || fail "no layout tool command in PNR"
case $source_kind in
  signoff|flow) ;;
  *) fail "source must be signoff or flow, not $source_kind" ;;
esac

# ----------------------------------------------------------------------
# Inputs of one level
# ----------------------------------------------------------------------

netlist_of() {
  local level=$1 override="FLAT_NETLIST_$1"
  if [ -n "${!override:-}" ]; then
    echo "${!override}"
  elif [ "$source_kind" = signoff ]; then
    echo "build/signoff/$level${FLAT_SUFFIX:-}/layout/final.v"
  else
    echo "build/$level${FLAT_SUFFIX:-}/final.v"
  fi
}

# The flow extracts once, with the kit's single set of rules, so its
# SPEF stands for both corners
spef_of() {
  local instance=$1 level=$2 corner=$3 override="FLAT_SPEF_$1"
  if [ -n "${!override:-}" ]; then
    echo "${!override}"
  elif [ "$source_kind" = signoff ]; then
    echo "build/signoff/$level${FLAT_SUFFIX:-}/parasitics/$corner.spef"
  else
    echo "build/$level${FLAT_SUFFIX:-}/final.spef"
  fi
}

# ----------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------

mkdir -p "$out_dir"
netlists="$(netlist_of ids_slice) $(netlist_of ids_tile) $(netlist_of ids_update)"
failed=""
total=$SECONDS

sessions=${FLAT_SESSIONS:-func_SS func_FF shift_SS shift_FF}

for mode in func shift; do
  for corner in SS FF; do
    [[ " $sessions " == *" ${mode}_$corner "* ]] || continue
    session=$out_dir/${mode}_$corner
    mkdir -p "$session"
    parasitics="ids_slice $(spef_of ids_slice ids_slice $corner)"
    for tile in u_tile0 u_tile1 u_tile2 u_tile3; do
      parasitics+=" $tile $(spef_of $tile ids_tile $corner)"
    done
    parasitics+=" u_update $(spef_of u_update ids_update $corner)"

    start=$SECONDS
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$session FLAT_NETLISTS="$netlists" \
    FLAT_PARASITICS="$parasitics" $PNR scripts/flat_timing.tcl > "$session/flat_timing.log" 2>&1
    status=$?

    grep -E '^(ok|FAIL) ' "$session/flat_timing.log"
    verdict=$(grep -E "^flat timing $mode $corner: (PASS|FAIL)" "$session/flat_timing.log")
    if [ $status -ne 0 ] || [ "$verdict" != "flat timing $mode $corner: PASS" ]; then
      [ -n "$verdict" ] || echo "FAIL  $mode $corner: no verdict, exit $status, see $session/flat_timing.log"
      failed+=" ${mode}_$corner"
    fi
    echo "flat timing $mode $corner: $((SECONDS - start)) s"
  done
done

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

echo "flat timing: $((SECONDS - total)) s in all"
if [ -n "$failed" ]; then
  echo "flat timing: FAIL:$failed"
  exit 1
fi
echo "flat timing: PASS"
