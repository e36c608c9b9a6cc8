# INTERFACE
# Port, bits, direction, clock at the boundary, edge of the L, and the outside delay in the
# modes func and shift ("half" is half the clock's period, "-" none).
set interface {
  core_clk    -     input   -         bottom            -     -
  core_rst_n  -     input   async     bottom            -     -
  afe_clk     -     input   -         notch_vertical    -     -
  afe_rst_n   -     input   async     notch_vertical    -     -
  afe_valid   -     input   afe_clk   notch_horizontal  11.0  10.0
  afe_data    0-15  input   afe_clk   notch_horizontal  11.0  10.0
  fft_valid   -     output  core_clk  bottom            3.3   10.0
  fft_data    0-15  output  core_clk  bottom            3.3   10.0
  fft_ready   -     input   core_clk  bottom            3.3   10.0
  tone_valid  -     input   core_clk  bottom            3.8   10.0
  tone_data   0-31  input   core_clk  bottom            3.8   10.0
  tone_ready  -     output  core_clk  bottom            3.8   10.0
  stat_valid  -     output  core_clk  bottom            4.2   10.0
  stat_data   0-31  output  core_clk  bottom            4.2   10.0
  stat_ready  -     input   core_clk  bottom            4.2   10.0
  mbist_start -     input   core_clk  bottom            half  10.0
  mbist_done  -     output  core_clk  bottom            half  10.0
  mbist_fail  -     output  core_clk  bottom            half  10.0
  scan_en     -     input   core_clk  bottom            -     -
  test_mode   -     input   -         bottom            -     -
  scan_in     0-6   input   core_clk  bottom            half  10.0
  scan_in     7     input   afe_clk   bottom            half  10.0
  scan_out    0-6   output  core_clk  bottom            half  10.0
  scan_out    7     output  afe_clk   bottom            half  10.0
}
set clock_ports {core_clk afe_clk}
set reset_ports {core_rst_n afe_rst_n}
set held_ports {scan_en test_mode}

# Bit 31 of every status word is 0, so the model has no arc to it.
set constant_outputs {stat_data[31]}

# Clock periods by mode
set clock_periods {
  func  {core_clk 8.333 afe_clk 28.306}
  shift {core_clk 40.0 afe_clk 40.0}
}

# Test controls by mode
set case_values {
  func  {scan_en 0 test_mode 0}
  shift {scan_en 1 test_mode 1}
}

# Entry for each port bit
set ports {}
foreach {name bits direction clock side func shift} $interface {
  if {$bits eq "-"} {
    dict set ports $name [list $direction $clock $side $func $shift]
    continue
  }
  lassign [split $bits -] first last
  if {$last eq ""} {
    set last $first
  }
  for {set bit $first} {$bit <= $last} {incr bit} {
    dict set ports "$name\[$bit\]" [list $direction $clock $side $func $shift]
  }
}
