include = "signoff/rfc.limits.toml"
design = "design.json"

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
# The Liberty views come from the kit's SRAM folder, whose files give the read data's capacitance limit in
# the library's unit. The SRAMs' fast view is characterised at -55 C and stands for the cells' fast_1p32V_m40C.
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow_1p08V_125C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typ_1p20V_25C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast_1p32V_m40C = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.u_fifo.write_gray", "u_afe_capture.u_fifo.write_binary[3]", "u_afe_capture.u_fifo.read_gray", "u_afe_capture.u_fifo.read_binary[3]"]
reason = "Gray-coded FIFO pointers into two-flop synchronizers. The top bit of a binary count equals that of its Gray code, and synthesis keeps one flop for both"

[[crossing]]
scheme = "synchroniser"
from = ["u_afe_capture.realign_toggle", "u_afe_capture.realign_done"]
reason = "realignment request and acknowledge, each a toggle into a two-flop synchronizer"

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

# TEST INSERTION
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched and the clock gates' test enables connected in the layout flow"

# POWER
[power]
mode = "func"
