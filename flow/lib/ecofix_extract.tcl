# Extraction of a database written by the timing ECO stage, in a session of its own: OpenROAD's
# extract_parasitics drops the router's patches (min-area and notch fills) from the database
# in memory, so the ECO stage keeps its own session free of it until its layout is written.
source flow/lib/common.tcl
source flow/lib/corners.tcl
read_db $::env(ECOFIX_DB)
extract_corners $::env(ECOFIX_SPEF) {slow fast} 0
