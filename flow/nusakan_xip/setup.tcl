# DESIGN
set design nusakan_xip
set rtl_files [lsort [glob -nocomplain rtl/*.v]]
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
set rtl_parameters {GHASH_DIGIT 32}
set sdc_files [dict create func constraints/nusakan_xip_func.sdc shift constraints/nusakan_xip_shift.sdc]

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_liberty_dir $kit/sg13g2_stdcell/lib
set sram_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set cell_corner [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C]
set sram_corner [dict create slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C]
set site CoreSite
set row_height 3.78
set site_width 0.48

# SYNTHESIS
set synth_clock_ps 7500
set synth_keep_hierarchy {xip_line_cache xip_tag_cache}   ;# fenced into the channels
set synth_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set tie_fanout_max 8      ;# the kit's fanout limit
set tie_share_radius 20.0   ;# um between a shared tie cell and another's place

# MACROS
# The planned instance names and the netlist instances that they stand for
set macro_patterns [dict create \
    u_line_way0 u_line_cache.g_way*0*.u_sram* \
    u_line_way1 u_line_cache.g_way*1*.u_sram* \
    u_line_way2 u_line_cache.g_way*2*.u_sram* \
    u_line_way3 u_line_cache.g_way*3*.u_sram* \
    u_line_tags u_line_cache.u_line_tags* \
    u_tag_tags u_tag_cache.u_tag_tags* \
    u_tag_way0 u_tag_cache.g_way*0*.u_sram* \
    u_tag_way1 u_tag_cache.g_way*1*.u_sram*]

# MACRO COLUMN
# Four back-to-back pairs along the west edge, north to south. The macros' pins lie on their
# south edge in R0, so the upper macro of a pair stays R0 and the lower one is mirrored (MX),
# and both pin edges face the channel between them. Each pin edge sits on a row boundary, so
# the channels hold whole rows.
set column {
    C1 {u_line_way0 u_line_way1}
    C2 {u_line_way2 u_line_way3}
    C3 {u_line_tags u_tag_tags}
    C4 {u_tag_way0 u_tag_way1}
}

# FLOORPLAN
# Outline frozen at RTL freeze. The routed base of run r05 has 690,392 um2 of standard
# cells, which need 1,340,567 um2 at 51.5%. With the macros' 660,061 um2 the core is
# 2,000,628 um2, or 1612.80 x 1243.62 um at 1.3:1 once rounded up to whole sites and rows
# (scripts/freeze_outline.tcl). The macro column keeps its width, so the extra height goes
# into the four channels.
set core_width 1612.80   ;# 3360 sites
set core_height 1243.62  ;# 329 rows
set core_margin_x 10.08  ;# on the site and track grids
set core_margin_y 11.34  ;# on the row grid
set channel_min 70.0
# C3 holds the tag stores' state and pseudo-LRU logic as well as its capture registers, and
# with equal channels of 25 rows global routing overflowed 251 gcells at its east end (run
# r07). It takes a row from each of the others.
set channel_row_shift [dict create C1 -1 C2 -1 C3 3 C4 -1]
set fence_channels [dict create u_line_cache {C1 C2 C3} u_tag_cache {C3 C4}]
set fence_density 0.45   ;# fill of a channel beyond which its logic is left free
set macro_halo_x 10.0   ;# east end of each macro
set macro_halo_y 1.0    ;# pin edges and back edges
# The macros' NWell reaches their back edge, and the kit's NW.b1 wants 1.8 um of PWell
# between NWells of different nets, so the back edges of neighbouring pairs keep a gap.
set macro_pair_gap 3.0
# Pins are frozen since the RTL freeze, and both revisions copy them from this file.
set frozen_pins flow/nusakan_xip/pins.txt
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set track_pitch_x 0.48
set track_pitch_y 0.42

# FETCH ADDRESS SELECT
# The fetch port's select stages into the line cache's macros, placed in a strip along the
# column's east edge where fetch_select_ports names the ports (none: placement decides)
set fetch_select_ports ""
set fetch_select_macros u_line_cache.*
set fetch_select_pins {^A_(ADDR|MEN|REN|WEN)}
set fetch_select_depth 12
set fetch_select_width 60.0

# FLOORPLAN TARGETS
# Placed densities. The outline is set for 51.5%, and above 54% the clock tree, hold repair
# and the ab revision no longer fit.
set utilization_max 0.54
set east_density_max 0.59   ;# below the 61% that the east region reached without fences
set channel_density_max 0.70

# SCAN
set scan_chains 8
set scan_cfg_chain 7
set scan_sync_ports {rst_core_n rst_cfg_n}

# PLACEMENT
set repair_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set place_density 0.58
set repair_max_slew 0.75   ;# a tenth of the clk_core period
# The last repair works on global-route parasitics, and in run r08 the sign-off read SRAM
# input slews up to 11% above the flow's own extraction, so repair keeps a margin on the
# Liberty limits.
set repair_margin 20
set max_wire_length 600
set place_repair_timing 1
set mouth_merge_macros ""   ;# line ways whose merge gates go to the channel mouths (none)
set mouth_merge_depth 40.0
set mouth_merge_buffer sg13g2_buf_4   ;# the select trees' buffers
set mouth_address_pins ""   ;# macro pins whose last select stage joins the merge gates (none)
set signal_layers {Metal2 Metal5}
set fence_by_nets 0   ;# new cells join the nearest channel fence
set sram_lead_at_placement 0   ;# placement times the SRAM clock pins with ideal clocks

# CLOCK TREE
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffer_distance 100
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set clock_leaf_buffer ""   ;# tree buffers driving only clock pins keep the builder's buf_8
set clock_leaf_slew 0.10
set clock_align_stage 0.085   ;# first guess of one buffer's delay, slow corner
set clock_trunk_step 150.0     ;# clk_core trunk buffers along the column's east edge, um
set clock_balance_tolerance 0.15  ;# a group this far ahead of its clock's latest is left, slow corner
set clock_delay_buffer sg13g2_buf_2
set clock_delay_cell sg13g2_dlygate4sd3_1
set clock_delay_cell_stage 0.55  ;# Liberty, slow corner, small load
# A clock gate whose output reaches further than this gets a drive buffer beside it: one
# leaf cluster, as in run r13
set clock_gate_drive_reach $cts_cluster_diameter
set sram_clock_lead 0.8      ;# SRAM clock pins ahead of the registers, slow corner
set clock_plan_spread 0.6          ;# register arrivals of one clock, slow corner
set clock_plan_alignment 0.15      ;# clk_cfg mean against clk_core mean
set clock_plan_lead_tolerance 0.25
set clock_plan_slew 0.15           ;# every clock pin, slow corner
set setup_margin 0.0
set hold_margin 0.05          ;# fast corner, against the extraction's spread
# The ECO round times parasitics extracted as the sign-off extracts them (corners.tcl), so
# its setup margin only covers the routing's changes after the repair. In r09 a round with a
# hold margin of 0.1 ns changed 1,320 nets, so hold is repaired without margin; hold passed at
# the sign-off in r09.
set eco_setup_margin 0.1
set eco_hold_margin 0.0
set eco_recover_area 0   ;# percent of paths with slack whose cells are sized down (none)
set eco_wire_buffer_paths 500   ;# failing paths whose long-wire buffers are drawn again
set hold_buffer_percent 20

# WIRE ESTIMATE
# The platform's values (setRC.tcl) put Metal5 at 0.086 fF/um and Metal2 at 2.5 ohm/um. Fitted
# to run r09's routed wires and the sign-off's typical extraction (scripts/fit_layer_rc.py
# over the 14,404 nets longer than 50 um), every layer has about 0.44 ohm/um and Metal5
# 0.199 fF/um. With the platform's values the route stage's estimate read -0.006 ns where
# the extraction read -0.719 ns. The global-route repair and the ECO round use the fitted
# values (kohm/um and pF/um, typical corner).
set layer_rc [dict create \
    Metal2 {0.44e-3 1.574e-4} \
    Metal3 {0.44e-3 1.900e-4} \
    Metal4 {0.44e-3 1.674e-4} \
    Metal5 {0.44e-3 1.989e-4}]

# ROUTING
set route_threads 8   ;# detailed routing is most of the run, and its result follows the thread count
set route_layer_adjustments [dict create Metal2 0.5 Metal3 0.2 Metal4 0.05 Metal5 0.0]
set route_congestion_iterations 10
set route_overflow_max 100   ;# gcell overflow that the detailed router is left to clear
set route_repair 1
set route_repair_setup 1
set route_end_iterations 64
set route_trial [expr {[info exists ::env(ROUTE_TRIAL)] && $::env(ROUTE_TRIAL)}]
set route_trial_iterations 3
set antenna_iterations 5
set antenna_ratio_margin 30
set antenna_route_rounds 3

# FINISH
set fill_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set antenna_cell sg13g2_antennanp
set feed_pitch 151.2   ;# chip TopMetal2 straps of one net, two block strap pitches
