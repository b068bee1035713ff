source flow/nusakan_xip/eco.tcl
