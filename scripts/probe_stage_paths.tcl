# Worst setup paths of a stage's database on the flow's placement estimate, slow corner:
# every path group, the HRDATA registers, and the fetch port into the line cache's address
# and enable pins. Used to judge placement and tree-stage tries (run records ab06, ab07).
#   PROBE_STAGE=cts DESIGN=nusakan_xip_ab FLOW_BUILD=build/nusakan_xip_ab RTL_FILES=... \
#       openroad -no_init -exit scripts/probe_stage_paths.tcl
source flow/lib/common.tcl
source flow/lib/corners.tcl
set stage $::env(PROBE_STAGE)
read_corner_stage $stage
set ::clock_tree_built [expr {$stage ne "place"}]
read_constraints func
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
set_parasitic_estimate
estimate_parasitics -placement
puts "PROBE $stage"
report_worst_slack -max
report_tns
report_checks -path_delay max -format end -group_path_count 10 -scenes slow
set hrdata [get_pins u_fetch_port.fetch_hrdata*/D]
if {![llength $hrdata]} { utl::error FLW 80 "no HRDATA register found" }
puts "HRDATA [llength $hrdata]"
report_checks -to $hrdata -path_delay max -format end -group_path_count 5 -scenes slow
set ends {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHP*" u_line_cache*] -filter "direction == input"] {
    if {[regexp {/A_(ADDR|MEN|REN|WEN)} [get_full_name $pin]]} { lappend ends $pin }
}
if {![llength $ends]} { utl::error FLW 81 "no line cache macro pin found" }
puts "FETCH->LINE MACROS"
report_checks -from [get_ports fetch_*] -to $ends -path_delay max -format end -group_path_count 5 -scenes slow
report_checks -to $hrdata -path_delay max -fields {slew cap} -scenes slow -digits 3
