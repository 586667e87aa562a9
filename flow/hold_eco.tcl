# Hold repair on the routed, extracted database, functional mode and then shift

set shift_timing 1
source [file join [file dirname [info script]] openroad_setup.tcl]
set start_time [clock seconds]
set shift_sdc $repo_dir/constraints/shift.sdc

proc progress {message} {
  global start_time
  puts [format "hold_eco: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Hold margin, in ps
# The sign-off goal is 10 ps in every mode and corner, since chip-level timing of a flat top reads hold
# inside a block 4 to 6 ps worse than the block's own run. The buffers' own nets are estimated from placement until they
# are routed, and the router moves some neighbouring wires and the clock trunk, so the repair aims
# 8 ps higher.
set hold_margin 18

foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef $shift_sdc] {
  if {![file exists $file]} {
    puts "hold_eco: ERROR $file does not exist"
    exit 1
  }
}
load_design $build_dir/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

proc read_mode {mode} {
  global func_sdc shift_sdc
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set_propagated_clock [all_clocks]
}

proc slack_ps {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

# Report the slack of both modes, leaving the functional mode read
set report [open $report_dir/hold_eco.rpt w]
puts $report "Hold repair on the routed database of [file tail $build_dir], margin $hold_margin ps"
proc report_modes {label} {
  global report
  foreach mode {shift func} {
    read_mode $mode
    set line [format "%s: %s ss setup %.1f ps, ss hold %.1f ps, ff setup %.1f ps, ff hold %.1f ps" $label $mode \
      [slack_ps ss max] [slack_ps ss min] [slack_ps ff max] [slack_ps ff min]]
    puts $report $line
    progress $line
  }
  flush $report
}

# The extracted parasitics come from the finish stage's SPEF: extracting here would drop the detailed
# router's patches from the database before the routing round (see the ECO script).
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_modes before

# Take out the fillers
# Their masters are kept, so that the rows are filled again with the same cells of each flavour.
set filler_masters {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    if {[$master getName] ni $filler_masters} {
      lappend filler_masters [$master getName]
    }
  }
}
remove_fillers
progress "removed $fillers filler cells"

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Record every cell's place and master
set frozen_cells {}
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
    [[$inst getMaster] getName]]
}

# Repair hold, functional mode first
# Setup is checked in the mode that is read, so the functional repair keeps functional setup. The shift
# mode runs at 10 ns, and its repair adds delay only to paths that are short in both modes.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
foreach mode {func shift} {
  read_mode $mode
  repair_timing -hold -hold_margin $hold_margin -max_utilization 75
  progress "$mode: hold repaired"
}
set_dont_use $hold_cells
read_mode func

# Find the new and the resized cells and the nets that they touch
set new_cells {}
set resized_cells {}
set touched_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} {
    lappend new_cells $inst
  } elseif {[[$inst getMaster] getName] ne [lindex [dict get $frozen_cells $name] 3]} {
    lappend resized_cells $inst
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets $net
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
progress "[llength $new_cells] cells added, [llength $resized_cells] resized, [llength $touched_nets] nets touched"

# Legalize the new cells alone
foreach inst [$block getInsts] {
  if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name]} {
    $inst setPlacementStatus [lindex [dict get $frozen_cells $name] 2]
  }
}
suppress_message ODB 383
global_connect

# Route the touched nets and the clock trunk again
set failures {}
set reroute_nets $touched_nets
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    lappend reroute_nets $net
  }
}
set destroyed 0
foreach net [lsort -unique $reroute_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
# The repair has taken the wires off the nets that it changed, so count every net left without wires.
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
progress "destroyed the wires of $destroyed trunk and touched nets; $unrouted nets are to be routed"
global_route -end_incremental -congestion_report_file $report_dir/hold_eco_congestion.rpt
detailed_route -output_drc $report_dir/hold_eco_drc.rpt -drc_report_iter_step 5 -verbose 1
set violations 0
if {[file exists $report_dir/hold_eco_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/hold_eco_drc.rpt]]]
}
progress "detailed route done, $violations violations"
if {$violations > 0} {
  lappend failures "detailed routing left $violations violations, see hold_eco_drc.rpt"
}
if {![design_is_routed]} {
  lappend failures "some nets are not routed"
}

# Fill the rows again
filler_placement $filler_masters
global_connect

# Check that no existing cell moved or went
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name]} {
    lassign [dict get $frozen_cells $name] location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend failures "$name moved"
    }
  }
}
dict for {name place} $frozen_cells {
  if {[lindex $place 3] ni $filler_masters && [$block findInst $name] eq "NULL"} {
    lappend failures "$name was removed"
  }
}
if {[catch {tee -file $report_dir/hold_eco_legality.rpt [list check_placement -verbose]}]} {
  lappend failures "check_placement found illegal cells, see hold_eco_legality.rpt"
}

# Write the views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
progress "wrote 6_final.odb, 6_final.v and 6_final.def"

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
progress "extracted 6_final.spef"
puts $report "[llength $new_cells] cells added, [llength $resized_cells] resized, $unrouted nets routed again, $violations router violations"
foreach inst $new_cells {
  puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
foreach inst $resized_cells {
  puts $report "resized [$inst getName] [lindex [dict get $frozen_cells [$inst getName]] 3] [[$inst getMaster] getName]"
}
report_modes after
foreach mode {func shift} {
  read_mode $mode
  report_checks -path_delay min -scenes ff -group_path_count 5 > $report_dir/hold_eco_${mode}_ff.rpt
}
close $report

# Draw the layout again, as the finish stage does
set ::env(QT_QPA_PLATFORM) offscreen
set view {}
lappend view {gui::set_display_controls "Nets/Power" visible false}
lappend view {gui::set_display_controls "Nets/Ground" visible false}
lappend view {gui::set_display_controls "Misc/Scale bar" visible true}
lappend view "save_image -width 1000 $report_dir/final.png"
gui::show [join $view "; "] false
progress "drew $report_dir/final.png"

foreach failure $failures {
  progress "FAIL $failure"
}
if {[llength $failures] > 0} {
  file rename -force $build_dir/6_final.odb $build_dir/6_final_failed.odb
  exit 1
}
progress "done"
