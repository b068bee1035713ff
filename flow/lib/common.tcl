# SETTINGS
set design_name $::env(DESIGN)
set block_dir flow/$design_name
set build_dir $::env(FLOW_BUILD)
source $block_dir/setup.tcl
set_thread_count 4

# LIBRARIES
proc liberty_files {corner} {
    global kit cell_liberty_dir cell_corner sram_corner sram_masters
    set files [list $cell_liberty_dir/sg13g2_stdcell_[dict get $cell_corner $corner].lib]
    foreach master $sram_masters {
        lappend files $kit/sg13g2_sram/lib/${master}_[dict get $sram_corner $corner].lib
    }
    return $files
}

proc read_libraries {{corner slow}} {
    foreach file [liberty_files $corner] { read_liberty $file }
}

proc read_physical_libraries {} {
    global tech_lef cell_lef kit sram_masters
    read_lef $tech_lef
    read_lef $cell_lef
    foreach master $sram_masters { read_lef $kit/sg13g2_sram/lef/$master.lef }
}

# STEP TIMES
set step_start [clock seconds]
proc step {name} {
    global step_start
    utl::report "STEP $name at [expr {[clock seconds] - $step_start}] s"
}

# STAGE DATABASES
proc read_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    read_libraries slow
}

proc write_stage {name} {
    global build_dir
    write_db $build_dir/$name.odb
}

proc stage_report {name} {
    global build_dir
    file mkdir $build_dir/reports
    return $build_dir/reports/$name
}

# PARASITIC ESTIMATE
proc set_parasitic_estimate {} {
    global platform signal_layers
    source $platform/setRC.tcl
    set_routing_layers -signal [join $signal_layers -] -clock [join $signal_layers -]
}

# CONSTRAINTS
# The SDC is read with its output captured, so that a warning (a name that matches nothing, a
# command that was not applied) stops the flow instead of scrolling past.
proc read_constraints {mode} {
    global sdc_files
    set file [dict get $sdc_files $mode]
    utl::redirectStringBegin
    set failed [catch {uplevel #0 [list source $file]} message]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} { utl::error FLW 1 "$file: $message" }
    set warnings [regexp -all -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $text]
    if {$warnings} { utl::error FLW 2 "$file: $warnings warnings while reading the constraints" }
}

proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {[string trim $text] ne ""} { utl::error FLW 3 "check_setup reports unconstrained or unclocked items" }
    utl::redirectStringBegin
    report_checks -unconstrained -format end -path_delay max -group_path_count 1000000
    set text [utl::redirectStringEnd]
    set count [regexp -all -line {\(unconstrained\)} $text]
    if {$count} {
        puts -nonewline $text
        utl::error FLW 4 "$count unconstrained endpoints"
    }
}

# SUPPLIES
proc check_supplies {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
    if {[llength $open]} {
        puts [join [lrange $open 0 19] \n]
        utl::error FLW 5 "[llength $open] supply pins are not connected to a supply net"
    }
}

# MACROS
proc macro_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    return $found
}

proc find_macro {pattern} {
    set found {}
    foreach inst [macro_instances] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { utl::error FLW 6 "macro pattern $pattern matches [llength $found] instances" }
    return [lindex $found 0]
}

proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [macro_instances] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
            utl::error FLW 7 "$name is not fixed in place"
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            utl::error FLW 8 "$name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} { utl::error FLW 9 "$name is off the manufacturing grid" }
        foreach other $boxes {
            lassign $other other_name ox0 oy0 ox1 oy1
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                utl::error FLW 10 "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name $x0 $y0 $x1 $y1]
    }
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# FENCED CELLS
# Buffers, clock buffers and tie cells that repair or the tree put beside the macros join the
# nearest channel fence, since the detailed placer would otherwise have to carry them out of
# the macro column. A cell that lands well inside the column, over a macro, goes to the
# column's east edge instead, as do the cache cells that the floorplan marked. A net between
# two channels that has no pin east of the column would have to cross a macro, and trial
# global routes left such nets over the macros as overflow instead of detouring them. Clock
# buffers stay with the tree.
proc box_distance {box x y} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {$dx + $dy}]
}

# The channel fences are the regions named in the column plan; other regions (the fetch
# select strip) hold cells east of the column.
proc channel_regions {} {
    set found {}
    foreach {channel pair} $::column {
        set region [[ord::get_db_block] findRegion $channel]
        if {$region ne "NULL"} { lappend found $region }
    }
    return $found
}

