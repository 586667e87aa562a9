# Clock tree

source [file join [file dirname [info script]] openroad_setup.tcl]
load_design $build_dir/3_place.odb
read_sdc $func_sdc

set block [ord::get_db_block]
set start_time [clock seconds]

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc progress {message} {
  global start_time
  puts [format "cts: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Tree cells
# The root, trunk and tap buffers are SLVT, because the clock of every sink passes through them and
# they carried 126 ps of the 315 ps insertion delay in LVT. The rest of the tree is LVT.
set trunk_cell BUFx16f_ASAP7_75t_SL
set tap_cell BUFx24_ASAP7_75t_SL
set group_cell BUFx12f_ASAP7_75t_L
set macro_clock_cell BUFx12f_ASAP7_75t_L
set write_clock_cell BUFx8_ASAP7_75t_L
set delay_cell BUFx2_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Find the macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Keep a location clear of the macros and their halos
# A point inside a macro moves to the nearer of the macro's west and east edges.
proc clear_of_macros {x y} {
  global macros
  set margin 2.0
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[microns [$box xMin]] - $margin}]
    set east [expr {[microns [$box xMax]] + $margin}]
    if {$x > $west && $x < $east && $y > [microns [$box yMin]] - $margin && $y < [microns [$box yMax]] + $margin} {
      set x [expr {$x - $west < $east - $x ? $west : $east}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [microns [$core xMin]] + 1.0), [microns [$core xMax]] - 3.0)}]
  return [list $x $y]
}

proc add_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# Add a buffer from one net to another at a location in microns
proc add_clock_buffer {name master_name input_net output_net x y} {
  set block [ord::get_db_block]
  lassign [clear_of_macros $x $y] x y
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Move each register-file write-clock gate beside its macro
# The gate drives only the macro's wclk pin, so placing it at the pin keeps that gated net short.
foreach inst $macros {
  set iterm [$inst findITerm wclk]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {![string match ICG* [[$driver getMaster] getName]]} {
    continue
  }
  lassign [iterm_location $iterm] x y
  lassign [clear_of_macros $x $y] x y
  $driver setLocation [dbu $x] [dbu $y]
}

# Split pins into groups of at most a given size
# The set is cut at the median across its longer side until each part is small enough.
proc split_pins {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set points {}
  set x_values {}
  set y_values {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend points [list $iterm $x $y]
    lappend x_values $x
    lappend y_values $y
  }
  set width [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values]}]
  set height [expr {[tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $points]
  set middle [expr {[llength $sorted] / 2}]
  set parts {}
  foreach half [list [lrange $sorted 0 $middle-1] [lrange $sorted $middle end]] {
    set members {}
    foreach point $half {
      lappend members [lindex $point 0]
    }
    lappend parts {*}[split_pins $members $size]
  }
  return $parts
}

# Measure and split pins by span
# The span is half the perimeter of the pins' box.
proc span_of {iterms} {
  set x_values {}
  set y_values {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend x_values $x
    lappend y_values $y
  }
  return [expr {[tcl::mathfunc::max {*}$x_values] - [tcl::mathfunc::min {*}$x_values] +
    [tcl::mathfunc::max {*}$y_values] - [tcl::mathfunc::min {*}$y_values]}]
}

proc split_by_span {iterms span} {
  if {[llength $iterms] < 2 || [span_of $iterms] <= $span} {
    return [list $iterms]
  }
  set parts {}
  foreach part [split_pins $iterms [expr {([llength $iterms] + 1) / 2}]] {
    lappend parts {*}[split_by_span $part $span]
  }
  return $parts
}

# Clone the clock gates of widely spread registers
# The registers of a gate that span more than 100 um are split by location into parts that span at
# most 60 um, each clocked by its own copy of the gate at its centroid. One tree over the whole span
# would miss the skew target by its own spread, and an outlying group of registers would hang on a
# long leaf wire.
set clock_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_gates $inst
  }
}
foreach inst $clock_gates {
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < 64} {
    continue
  }
  set span [span_of $loads]
  if {$span <= 100.0} {
    continue
  }
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_by_span $loads 60.0]]
  $inst setLocation {*}[lmap value [centroid [lindex $parts 0]] {dbu $value}]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set clone [odb::dbInst_create $block [$inst getMaster] [$inst getName]_clone_$index]
    foreach pin {CLK ENA SE VDD VSS} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [add_clock_net [$gated_net getName]_clone_$index]
    [$clone findITerm GCLK] connect $net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
    $clone setLocation {*}[lmap value [centroid $part] {dbu $value}]
    $clone setPlacementStatus PLACED
  }
  progress [format "%s: %d registers over %.0f um, %d parts" [$inst getName] [llength $loads] $span [llength $parts]]
}

