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
        if {$master ni $::cts_buffers} { return other }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return none
}

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set groups [dict create]
set tree_pins {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set iterm [$inst findITerm A_CLK]
        set group sram
    } elseif {$name in $cts_buffers} {
        set output [pin_of [$inst findITerm X]]
        if {[llength [get_property $output clocks]]} { lappend tree_pins [pin_of [$inst findITerm A]] $output }
        continue
    } elseif {[string match *lgcp* $name]} {
        set iterm [$inst findITerm CLK]
        set group gate
        lappend tree_pins [pin_of [$inst findITerm GCLK]]
    } else {
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} continue
        set group [expr {[clock_driver $iterm] eq "gate" ? "gated" : "free"}]
        if {[$inst getGroup] ne "NULL"} { set group channel_$group }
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
}

# LATENCY AND SLEW BY GROUP
proc summary {entries} {
    set arrivals [lmap entry $entries {lindex $entry 0}]
    set slews [lmap entry $entries {lindex $entry 1}]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    return [list [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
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
set tree_slew [tcl::mathfunc::max {*}[lmap pin $tree_pins {get_property $pin slew_max_rise}]]
puts [format "clock tree pins %d, worst slew %.3f ns" [llength $tree_pins] $tree_slew]

if {$corner eq "slow"} {
    verdict core_spread [expr {$max - $min <= $clock_plan_spread}] [format "clk_core registers %.3f to %.3f ns, spread %.3f ns" $min $max [expr {$max - $min}]] "$clock_plan_spread ns"
    verdict cfg_spread [expr {$cfg_max - $cfg_min <= $clock_plan_spread}] [format "clk_cfg registers %.3f to %.3f ns, spread %.3f ns" $cfg_min $cfg_max [expr {$cfg_max - $cfg_min}]] "$clock_plan_spread ns"
    set offset [expr {$cfg_mean - $core_mean}]
    verdict cfg_alignment [expr {abs($offset) <= $clock_plan_alignment}] [format "clk_cfg mean %.3f ns against clk_core %.3f ns, offset %.3f ns" $cfg_mean $core_mean $offset] "+-$clock_plan_alignment ns"
    foreach entry [dict get $groups "clk_core sram"] {
        lassign $entry arrival slew pin
        set lead [expr {$core_mean - $arrival}]
        verdict sram_lead [expr {abs($lead - $sram_clock_lead) <= $clock_plan_lead_tolerance}] [format "%s at %.3f ns, %.3f ns ahead of the registers" $pin $arrival $lead] "$sram_clock_lead +- $clock_plan_lead_tolerance ns"
    }
    verdict tree_slew [expr {$tree_slew <= $clock_plan_slew}] [format "worst slew %.3f ns on %d clock pins" $tree_slew [llength $tree_pins]] "$clock_plan_slew ns"
}
finish
