set core_period 8.333

# RESET PORTS
# Both resets assert asynchronously and are released through synchronizers in the domains they reset,
# so the ports have no input delay. The bound keeps their recovery paths timed.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n afe_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n afe_rst_n}]

# AFE TO CORE
# The FIFO write pointer, the realignment acknowledge, the AFE running flag and the write side's
# state enter two-flop synchronizers.
set core_first_stages [get_cells {
    u_afe_capture.u_fifo.u_write_pointer_sync.stage1*
    u_afe_capture.u_realign_acknowledge_sync.stage1*
    u_afe_capture.u_afe_running_sync.stage1*
    u_afe_capture.u_write_running_sync.stage1*
}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks afe_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks afe_clk] -to $core_first_stages

# The FIFO words are read only at entries that the synchronized write pointer has passed.
set fifo_storage [get_cells u_afe_capture.u_fifo.storage*]
set_max_delay $core_period -ignore_clock_latency -from $fifo_storage -to [get_clocks core_clk]
set_false_path -hold -from $fifo_storage -to [get_clocks core_clk]

# CORE TO AFE
# The FIFO read pointer, the realignment request and the core-reset indication enter
# synchronizers.
set afe_first_stages [get_cells {
    u_afe_capture.u_fifo.u_read_pointer_sync.stage1*
    u_afe_capture.u_realign_request_sync.stage1*
    u_afe_capture.u_core_alive_sync.stage1*
}]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $afe_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $afe_first_stages
