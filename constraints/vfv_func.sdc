# -----------------------------------------------------------------------------
# constraints/vfv_func.sdc        functional mode constraints
# -----------------------------------------------------------------------------

# Times in ps, loads in fF, as in the ASAP7 Liberty files.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 888.8  -waveform {0 444.4} [get_ports clk]

# The AXI4-Lite clock is the core clock divided by two outside the block, with
# rising edges aligned, so both start at time zero and every path between them
# is timed.
create_clock -name axil_clk -period 1777.6 -waveform {0 888.8} [get_ports axil_clk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Tree buffers, gates and clock pins, at every corner
set_max_transition -clock_path 60 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Functional mode: scan shift is off, so the scan-flop muxes pass D and the
# clock gates follow their functional enables.
#
# The layout flow sets VFV_SCAN_ENABLE_FREE and leaves the enable free, so
# that it also repairs hold on the chain links, which only the shift mode
# uses. Setup from scan_en is cut there because the enable is constant in
# this mode and has a whole shift cycle in the other, so repair must not
# spend area on its tree. Sign-off never sets the variable.
if {[info exists ::env(VFV_SCAN_ENABLE_FREE)]} {
    set_false_path -setup -from [get_ports scan_en]
} else {
    set_case_analysis 0 [get_ports scan_en]
}

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The fakeram macros have a typical view only, so they carry twice the derate
# of the standard cells, on their own setup and hold checks as well as on
# their clock-to-output arcs.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Core clock interfaces
# -----------------------------------------------------------------------------

# Budgets count from the mean arrival of the clock at the registers, once the
# tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# ingress stream, parser abuts
set ingress_in  [get_ports {s_axis_tdata[*] s_axis_tkeep[*] s_axis_tlast s_axis_tvalid s_axis_tuser[*]}]
set ingress_out [get_ports s_axis_tready]
set_input_delay  {*}$core -max 355 $ingress_in
set_input_delay  {*}$core -min 0   $ingress_in
set_output_delay {*}$core -max 355 $ingress_out
set_output_delay {*}$core -min 0   $ingress_out

# egress stream, queue manager farther away
set egress_in  [get_ports m_axis_tready]
set egress_out [get_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tvalid m_axis_tuser[*]}]
set_input_delay  {*}$core -max 445 $egress_in
set_input_delay  {*}$core -min 0   $egress_in
set_output_delay {*}$core -max 445 $egress_out
set_output_delay {*}$core -min 0   $egress_out

# core reset, from the chip reset unit
set_input_delay  {*}$core -max 445 [get_ports rst_n]
set_input_delay  {*}$core -min 0   [get_ports rst_n]

# scan ports, chains 0 to 14 and the enable, half a cycle each way
set scan_core_in  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                              scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                              scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                              scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                              scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max 444 $scan_core_in
set_input_delay  {*}$core -min 0   $scan_core_in
set_output_delay {*}$core -max 444 $scan_core_out
set_output_delay {*}$core -min 0   $scan_core_out

# -----------------------------------------------------------------------------
# AXI4-Lite clock interfaces
# -----------------------------------------------------------------------------

set control [at_mean_arrival axil_clk]

# AXI4-Lite slave and interrupt
set control_in  [get_ports -filter "direction == input" s_axil_*]
set control_out [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay  {*}$control -max 890 $control_in
set_input_delay  {*}$control -min 0   $control_in
set_output_delay {*}$control -max 890 $control_out
set_output_delay {*}$control -min 0   $control_out

# AXI4-Lite reset
set_input_delay  {*}$control -max 890 [get_ports axil_rst_n]
set_input_delay  {*}$control -min 0   [get_ports axil_rst_n]

# scan chain 15, on axil_clk
set_input_delay  {*}$control -max 888 [get_ports {scan_in[15]}]
set_input_delay  {*}$control -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$control -max 888 [get_ports {scan_out[15]}]
set_output_delay {*}$control -min 0   [get_ports {scan_out[15]}]
