# A test case may have read the settings and loaded a database already.
if {![info exists build_dir]} {
    if {[catch {source flow/lib/common.tcl} message]} {
        puts "FAIL settings: $message"
        puts "CLOCK PLAN FAIL 1"
        exit 1
    }
}

set failures 0
proc verdict {item ok figure {limit ""}} {
    global failures
    if {$ok} {
        puts "PASS $item: $figure"
    } else {
        puts "FAIL $item: $figure[expr {$limit eq "" ? "" : ", limit $limit"}]"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "CLOCK PLAN FAIL $failures"
        exit 1
    }
    puts "CLOCK PLAN PASS"
    exit 0
}

# DATABASE AND PARASITICS
# One corner a session, since a session with several corners mixes their clock latencies.
set corner slow
if {[info exists ::env(CLOCK_CORNER)]} { set corner $::env(CLOCK_CORNER) }
if {$corner ni [dict keys $cell_corner]} {
    verdict corner 0 "unknown corner $corner"
    finish
}
if {[ord::get_db_block] eq "NULL"} {
    set checked_db $build_dir/final.odb
    set checked_spef $build_dir/final.spef
    if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set checked_db $::env(CHECK_DB) }
    if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} { set checked_spef $::env(CHECK_SPEF) }
    foreach file [list $checked_db $checked_spef] {
        if {![file isfile $file]} {
            verdict input 0 "no file $file"
            finish
        }
    }
    foreach file [liberty_files $corner] { read_liberty $file }
    read_db $checked_db
    set ::clock_tree_built 1
    read_constraints func
    read_spef $checked_spef
    puts "database $checked_db, parasitics $checked_spef, corner $corner"
}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SINK GROUPS
# A register is gated when a clock gate drives its clock through tree buffers, and a channel
# register when it belongs to a channel fence (the SRAM capture registers and their
# neighbours).
# Tree buffers, the ECO round's larger clock buffers and the balancing delay cells.
proc clock_tree_cell {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return port }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match *lgcp* $master]} { return gate }
        if {![clock_tree_cell $master]} { return other }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set groups [dict create]
set tree_pins {}
set tree_nets [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set group sram
    } elseif {[clock_tree_cell $name]} {
        set output [pin_of [$inst findITerm X]]
        if {[llength [get_property $output clocks]]} {
            lappend tree_pins [pin_of [$inst findITerm A]] $output
            foreach term {A X} {
                set net [[$inst findITerm $term] getNet]
                if {$net ne "NULL"} { dict set tree_nets [$net getName] $net }
            }
        }
        continue
    } elseif {[string match *lgcp* $name]} {
        set iterm [$inst findITerm CLK]
        set group gate
        lappend tree_pins [pin_of [$inst findITerm GCLK]]
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} { dict set tree_nets [$net getName] $net }
    } else {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set group [expr {[clock_driver $iterm] eq "gate" ? "gated" : "free"}]
        if {[$inst getGroup] ne "NULL" && [[[$inst getGroup] getRegion] getName] in [dict keys $column]} { set group channel_$group }
    }
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set pin [pin_of $iterm]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        verdict clocked_[$inst getName] 0 "[llength $clocks] clocks at [get_full_name $pin]" 1
        continue
    }
    set clock [get_property $clocks name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    dict lappend groups "$clock $group" [list $arrival $slew [get_full_name $pin]]
    lappend tree_pins $pin
    dict set tree_nets [[$iterm getNet] getName] [$iterm getNet]
}

# COLUMN
# The tree is laid out from the floorplan: no clock net runs over the macro column. A pin
# west of the column's east edge belongs to the channel fence within 10 um of it. A net
# fails with a pin over a macro, with pins in two channels, or with a pin in a channel and
# one east of the column outside that channel's rows unless it also has a pin at the
# channel's mouth (east of the column, within 30 um of its edge and within the channel's
# rows), through which its wire can enter the channel.
set column_x1 0
foreach inst [macro_instances] { set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax])}] }
set channel_boxes [dict create]
foreach region [channel_regions] {
    foreach box [$region getBoundaries] { dict set channel_boxes [$region getName] $box }
}
proc clock_pin_place {iterm} {
    global column_x1 channel_boxes
    lassign [$iterm getAvgXY] located x y
    if {!$located} { lassign [location [$iterm getInst]] x y }
    if {$x >= $column_x1} { return [list east $x $y] }
    dict for {name box} $channel_boxes {
        set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
        set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
        if {$dx + $dy <= [database_units 10]} { return [list $name $x $y] }
    }
    return [list macro $x $y]
}
set clock_nets $tree_nets
set crossing {}
dict for {name net} $clock_nets {
    set places [dict create]
    set east_pins {}
    foreach iterm [$net getITerms] {
        lassign [clock_pin_place $iterm] place x y
        if {$place eq "east"} { lappend east_pins [list $x $y] } else { dict set places $place 1 }
    }
    set channels [lsort [dict keys $places]]
    set bad [expr {"macro" in $channels || [llength $channels] > 1}]
    if {!$bad && [llength $channels] == 1 && [llength $east_pins]} {
        set box [dict get $channel_boxes [lindex $channels 0]]
        set y0 [expr {[$box yMin] - [database_units 10]}]
        set y1 [expr {[$box yMax] + [database_units 10]}]
        set outside 0
        set mouth 0
        foreach pin $east_pins {
            lassign $pin x y
            if {$y < $y0 || $y > $y1} {
                set outside 1
            } elseif {$x <= $column_x1 + [database_units 30]} {
                set mouth 1
            }
        }
        set bad [expr {$outside && !$mouth}]
    }
    if {$bad} { lappend crossing "$name ([join [concat $channels [expr {[llength $east_pins] ? "east" : ""}]] " "])" }
}
foreach entry $crossing { puts "clock net over the column: $entry" }

