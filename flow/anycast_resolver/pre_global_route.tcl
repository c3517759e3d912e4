# Top before global route

# Route the clock trees on M5 to M7
# The tree is built with the wire values of M5, and its trunks run up to 300 um. Left to the
# lower layers, the trunks came out up to 400 ps slower than the tree builder planned, and
# the tree's skew grew with them.
set_routing_layers -clock M5-M7

# Space the long lane buses apart
# Half of their capacitance was coupling to their own neighbours, which sign-off's extraction
# counts as grounded (run top-crosstalk-01).
source [file join [file dirname [info script]] bus_spacing.tcl]
