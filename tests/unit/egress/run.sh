#!/bin/sh
# Egress core unit test in Verilator and the simulator, for one and two lanes
set -e
cd "$(dirname "$0")/../../.."
out=build/egress/unit
mkdir -p $out
status=0

for lanes in 2 1; do
    echo "verilator: build with LANES $lanes"
    verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -GLANES=$lanes -f tests/unit/egress/files.f --top-module tb \
        -Mdir $out/verilator_$lanes -o tb > $out/verilator_$lanes.log 2>&1
    for seed in 1 2 3; do
        echo "verilator: LANES $lanes seed $seed"
        $out/verilator_$lanes/tb +verilator+seed+$seed +test=all > $out/verilator_${lanes}_$seed.log 2>&1 || true
        grep -E "FIGURE|ERROR" $out/verilator_${lanes}_$seed.log | sed 's/^/    /'
        tail -n 20 $out/verilator_${lanes}_$seed.log | grep -q "^BENCH PASS" || { echo "    FAIL"; status=1; }
    done
    for seed in 1 2 3; do
        echo "simulator: LANES $lanes seed $seed"
        SIM_PARAMS="LANES=$lanes" tools/simulate tests/unit/egress/files.f tb $seed +test=all \
            > $out/sim_${lanes}_$seed.log 2>&1 || true
        grep -E "FIGURE|ERROR" $out/sim_${lanes}_$seed.log | sed 's/^/    /'
        grep -q "^BENCH PASS" $out/sim_${lanes}_$seed.log || { echo "    FAIL"; status=1; }
    done
done

if [ $status -eq 0 ]; then
    echo "egress unit test: PASS"
else
    echo "egress unit test: FAIL"
fi
exit $status
