set design_name $::env(DESIGN)
set build_dir $::env(FLOW_BUILD)
source flow/$design_name/setup.tcl
file mkdir $build_dir/reports

# LIBRARIES
set liberty $cell_liberty_dir/sg13g2_stdcell_[dict get $cell_corner slow].lib
yosys read_liberty -lib $liberty
foreach master $sram_masters {
    yosys read_liberty -lib $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner slow].lib
}
set dont_use {}
foreach cell $synth_dont_use { lappend dont_use -dont_use $cell }

# ELABORATION
set parameters {}
dict for {name value} $rtl_parameters { lappend parameters -G $name=$value }
yosys read_slang {*}$rtl_files --top $design {*}$parameters --keep-hierarchy
yosys hierarchy -check -top $design

# GENERIC SYNTHESIS
# The SRAM macros and the instantiated clock gates come from the Liberty as black boxes,
# so flattening keeps them as instances. The fenced modules keep their boundary until
# after mapping, so that all their cells, not only the registers, carry the instance path.
foreach module $synth_keep_hierarchy { yosys setattr -mod -set keep_hierarchy 1 $module\$* }
yosys synth -top $design -flatten
yosys rename -wire
yosys opt -purge

# MAPPING
yosys techmap -map $platform/cells_latch.v
yosys dfflibmap -liberty $liberty {*}$dont_use
yosys opt
yosys setundef -zero

# ABC maps for delay with an area-recovery script, which gave faster logic than the
# default delay script on this kit. Buffering is left to repair_design after placement.
set abc_script "+strash;dch;map,-B,0.9;topo;stime,-c;upsize,-c;dnsize,-c"
set constraints [open $build_dir/abc.constr w]
puts $constraints "set_driving_cell sg13g2_buf_4"
puts $constraints "set_load 6.0"
close $constraints
yosys abc -D $synth_clock_ps -liberty $liberty {*}$dont_use -constr $build_dir/abc.constr -script $abc_script

# NETLIST CLEAN-UP
foreach module $synth_keep_hierarchy { yosys rename -enumerate $module\$* }
yosys setattr -mod -unset keep_hierarchy
yosys flatten
yosys rename -wire -suffix _reg t:sg13g2_dfrbp*
yosys splitnets
yosys opt_clean -purge
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf sg13g2_buf_1 A X
yosys check -assert -mapped

# REPORTS
yosys tee -q -o $build_dir/reports/synth_stat.txt stat -liberty $liberty
set all 0
set logic 0
set stat [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $stat] \n] {
    if {![regexp {^\s+([0-9]+)\s.*\s((sg13g2|RM_IHPSG13)_\S+)\s*$} $line -> count cell]} continue
    incr all $count
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_tie* $cell]} { incr logic $count }
}
close $stat
set counts [open $build_dir/reports/synth_cells.txt w]
puts $counts "cells $all"
puts $counts "cells_without_buffers_and_ties $logic"
close $counts
puts "cells $all, without buffers and ties $logic"

yosys write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
