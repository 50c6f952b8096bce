#!/usr/bin/env bash
# Clock-tree trial of the derivative or its speed grade

set -uo pipefail
trial=$1
out=$2
threads=$3
grade=${4:-}
level=iwana_dpp2${grade:+_$grade}
shaper=dpp_shaper${grade:+_$grade}
synth=dpp2${grade:+_$grade}/synth
signoff=${SIGNOFF:-signoff}
say() { echo "tree trial $trial: $*"; }
fail() { say "FAIL $*"; exit 1; }

# Clone the committed project, with a build folder of its own
root=$(pwd)
rm -rf "$out"
mkdir -p "$out/build/flow/$level" "$out/build/$(dirname $synth)" "$out/build/signoff" || fail "cannot make $out"
git clone -q "$root" "$out/repo" || fail "cannot clone $root"
ln -s ../build "$out/repo/build"

# Start from this build's synthesis, shaper and placement, which no tree
# setting reaches. Their stamps name the clone's own paths, so they are
# redone, and must come out the same.
for path in synth $synth flow/$shaper signoff/$shaper; do
  test -e "build/$path" || fail "build/$path is missing: build and sign off the derivative first"
  cp -a "build/$path" "$out/build/$(dirname "$path")/"
done
for stage in 1_floorplan 2_scan 3_grid 4_place 5_stitch; do
  cp -a build/flow/$level/$stage.* "$out/build/flow/$level/" || fail "no stage $stage"
done
cp -a build/flow/$level/scan_chains.txt "$out/build/flow/$level/" || fail "no scan chains"

# Lay out the trial's tree; the chosen one takes no setting
cd "$out/repo" || fail "no clone"
# Trials named split2, split4 and so on copy the frame and queue gates
unset FLOW_TREE_TRIAL FLOW_GATE_PARTS FLOW_BANK_BRANCH_LEVEL
case $trial in
  chosen) ;;
  bank_leaf) export FLOW_BANK_BRANCH_LEVEL=0 ;;
  split[0-9]*) export FLOW_GATE_PARTS=${trial#split} ;;
  *) export FLOW_TREE_TRIAL=$trial ;;
esac
say "layout (log in $out/flow.log)"
make --no-print-directory flow-$level-final > ../flow.log 2>&1 || fail "the layout stopped, see $out/flow.log"
for file in flow/$shaper/9_final.def flow/$level/5_stitch.def; do
  cmp -s "build/$file" "$root/build/$file" || fail "build/$file differs from the one it started from"
done
grep "^figures" ../flow.log | sed "s/^/tree trial $trial: /"

# Sign-off's timing, clocks and power on its own parasitics
say "sign-off timing and power (log in $out/signoff.log)"
"$signoff" run signoff/$level.toml --only parasitics,slack,clocks,electrical,power -j "$threads" \
  --out build/signoff-trial > ../signoff.log 2>&1
grep -q "^SIGNOFF \(PARTIAL\|FAIL\)" ../signoff.log || fail "sign-off gave no verdict, see $out/signoff.log"
grep "^PASS\|^FAIL\|^figures" ../signoff.log | sed "s/^/tree trial $trial: /"

# Spread of the trees, and current of the clock nets
make --no-print-directory dpp2-trees DPP2_GRADE=$grade SIGNOFF_OUT_$level=build/signoff-trial DPP2_TREES=build/trees \
  > ../trees.log 2>&1 || fail "the tree records stopped, see $out/trees.log"
make --no-print-directory dpp2-check-clock-current DPP2_GRADE=$grade DPP2_SIGNOFF_OUT=build/signoff-trial \
  DPP2_CHECKS_BUILD=build/trial-checks > ../current.log 2>&1 || fail "the clock current check failed, see $out/current.log"
tail -n 1 ../current.log | sed "s/^/tree trial $trial: /"
say "done"
