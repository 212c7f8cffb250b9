#!/bin/bash
# Four-state reset check of the RTL in Icarus
set -euo pipefail

out=${SIMS_DIR:-build/sims}
log=$out/reset_xcheck.log
start=$(date +%s)
mkdir -p $out

fail() {
    echo "reset_xcheck: FAIL, $1"
    exit 1
}

# RTL from design.json, or from a revision's copy in DESIGN_JSON. A file named
# in RTL_COPY replaces the one of the same name.
design=${DESIGN_JSON:-design.json}
[ -f "$design" ] || fail "no file $design"
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $design)
for copy in ${RTL_COPY:-}; do
    [ -f "$copy" ] || fail "no file $copy"
    files=$(for file in $files; do
        if [ "$(basename $file)" = "$(basename $copy)" ]; then echo $copy; else echo $file; fi
    done)
    echo "using $copy"
done

# Compile and run
iverilog -g2012 -s reset_xcheck_tb -o $out/reset_xcheck.vvp scripts/reset_xcheck.sv $files models/*.v \
    > $out/reset_xcheck_compile.log 2>&1 \
    || { tail -20 $out/reset_xcheck_compile.log; fail "the RTL does not compile"; }
vvp -n $out/reset_xcheck.vvp > $log 2>&1 || true

# Verdict
grep -v '^reset_xcheck:\|\$finish' $log || true
echo "reset simulation took $(( $(date +%s) - start )) s"
result=$(grep '^reset_xcheck:' $log || echo "reset_xcheck: FAIL, no result from the simulation")
echo "$result"
[[ $result == "reset_xcheck: PASS"* ]]
