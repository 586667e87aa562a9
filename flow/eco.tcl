# Extension parity ECO

source [file join [file dirname [info script]] openroad_setup.tcl]
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "eco: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Choose the start database
# The ECO belongs on the signed-off database. Until that exists, the newest earlier stage stands in,
# and the log says so.
set frozen_dir $repo_dir/build/lsu
if {[info exists ::env(FROZEN_DIR)]} {
  set frozen_dir [file normalize $::env(FROZEN_DIR)]
}
set start_db ""
if {[info exists ::env(ECO_START)]} {
  set start_db [file normalize $::env(ECO_START)]
} else {
  foreach stage {6_final 5_route 4_cts 3_place} {
    if {[file exists $frozen_dir/$stage.odb]} {
      set start_db $frozen_dir/$stage.odb
      break
    }
  }
}
if {$start_db eq ""} {
  error "eco: no database of the frozen design in $frozen_dir"
}
progress "start database $start_db"
if {[file tail $start_db] ne "6_final.odb"} {
  progress "note: this is not the signed-off 6_final.odb, so the result is for development only"
}
load_design $start_db
set block [ord::get_db_block]

# Find what the start database holds
set routed_nets 0
set guided_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
  if {[llength [$net getGuides]] > 0} {
    incr guided_nets
  }
}
if {$routed_nets > 0} {
  set routing detailed
} elseif {$guided_nets > 0} {
  set routing global
} else {
  set routing none
}

# The clock tree is built from the clock tree stage on, which the file name gives.
set clock_tree [expr {![string match 3_* [file tail $start_db]]}]
progress "routing: $routing ($routed_nets nets with wires, $guided_nets with guides), clock tree: [expr {$clock_tree ? {built} : {none}}]"

# Read the constraints
if {$clock_tree} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$clock_tree} {
  set_propagated_clock [all_clocks]
}

# Find the parasitics of the start database
# The extractor drops the detailed router's patches from the database, after which the router
# finds about 1.5 million violations in the wires that it should keep. Ahead of the routing round
# the slack therefore comes from the SPEF that was extracted with the start database.
set start_spef [file rootname $start_db].spef
if {$routing eq "detailed" && ![file exists $start_spef]} {
  error "eco: $start_spef, the parasitics of the start database, does not exist"
}
set rerouted 0

# Estimate parasitics as the database allows
proc estimate {} {
  global routing platform_dir rerouted start_spef
  switch $routing {
    detailed {
      # The extracted parasitics go through a SPEF read for each corner, as in the finish stage: taken
      # straight from the extractor, on the routed layout, they read setup 112 ps better at SS and hold
      # 31 to 50 ps worse than through the SPEF, whose figures match the finish stage's.
      global build_dir
      set spef $start_spef
      if {$rerouted} {
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        set spef $build_dir/eco_estimate.spef
        write_spef $spef
      }
      foreach corner {ss ff} {
        read_spef -corner $corner $spef
      }
    }
    global {
      estimate_parasitics -global_routing
    }
    default {
      estimate_parasitics -placement
    }
  }
}

# Read the registers whose next state differs
# The list comes from the comparison of the frozen and the patched synthesized netlists. This ECO
# covers the result parity bits alone, so anything else in the list stops it.
set registers_file $build_dir/reports/changed_registers.tsv
if {[info exists ::env(ECO_REGISTERS)]} {
  set registers_file [file normalize $::env(ECO_REGISTERS)]
}
set handle [open $registers_file r]
set changed {}
foreach line [split [string trim [read $handle]] \n] {
  lassign [split $line \t] kind name
  if {$kind eq "register" && [regexp {^u_pipe([01])\.u_align\.result_parity\[([1-7])\]_reg$} $name -> pipe byte]} {
    lappend changed [list $pipe $byte $name]
  } elseif {$line ne ""} {
    error "eco: $kind $name differs in the patched netlist, and this ECO does not cover it"
  }
}
close $handle
if {[llength $changed] == 0} {
  error "eco: $registers_file lists no register, so there is nothing to change"
}
progress "[llength $changed] registers differ: [join [lmap item $changed {lindex $item 2}] {, }]"

# Extension term of each result byte
# Byte b is an extension byte when b > c5_size. The size flip-flops drive QN, so the term is built from
# q[k] = ~c5_size[k]: for byte 4 it is q[2], for byte 5 q[2] | q[1] & q[0], and so on. The new D input
# is the old one ORed with the term, which gives 1 on every extension byte and the old value elsewhere.
set extension_cells {
  1 {AO31x2_ASAP7_75t_L B {A1 2 A2 1 A3 0}}
  2 {AO21x1_ASAP7_75t_L B {A1 2 A2 1}}
  3 {AO221x1_ASAP7_75t_L C {A1 2 A2 1 B1 2 B2 0}}
  4 {OR2x2_ASAP7_75t_L B {A 2}}
  5 {AO211x2_ASAP7_75t_L C {A1 1 A2 0 B 2}}
  6 {OR3x1_ASAP7_75t_L C {A 2 B 1}}
  7 {OR4x1_ASAP7_75t_L D {A 2 B 1 C 0}}
}

