# Synthesis

yosys -import
source flow/kit.tcl

set build_dir build/lsu
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set dir_ways 8
if {[info exists ::env(DIR_WAYS)]} {
  set dir_ways $::env(DIR_WAYS)
}
file mkdir $build_dir/reports

# Map to LVT alone. Repair after placement then swaps in SLVT only on the
# paths that miss, which keeps SLVT well under its share of the cells.
set ss_libs [cell_libs SS]
set lvt_libs [lsearch -all -inline $ss_libs *_LVT_*]
set lvt_logic_libs [lsearch -all -inline -not $lvt_libs *_SEQ_*]
set lvt_seq_lib [lsearch -inline $lvt_libs *_SEQ_*]

# Pass the kit's dont-use list to both mappers
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and macros as black boxes
foreach lib [concat $lvt_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL, package first
set sources [list rtl/lsu_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {$file ne "rtl/lsu_pkg.sv"} {
    lappend sources $file
  }
}
# The parameter is set at elaboration, because read_slang elaborates as it reads.
read_slang {*}$sources --top erromango_lsu -G DIR_WAYS=$dir_ways
hierarchy -check -top erromango_lsu
yosys proc

# Mark the wires that registers drive. Where a register also drives a port of its parent, the
# cleanup keeps the marked name, so that the flip-flop keeps the name it has in its own module.
setattr -set register_output 1 {t:$*dff*} {%co:+[Q]} w:* %i

# Keep the clock gates of the RTL
setattr -set keep 1 t:ICGx2_ASAP7_75t_L

# Map memories word by word, as the RTL writes them
# Left to the default, the memory passes join pairs of words of the replay queue into double-width
# words, and its flip-flops then carry names that the RTL does not have.
flatten
memory -nowiden -nosat

# Synthesize flat, keeping the state encodings of the RTL
synth -top erromango_lsu -flatten -nofsm -noabc
opt_clean -purge

# Name each flip-flop after its output so that equivalence and crossing checks can match it
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flip-flops
dfflibmap -liberty $lvt_seq_lib {*}$dont_use_args
opt -purge

# Map logic for the slow corner
set constraints_file $build_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_L"
puts $constraints "set_load 4.0"
close $constraints
set liberty_args {}
foreach lib $lvt_logic_libs {
  lappend liberty_args -liberty $lib
}

# Leave out the fraig, scorr and dc2 steps of ABC's default script. They rebuild the prefix trees of
# the address adder and the counters as ripple chains, which left the adder 260 ps short at SS.
set delay_target 1000
set script_file $build_dir/abc.script
set script [open $script_file w]
puts $script "strash; &get -n; &dch -f; &nf -D $delay_target; &put; buffer; upsize -D $delay_target; dnsize -D $delay_target; stime -p"
close $script
abc -D $delay_target -script $script_file -constr $constraints_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# Tie constants with one cell a bit, so that the scan stitch can remove the ties on scan_out
setundef -zero
hilomap -hicell $tie_high_cell H -locell $tie_low_cell L

# Buffer port feedthroughs
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# Report cells, area and flip-flops
set stat_args {}
foreach lib [concat $lvt_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
set report_file $build_dir/reports/synth_stat.txt
tee -q -o $report_file stat {*}$stat_args

# Count flip-flops, clock gates and macros
set report [open $report_file r]
set text [read $report]
close $report
set flip_flops 0
set clock_gates 0
set macros 0
foreach {line count cell} [regexp -all -inline -line {^\s+(\d+)\s+\S+\s+(\S+_ASAP7_75t_L|fake\S+)$} $text] {
  if {[string match DFF* $cell]} {
    incr flip_flops $count
  } elseif {[string match ICG* $cell]} {
    incr clock_gates $count
  } elseif {[string match fake* $cell]} {
    incr macros $count
  }
}
set report [open $report_file a]
puts $report "DIR_WAYS $dir_ways"
puts $report "Flip-flops $flip_flops"
puts $report "Clock gates $clock_gates"
puts $report "Macros $macros"
close $report
puts "synth: DIR_WAYS $dir_ways, $flip_flops flip-flops, $clock_gates clock gates, $macros macros"
