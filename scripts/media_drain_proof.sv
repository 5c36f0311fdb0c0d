// -----------------------------------------------------------------------------
// scripts/media_drain_proof.sv   no media drain pending in a sweep
// -----------------------------------------------------------------------------

// Kit cells, cut out of the proof
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
endmodule

module vfv_media_drain_proof
  import vfv_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                lookup_valid,
  input  logic [7:0]          lookup_index,
  input  logic [31:0]         lookup_addr,
  input  logic [15:0]         lookup_port,
  input  logic [2:0][7:0]     query_input,
  input  logic                update_valid,
  input  media_update_t [2:0] update_input,
  input  logic                update_message,
  input  logic                sweep_valid,
  input  logic [7:0]          sweep_index
);

  logic [7:0]    query_index [3];
  logic [3:0]    query_valid [3];
  media_update_t update [3];
  logic          lookup_result_valid;
  logic          lookup_hit;
  logic [5:0]    window_free;
  logic          window_empty;
  logic          window_full;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      query_index[k] = query_input[k];
      update[k]      = update_input[k];
    end
  end

  vfv_media_table u_media (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .lookup_valid        (lookup_valid),
    .lookup_index        (lookup_index),
    .lookup_addr         (lookup_addr),
    .lookup_port         (lookup_port),
    .lookup_result_valid (lookup_result_valid),
    .lookup_hit          (lookup_hit),
    .query_index         (query_index),
    .query_valid         (query_valid),
    .update_valid        (update_valid),
    .update              (update),
    .update_message      (update_message),
    .window_free         (window_free),
    .window_empty        (window_empty),
    .window_full         (window_full),
    .sweep_valid         (sweep_valid),
    .sweep_index         (sweep_index)
  );

  // ---------------------------------------------------------------------------
  // Verdict unit as seen by the media table
  // ---------------------------------------------------------------------------

  logic       sweep_before  = 1'b0;
  logic       empty_before  = 1'b0;
  logic       lookup_before = 1'b0;
  logic       update_before = 1'b0;
  logic       reset_before  = 1'b0;
  logic [2:0] settle        = 3'd0;

  always_ff @(posedge clk) begin
    sweep_before  <= sweep_valid;
    empty_before  <= window_empty;
    lookup_before <= lookup_valid;
    update_before <= update_valid;
    reset_before  <= !rst_n;
    if (settle != 3'd7) begin
      settle <= settle + 3'd1;
    end
  end

  // A sweep starts in the cycle after sweep_start, which needs rst_n high,
  // the window empty and no table job in the engine, so neither that cycle
  // nor the sweep carries a lookup or a media update. The verdict unit asserts
  // no table job in a sweep, and the media table asserts a_sweep_alone.
  always_comb begin
    if (settle < 3'd4) begin
      assume (!rst_n);
    end
    if (sweep_valid) begin
      assume (!lookup_valid && !update_valid);
    end
    if (sweep_valid && !sweep_before) begin
      assume (!reset_before && empty_before && !lookup_before && !update_before);
    end
  end

  // ---------------------------------------------------------------------------
  // Property
  // ---------------------------------------------------------------------------

  // drain_allowed gates only these, so with none of them pending the sweep
  // term of drain_allowed changes nothing.
  always_comb begin
    if (settle >= 3'd5 && sweep_valid) begin
      assert (!u_media.drain_row_ok || !u_media.drain_pending_copy);
      assert (u_media.count_pending == '0);
    end
  end

  // a sweep after a drained row, so that the assumptions leave the case open
  logic row_drained = 1'b0;

  always_ff @(posedge clk) begin
    if (settle >= 3'd5 && u_media.drain_used && u_media.drain_row_done && !u_media.clear) begin
      row_drained <= 1'b1;
    end
  end

  always_comb begin
    if (settle >= 3'd5) begin
      cover (sweep_valid && !sweep_before && row_drained);
    end
  end

  // ---------------------------------------------------------------------------
  // Lemmas for the induction
  // ---------------------------------------------------------------------------

  logic [4:0] rows_used;
  logic [4:0] tails;
  logic [4:0] drains;
  logic [4:0] frees;

  always_comb begin
    rows_used = '0;
    tails     = '0;
    drains    = '0;
    frees     = '0;
    for (int r = 0; r < 10; r++) begin
      rows_used = rows_used + 5'(u_media.row_used[r]);
      tails     = tails + 5'(u_media.row_tail[r]);
      drains    = drains + 5'(u_media.row_drain[r]);
      frees     = frees + 5'(u_media.row_free[r]);
    end
  end

  // The overflow assertions are off during rst_n, so the window lemmas are
  // held only from the cycle after the clear.
  always_comb begin
    if (settle >= 3'd5 && rst_n && !u_media.clear) begin
      assert (tails == 5'd1 && drains == 5'd1 && frees == 5'd1);
      assert (5'(u_media.rows_in_use) == rows_used);
      for (int r = 0; r < 10; r++) begin
        assert (u_media.row_used[r] || !u_media.row_pending[r]);
      end
      assert ((u_media.count_pending & ~u_media.count_live) == '0);
    end
    if (settle >= 3'd5 && sweep_valid && !sweep_before) begin
      assert (u_media.row_used == '0 && u_media.count_live == '0 && !u_media.post_strobe);
    end
  end

endmodule
