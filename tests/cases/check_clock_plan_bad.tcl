# A finished layout with three faults that the clock plan check must report: the buffer of
# the C1 macro pair fed from a register leaf net, so that both macros clock after the
# registers, a register of channel C3 clocked from a net of channel C1, which would cross the
# macro column, and the spread budget lowered to 10 ps.
source flow/lib/common.tcl
set checked_db $build_dir/final.odb
set checked_spef $build_dir/final.spef
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} { set checked_db $::env(CHECK_DB) }
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} { set checked_spef $::env(CHECK_SPEF) }
set corner slow
foreach file [liberty_files $corner] { read_liberty $file }
read_db $checked_db
set ::clock_tree_built 1
read_constraints func
read_spef $checked_spef
puts "database $checked_db, parasitics $checked_spef, corner $corner"
set block [ord::get_db_block]

# SRAM PAIR ON A LEAF
set buffer [$block findInst sram_clock_C1]
set leaf NULL
foreach inst [$block getInsts] {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [string match u_fetch_port.* [$inst getName]]} {
        set leaf [$iterm getNet]
        break
    }
}
[$buffer findITerm A] disconnect
[$buffer findITerm A] connect $leaf
puts "sram_clock_C1 fed from [$leaf getName]"

# A C3 REGISTER ON A C1 CLOCK NET
proc fenced_clock_pin {channel} {
    foreach inst [[ord::get_db_block] getInsts] {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ne $channel} continue
        set iterm [$inst findITerm CLK]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && ![string match *lgcp* [[$inst getMaster] getName]]} { return $iterm }
    }
    error "no clocked register in $channel"
}
set moved [fenced_clock_pin C3]
set target [[fenced_clock_pin C1] getNet]
$moved disconnect
$moved connect $target
puts "[[$moved getInst] getName] clocked from [$target getName]"

# SPREAD BUDGET
set clock_plan_spread 0.01

source scripts/check_clock_plan.tcl
