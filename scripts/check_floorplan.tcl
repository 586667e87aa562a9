# Floorplan and scan check

source [file join [file dirname [file dirname [file normalize [info script]]]] flow openroad_setup.tcl]

set database $build_dir/3_place.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
set before_scan [expr {[info exists ::env(BEFORE_SCAN)] && $::env(BEFORE_SCAN)}]
puts "check_floorplan: reading $database"
load_design $database

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc result {item passed detail} {
  global failures
  if {$passed} {
    puts "check_floorplan: PASS $item: $detail"
  } else {
    puts "check_floorplan: FAIL $item: $detail"
    incr failures
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set centre_y [microns [$core yCenter]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Check the outline
set die_ratio [expr {$die_height / $die_width}]
set core_ratio [expr {$core_height / $core_width}]
result outline [expr {abs($die_ratio - 2.0) < 0.01 && abs($core_ratio - 2.0) < 0.01}] \
  [format "die %.3f x %.3f um (%.3f), core %.3f x %.3f um (%.3f), target 2:1" \
    $die_width $die_height $die_ratio $core_width $core_height $core_ratio]

# Check the starting utilization from the synthesized netlist
set netlist $build_dir/1_synth.v
if {![file exists $netlist]} {
  result utilization 0 "$netlist is missing"
} else {
  set handle [open $netlist r]
  set text [read $handle]
  close $handle
  set synth_area 0.0
  set synth_cells 0
  foreach {line master_name} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\($} $text] {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
      result utilization 0 "master $master_name of the netlist is not in the database"
      continue
    }
    set synth_area [expr {$synth_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr synth_cells
  }
  set start [expr {100.0 * $synth_area / ($core_width * $core_height)}]
  result utilization [expr {abs($start - 53.0) <= 1.0}] \
    [format "%d cells and macros of the netlist, %.0f um2, %.1f%% of the core at start, target 53 +- 1" \
      $synth_cells $synth_area $start]
}

# Check the halos
set missing {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL" || [$halo xMin] <= 0 || [$halo yMin] <= 0 || [$halo xMax] <= 0 || [$halo yMax] <= 0} {
    lappend missing [$inst getName]
  }
}
result halos [expr {[llength $missing] == 0}] [string trim "[llength $macros] macros, [llength $missing] without a halo $missing"]

# Group the macros by pipe and kind
proc pipe_macros {pipe master_name} {
  global macros
  set found {}
  foreach inst $macros {
    if {[string match u_pipe${pipe}.* [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# Find the channels between facing macros
# A macro whose pins face east (MY, R180) and the nearest macro east of it whose pins face west
# (R0, MX) bound a channel, which must be 10 um wide and carry a partial placement blockage.
proc channels {insts} {
  set found {}
  foreach west $insts {
    if {[$west getOrient] ni {MY R180}} {
      continue
    }
    set west_box [$west getBBox]
    set best ""
    foreach east $insts {
      set east_box [$east getBBox]
      if {[$east getOrient] in {R0 MX} && [$east_box xMin] >= [$west_box xMax] &&
          [$east_box yMin] < [$west_box yMax] && [$east_box yMax] > [$west_box yMin]} {
        if {$best eq "" || [$east_box xMin] < [[$best getBBox] xMin]} {
          set best $east
        }
      }
    }
    if {$best ne ""} {
      lappend found [list $west $best]
    }
  }
  return $found
}

set channel_count 0
foreach pipe {0 1} {
  foreach master_name {fakeram7_128x64 fakeregfile_64x64} {
    foreach pair [channels [pipe_macros $pipe $master_name]] {
      lassign $pair west east
      set x1 [[$west getBBox] xMax]
      set x2 [[$east getBBox] xMin]
      set y1 [expr {max([[$west getBBox] yMin], [[$east getBBox] yMin])}]
      set y2 [expr {min([[$west getBBox] yMax], [[$east getBBox] yMax])}]
      set width [microns [expr {$x2 - $x1}]]
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 &&
            [$box xMin] <= $x1 && [$box xMax] >= $x2 && [$box yMin] <= $y1 && [$box yMax] >= $y2} {
          set covered 1
        }
      }
      result channel [expr {$width >= 9.99 && $covered}] [format "pipe %d, %s to %s, %.2f um wide, %s" \
        $pipe [$west getName] [$east getName] $width [expr {$covered ? "partial blockage" : "no blockage"}]]
      incr channel_count
    }
  }
}
set file_count [llength [concat [pipe_macros 0 fakeregfile_64x64] [pipe_macros 1 fakeregfile_64x64]]]
set expected [expr {2 * (2 + $file_count / 2 / 2)}]
result channels [expr {$channel_count == $expected}] "$channel_count channels, $expected expected"

# Check the macro orientations
foreach pipe {0 1} {
  set north [expr {$pipe == 0}]
  set rams [pipe_macros $pipe fakeram7_128x64]
  set column_split 0
  foreach inst $rams {
    set column_split [expr {max($column_split, [[$inst getBBox] xMin])}]
  }
  set wrong {}
  foreach inst [concat $rams [pipe_macros $pipe fakeregfile_64x64]] {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {($north && [microns [$box yMin]] < $centre_y) || (!$north && [microns [$box yMax]] > $centre_y)} {
      lappend wrong "[$inst getName] in the wrong half"
    }
    if {($north && $orient ni {R0 MY}) || (!$north && $orient ni {MX R180})} {
      lappend wrong "[$inst getName] $orient is not mirrored for its half"
    }
    if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
      set east_column [expr {[$box xMin] >= $column_split}]
      if {($east_column && $orient ni {R0 MX}) || (!$east_column && $orient ni {MY R180})} {
        lappend wrong "TLB [$inst getName] $orient faces away from the channel"
      }
    }
  }
  set files [pipe_macros $pipe fakeregfile_64x64]
  set facing [expr {2 * [llength [channels $files]]}]
  if {$facing < 2 * ([llength $files] / 2)} {
    lappend wrong "only $facing of [llength $files] register files face a partner"
  }
  result orientation [expr {[llength $wrong] == 0}] \
    [string trim "pipe $pipe, [llength $rams] TLB SRAMs and [llength $files] register files [join $wrong {, }]"]
}

# Check the taps
# Every row segment holds a tap, and every cell has one in its own row within the kit's tap distance.
set row_taps [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" && [$inst isPlaced]} {
    set box [$inst getBBox]
    dict lappend row_taps [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
foreach y [dict keys $row_taps] {
  dict set row_taps $y [lsort -integer [dict get $row_taps $y]]
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $row_taps [$box yMin]]} {
    foreach x [dict get $row_taps [$box yMin]] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
set limit [expr {round($tap_distance * [$block getDbUnitsPerMicron])}]
set far_cells 0
set worst 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  incr cells
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1000000000
  if {[dict exists $row_taps [$box yMin]]} {
    set taps [dict get $row_taps [$box yMin]]
    set index [lsearch -sorted -integer -bisect $taps $x]
    foreach candidate [lrange $taps [expr {max(0, $index)}] [expr {$index + 1}]] {
      set nearest [expr {min($nearest, abs($candidate - $x))}]
    }
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $limit} {
    incr far_cells
  }
}
result taps [expr {$bare_rows == 0 && $far_cells == 0}] [format \
  "%d rows without a tap, %d of %d cells beyond %.0f um of a tap in their row, farthest %.1f um" \
  $bare_rows $far_cells $cells $tap_distance [microns $worst]]

# Check the pin sides
# Each port group has one edge, and the pipe ports keep to their pipe's half.
set sides {
  iss0*  west  north   iss1*  west  south
  res*   north any
  dcx0*  east  north   dcx1*  east  south
  dca0*  east  north   dca1*  east  south
  dcq0*  east  north   dcq1*  east  south
  fill_* south any     err_*  south any     rp_*  south any
  scan_* south any     test_mode south any  clk   south west   rst_n south west
}
set layers_by_edge {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set wrong {}
set checked 0
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set rule ""
  foreach {pattern edge half} $sides {
    if {[string match $pattern $name]} {
      set rule [list $edge $half]
      break
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name has no edge"
    continue
  }
  lassign $rule edge half
  set pins [$term getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name has no pin"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      switch $edge {
        west { set on_edge [expr {$x1 == [$die xMin]}] }
        east { set on_edge [expr {$x2 == [$die xMax]}] }
        south { set on_edge [expr {$y1 == [$die yMin]}] }
        north { set on_edge [expr {$y2 == [$die yMax]}] }
      }
      if {!$on_edge} {
        lappend wrong "$name is not on the $edge edge"
      }
      if {$layer ni [dict get $layers_by_edge $edge]} {
        lappend wrong "$name is on $layer"
      }
      set y [microns [expr {($y1 + $y2) / 2}]]
      set x [microns [expr {($x1 + $x2) / 2}]]
      if {($half eq "north" && $y < $centre_y) || ($half eq "south" && $y > $centre_y)} {
        lappend wrong "$name is not in the $half half"
      }
      if {$half eq "west" && $x > [microns [$core xMin]] + 5.0} {
        lappend wrong "$name is not at the south-west corner"
      }

      # Pins behind a macro must cross it on M6
      if {$edge eq "east" && $layer ne "M6"} {
        foreach inst $macros {
          set macro_box [$inst getBBox]
          if {[$macro_box xMax] >= [$core xMax] - 100 && $y1 < [$macro_box yMax] && $y2 > [$macro_box yMin]} {
            lappend wrong "$name is behind [$inst getName] on $layer"
          }
        }
      }
    }
  }
  incr checked
}
result pins [expr {[llength $wrong] == 0}] [string trim "$checked signal ports [join [lrange $wrong 0 9] {, }]"]

# Check the routing layers
# Signals may use M1 to M7, and M8 and M9 carry only the supply mesh, with the block's supply pins on M9.
set top_signal_level [[$tech findLayer M7] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      if {[[$decoder getLayer] getRoutingLevel] > $top_signal_level} {
        lappend high [$net getName]
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $top_signal_level} {
        lappend high [$net getName]
      }
    }
  }
}
result signal_layers [expr {[llength $high] == 0}] [string trim "[llength $high] signal nets above M7 [lrange $high 0 4]"]

foreach net_name {VDD VSS} {
  set term [$block findBTerm $net_name]
  set layers {}
  if {$term ne "NULL"} {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  result supply_pins [expr {$layers eq "M9"}] "$net_name pins on [expr {$layers eq "" ? "no layer" : $layers}]"
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next [$driver findITerm CLK]
    if {$next eq "NULL"} {
      set next [$driver findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# Walk a net forward through buffers
# Placement buffers every port, and hold repair after the clock tree puts buffers and delay cells (BUF*,
# HB*) between a flop's QN and the next SI, often on a branch beside the functional loads, and setup
# repair can string dozens of rebuffer cells on such a branch. The walk visits every net reached
# through such cells, up to 64 deep, and returns the SI pins and the ports it finds there. Inverters
# end it, since they would flip the chain's data.
proc buffer_cell {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc walk_buffers {net} {
  set si_pins {}
  set ports {}
  set nets {}
  set queue [list [list $net 0]]
  set seen [dict create]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] current depth
    set queue [lrange $queue 1 end]
    if {$current eq "NULL" || [dict exists $seen [$current getId]]} {
      continue
    }
    dict set seen [$current getId] 1
    lappend nets $current
    foreach port [$current getBTerms] {
      lappend ports [$port getName]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend si_pins $iterm
      } elseif {[buffer_cell [$iterm getInst]] && $depth < 64} {
        lappend queue [list [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      }
    }
  }
  return [list $si_pins $ports $nets]
}

# Plant a scan fault in memory when asked
# PLANT_SCAN_FAULT=unstitched puts one flop's SI on the buffered scan enable, as an unstitched flop
# stands after placement has buffered the ports. The check must then fail on its chains item.
if {[info exists ::env(PLANT_SCAN_FAULT)]} {
  if {$::env(PLANT_SCAN_FAULT) ne "unstitched"} {
    puts "check_floorplan: ERROR unknown PLANT_SCAN_FAULT $::env(PLANT_SCAN_FAULT)"
    exit 2
  }
  set planted 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set si [$inst findITerm SI]
      set se_net [[$inst findITerm SE] getNet]
      $si disconnect
      $si connect $se_net
      puts "check_floorplan: planted fault: SI of [$inst getName] on [$se_net getName]"
      set planted 1
      break
    }
  }
  if {!$planted} {
    puts "check_floorplan: ERROR no scan flop to plant the fault on"
    exit 2
  }
}

# Check the scan chains
# Each chain runs from scan_in through the SI pins and QN outputs of its flops to scan_out, through
# buffers at either end.
set unstitched 0
# An unstitched flop has SI on scan_en or on a buffered copy of it.
set scan_enable_nets [lindex [walk_buffers [[$block findBTerm scan_en] getNet]] 2]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
    if {[[$inst findITerm SI] getNet] in $scan_enable_nets} {
      incr unstitched
    }
  }
}
if {$unstitched > 0} {
  set detail "$unstitched of $scan_flops scan flops still have SI on scan_en, chains are not stitched"
  if {$before_scan} {
    puts "check_floorplan: SKIP chains: $detail (before scan)"
  } else {
    result chains 0 $detail
  }
} else {
  set lengths {}
  set domains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    # Each link must reach exactly one SI pin, and the last flop must reach scan_out and nothing else.
    lassign [walk_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]] si_pins ports
    set length 0
    set clocks {}
    set visited [dict create]
    set forks 0
    while {[llength $si_pins] == 1} {
      set next_flop [[lindex $si_pins 0] getInst]
      if {[dict exists $visited [$next_flop getId]]} {
        break
      }
      dict set visited [$next_flop getId] 1
      incr length
      lappend clocks [clock_port [$next_flop findITerm CLK]]
      lassign [walk_buffers [[$next_flop findITerm QN] getNet]] si_pins ports
    }
    if {[llength $si_pins] > 1} {
      set forks 1
    }
    set ends [expr {!$forks && [llength $si_pins] == 0 && "scan_out\[$chain\]" in $ports}]
    set clocks [lsort -unique $clocks]
    lappend lengths $length
    lappend domains $clocks
    puts "check_floorplan: chain $chain, $length flops on $clocks[expr {$ends ? "" : ", does not reach scan_out"}]"
    if {!$ends || [llength $clocks] != 1} {
      result chains 0 "chain $chain is broken or mixes clocks"
    }
  }
  set core_lengths [lrange $lengths 0 14]
  set longest [tcl::mathfunc::max {*}$core_lengths]
  set shortest [tcl::mathfunc::min {*}$core_lengths]
  set core_domains [lsort -unique [lrange $domains 0 14]]
  set total [tcl::mathop::+ {*}$lengths]
  result chains [expr {$core_domains eq "clk" && [lindex $domains 15] eq "rp_clk" && $shortest > 0 &&
      $longest <= 1.1 * $shortest && $total == $scan_flops}] \
    "15 chains on $core_domains of $shortest to $longest flops, chain 15 on [lindex $domains 15] with\
      [lindex $lengths 15], $total of $scan_flops scan flops in chains"
}

if {$failures > 0} {
  puts "check_floorplan: $failures items failed"
  exit 1
}
puts "check_floorplan: all items passed"
