# -----------------------------------------------------------------------------
# vfv.limits.toml       VFV slice sign-off limits
# -----------------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling, twice the estimated 50,000 instances, because synthesis
# settings alone move the count by half. The planned size is tracked
# by the placed instance count, not here.
cells = 100000

# -----------------------------------------------------------------------------
# Power integrity
# -----------------------------------------------------------------------------

# The specification allows 3% per rail at 1.25 times the workload's peak.
# Static drop is linear in current, so the bar at the peak is 3 / 1.25.
[limits]
ir_drop_pct = 2.4

# No macro power is added here. The fakeram Liberty views already draw
# about 3.2 mW a macro with a clock edge every cycle (1.345 pJ each edge,
# 129 uW leakage), which is at least the specification's estimate for
# either size (3.0 and 1.8 mW). Adding the estimates on top counted the
# SRAM power twice.

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# Bounding box of the L outline frozen with the RTL, 256 x 160 um, which
# gives the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max    = 40960

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# core clock, 1.125 GHz
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.8888
uncertainty_ns = [0.008, 0.025]

# AXI4-Lite clock, core divided by two outside the block
[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.7776
uncertainty_ns = [0.008, 0.025]

# scan shift, 100 MHz on every clock port
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.025]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

# ingress stream, parser abuts
[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# egress stream, queue manager farther away
[[timing.port]]
name      = "m_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# AXI4-Lite, against axil_clk
[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.890]
output_ns = [0.0, 0.890]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# interrupt, against axil_clk
[[timing.port]]
name      = "irq"
modes     = ["func"]
output_ns = [0.0, 0.890]
load_ff   = 4

# -----------------------------------------------------------------------------
# Throughput and latency, from the testbench's workload run
# -----------------------------------------------------------------------------

# segments accepted per offered cycle under the sustained flood, in percent
[[goal]]
figure = "bench_throughput_pct"
min    = 100

# worst RTP verdict, first beat in to its verdict beat out, not behind a SIP verdict
[[goal]]
figure = "bench_rtp_verdict_cycles"
max    = 10

# worst SIP verdict, last beat in to last beat out
[[goal]]
figure = "bench_sip_verdict_cycles"
max    = 14
