# Placement

source [file join [file dirname [info script]] openroad_setup.tcl]
load_design $build_dir/2_floorplan.odb

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set failures {}

# Read the constraints and keep the tool's messages
# An SDC query that matches nothing is only a warning in the timer, so the messages are searched for it.
tee -variable sdc_messages [list read_sdc $func_sdc]
set unmatched [regexp -all -inline -line {^.*STA-\d+\].*(?:not found|no valid objects).*$} $sdc_messages]
if {[llength $unmatched] > 0} {
  error "place: $func_sdc has queries that match nothing:\n[join $unmatched \n]"
}

# Check for unconstrained endpoints
proc unconstrained_endpoints {report} {
  check_setup -verbose > $report
  set handle [open $report r]
  set text [read $handle]
  close $handle
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    return $count
  }
  return 0
}
set count [unconstrained_endpoints $report_dir/place_setup.rpt]
if {$count > 0} {
  error "place: $count unconstrained endpoints, see place_setup.rpt"
}

# Check the macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid != 0 || [$box yMin] % $grid != 0)} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$inst getId] < [$other getId] && [$box xMax] > [$other_box xMin] && [$other_box xMax] > [$box xMin] &&
        [$box yMax] > [$other_box yMin] && [$other_box yMax] > [$box yMin]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}
if {[llength $failures] > 0} {
  error "place: illegal macros: [join $failures {; }]"
}

# Choose the placement density
# The target sits 10 points above the cells' share of the free rows, counting the placer's padding of
# one site on each side and the half of each channel that its blockage keeps free.
set padding 1
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set width [expr {[microns [$master getWidth]] + 2 * $padding * $site_width}]
    set cell_area [expr {$cell_area + $width * [microns [$master getHeight]]}]
  }
}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {[microns [$box dx]] * [microns [$box dy]]}]
  foreach blockage [$block getBlockages] {
    set region [$blockage getBBox]
    if {[$box xMin] >= [$region xMin] && [$box xMax] <= [$region xMax] &&
        [$box yMin] >= [$region yMin] && [$box yMax] <= [$region yMax]} {
      set area [expr {$area * [$blockage getMaxDensity] / 100.0}]
    }
  }
  set row_area [expr {$row_area + $area}]
}
set density [expr {min(0.80, $cell_area / $row_area + 0.10)}]
puts [format "place: padded cells %.0f um2 in %.0f um2 of free rows (%.1f%%), target density %.2f" \
  $cell_area $row_area [expr {100.0 * $cell_area / $row_area}] $density]

# Place globally
# Routability mode is off, because the rows are little more than half full and it doubles the run time.
puts "place: global placement"
global_placement -density $density -timing_driven -pad_left $padding -pad_right $padding

# Stitch the scan chains in placement order
puts "place: scan stitch"
source $flow_dir/scan_stitch.tcl

# Add spare gates beside each pipe's rotator
# They are created after global placement, so that the placer does not move them off, with their inputs
# tied low and dont_touch set, for a later metal-only change in the align stage.
set spare_masters {NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 XOR2x1 XOR2x1 AO21x1 OAI21x1 TIEHIx1}
foreach pipe {0 1} {
  set pattern u_pipe${pipe}.u_align.*
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "place: no placed instance matches $pattern for the spare gates"
  }
  set location [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]

  set tie [odb::dbInst_create $block [[ord::get_db] findMaster TIELOx1_ASAP7_75t_L] spare_pipe${pipe}_tie]
  set tie_net [odb::dbNet_create $block spare_pipe${pipe}_low]
  [$tie findITerm L] connect $tie_net
  set spares [list $tie]
  set index 0
  foreach name $spare_masters {
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster ${name}_ASAP7_75t_L] \
      spare_pipe${pipe}_[incr index]_[string tolower $name]]
    foreach iterm [$spare getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend spares $spare
  }
  foreach spare $spares {
    $spare setLocation {*}$location
    $spare setPlacementStatus PLACED
    [$spare findITerm VDD] connect [$block findNet VDD]
    [$spare findITerm VSS] connect [$block findNet VSS]
    $spare setDoNotTouch true
  }
  $tie_net setDoNotTouch true
  puts [format "place: %d spare cells for pipe %d at (%.1f, %.1f) um, beside %d rotator instances" \
    [llength $spares] $pipe [microns [lindex $location 0]] [microns [lindex $location 1]] $count]
}

