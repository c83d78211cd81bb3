#!/usr/bin/env bash
# Full sign-off of every level
# The steps run in three phases, each starting only when what it reads is built:
#   1. both partitions to GDS side by side, with the top's synthesis;
#   2. the top from its floorplan to GDS, beside the partitions' first sign-off, hand-off views and own checks;
#   3. the hand-off manifest, then the recorded sign-off of each level in turn, the partitions first, beside the top's own checks.
# The top's sign-off judges its partitions only through their own runs under build/signoff (its levels check), so the partitions' recorded runs come first.
# The sign-off command's --record rewrites runs/signoff.csv, a committed file, so every recorded run comes after the manifest, which then names the commit with a clean tree. The partitions' first sign-off in phase 2 records nothing and shows a failing partition hours before the top is built. Each recorded run starts once the one before it has recorded, since two runs would write the file at once.
# Every step keeps its thread count fixed, so that a run repeats exactly. Each step's log is build/signoff_logs/NAME.log and its exit status build/signoff_logs/NAME.rc.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
logs=build/signoff_logs
rm -rf "$logs"
mkdir -p "$logs"

# Run one named step, recording its exit status
step() {
    local name=$1
    shift
    echo "=== $name: started $(date -u +%H:%M:%S): $*"
    local start=$SECONDS
    "$@" > "$logs/$name.log" 2>&1
    local rc=$?
    echo "$rc" > "$logs/$name.rc"
    if [ "$rc" -eq 0 ]; then
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        echo "=== $name: FAILED (exit $rc) in $((SECONDS - start)) s"
    fi
    grep -E '^(SIGNOFF|PASS|FAIL) ' "$logs/$name.log" | tail -n 3
    return "$rc"
}

# The sign-off command at one level; it records its figures in runs/signoff.csv, so no two run at once
signoff_level() {
    local level=$1 sign_threads=$2
    step "signoff-$level" signoff run -j "$sign_threads" "signoff/$level.toml" --out "build/signoff/$level" --record
}

# The sign-off command at one level, recording nothing
presign_level() {
    local level=$1 sign_threads=$2
    step "presign-$level" signoff run -j "$sign_threads" "signoff/$level.toml" --out "build/signoff_presign/$level"
}

# The project's own checks of one level that read only its final database
level_checks() {
    local level=$1
    step "layout-$level" env DESIGN="$level" ODB="build/$level/final.odb" openroad -exit -no_init scripts/check_layout.tcl
    step "scan-inputs-$level" env DESIGN="$level" ODB="build/$level/final.odb" openroad -exit -no_init scripts/check_scan_inputs.tcl
}

partition_checks() {
    local level=$1
    level_checks "$level"
    step "upf-$level" env THREADS=1 DESIGN="$level" ODB="build/$level/final.odb" UPF=flow/upf/hop_port.upf \
        openroad -exit -no_init scripts/check_upf.tcl
    step "scan-flush-$level" scripts/scan_flush.sh "$level"
    step "handoff-$level" make THREADS=1 "handoff-$level"
}

# Phase 1: partitions and the top's synthesis
step regfile-views make regfile-views
step build-partitions make -j 3 THREADS="$threads" route synth-router_top

# Phase 2: the top, beside the partitions' checks
if [ "$(cat "$logs/build-partitions.rc")" -eq 0 ]; then
    step build-router_top make THREADS="$threads" final-router_top &
    top_pid=$!
    {
        presign_level hop_port_ns 4
        presign_level hop_port_ew 4
    } &
    sign_pid=$!
    partition_checks hop_port_ns &
    ns_pid=$!
    partition_checks hop_port_ew &
    ew_pid=$!
    wait "$top_pid" "$sign_pid" "$ns_pid" "$ew_pid"
else
    echo "=== the partitions did not build: the top and its checks are not run"
fi

# Record the sha256 of every stage output, for a stage-by-stage comparison with another build
step stage-hashes scripts/stage_hashes.sh

