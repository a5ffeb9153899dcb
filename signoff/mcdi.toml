# Sign-off configuration of the flat block mcdi
include = "signoff/mcdi.limits.toml"
design = "design.json"

# the build folder of the layout; another one is given with -D build_dir=PATH
[vars]
build_dir = "build/mcdi"

# kit SRAMs, simulated by our own models (the kit's model prints a line per access)
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]
lef = "$build_dir/antenna_views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]
lef = "$build_dir/antenna_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# layout files
[files]
synth = "$build_dir/1_synth/mcdi.v"
def = "$build_dir/9_final.def"
gds = "$build_dir/mcdi.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/mcdi_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcdi_shift.sdc"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no sky130hd cell meets at ss; each pin has a buffer of its own within 30 um and is held to the SDC's 1.5 ns"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan and are stitched by location after placement; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through a reset synchronizer on each clock; bounded by set_max_delay"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the clears straight from the pins"
