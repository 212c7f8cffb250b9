#!/bin/bash
# Scan shift through every chain of the placed netlist
set -euo pipefail

out=${SIMS_DIR:-build/sims}
log=$out/scan_shift.log
build_dir=${BUILD_DIR:-build/hyrrokkin_mc}
odb=${ODB:-$build_dir/place.odb}
netlist=${NETLIST:-$out/hyrrokkin_mc.v}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
start=$(date +%s)
mkdir -p $out

fail() {
    echo "scan_shift: FAIL, $1"
    exit 1
}

# Chain trace and netlist export
if ! ODB=$odb openroad -exit -no_init -threads 4 scripts/scan_shift.tcl > $out/scan_shift_export.log 2>&1; then
    tail -5 $out/scan_shift_export.log
    fail "no chain trace or netlist from $odb"
fi
grep '^traced' $out/scan_shift_export.log || true

# Traced lengths against the flow's chain report
flow_chains=$build_dir/scan_chains.txt
if [ -f $flow_chains ]; then
    if ! diff <(awk '{print $2}' $out/chains.txt) <(awk '{print $4}' $flow_chains) > /dev/null; then
        fail "traced chain lengths differ from $flow_chains"
    fi
fi

# Cell models for the three thresholds. Flop and latch outputs get 20 ps,
# because with zero delay a flop behind a clock buffer or gate can take its
# neighbour's new value in the same edge.
for vt in L R SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
        -e 's/buf (\(QN\?\), \(int_fwire_IQN\?\));/buf #0.02 (\1, \2);/' $cells/asap7sc7p5t_*.v
done > $out/cells.v

# Compile and shift
# Shift opens every clock gate, and the chains drive the banks' enables and
# addresses, so the bank model is built without its read-write collision stop.
iverilog -g2012 -DBANK_COLLISIONS_ALLOWED -s scan_shift_tb -o $out/scan_shift.vvp scripts/scan_shift.sv $netlist \
    models/fakeram7_256x34.v models/fakeregfile_128x64.v $out/cells.v > $out/scan_shift_compile.log 2>&1 \
    || { tail -20 $out/scan_shift_compile.log; fail "netlist does not compile"; }
vvp -n $out/scan_shift.vvp +chains=$out/chains.txt > $log 2>&1 || true

# Verdict
grep '^chain' $log || true
echo "shift simulation of $netlist took $(( $(date +%s) - start )) s"
result=$(grep '^scan_shift:' $log || echo "scan_shift: FAIL, no result from the simulation")
echo "$result"
[[ $result == "scan_shift: PASS"* ]]
