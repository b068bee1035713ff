source flow/lib/common.tcl
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
read_db $::env(VIEWS_SOURCE)/final.odb

# EXTRACTION
# The kit's reference rules (IHP_rcx_patterns.rules, the set of the final stage) are
# nominal only, so every corner is extracted with them. The kit's min, nom and max sets
# were made with open-source tools, and on this block their nominal set gives about three
# times the wire capacitance of the reference set, so they are not used.
step extraction_$corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $views_dir/${design}_$corner.spef
