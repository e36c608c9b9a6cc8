# CLOCK ARRIVALS
# Port delays count from the mean arrival of the clock at the registers, which is the clock edge itself
# until the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set afe [at_mean_arrival afe_clk]

# SAMPLE INPUT
set_input_delay {*}$afe -max 11.0 [get_ports {afe_valid afe_data[*]}]
set_input_delay {*}$afe -min 0.0 [get_ports {afe_valid afe_data[*]}]

# FFT OUTPUT
set_output_delay {*}$core -max 3.3 [get_ports {fft_valid fft_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {fft_valid fft_data[*]}]
set_input_delay {*}$core -max 3.3 [get_ports fft_ready]
set_input_delay {*}$core -min 0.0 [get_ports fft_ready]

# TONE FEEDBACK
set_input_delay {*}$core -max 3.8 [get_ports {tone_valid tone_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {tone_valid tone_data[*]}]
set_output_delay {*}$core -max 3.8 [get_ports tone_ready]
set_output_delay {*}$core -min 0.0 [get_ports tone_ready]

# STATUS
set_output_delay {*}$core -max 4.2 [get_ports {stat_valid stat_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {stat_valid stat_data[*]}]
set_input_delay {*}$core -max 4.2 [get_ports stat_ready]
set_input_delay {*}$core -min 0.0 [get_ports stat_ready]

# MEMORY BIST
set core_half [expr {0.5 * [get_property [get_clocks core_clk] period]}]
set_input_delay {*}$core -max $core_half [get_ports mbist_start]
set_input_delay {*}$core -min 0.0 [get_ports mbist_start]
set_output_delay {*}$core -max $core_half [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$core -min 0.0 [get_ports {mbist_done mbist_fail}]

# SCAN CHAINS
set afe_half [expr {0.5 * [get_property [get_clocks afe_clk] period]}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_half $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max $core_half $core_chain_ends
set_output_delay {*}$core -min 0.0 $core_chain_ends
set_input_delay {*}$afe -max $afe_half [get_ports {scan_in[7]}]
set_input_delay {*}$afe -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$afe -max $afe_half [get_ports {scan_out[7]}]
set_output_delay {*}$afe -min 0.0 [get_ports {scan_out[7]}]
