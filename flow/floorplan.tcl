# Floorplan

source [file join [file dirname [info script]] openroad_setup.tcl]
load_design $build_dir/1_synth.v

set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts [format "floorplan: %d cells, %.0f um2" $cell_count $cell_area]
puts [format "floorplan: %d macros, %.0f um2" $macro_count $macro_area]

# Size the core
# The core is twice as tall as wide and its width a multiple of 0.27 um, which is five sites and one
# row, so that both edges fall on the site and row grids. The width is frozen at the value that the
# first full-size synthesis gave at 53%, so a later netlist cannot move the outline.
set utilization 0.53
set frozen_core_width 96.66
set site_step 0.27
if {$frozen_core_width ne ""} {
  set core_width $frozen_core_width
} else {
  set core_width [expr {sqrt(($cell_area + $macro_area) / $utilization / 2.0)}]
  set core_width [expr {round($core_width / $site_step) * $site_step}]
}
set core_height [expr {2.0 * $core_width}]

# Keep the margins on the site and row grids, with twice the margin in y, so that the die is 2:1 too
set margin_x 1.08
set margin_y 2.16
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height $start_utilization]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_script

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set centre_y [expr {($core_bottom + $core_top) / 2.0}]

# Find macros by master and instance name
proc find_macros {master_name pattern} {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      dict set found [$inst getName] $inst
    }
  }
  set insts {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend insts [dict get $found $name]
  }
  return $insts
}

# Tell whether a macro leaves the core or overlaps a macro already placed
proc macro_conflicts {inst} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    return 1
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] ni {FIRM LOCKED PLACED}} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Place one macro of a pipe
# Positions are given for pipe 0 in the north half, with the y offset counted down from the top of the
# core. Pipe 1 takes the mirror image about the centre line. Flipped orientations face the pins east.
proc place_pipe_macro {inst pipe x offset orient} {
  global core_top core_bottom unit
  set height [microns [[$inst getMaster] getHeight]]
  if {$pipe == 0} {
    set y [expr {$core_top - $offset - $height}]
  } else {
    set y [expr {$core_bottom + $offset}]
    set orient [dict get {R0 MX MY R180} $orient]
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]
  $inst setPlacementStatus PLACED

  # Move the pins onto the M4 tracks, towards the centre line
  set layer [[ord::get_db_tech] findLayer M4]
  set pitch [$layer getPitch]
  set track [lindex [[[ord::get_db_block] findTrackGrid $layer] getGridY] 0]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin [$iterm getBBox]
  set remainder [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track) % $pitch}]
  set step [expr {$pipe == 0 ? -$pitch : $pitch}]
  set shift [expr {$pipe == 0 ? -$remainder : ($pitch - $remainder) % $pitch}]

  # Step by whole tracks while the macro leaves the core or overlaps a macro placed before it
  set steps 0
  while {1} {
    lassign [$inst getLocation] location_x location_y
    $inst setLocation $location_x [expr {$location_y + $shift}]
    if {![macro_conflicts $inst]} {
      break
    }
    if {[incr steps] > 20} {
      error "floorplan: no legal place for [$inst getName] near ($x, $y)"
    }
    set shift $step
  }
  $inst setPlacementStatus FIRM
}

