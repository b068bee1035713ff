source flow/nusakan_xip/setup.tcl

# DESIGN
# make ab-rtl writes the patched copy, and the ab targets pass its files in RTL_FILES. The
# flow's default list is the base RTL, which must never be built under the ab settings.
set rtl_files [lsort [glob -nocomplain build/ab/rtl/*.v]]
if {[info exists ::env(RTL_FILES)]} { set rtl_files $::env(RTL_FILES) }
if {[lsort $rtl_files] eq [lsort [glob -nocomplain rtl/*.v]]} {
    error "RTL_FILES names the base RTL: build revision ab with the make ab-* targets"
}
if {![llength $rtl_files]} { error "no ab RTL: run make ab-rtl" }

# FLOORPLAN TARGETS
# The requirements set about 56% as the final revision's utilization in the base's outline,
# the high end set by die cost. The east region, where the base reaches 58%, may rise to 64%.
set utilization_max 0.56
set east_density_max 0.64

# WAY MERGE
# ab's worst setup paths in run ab06 were hit paths from the tag state capture into the
# HRDATA registers, through way merge gates placed along the channels' full length (see
# the placement stage); its merge gates go to the channel mouths.
set mouth_merge_macros {u_line_cache.g_way*}

# CLOCK GATE DRIVE
# sg13g2_slgcp_1 reaches the plan's 0.15 ns of tree slew at the slow corner at about 21 fF
# (Liberty). One leaf cluster of reach (60 um of wire and a buf_8 input of 8 fF) stays
# below that on the estimate, but in run ab06 the routed wire to a builder's first buffer
# within that reach read 0.157 ns. A gate whose output reaches further than 20 um (12 fF,
# about 0.095 ns) gets its drive buffer.
set clock_gate_drive_reach 20.0

# LEAF CLOCK BUFFERS
# buf_4 reaches 0.10 ns of slew at the slow corner at about 50 fF (Liberty), which a
# cluster of eight registers within 60 um stays under; it takes 14.5 um2 against buf_8's
# 23.6 um2.
set clock_leaf_buffer sg13g2_buf_4

# FENCED CELLS
# A new cell beside the column joins the nearest channel fence only where its nets have a
# pin in that channel, and goes east of the column otherwise. In run ab07e a repair buffer whose driver and loads all stood
# east of the column was adopted by the nearest fence and legalized 385 um west of them.
set fence_by_nets 1

# SRAM CLOCK LEAD AT PLACEMENT
# The placement times the SRAM clock pins ahead of the ideal clock, as the sign-off will
# time them on the tree. That is the plan's lead of 0.8 ns plus the spread of the derates,
# 5% late on the registers' clock (mean L) and 5% early on the macros' (L - 0.8 ns), which
# is 0.05 * (2L - 0.8) = 0.27 ns at run ab17's L of 3.11 ns. With the plan's lead alone,
# ab17's placement read the fetch inputs into line way 0 at +0.019 ns, its final stage at
# -0.568 ns, and its signed stage missed on them with A_CLK 1.15 ns ahead of the input
# reference.
set sram_lead_at_placement 1
set sram_placement_lead 1.07

# CELL LIBERTY
# The sign-off times the standard cells with the flow platform's Liberty (revision 0.1.3),
# and the kit's own files are revision 0.1.4. On run ab08's layout the kit's files read
# setup 67 ps worse than the sign-off, which the repair spent area on, so revision ab
# times with the sign-off's files.
set cell_liberty_dir $platform/lib

# EAST GATE TAP
# The east region's 52 clock gates lie scattered over 590 by 960 um, and the builder's tree
# below their tap ended in buffers that drove seven gates each, one of them over 470 um (run
# ab08: 0.151 ns at the head of a gate's delay chain once routed, against the plan's
# 0.15 ns). The tap gets the clock tree stage's split tree instead.
set clock_split_taps {clk_tap_east_gates}
set clock_split_reach 250.0   ;# um from a split tree buffer to each of its loads

# ADDRESS STAGES AT THE CHANNEL MOUTHS
# In run ab18 the last select stage ahead of line way 1's address pins stood 400 um east of
# the column, and the fetch inputs into those pins read -0.49 ns at the final stage. With
# the stages held at their channel's mouth beside the way merge gates, a trial on the same
# RTL read -0.37 ns there (A_MEN of line way 0) and -0.11 ns on the address pins.
set mouth_address_pins {^A_(ADDR|MEN|WEN|REN)}

# TRANSFER START AT THE CHANNEL MOUTH
# The trial's remaining miss was the transfer start, which ran from the north pins to the
# fetch port's registers at the die's middle and back north to C1. Its combinational cells
# between the AHB inputs and the line cache's A_MEN pins are held at the mouth nearest the
# pins while global placement runs.
set mouth_start_ports {^fetch_(hsel|htrans\[[0-9]+\]|hready)$}
set mouth_start_pins {^A_MEN$}
set mouth_start_macros u_line_cache.*
set mouth_start_depth 10   ;# cell levels walked from the ports and from the pins
