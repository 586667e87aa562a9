# Byte sign-extension ECO

set shift_timing 1
source [file join [file dirname [info script]] openroad_setup.tcl]
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "byte_eco: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

proc fail {message} {
  progress "FAIL $message"
  exit 1
}

# Read the released ECO database
set start_dir [file normalize $::env(START_DIR)]
set start_db $start_dir/6_final.odb
set start_spef $start_dir/6_final.spef
foreach file [list $start_db $start_spef $start_dir/6_final.def] {
  if {![file exists $file]} {
    fail "$file does not exist"
  }
}
load_design $start_db
set block [ord::get_db_block]
set ::clock_tree_built 1
set shift_sdc $repo_dir/constraints/shift.sdc
progress "start database $start_db"

proc read_mode {mode} {
  global func_sdc shift_sdc
  read_sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]
  set_propagated_clock [all_clocks]
}

proc read_parasitics {spef} {
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
}

read_mode func
read_parasitics $start_spef

# Record every cell and its connections
set start_cells {}
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}

# Find an instance by its netlist name
# The database keeps the escaped brackets of bus bits in cell names.
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst eq "NULL"} {
    fail "instance $name is not in the database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  fail "[$net getName] has no driving cell"
}

# Trace a net back through buffers to the net that feeds them
# The hold repair puts delay buffers between a flip-flop and its loads, so a pin can sit behind one.
proc source_net {net} {
  while {1} {
    set inst [[driver $net] getInst]
    if {![regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [pin_net $inst A]
  }
}

# Find the pin of a cell that a net reaches, directly or through buffers, among the given pins
proc pin_from_net {inst pins net} {
  set found {}
  foreach pin $pins {
    if {[source_net [pin_net $inst $pin]] eq $net} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    fail "[$inst getName] has [llength $found] of the pins $pins fed by [$net getName], 1 expected"
  }
  return [lindex $found 0]
}

# Collect a net and every net that buffers drive from it
proc buffered_nets {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUFx|HB[0-9])} [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst Y]
      }
    }
  }
  return $nets
}

# Count the kept M2 wires over every spare
# Kept M2 wires over a spare's pins can leave the router no way in, as over the AO21 and the first
# NAND2 of pipe 1, which lie under the TLB data words. Each kind's spares are taken in order of the
# fewest M2 wire segments and via landings over the cell, then by name.
set boxes {}
foreach inst [$block getInsts] {
  if {[string match spare_pipe* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
if {[catch {exec python3 $flow_dir/def_nets.py cover $start_dir/6_final.def {*}$boxes} message]} {
  fail "the M2 count over the spares failed: $message"
}
set spare_cover [dict create {*}$message]
if {[dict size $spare_cover] != [llength $boxes] / 5} {
  fail "the M2 count covers [dict size $spare_cover] of [expr {[llength $boxes] / 5}] spares"
}

# Find the spare cells of a pipe by master
proc spares {pipe master count} {
  global spare_cover
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_pipe${pipe}_* [$inst getName]] && [[$inst getMaster] getName] eq $master} {
      lappend found [list [dict get $spare_cover [$inst getName]] [$inst getName] $inst]
    }
  }
  if {[llength $found] < $count} {
    fail "pipe $pipe has [llength $found] spare $master cells, $count needed"
  }
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $found]] {lindex $item 2}]
}

