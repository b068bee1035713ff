source flow/nusakan_xip/pdn.tcl