# Find a register of the database by its netlist name
proc find_register {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: register $name is not in the database"
  }
  return $inst
}

# Report the slack at the changed registers
proc report_registers {label} {
  global changed report_dir
  estimate
  set report [open $report_dir/eco_slack.rpt a]
  foreach item $changed {
    set pin [sta::find_pin "[[find_register [lindex $item 2]] getName]/D"]
    set line [format "%s: %s D setup slack %.1f ps, hold slack %.1f ps" $label [lindex $item 2] \
      [get_property $pin slack_max] [get_property $pin slack_min]]
    puts $report $line
  }
  foreach pipe [lsort -unique [lmap item $changed {lindex $item 0}]] {
    foreach bit {0 1 2} {
      set name u_pipe${pipe}.u_align.c5_size\[$bit\]_reg
      set pin [sta::find_pin "[[find_register $name] getName]/QN"]
      puts $report [format "%s: %s QN setup slack %.1f ps, hold slack %.1f ps, slew %.1f ps" $label $name \
        [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    }
  }
  foreach corner {ss ff} {
    set scene [sta::find_scene $corner]
    set line [format "%s: %s worst setup slack %.1f ps, TNS %.1f ps, worst hold slack %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] \
      [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    puts $report $line
    progress $line
  }
  close $report
  tee -quiet -append -file $report_dir/eco_drv.rpt [list report_check_types -max_slew -max_capacitance -max_fanout -violators]
}
file delete -force $report_dir/eco_slack.rpt $report_dir/eco_drv.rpt
report_registers before

# Take out the fillers
# Their masters are kept, so that the rows are filled again with the same cells of each flavour.
set fillers 0
set filler_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    incr fillers
    if {[$master getName] ni $filler_masters} {
      lappend filler_masters [$master getName]
    }
  }
}
if {$fillers > 0} {
  remove_fillers
  progress "removed $fillers filler cells ([join [lsort $filler_masters] {, }])"
}

# Start the incremental routing round
if {$routing ne "none"} {
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
}

# Record where every cell stands
set frozen_cells {}
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Buffer the size bits of each changed pipe
# The result registers sit about 120 um from the size flip-flops, and an SDFHx1 output that drives
# that wire to seven more loads breaks the slew limit. A buffer beside each flip-flop drives it instead.
set size_buffer_cell BUFx4_ASAP7_75t_L
set new_cells {}
set touched_nets {}
set size_nets {}
foreach pipe [lsort -unique [lmap item $changed {lindex $item 0}]] {
  foreach bit {0 1 2} {
    set register [find_register u_pipe${pipe}.u_align.c5_size\[$bit\]_reg]
    set output_net [[$register findITerm QN] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $size_buffer_cell] eco_pipe${pipe}_size_buffer_$bit]
    set buffered_net [odb::dbNet_create $block eco_pipe${pipe}_not_size_$bit]
    [$buffer findITerm A] connect $output_net
    [$buffer findITerm Y] connect $buffered_net
    $buffer setLocation {*}[$register getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_cells $buffer
    lappend touched_nets $output_net $buffered_net
    dict set size_nets $pipe $bit $buffered_net
    progress "added [$buffer getName] ($size_buffer_cell) after u_pipe${pipe}.u_align.c5_size\[$bit\]_reg"
  }
}

# Add one cell in front of each changed register
foreach item $changed {
  lassign $item pipe byte name
  lassign [dict get $extension_cells $byte] master_name data_pin size_pins
  set register [find_register $name]
  set d_pin [$register findITerm D]
  set old_net [$d_pin getNet]
  set master [[ord::get_db] findMaster $master_name]
  set cell [odb::dbInst_create $block $master eco_pipe${pipe}_parity_$byte]
  set new_net [odb::dbNet_create $block eco_pipe${pipe}_parity_next_$byte]
  $d_pin disconnect
  $d_pin connect $new_net
  [$cell findITerm Y] connect $new_net
  [$cell findITerm $data_pin] connect $old_net
  lappend touched_nets $old_net $new_net
  foreach {pin bit} $size_pins {
    [$cell findITerm $pin] connect [dict get $size_nets $pipe $bit]
  }
  $cell setLocation {*}[$register getLocation]
  $cell setPlacementStatus PLACED
  lappend new_cells $cell
  progress "added [$cell getName] ($master_name) in front of $name"
}

# Legalize the new cells alone
# Every other cell is locked during the legalization and gets its own status back after it.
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
foreach cell $new_cells {
  lassign [$cell getLocation] x y
  progress [format "placed %s at (%.3f, %.3f) um" [$cell getName] [microns $x] [microns $y]]
}

# Connect the supplies of the new cells
suppress_message ODB 383
global_connect

# Route the touched nets again
set failures {}
switch $routing {
  detailed {
    # Only the touched nets and the clock trunk lose their wires. The router keeps the others, apart
    # from a few neighbours that it moves to clear its own violations. It takes the kept wires of a
    # net with a non-default rule at the default width, and placed new wires too close to the wide
    # trunk on M6 and M7 (5 spacing violations at sign-off), so the trunk nets are routed again.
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
    progress "destroyed the wires of $destroyed touched and trunk nets"
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    progress "global route of [llength $touched_nets] touched nets done"
    detailed_route -output_drc $report_dir/eco_drc.rpt -drc_report_iter_step 5 -verbose 1
    set rerouted 1
    check_antennas -report_file $report_dir/eco_antenna.rpt
    set violations 0
    if {[file exists $report_dir/eco_drc.rpt]} {
      set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/eco_drc.rpt]]]
    }
    progress "detailed route done, $violations violations"
    if {$violations > 0} {
      lappend failures "detailed routing left $violations violations, see eco_drc.rpt"
    }
  }
  global {
    global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
    progress "global route of [llength $touched_nets] touched nets done; the start database has no detailed routing, so detailed routing is skipped"
  }
  default {
    progress "the start database is not routed, so the routing round is skipped"
  }
}

