source flow/nusakan_xip/clock.tcl