# Find the logic that the change needs in each pipe
# The extend flag of C5 is NOR3(~c4_size[0], ~c4_signed, NAND2(~c4_return_ea, ~c4_size[2])), since
# the flip-flops drive QN. The sign is OA21(~c5_size[1], byte 3, AOI21(~c5_size[1], low, ~c5_extend)),
# where low is the inverted bit 7 of byte 1.
set plan {}
foreach pipe {0 1} {
  set access u_pipe${pipe}.u_access
  set align u_pipe${pipe}.u_align
  set not_size_0 [pin_net [find_inst "$access.c4_size\[0\]_reg"] QN]
  set not_size_1 [pin_net [find_inst "$access.c4_size\[1\]_reg"] QN]
  set not_signed [pin_net [find_inst "$access.c4_signed_reg"] QN]
  set extend_gate [[driver [source_net [pin_net [find_inst $align.c5_extend_reg] D]]] getInst]
  if {![string match NOR3x* [[$extend_gate getMaster] getName]]} {
    fail "the extend flag of pipe $pipe comes from [[$extend_gate getMaster] getName], not NOR3"
  }
  pin_from_net $extend_gate {A B C} $not_signed
  set extend_pin [pin_from_net $extend_gate {A B C} $not_size_0]

  # Take ~c4_size[0] from the NOR3 pin itself, so that a hold buffer in front of it stays in the path
  set not_size_0 [pin_net $extend_gate $extend_pin]

  set not_extend [pin_net [find_inst $align.c5_extend_reg] QN]
  set not_c5_size_0 [pin_net [find_inst "$align.c5_size\[0\]_reg"] QN]
  set not_c5_size_1 [pin_net [find_inst "$align.c5_size\[1\]_reg"] QN]
  set sign_gate ""
  foreach net [buffered_nets $not_extend] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match AOI21x* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "B" &&
          [source_net [pin_net $inst A1]] eq $not_c5_size_1} {
        if {$sign_gate ne ""} {
          fail "two AOI21 cells of pipe $pipe take ~c5_extend on B and ~c5_size\[1\] on A1"
        }
        set sign_gate $inst
      }
    }
  }
  if {$sign_gate eq ""} {
    fail "no AOI21 of pipe $pipe takes ~c5_extend on B and ~c5_size\[1\] on A1"
  }
  set low_sign [pin_net $sign_gate A2]

  # Bit 7 of result byte 0 is the D input of result_data[7], through its buffers if it has any
  set byte_0 [source_net [pin_net [find_inst "$align.result_data\[7\]_reg"] D]]
  if {[string map {\\ {}} [$byte_0 getName]] ne "$align.data_next\[7\]"} {
    fail "bit 7 of result byte 0 of pipe $pipe is [$byte_0 getName], not $align.data_next\[7\]"
  }

  lassign [spares $pipe INVx1_ASAP7_75t_L 2] inverter_c4 inverter_c5
  set nor_c4 [lindex [spares $pipe NOR2x1_ASAP7_75t_L 1] 0]
  set nand_c5 [lindex [spares $pipe NAND2x1_ASAP7_75t_L 1] 0]
  set mux [lindex [spares $pipe OAI21x1_ASAP7_75t_L 1] 0]
  dict set plan $pipe [dict create not_size_0 $not_size_0 not_size_1 $not_size_1 extend_gate $extend_gate \
    extend_pin $extend_pin not_c5_size_0 $not_c5_size_0 sign_gate $sign_gate low_sign $low_sign byte_0 $byte_0 \
    inverter_c4 $inverter_c4 inverter_c5 $inverter_c5 nor_c4 $nor_c4 nand_c5 $nand_c5 mux $mux]
  progress "pipe $pipe: extend [$extend_gate getName]/$extend_pin on [$not_size_0 getName], sign [$sign_gate getName]/A2 on [$low_sign getName], byte 0 bit 7 [$byte_0 getName]"
}