# LATENCY AND SLEW BY GROUP
proc summary {entries} {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set slews [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

# The pins with the earliest and the latest arrival among entries.
proc extreme_pins {entries} {
    set sorted [lsort -real -index 0 $entries]
    return [list [lindex $sorted 0 2] [lindex $sorted end 2]]
}

puts [format "%-8s %-16s %6s %8s %8s %8s %8s %8s" clock group sinks min mean max spread slew]
foreach key [lsort [dict keys $groups]] {
    lassign [summary [dict get $groups $key]] count min mean max slew
    lassign $key clock group
    puts [format "%-8s %-16s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" $clock $group $count $min $mean $max [expr {$max - $min}] $slew]
}

proc registers {clock} {
    global groups
    set entries {}
    foreach group {free gated channel_free channel_gated} {
        if {[dict exists $groups "$clock $group"]} { lappend entries {*}[dict get $groups "$clock $group"] }
    }
    return $entries
}

# PLAN
# The budgets hold at the slow corner, where the tree was built; the other corners are
# reported.
foreach clock {clk_core clk_cfg} {
    if {![llength [registers $clock]]} {
        verdict registers_$clock 0 "no register clocked by $clock"
        finish
    }
}
if {![dict exists $groups "clk_core sram"] || [llength [dict get $groups "clk_core sram"]] != [llength [macro_instances]]} {
    verdict sram_clocks 0 "not every SRAM clock pin is on clk_core"
    finish
}
lassign [summary [registers clk_core]] count min core_mean max slew
lassign [summary [registers clk_cfg]] cfg_count cfg_min cfg_mean cfg_max cfg_slew
lassign [summary [dict get $groups "clk_core sram"]] sram_count sram_min sram_mean sram_max sram_slew
set tree_slew 0.0
set tree_slew_pin ""
foreach pin $tree_pins {
    set slew [get_property $pin slew_max_rise]
    if {$slew > $tree_slew} {
        set tree_slew $slew
        set tree_slew_pin [get_full_name $pin]
    }
}
puts [format "clock tree pins %d, worst slew %.3f ns at %s" [llength $tree_pins] $tree_slew $tree_slew_pin]
lassign [extreme_pins [registers clk_core]] core_first core_last
lassign [extreme_pins [registers clk_cfg]] cfg_first cfg_last

if {$corner eq "slow"} {
    verdict core_spread [expr {$max - $min <= $clock_plan_spread}] [format "clk_core registers %.3f to %.3f ns, spread %.3f ns (earliest %s, latest %s)" $min $max [expr {$max - $min}] $core_first $core_last] "$clock_plan_spread ns"
    verdict cfg_spread [expr {$cfg_max - $cfg_min <= $clock_plan_spread}] [format "clk_cfg registers %.3f to %.3f ns, spread %.3f ns (earliest %s, latest %s)" $cfg_min $cfg_max [expr {$cfg_max - $cfg_min}] $cfg_first $cfg_last] "$clock_plan_spread ns"
    set offset [expr {$cfg_mean - $core_mean}]
    verdict cfg_alignment [expr {abs($offset) <= $clock_plan_alignment}] [format "clk_cfg mean %.3f ns against clk_core %.3f ns, offset %.3f ns" $cfg_mean $core_mean $offset] "+-$clock_plan_alignment ns"
    foreach entry [dict get $groups "clk_core sram"] {
        lassign $entry arrival slew pin
        set lead [expr {$core_mean - $arrival}]
        verdict sram_lead [expr {abs($lead - $sram_clock_lead) <= $clock_plan_lead_tolerance}] [format "%s at %.3f ns, %.3f ns ahead of the registers" $pin $arrival $lead] "$sram_clock_lead +- $clock_plan_lead_tolerance ns"
    }
    verdict tree_slew [expr {$tree_slew <= $clock_plan_slew}] [format "worst slew %.3f ns on %d clock pins, at %s" $tree_slew [llength $tree_pins] $tree_slew_pin] "$clock_plan_slew ns"
    verdict column [expr {![llength $crossing]}] [format "%d of %d clock nets cross the macro column%s" [llength $crossing] [dict size $clock_nets] [expr {[llength $crossing] ? ", first [lindex $crossing 0]" : ""}]] "none"
}
finish
