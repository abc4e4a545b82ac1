#!/bin/bash
# The block band's markers with the drawn pin metal against those without
# it, and the merged frame as release 2.0's stream would have given it, on
# the last trial's layout: scripts/trial_pin_metal.sh BUILD THREADS
set -eo pipefail
trial=$1/trial
views=$1/views
threads=${2:-4}
kit=$FLOW_HOME/platforms/asap7
rm -rf $trial/drc_drawn $trial/drc_undrawn
mkdir -p $trial/faults

$PYTHON_EXE tests/faults/pin_metal_strip.py $trial/trial.gds $trial/faults/pins_undrawn.gds --tech $kit/KLayout/asap7.lyt

$PYTHON_EXE scripts/trial_drc.py $trial/trial.gds $trial/drc_drawn --deck $kit/drc/asap7.lydrc \
  --lef $views/dclf.lef --threads $threads --block-only > $trial/drc_drawn.log 2>&1
grep '^block band' $trial/drc_drawn.log

# release 2.0's stream, whose verdict is the line that follows
$PYTHON_EXE scripts/trial_drc.py $trial/faults/pins_undrawn.gds $trial/drc_undrawn --deck $kit/drc/asap7.lydrc \
  --lef $views/dclf.lef --threads $threads > $trial/drc_undrawn.log 2>&1 || true
grep -E '^(PASS|FAIL) trial_drc' $trial/drc_undrawn.log

python3 scripts/compare_markers.py $trial/drc_undrawn/block_markers.txt $trial/drc_drawn/block_markers.txt \
  | tee $trial/pin_metal_markers.txt
