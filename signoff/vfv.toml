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
variant = "base"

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
# Power
# -----------------------------------------------------------------------------

# Package bumps inside the L outline, 50 um checkerboard from (25, 25) um, as
# scripts/bump_map.tcl gives them at 256 x 160 um. The bump lands on the M9
# strips that flow/bumps.tcl draws as its pin, five strips on a 3.2 um pitch
# centred on the bump, so each strip is fed at five points 4 um apart along
# its length (four where the footprint stops short of the notch). A row
# below is one strip.
[power]
mode = "func"
sources.VDD = [["M9",  18.60,  17.0], ["M9",  18.60,  21.0], ["M9",  18.60,  25.0], ["M9",  18.60,  29.0], ["M9",  18.60,  33.0],
               ["M9",  21.80,  17.0], ["M9",  21.80,  21.0], ["M9",  21.80,  25.0], ["M9",  21.80,  29.0], ["M9",  21.80,  33.0],
               ["M9",  25.00,  17.0], ["M9",  25.00,  21.0], ["M9",  25.00,  25.0], ["M9",  25.00,  29.0], ["M9",  25.00,  33.0],
               ["M9",  28.20,  17.0], ["M9",  28.20,  21.0], ["M9",  28.20,  25.0], ["M9",  28.20,  29.0], ["M9",  28.20,  33.0],
               ["M9",  31.40,  17.0], ["M9",  31.40,  21.0], ["M9",  31.40,  25.0], ["M9",  31.40,  29.0], ["M9",  31.40,  33.0],
               ["M9",  18.60, 117.0], ["M9",  18.60, 121.0], ["M9",  18.60, 125.0], ["M9",  18.60, 129.0], ["M9",  18.60, 133.0],
               ["M9",  21.80, 117.0], ["M9",  21.80, 121.0], ["M9",  21.80, 125.0], ["M9",  21.80, 129.0], ["M9",  21.80, 133.0],
               ["M9",  25.00, 117.0], ["M9",  25.00, 121.0], ["M9",  25.00, 125.0], ["M9",  25.00, 129.0], ["M9",  25.00, 133.0],
               ["M9",  28.20, 117.0], ["M9",  28.20, 121.0], ["M9",  28.20, 125.0], ["M9",  28.20, 129.0], ["M9",  28.20, 133.0],
               ["M9",  31.40, 117.0], ["M9",  31.40, 121.0], ["M9",  31.40, 125.0], ["M9",  31.40, 129.0], ["M9",  31.40, 133.0],
               ["M9",  68.60,  67.0], ["M9",  68.60,  71.0], ["M9",  68.60,  75.0], ["M9",  68.60,  79.0], ["M9",  68.60,  83.0],
               ["M9",  71.80,  67.0], ["M9",  71.80,  71.0], ["M9",  71.80,  75.0], ["M9",  71.80,  79.0], ["M9",  71.80,  83.0],
               ["M9",  75.00,  67.0], ["M9",  75.00,  71.0], ["M9",  75.00,  75.0], ["M9",  75.00,  79.0], ["M9",  75.00,  83.0],
               ["M9",  78.20,  67.0], ["M9",  78.20,  71.0], ["M9",  78.20,  75.0], ["M9",  78.20,  79.0], ["M9",  78.20,  83.0],
               ["M9",  81.40,  67.0], ["M9",  81.40,  71.0], ["M9",  81.40,  75.0], ["M9",  81.40,  79.0], ["M9",  81.40,  83.0],
               ["M9", 118.60,  17.0], ["M9", 118.60,  21.0], ["M9", 118.60,  25.0], ["M9", 118.60,  29.0], ["M9", 118.60,  33.0],
               ["M9", 121.80,  17.0], ["M9", 121.80,  21.0], ["M9", 121.80,  25.0], ["M9", 121.80,  29.0], ["M9", 121.80,  33.0],
               ["M9", 125.00,  17.0], ["M9", 125.00,  21.0], ["M9", 125.00,  25.0], ["M9", 125.00,  29.0], ["M9", 125.00,  33.0],
               ["M9", 128.20,  17.0], ["M9", 128.20,  21.0], ["M9", 128.20,  25.0], ["M9", 128.20,  29.0], ["M9", 128.20,  33.0],
               ["M9", 131.40,  17.0], ["M9", 131.40,  21.0], ["M9", 131.40,  25.0], ["M9", 131.40,  29.0], ["M9", 131.40,  33.0],
               ["M9", 118.60, 117.0], ["M9", 118.60, 121.0], ["M9", 118.60, 125.0], ["M9", 118.60, 129.0], ["M9", 118.60, 133.0],
               ["M9", 121.80, 117.0], ["M9", 121.80, 121.0], ["M9", 121.80, 125.0], ["M9", 121.80, 129.0], ["M9", 121.80, 133.0],
               ["M9", 125.00, 117.0], ["M9", 125.00, 121.0], ["M9", 125.00, 125.0], ["M9", 125.00, 129.0], ["M9", 125.00, 133.0],
               ["M9", 128.20, 117.0], ["M9", 128.20, 121.0], ["M9", 128.20, 125.0], ["M9", 128.20, 129.0], ["M9", 128.20, 133.0],
               ["M9", 131.40, 117.0], ["M9", 131.40, 121.0], ["M9", 131.40, 125.0], ["M9", 131.40, 129.0], ["M9", 131.40, 133.0],
               ["M9", 168.60,  67.0], ["M9", 168.60,  71.0], ["M9", 168.60,  75.0], ["M9", 168.60,  79.0], ["M9", 168.60,  83.0],
               ["M9", 171.80,  67.0], ["M9", 171.80,  71.0], ["M9", 171.80,  75.0], ["M9", 171.80,  79.0], ["M9", 171.80,  83.0],
               ["M9", 175.00,  67.0], ["M9", 175.00,  71.0], ["M9", 175.00,  75.0], ["M9", 175.00,  79.0], ["M9", 175.00,  83.0],
               ["M9", 178.20,  67.0], ["M9", 178.20,  71.0], ["M9", 178.20,  75.0], ["M9", 178.20,  79.0], ["M9", 178.20,  83.0],
               ["M9", 181.40,  67.0], ["M9", 181.40,  71.0], ["M9", 181.40,  75.0], ["M9", 181.40,  79.0], ["M9", 181.40,  83.0],
               ["M9", 218.60,  17.0], ["M9", 218.60,  21.0], ["M9", 218.60,  25.0], ["M9", 218.60,  29.0], ["M9", 218.60,  33.0],
               ["M9", 221.80,  17.0], ["M9", 221.80,  21.0], ["M9", 221.80,  25.0], ["M9", 221.80,  29.0], ["M9", 221.80,  33.0],
               ["M9", 225.00,  17.0], ["M9", 225.00,  21.0], ["M9", 225.00,  25.0], ["M9", 225.00,  29.0], ["M9", 225.00,  33.0],
               ["M9", 228.20,  17.0], ["M9", 228.20,  21.0], ["M9", 228.20,  25.0], ["M9", 228.20,  29.0], ["M9", 228.20,  33.0],
               ["M9", 231.40,  17.0], ["M9", 231.40,  21.0], ["M9", 231.40,  25.0], ["M9", 231.40,  29.0], ["M9", 231.40,  33.0]]