# Fill the rows again
if {$fillers > 0} {
  filler_placement $filler_masters
  global_connect
}

# Check that no frozen cell moved
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $frozen_cells $name]} {
    lassign [dict get $frozen_cells $name] location orient status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      lappend failures "$name moved"
    }
  }
}
dict for {name place} $frozen_cells {
  if {[$block findInst $name] eq "NULL"} {
    lappend failures "$name was removed"
  }
}
if {[catch {tee -file $report_dir/eco_legality.rpt [list check_placement -verbose]}]} {
  lappend failures "check_placement found illegal cells, see eco_legality.rpt"
}
if {$routing eq "detailed" && ![design_is_routed]} {
  lappend failures "some nets are not routed"
}

# Count the change
# Changed instances are the registers whose D input moved to a new cell.
set instances 0
set placed_cells 0
foreach inst [$block getInsts] {
  incr instances
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr placed_cells
  }
}
set added [llength $new_cells]
set rewired [llength $changed]
set summary [format "eco: %d instances added, %d changed, %d in all; %.3f%% of %d instances, %.3f%% of %d cells without fill and taps" \
  $added $rewired [expr {$added + $rewired}] [expr {100.0 * ($added + $rewired) / $instances}] $instances \
  [expr {100.0 * ($added + $rewired) / $placed_cells}] $placed_cells]
puts $summary
set report [open $report_dir/eco_count.rpt w]
puts $report "start $start_db"
puts $report "routing $routing"
puts $report $summary
foreach cell $new_cells {
  puts $report "added [$cell getName] [[$cell getMaster] getName]"
}
close $report

# Write the views
# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_verilog $build_dir/6_final.v
write_def $build_dir/6_final.def
progress "wrote 6_final.odb, 6_final.v and 6_final.def"

# List the views that the GDS stream merges
set views [open $build_dir/6_final.stream.json w]
puts $views "{"
puts $views "  \"top\": \"[$block getName]\","
puts $views "  \"def\": \"$build_dir/6_final.def\","
puts $views "  \"gds\": \"$build_dir/6_final.gds\","
puts $views "  \"layer_map\": \"$layer_map\","
puts $views "  \"lefs\": \[\"[join [concat [list $tech_lef] $cell_lefs $macro_lefs] {", "}]\"\],"
puts $views "  \"cell_gds\": \[\"[join $cell_gds {", "}]\"\],"
puts $views "  \"allow_empty\": \"^([join $macro_names |])$\""
puts $views "}"
close $views

# Stream the GDS
set stream_script $flow_dir/stream_gds.py
if {[file exists $stream_script]} {
  if {[catch {exec klayout -b -r $stream_script -rd build_dir=$build_dir > $report_dir/eco_stream.log 2>@1} message]} {
    lappend failures "the GDS stream failed, see eco_stream.log"
  } else {
    progress "wrote 6_final.gds"
  }
} else {
  progress "flow/stream_gds.py does not exist, so no GDS is written"
}

# Measure the slack after the change
report_registers after
if {$routing eq "detailed"} {
  write_spef $build_dir/6_final.spef
}
puts [exec cat $report_dir/eco_slack.rpt]

# Stop on any failure
# The database of a failed run is kept under another name, so that sign-off cannot pick it up.
foreach failure $failures {
  progress "FAIL $failure"
}
if {[llength $failures] > 0} {
  file rename -force $build_dir/6_final.odb $build_dir/6_final_failed.odb
  exit 1
}
progress "done"
