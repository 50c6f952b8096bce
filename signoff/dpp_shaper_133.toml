# Deconvolution shaper at 133.3 MHz: the implementation's part of the sign-off configuration
include = "signoff/dpp_shaper_133.limits.toml"
design = "designs/dpp_shaper_133.json"

[files]
synth = "build/dpp2_133/synth/dpp_shaper_133.v"
def = "build/flow/dpp_shaper_133/9_final.def"
gds = "build/flow/dpp_shaper_133/final.gds"

# The I/O library at every corner, as at the top level
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]
[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/dpp_shaper_133.sdc"]
[[mode]]
name = "shift"
sdc = ["constraints/dpp_shaper_133.sdc"]

# Macros; the coefficient SRAM is not in the shaper, but the chip's testbench that tests it needs its model
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Boundary budgets, against the mean clock arrival at the registers
[[timing.port]]
name = ["*"]
input_ns = [0.1, 5.0]
output_ns = [0.0, 5.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20

# Unread port
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the port list is fixed, and the top level already takes the shaper's reset from the pin in test mode"

# Scan, added by the layout after the floorplan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_en", "test_mode", "scan_in", "scan_out"]
stage = "layout"
reason = "scan flops and the chain are added after the floorplan, and the RTL ties scan_out low"