# Place the TLB and directory macros of each pipe
# The TLB SRAMs form a 2 x 2 group in the outer east corner of the pipe's half, with the tag words in
# the outer row and the data words, whose frames feed the directory compares, in the inner row. The
# west column is flipped so that both columns have their pins on the channel between them. The
# directory register files form a row on the centre side of the TLB group, in face-to-face pairs.
set channel 10.0
# Rows of macros stand a gap apart. The lowest pin of an SRAM lies within 50 nm of its edge, so that
# against a neighbour's M4 obstruction the pin itself breaks the M4 spacing rule, which no route mends.
# The gap is inside the macro halo, so it holds no rows.
set macro_gap 0.96
set channels {}
set pipe_patterns {u_pipe0.* u_pipe1.*}
foreach pipe {0 1} {
  set pattern [lindex $pipe_patterns $pipe]
  set tag_rams [find_macros fakeram7_128x64 $pattern*tag*]
  set data_rams [find_macros fakeram7_128x64 $pattern*data*]
  set directory_files [find_macros fakeregfile_64x64 $pattern]
  if {[llength $tag_rams] != 2 || [llength $data_rams] != 2 || [llength $directory_files] < 3} {
    error "floorplan: pipe $pipe has [llength $tag_rams] tag, [llength $data_rams] data and\
      [llength $directory_files] directory macros"
  }

  set ram_width [microns [[[lindex $tag_rams 0] getMaster] getWidth]]
  set ram_height [microns [[[lindex $tag_rams 0] getMaster] getHeight]]
  set east_x [expr {$core_right - $ram_width}]
  set west_x [expr {$east_x - $channel - $ram_width}]
  foreach rams [list $tag_rams $data_rams] offset [list 0 [expr {$ram_height + $macro_gap}]] {
    place_pipe_macro [lindex $rams 0] $pipe $west_x $offset MY
    place_pipe_macro [lindex $rams 1] $pipe $east_x $offset R0
  }
  lappend channels [concat $tag_rams $data_rams]

  # Pair the register files from the east, pins towards each pair's channel
  # The row stands one macro gap from the TLB group. A strip of rows between the two would be too short
  # for the supply grid to reach across, and the centre band keeps the room instead.
  set file_width [microns [[[lindex $directory_files 0] getMaster] getWidth]]
  set offset [expr {2 * $ram_height + 2 * $macro_gap}]
  set right $core_right
  set remaining [lreverse $directory_files]
  while {[llength $remaining] >= 2} {
    lassign $remaining east_file west_file
    set remaining [lrange $remaining 2 end]
    set east_x [expr {$right - $file_width}]
    set west_x [expr {$east_x - $channel - $file_width}]
    place_pipe_macro $east_file $pipe $east_x $offset R0
    place_pipe_macro $west_file $pipe $west_x $offset MY
    lappend channels [list $west_file $east_file]
    set right $west_x
  }

  # Face an odd register file west, into the open core
  if {[llength $remaining] == 1} {
    set x [expr {$right - $file_width}]
    place_pipe_macro [lindex $remaining 0] $pipe $x $offset R0
  }
}

# Keep cells off the macro edges
# The halo leaves the M4 pin escapes and the macro grid clear. Rows are cut to the same halo.
set halo_x 1.08
set halo_y 1.08
foreach inst [concat [find_macros fakeram7_128x64 *] [find_macros fakeregfile_64x64 *]] {
  odb::dbBox_create $inst [expr {round($halo_x * $unit)}] [expr {round($halo_y * $unit)}] \
    [expr {round($halo_x * $unit)}] [expr {round($halo_y * $unit)}]
}

# Cap placement density in the channels
# Global placement may fill each channel to half, and the other half is kept for the hold buffers
# that the macro inputs need after the clock tree. The blockages are soft, because the legalizer treats
# a partial blockage as a hard one and would empty the channels.
set channel_density 50
foreach group $channels {
  set west_edge 0
  set east_edge 1e9
  set bottom 1e9
  set top 0
  foreach inst $group {
    set box [$inst getBBox]
    if {[$inst getOrient] in {MY R180}} {
      set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
      set east_edge [expr {min($east_edge, [$box xMin])}]
    }
    set bottom [expr {min($bottom, [$box yMin])}]
    set top [expr {max($top, [$box yMax])}]
  }
  set blockage [create_blockage -max_density $channel_density \
    -region [list [microns $west_edge] [microns $bottom] [microns $east_edge] [microns $top]]]
  $blockage setSoft
}

# Insert taps
# Each row segment gets a tap cell at both ends, which covers the short rows in the channels.
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $halo_x -halo_width_y $halo_y

# Check that every row segment holds a tap
set tapped [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend tapped [$box yMin] [$box xMin]
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare_rows
  }
}
if {$bare_rows > 0} {
  error "floorplan: $bare_rows rows have no tap"
}
puts "floorplan: [llength [$block getRows]] rows, each with a tap"

