# Final database and reports

source [file join [file dirname [info script]] openroad_setup.tcl]
load_design $build_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "finish: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Fill the rows
# Only filler cells go in after routing, because a decap cell's metal can break spacing to the wires.
# Every flavour needs its own fillers, since the placer keeps each row segment to one implant.
set fillers {}
foreach name $fill_cells {
  if {[string match FILLER* $name]} {
    foreach tag $vt_tags {
      lappend fillers [regsub {_L$} $name _$tag]
    }
  }
}
filler_placement $fillers
check_placement -verbose
progress "rows filled with $fillers"

# Connect the supplies of the new cells
# The spare cells are connected already, and global_connect names each dont_touch cell that it skips.
suppress_message ODB 383
global_connect

# Write the final views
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

# Extract parasitics
# The kit has one set of extraction rules, so both corners read the same SPEF.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
progress "extracted 6_final.spef"

# Report timing at SS and FF
set report [open $report_dir/final.rpt w]
puts $report "Final timing of [file tail $build_dir], extracted parasitics"
foreach corner {ss ff} {
  set scene [sta::find_scene $corner]
  set line [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $corner \
    [expr {1e12 * min(0, [sta::worst_slack_scene $scene max])}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
    [expr {1e12 * [sta::worst_slack_scene $scene min]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  progress $line
  puts $report $line
}
close $report
foreach corner {ss ff} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -fields {slew capacitance fanout} \
    > $report_dir/final_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $report_dir/final_hold_$corner.rpt
  report_clock_latency -scenes $corner > $report_dir/final_latency_$corner.rpt
  report_clock_skew -scenes $corner > $report_dir/final_skew_$corner.rpt
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/final_drv.rpt
tee -quiet -append -file $report_dir/final.rpt {report_design_area}
report_cell_usage -file $report_dir/final_cells.rpt
progress [exec head -3 $report_dir/final.rpt | tail -2]

# Draw the layout
# The picture is drawn off screen, with the supply mesh hidden so that the routing shows.
set ::env(QT_QPA_PLATFORM) offscreen
set view {}
lappend view {gui::set_display_controls "Nets/Power" visible false}
lappend view {gui::set_display_controls "Nets/Ground" visible false}
lappend view {gui::set_display_controls "Misc/Scale bar" visible true}
lappend view "save_image -width 1000 $report_dir/final.png"
gui::show [join $view "; "] false
progress "drew $report_dir/final.png"
