# Synthesis with register names kept

source [file join [file dirname [info script]] settings.tcl]
set design $::env(DESIGN)
set build $root/build/$design
source $root/flow/$design/setup.tcl
file mkdir $build
yosys -import
package require json

# Read the design description
set handle [open $::env(DESIGN_JSON)]
set description [json::json2dict [read $handle]]
close $handle
set top [dict get $description top]
set sources {}
foreach path [dict get $description files] {
  lappend sources [file join $root $path]
}
set includes {}
if {[dict exists $description inc] && [dict get $description inc] ne "null"} {
  foreach path [dict get $description inc] {
    lappend includes -I [file join $root $path]
  }
}

# Unpack the slow corner for ABC, which reads no gzip
set slow_libs {}
file mkdir $build/lib
foreach lib [corner_libs slow] {
  set name [file rootname [file tail $lib]]
  if {[file extension $lib] eq ".gz"} {
    exec gzip -dc $lib > $build/lib/$name
    lappend slow_libs $build/lib/$name
  } else {
    lappend slow_libs $lib
  }
}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells, macros and RTL
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -lib $lib
}
# Keep the switched region a module of its own until every cell is mapped
# Flat mapping would merge its logic with the always-on logic round it and give its gates names without the instance, so the fence would miss them.
# The frontend keeps every module, and synthesis flattens all but the region.
read_slang -j $threads --keep-hierarchy --top $top {*}$includes {*}$sources
hierarchy -check -top $top
chformal -remove
setattr -mod -set keep_hierarchy 1 ${region_module}*

# Map to generic gates
# Registers take the names of the signals that they drive, so that the fence, the SDC and path reports can find them by module.
# State registers keep their RTL encoding. Recoded as a state machine, the injection buffer's landing_vc gained a fourth bit with no RTL partner, and sign-off's RTL comparison failed round it (run top-route-2).
synth -top $top -flatten -noabc -nofsm
yosys rename -wire
opt_clean -purge

# Gate clocks of wide enables in the switched region
# Groups under eight flops keep their enable mux, because an ICG and its tree branch cost more than the muxes. The always-on logic keeps its muxes too: the tree balances the region's gated branches only, and a gate on the register port's 32 read data flops, driven unbuffered, put them at 706 to 728 ps in the routed top against 560 ps for every other sink (run rel-13).
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 8 ${region_module}*

# Map flops
set seq_lib [lsearch -inline -glob $slow_libs *SEQ_RVT*]
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# Map logic for delay
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_R"
puts $handle "set_load $abc_load_ff"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc -D $abc_delay_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants and buffer feedthroughs
setundef -zero
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_R A Y
opt_clean -purge

# Flatten the region into the top
# Its cells get public names first, so that flattening prefixes every one of them with the instance name.
yosys rename -enumerate -pattern _%_ ${region_module}*/*
setattr -mod -unset keep_hierarchy ${region_module}*
flatten
opt_clean -purge

# Report and write
check -assert
foreach lib $macro_libs {
  lappend liberty_args -liberty $lib
}
tee -o $build/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
