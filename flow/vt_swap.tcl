# Threshold-voltage swap on the routed database, for the last setup misses at SS

set shift_timing 1
source [file join [file dirname [info script]] openroad_setup.tcl]
set shift_sdc $repo_dir/constraints/shift.sdc
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "vt_swap: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

foreach file [list $build_dir/6_final.odb $build_dir/6_final.spef] {
  if {![file exists $file]} {
    puts "vt_swap: ERROR $file does not exist"
    exit 1
  }
}
load_design $build_dir/6_final.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}

proc slack_ps {corner side} {
  return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $side]}]
}

proc slack_line {label} {
  return [format "%s: ss setup %.1f ps, ss hold %.1f ps, ff setup %.1f ps, ff hold %.1f ps" $label \
    [slack_ps ss max] [slack_ps ss min] [slack_ps ff max] [slack_ps ff min]]
}

# Tell whether an instance may be swapped
# Flip-flops, clock gates, macros, and the clock tree's cells stay, so that neither the clock tree nor
# the register timing changes.
proc swappable {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![string match *_ASAP7_75t_L $name]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL)} $name]} {
    return 0
  }
  if {[regexp {^(clock_|clkbuf_)} [$inst getName]]} {
    return 0
  }
  return 1
}

set report [open $report_dir/final_vt_swap.rpt w]
puts $report "Threshold-voltage swap of [file tail $build_dir], extracted parasitics"
# The constraints were read ahead of the SPEF, so this first line times the port budgets on the clock
# arrivals of an unannotated tree; the later lines do not.
set line [slack_line "before"]
puts $report $line
progress $line

# Worst hold of the shift mode at both corners, with the functional mode read again afterwards
proc shift_hold_ps {} {
  global shift_sdc func_sdc
  read_sdc $shift_sdc
  set_propagated_clock [all_clocks]
  set hold [expr {min([slack_ps ss min], [slack_ps ff min])}]
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  return $hold
}

# A pass that takes hold below 10 ps (or below its value before the swap, where that is lower), at
# either corner in either mode, is undone.
set swapped {}
set hold_floor_ss [expr {min(10.0, [slack_ps ss min])}]
set hold_floor_ff [expr {min(10.0, [slack_ps ff min])}]
set hold_floor_shift [expr {min(10.0, [shift_hold_ps])}]
for {set pass 1} {$pass <= 8 && [slack_ps ss max] < 0.0} {incr pass} {
  set pass_swaps {}
  set paths [find_timing_paths -path_delay max -scenes ss -group_path_count 200 -endpoint_path_count 1 \
    -slack_max 0.0]
  foreach path_end $paths {
    foreach pin [[$path_end path] pins] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL" || ![swappable $inst] || [dict exists $pass_swaps [$inst getName]]} {
        continue
      }
      # The SLVT twin has the same footprint and pins, so the wires and the parasitics stay valid.
      set old [[$inst getMaster] getName]
      set new [[ord::get_db] findMaster [regsub {_L$} $old _SL]]
      if {$new eq "NULL"} {
        continue
      }
      $inst swapMaster $new
      dict set pass_swaps [$inst getName] [list $inst $old]
    }
  }
  if {[dict size $pass_swaps] == 0} {
    progress "pass $pass: [llength $paths] failing paths, nothing left to swap"
    break
  }
  if {[slack_ps ss min] < $hold_floor_ss || [slack_ps ff min] < $hold_floor_ff || [shift_hold_ps] < $hold_floor_shift} {
    dict for {name item} $pass_swaps {
      lassign $item inst old
      $inst swapMaster [[ord::get_db] findMaster $old]
    }
    set line "pass $pass: [dict size $pass_swaps] swaps undone, they broke hold"
    puts $report $line
    progress $line
    break
  }
  dict for {name item} $pass_swaps {
    lassign $item inst old
    lappend swapped [list $name $old [[$inst getMaster] getName]]
  }
  set line [slack_line "pass $pass, [llength $paths] failing paths, [dict size $pass_swaps] cells swapped"]
  puts $report $line
  progress $line
}

set line [slack_line "after [llength $swapped] swaps"]
puts $report $line
progress $line
foreach item $swapped {
  puts $report "swapped [join $item { }]"
}
close $report

if {[llength $swapped] > 0} {
  write_db $build_dir/6_final.odb
  write_verilog $build_dir/6_final.v
  write_def $build_dir/6_final.def
  progress "wrote 6_final.odb, 6_final.v and 6_final.def"
}
if {[slack_ps ss max] < 0.0} {
  progress [format "setup still misses by %.1f ps at SS" [slack_ps ss max]]
}
progress "done"
