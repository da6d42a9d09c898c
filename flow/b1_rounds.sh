#!/bin/bash
# ----------------------------------------------------------------------
# b1_rounds.sh
# B1 branches in rounds until the final database is clean
# ----------------------------------------------------------------------
# usage: flow/b1_rounds.sh LEVEL OUT_DIR A0_DIR MASK...
# with PNR and FLOW_HOME set, and the change's patched DEF in OUT_DIR

level=$1
out=$2
a0=$3
shift 3
masks=$(echo "$@" | tr ' ' ',')
lef=$FLOW_HOME/platforms/asap7/lef
tech=$lef/asap7_tech_1x_201209.lef
cells=$(ls $lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef $lef/fakeram_256x64.lef $lef/fakeram_256x128.lef \
  $lef/fakeram7_256x32.lef $lef/fakeram7_64x28.lef $lef/fakeregfile_128x64.lef | paste -sd,)
metals=$(printf '%s\n' "$@" | grep '^M' | sort -t M -k 2 -n)
route_layers=$(echo $metals | awk '{print $1 "-" $NF}')
export FLOW_LEVEL=$level FLOW_OUT=$out FLOW_SDC=constraints/${level}_func.sdc B1_ROUTE_LAYERS=$route_layers

# A0's own markers, which B1 inherits
DRC_DATABASE=$a0/final.odb DRC_REPORT=$out/a0_drc.rpt $PNR flow/b1_drc.tcl > $out/a0_drc.log 2>&1 \
  || { tail -5 $out/a0_drc.log; echo "b1 rounds: A0's DRC failed"; exit 1; }

rm -f $out/b1_rounds.txt
touch $out/b1_rounds.txt
for round in 1 2 3 4 5 6; do
  echo "round $round"
  python3 scripts/def_branch.py hold $a0/final.def $out/b1_patched.def $out/b1_change.txt $tech $cells \
    $masks $out/b1_held.def $out/b1_plan.json $out/b1_rounds.txt || exit 1
  if ! $PNR flow/b1_route.tcl > $out/b1_route_$round.log 2>&1; then
    grep "b1 route" $out/b1_route_$round.log
    [ -s $out/b1_session_markers.txt ] || { tail -5 $out/b1_route_$round.log; exit 1; }
    python3 scripts/def_branch.py retap $out/b1_plan.json $out/b1_session_markers.txt $out/b1_rounds.txt
    [ $? -eq 3 ] || exit 1
    continue
  fi
  grep "b1 route" $out/b1_route_$round.log
  python3 scripts/def_branch.py splice $out/b1_patched.def $out/b1_routed.def $out/b1_plan.json $tech \
    $out/b1_spliced.def || exit 1
  $PNR flow/b1_final.tcl > $out/b1_final.log 2>&1 || { tail -5 $out/b1_final.log; exit 1; }
  DRC_DATABASE=$out/final.odb DRC_REPORT=$out/b1_final_drc.rpt $PNR flow/b1_drc.tcl > $out/b1_drc.log 2>&1 \
    || { tail -5 $out/b1_drc.log; echo "b1 rounds: DRC of the final database failed"; exit 1; }
  python3 scripts/def_branch.py review $out/b1_patched.def $tech $out/b1_plan.json $out/a0_drc.rpt \
    $out/b1_final_drc.rpt $out/b1_rounds.txt
  case $? in
    0) echo "b1 rounds: clean after round $round"; exit 0 ;;
    3) ;;
    *) exit 1 ;;
  esac
done
echo "b1 rounds: not clean after $round rounds"
exit 1