# Find ports by name pattern, in bit order
proc ports_matching {patterns} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$term getName]]} {
        lappend names [$term getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread pins evenly over a span of one edge, alternating over the given layers
proc place_edge_pins {names edge layers start stop} {
  global die_width die_height
  set count [llength $names]
  set step [expr {($stop - $start) / $count}]
  foreach layer_name $layers {
    set pitch [microns [[[ord::get_db_tech] findLayer $layer_name] getPitch]]
    if {$step * [llength $layers] < 2.0 * $pitch} {
      error [format "floorplan: %d pins on %s do not fit in %.2f um of the %s edge" \
        $count $layers [expr {$stop - $start}] $edge]
    }
  }
  set pin_length 0.4
  set index 0
  foreach name $names {
    set position [expr {$start + ($index + 0.5) * $step}]
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer_name] getWidth]]
    switch $edge {
      west { set location [list 0 $position]; set size [list $pin_length $width] }
      east { set location [list $die_width $position]; set size [list $pin_length $width] }
      south { set location [list $position 0]; set size [list $width $pin_length] }
      north { set location [list $position $die_height]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
  puts [format "floorplan: %3d pins on the %s edge, %s, %.2f to %.2f um" $count $edge $layers $start $stop]
}

# Measure the macro blocks
# Each pipe's block spans from the outer core edge to its directory row, and the band between the two
# directory rows is left free for the return registers and rotators of both pipes.
set block_west $core_right
foreach inst [find_macros fakeram7_128x64 *] {
  set block_west [expr {min($block_west, [microns [[$inst getBBox] xMin]])}]
}
set directory_files [find_macros fakeregfile_64x64 [lindex $pipe_patterns 0]]
set north_inner [microns [[[lindex $directory_files 0] getBBox] yMin]]
set north_row_top [microns [[[lindex $directory_files 0] getBBox] yMax]]
set directory_files [find_macros fakeregfile_64x64 [lindex $pipe_patterns 1]]
set south_inner [microns [[[lindex $directory_files 0] getBBox] yMax]]
set south_row_bottom [microns [[[lindex $directory_files 0] getBBox] yMin]]

# Place the issue pins on the west edge, each pipe in its own half
place_edge_pins [ports_matching iss0*] west M4 [expr {$centre_y + 1}] [expr {$core_top - 1}]
place_edge_pins [lreverse [ports_matching iss1*]] west M4 [expr {$core_bottom + 1}] [expr {$centre_y - 1}]

# Place the result pins on the north edge, west of the TLB group
place_edge_pins [ports_matching {res0* res1*}] north {M5 M7} [expr {$core_left + 1}] [expr {$block_west - 1}]

# Place the data-cache pins on the east edge
# The quadword returns enter through the centre band, beside the return registers. The index and access
# pins sit behind the directory rows, on M6 to pass over the macros, next to the way-select registers.
place_edge_pins [ports_matching dcq0*] east {M4 M6} [expr {$centre_y + 0.5}] [expr {$north_inner - 0.5}]
place_edge_pins [lreverse [ports_matching dcq1*]] east {M4 M6} [expr {$south_inner + 0.5}] [expr {$centre_y - 0.5}]
place_edge_pins [ports_matching {dcx0* dca0*}] east M6 [expr {$north_inner + 0.5}] [expr {$north_row_top - 0.5}]
place_edge_pins [lreverse [ports_matching {dcx1* dca1*}]] east M6 [expr {$south_row_bottom + 0.5}] \
  [expr {$south_inner - 0.5}]

# Place the clock and reset in the south-west corner, and the shared ports along the south edge
place_edge_pins {clk rst_n} south {M7 M5} $core_left [expr {$core_left + 1}]
place_edge_pins [concat [ports_matching {scan_* test_mode}] [ports_matching rp_*] [ports_matching err_*] \
  [ports_matching fill_*]] south {M5 M7} [expr {$core_left + 2}] [expr {$block_west - 1}]

# Check that every signal port has a pin
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$term getBPins]] == 0} {
    error "floorplan: port [$term getName] has no pin"
  }
}

# Build the power grid
source $flow_dir/pdn.tcl

# Swap in scan flip-flops
source $flow_dir/scan_swap.tcl

write_db $build_dir/2_floorplan.odb
