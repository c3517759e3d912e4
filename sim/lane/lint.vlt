`verilator_config

// Scan inputs are connected when the chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/resolver_lane.sv" -match "*'scan_in'*"

// Member bit 30 is stored and read back but has no function
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/member_select.sv" -match "*'word'[30]*"

// The pick keeps only the upper bits of the product
lint_off -rule UNUSEDSIGNAL -file "*rtl/lane/member_select.sv" -match "*'product'[15:0]*"

// The assertion guard starts at 1 by its declaration, so that a random state before the first
// reset is not judged. Only the assertions read it.
lint_off -rule PROCASSINIT -file "*rtl/lane/resolver_lane.sv" -match "*'checks_off'*"
