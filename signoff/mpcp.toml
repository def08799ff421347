include = "signoff/mpcp.limits.toml"
design = "design.json"

# The AXI clock is divided from the core clock outside the block, with a
# fixed phase, so register fields cross as timed paths.
related_clocks = [["clk", "axi_aclk"]]

[files]
synth = "build/flow/results/sky130hd/mpcp/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/mpcp/base/6_final.odb"
gds = "build/flow/results/sky130hd/mpcp/base/6_final.gds"

# MODES
# The flow times scan_en as a free input; each sign-off mode holds it.
[[mode]]
name = "func"
sdc = ["constraints/mpcp.sdc", "constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Budgets for the ports that the specification leaves to this level: the
# resets get half a clock period in functional mode, and in scan shift every
# port gets half the shift period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 6.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# MACROS
# Run-time copies made by 'make views': the LEFs carry antenna gate area on
# every input and the Liberty files lack the 0.04 ns address slew limit. Both
# SRAMs have a typical view only. Their models are the project's quiet
# behavioural copies of the macros' timing.
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds"
lib = { typical = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib" }
model = ["sim/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"
lib = { typical = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
model = ["sim/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*/macro/addr0*", "*/macro/wmask0*", "*/macro/addr1*"]
reason = "The kit's SRAM Liberty limits address and mask transitions to 0.04 ns, which no standard cell drives at any corner; these pins are held to the SDC's 1.0 ns instead."

# SCAN
# Chains are stitched after placement. Until then scan_in drives nothing and
# scan_out is tied low in the RTL.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the layout flow; the RTL has the ports only"
