# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name afe_clk -period 40.0 [get_ports afe_clk]

# TEST CONTROLS
# Scan shift with the clock gates held open and the reset synchronizers bypassed by the reset ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source flow/constraints/environment.sdc
source flow/constraints/shift_ports.sdc
source flow/constraints/crossings.sdc
