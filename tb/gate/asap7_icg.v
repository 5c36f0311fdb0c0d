// -----------------------------------------------------------------------------
// tb/gate/asap7_icg.v      ASAP7 integrated clock gate models
// -----------------------------------------------------------------------------

// Latch transparent while CLK is low, enable ORed with SE ahead of the latch
`define ASAP7_ICG(name)                                  \
module name (CLK, ENA, SE, GCLK);                        \
  input  CLK;                                            \
  input  ENA;                                            \
  input  SE;                                             \
  output GCLK;                                           \
  reg    enable_latched;                                 \
  always @(CLK or ENA or SE)                             \
    if (CLK === 1'b0)                                    \
      enable_latched = ENA | SE;                         \
  assign GCLK = CLK & enable_latched;                    \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx4_ASAP7_75t_L)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx5_ASAP7_75t_L)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_L)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_L)

`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4_ASAP7_75t_SL)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5_ASAP7_75t_SL)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_SL)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_SL)

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx2p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx4DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx5p33DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx6p67DC_ASAP7_75t_R)
`ASAP7_ICG(ICGx8DC_ASAP7_75t_R)

`undef ASAP7_ICG
