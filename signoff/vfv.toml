# -----------------------------------------------------------------------------
# signoff/vfv.toml     sign-off configuration of the VFV slice
# -----------------------------------------------------------------------------

include = "signoff/vfv.limits.toml"
design  = "design.json"
patience = 4

# axil_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axil_clk"]]

# flow variant whose results are judged (-D variant=NAME)
[vars]
variant = "eco"

# The design's bench with probes on the SRAM pins, which compares every table
# with the reference model after the drains and at the end of each run.
# Packet counts reach no port, so only this bench sees them.
[[extra_bench]]
top       = "vfv_tb"
files     = ["tb/vfv_ref.sv", "tb/vfv_stim.sv", "tb/vfv_axil_request.sv", "tb/vfv_tb_if.sv",
             "tb/vfv_bench.sv", "tb/vfv_tb.sv", "tb/vfv_table_probe.sv"]
plusargs  = ["+test=workload +tables", "+test=media +tables", "+test=window +tables",
             "+test=ways +tables"]
timescale = "1ns/1ps"

[files]
synth = "build/flow/results/asap7/vfv/$variant/1_2_yosys.v"
odb   = "build/flow/results/asap7/vfv/$variant/6_final.odb"
gds   = "build/flow/results/asap7/vfv/$variant/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/vfv_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/vfv_shift.sdc"]

# -----------------------------------------------------------------------------
# Ports the specification leaves to the block
# -----------------------------------------------------------------------------

# clock ports, from the chip's clock unit
[[timing.port]]
name   = "*clk"
modes  = ["func"]
driver = "BUFx2_ASAP7_75t_R"

# core reset, half a core cycle from the chip's reset unit
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.445]
driver   = "BUFx2_ASAP7_75t_R"

# AXI4-Lite reset, as the AXI4-Lite inputs
[[timing.port]]
name     = "axil_rst_n"
modes    = ["func"]
input_ns = [0.0, 0.890]
driver   = "BUFx2_ASAP7_75t_R"

# scan ports in the functional mode, half a cycle of their chain's clock
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.444]
output_ns = [0.0, 0.444]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# every port in the shift mode keeps at least the tightest functional budget
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-D scan flops are swapped in and stitched after synthesis"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite access is answered OKAY (interface, section 2.3)"

[[allow]]
what   = "unread_input"
names  = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is 32 bits wide at a word address (interface, section 6)"

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

# -----------------------------------------------------------------------------
# Power: package bumps inside the L outline, 50 um checkerboard, as the
# bump map of scripts/bump_map.tcl gives them at 256 x 160 um
# -----------------------------------------------------------------------------

[power]
mode = "func"
sources.VDD = [["M9",  25.0,  15.0], ["M9", 125.0,  15.0], ["M9", 225.0,  15.0],
               ["M9",  75.0,  65.0], ["M9", 175.0,  65.0], ["M9",  25.0, 115.0],
               ["M9", 125.0, 115.0]]
sources.VSS = [["M9",  75.0,  15.0], ["M9", 175.0,  15.0], ["M9",  25.0,  65.0],
               ["M9", 125.0,  65.0], ["M9", 225.0,  65.0], ["M9",  75.0, 115.0]]
