# CLOCK ARRIVALS
# Port delays count from the mean arrival of the clock at the registers, which is the clock edge itself
# until the clock tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set afe [at_mean_arrival afe_clk]

# CORE CLOCK PORTS
set core_inputs [get_ports {fft_ready tone_valid tone_data[*] stat_ready mbist_start scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {fft_valid fft_data[*] tone_ready stat_valid stat_data[*] mbist_done mbist_fail scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# AFE CLOCK PORTS
set afe_inputs [get_ports {afe_valid afe_data[*] scan_in[7]}]
set afe_outputs [get_ports {scan_out[7]}]
set_input_delay {*}$afe -max 10.0 $afe_inputs
set_input_delay {*}$afe -min 0.0 $afe_inputs
set_output_delay {*}$afe -max 10.0 $afe_outputs
set_output_delay {*}$afe -min 0.0 $afe_outputs
