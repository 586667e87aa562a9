# Hand-off views

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/kit.tcl

set build_dir $repo_dir/build/lsu
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set view $::env(VIEW)
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
suppress_message STA 1212

set start_time [clock seconds]
proc progress {message} {
  global start_time
  puts [format "handoff: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Read one corner
# A session holds a single corner, because with several loaded a timing model can take the slow
# corner's delays for the fast one.
set corner [expr {$view eq "liberty" ? $::env(CORNER) : "ss"}]
define_corners $corner
foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
  read_liberty -corner $corner $lib
}
set database $build_dir/6_final.odb
if {![file exists $database]} {
  error "handoff: $database does not exist"
}
read_db $database
set block [ord::get_db_block]
set top [$block getName]
progress "read $database at $corner"

# Abstract, netlist, constraints and parasitics
if {$view eq "abstract"} {
  # Clear the views of an earlier run
  # The abstract is written first, so the timing models that follow are never removed here.
  foreach file [glob -nocomplain -directory $handoff_dir *] {
    file delete -force $file
  }

  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  progress "wrote $top.lef"

  # Leave the physical-only cells out of the netlist
  set physical {}
  foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
      if {[regexp {^(FILLER|DECAP|TAPCELL)} [$cell getName]]} {
        lappend physical [$cell getName]
      }
    }
  }
  write_verilog -remove_cells $physical $handoff_dir/$top.v
  progress "wrote $top.v without [llength $physical] physical-only cell types"

  # Write each mode's constraints with the tree's latencies resolved
  # The constraints count port budgets from the tree's mean arrival, which the written file holds as
  # numbers, so that it stands without the procedures of the sign-off command.
  source $rc_script
  set_wire_rc -clock -layer M5
  read_spef -corner $corner $build_dir/6_final.spef
  foreach mode {func shift} {
    set ::clock_tree_built 1
    read_sdc $repo_dir/constraints/$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp -digits 4 $handoff_dir/${top}_$mode.sdc
    progress "wrote ${top}_$mode.sdc"
  }

  file copy -force $build_dir/6_final.spef $handoff_dir/$top.spef
  file copy -force $build_dir/6_final.gds $handoff_dir/$top.gds
  progress "copied $top.spef and $top.gds"
}

# Timing model of one corner
if {$view eq "liberty"} {
  source $rc_script
  set_wire_rc -clock -layer M5
  read_spef -corner $corner $build_dir/6_final.spef

  # Read the functional constraints without their input drivers
  # The model's arcs start at the block's pins. A driving cell on the inputs would add its delay to
  # every arc, and the chip's timing adds its own driver again.
  set text [read [set channel [open $repo_dir/constraints/func.sdc]]]
  close $channel
  set model_text [regsub -all -line {^set_driving_cell .*$} $text {}]
  if {$model_text eq $text} {
    error "handoff: constraints/func.sdc has no set_driving_cell line to leave out"
  }
  set model_sdc $handoff_dir/model_$corner.sdc
  set channel [open $model_sdc w]
  puts -nonewline $channel $model_text
  close $channel
  set ::clock_tree_built 1
  read_sdc $model_sdc
  set_propagated_clock [all_clocks]
  file delete $model_sdc

  write_timing_model -scene $corner -library_name ${top}_$corner -cell_name $top $handoff_dir/${top}_$corner.lib
  progress "wrote ${top}_$corner.lib"
}