# Repair slew, capacitance and fanout
# The functional constraints hold scan_en and test_mode by case analysis, and the resizer leaves such
# nets alone, so they are released for the repair. Otherwise scan_en would drive every scan flop unbuffered.
puts "place: repair"
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
# Every port gets its own buffer, so that the block's edge timing does not hang on the logic behind it.
# The clock ports feed the tree's root buffers instead.
buffer_ports -buffer_cell BUFx4_ASAP7_75t_L
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Legalize
puts "place: detailed placement"
detailed_placement
optimize_mirroring
detailed_placement

# Connect the supplies of new cells
# The spare cells are connected already, and global_connect names each dont_touch cell that it skips.
suppress_message ODB 383
global_connect

# Report timing at SS
puts "place: reports"
estimate_parasitics -placement
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} \
  > $report_dir/place_checks.rpt
report_checks -path_delay min -scenes ss -group_path_count 5 >> $report_dir/place_checks.rpt
report_tns > $report_dir/place_slack.rpt
report_wns >> $report_dir/place_slack.rpt
report_worst_slack -max >> $report_dir/place_slack.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/place_drv.rpt
report_design_area > $report_dir/place_area.rpt
puts [exec cat $report_dir/place_slack.rpt]

# Check the constraints again, with the scan chains and new cells in place
set count [unconstrained_endpoints $report_dir/place_setup.rpt]
if {$count > 0} {
  lappend failures "$count unconstrained endpoints, see place_setup.rpt"
}

# Check the placement
if {[catch {tee -file $report_dir/place_legality.rpt [list check_placement -verbose]}]} {
  lappend failures "check_placement found illegal cells, see place_legality.rpt"
}

# Check the supply connections
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -error_file $report_dir/place_grid_$net_name.rpt} message]} {
    lappend failures "power grid $net_name: $message"
  }
}

# Report the channel density
# The cells in each channel are measured against the channel's rows, which must leave room for the
# hold buffers of the macro inputs.
set report [open $report_dir/place_channels.rpt w]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set used 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
    set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set used [expr {$used + [microns [$cell getDX]] * [microns [$cell getDY]]}]
    }
  }
  set free 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x1 [expr {max([$row_box xMin], [$box xMin])}]
    set x2 [expr {min([$row_box xMax], [$box xMax])}]
    if {$x2 > $x1 && [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      set free [expr {$free + [microns [expr {$x2 - $x1}]] * [microns [$row_box dy]]}]
    }
  }
  set line [format "place: channel at (%.1f, %.1f) to (%.1f, %.1f) um, cells %.0f um2 in %.0f um2 of rows, %.0f%%" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] $used $free \
    [expr {$free > 0 ? 100.0 * $used / $free : 0}]]
  puts $line
  puts $report $line
}
close $report

# Report the utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [format "place: %d instances, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [llength [$block getInsts]] $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary
set report [open $report_dir/place_area.rpt a]
puts $report $summary
close $report

# Estimate the static drop
# Each macro draws its figure from the sign-off limits plus 2.4 mW of its own clock power, and the
# cells draw the timer's power at a toggle rate of 0.2. The estimate is reported and not judged here.
set_power_activity -global -activity 0.2
set_power_activity -input -activity 0.2
set macro_power {fakeram7_128x64 5.4e-3 fakeregfile_64x64 4.9e-3}
foreach inst $macros {
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power [[$inst getMaster] getName]]
}
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
file delete -force $report_dir/place_ir.rpt
foreach net_name {VDD VSS} {
  tee -append -file $report_dir/place_ir.rpt [list analyze_power_grid -net $net_name -corner ss]
}

# Write the database, also when a check failed
if {[llength $failures] > 0} {
  file delete -force $build_dir/3_place.odb
  write_db $build_dir/3_place_failed.odb
} else {
  write_db $build_dir/3_place.odb
}

# Draw the layout
# The viewer runs without a display, so Qt is given its offscreen platform.
# The supply mesh is hidden, so that the macros and cells show.
set ::env(QT_QPA_PLATFORM) offscreen
set view {}
lappend view {gui::set_display_controls "Nets/Power" visible false}
lappend view {gui::set_display_controls "Nets/Ground" visible false}
lappend view {gui::set_display_controls "Misc/Scale bar" visible true}
lappend view "save_image -width 1000 $report_dir/place.png"
gui::show [join $view "; "] false

# Stop on any failure
foreach failure $failures {
  puts "place: FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "place: all checks passed"
