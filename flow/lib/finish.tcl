source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/gds.tcl
source flow/lib/report.tcl
read_corner_stage route
set ::clock_tree_built 1
read_constraints func

# FILL
# Only filler cells: decap cells placed here break the routed Metal1.
step fill
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

rename_nets_apart

# NETLIST AND DATABASE
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $fill_cells $build_dir/final.v
write_sdc $build_dir/final.sdc

# PARASITICS AND TIMING
# Extracted as the sign-off extracts (corners.tcl): final.spef holds the nominal capacitance,
# final_slow.spef and final_fast.spef the corners' scaled copies that the timing reads.
step extraction
extract_corners $build_dir/final
report_timing_summary final_timing
report_corner_timing final_corners
report_clock_latencies final_latency
report_clock_skew > [stage_report final_skew.rpt]
report_densities final_density
save_layout_image final

# GDS
step gds
stream_gds final
