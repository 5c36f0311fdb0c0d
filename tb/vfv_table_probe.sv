// -----------------------------------------------------------------------------
// tb/vfv_table_probe.sv   SRAM writes and media valid flops for the table comparison
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

module vfv_table_probe #(
  parameter int BITS = 64
) (
  input logic            clk,
  input logic            ce_in,
  input logic            we_in,
  input logic [7:0]      addr_in,
  input logic [BITS-1:0] wd_in
);

  int slot = -1;

  // macro from the instance path, hierarchical or flat
  function automatic int slot_of(string path);
    string units [3] = '{"dialog_table.u_way", "rate_table.u_bank", "media_table.u_way"};
    for (int u = 0; u < 3; u++)
      for (int i = 0; i + units[u].len() < path.len(); i++)
        if (path.substr(i, i + units[u].len() - 1) == units[u]
            && path[i + units[u].len()] inside {"0", "1", "2", "3"})
          return 4 * u + int'(path[i + units[u].len()] - "0");
    return -1;
  endfunction

  initial begin
    slot = slot_of($sformatf("%m"));
    if (slot < 0)
      $error("vfv_table_probe: no table macro in %m");
    else
      vfv_tb.bus.table_probes++;
  end

  // Writes are copied at the macro pins rather than read from the model's
  // array, because the kit's model and the gate-level model name it apart.
  always @(posedge clk) begin
    if (slot >= 0 && ce_in && we_in)
      vfv_tb.bus.table_word[slot][addr_in] <= 64'(wd_in);
  end

endmodule

// A removed media entry is cleared in the media table's valid flops alone, so
// the flops are copied as well.
module vfv_valid_probe (
  input logic       clk,
  input logic [3:0] media_valid [256]
);

  initial
    vfv_tb.bus.valid_probes++;

  always @(posedge clk)
    vfv_tb.bus.media_valid <= media_valid;

endmodule

bind fakeram_256x64  vfv_table_probe #(.BITS(64)) u_table_probe (.*);
bind fakeram7_256x32 vfv_table_probe #(.BITS(32)) u_table_probe (.*);
bind vfv_media_table vfv_valid_probe u_valid_probe (.*);
