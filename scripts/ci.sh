#!/bin/bash
# Continuous integration steps
# Every step runs, even after a failure, so that one run shows every miss.
# A failed step is a listed miss only when each miss that it names stands in
# signoff/pending under its own key, no worse than the row's figure.
# The bench runs and the early sign-off runs read only sources and saved
# layouts, so they run beside the layout flow; make itself runs one step
# at a time, since two makes would race on the stage keys.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
log=build/ci
rm -f "$log"/*.result
keys=()


# step(key, description, command...)
step() {
    local key=$1
    local text=$2
    shift 2
    local start=$SECONDS
    echo "ci: $text"
    if "$@" > "$log/$key.log" 2>&1; then
        echo "ci: PASS $text ($((SECONDS - start)) s)"
        echo PASS > "$log/$key.result"
    elif python3 scripts/listed_misses.py "$log/$key.log" > "$log/$key.listed" 2>&1; then
        echo "ci: MISS $text, each miss listed in signoff/pending ($((SECONDS - start)) s)"
        sed 's/^/    /' "$log/$key.listed"
        echo MISS > "$log/$key.result"
    else
        echo "ci: FAIL $text ($((SECONDS - start)) s); last lines of $log/$key.log:"
        tail -20 "$log/$key.log" | sed 's/^/    /'
        sed 's/^/    /' "$log/$key.listed"
        echo FAIL > "$log/$key.result"
    fi
}

# signoff_step(key, description, signoff arguments...)
# The verdict must be PASS, PARTIAL or OPEN; OPEN means every miss is listed.
signoff_step() {
    local key=$1
    local text=$2
    shift 2
    step "$key" "$text" bash -c 'signoff run "$@"; status=$?; [ $status -eq 0 ]' _ "$@"
}

# slack_step(key, report, description)
# Every path group of a placed report has setup slack of zero or more.
slack_step() {
    step "$1" "$3" python3 scripts/check_slack.py "$2"
}

# Expect a result from each of these steps
keys=(model floorplan_check_test port_bench top_bench
    port_flow port_equivalence port_placed_equivalence port_floorplan port_placed_slack port_early
    port_route port_router port_routed_slack port_routed_equivalence port_views port_scan reset
    top_flow top_equivalence top_floorplan top_placed_slack top_early
    top_route top_router top_routed_slack top_routed_equivalence top_scan flat_timing clocks crossing_bounds slvt)

step model "reference model tests" python3 tests/model/test_scp_model.py
step floorplan_check_test "floorplan check on made-up layouts" python3 tests/floorplan/test_check_floorplan.py

# Run the benches beside the flow
(
    signoff_step port_bench "partition: lock, design, bench, coverage and mutants" signoff/scp_port.toml \
        --only lock,design,bench,coverage,mutants --out build/signoff-ci/port -j 6
    signoff_step top_bench "top: lock, design, bench and coverage" signoff/scp_top.toml \
        --only lock,design,bench,coverage --out build/signoff-ci/top -j 6
) &
benches=$!

step port_flow "partition: synthesis, floorplan, scan, placement" make scp_port-report
step port_equivalence "partition: synthesized netlist equal to the RTL" make scp_port-equivalence
step port_placed_equivalence "partition: placed netlist equal to the RTL" make scp_port-equivalence-placed
step port_floorplan "partition: floorplan and scan targets" python3 scripts/check_floorplan.py --level port \
    --def build/scp_port/scp_port_placed.def --config flow/scp_port/config.mk --scan
slack_step port_placed_slack build/scp_port/reports/placed.txt "partition: placed setup slack at SS"

# Judge the placed partition beside its routing
signoff_step port_early "partition: early sign-off on the placed layout" signoff/scp_port.toml \
    --early build/scp_port/scp_port_placed.def --out build/signoff-ci/port-early -j 4 &
port_early=$!

step port_route "partition: clock tree, routing and the routed report" make scp_port-routed-report
step port_router "partition: no overflow and no router DRC violation" python3 scripts/check_route.py \
    build/scp_port/orfs/logs/asap7/scp_port/base
slack_step port_routed_slack build/scp_port/reports/routed.txt "partition: routed setup slack at SS"
step port_routed_equivalence "partition: routed netlist equal to the RTL" make scp_port-equivalence-routed
step port_views "partition: abstract and timing views for the top" make scp_port-views
step port_scan "partition: scan shift through every chain" make check-scan-port
step reset "both levels: four-state reset simulation" make check-reset
wait $port_early

step top_flow "top: synthesis, floorplan, placement" make scp_top-report
step top_equivalence "top: synthesized netlist equal to the RTL" make scp_top-equivalence
step top_floorplan "top: floorplan targets" python3 scripts/check_floorplan.py --level top \
    --def build/scp_top/scp_top_placed.def --config flow/scp_top/config.mk --lef build/scp_port/views/scp_port.lef
slack_step top_placed_slack build/scp_top/reports/placed.txt "top: placed setup slack at SS"

# Judge the placed top beside its routing
signoff_step top_early "top: early sign-off on the placed layout" signoff/scp_top.toml \
    --early build/scp_top/scp_top_placed.def --out build/signoff-ci/top-early -j 4 &
top_early=$!

step top_route "top: clock tree, routing, ECO and the routed report" make scp_top-routed-report
step top_router "top: no overflow and no router DRC violation" python3 scripts/check_route.py \
    build/scp_top/orfs/logs/asap7/scp_top/base
slack_step top_routed_slack build/scp_top/reports/routed.txt "top: routed setup slack at SS"
step top_routed_equivalence "top: routed netlist equal to the RTL" make scp_top-equivalence-routed
step top_scan "top: scan shift through every chain" make check-scan-top
step flat_timing "both levels: flat timing in every mode at SS and FF" make check-flat-timing
step clocks "both levels: flat clock insertion and skew" make check-clocks
step crossing_bounds "both levels: crossings bounded by the shorter period" make check-crossing-bounds
step slvt "both levels: SLVT share" make check-slvt

echo "ci: waiting for the benches and the early sign-off of the top"
wait $top_early
wait $benches

# Count the results; a step without one failed to report
passed=0
failed=0
listed=0
failures=()
for key in "${keys[@]}"; do
    result=$(cat "$log/$key.result" 2>/dev/null || echo NONE)
    case $result in
        PASS) passed=$((passed + 1)) ;;
        MISS) listed=$((listed + 1)) ;;
        *) failed=$((failed + 1)); failures+=("$key") ;;
    esac
done
echo "ci: listed misses: $listed"
[ $failed -gt 0 ] && echo "ci: failed: ${failures[*]}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