# Sort the clk sinks by half and kind
# Pipe 0 fills the north half and pipe 1 the south half. Each half gets its own tap, which feeds a
# buffer for each group of clock gates, a register tap for the ungated flip-flops and a buffer for
# each pair of facing SRAM clock pins. The SRAM pins stay off the tree builder, which would clock
# them from a tree of their own, well ahead of the flip-flops.
set core [$block getCoreArea]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach half {north south} {
  foreach kind {gate register macro} {
    dict set sinks $half $kind {}
  }
}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match ICG* [$master getName]]} {
    set kind gate
  } else {
    set kind register
  }
  lassign [iterm_location $iterm] x y
  dict with sinks {
    dict lappend [expr {$y >= $centre_y ? "north" : "south"}] $kind $iterm
  }
  $iterm disconnect
}
foreach half {north south} {
  progress [format "%s half: %d clock gates, %d flip-flops, %d SRAM clock pins" $half \
    [llength [dict get $sinks $half gate]] [llength [dict get $sinks $half register]] [llength [dict get $sinks $half macro]]]
}

# Place the taps at the centroid of each half's gates and flip-flops
set taps {}
foreach half {north south} {
  dict set taps $half [clear_of_macros {*}[centroid [concat [dict get $sinks $half gate] [dict get $sinks $half register]]]]
}

# Build the trunk
# A root buffer at the clock pin drives a trunk to a branch point midway between the taps, and two
# equal branches run from there to the taps. Buffers stand at most 150 um apart. The trunk's triple-width
# wire is fast enough that a 123 um run is quicker with one buffer than with two.
set segment_length 150.0
proc buffer_run {prefix input_net from_x from_y to_x to_y {last_cell ""}} {
  global trunk_cell segment_length
  set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(1, int(ceil($length / $segment_length)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$from_x + ($to_x - $from_x) * $index / $count}]
    set y [expr {$from_y + ($to_y - $from_y) * $index / $count}]
    set next [add_clock_net ${prefix}_$index]
    set master [expr {$index == $count && $last_cell ne "" ? $last_cell : $trunk_cell}]
    add_clock_buffer ${prefix}_buffer_$index $master $net $next $x $y
    set net $next
  }
  progress [format "%s: %d buffers over %.0f um" $prefix $count $length]
  return $net
}

$clock_net setSigType CLOCK
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [microns [$pin_box xMin]]
set root_y [expr {[microns [$core yMin]] + 1.0}]
set root_net [add_clock_net clock_root]
add_clock_buffer clock_root_buffer $trunk_cell $clock_net $root_net $root_x $root_y
lassign [dict get $taps north] north_x north_y
lassign [dict get $taps south] south_x south_y
set branch_x [expr {($north_x + $south_x) / 2}]
set branch_y [expr {($north_y + $south_y) / 2}]
set branch_net [buffer_run clock_trunk $root_net $root_x $root_y $branch_x $branch_y]
set tap_nets {}
foreach half {north south} {
  lassign [dict get $taps $half] tap_x tap_y
  dict set tap_nets $half [buffer_run clock_$half $branch_net $branch_x $branch_y $tap_x $tap_y $tap_cell]
}

# Group the clock gates of each half
# Each group of up to 16 gates shares one buffer at its centroid, which keeps the slew at the gates'
# clock pins near that of the flip-flops.
set gate_groups {}
foreach half {north south} {
  set index 0
  foreach members [split_pins [dict get $sinks $half gate] 16] {
    set net [add_clock_net clock_${half}_gates_$index]
    set buffer [add_clock_buffer clock_${half}_gates_${index}_buffer $group_cell [dict get $tap_nets $half] $net \
      {*}[centroid $members]]
    foreach iterm $members {
      $iterm connect $net
    }
    lappend gate_groups $buffer
    incr index
  }
  progress "$half half: $index clock gate groups"
}

