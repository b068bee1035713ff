# CLOCK TREE
# The kit's fanout limit of 8 holds on clock nets too, so leaf clusters take at most eight
# sinks and the trunk gets a buffer every 100 um. The clock gates form the macro tree of
# clk_core, and clk_cfg gets its own tree from its port. The SRAM clock pins are taken off
# before the tree is built and fed afterwards at their own lead (see below), because the
# tree builder balances them with the registers.
set block [ord::get_db_block]
set sram_pins {}
foreach inst [macro_instances] { lappend sram_pins [$inst findITerm A_CLK] }
set sram_root [[lindex $sram_pins 0] getNet]
foreach pin $sram_pins { $pin disconnect }

clock_tree_synthesis \
    -root_buf [lindex $cts_buffers 0] \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -macro_clustering_size $cts_cluster_size \
    -macro_clustering_max_diameter $cts_cluster_diameter \
    -distance_between_buffers $cts_buffer_distance \
    -apply_ndr none \
    -repair_clock_nets
set_propagated_clock [all_clocks]

# CLOCK GATE OUTPUTS
# sg13g2_slgcp_1 is a weak driver, and the tree builder puts the root buffer of a gate's
# subtree in the middle of its registers, up to 400 um away along a channel. In run r08 such
# wires gave 1.53 ns of slew at the root buffers of the tag ways' capture trees. A gate whose
# output reaches further than one leaf cluster drives a tree buffer beside itself.
set gate_buffers 0
foreach inst [$block getInsts] {
    if {![string match *lgcp* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    lassign [$output getAvgXY] located x y
    set reach 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] located load_x load_y
        set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {[microns $reach] <= $cts_cluster_diameter} continue
    insert_buffer -net [get_nets [$net getName]] -buffer_cell [lindex $cts_buffers 0] \
        -location [list [microns $x] [microns $y]] -buffer_name gate_drive -net_name gate_drive_net
    incr gate_buffers
}
utl::report "clock gates given a buffer: $gate_buffers"

# SRAM CLOCK PINS
# Each macro pair gets one buffer in its channel, between the two A_CLK pins, fed from the
# ungated clk_core tree at the net whose arrival best matches the planned lead over the
# registers. Clocking the macros early shortens the read path into the DOUT capture
# registers and covers the macros' input hold time of up to 0.85 ns without delay cells.
proc clock_buffer_nets {root} {
    set nets {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getName] ni $::cts_buffers} continue
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} { lappend next $output }
            }
        }
        set frontier $next
    }
    return $nets
}

proc net_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    return [get_property [get_ports [[lindex [$net getBTerms] 0] getName]] arrival_max_rise]
}

proc register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property [get_property $pin clocks] name] ne $clock} continue
        if {[string match *lgcp* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$sum / $count}]
}

proc sram_pair_arrival {buffer} {
    set arrivals {}
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend arrivals [get_property [get_pins [[$iterm getInst] getName]/A_CLK] arrival_max_rise]
        }
    }
    return [tcl::mathfunc::max {*}$arrivals]
}

estimate_parasitics -placement
set sram_target [expr {[register_arrival clk_core] - $sram_clock_lead}]
set sram_buffers {}
foreach {channel pair} $column {
    set pins {}
    foreach name $pair { lappend pins [[find_macro [dict get $macro_patterns $name]] findITerm A_CLK] }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set x [expr {([tcl::mathop::+ {*}$xs]) / 2}]
    set y [expr {([tcl::mathop::+ {*}$ys]) / 2}]
    set net [odb::dbNet_create $block sram_clock_${channel}_net]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cts_buffers 0]] sram_clock_$channel]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach pin $pins { $pin connect $net }
    lappend sram_buffers $buffer
}
global_connect

# Two rounds: the first takes a stage delay of 0.15 ns for the buffer and its wire, and the
# second corrects each pair by the error that it measured.
set candidates {}
foreach net [clock_buffer_nets $sram_root] {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
    if {$loads < $cts_cluster_size} { lappend candidates $net }
}
set stage [dict create]
foreach buffer $sram_buffers { dict set stage [$buffer getName] 0.15 }
for {set round 0} {$round < 2} {incr round} {
    foreach buffer $sram_buffers {
        lassign [[$buffer findITerm A] getAvgXY] found x y
        set input [[$buffer findITerm A] getNet]
        if {$input ne "NULL"} { [$buffer findITerm A] disconnect }
        set best ""
        foreach net $candidates {
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$driver eq ""} continue
            lassign [$driver getAvgXY] found dx dy
            set distance [microns [expr {abs($dx - $x) + abs($dy - $y)}]]
            set cost [expr {abs([net_arrival $net] + [dict get $stage [$buffer getName]] - $sram_target) + $distance * 0.0002}]
            if {$best eq "" || $cost < $best_cost} {
                set best $net
                set best_cost $cost
            }
        }
        [$buffer findITerm A] connect $best
    }
    estimate_parasitics -placement
    foreach buffer $sram_buffers {
        set arrival [sram_pair_arrival $buffer]
        set source [net_arrival [[$buffer findITerm A] getNet]]
        dict set stage [$buffer getName] [expr {$arrival - $source}]
        utl::report [format "%s: fed from %s, A_CLK at %.3f ns against %.3f" [$buffer getName] [[[$buffer findITerm A] getNet] getName] $arrival $sram_target]
    }
}

# CLOCK ALIGNMENT
# clk_cfg has a few hundred registers and a shallow tree, so it would arrive about 1 ns
# ahead of clk_core. A chain of tree buffers at its root brings its mean arrival to that of
# clk_core at the slow corner, so that paths between the two clocks need no hold delay. The
# chain is built in rounds, each sized by the delay per buffer that the last one gave.
proc clock_gap {} {
    return [expr {[mean_clock_arrival clk_core slow] - [mean_clock_arrival clk_cfg slow]}]
}

estimate_parasitics -placement
set cfg_net [get_nets [[[$block findBTerm clk_cfg] getNet] getName]]
set gap [clock_gap]
set stage $clock_align_stage
set added 0
for {set round 0} {$round < 3 && $gap > $stage / 2} {incr round} {
    set stages [expr {round($gap / $stage)}]
    for {set index 0} {$index < $stages} {incr index} {
        insert_buffer -net $cfg_net -buffer_cell [lindex $cts_buffers 0] -buffer_name clock_align_$added
        incr added
    }
    estimate_parasitics -placement
    set next [clock_gap]
    set stage [expr {max(0.02, ($gap - $next) / $stages)}]
    set gap $next
}
utl::report [format "clk_cfg alignment: %d buffers, clk_core later by %.3f ns at the slow corner" $added $gap]
