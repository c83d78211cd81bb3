#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
failures=()

# Run one named step and count it
step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "=== $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAILED in $((SECONDS - start)) s, last lines:"
        tail -n 30 "build/ci/$name.log"
    fi
}

# Check that a signoff run ended with an accepted verdict
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out" || return 1
}

mkdir -p build/ci
for tool in signoff yosys openroad verilator jq sha256sum; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; exit 1; }
done

# Register file views that sign-off reads
step regfile-views make regfile-views

# Function checks at every level
for level in hop_port_ns hop_port_ew router_top; do
    step "function-$level" signoff_step "build/ci/signoff-$level" "signoff/$level.toml" --only "${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}"
done

# Fault bench of router_top at six VCs
step fault-bench env VCS=6 THREADS="$threads" scripts/fault_bench.sh

# Flow through global placement of the main partition
step flow-hop_port_ns make THREADS="$threads" ci-flow

# Early constraint checks at every level
step early-hop_port_ns make THREADS="$threads" early-hop_port_ns
step early-hop_port_ew make THREADS="$threads" early-hop_port_ew
step early-router_top make THREADS="$threads" early-router_top

# Floorplan and scan targets of the placed partition
step floorplan-hop_port_ns make THREADS="$threads" check-floorplan-hop_port_ns

echo "failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