# With fence_by_nets a cell joins the nearest channel fence only where another pin on its
# nets lies in that channel, and goes east of the column otherwise. The nearest fence alone
# once took a repair buffer 385 um west of its driver and loads. A cell is never given to
# another channel's fence than the nearest: on run ab10's placement, a fence chosen by the
# most pins put cells of one net in two channels, and the channel feeds that followed strung
# a path from the sequencer into a tag way through six of them (-1.805 ns). A buffer or an
# inverter goes where its loads are, so only its output net counts: with its driver's pin
# counted, each fenced repair buffer took the next one of its chain into the fence, and in run
# ab11 a wire buffer whose two loads stood east of the column was legalized in C3 at
# x = 564 um, 410 um west of them, on the worst path (-0.216 ns after the timing ECO).
#
# A repeater whose output drives nothing, as the tree builder's dummy loads, counts its input
# net: with none counted, run ab13's tree stage put 20 dummy loads east of the column up to
# 780 um from their clock nets' registers (0.191 ns of tree slew on one of them, and two
# clock nets across the column).
proc net_in_channel {inst boxes column_x1 nearest} {
    set repeater [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
    if {$repeater} {
        set drives 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set drives 1 }
        }
        if {!$drives} { set repeater 0 }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {$repeater && ![$iterm isOutputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [$other getAvgXY] located x y
            if {!$located} { lassign [location [$other getInst]] x y }
            if {[pin_channel [list $x $y] $boxes $column_x1] eq [$nearest getName]} { return 1 }
        }
    }
    return 0
}

proc adopt_fenced_cells {{feed_channels 1}} {
    set block [ord::get_db_block]
    set column_x1 0
    foreach inst [macro_instances] { set column_x1 [expr {max($column_x1, [[$inst getBBox] xMax])}] }
    set core_x0 [[$block getCoreArea] xMin]
    set site [database_units $::site_width]
    set east_x [expr {$column_x1 + [database_units $::macro_halo_x]}]
    set east_x [expr {$core_x0 + int(ceil(double($east_x - $core_x0) / $site)) * $site}]
    set boxes {}
    foreach region [channel_regions] {
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] { lappend boxes [list $box $group] }
    }
    set adopted 0
    set moved_east 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} continue
        lassign [location $inst] x y
        if {$x >= $column_x1} continue
        set best ""
        foreach entry $boxes {
            lassign $entry box group
            set distance [box_distance $box $x $y]
            if {$best eq "" || $distance < $best_distance} {
                set best $group
                set best_distance $distance
            }
        }
        set over_macro [expr {$best_distance > [database_units 10] && ![string match clk* [$inst getName]]}]
        if {$::fence_by_nets && !$over_macro} {
            set over_macro [expr {![net_in_channel $inst $boxes $column_x1 $best]}]
        }
        if {$over_macro || [odb::dbBoolProperty_find $inst east_of_column] ne "NULL"} {
            $inst setLocation $east_x [lindex [$inst getLocation] 1]
            incr moved_east
            continue
        }
        $best addInst $inst
        incr adopted
    }
    utl::report "cells adopted by fences: $adopted, moved east of the column: $moved_east"
    separate_channel_nets $boxes $column_x1 $feed_channels
}

# The kit allows 2.5 ns of slew, so single-size cells (xor2_1, a221oi_1) would drive 100 fF
# of wire untouched. The flow repairs against a tighter limit of its own.
# ELECTRICAL REPAIR
# repair_design skips constant nets, and in the func mode scan_en and scan_mode are constant,
# so their case analysis is lifted while the nets are repaired. Buffers that land beside the
# macros join the nearest channel fence. The kit allows 2.5 ns of slew, so single-size cells
# (xor2_1, a221oi_1) would drive 100 fF of wire untouched, and the repair works to a tighter
# limit of its own.
proc repair_electrical {{parasitics -placement} {feed_channels 1}} {
    global max_wire_length repair_max_slew repair_margin
    set_max_transition $repair_max_slew [current_design]
    unset_case_analysis [get_ports {scan_en scan_mode}]
    if {$parasitics ne ""} { estimate_parasitics $parasitics }
    repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    adopt_fenced_cells $feed_channels
}