# Report the slack of the paths that the change touches
# Every path through a changed pin, and the worst of each mode and corner.
set report [open $report_dir/byte_eco.rpt w]
file delete -force $report_dir/byte_eco_paths.rpt
puts $report "Byte sign-extension ECO on $start_db"
proc report_paths {label} {
  global plan report report_dir
  foreach mode {func shift} {
    read_mode $mode
    foreach corner {ss ff} {
      set scene [sta::find_scene $corner]
      puts $report [format "%s: %s %s worst setup %.1f ps, worst hold %.1f ps" $label $mode $corner \
        [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
    }
  }
  read_mode func
  dict for {pipe items} $plan {
    set pins [list [[dict get $items extend_gate] getName]/[dict get $items extend_pin] [[dict get $items sign_gate] getName]/A2]
    foreach pin $pins {
      foreach corner {ss ff} {
        foreach side {max min} {
          tee -quiet -append -file $report_dir/byte_eco_paths.rpt \
            [list puts "$label: pipe $pipe through $pin at $corner, [dict get {max setup min hold} $side]"]
          tee -quiet -append -file $report_dir/byte_eco_paths.rpt \
            [list report_checks -through [get_pins $pin] -path_delay $side -scenes $corner -format end]
        }
      }
    }
  }
  flush $report
}
report_paths before

# Rewire the spares
# Extend flag: NOR3 input ~c4_size[0] becomes ~c4_size[0] & c4_size[1], which lets size 0 through and
# still stops size 2. Sign: the low input of the AOI21 becomes c5_size[0] ? low : ~byte_0[7], built as
# OAI21(c5_size[0], byte_0[7], NAND2(c5_size[0], low)), which takes the sign of a 1-byte load from
# result byte 0. An AO21 with a NOR2 gives the same function, but in pipe 1 the AO21's B pin lies
# under kept M2 wires of the TLB data words, and the router could not reach it.
set changed_nets {}
set rewired {}
# The spares and their tie nets are dont_touch, so each is freed for its own rewiring and protected
# again after it.
proc connect {inst pin net} {
  global changed_nets rewired
  set protected [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend changed_nets $old
    set net_protected [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $net_protected
  }
  $iterm connect $net
  $inst setDoNotTouch $protected
  lappend changed_nets $net
  lappend rewired $inst
  progress "connected [$inst getName]/$pin to [$net getName][expr {$old eq "NULL" ? "" : ", was [$old getName]"}]"
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    fail "net $name exists already"
  }
  return $net
}

dict for {pipe items} $plan {
  dict with items {
    set size_0 [new_net eco_pipe${pipe}_c4_size_0]
    set short_size [new_net eco_pipe${pipe}_c4_size_2_or_6]
    connect $inverter_c4 A $not_size_0
    connect $inverter_c4 Y $size_0
    connect $nor_c4 A $size_0
    connect $nor_c4 B $not_size_1
    connect $nor_c4 Y $short_size
    connect $extend_gate $extend_pin $short_size

    set c5_size_0 [new_net eco_pipe${pipe}_c5_size_0]
    set not_low_selected [new_net eco_pipe${pipe}_not_low_selected]
    set low_or_byte_0 [new_net eco_pipe${pipe}_low_sign]
    connect $inverter_c5 A $not_c5_size_0
    connect $inverter_c5 Y $c5_size_0
    connect $nand_c5 A $c5_size_0
    connect $nand_c5 B $low_sign
    connect $nand_c5 Y $not_low_selected
    connect $mux A1 $c5_size_0
    connect $mux A2 $byte_0
    connect $mux B $not_low_selected
    connect $mux Y $low_or_byte_0
    connect $sign_gate A2 $low_or_byte_0
  }
}
set changed_nets [lsort -unique $changed_nets]
set rewired [lsort -unique $rewired]
progress "[llength $rewired] cells rewired, [llength $changed_nets] nets changed"

# Route the changed nets alone
# A scratch session from the DEF holds every other net as special wiring and routes the changed ones.
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
write_def $build_dir/eco_patched.def
set handle [open $build_dir/eco_nets.txt w]
puts $handle [join [lmap net $changed_nets {$net getName}] \n]
close $handle
file mkdir $build_dir/logs
set changed_names [lmap net $changed_nets {$net getName}]
progress "wrote eco_patched.def, routing [llength $changed_nets] nets"

# Copy the new wires into the database
# Each net's routing statement of the scratch DEF is encoded point by point, as the DEF reader does.
set tech [[ord::get_db] getTech]
proc encode {net tokens} {
  global tech block
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set x ""
  set y ""
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    switch -- $token {
      ROUTED - NEW {
        incr index
        set layer [$tech findLayer [lindex $tokens $index]]
        if {$layer eq "NULL"} {
          fail "unknown layer [lindex $tokens $index] in the routing of [$net getName]"
        }
        $encoder newPath $layer ROUTED
      }
      ( {
        set end [lsearch -start $index $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$end - 1}]]
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y $extension
        } else {
          $encoder addPoint $x $y
        }
        set index $end
      }
      RECT {
        lassign [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]] x1 y1 x2 y2
        $encoder addRect $x1 $y1 $x2 $y2
        incr index 6
      }
      default {
        set via [$tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$block findVia $token]
          if {$via eq "NULL"} {
            fail "unknown token $token in the routing of [$net getName]"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

# Route, copy and check until no rule is broken
# The router puts min-area patches beside its vias without holding the corner spacing of M2 and M3
# to the kept wires (8 corner spacing markers in a development run, each between a patch and a kept
# wire). The stage checks the changed nets' surroundings with every net regular, and stretches each
# such patch across the short side of its marker, so that it faces the neighbour at line spacing,
# until the check is clean. A marker at a via's landing, with no patch there, gets a patch over the
# landing that is stretched the same way.
# A marker that a stretch does not clear (it meets a marker stretched in the round before), or one of
# another type, sends the changed nets round that place: the routing session runs again with a
# routing obstruction on the marker's layer over the marker's box, grown on every side by one M3
# pitch (36 nm), which is wider than the corner spacing (20 nm), the end-of-line keepout (25 nm) and
# the end-to-end spacing (31 nm) of M2 and M3. The obstructions exist in the routing session only.
set dbu [$block getDbUnitsPerMicron]
set obstruction_margin [expr {round(0.036 * $dbu)}]
set max_routings 3
set max_rounds 10
file delete -force $build_dir/eco_obstructions.txt

proc route_changed {routing} {
  global threads flow_dir build_dir
  file delete -force $build_dir/eco_routed.def
  if {[catch {exec openroad -exit -no_init -threads $threads $flow_dir/byte_eco_route.tcl \
      > $build_dir/logs/byte_eco_route_$routing.log 2>@1}]} {
    fail "the routing session failed, see logs/byte_eco_route_$routing.log"
  }
  if {[catch {exec python3 $flow_dir/def_nets.py routing $build_dir/eco_routed.def $build_dir/eco_nets.txt \
      $build_dir/eco_routing.txt} message]} {
    fail $message
  }
  progress "routing $routing: $message, log logs/byte_eco_route_$routing.log"
}

set routing 1
route_changed $routing

# List each via's metal shapes, for patches over a via landing
set handle [open $build_dir/eco_vias.txt w]
foreach via [[ord::get_db_tech] getVias] {
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      puts $handle [join [list [$via getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
    }
  }
}
close $handle

set stretched {}
for {set round 1} {1} {incr round} {
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set handle [open $build_dir/eco_routing.txt]
  while {[gets $handle line] >= 0} {
    lassign $line name tokens
    encode [$block findNet $name] $tokens
  }
  close $handle

  # Check the rules around the changed nets
  set xs {}
  set ys {}
  foreach {- x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} \
      [regsub -all {RECT \([^)]*\)} [exec cat $build_dir/eco_routing.txt] {}]] {
    lappend xs $x
    lappend ys $y
  }
  set margin [expr {2 * $dbu}]
  set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  # The router's checker keeps the layout that it read first, so each round checks in a session of its own.
  set check_file $report_dir/byte_eco_check_$round.rpt
  file delete -force $check_file
  write_db $build_dir/eco_check.odb
  if {[catch {exec env CHECK_DB=$build_dir/eco_check.odb CHECK_BOX=$box CHECK_REPORT=$check_file \
      openroad -exit -no_init -threads $threads $flow_dir/byte_eco_check.tcl > $build_dir/logs/byte_eco_check_$round.log 2>@1}]} {
    fail "the rule check failed, see logs/byte_eco_check_$round.log"
  }
  set text ""
  if {[file exists $check_file]} {
    set handle [open $check_file]
    set text [read $handle]
    close $handle
  }
  set markers {}
  foreach {match type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      if {$name in $changed_names} {
        lappend markers [list $name $type $sources $layer \
          [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        break
      }
    }
  }
  set count [regexp -all {violation type:} $text]
  if {![regexp {byte_eco_check: (\d+) markers} [exec cat $build_dir/logs/byte_eco_check_$round.log] -> checked]} {
    fail "logs/byte_eco_check_$round.log gives no marker count"
  }
  if {$count != $checked} {
    fail "$check_file holds $count markers of the $checked that the check found"
  }
  progress "round $round: [llength $markers] rule markers on changed nets ($count in the box)"
  if {[llength $markers] == 0} {
    break
  }
  if {$round == $max_rounds} {
    fail "rule markers on changed nets are left after $round rounds, see $check_file"
  }

  # Sort the markers into those to stretch and those to route round
  set to_stretch {}
  set to_avoid {}
  foreach marker $markers {
    lassign $marker name type sources layer x1 y1 x2 y2
    set left [expr {$type ne "Corner Spacing"}]
    foreach old $stretched {
      lassign $old old_name - - old_layer old_x1 old_y1 old_x2 old_y2
      if {$old_name eq $name && $old_layer eq $layer &&
          $x1 <= $old_x2 && $x2 >= $old_x1 && $y1 <= $old_y2 && $y2 >= $old_y1} {
        set left 1
      }
    }
    progress "round $round: $type on $layer at $x1 $y1 $x2 $y2, $sources[expr {$left ? ", not cleared by a stretch" : ""}]"
    if {$left} {
      lappend to_avoid $marker
    } else {
      lappend to_stretch $marker
    }
  }

  # Route again round the markers that a stretch does not clear
  if {[llength $to_avoid] > 0} {
    if {$routing == $max_routings} {
      fail "rule markers that a stretch does not clear are left after $routing routings, see $check_file"
    }
    set handle [open $build_dir/eco_obstructions.txt a]
    foreach marker $to_avoid {
      lassign $marker name type sources layer x1 y1 x2 y2
      set obstruction [list $layer [expr {$x1 - $obstruction_margin}] [expr {$y1 - $obstruction_margin}] \
        [expr {$x2 + $obstruction_margin}] [expr {$y2 + $obstruction_margin}]]
      puts $handle [join $obstruction " "]
      progress "round $round: obstruction on [join $obstruction { }] for the next routing"
    }
    close $handle
    incr routing
    route_changed $routing
    set stretched {}
    continue
  }

  # Stretch the patch at each marker
  set handle [open $build_dir/eco_markers.txt w]
  foreach marker $to_stretch {
    # Write plain words, since a Tcl list would brace a name with escaped brackets
    lassign $marker name type sources layer x1 y1 x2 y2
    puts $handle [join [list $name $layer $x1 $y1 $x2 $y2] " "]
  }
  close $handle
  if {[catch {exec python3 $flow_dir/def_nets.py widen $build_dir/eco_routing.txt $build_dir/eco_markers.txt \
      $build_dir/eco_routing_widened.txt $build_dir/eco_vias.txt} message]} {
    fail $message
  }
  foreach line [split $message \n] {
    progress "round $round: $line"
  }
  file rename -force $build_dir/eco_routing_widened.txt $build_dir/eco_routing.txt
  set stretched $to_stretch
}
progress "copied the routing of [llength $changed_nets] nets"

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

# Compare the nets with the start
# Every changed net must carry the wires that were copied in, and every other net its start wires.
set failures {}
if {[catch {exec python3 $flow_dir/def_nets.py compare $start_dir/6_final.def $build_dir/6_final.def \
    $build_dir/eco_routing.txt $build_dir/eco_nets.txt} message]} {
  lappend failures "the net comparison failed: $message"
}
puts $report $message
progress $message

# Compare the cells with the start
set changed_cells {}
set placed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend failures "cell $name was added"
    continue
  }
  lassign [dict get $start_cells $name] master location orient pins
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    lappend failures "cell $name changed master or place"
  }
  set new_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend new_pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  if {$new_pins ne $pins} {
    lappend changed_cells $name
  }
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    incr placed_cells
  }
}
if {[llength [$block getInsts]] != [dict size $start_cells]} {
  lappend failures "the database has [llength [$block getInsts]] cells, the start [dict size $start_cells]"
}

