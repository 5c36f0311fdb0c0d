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
# strips that flow/bumps.tcl draws as its pin, so each strip is fed at five
# points 4 um apart along its length (four where the grid ends the strip
# short of the notch). A row below is one strip.
[power]
mode = "func"
sources.VDD = [["M9",  19.08,  17.0], ["M9",  19.08,  21.0], ["M9",  19.08,  25.0], ["M9",  19.08,  29.0], ["M9",  19.08,  33.0],
              ["M9",  25.48,  17.0], ["M9",  25.48,  21.0], ["M9",  25.48,  25.0], ["M9",  25.48,  29.0], ["M9",  25.48,  33.0],
              ["M9",  31.88,  17.0], ["M9",  31.88,  21.0], ["M9",  31.88,  25.0], ["M9",  31.88,  29.0], ["M9",  31.88,  33.0],
              ["M9", 121.48,  17.0], ["M9", 121.48,  21.0], ["M9", 121.48,  25.0], ["M9", 121.48,  29.0], ["M9", 121.48,  33.0],
              ["M9", 127.88,  17.0], ["M9", 127.88,  21.0], ["M9", 127.88,  25.0], ["M9", 127.88,  29.0], ["M9", 127.88,  33.0],
              ["M9", 217.48,  17.0], ["M9", 217.48,  21.0], ["M9", 217.48,  25.0], ["M9", 217.48,  29.0], ["M9", 217.48,  33.0],
              ["M9", 223.88,  17.0], ["M9", 223.88,  21.0], ["M9", 223.88,  25.0], ["M9", 223.88,  29.0], ["M9", 223.88,  33.0],
              ["M9", 230.28,  17.0], ["M9", 230.28,  21.0], ["M9", 230.28,  25.0], ["M9", 230.28,  29.0], ["M9", 230.28,  33.0],
              ["M9",  70.28,  67.0], ["M9",  70.28,  71.0], ["M9",  70.28,  75.0], ["M9",  70.28,  79.0], ["M9",  70.28,  83.0],
              ["M9",  76.68,  67.0], ["M9",  76.68,  71.0], ["M9",  76.68,  75.0], ["M9",  76.68,  79.0], ["M9",  76.68,  83.0],
              ["M9",  83.08,  67.0], ["M9",  83.08,  71.0], ["M9",  83.08,  75.0], ["M9",  83.08,  79.0], ["M9",  83.08,  83.0],
              ["M9", 166.28,  67.0], ["M9", 166.28,  71.0], ["M9", 166.28,  75.0], ["M9", 166.28,  79.0], ["M9", 166.28,  83.0],
              ["M9", 172.68,  67.0], ["M9", 172.68,  71.0], ["M9", 172.68,  75.0], ["M9", 172.68,  79.0], ["M9", 172.68,  83.0],
              ["M9", 179.08,  67.0], ["M9", 179.08,  71.0], ["M9", 179.08,  75.0], ["M9", 179.08,  79.0], ["M9", 179.08,  83.0],
              ["M9",  19.08, 117.0], ["M9",  19.08, 121.0], ["M9",  19.08, 125.0], ["M9",  19.08, 129.0], ["M9",  19.08, 133.0],
              ["M9",  25.48, 117.0], ["M9",  25.48, 121.0], ["M9",  25.48, 125.0], ["M9",  25.48, 129.0], ["M9",  25.48, 133.0],
              ["M9",  31.88, 117.0], ["M9",  31.88, 121.0], ["M9",  31.88, 125.0], ["M9",  31.88, 129.0], ["M9",  31.88, 133.0],
              ["M9", 121.48, 117.0], ["M9", 121.48, 121.0], ["M9", 121.48, 125.0], ["M9", 121.48, 129.0], ["M9", 121.48, 133.0],
              ["M9", 127.88, 117.0], ["M9", 127.88, 121.0], ["M9", 127.88, 125.0], ["M9", 127.88, 129.0], ["M9", 127.88, 133.0]]
sources.VSS = [["M9",  67.08,  17.0], ["M9",  67.08,  21.0], ["M9",  67.08,  25.0], ["M9",  67.08,  29.0], ["M9",  67.08,  33.0],
              ["M9",  73.48,  17.0], ["M9",  73.48,  21.0], ["M9",  73.48,  25.0], ["M9",  73.48,  29.0], ["M9",  73.48,  33.0],
              ["M9",  79.88,  17.0], ["M9",  79.88,  21.0], ["M9",  79.88,  25.0], ["M9",  79.88,  29.0], ["M9",  79.88,  33.0],
              ["M9", 169.48,  17.0], ["M9", 169.48,  21.0], ["M9", 169.48,  25.0], ["M9", 169.48,  29.0], ["M9", 169.48,  33.0],
              ["M9", 175.88,  17.0], ["M9", 175.88,  21.0], ["M9", 175.88,  25.0], ["M9", 175.88,  29.0], ["M9", 175.88,  33.0],
              ["M9", 182.28,  17.0], ["M9", 182.28,  21.0], ["M9", 182.28,  25.0], ["M9", 182.28,  29.0], ["M9", 182.28,  33.0],
              ["M9",  22.28,  67.0], ["M9",  22.28,  71.0], ["M9",  22.28,  75.0], ["M9",  22.28,  79.0], ["M9",  22.28,  83.0],
              ["M9",  28.68,  67.0], ["M9",  28.68,  71.0], ["M9",  28.68,  75.0], ["M9",  28.68,  79.0], ["M9",  28.68,  83.0],
              ["M9", 118.28,  67.0], ["M9", 118.28,  71.0], ["M9", 118.28,  75.0], ["M9", 118.28,  79.0], ["M9", 118.28,  83.0],
              ["M9", 124.68,  67.0], ["M9", 124.68,  71.0], ["M9", 124.68,  75.0], ["M9", 124.68,  79.0], ["M9", 124.68,  83.0],
              ["M9", 131.08,  67.0], ["M9", 131.08,  71.0], ["M9", 131.08,  75.0], ["M9", 131.08,  79.0], ["M9", 131.08,  83.0],
              ["M9", 220.68,  67.0], ["M9", 220.68,  71.0], ["M9", 220.68,  75.0], ["M9", 220.68,  79.0],
              ["M9", 227.08,  67.0], ["M9", 227.08,  71.0], ["M9", 227.08,  75.0], ["M9", 227.08,  79.0],
              ["M9", 233.48,  67.0], ["M9", 233.48,  71.0], ["M9", 233.48,  75.0], ["M9", 233.48,  79.0],
              ["M9",  67.08, 117.0], ["M9",  67.08, 121.0], ["M9",  67.08, 125.0], ["M9",  67.08, 129.0], ["M9",  67.08, 133.0],
              ["M9",  73.48, 117.0], ["M9",  73.48, 121.0], ["M9",  73.48, 125.0], ["M9",  73.48, 129.0], ["M9",  73.48, 133.0],
              ["M9",  79.88, 117.0], ["M9",  79.88, 121.0], ["M9",  79.88, 125.0], ["M9",  79.88, 129.0], ["M9",  79.88, 133.0]]
