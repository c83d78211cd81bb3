#!/usr/bin/env bash
# Full sign-off of every level
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/signoff_logs

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s"
    fi
    grep -E '^(SIGNOFF|PASS|FAIL) ' "build/signoff_logs/$name.log" | tail -n 3
}

# Rebuild every level to GDS, partitions first
step build-partitions make THREADS="$threads" route
step build-router_top make THREADS="$threads" final-router_top
step handoff make THREADS="$threads" handoff

# The sign-off command at every level
for level in hop_port_ns hop_port_ew router_top; do
    step "signoff-$level" signoff run -j "$threads" "signoff/$level.toml" --out "build/signoff/$level"
done

# The project's own checks
for level in hop_port_ns hop_port_ew router_top; do
    step "layout-$level" env DESIGN="$level" ODB="build/$level/final.odb" openroad -exit -no_init scripts/check_layout.tcl
done
step clamps env DESIGN=router_top ODB=build/router_top/final.odb openroad -exit -no_init scripts/check_clamps.tcl
for level in hop_port_ns hop_port_ew; do
    step "upf-$level" env THREADS="$threads" DESIGN="$level" ODB="build/$level/final.odb" UPF=flow/upf/hop_port.upf \
        openroad -exit -no_init scripts/check_upf.tcl
done
step upf-router_top env THREADS="$threads" DESIGN=router_top ODB=build/router_top/final.odb UPF=flow/upf/router_top.upf \
    openroad -exit -no_init scripts/check_upf.tcl
step flat-timing scripts/flat_timing_all.sh router_top build/flat_timing
step activity-func-off env ODB=build/router_top/final.odb OUT=build/activity_func_off scripts/activity_func_off.sh
step ir-region-off env DESIGN=router_top ODB=build/router_top/final.odb SPEF=build/router_top/final.spef \
    ACTIVITY=build/activity_func_off/activity.tcl openroad -exit -no_init scripts/ir_region_off.tcl
step activity-func env ODB=build/router_top/final.odb OUT=build/activity_func TEST=+test=workload scripts/activity_func_off.sh
step ir-spread env DESIGN=router_top ODB=build/router_top/final.odb SPEF=build/router_top/final.spef MODE=func \
    ACTIVITY=build/activity_func/activity.tcl openroad -exit -no_init scripts/ir_spread.tcl
for level in hop_port_ns hop_port_ew router_top; do
    step "scan-inputs-$level" env DESIGN="$level" ODB="build/$level/final.odb" openroad -exit -no_init scripts/check_scan_inputs.tcl
done
for level in hop_port_ns hop_port_ew router_top; do
    step "scan-flush-$level" scripts/scan_flush.sh "$level"
done
step xcheck-reset scripts/xcheck_reset.sh
step xcheck-isolation scripts/xcheck_isolation.sh
step xcheck-isolation-netlist scripts/xcheck_isolation.sh --netlist

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