# Report the change
set summary [format "%d cells rewired of %d without fill and taps (%.3f%%), 0 added; %d nets routed again" \
  [llength $changed_cells] $placed_cells [expr {100.0 * [llength $changed_cells] / $placed_cells}] \
  [llength $changed_nets]]
progress $summary
puts $report $summary
dict for {pipe items} $plan {
  set used [lmap key {inverter_c4 nor_c4 inverter_c5 nand_c5 mux} {[dict get $items $key] getName}]
  set left {}
  foreach inst [$block getInsts] {
    if {[string match spare_pipe${pipe}_* [$inst getName]] && [$inst getName] ni $used &&
        ![string match *_tie [$inst getName]]} {
      lappend left [$inst getName]
    }
  }
  puts $report "pipe $pipe spares used: [join $used {, }]"
  puts $report "pipe $pipe spares left: [join [lsort $left] {, }]"
}
foreach name $changed_cells {
  puts $report "rewired $name"
}
foreach net $changed_nets {
  puts $report "routed [$net getName]"
}

# Extract and report
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
read_parasitics $build_dir/6_final.spef
progress "extracted 6_final.spef"
report_paths after
close $report
puts [exec cat $report_dir/byte_eco.rpt]

foreach failure $failures {
  progress "FAIL $failure"
}
if {[llength $failures] > 0} {
  file rename -force $build_dir/6_final.odb $build_dir/6_final_failed.odb
  exit 1
}
progress "done"
