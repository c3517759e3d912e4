# Top repair settings of laypnr

# Leave crosstalk to the extracted timing
# laypnr's repairs otherwise buffer every net into or over a lane against noise from its
# neighbours, a cure that no limit of this design asks for and that sign-off does not time.
# On the wires between the lanes and the shared slot that put a repeater every 25 um, about
# 115 ps per 100 um, and left the top 262 ps short at global route.
set_signoff_parts -noise_cures 0

# Trade area for speed
# Cells fill a fifth of the top's free rows, so area is cheap against period here.
set_opt_config -area_per_period 20

# Keep a buffer on every port
# Setup repair otherwise takes out port buffers that gain no time, and sign-off wants one
# between each port and its logic.
set_opt_config -keep_port_buffers 1
