# Routing of the byte sign ECO's nets

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/kit.tcl
set build_dir [file normalize $::env(BUILD_DIR)]
set report_dir $build_dir/reports
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads
set start_time [clock seconds]

proc progress {message} {
  global start_time
  puts [format "byte_eco_route: %4d s  %s" [expr {[clock seconds] - $start_time}] $message]
  flush stdout
}

# Read the patched layout
# Start the session from the DEF. Special nets made in a session read from a database are known to
# crash the router, which was not tried here.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Drop the placement blockages, which the DEF reader refuses as written (SOFT and PARTIAL together)
# and which routing does not read
set handle [open $build_dir/eco_patched.def]
set text [read $handle]
close $handle
if {![regexp {\nBLOCKAGES \d+ ;\n(.*?)END BLOCKAGES\n} $text section body]} {
  progress "ERROR eco_patched.def has no BLOCKAGES section"
  exit 1
}
foreach line [split [string trim $body] \n] {
  if {![string match "*- PLACEMENT *" $line]} {
    progress "ERROR eco_patched.def has a blockage other than a placement one: $line"
    exit 1
  }
}
set handle [open $build_dir/eco_patched_routing.def w]
puts -nonewline $handle [string map [list $section \n] $text]
close $handle
read_def $build_dir/eco_patched_routing.def
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set handle [open $build_dir/eco_nets.txt]
set changed_names [split [string trim [read $handle]] \n]
close $handle
progress "read eco_patched.def, [llength $changed_names] nets to route"

# Find the patches of every net
# The wire path iterator gives segments and vias but not the router's rectangular patches, so those
# come from the DEF text.
if {[catch {exec python3 $flow_dir/def_nets.py patches $build_dir/eco_patched.def $build_dir/eco_patches.txt} message]} {
  progress "ERROR $message"
  exit 1
}
progress $message
set patches [dict create]
set handle [open $build_dir/eco_patches.txt]
while {[gets $handle line] >= 0} {
  dict lappend patches [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Hold every other net
# Each kept net becomes a special net whose wires and vias are special shapes, so that the router
# takes them as fixed and routes only the changed nets. Left as regular wires, the router moves some
# neighbours and the clock trunk to clear its own violations.
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || $name in $changed_names} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special_wire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        set box [$shape getBox]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $special_wire $via {*}[$shape getViaXY] NONE
        } else {
          odb::dbSBox_create $special_wire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr held_shapes
      }
    }
    if {[dict exists $patches $name]} {
      foreach patch [dict get $patches $name] {
        lassign $patch layer x1 y1 x2 y2
        odb::dbSBox_create $special_wire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
        incr held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
progress "held $held nets as special nets, $held_shapes shapes"

# Check the changed nets
foreach name $changed_names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    progress "ERROR net $name is not in eco_patched.def"
    exit 1
  }
  if {[$net getWire] ne "NULL"} {
    progress "ERROR net $name still has wires"
    exit 1
  }
}

# Keep the changed nets away from the rule markers that patch stretching left
# Each line of eco_obstructions.txt, which the stage writes, is one routing obstruction: layer x1 y1
# x2 y2 in database units. The obstructions exist in this session only.
set obstruction_file $build_dir/eco_obstructions.txt
if {[file exists $obstruction_file]} {
  set handle [open $obstruction_file]
  set obstructions 0
  while {[gets $handle line] >= 0} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(M\d+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$} [string trim $line] -> layer_name x1 y1 x2 y2]} {
      progress "ERROR unparsed line in eco_obstructions.txt: $line"
      exit 1
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      progress "ERROR eco_obstructions.txt names the unknown layer $layer_name"
      exit 1
    }
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    progress "obstruction on $layer_name at $x1 $y1 $x2 $y2"
    incr obstructions
  }
  close $handle
  progress "$obstructions routing obstructions"
}

# Route the changed nets
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $report_dir/byte_eco_congestion.rpt
progress "global route done"
# Stop after 20 iterations, since a pin that the kept wires cover stays unreachable in every later one.
detailed_route -output_drc $report_dir/byte_eco_drc.rpt -drc_report_iter_step 5 -droute_end_iter 20 -verbose 1
set violations 0
if {[file exists $report_dir/byte_eco_drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type:} [exec cat $report_dir/byte_eco_drc.rpt]]]
}
progress "detailed route done, $violations violations"
foreach name $changed_names {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    progress "ERROR net $name was not routed"
    exit 1
  }
}
if {$violations > 0} {
  progress "ERROR detailed routing left $violations violations, see byte_eco_drc.rpt"
  exit 1
}

# Write the routed nets
write_def $build_dir/eco_routed.def
progress "wrote eco_routed.def"
