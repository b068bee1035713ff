read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

# NETLIST
write_verilog $::env(SCAN_OUT)/nusakan_xip.v

# REPORTED CHAINS
set reported [dict create]
set file [open $::env(SCAN_REPORT)]
foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} continue
    dict lappend reported [lindex [split $line] 0] [lindex [split $line] 1]
}
close $file

# CONNECTIONS
# Scan inputs reached from a net through buffers and inverters, each with its polarity. Repair
# can put buffers on a chain, and their other loads are functional logic.
proc scan_loads {net polarity} {
    set found {}
    set queue [list [list $net $polarity]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net polarity
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [list port [$bterm getName] $polarity] }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop [$inst getName] $polarity]
            } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                lappend queue [list [[$inst findITerm X] getNet] $polarity]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend queue [list [[$inst findITerm Y] getNet] [expr {!$polarity}]]
            }
        }
    }
    return $found
}

# The port that clocks a net, through buffers, delay cells (the tree's balancing chains),
# inverters and clock gates
proc clock_root {net} {
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "undriven net [$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master] || [string match sg13g2_lgcp_* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return "[$inst getName] ($master)"
        }
    }
    return "no port"
}

# TRACE
# Each chain is followed from its scan input to its scan output and compared with the report,
# flop by flop, and each flop's clock is followed back to its port.
set failures 0
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
    set clock [expr {$chain == 7 ? "clk_cfg" : "clk_core"}]
    set expected [expr {[dict exists $reported $chain] ? [dict get $reported $chain] : {}}]
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL"} {
        puts "TRACE FAIL chain $chain: no port scan_in\[$chain\]"
        incr failures
        continue
    }
    set loads [scan_loads [$bterm getNet] 0]
    set order {}
    set visited [dict create]
    set wrong_clock 0
    set problem ""
    while {$problem eq ""} {
        if {[llength $loads] != 1} {
            set problem "[llength $loads] scan loads after position [llength $order]"
            break
        }
        lassign [lindex $loads 0] kind name polarity
        if {$kind eq "port"} {
            if {$name ne "scan_out\[$chain\]"} { set problem "ends on $name" }
            if {$polarity} { set problem "inverts" }
            break
        }
        if {[dict exists $visited $name]} {
            set problem "loops back to $name"
            break
        }
        dict set visited $name 1
        lappend order $name
        set inst [$block findInst $name]
        set root [clock_root [[$inst findITerm CLK] getNet]]
        if {$root ne $clock} {
            if {$wrong_clock < 5} { puts "TRACE FAIL chain $chain: $name is clocked from $root, not $clock" }
            incr wrong_clock
        }
        set loads [scan_loads [[$inst findITerm Q] getNet] $polarity]
        if {[$inst findITerm Q_N] ne "NULL"} {
            lappend loads {*}[scan_loads [[$inst findITerm Q_N] getNet] [expr {!$polarity}]]
        }
    }
    lappend lengths [llength $order]
    if {$problem ne ""} {
        puts "TRACE FAIL chain $chain: $problem"
        incr failures
    }
    if {$wrong_clock} {
        puts "TRACE FAIL chain $chain: $wrong_clock flops not on $clock"
        incr failures
    }
    if {$order ne $expected} {
        for {set position 0} {[lindex $order $position] eq [lindex $expected $position]} {incr position} {}
        puts "TRACE FAIL chain $chain: [llength $order] flops, report has [llength $expected], first difference at position $position"
        incr failures
    }
}
puts "TRACE lengths [join $lengths ,]"
if {$failures} {
    puts "TRACE FAIL $failures"
    exit 1
}
puts "TRACE PASS"
