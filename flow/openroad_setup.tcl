# OpenROAD session setup

set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]
source $flow_dir/kit.tcl

# Set paths
set build_dir $repo_dir/build/lsu
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir [file normalize $::env(BUILD_DIR)]
}
set report_dir $build_dir/reports
file mkdir $report_dir
set func_sdc $repo_dir/constraints/func.sdc
if {[info exists ::env(FUNC_SDC)]} {
  set func_sdc [file normalize $::env(FUNC_SDC)]
}

# Limit threads
set threads 4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# Clock-gate arcs for the shift mode
# The kit's ICG cells put a condition, (ENA) + (!ENA * SE), on the arc from the falling CLK to GCLK.
# With test_mode held at 1 in the shift mode, OpenSTA then passes no clock edge through the gates and
# leaves every register behind them untimed, while the sign-off timing times them: on the 0387edb
# layout the flow saw a worst shift hold of 14.0 ps at FF and the sign-off run 8.2 ps, on gated
# registers. A stage that times the shift mode sets shift_timing before it sources this file, and
# then reads a run-time copy of each sequential library without that condition, written to the build
# folder. With test_mode held at 0 the condition reduces to ENA, which is never constant, so the
# functional timing is the same with either copy.
proc sequential_lib_for_shift {path} {
  global build_dir
  set copy $build_dir/lib/[file tail $path]
  file mkdir [file dirname $copy]
  set in [open $path]
  set text [read $in]
  close $in
  set pattern {(timing_type : combinational_fall;\n\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  set count [regsub -all $pattern $text {\1} text]
  if {$count != 10} {
    error "sequential_lib_for_shift: $count clock-gate arcs found in $path, 10 expected"
  }
  set out [open $copy w]
  puts -nonewline $out $text
  close $out
  return $copy
}

# Read Liberty by corner
# The kit's cell libraries give timing groups on output pins, which the reader warns about on every cell.
# The SRAM macros have only a typical view, so that one file serves both corners.
suppress_message STA 1212
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [concat [cell_libs [string toupper $corner]] $macro_libs] {
    if {[info exists ::shift_timing] && [string match *_SEQ_* [file tail $lib]]} {
      set lib [sequential_lib_for_shift $lib]
    }
    read_liberty -corner $corner $lib
  }
}

# Load a netlist or a stage database
proc load_design {path} {
  global tech_lef cell_lefs macro_lefs rc_script dont_use_cells
  if {![file exists $path]} {
    error "load_design: $path does not exist"
  }
  if {[file extension $path] eq ".odb"} {
    read_db $path
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $path
    link_design erromango_lsu
  }

  # Set wire parasitics
  # Clock nets are estimated on M5, where the tree is routed, because the platform's clock value is
  # more than twice that layer's resistance. M8 and M9 carry only the supply mesh, and the platform
  # gives them no resistance, which stops the grid analysis, so they take the extraction rules' values.
  source $rc_script
  set_wire_rc -clock -layer M5
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  set_dont_use $dont_use_cells
}

# Convert database units to microns
proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
