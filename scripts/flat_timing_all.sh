#!/usr/bin/env bash
# Flat timing in every corner and mode
# Usage: scripts/flat_timing_all.sh LEVEL [LOG_DIR]. CORNERS and MODES narrow the sessions, and NETLIST_* and SPEF_* pass through to each one.
set -uo pipefail
cd "$(dirname "$0")/.."
level=${1:-router_top}
logs=${2:-build/flat_timing}
mkdir -p "$logs"
if [ "$level" = router_top ]; then
    blocks="hop_port_ns hop_port_ew router_top"
    modes=${MODES:-func func_off shift}
else
    blocks=$level
    modes=${MODES:-func shift}
fi
corners=${CORNERS:-slow fast typical}

# Write a netlist from each final database that has none
# The partitions' last stage writes no netlist. Supply pins are left out, since the register files' Liberty has none.
failed=0
for block in $blocks; do
    variable=NETLIST_$block
    if [ -n "${!variable:-}" ] || [ -f "build/$block/final.v" ]; then
        continue
    fi
    mkdir -p "$logs/netlist"
    netlist=$logs/netlist/$block.v
    echo "check: netlist of $block from build/$block/final.odb, log $logs/netlist/$block.log"
    printf 'read_db build/%s/final.odb\nwrite_verilog %s\nexit\n' "$block" "$netlist" \
        | openroad -no_init -threads 1 > "$logs/netlist/$block.log" 2>&1
    if [ $? -ne 0 ] || [ ! -s "$netlist" ]; then
        echo "FAIL flat timing $level: no netlist of $block"
        exit 1
    fi
    export "$variable=$netlist"
done

# Run one session a corner and mode
for corner in $corners; do
    for mode in $modes; do
        log=$logs/${level}_${mode}_${corner}.log
        echo "check: flat timing $level $mode $corner, log $log"
        start=$SECONDS
        LEVEL=$level CORNER=$corner MODE=$mode WORK=$logs timeout 1800 sta -no_init -threads 4 -exit scripts/flat_timing.tcl > "$log" 2>&1
        status=$?
        verdict=$(grep -E '^(PASS|FAIL) ' "$log" | tail -n 1)
        if [ "$status" -ne 0 ] || [ -z "$verdict" ] || [[ $verdict != PASS* ]]; then
            failed=$((failed + 1))
        fi
        echo "${verdict:-FAIL flat timing $level $mode $corner: no verdict, exit $status} ($((SECONDS - start)) s)"
    done
done

if [ "$failed" -ne 0 ]; then
    echo "FAIL flat timing $level: $failed of the corner and mode sessions failed"
    exit 1
fi
echo "PASS flat timing $level: corners $corners, modes $modes"
