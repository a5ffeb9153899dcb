# Sign-off configuration of mcdi_lp, the flat block mcdi with spare cells and gated SRAM ports and banks
include = "signoff/mcdi_lp.limits.toml"
design = "design_lp.json"

# the build folder of the layout; another one is given with -D build_dir=PATH
[vars]
build_dir = "build/mcdi_lp"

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
sdc = ["constraints/mcdi_lp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mcdi_lp_shift.sdc"]

[[timing.macro_pin]]
name = ["*.u_sram/addr0*", "*.u_sram/addr1*", "*.u_sram/wmask0*"]
reason = "the SRAM view limits these pins to 0.04 ns, which no sky130hd cell meets at ss; each pin has a buffer of its own within 30 um and is held to the SDC's 1.0 ns"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flip-flops after the floorplan, spare scan flops join them after global placement, and all are stitched by location; the RTL ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the core's reset synchronizer and sampled on fab_clk by a two-stage synchronizer of its level; bounded by set_max_delay"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fab_rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, so the tester drives the clears straight from the pins"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n"]
to = ["u_cfg_cdc.u_fab_reset_copy.stage1", "u_cfg_cdc.u_fab_reset_copy.stage2"]
modes = ["func"]
reason = "the fabric reset is timed on fab_clk at the pin and reaches the core side only through its reset synchronizer, which clears the done toggle; the handshake reads its level from a fab_clk register through a synchronizer"

# handshake between the clocks, bounded by set_max_delay of one core period
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.acknowledge", "u_cfg_cdc.done_toggle", "u_cfg_cdc.request", "u_core.core_idle", "u_cfg_cdc.fab_running"]
reason = "one-bit request, acknowledge, idle, done and fabric reset level flags, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.shadow_width", "u_ahb_regs.shadow_height", "u_ahb_regs.shadow_parity", "u_ahb_regs.shadow_global", "u_ahb_regs.shadow_still", "u_ahb_regs.shadow_agree", "u_ahb_regs.shadow_cost"]
to = ["u_cfg_cdc.cfg_width", "u_cfg_cdc.cfg_height", "u_cfg_cdc.cfg_parity", "u_cfg_cdc.cfg_global", "u_cfg_cdc.cfg_still", "u_cfg_cdc.cfg_agree", "u_cfg_cdc.cfg_cost"]
reason = "the shadow holds still from START to the end of the handshake and is captured through the clock gate that the synchronized request opens"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.done_blocks"]
to = ["u_cfg_cdc.blocks"]
reason = "the block count holds still after the done toggle and is loaded on the edge of its synchronized copy"

# inputs that no register of the specification reads
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "ahb_hwdata[17]", "ahb_hwdata[18]", "ahb_hwdata[19]", "ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "the slave takes NONSEQ and SEQ alike, so HTRANS[0] is not needed, and no register has a bit above 16 that can be written"
