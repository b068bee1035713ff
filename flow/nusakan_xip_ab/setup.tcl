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
# Revision ab adds 13% of cell area (517,702 against 457,687 um2 after synthesis) in the
# base's outline, so its placed densities stand higher than the base's.
set utilization_max 0.58
set east_density_max 0.64
