#!/usr/bin/env bash
# Four-state run of through traffic with the local port isolated

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL xcheck_isolation: $*"
  exit 1
}

# Read the options
# OUT moves the scratch folder, which is build/xcheck for the RTL and build/xcheck_net for the routed netlists.
plusargs=()
netlist=0
variant=""
while (($#)); do
  case "$1" in
    --netlist)
      netlist=1
      ;;
    --open-clamp)
      plusargs+=("+open_clamp=1")
      variant=_open_clamp
      ;;
    --corrupt-record)
      plusargs+=("+corrupt_record")
      variant=_corrupt_record
      ;;
    --unseeded)
      plusargs+=("+unseeded")
      variant=_unseeded
      ;;
    *)
      echo "usage: scripts/xcheck_isolation.sh [--netlist] [--open-clamp | --corrupt-record | --unseeded]"
      fail "unknown option $1"
      ;;
  esac
  shift
done
[[ $variant == _unseeded ]] && ((!netlist)) && fail "--unseeded applies to the routed netlists only"
if ((netlist)); then
  form="routed netlists"
  out=${OUT:-build/xcheck_net}/isolation$variant
  tools="openroad yosys iverilog vvp timeout"
else
  form=RTL
  out=${OUT:-build/xcheck}/isolation$variant
  tools="yosys iverilog vvp jq python3 timeout"
fi
for tool in $tools; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
mkdir -p "$out"
start=$SECONDS
CELLS_OUT=$out/kit_cells.v yosys -q -c scripts/xcheck_cells.tcl > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the kit cell models, see $out/cells.log"

if ((netlist)); then
  # Write the routed netlists of the top and both partitions without physical cells
  # ODB may name another database of the top, and NS_ODB and EW_ODB those of the partitions. The partitions' databases must be the ones whose views the top was built on.
  top_odb=${ODB:-build/router_top/final.odb}
  pids=()
  for level in router_top hop_port_ns hop_port_ew; do
    case $level in
      router_top) odb=$top_odb ;;
      hop_port_ns) odb=${NS_ODB:-build/hop_port_ns/final.odb} ;;
      hop_port_ew) odb=${EW_ODB:-build/hop_port_ew/final.odb} ;;
    esac
    [[ -f $odb ]] || fail "no routed database $odb"
    echo "check: netlist of $level from $odb"
    env ODB="$odb" NETLIST="$out/$level.v" openroad -exit -no_init scripts/scan_flush_netlist.tcl > "$out/netlist_$level.log" 2>&1 &
    pids+=($!)
  done
  env ODB="$top_odb" FORCE_OUT="$out/region_outputs.svh" SEED_OUT="$out/seeded_flags.svh" openroad -exit -no_init \
    scripts/xcheck_region_nets.tcl > "$out/region_nets.log" 2>&1 \
    || { tail -3 "$out/region_nets.log"; fail "the nets leaving the region or the flags to seed could not be listed"; }
  grep "^check:" "$out/region_nets.log" | tail -2
  for pid in "${pids[@]}"; do
    wait "$pid" || fail "openroad could not write a netlist, see $out/netlist_*.log"
  done
  defines=(-DXCHECK_NETLIST)
  design_files=("$out/router_top.v" "$out/hop_port_ns.v" "$out/hop_port_ew.v" rtl/macros/fakeregfile_128x64.sv
    rtl/macros/fakeregfile_64x64.sv)
else
  # Convert the RTL, which Icarus cannot read as written
  rtl_files="$(jq -r '.files[]' designs/router_top.json | tr '\n' ' ') rtl/macros/fakeregfile_128x64.sv rtl/macros/fakeregfile_64x64.sv"
  RTL_FILES=$rtl_files RTL_OUT=$out/router_top.v yosys -q -c scripts/xcheck_convert.tcl > "$out/convert.log" 2>&1 \
    || { tail -5 "$out/convert.log"; fail "yosys could not convert the RTL, see $out/convert.log"; }
  grep "^check:" "$out/convert.log"

  # List the region's outputs from the converted netlist
  python3 scripts/xcheck_region_outputs.py "$out/router_top.v" u_local "$out/region_outputs.svh" \
    || fail "the outputs of u_local could not be listed"
  defines=()
  design_files=("$out/router_top.v")
fi

# Compile and run
iverilog -g2012 "${defines[@]}" -o "$out/isolation.vvp" -s xcheck_isolation_tb -I "$out" tb/xcheck/xcheck_isolation_tb.sv \
  tb/xcheck/xcheck_neighbour.sv "${design_files[@]}" "$out/kit_cells.v" tb/xcheck/kit_clock_gates.v \
  > "$out/compile.log" 2>&1 \
  || { grep -m10 -i error "$out/compile.log"; fail "iverilog could not compile the bench, see $out/compile.log"; }
echo "check: compiled in $((SECONDS - start)) s"

# Run with the port off after reset, then off after a power cycle through the register port
# Both runs go at once, which halves the time on the netlists. SEED changes the values given to the allocator flags without reset in the netlists.
limit=$((netlist ? 3600 : 1800))
((netlist)) && plusargs+=("+seed=${SEED:-1}")
pids=()
for mode in reset power_cycle; do
  echo "check: run with the port off after $mode"
  timeout $limit vvp -n "$out/isolation.vvp" "${plusargs[@]}" +$mode > "$out/isolation_$mode.log" 2>&1 &
  pids+=($!)
done
failures=0
total=0
for index in 0 1; do
  mode=$([[ $index == 0 ]] && echo reset || echo power_cycle)
  log=$out/isolation_$mode.log
  wait "${pids[$index]}"
  status=$?
  grep -E "^check:|^xcheck_isolation:" "$log" | sed "s/^check:/check: $mode:/"
  assertions=$(grep -c "^ERROR:" "$log")
  grep -m5 "^ERROR:" "$log"
  result=$(grep "^xcheck_isolation: flits" "$log")
  read -r _ _ flits _ errors <<< "${result:-x flits 0 errors 1}"
  if ((status != 0)); then
    echo "check: $mode: vvp stopped with status $status, see $log"
    failures=$((failures + 1))
  elif [[ -z $result ]]; then
    echo "check: $mode: the simulation gave no result line, see $log"
    failures=$((failures + 1))
  elif ((errors > 0 || assertions > 0 || flits == 0)); then
    echo "check: $mode: $errors errors, $assertions assertions of the RTL failed, $flits flits, see $log"
    failures=$((failures + 1))
  fi
  total=$((total + flits))
done

# Judge both runs
((failures == 0)) || fail "$failures of 2 runs on the $form failed"
echo "PASS xcheck_isolation: $form, $total through flits intact and in order, no always-on output unknown ($((SECONDS - start)) s)"
