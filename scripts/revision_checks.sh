#!/bin/bash
# Own checks of a revision B round
set -uo pipefail

# revision_checks.sh ROUND_FOLDER BASE_FOLDER DESIGN_JSON
round=$1
base=$2
design=$3
openroad="openroad -exit -no_init -threads 4"
failed=""

# A failing check is noted and the others still run
BASE_ODB=$base/final.odb ECO_ODB=$round/final.odb $openroad scripts/eco_touch.tcl 2>&1 \
    | tee $round/eco_touch.log || failed="$failed eco_touch"
BASE_ODB=$base/final.odb ECO_ODB=$round/final.odb $openroad scripts/grid_unchanged.tcl 2>&1 \
    | tee $round/grid_unchanged.log || failed="$failed grid_unchanged"
ODB=$round/final.odb $openroad scripts/check_floorplan.tcl 2>&1 \
    | tee $round/check_final.log || failed="$failed floorplan"
ODB=$round/final.odb $openroad scripts/hold_buffers.tcl 2>&1 \
    | tee $round/hold_buffers.txt || failed="$failed hold-buffers"
SIMS_DIR=$round/sims BUILD_DIR=$round ODB=$round/final.odb scripts/scan_shift.sh \
    || failed="$failed scan-shift"
SIMS_DIR=$round/sims DESIGN_JSON=$design scripts/reset_xcheck.sh \
    || failed="$failed reset-xcheck"

echo "$round own checks failed:${failed:- none}"
[ -z "$failed" ]
