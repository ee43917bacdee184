#!/bin/bash
# Line clock mux phase test
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/mux
mkdir -p $out
seeds=${SEEDS:-"1 2 3"}
status=0

# Run the four-state simulation for each seed
for seed in $seeds; do
    echo "mux: simulator, seed $seed"
    tools/simulate tests/mux/mux.f mux_phase_tb $seed +test=mux +seed=$seed > $out/mux.sim.$seed.log 2>&1 || status=1
    grep "^FIGURE\|^MUX" $out/mux.sim.$seed.log || echo "no verdict"
    grep -q "^MUX PASS" $out/mux.sim.$seed.log || status=1
done

# Repeat in Verilator when asked, since its build takes several minutes
if [ -n "${VERILATOR:-}" ]; then
    echo "mux: Verilator build"
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module mux_phase_tb \
        -f tests/mux/mux.f -Mdir $out/obj -o mux > $out/build.log 2>&1 || { tail -20 $out/build.log; exit 1; }
    for seed in $seeds; do
        echo "mux: Verilator, seed $seed"
        $out/obj/mux +test=mux +seed=$seed > $out/mux.verilator.$seed.log 2>&1 || status=1
        grep "^FIGURE\|^MUX" $out/mux.verilator.$seed.log || echo "no verdict"
        grep -q "^MUX PASS" $out/mux.verilator.$seed.log || status=1
    done
fi

if [ $status -eq 0 ]; then
    echo "mux: PASS"
else
    echo "mux: FAIL"
fi
exit $status
