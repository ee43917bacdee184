#!/bin/bash
# Top-level unit benches in the simulator and in Verilator
set -euo pipefail
cd "$(dirname "$0")/../../.."
out=build/unit_top
mkdir -p $out
seeds=${SEEDS:-"1 2 3"}
status=0

for bench in plane_slice:tb top_wiring:tb_top; do
    name=${bench%%:*}
    top=${bench##*:}
    list=tests/unit/top/$name.f

    for seed in $seeds; do
        echo "$name: simulator, seed $seed"
        rc=0
        tools/simulate $list $top $seed > $out/$name.sim.$seed.log 2>&1 || rc=$?
        tail -1 $out/$name.sim.$seed.log
        [ $rc -eq 0 ] && grep -q "^PASS" $out/$name.sim.$seed.log || status=1
    done

    echo "$name: Verilator build"
    verilator --binary --timing -j 4 --top-module $top -f $list -Mdir $out/$name.obj -o $name > $out/$name.build.log 2>&1 || { tail -20 $out/$name.build.log; exit 1; }
    for seed in $seeds; do
        echo "$name: Verilator, seed $seed"
        rc=0
        $out/$name.obj/$name +verilator+seed+$seed > $out/$name.verilator.$seed.log 2>&1 || rc=$?
        grep "^PASS\|^FAIL" $out/$name.verilator.$seed.log || echo "no verdict"
        [ $rc -eq 0 ] && grep -q "^PASS" $out/$name.verilator.$seed.log || status=1
    done
done

if [ $status -eq 0 ]; then echo "top unit benches: PASS"; else echo "top unit benches: FAIL"; fi
exit $status