# Phase 3: the hand-off manifest, the sign-off of each level, and the top's own checks
if [ -f "$logs/build-router_top.rc" ] && [ "$(cat "$logs/build-router_top.rc")" -eq 0 ]; then
    {
        step handoff make THREADS=1 handoff
        signoff_level hop_port_ns "$threads"
        signoff_level hop_port_ew "$threads"
        signoff_level router_top "$threads"
    } &
    pids=($!)
    level_checks router_top &
    pids+=($!)
    {
        step clamps env DESIGN=router_top ODB=build/router_top/final.odb openroad -exit -no_init scripts/check_clamps.tcl
        step upf-router_top env THREADS=1 DESIGN=router_top ODB=build/router_top/final.odb UPF=flow/upf/router_top.upf \
            openroad -exit -no_init scripts/check_upf.tcl
    } &
    pids+=($!)
    step flat-timing scripts/flat_timing_all.sh router_top build/flat_timing &
    pids+=($!)
    # The IR steps read each partition's power table from its first sign-off, since its recorded run comes later
    {
        step activity-func-off env ODB=build/router_top/final.odb OUT=build/activity_func_off scripts/activity_func_off.sh
        step ir-region-off env THREADS=2 DESIGN=router_top ODB=build/router_top/final.odb SPEF=build/router_top/final.spef \
            SOURCE=build/signoff_presign ACTIVITY=build/activity_func_off/activity.tcl openroad -exit -no_init scripts/ir_region_off.tcl
        step activity-func env ODB=build/router_top/final.odb OUT=build/activity_func TEST=+test=workload scripts/activity_func_off.sh
        step ir-spread env THREADS=2 DESIGN=router_top ODB=build/router_top/final.odb SPEF=build/router_top/final.spef MODE=func \
            SOURCE=build/signoff_presign ACTIVITY=build/activity_func/activity.tcl openroad -exit -no_init scripts/ir_spread.tcl
        step ir-spread-off env THREADS=2 DESIGN=router_top ODB=build/router_top/final.odb SPEF=build/router_top/final.spef MODE=func_off \
            SOURCE=build/signoff_presign WORK=build/ir_spread_off ACTIVITY=build/activity_func_off/activity.tcl openroad -exit -no_init scripts/ir_spread.tcl
    } &
    pids+=($!)
    step scan-flush-router_top scripts/scan_flush.sh router_top &
    pids+=($!)
    {
        step xcheck-reset scripts/xcheck_reset.sh
        step xcheck-isolation scripts/xcheck_isolation.sh
        step xcheck-isolation-netlist scripts/xcheck_isolation.sh --netlist
        step fault-bench env VCS=6 THREADS=2 scripts/fault_bench.sh
    } &
    pids+=($!)
    wait "${pids[@]}"
else
    echo "=== the top did not build: its sign-off and checks are not run"
fi

# Tally: every step that was expected and did not pass is a failure, a step never started included
expected=(regfile-views build-partitions build-router_top stage-hashes presign-hop_port_ns presign-hop_port_ew
    signoff-hop_port_ns layout-hop_port_ns scan-inputs-hop_port_ns upf-hop_port_ns scan-flush-hop_port_ns handoff-hop_port_ns
    signoff-hop_port_ew layout-hop_port_ew scan-inputs-hop_port_ew upf-hop_port_ew scan-flush-hop_port_ew handoff-hop_port_ew
    signoff-router_top layout-router_top scan-inputs-router_top clamps upf-router_top handoff flat-timing
    activity-func-off ir-region-off activity-func ir-spread ir-spread-off scan-flush-router_top xcheck-reset xcheck-isolation xcheck-isolation-netlist fault-bench)
passed=0
failures=()
for name in "${expected[@]}"; do
    if [ -f "$logs/$name.rc" ] && [ "$(cat "$logs/$name.rc")" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failures+=("$name")
    fi
done
echo "failed steps: ${failures[*]:-none}"
echo "${passed} passed, ${#failures[@]} failed"
[ "${#failures[@]}" -eq 0 ]
