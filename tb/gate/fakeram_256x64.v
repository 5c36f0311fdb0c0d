// -----------------------------------------------------------------------------
// tb/gate/fakeram_256x64.v    256x64 SRAM model, contents unknown at start
// -----------------------------------------------------------------------------

module fakeram_256x64 (clk, ce_in, we_in, addr_in, wd_in, rd_out);
  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] memory [0:255];
  integer    index;

  // Read data is held for one cycle only, so an idle cycle makes it unknown
  // and a design that uses stale read data shows X.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
      rd_out <= memory[addr_in];
      memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {64{1'bx}};
      if (we_in !== 1'b0 && ^addr_in !== 1'bx)
        memory[addr_in] <= {64{1'bx}};
      else if (we_in !== 1'b0)
        for (index = 0; index < 256; index = index + 1)
          memory[index] <= {64{1'bx}};
    end
  end

endmodule
