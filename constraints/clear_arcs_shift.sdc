# CLEAR ARCS
# The tester drives rst_n against scan_clk straight to every clear, so timing follows paths through clear
# arcs to the registers and macro pins that rst_n does not clear. Read after shift.sdc.
set ::sta_preset_clear_arcs_enabled 1
