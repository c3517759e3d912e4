# Wire values of the kit, clock on M5

source $::env(PLATFORM_DIR)/setRC.tcl

# Take clock wires on M5, which the tree uses, not the kit's default estimate
set_wire_rc -clock -layer M5
