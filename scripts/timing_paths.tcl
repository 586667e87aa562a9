# Worst paths of one mode, corner and side of a sign-off run, for scripts/timing_paths.py
# Environment: SIGNOFF_OUT (the run's folder), MODE, CORNER (SS or FF), SIDE (max or min), GROUP
# (default clk), COUNT (default 5), REPORT, and THROUGH (pins that the paths must pass, optional).

set shift_timing 1
source [file join [file dirname [file dirname [file normalize [info script]]]] flow openroad_setup.tcl]

proc fail {message} {
  puts "timing_paths: FAIL: $message"
  exit 1
}

foreach name {SIGNOFF_OUT MODE CORNER SIDE REPORT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set out [file normalize $::env(SIGNOFF_OUT)]
set mode $::env(MODE)
set corner [string tolower $::env(CORNER)]
set side $::env(SIDE)
set group [expr {[info exists ::env(GROUP)] ? $::env(GROUP) : "clk"}]
set count [expr {[info exists ::env(COUNT)] ? $::env(COUNT) : 5}]
set database $out/layout/final.odb
foreach file [list $database $out/parasitics/SS.spef $out/parasitics/FF.spef $repo_dir/constraints/$mode.sdc] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}

# The parasitics of both corners go in ahead of the constraints, whose port budgets take the mean
# clock arrival at the time they are read.
load_design $database
foreach scene {ss ff} {
  read_spef -corner $scene $out/parasitics/[string toupper $scene].spef
}
set ::clock_tree_built 1
read_sdc $repo_dir/constraints/$mode.sdc
set_propagated_clock [all_clocks]

# The path report with input pins: the delay on an input pin is its net's, on an output pin its cell's.
set report $::env(REPORT)
set through {}
if {[info exists ::env(THROUGH)]} {
  set pins [get_pins -quiet $::env(THROUGH)]
  if {[llength $pins] == 0} {
    fail "no pin matches $::env(THROUGH)"
  }
  set through [list -through $pins]
}
report_checks -path_delay $side -scenes $corner -group_path_count $count -endpoint_path_count 1 \
  -path_group $group -fields {input_pins fanout capacitance slew} -digits 4 {*}$through > $report
if {![regexp {Startpoint: } [exec cat $report]]} {
  fail "no $side path in group $group of mode $mode at $corner"
}
puts "timing_paths: wrote $report"
