#!/usr/bin/env bash
# Stage output hashes
# Prints the sha256 of every stage output of every level, in flow order, so that two builds can be compared stage by stage. A missing output is printed as missing and fails the script.
set -uo pipefail
cd "$(dirname "$0")/.."
partition_stages="synth.v floorplan.odb pdn.odb global_place.odb place.odb scan.odb cts.odb route.odb eco.odb eco2.odb eco3.odb final.odb final.gds"
top_stages="synth.v floorplan.odb pdn.odb global_place.odb place.odb scan.odb cts.odb repair.odb route.odb eco.odb eco2.odb eco3.odb final.odb final.gds"
missing=0
for level in hop_port_ns hop_port_ew router_top; do
    stages=$partition_stages
    [ "$level" = router_top ] && stages=$top_stages
    for stage in $stages; do
        file=build/$level/$stage
        if [ -f "$file" ]; then
            printf '%-28s %s\n' "$level/$stage" "$(sha256sum < "$file" | cut -d ' ' -f 1)"
        else
            printf '%-28s missing\n' "$level/$stage"
            missing=$((missing + 1))
        fi
    done
done
[ "$missing" -eq 0 ]
