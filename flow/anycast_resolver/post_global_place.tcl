# Top after global placement

# Move the registers of lane outputs first, since the chains are stitched by location
source $::env(TOP_LANE_REGISTERS_TCL)
source $::env(TOP_SCAN_STITCH_TCL)
