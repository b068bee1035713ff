source flow/nusakan_xip/floorplan.tcl