# Drive each pair of facing SRAM clock pins from one buffer
# The pins of two macros face each other across their channel, so the nearest pin within 20 um is
# taken as the partner.
set macro_buffers {}
foreach half {north south} {
  set remaining [dict get $sinks $half macro]
  set index 0
  while {[llength $remaining] > 0} {
    set first [lindex $remaining 0]
    set remaining [lrange $remaining 1 end]
    lassign [iterm_location $first] x y
    set best -1
    set best_distance 20.0
    for {set other 0} {$other < [llength $remaining]} {incr other} {
      lassign [iterm_location [lindex $remaining $other]] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    set members [list $first]
    if {$best >= 0} {
      lappend members [lindex $remaining $best]
      set remaining [lreplace $remaining $best $best]
    }
    set net [add_clock_net clock_${half}_macros_$index]
    lappend macro_buffers [add_clock_buffer clock_${half}_macros_${index}_buffer $macro_clock_cell \
      [dict get $tap_nets $half] $net {*}[centroid $members]]
    foreach iterm $members {
      $iterm connect $net
    }
    incr index
  }
  progress "$half half: $index SRAM clock buffers"
}

# Give each half's flip-flops a register tap
set register_taps {}
set leaf_nets {}
foreach half {north south} {
  set members [dict get $sinks $half register]
  set net [add_clock_net clock_${half}_registers]
  lappend register_taps [add_clock_buffer clock_${half}_registers_buffer $group_cell [dict get $tap_nets $half] $net \
    {*}[centroid $members]]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend leaf_nets [$net getName]
}

# Legalize the trunk, the group buffers and the moved gates
detailed_placement
progress "trunk placed, north tap at [format %.1f,%.1f {*}[dict get $taps north]], south tap at [format %.1f,%.1f {*}[dict get $taps south]]"

# Give the trunk a triple-width rule on M6 and M7
# The trunk and tap nets run long on M6 and M7, where triple width cuts their resistance to a third and
# double spacing keeps the coupling off. The width is an odd multiple of the minimum, because the DRC
# deck bars even multiples on M6 and M7 (M6.W.3, M7.W.3). The layers below keep their default width,
# because wide wires in the via stacks down to the pins break the rectangle-only rule of M4 and M5.
create_ndr -name clock_trunk -spacing {M6:M7 *2} -width {M6:M7 *3}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [$block getNets] {
  if {[regexp {^clock_(root|trunk_\d+|north_\d+|south_\d+)$} [$net getName]]} {
    $net setNonDefaultRule $trunk_rule
  }
}

# Build the leaf trees below the register taps, the clock gates and rp_clk
# The characterization stops at 50 ps of slew, in seconds here, and clusters of up to 12 sinks within
# 20 um keep the clock-pin wires short.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net setSigType CLOCK
    lappend leaf_nets [$net getName]
  }
}
lappend leaf_nets rp_clk
estimate_parasitics -placement
progress "building the leaf trees below [llength $leaf_nets] nets"
configure_cts_characterization -max_slew 50e-12
clock_tree_synthesis -clk_nets [join $leaf_nets " "] -buf_list $tree_cells -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 20 -balance_levels \
  -repair_clock_nets -apply_ndr none
progress "leaf trees built"

# Move each clock gate to the root of its leaf tree
# The tree builder puts a gate's root buffer near its flip-flops, which can stand 30 um from where the
# gate was legalized. A gate's output is weak (16 fF took 108 ps of slew at SS in the trial layout), so
# the gate goes beside that buffer, and the strong group buffer or tap drives the longer wire to it.
set moved_gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[[lindex $loads 0] getInst] getName]]} {
    continue
  }
  set root [[lindex $loads 0] getInst]
  lassign [iterm_location [$root findITerm A]] x y
  lassign [iterm_location [$inst findITerm GCLK]] gate_x gate_y
  if {abs($x - $gate_x) + abs($y - $gate_y) > 4.0} {
    lassign [clear_of_macros $x $y] x y
    $inst setLocation [dbu $x] [dbu $y]
    incr moved_gates
  }
}
detailed_placement
progress "$moved_gates clock gates moved to the roots of their leaf trees"

