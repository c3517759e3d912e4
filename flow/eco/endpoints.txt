# Registers and gate enables whose logic the release 1.1 change alters
# Each line holds a regular expression for the instance names of the synthesized netlist and the
# pin whose fan-in cone is copied.

# alarm rule
u_register_port\.overtemp_alarm\$.*                 D
# new register
u_register_port\.hysteresis\[\d\]\$.*               D
# configuration gate, whose enable gains the HYSTERESIS write
u_register_port\.u_configuration_gate\.u_icg        ENA
# read data of the new address
u_register_port\.reg_rdata\[\d\]\$.*                D
# read and write responses, since 0x0084 is now mapped
u_register_port\.reg_rresp\[\d\]\$.*                D
u_register_port\.reg_bresp\[\d\]\$.*                D
