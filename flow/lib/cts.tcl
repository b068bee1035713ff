source flow/lib/common.tcl
source flow/lib/corners.tcl
source flow/lib/report.tcl
read_corner_stage place
read_constraints func
set_parasitic_estimate
set_dont_use $repair_dont_use

# CLOCK TREE
step clock_tree
source $block_dir/clock.tcl
estimate_parasitics -placement
adopt_fenced_cells
detailed_placement
write_stage cts_tree

# PORT BUDGETS AFTER THE TREE
# The port delays now count from the registers' mean clock arrival, so the constraints are
# read again once the tree is built.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement
report_corner_timing cts_tree_timing
report_clock_latencies cts_latency

# ELECTRICAL REPAIR
# Feed buffers from the last legalization of placement and the tree's new loads are repaired
# before timing.
step repair_design
repair_electrical
read_constraints func

# TIMING REPAIR
# Scan shift paths need hold repair too, so the scan enable and mode are left free for it.
step repair_setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
step repair_hold
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
read_constraints func
adopt_fenced_cells
detailed_placement
check_placement -verbose

# CHECKS AND REPORTS
step reports
estimate_parasitics -placement
check_constraints
report_timing_summary cts_timing
report_corner_timing cts_corners
report_clock_latencies cts_latency_repaired
report_clock_skew > [stage_report cts_skew.rpt]
report_cts -out_file [stage_report cts_tree.rpt]

write_stage cts
save_layout_image cts
