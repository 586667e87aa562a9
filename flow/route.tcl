# Routing

source [file join [file dirname [info script]] openroad_setup.tcl]
load_design $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "route: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

proc corner_slack {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc report_slack {label} {
  global report_dir
  set report [open $report_dir/route.rpt a]
  foreach corner {ss ff} {
    set line [format "%s: %s setup slack %.1f ps, TNS %.1f ps, hold slack %.1f ps" $label $corner \
      [corner_slack $corner max] [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]}] \
      [corner_slack $corner min]]
    progress $line
    puts $report $line
  }
  close $report
}

# Global route signals on M2 to M7
# Only the leaf clock nets share the signal layers. The trunk, the group buffers' nets and the upper
# levels of each leaf tree route on M6 and M7, where the resistance is lowest below the supply mesh.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set report [open $report_dir/route.rpt w]
puts $report "Routing of [file tail $build_dir]"
close $report
tee -file $report_dir/route_global.log [list global_route -congestion_iterations 50 \
  -congestion_report_file $report_dir/route_congestion.rpt -verbose]
progress "global route done"

# Repair on global-route parasitics
# Each repair is followed by a legalization, and the nets that it moves are routed again. The margins
# cover what detailed routing adds to the global-route estimate. On the first routed layout of the
# current floorplan, the long scan-enable nets to the clock gates came out 6% over the 320 ps slew
# limit after extraction, the worst setup path (err_ready to the replay queue, long wires) lost 18 ps
# from +4.6 ps, and the SRAM write-enable hold kept 1.5 ps of its 10 ps margin. Slew is therefore
# repaired to 15% below the limit, setup to 25 ps and hold to 15 ps. The functional constraints hold
# scan_en and test_mode by case analysis, and the resizer leaves such nets alone, so they are released
# for the design repair, as in placement: with the margin alone, the scan-enable nets came out up to
# 15% over the slew limit.
estimate_parasitics -global_routing
report_slack "after global route"

# Split the nets of over 64 loads
# Their slew after extraction follows the order in which the detailed router chains the loads on M2
# and M3, which the global-route estimate cannot see. One 84-load net over 30 x 20 um had 164 ps at
# global route, and 266 ps in one routing and 423 ps in another after extraction, against the limit
# of 320 ps. The limit applies to this repair only, and the sign-off constraints set none.
set_max_fanout 64 [current_design]
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design -slew_margin 15
# The fanout repair leaves a small buffer on each part of a split net without checking that
# buffer's own slew (one pass left 347 BUFx2 with up to 510 ps), so a second pass repairs them.
repair_design -slew_margin 15
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin 25 -repair_tns 100 -max_utilization 75
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_utilization 75
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_timing.rpt
estimate_parasitics -global_routing
report_slack "after repair"
check_placement -verbose

# Check the antenna rules
# The ASAP7 technology file has no antenna rules and the kit no diode cell, so nothing is repaired.
check_antennas -report_file $report_dir/route_antenna_global.rpt

# Judge the layout before detailed routing
# Detailed routing takes most of the run, so it starts only with the global routes free of overflow
# and setup and hold within 20 ps of closure at both corners.
set overflow [regexp -all -inline {Total\s+\d+\s+\d+\s+[0-9.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} [exec cat $report_dir/route_global.log]]
set failures {}
if {[llength $overflow] > 0 && [lindex $overflow end] != 0} {
  lappend failures "global route overflow [lindex $overflow end]"
}
foreach corner {ss ff} {
  foreach side {max min} {
    if {[corner_slack $corner $side] < -20.0} {
      lappend failures [format "%s %s slack %.1f ps" $corner $side [corner_slack $corner $side]]
    }
  }
}
if {[llength $failures] > 0} {
  foreach failure $failures {
    progress "FAIL $failure"
  }
  write_db $build_dir/5_route_failed.odb
  exit 1
}
write_db $build_dir/5_1_global_route.odb

# Route in detail
detailed_route -output_drc $report_dir/route_drc.rpt -output_maze $report_dir/route_maze.log \
  -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $report_dir/route_antenna.rpt

# Count the remaining violations
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/route_drc.rpt]]]
}
set report [open $report_dir/route.rpt a]
puts $report "detailed route: $violations violations"
close $report
progress "detailed route: $violations violations"
if {![design_is_routed]} {
  progress "FAIL some nets are not routed"
  write_db $build_dir/5_route_failed.odb
  exit 1
}

write_db $build_dir/5_route.odb
progress "wrote 5_route.odb"