sources.VSS = [["M9",  18.60,  67.0], ["M9",  18.60,  71.0], ["M9",  18.60,  75.0], ["M9",  18.60,  79.0], ["M9",  18.60,  83.0],
               ["M9",  21.80,  67.0], ["M9",  21.80,  71.0], ["M9",  21.80,  75.0], ["M9",  21.80,  79.0], ["M9",  21.80,  83.0],
               ["M9",  25.00,  67.0], ["M9",  25.00,  71.0], ["M9",  25.00,  75.0], ["M9",  25.00,  79.0], ["M9",  25.00,  83.0],
               ["M9",  28.20,  67.0], ["M9",  28.20,  71.0], ["M9",  28.20,  75.0], ["M9",  28.20,  79.0], ["M9",  28.20,  83.0],
               ["M9",  31.40,  67.0], ["M9",  31.40,  71.0], ["M9",  31.40,  75.0], ["M9",  31.40,  79.0], ["M9",  31.40,  83.0],
               ["M9",  68.60,  17.0], ["M9",  68.60,  21.0], ["M9",  68.60,  25.0], ["M9",  68.60,  29.0], ["M9",  68.60,  33.0],
               ["M9",  71.80,  17.0], ["M9",  71.80,  21.0], ["M9",  71.80,  25.0], ["M9",  71.80,  29.0], ["M9",  71.80,  33.0],
               ["M9",  75.00,  17.0], ["M9",  75.00,  21.0], ["M9",  75.00,  25.0], ["M9",  75.00,  29.0], ["M9",  75.00,  33.0],
               ["M9",  78.20,  17.0], ["M9",  78.20,  21.0], ["M9",  78.20,  25.0], ["M9",  78.20,  29.0], ["M9",  78.20,  33.0],
               ["M9",  81.40,  17.0], ["M9",  81.40,  21.0], ["M9",  81.40,  25.0], ["M9",  81.40,  29.0], ["M9",  81.40,  33.0],
               ["M9",  68.60, 117.0], ["M9",  68.60, 121.0], ["M9",  68.60, 125.0], ["M9",  68.60, 129.0], ["M9",  68.60, 133.0],
               ["M9",  71.80, 117.0], ["M9",  71.80, 121.0], ["M9",  71.80, 125.0], ["M9",  71.80, 129.0], ["M9",  71.80, 133.0],
               ["M9",  75.00, 117.0], ["M9",  75.00, 121.0], ["M9",  75.00, 125.0], ["M9",  75.00, 129.0], ["M9",  75.00, 133.0],
               ["M9",  78.20, 117.0], ["M9",  78.20, 121.0], ["M9",  78.20, 125.0], ["M9",  78.20, 129.0], ["M9",  78.20, 133.0],
               ["M9",  81.40, 117.0], ["M9",  81.40, 121.0], ["M9",  81.40, 125.0], ["M9",  81.40, 129.0], ["M9",  81.40, 133.0],
               ["M9", 118.60,  67.0], ["M9", 118.60,  71.0], ["M9", 118.60,  75.0], ["M9", 118.60,  79.0], ["M9", 118.60,  83.0],
               ["M9", 121.80,  67.0], ["M9", 121.80,  71.0], ["M9", 121.80,  75.0], ["M9", 121.80,  79.0], ["M9", 121.80,  83.0],
               ["M9", 125.00,  67.0], ["M9", 125.00,  71.0], ["M9", 125.00,  75.0], ["M9", 125.00,  79.0], ["M9", 125.00,  83.0],
               ["M9", 128.20,  67.0], ["M9", 128.20,  71.0], ["M9", 128.20,  75.0], ["M9", 128.20,  79.0], ["M9", 128.20,  83.0],
               ["M9", 131.40,  67.0], ["M9", 131.40,  71.0], ["M9", 131.40,  75.0], ["M9", 131.40,  79.0], ["M9", 131.40,  83.0],
               ["M9", 168.60,  17.0], ["M9", 168.60,  21.0], ["M9", 168.60,  25.0], ["M9", 168.60,  29.0], ["M9", 168.60,  33.0],
               ["M9", 171.80,  17.0], ["M9", 171.80,  21.0], ["M9", 171.80,  25.0], ["M9", 171.80,  29.0], ["M9", 171.80,  33.0],
               ["M9", 175.00,  17.0], ["M9", 175.00,  21.0], ["M9", 175.00,  25.0], ["M9", 175.00,  29.0], ["M9", 175.00,  33.0],
               ["M9", 178.20,  17.0], ["M9", 178.20,  21.0], ["M9", 178.20,  25.0], ["M9", 178.20,  29.0], ["M9", 178.20,  33.0],
               ["M9", 181.40,  17.0], ["M9", 181.40,  21.0], ["M9", 181.40,  25.0], ["M9", 181.40,  29.0], ["M9", 181.40,  33.0],
               ["M9", 218.60,  67.0], ["M9", 218.60,  71.0], ["M9", 218.60,  75.0], ["M9", 218.60,  79.0], ["M9", 218.60,  83.0],
               ["M9", 221.80,  67.0], ["M9", 221.80,  71.0], ["M9", 221.80,  75.0], ["M9", 221.80,  79.0], ["M9", 221.80,  83.0],
               ["M9", 225.00,  67.0], ["M9", 225.00,  71.0], ["M9", 225.00,  75.0], ["M9", 225.00,  79.0], ["M9", 225.00,  83.0],
               ["M9", 228.20,  67.0], ["M9", 228.20,  71.0], ["M9", 228.20,  75.0], ["M9", 228.20,  79.0], ["M9", 228.20,  83.0],
               ["M9", 231.40,  67.0], ["M9", 231.40,  71.0], ["M9", 231.40,  75.0], ["M9", 231.40,  79.0], ["M9", 231.40,  83.0]]