# Find the sinks below a pin
# The walk passes buffers, inverters and clock gates, and stops at every other cell.
proc tree_cell {inst} {
  return [regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return [[$inst findITerm Y] getNet]
}

proc sinks_below {iterm} {
  set inst [$iterm getInst]
  if {![tree_cell $inst]} {
    return [list $iterm]
  }
  set sinks {}
  set queue [list [output_net $inst]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      if {[tree_cell [$load getInst]]} {
        lappend queue [output_net [$load getInst]]
      } else {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

proc sta_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Mean late arrival at SS of the sinks below a pin, in ps
proc mean_arrival {iterm} {
  set sum 0.0
  set sinks [sinks_below $iterm]
  foreach sink $sinks {
    set sum [expr {$sum + [get_property [sta_pin $sink] arrival_max_rise]}]
  }
  return [expr {$sum / max(1, [llength $sinks])}]
}

# Put a buffer in front of a pin
proc buffer_pin {iterm master_name name} {
  set net [add_clock_net ${name}_net]
  set input_net [$iterm getNet]
  lassign [iterm_location $iterm] x y
  $iterm disconnect
  $iterm connect $net
  return [add_clock_buffer $name $master_name $input_net $net $x $y]
}

# Delay a pin by a chain of buffers in front of it
set delay_index 0
proc delay_pin {iterm count} {
  global delay_cell delay_index
  for {set index 0} {$index < $count} {incr index} {
    buffer_pin $iterm $delay_cell clock_delay_[incr delay_index]
  }
}

# Split the long leaf nets
# A leaf buffer whose sinks span more than 25 um gets a sibling buffer for each far cluster, driven
# from its own input net, so that those sinks keep their level in the tree and a short clock-pin wire.
set sibling_index 0
set split_nets 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [output_net $inst]
  if {$output eq "NULL"} {
    continue
  }
  set loads {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set load [$iterm getInst]
      if {[tree_cell $load] && [output_net $load] ne "NULL"} {
        set leaf 0
      } elseif {![tree_cell $load]} {
        lappend loads $iterm
      }
    }
  }
  if {!$leaf || [llength $loads] < 2 || [span_of $loads] <= 25.0} {
    continue
  }
  set parts [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_by_span $loads 25.0]]
  $inst setLocation {*}[lmap value [centroid [lindex $parts 0]] {dbu $value}]
  foreach part [lrange $parts 1 end] {
    set net [add_clock_net clock_leaf_[incr sibling_index]]
    add_clock_buffer clock_leaf_${sibling_index}_buffer [[$inst getMaster] getName] [[$inst findITerm A] getNet] $net \
      {*}[centroid $part]
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $net
    }
  }
  incr split_nets
}
progress "$split_nets leaf nets split, $sibling_index sibling buffers"

# Buffer the register-file write clocks
# A clock gate drives the 25 fF of a wclk pin too slowly, so a buffer stands at the pin.
set write_index 0
foreach inst $macros {
  set iterm [$inst findITerm wclk]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    buffer_pin $iterm $write_clock_cell clock_write_[incr write_index]
  }
}

# Balance the branches
# Each gate group is first delayed as a whole until its latest gate meets the latest branch of the
# tree, and each clock gate, register tap and SRAM buffer is then delayed on its own. A delay cell
# adds about 20 ps at SS. Each pass rounds down, and the next one corrects what the estimate missed.
set delay_step 20.0
set gate_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_pins [$inst findITerm CLK]
  }
}
set branch_pins [concat $gate_pins]
foreach buffer [concat $register_taps $macro_buffers] {
  lappend branch_pins [$buffer findITerm A]
}

proc branch_means {pins} {
  set means {}
  foreach iterm $pins {
    dict set means $iterm [mean_arrival $iterm]
  }
  return $means
}

proc report_branches {label means} {
  set values [lsort -real [dict values $means]]
  set count [llength $values]
  progress [format "%s: %d branches, mean arrival %.1f to %.1f ps, median %.1f ps, 90%% below %.1f ps" $label $count \
    [lindex $values 0] [lindex $values end] [lindex $values [expr {$count / 2}]] [lindex $values [expr {$count * 9 / 10}]]]
  foreach {iterm mean} [lrange [lsort -real -stride 2 -index 1 $means] end-5 end] {
    progress [format "  late branch %.1f ps  %s" $mean [[$iterm getInst] getName]]
  }
}

estimate_parasitics -placement
set means [branch_means $branch_pins]
report_branches "before balancing" $means

