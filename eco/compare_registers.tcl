# Register comparison of two netlists

yosys -import
source flow/kit.tcl

set reference_netlist $::env(REFERENCE_NETLIST)
set revised_netlist $::env(REVISED_NETLIST)
set report_file $::env(REPORT_FILE)
set work_dir [file rootname $report_file]_work
file mkdir $work_dir
puts "compare: $reference_netlist against $revised_netlist"

# Map scan flip-flops to the plain ones of synthesis
# Scan enable and test mode are held at 0 below, so a scan flip-flop is its plain twin on pin D. Sizes
# and flavours are mapped too, because flip-flops are matched by instance name and cell.
proc plain_netlist {source target} {
  set handle [open $source r]
  set text [read $handle]
  close $handle
  set result ""
  set start 0
  set pattern {(?:SDFH|DFFHQN)x\d_ASAP7_75t_S?L\s+(\\\S+|\S+)\s*\(([^;]*)\);}
  foreach {match name pins} [regexp -all -inline -indices $pattern $text] {
    append result [string range $text $start [expr {[lindex $match 0] - 1}]]
    set connections {}
    foreach {all pin net} [regexp -all -inline {\.(\w+)\s*\(([^()]*)\)} [string range $text {*}$pins]] {
      if {$pin in {CLK D QN}} {
        lappend connections ".$pin\($net\)"
      }
    }
    append result "DFFHQNx1_ASAP7_75t_L [string range $text {*}$name] ([join $connections {, }]);"
    set start [expr {[lindex $match 1] + 1}]
  }
  append result [string range $text $start end]

  # Drop cells without connections, such as taps and fillers
  regsub -all -line {^\s*\w+\s+\S+\s*\(\s*\);\s*$} $result "" result
  set handle [open $target w]
  puts -nonewline $handle $result
  close $handle
}

# Read the cells
# Logic cells come with their functions. Flip-flops and macros stay black boxes, which the comparison
# pairs by instance name and whose inputs it compares.
set libraries [concat [cell_libs SS] $macro_libs]
foreach lib $libraries {
  if {[string match *_SEQ_* $lib] || $lib in $macro_libs} {
    read_liberty -lib $lib
  } else {
    read_liberty -ignore_miss_func $lib
  }
}

# Model the tie cells and the clock gate, which their Liberty leaves without a function
read_verilog -overwrite -noblackbox [file join [file dirname [info script]] compare_cells.v]

# Read both netlists
foreach {role netlist} [list reference $reference_netlist revised $revised_netlist] {
  set plain $work_dir/${role}_plain.v
  plain_netlist $netlist $plain
  read_verilog $plain
  yosys rename erromango_lsu $role
}

# Hold the scan and test inputs at 0
foreach role {reference revised} {
  yosys cd $role
  foreach port {scan_en test_mode} {
    connect -set $port 1'b0
  }
  yosys cd ..
}

# Hide the names of nets and logic cells
# The comparison then pairs only ports and the black boxes, whose names both netlists share.
set boxes {t:DFF* t:fake*}
yosys rename -hide reference/w:* revised/w:*
yosys rename -hide reference/c:* revised/c:* %u {*}$boxes %u %d
flatten
hierarchy -check

# Leave out the scan outputs
# The stitch drives them from the last flip-flop of each chain, and OpenROAD then names that
# flip-flop's functional net after the port, which would tie its loads to the reference's constant.
set blacklist_file $work_dir/blacklist.txt
set handle [open $blacklist_file w]
puts $handle scan_out
close $handle

# Compare the inputs of every paired cell and every output
# Merging the logic that both netlists share settles most inputs, so that only the differing cones are
# left to the SAT solver. Synthesis can map an unchanged cone, such as the three-operand address adder,
# differently in the two netlists, and equiv_simple alone does not settle such a cone in useful time, so
# ABC's SAT sweep first merges every pair of nodes that it proves equal.
equiv_make -blacklist $blacklist_file reference revised equiv
hierarchy -top equiv
opt_merge
opt_clean
yosys abc -g AND -script {+strash;&get -n;&fraig -x;&put;}
opt_merge
opt_clean
equiv_simple
equiv_status
equiv_remove

# List what differs
set lists {}
foreach {kind selection} [list register "t:\$equiv %co2 t:DFF* %i" \
    macro "t:\$equiv %co2 t:fake* %i" output "t:\$equiv %co1 o:* %i"] {
  set list_file $work_dir/differs.txt
  tee -q -o $list_file select -list {*}$selection
  set handle [open $list_file r]
  foreach line [split [read $handle] \n] {
    if {[regexp {^equiv/(.+)$} [string trim $line] -> name]} {
      lappend lists [list $kind $name]
    }
  }
  close $handle
}
file delete -force $work_dir

# Write the report
set report [open $report_file w]
foreach item [lsort -index 1 $lists] {
  puts $report [join $item "\t"]
}
close $report
puts "compare: [llength $lists] cells and outputs differ, listed in $report_file"
