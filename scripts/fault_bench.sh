#!/usr/bin/env bash
# Fault bench at other VC counts
# Sign-off runs the extra bench of router_top at the plan's NUM_VCS only, because its mutants check reads the RTL without the bench's defines. This script builds the same bench, with the same files and runs, at each NUM_VCS in VCS and passes only if every run ends in BENCH PASS.
# RTL=DIR builds another tree's design files with this tree's bench (a released tree, to see a test fail there).
set -uo pipefail
cd "$(dirname "$0")/.."

vcs_list=${VCS:-6}
rtl_root=${RTL:-.}
out=${OUT:-build/fault_bench}
threads=${THREADS:-4}
period=0.941

for tool in verilator python3 yosys; do
    command -v "$tool" > /dev/null || { echo "FAIL fault bench: missing tool $tool"; exit 1; }
done

# Read the design files and the extra bench from the sign-off configuration
config=$(python3 - "$rtl_root" <<'EOF'
import json, sys, tomllib
root = sys.argv[1]
design = json.load(open(f"{root}/designs/router_top.json"))
config = tomllib.load(open("signoff/router_top.toml", "rb"))
benches = [b for b in config.get("extra_bench", []) if b["top"] == "router_fault_tb"]
if len(benches) != 1:
    sys.exit("no single extra bench router_fault_tb in signoff/router_top.toml")
bench = benches[0]
print(bench["top"])
print(" ".join(f"{root}/{name}" for name in design["files"]))
print(" ".join(bench["files"]))
for run in bench["plusargs"]:
    print(run)
EOF
) || { echo "FAIL fault bench: cannot read the bench from signoff/router_top.toml"; exit 1; }
top=$(sed -n 1p <<< "$config")
design_files=$(sed -n 2p <<< "$config")
bench_files=$(sed -n 3p <<< "$config")
mapfile -t runs < <(sed -n '4,$p' <<< "$config")
[ "${#runs[@]}" -gt 0 ] || { echo "FAIL fault bench: no runs listed"; exit 1; }

# Write the kit cell models that the RTL instantiates
mkdir -p "$out"
[ -n "${FLOW_HOME:-}" ] || { echo "FAIL fault bench: FLOW_HOME is not set, so the kit's Liberty cannot be found"; exit 1; }
if ! CELLS_OUT="$out/kit_cells.v" yosys -q -c scripts/xcheck_cells.tcl > "$out/cells.log" 2>&1; then
    echo "FAIL fault bench: yosys could not write the kit cell models, see $out/cells.log"
    exit 1
fi
cell_files="$out/kit_cells.v tb/xcheck/kit_clock_gates.v"

failed=0
passed=0
for vcs in $vcs_list; do
    build="$out/vcs$vcs"
    rm -rf "$build"
    mkdir -p "$build"

    # Build the bench at this VC count
    echo "fault bench: building $top at NUM_VCS = $vcs"
    # shellcheck disable=SC2086
    if ! verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
            +define+ROUTER_NUM_VCS="$vcs" --top-module "$top" --Mdir "$build/obj" -o sim \
            $cell_files $design_files $bench_files > "$build/build.log" 2>&1; then
        tail -n 20 "$build/build.log"
        echo "FAIL fault bench: build at NUM_VCS = $vcs"
        exit 1
    fi

    # Run each test and read its last line
    for run in "${runs[@]}"; do
        name=$(tr -d '+' <<< "$run" | tr ' ' ',')
        log="$build/$name.log"
        # shellcheck disable=SC2086
        timeout 120 "$build/obj/sim" $run +period_ns=$period > "$log" 2>&1
        rc=$?
        # Skip Verilator's closing report, which follows the bench's last line
        last=$(grep -v -E '^\s*$|^- ' "$log" | tail -n 1)
        if [ "$rc" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
            passed=$((passed + 1))
            echo "fault bench: NUM_VCS = $vcs $name passed"
        else
            failed=$((failed + 1))
            echo "fault bench: NUM_VCS = $vcs $name FAILED (exit $rc), log $log:"
            grep -E 'BENCH FAIL|%Error|Assertion|error' "$log" | head -n 5
        fi
    done
done

if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
    echo "FAIL fault bench: $failed of $((passed + failed)) runs failed at NUM_VCS $vcs_list"
    exit 1
fi
echo "PASS fault bench: $passed runs at NUM_VCS $vcs_list"