# Move the latest clock gates up to the tap
# A gate whose flip-flops see the clock more than 25 ps after the median branch, which is the case for
# the wide gated nets, leaves its group buffer for the half's tap and so skips one buffer stage.
set values [lsort -real [dict values $means]]
set median [lindex $values [expr {[llength $values] / 2}]]
set moved 0
foreach iterm $gate_pins {
  set driver [[[$iterm getNet] getFirstOutput] getInst]
  if {[dict get $means $iterm] > $median + 25.0 && $driver in $gate_groups} {
    set tap_net [[$driver findITerm A] getNet]
    $iterm disconnect
    $iterm connect $tap_net
    incr moved
  }
}
estimate_parasitics -placement
set means [branch_means $branch_pins]
report_branches "$moved gates moved to the taps" $means
set target [tcl::mathfunc::max {*}[dict values $means]]
set added 0
foreach group $gate_groups {
  set latest 0.0
  foreach load [[output_net $group] getITerms] {
    if {[$load isInputSignal] && [dict exists $means $load]} {
      set latest [expr {max($latest, [dict get $means $load])}]
    }
  }
  set count [expr {int(($target - $latest) / $delay_step)}]
  if {$count > 0} {
    delay_pin [$group findITerm A] $count
    incr added $count
  }
}
progress [format "target %.1f ps, %d delay cells ahead of the gate groups" $target $added]

foreach pass {1 2 3 4} {
  estimate_parasitics -placement
  set means [branch_means $branch_pins]
  report_branches "pass $pass" $means
  set added 0
  dict for {iterm mean} $means {
    set count [expr {int(($target - $mean) / $delay_step + 0.3)}]
    if {$count > 0} {
      delay_pin $iterm $count
      incr added $count
    }
  }
  progress "pass $pass: $added delay cells"
  if {$added == 0} {
    break
  }
}

detailed_placement
estimate_parasitics -placement
report_branches "after balancing" [branch_means $branch_pins]

# Count the tree cells
set counts {}
foreach inst [$block getInsts] {
  foreach {pattern label} {clock_delay_* "delay cells" clock_leaf_* "leaf sibling buffers" clock_* "trunk, tap and group buffers"
      clkbuf_* "leaf tree buffers" *_clone_* "gate clones"} {
    if {[string match $pattern [$inst getName]]} {
      dict incr counts $label
      break
    }
  }
}
dict for {label count} $counts {
  progress "$count $label"
}

# Read the constraints again for the built tree
# The port budgets count from the tree's mean arrival once the flag is set.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc corner_slack {corner side} {
  set scene [sta::find_scene $corner]
  return [format "%s %s worst slack %.1f ps, TNS %.1f ps" $corner [dict get {max setup min hold} $side] \
    [expr {1e12 * [sta::worst_slack_scene $scene $side]}] [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
}

proc report_stage {label} {
  global report_dir
  set report [open $report_dir/cts.rpt a]
  foreach corner {ss ff} {
    foreach side {max min} {
      set line "$label: [corner_slack $corner $side]"
      progress $line
      puts $report $line
    }
  }
  close $report
}

set report [open $report_dir/cts.rpt w]
puts $report "Clock tree of [file tail $build_dir]"
close $report
report_clock_latency -scenes ss > $report_dir/cts_latency_ss.rpt
report_clock_latency -scenes ff > $report_dir/cts_latency_ff.rpt
report_clock_skew -scenes ss > $report_dir/cts_skew.rpt
report_clock_skew -scenes ff >> $report_dir/cts_skew.rpt
report_stage "after the tree"

# Repair slew, capacitance and fanout
repair_design
report_stage "after design repair"

# Repair setup
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75
report_stage "after setup repair"

# Repair hold with the delay cells freed
# The platform bars the HB delay cells, which fix hold with far fewer cells than plain buffers. The
# SRAM inputs need 50 ps of hold at every corner, which the margin of 15 ps rides on.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 15 -max_utilization 75
set_dont_use $hold_cells
report_stage "after hold repair"

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage "after legalization"

# Report
report_checks -path_delay max -scenes ss -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/cts_checks.rpt
report_checks -path_delay min -scenes ff -group_path_count 5 >> $report_dir/cts_checks.rpt
report_check_types -violators -max_slew -max_capacitance -max_fanout > $report_dir/cts_drv.rpt
tee -quiet -file $report_dir/cts_area.rpt {report_design_area}
report_cell_usage -file $report_dir/cts_cells.rpt
progress [exec head -1 $report_dir/cts_area.rpt]

write_db $build_dir/4_cts.odb
progress "wrote 4_cts.odb"
