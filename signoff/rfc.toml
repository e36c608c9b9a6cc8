include = "signoff/rfc.limits.toml"
design = "design.json"
# Each tool's time-out three times over: at 63,000 cells, a whole sign-off run beside another
# build (release run 1.4.2's record run) left 10 registers' next states undecided in equiv,
# which the same netlist proved alone. The mutants' proofs keep their own limit.
patience = 3

[files]
synth = "build/rfc/synth.v"
odb = "build/rfc/final.odb"
gds = "build/rfc/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
# Simulation takes the bench's model of the four macros, which behaves as the kit's and can hold
# one bit of one macro stuck during a chosen memory BIST run (tests/cases/bist/faults.txt).
# The Liberty views come from the kit's SRAM folder, whose files give the read data's capacitance limit in
# the library's unit. The SRAMs' fast view is characterised at -55 C and stands for the cells' fast_1p32V_m40C.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/rfc_sram_models.v"]
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = ["tb/rfc_sram_models.v"]
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["tb/rfc_sram_models.v"]
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
model = ["tb/rfc_sram_models.v"]
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.u_fifo.write_gray", "u_afe_capture.u_fifo.write_binary[3]", "u_afe_capture.u_fifo.read_gray", "u_afe_capture.u_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers. The top bit of a binary count equals that of its Gray code, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.realign_toggle"]
stages = 3
reason = "realignment request, a toggle into a three-flop synchronizer, one stage longer than the core-reset indication so that the indication masks the toggle's fall at a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.realign_done"]
reason = "realignment acknowledge, a toggle into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.core_alive", "u_afe_capture.u_core_alive_sync.stage2[0]"]
reason = "core-reset indication into the AFE domain and the FIFO write side's state back into the core, each a level into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.afe_alive"]
reason = "AFE reset indication, a level into a two-flop synchronizer in the core domain"

[[crossing]]
scheme = "qualified"
from = ["u_afe_capture.u_fifo.storage"]
reason = "FIFO entries are read only once the synchronized write pointer has passed them"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "afe_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through a reset synchronizer in each domain they reset"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "afe_rst_n"]
modes = ["shift"]
reason = "in test mode the reset ports bypass the synchronizers and reach the registers' resets directly"

# CONSTANT OUTPUTS
[[allow]]
what = "constant_output"
names = ["stat_data[31]"]
reason = "bit 31 of every status word is 0: the three word kinds are tagged 001, 010 and 011 in bits 31:29 (interface note, Status words)"

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and the clock gates' test enables connected in the layout flow"

# POWER
[power]
mode = "func"
# Full load is the bench's full run: three lanes with both components each and a refit every
# symbol period. The window is its fifth to eighth symbol periods of the AFE stream (8,832
# samples of 28.306 ns each, counted from the first sample), as in the own power ratios.
workload = "test=full"
from_ns = 1021000
to_ns = 2020800
# Five taps per rail from the chip's TopMetal2, each onto the rail's nearest TopMetal1 strap, at
# 10, 30, 50, 70 and 90% of the path from the top-left corner down the left edge and along the
# bottom edge. The power grid stage computes them for the box of 2,553 um (build/rfc/taps.txt).
sources.VDD = [["TopMetal1", 66.780, 2044.488], ["TopMetal1", 66.780, 1022.904], ["TopMetal1", 66.780, 13.120], ["TopMetal1", 1049.580, 13.120], ["TopMetal1", 2032.380, 13.120]]
sources.VSS = [["TopMetal1", 28.980, 2044.488], ["TopMetal1", 28.980, 1022.904], ["TopMetal1", 28.980, 12.710], ["TopMetal1", 1011.780, 12.710], ["TopMetal1", 2070.180, 13.120]]

# DECKS
# The kit's extra rules are left out, as a release of a block over 10,000 cells leaves them
# out: with them, a die of this size takes over an hour.
[decks]
extra_rules = false
