# Static IR drop on VDD with the VDD_SW region off

set check_name "IR drop with the region off"
source [file join [file dirname [info script]] ir_setup.tcl]

# Read the database
read_design [setting ODB $build/place.odb]
set vdd [$block findNet VDD]
set switched [$block findNet VDD_SW]
if {$vdd eq "NULL" || $switched eq "NULL"} {
  stop "no VDD or VDD_SW net"
}

# Wire parasitics
read_parasitics

# Functional mode, by default with the region off
set mode [setting MODE func_off]
read_workload $mode

# Region cells draw nothing
# Every fenced cell and region macro must hang on VDD_SW, so that VDD carries none of its current.
set region [$block findRegion $region_name]
set fence_group [lindex [$region getGroups] 0]
set on_switched 0
set on_vdd 0
foreach inst [$block getInsts] {
  set member [expr {[$inst getGroup] eq $fence_group || [regexp "^${region_scope}\[./\]" [$inst getName]]}]
  if {!$member} {
    continue
  }
  set iterm [$inst findITerm VDD]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm vdd]
  }
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  if {[$iterm getNet] eq $switched} {
    incr on_switched
  } else {
    incr on_vdd
    if {$on_vdd <= 10} {
      fail "region cell [$inst getName] draws from [[$iterm getNet] getName]"
    }
  }
}
puts "check: $on_switched region cells on VDD_SW, $on_vdd on another supply"

# Partition power
set partition_mw 0.0
foreach {instance info} $partitions {
  set name [lindex $info 0]
  set watts [lindex [partition_power $name "$instance ($name)"] 0]
  set_pdnsim_inst_power -inst $instance -power $watts -corner $corner
  set partition_mw [expr {$partition_mw + 1000 * $watts}]
}

# Feed points
# The VDD bumps feed the grid at their points on the M9 straps.
set bumps [setting BUMPS $build/bump_sources.toml]
if {![file exists $bumps]} {
  stop "no feed points at $bumps"
}
set work [setting WORK $root/build/ir_region_off]
file mkdir $work
write_feeds $bumps VDD 0.2 $supply

# Solve the grid
set_pdnsim_net_voltage -net VDD -voltage $supply
if {[catch {analyze_power_grid -net VDD -corner $corner -vsrc $work/VDD.vsrc -voltage_file $work/VDD.voltage.csv} message]} {
  stop "the grid solve failed: $message"
}

# Worst drop at the cells
set lowest $supply
set lowest_at ""
set terminals 0
foreach {instance x y voltage} [read_voltages $work/VDD.voltage.csv] {
  incr terminals
  if {$voltage < $lowest} {
    set lowest $voltage
    set lowest_at "$instance at ($x, $y)"
  }
}
if {$terminals == 0} {
  stop "no cell voltages in $work/VDD.voltage.csv"
}

# Judge the drop
# The grid is linear and every cell is a fixed current, so the drop at 1.25 times power is 1.25 times the drop found here.
set drop_pct [expr {100.0 * ($supply - $lowest) / $supply}]
set scaled_pct [expr {$power_scale * $drop_pct}]
set stacked_pct [expr {$scaled_pct + $power_scale * $partition_share_pct}]
puts [format "check: worst VDD drop %.2f mV (%.2f%%) at %s over %d cell terminals" \
  [expr {1000 * ($supply - $lowest)}] $drop_pct $lowest_at $terminals]
puts [format "check: top share %.2f%% at the workload's power, limit %.1f%%" $drop_pct $top_share_pct]
puts [format "check: at %.2f times power the top drops %.2f%%, with the partitions' share %.2f%%, limit %.1f%%" \
  $power_scale $scaled_pct $stacked_pct $total_limit_pct]
if {$drop_pct > $top_share_pct} {
  fail [format "top drop %.2f%% is above its share of %.1f%%" $drop_pct $top_share_pct]
}
if {$stacked_pct > $total_limit_pct} {
  fail [format "drop with the partitions' share %.2f%% at %.2f times power is above %.1f%%" $stacked_pct $power_scale $total_limit_pct]
}

# Verdict
finish [format "VDD %.2f%% at the workload, %.2f%% at %.2f times power with the partitions' share, %.1f mW in the partitions" \
  $drop_pct $stacked_pct $power_scale $partition_mw]
