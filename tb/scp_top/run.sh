#!/bin/bash
# Top bench runs in the four-state simulator
set -euo pipefail
cd "$(dirname "$0")/../.."
out=build/scp_top_bench
mkdir -p $out
status=0

# Take the runs from the design description, so that this list never drifts from the sign-off one
design=${DESIGN:-designs/scp_top.json}
mapfile -t runs < <(python3 -c 'import json, sys; [print(r) for r in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")

for args in "${runs[@]}"; do
    name=$(echo "$args" | sed 's/^+//; s/ +/,/g')
    echo "scp_top_tb $args"
    rc=0
    tools/simulate tb/scp_top/scp_top_tb.f scp_top_tb 1 $args +period_ns=0.7407 > $out/$name.log 2>&1 || rc=$?
    grep "^FIGURE" $out/$name.log || true
    tail -1 $out/$name.log
    [ $rc -eq 0 ] && [ "$(tail -1 $out/$name.log)" = "BENCH PASS" ] || status=1
done

if [ $status -eq 0 ]; then
    echo "scp_top_tb: PASS"
else
    echo "scp_top_tb: FAIL"
fi
exit $status
