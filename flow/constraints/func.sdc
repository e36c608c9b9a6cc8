# CLOCKS
create_clock -name core_clk -period 8.333 [get_ports core_clk]
create_clock -name afe_clk -period 28.306 [get_ports afe_clk]

# TEST CONTROLS
# Functional operation holds scan shift off and keeps the reset synchronizers in the reset path.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source flow/constraints/environment.sdc
source flow/constraints/func_ports.sdc
source flow/constraints/crossings.sdc
