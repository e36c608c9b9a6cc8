# UNCERTAINTY
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITION
# The cells' Liberty allows 2.5 ns, which let placement repair leave weak gates driving long
# wires at 2 ns edges. The limit makes repair buffer them.
set_max_transition 1.0 [current_design]
