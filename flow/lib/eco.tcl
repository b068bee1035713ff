source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
source flow/lib/gds.tcl
source $block_dir/eco.tcl
read_corner_stage final
set ::clock_tree_built 1
read_constraints func
set_parasitic_estimate
set_dont_use $repair_dont_use
set_thread_count $route_threads
dict for {layer adjustment} $route_layer_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# ECO ROUND
# The edits come from the Tcl file named by ECO_EDITS; without one the round only repairs.
step eco_round
set edits {}
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} { set edits [list source $::env(ECO_EDITS)] }
eco_round $edits

# DATABASE, NETLIST AND TIMING
step reports
rename_nets_apart
write_db $build_dir/eco.odb
write_def $build_dir/eco.def
write_verilog -remove_cells $fill_cells $build_dir/eco.v
extract_corners $build_dir/eco
# the port budgets' reference registers chosen again on the extraction
read_constraints func
report_timing_summary eco_timing
report_corner_timing eco_corners
report_clock_latencies eco_latency
report_densities eco_density
save_layout_image eco
stream_gds eco
