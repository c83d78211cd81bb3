#!/usr/bin/env bash
# Activity of the func_off workload on the final top netlist

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FAIL activity_func_off: $*"
  exit 1
}

# Check the tools and inputs
for tool in openroad yosys verilator jq timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set, so the kit's Liberty cannot be found"
odb=${ODB:-build/router_top/final.odb}
out=${OUT:-build/activity_func_off}
test_args=${TEST:-+test=workload_off}
[[ -f $odb ]] || fail "no database at $odb"
mkdir -p "$out"
rm -f "$out/activity.tcl" "$out/window.vcd"
start=$SECONDS
echo "check: $odb, bench run $test_args"

# Write the netlist and the kit cell models
env ODB="$odb" NETLIST="$out/netlist.v" openroad -exit -no_init scripts/scan_flush_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -5 "$out/netlist.log"; fail "openroad could not write the netlist, see $out/netlist.log"; }
grep "^check:" "$out/netlist.log"
CELLS_OUT=$out/kit_cells.v yosys -q -c scripts/xcheck_cells.tcl > "$out/cells.log" 2>&1 \
  || fail "yosys could not write the kit cell models, see $out/cells.log"

# Write the window dump around the bench
# Verilator ignores $dumpoff, so the run that dumps stops at the end of the window.
cat > "$out/activity_tb.sv" << 'EOF'
// Window dump of the router bench

module activity_tb;
  router_tb bench ();
  real from_ns;
  real to_ns;
  string file;
  initial begin
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)
        && $value$plusargs("dump_file=%s", file)) begin
      #(from_ns);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("activity: dumped %0.0f to %0.0f ns", from_ns, to_ns);
      $finish;
    end
  end
endmodule
EOF

# Trace the top's own nets and cell pins, and the partitions' pins
cat > "$out/trace.vlt" << 'EOF'
`verilator_config
tracing_off -scope "activity_tb.*"
tracing_on -scope "activity_tb.bench.dut.*"
tracing_off -scope "activity_tb.bench.dut.u_hop_*.u_port.*"
EOF

# Build the bench on the netlist
# The hop port partitions run from their RTL, which sign-off holds equivalent to their netlists, and the register files
# from their models. Only the top's own cells need the netlist's activity, since the partitions' power comes from their
# own runs.
rtl_files=(rtl/common/*.sv rtl/hop_port/*.sv rtl/macros/*.sv)
bench_files=$(jq -r '.bench.files[] | select(startswith("tb/"))' designs/router_top.json | tr '\n' ' ')
period_ns=$(jq -r '.clocks[] | select(.port == "clk") | .period_ns' designs/router_top.json)
[[ -n $bench_files && -n $period_ns ]] || fail "no bench files or clk period in designs/router_top.json"
timeout 3600 verilator --binary --timing --trace --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --top-module activity_tb --Mdir "$out/obj" -o bench -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$out/trace.vlt" "${rtl_files[@]}" "$out/kit_cells.v" tb/xcheck/kit_clock_gates.v "$out/netlist.v" $bench_files "$out/activity_tb.sv" \
  > "$out/build.log" 2>&1 \
  || { grep -m10 "%Error" "$out/build.log"; fail "verilator could not build the bench, see $out/build.log"; }
echo "check: built in $((SECONDS - start)) s"

# Run the workload whole and judge it
# shellcheck disable=SC2086
timeout 600 "$out/obj/bench" $test_args +period_ns="$period_ns" > "$out/run.log" 2>&1
status=$?
grep -E "^FIGURE|BENCH|workload_off: .* (flits per|expected)" "$out/run.log"
((status == 0)) || fail "the netlist run stopped with status $status, see $out/run.log"
grep -q "BENCH FAIL" "$out/run.log" && fail "the workload fails on the netlist, see $out/run.log"
[[ $(tail -n 20 "$out/run.log" | grep -c "^BENCH PASS") == 1 ]] || fail "the netlist run gave no BENCH PASS, see $out/run.log"
from_ns=$(awk '$1 == "FIGURE" && $2 == "power_window_start_ns" {print $3}' "$out/run.log")
to_ns=$(awk '$1 == "FIGURE" && $2 == "power_window_end_ns" {print $3}' "$out/run.log")
[[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ ]] && ((to_ns > from_ns)) \
  || fail "the run printed no power window, see $out/run.log"
echo "check: power window $from_ns to $to_ns ns"

# Run it again and dump the window
# shellcheck disable=SC2086
timeout 600 "$out/obj/bench" $test_args +period_ns="$period_ns" +dump_from_ns="$from_ns" +dump_to_ns="$to_ns" \
  +dump_file="$out/window.vcd" > "$out/dump.log" 2>&1
status=$?
((status == 0)) || fail "the dump run stopped with status $status, see $out/dump.log"
grep -q "BENCH FAIL" "$out/dump.log" && fail "the dump run failed, see $out/dump.log"
grep "^activity:" "$out/dump.log" || fail "the dump run did not reach the end of the window, see $out/dump.log"
[[ -s $out/window.vcd ]] || fail "no dump written at $out/window.vcd"
echo "check: $(du -h "$out/window.vcd" | cut -f1) of dump"

# Annotate the netlist's pins
env DESIGN=router_top THREADS=4 ODB="$odb" VCD="$out/window.vcd" SCOPE=activity_tb/bench/dut ACTIVITY="$out/activity.tcl" \
  openroad -exit -no_init scripts/activity_func_off.tcl > "$out/annotate.log" 2>&1
status=$?
grep "^check:" "$out/annotate.log"
((status == 0)) || { tail -3 "$out/annotate.log"; fail "the annotation failed, see $out/annotate.log"; }
[[ -s $out/activity.tcl ]] || fail "no activity file written"
echo "PASS activity_func_off: $(wc -l < "$out/activity.tcl") pins in $out/activity.tcl, window $from_ns to $to_ns ns, $((SECONDS - start)) s"
