source flow/lib/common.tcl
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_SOURCE)/$::env(VIEWS_STAGE).odb

# EXTRACTION
# As the sign-off extracts (corners.tcl): the kit's reference rules (IHP_rcx_patterns.rules),
# which are nominal only, with the sign-off's cut resistances and the corner's capacitance
# scale. The kit's min, nom and max sets were made with open-source tools, and on this block
# their nominal set gives about three times the wire capacitance of the reference set, so
# they are not used.
source flow/lib/corners.tcl
step extraction_$corner
set nominal $views_dir/${design_name}_${corner}_nominal
extract_corners $nominal [list $corner] 0
file rename -force ${nominal}_$corner.spef $views_dir/${design_name}_$corner.spef
file delete $nominal.spef