# DIODES BESIDE THE MACROS
# repair_antennas legalizes its diodes itself, and with the channel fences in place it could
# not place diodes beside the macro pins (DPL-0036), whatever the fences' type. The fences
# are taken down for the repair and put back with the same boxes and cells, and the new
# diodes in the channels join them.
proc repair_antennas_in_fences {args} {
    set block [ord::get_db_block]
    set fences {}
    foreach region [$block getRegions] {
        set box [lindex [$region getBoundaries] 0]
        set group [lindex [$region getGroups] 0]
        set cells [$group getInsts]
        lappend fences [list [$region getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $cells [$region getRegionType]]
        foreach inst $cells { $group removeInst $inst }
        odb::dbGroup_destroy $group
        odb::dbRegion_destroy $region
    }
    repair_antennas {*}$args
    foreach fence $fences {
        lassign $fence name x0 y0 x1 y1 cells type
        set region [odb::dbRegion_create $block $name]
        $region setRegionType $type
        odb::dbBox_create $region $x0 $y0 $x1 $y1
        set group [odb::dbGroup_create $region $name]
        foreach inst $cells { $group addInst $inst }
    }
    adopt_fenced_cells 0
}

# NETS BETWEEN CHANNELS
# A net whose pins lie in two channels gets, for each channel other than its driver's, a
# buffer at the column's east edge that drives that channel's pins. The net then reaches the
# other channel along the column's edge, where the vertical layers are free, at no cost in
# wire length. Repair puts one buffer in front of the pins of all four line ways, in one
# channel, and trial global routes then crossed the macros with the rest. On global routes
# the nets are only counted, since a buffer inserted there leaves the parasitics of the
# incremental router inconsistent (EST-0104). Clock nets are left to the tree builder, which
# skips a net that already has a buffer and would leave a feed's loads on one long wire.
proc pin_channel {location boxes column_x1} {
    lassign $location x y
    if {$x >= $column_x1} { return east }
    set best ""
    foreach entry $boxes {
        lassign $entry box group
        set distance [box_distance $box $x $y]
        if {$best eq "" || $distance < $best_distance} {
            set best [$group getName]
            set best_distance $distance
        }
    }
    return $best
}

proc clock_net {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK A_CLK GCLK}} { return 1 }
    }
    return 0
}

proc separate_channel_nets {boxes column_x1 feed_channels} {
    set block [ord::get_db_block]
    set added 0
    set found 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] || [clock_net $net]} continue
        set driver_channel ""
        set loads [dict create]
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            lassign [$iterm getAvgXY] located x y
            if {!$located} { set x [$box xCenter]; set y [$box yCenter] }
            set channel [pin_channel [list $x $y] $boxes $column_x1]
            if {[$iterm isOutputSignal]} {
                set driver_channel $channel
            } elseif {$channel ne "east"} {
                dict lappend loads $channel $iterm
            }
        }
        if {$driver_channel eq ""} continue
        set touched [dict keys $loads]
        if {$driver_channel ne "east"} { set touched [lsort -unique [linsert $touched 0 $driver_channel]] }
        if {[llength $touched] < 2} continue
        incr found
        if {!$feed_channels} continue
        dict for {channel pins} $loads {
            if {$channel eq $driver_channel} continue
            set ys [lmap iterm $pins {lindex [$iterm getAvgXY] 2}]
            set y [expr {([tcl::mathop::+ {*}$ys]) / [llength $ys]}]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
                -load_pins [lmap iterm $pins {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
                -location [list [microns [expr {$column_x1 + [database_units 5]}]] [microns $y]] \
                -buffer_name channel_feed -net_name channel_feed_net
            incr added
        }
    }
    utl::report "nets between channels: $found, buffers feeding a second channel: $added"
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ROUTING
# The router writes its congestion report only when some gcell overflows.
proc check_overflow {report} {
    global route_overflow_max route_trial
    set overflow 0
    if {[file exists $report]} {
        set file [open $report]
        foreach {match count} [regexp -all -inline {overflow:([0-9]+)} [read $file]] { incr overflow $count }
        close $file
    }
    utl::report "global routing overflow: $overflow"
    if {$overflow > $route_overflow_max && !$route_trial} {
        utl::error FLW 50 "global routing left $overflow gcells of overflow, above $route_overflow_max"
    }
}

# ANTENNAS AFTER ROUTING
# A diode added here costs another pass of the router over its neighbourhood. The repair
# reroutes its nets globally, and without -allow_congestion their guides are marked
# congested and the detailed router refuses them (DRT-0352). Legalizing the diodes moves
# routed cells, and in run r08 a wire buffer left its routes behind and the router stopped
# on the loose wires (DRT-0206). The repair moves cells itself, so they cannot be locked:
# every routed cell that moved loses the wires of its nets instead, and the router draws
# them again.
proc hold_routed_cells {} {
    global held_cells
    set held_cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set held_cells [$inst getName] [list $inst [$inst getLocation]]
    }
}

proc release_routed_cells {} {
    global held_cells
    set moved 0
    dict for {name entry} $held_cells {
        lassign $entry inst location
        if {[[ord::get_db_block] findInst $name] eq "NULL" || [$inst getLocation] eq $location} continue
        incr moved
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    utl::report "routed cells moved by the diodes: $moved"
}

# NET NAMES
# insert_buffer numbers its cells and nets from one counter, so a net can take the name of
# an instance (channel_feed11173), which Verilog does not allow in one module. Such nets
# get a suffix.
proc rename_nets_apart {} {
    set renamed 0
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new_name ${name}_net
        while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
        $net rename $new_name
        incr renamed
    }
    utl::report "nets renamed apart from instances: $renamed"
}
