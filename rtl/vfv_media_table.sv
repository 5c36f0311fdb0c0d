// -----------------------------------------------------------------------------
// rtl/vfv_media_table.sv   media ways, insert window and RTP lookup
// -----------------------------------------------------------------------------

module vfv_media_table
  import vfv_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          lookup_valid,
  input  logic [7:0]    lookup_index,
  input  logic [31:0]   lookup_addr,
  input  logic [15:0]   lookup_port,
  output logic          lookup_result_valid,
  output logic          lookup_hit,

  input  logic [7:0]    query_index [3],
  output logic [3:0]    query_valid [3],

  input  logic          update_valid,
  input  media_update_t update [3],
  input  logic          update_message,

  output logic [5:0]    window_free,
  output logic          window_empty,
  output logic          window_full,

  input  logic          sweep_valid,
  input  logic [7:0]    sweep_index
);

  // ---------------------------------------------------------------------------
  // Sizes and local types
  // ---------------------------------------------------------------------------

  localparam int ROWS        = WINDOW_MESSAGES + 2;
  localparam int ROW_WIDTH   = $clog2(ROWS);
  localparam int COUNTS      = 8;
  localparam int COUNT_WIDTH = $clog2(COUNTS);

  // The post register holds the updates of one SIP message. Lane 0 is the
  // insert, the only lane with an endpoint, and lanes 1 and 2 are removals.
  // A row of the window keeps the insert alone: a removal is made in the
  // valid flops at its post and writes no SRAM word (see the valid flops).
  typedef struct packed {
    logic [2:0][1:0] way;
    logic [2:0][7:0] index;
    logic [31:0]     addr;
    logic [15:0]     port;
  } row_t;

  typedef struct packed {
    logic [1:0]  way;
    logic [7:0]  index;
    logic [31:0] addr;
    logic [15:0] port;
  } insert_t;

  typedef struct packed {
    logic [1:0]  way;
    logic [7:0]  index;
    logic [31:0] addr;
    logic [15:0] port;
    logic [14:0] count;
  } count_t;

  // The clear of the window and the valid flops is registered for its fanout,
  // so it acts one cycle into the sweep and ends one cycle after it.
  logic clear;

  always_ff @(posedge clk) begin
    clear <= !rst_n || sweep_valid;
  end

  // ---------------------------------------------------------------------------
  // Media ways
  // ---------------------------------------------------------------------------

  logic [3:0]  way_ce;
  logic [3:0]  way_we;
  logic [7:0]  way_addr  [4];
  logic [63:0] way_wdata [4];
  logic [63:0] way_rdata [4];

  vfv_sram_256x64 u_way0 (
    .clk   (clk),
    .ce    (way_ce[0]),
    .we    (way_we[0]),
    .addr  (way_addr[0]),
    .wdata (way_wdata[0]),
    .rdata (way_rdata[0])
  );

  vfv_sram_256x64 u_way1 (
    .clk   (clk),
    .ce    (way_ce[1]),
    .we    (way_we[1]),
    .addr  (way_addr[1]),
    .wdata (way_wdata[1]),
    .rdata (way_rdata[1])
  );

  vfv_sram_256x64 u_way2 (
    .clk   (clk),
    .ce    (way_ce[2]),
    .we    (way_we[2]),
    .addr  (way_addr[2]),
    .wdata (way_wdata[2]),
    .rdata (way_rdata[2])
  );

  vfv_sram_256x64 u_way3 (
    .clk   (clk),
    .ce    (way_ce[3]),
    .we    (way_we[3]),
    .addr  (way_addr[3]),
    .wdata (way_wdata[3]),
    .rdata (way_rdata[3])
  );

  // ---------------------------------------------------------------------------
  // Post register
  // ---------------------------------------------------------------------------

  // Updates are sorted into lanes on arrival and applied one cycle later.
  // A message carries at most one insert, and an insert wins over a removal
  // of the same way and index in the same message.
  media_update_t [2:0] update_slot;
  logic [2:0]          update_insert;
  logic [2:0]          update_remove;
  logic [2:0]          update_lanes;
  row_t                update_row;
  logic                post_strobe;
  logic [2:0]          post_lanes;
  row_t                post_row;
  logic [2:0][1:0]     post_way;
  logic [2:0][7:0]     post_index;
  logic [2:0]          post_live;
  logic                post_allocate;

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      update_slot[k] = update[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      update_insert[k] = update_slot[k].valid && update_slot[k].entry.valid;
      update_remove[k] = update_slot[k].valid && !update_slot[k].entry.valid;
    end

    update_lanes = '0;
    update_row   = '0;

    for (int k = 0; k < 3; k++) begin
      if (update_insert[k]) begin
        update_lanes[0]     = 1'b1;
        update_row.way[0]   = update_slot[k].way;
        update_row.index[0] = update_slot[k].index;
        update_row.addr     = update_slot[k].entry.addr;
        update_row.port     = update_slot[k].entry.port;
      end
    end

    if (update_remove[0]) begin
      update_lanes[1]     = 1'b1;
      update_row.way[1]   = update_slot[0].way;
      update_row.index[1] = update_slot[0].index;
    end else if (update_remove[1]) begin
      update_lanes[1]     = 1'b1;
      update_row.way[1]   = update_slot[1].way;
      update_row.index[1] = update_slot[1].index;
    end else if (update_remove[2]) begin
      update_lanes[1]     = 1'b1;
      update_row.way[1]   = update_slot[2].way;
      update_row.index[1] = update_slot[2].index;
    end

    if (update_remove[0] && update_remove[1]) begin
      update_lanes[2]     = 1'b1;
      update_row.way[2]   = update_slot[1].way;
      update_row.index[2] = update_slot[1].index;
    end else if (update_remove[2] && (update_remove[0] || update_remove[1])) begin
      update_lanes[2]     = 1'b1;
      update_row.way[2]   = update_slot[2].way;
      update_row.index[2] = update_slot[2].index;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      post_strobe <= 1'b0;
    end else begin
      post_strobe <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    post_lanes <= update_lanes;
    post_row   <= update_row;
  end

  assign post_way   = post_row.way;
  assign post_index = post_row.index;

  // duplicate lanes
  always_comb begin
    post_live[0] = post_strobe && post_lanes[0];
    post_live[1] = post_strobe && post_lanes[1]
                   && !(post_lanes[0] && {post_way[0], post_index[0]} == {post_way[1], post_index[1]});
    post_live[2] = post_strobe && post_lanes[2]
                   && !(post_lanes[0] && {post_way[0], post_index[0]} == {post_way[2], post_index[2]})
                   && !(post_lanes[1] && {post_way[1], post_index[1]} == {post_way[2], post_index[2]});
    post_allocate = post_live[0];
  end

  // ---------------------------------------------------------------------------
  // Valid flops
  // ---------------------------------------------------------------------------

  // The valid flops hold the valid bit of every entry, and a lookup takes an
  // SRAM entry as valid only where its flop is set. A removal therefore ends
  // at its post and needs no way port, and the word of a removed entry keeps
  // its old data until an insert or the sweep writes it. An insert sets its
  // flop at its post and is written by the window.

  logic [3:0] media_valid [256];

  always_ff @(posedge clk) begin
    if (clear) begin
      for (int i = 0; i < 256; i++) begin
        media_valid[i] <= '0;
      end
    end else begin
      for (int k = 0; k < 3; k++) begin
        if (post_live[k]) begin
          media_valid[post_index[k]][post_way[k]] <= (k == 0);
        end
      end
    end
  end

  // queries, with the post register ahead of the flops
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      query_valid[j] = media_valid[query_index[j]];
      for (int k = 0; k < 3; k++) begin
        if (post_live[k] && post_index[k] == query_index[j]) begin
          query_valid[j][post_way[k]] = (k == 0);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window rows
  // ---------------------------------------------------------------------------

  logic [ROWS-1:0] row_used;
  logic [ROWS-1:0] row_live;
  logic [ROWS-1:0] row_pending;
  insert_t         row_data    [ROWS];
  logic [ROWS-1:0] row_tail;
  logic [ROWS-1:0] row_drain;
  logic [ROWS-1:0] row_free;
  logic [ROW_WIDTH:0] rows_in_use;
  logic [ROWS-1:0] row_load;
  logic [ROWS-1:0] row_kill;
  logic [ROWS-1:0] row_retire;
  logic            row_release;
  insert_t         post_insert;

  // Rows are taken in order from row_tail, drained in order at row_drain and
  // freed in order at row_free. The three pointers are one-hot rings.

  assign post_insert = '{way: post_way[0], index: post_index[0], addr: post_row.addr, port: post_row.port};

  // A later post or count write of the same way and index retires the older
  // insert, so the window never holds two live copies of one location.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      row_load[r] = post_allocate && row_tail[r];
      row_kill[r] = row_retire[r];
      for (int k = 0; k < 3; k++) begin
        if (post_live[k] && {post_way[k], post_index[k]} == {row_data[r].way, row_data[r].index}) begin
          row_kill[r] = 1'b1;
        end
      end
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic    row_clock;
    insert_t data;

    vfv_clock_gate u_gate (
      .clk       (clk),
      .enable    (row_load[r]),
      .scan_en   (scan_en),
      .gated_clk (row_clock)
    );

    always_ff @(posedge row_clock) begin
      data <= post_insert;
    end

    assign row_data[r] = data;
  end

  // ---------------------------------------------------------------------------
  // Drain
  // ---------------------------------------------------------------------------

  // Drains use the cycles in which no lookup reads. A count write takes its
  // way first and the insert of the row at row_drain is written if its way
  // is left free. Both choices come from registers to keep the macro inputs
  // short: a copy of the row at row_drain, taken one cycle earlier, and a
  // count entry picked one cycle ahead.
  logic              drain_allowed;
  insert_t           drain_row;
  logic              drain_row_ok;
  logic              drain_pending;
  logic              drain_pending_copy;
  logic              drain_kill;
  logic              drain_used;
  insert_t           drain_source;
  logic [3:0]        drain_way_valid;
  logic [3:0]        count_way_busy;
  logic              drain_written;
  logic              drain_row_done;
  logic [COUNTS-1:0] count_live;
  logic [COUNTS-1:0] count_pending;
  count_t [COUNTS-1:0] count_data;
  logic [COUNTS-1:0] count_load;
  logic [COUNTS-1:0] count_kill;
  logic [COUNTS-1:0] count_drained;
  logic [COUNTS-1:0] count_choice;
  logic [COUNTS-1:0] count_next;
  logic [COUNTS-1:0] count_pick;
  logic [3:0]        count_next_way;
  logic [3:0]        count_offer_way;
  count_t            count_offer;
  logic              count_offer_pending;
  logic              count_drain;

  assign drain_allowed = !lookup_valid && !sweep_valid;

  always_comb begin
    drain_pending = 1'b0;
    drain_kill    = 1'b0;
    drain_used    = 1'b0;
    drain_source  = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_drain[r]) begin
        drain_pending = drain_pending | row_pending[r];
        drain_kill    = drain_kill | row_kill[r];
        drain_used    = drain_used | row_used[r];
        drain_source  = drain_source | row_data[r];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      drain_row_ok <= 1'b0;
    end else begin
      drain_row_ok <= drain_used && !drain_row_done;
    end
  end

  always_ff @(posedge clk) begin
    drain_row          <= drain_source;
    drain_pending_copy <= drain_pending && !drain_written && !drain_kill;
  end

  // The way of the insert comes from registers alone, so the address and data
  // selects settle early and only the enables wait for the lookup and the
  // count write.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      drain_way_valid[w] = drain_allowed && !count_way_busy[w] && drain_row_ok && drain_pending_copy
                           && drain_row.way == 2'(w);
    end
    drain_written  = |drain_way_valid;
    drain_row_done = drain_used && !(drain_pending && !drain_written && !drain_kill);
  end

  // A count entry needs no wait for an older insert of its way, because its
  // load retired any insert of its location. The entry offered in a free cycle is
  // written then, so the next choice skips it. The way of the offer is
  // registered with the pick, so that only an AND stands between it and the
  // way port. A picked entry keeps its way, and it stays pending unless a
  // post retires it in the cycle of the pick.
  always_comb begin
    count_offer         = '0;
    count_offer_pending = 1'b0;
    for (int e = 0; e < COUNTS; e++) begin
      if (count_pick[e]) begin
        count_offer         = count_offer | count_data[e];
        count_offer_pending = count_offer_pending | count_pending[e];
      end
    end
    count_drain = drain_allowed && |count_offer_way;

    for (int w = 0; w < 4; w++) begin
      count_way_busy[w] = drain_allowed && count_offer_way[w];
    end

    for (int e = 0; e < COUNTS; e++) begin
      count_drained[e] = count_drain && count_pick[e];
      count_choice[e]  = count_pending[e] && !(drain_allowed && count_pick[e]);
    end

    count_next = '0;
    for (int e = COUNTS - 1; e >= 0; e--) begin
      if (count_choice[e]) begin
        count_next    = '0;
        count_next[e] = 1'b1;
      end
    end

    count_next_way = '0;
    for (int e = 0; e < COUNTS; e++) begin
      if (count_next[e] && (count_load[e] || !count_kill[e])) begin
        count_next_way[count_data[e].way] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      count_pick      <= '0;
      count_offer_way <= '0;
    end else begin
      count_pick      <= count_next;
      count_offer_way <= count_next_way;
    end
  end

  // way ports
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_ce[w]    = 1'b0;
      way_we[w]    = 1'b0;
      way_addr[w]  = lookup_index;
      way_wdata[w] = '0;
      if (sweep_valid) begin
        way_ce[w]   = 1'b1;
        way_we[w]   = 1'b1;
        way_addr[w] = sweep_index;
      end else if (lookup_valid) begin
        way_ce[w] = 1'b1;
      end else if (count_way_busy[w]) begin
        way_ce[w]    = 1'b1;
        way_we[w]    = 1'b1;
        way_addr[w]  = count_offer.index;
        way_wdata[w] = {1'b1, count_offer.addr, count_offer.port, count_offer.count};
      end else if (drain_way_valid[w]) begin
        way_ce[w]    = 1'b1;
        way_we[w]    = 1'b1;
        way_addr[w]  = drain_row.index;
        way_wdata[w] = {1'b1, drain_row.addr, drain_row.port, 15'd0};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Row pointers and row state
  // ---------------------------------------------------------------------------

  // A row is freed in the cycle after its last drain, because a lookup read
  // in the cycle before that drain still merges with it.
  always_comb begin
    row_release = 1'b0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_free[r] && row_used[r] && !row_pending[r]) begin
        row_release = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      row_used    <= '0;
      row_live    <= '0;
      row_pending <= '0;
      row_tail    <= ROWS'(1);
      row_drain   <= ROWS'(1);
      row_free    <= ROWS'(1);
      rows_in_use <= '0;
    end else begin
      for (int r = 0; r < ROWS; r++) begin
        if (row_load[r]) begin
          row_used[r]    <= 1'b1;
          row_live[r]    <= 1'b1;
          row_pending[r] <= 1'b1;
        end else if (row_release && row_free[r]) begin
          row_used[r]    <= 1'b0;
          row_live[r]    <= 1'b0;
          row_pending[r] <= 1'b0;
        end else if (row_drain[r]) begin
          row_live[r]    <= row_live[r] && !row_kill[r];
          row_pending[r] <= row_pending[r] && !row_kill[r] && !drain_written;
        end else begin
          row_live[r]    <= row_live[r] && !row_kill[r];
          row_pending[r] <= row_pending[r] && !row_kill[r];
        end
      end

      if (post_allocate) begin
        row_tail <= {row_tail[ROWS-2:0], row_tail[ROWS-1]};
      end

      if (drain_row_done) begin
        row_drain <= {row_drain[ROWS-2:0], row_drain[ROWS-1]};
      end

      if (row_release) begin
        row_free <= {row_free[ROWS-2:0], row_free[ROWS-1]};
      end

      if (post_allocate && !row_release) begin
        rows_in_use <= rows_in_use + 1'b1;
      end else if (!post_allocate && row_release) begin
        rows_in_use <= rows_in_use - 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup, cycle R+1
  // ---------------------------------------------------------------------------

  logic               s1_valid;
  logic [7:0]         s1_index;
  logic [31:0]        s1_addr;
  logic [15:0]        s1_port;
  media_entry_t [3:0] s1_entry;
  logic [3:0]         s1_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= lookup_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_index <= lookup_index;
    s1_addr  <= lookup_addr;
    s1_port  <= lookup_port;
  end

  // The valid flops of the set as they stand after this cycle's post, so that
  // R+2 needs only its own cycle's post on top of them.
  logic [3:0] s1_flop_valid;

  always_comb begin
    s1_flop_valid = media_valid[s1_index];
    for (int k = 0; k < 3; k++) begin
      if (post_live[k] && post_index[k] == s1_index) begin
        s1_flop_valid[post_way[k]] = (k == 0);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s1_entry[w] = way_rdata[w];
      s1_hit[w]   = s1_entry[w].valid && s1_entry[w].addr == s1_addr && s1_entry[w].port == s1_port;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup, cycle R+2
  // ---------------------------------------------------------------------------

  logic        s2_valid;
  logic [7:0]  s2_index;
  logic [31:0] s2_addr;
  logic [15:0] s2_port;
  logic [3:0]  s2_sram_hit;
  logic [14:0] s2_sram_count [4];
  logic [3:0]  s2_flop_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_index    <= s1_index;
    s2_addr     <= s1_addr;
    s2_port     <= s1_port;
    s2_sram_hit <= s1_valid ? s1_hit : 4'b0000;
    s2_flop_valid <= s1_flop_valid;
    for (int w = 0; w < 4; w++) begin
      s2_sram_count[w] <= s1_entry[w].count;
    end
  end

  // Sources from newest to oldest: the post register, the count write in
  // R+3, the count entries, the rows and the SRAM data. Each source holds at
  // most one live copy of a location, so each is an OR over its entries.
  // Below the post register, a way hits only where its valid flop is set: a
  // cleared flop means a removal that no source below holds.
  logic        s3_valid;
  logic        s3_hit;
  logic [1:0]  s3_way;
  logic [7:0]  s3_index;
  logic [31:0] s3_addr;
  logic [15:0] s3_port;
  logic [14:0] s3_way_count [4];
  logic [14:0] s3_count_next;
  logic        s3_write;

  logic [3:0]        post_match;
  logic [3:0]        post_hit;
  logic [3:0]        next_match;
  logic              next_hit;
  logic [COUNTS-1:0] count_located;
  logic [3:0]        count_match;
  logic [3:0]        count_hit;
  logic [3:0]        row_match;
  logic [3:0]        row_hit;
  logic [3:0]        way_hit;
  logic [14:0]       way_count [4];
  logic [14:0]       count_entry_count [4];
  logic [1:0]        hit_way;
  logic              any_hit;

  always_comb begin
    post_match = '0;
    post_hit   = '0;
    for (int k = 0; k < 3; k++) begin
      if (post_live[k] && post_index[k] == s2_index) begin
        post_match[post_way[k]] = 1'b1;
        if (k == 0 && post_row.addr == s2_addr && post_row.port == s2_port) begin
          post_hit[post_way[k]] = 1'b1;
        end
      end
    end

    next_match = '0;
    next_hit   = s3_addr == s2_addr && s3_port == s2_port;
    if (s3_write && s3_index == s2_index) begin
      next_match[s3_way] = 1'b1;
    end

    count_match = '0;
    count_hit   = '0;
    for (int e = 0; e < COUNTS; e++) begin
      count_located[e] = count_live[e] && count_data[e].index == s2_index;
      if (count_located[e]) begin
        count_match[count_data[e].way] = 1'b1;
        if (count_data[e].addr == s2_addr && count_data[e].port == s2_port) begin
          count_hit[count_data[e].way] = 1'b1;
        end
      end
    end

    row_match = '0;
    row_hit   = '0;
    for (int r = 0; r < ROWS; r++) begin
      if (row_live[r] && row_data[r].index == s2_index) begin
        row_match[row_data[r].way] = 1'b1;
        if (row_data[r].addr == s2_addr && row_data[r].port == s2_port) begin
          row_hit[row_data[r].way] = 1'b1;
        end
      end
    end

    for (int w = 0; w < 4; w++) begin
      count_entry_count[w] = '0;
      for (int e = 0; e < COUNTS; e++) begin
        if (count_located[e] && count_data[e].way == 2'(w)) begin
          count_entry_count[w] = count_entry_count[w] | count_data[e].count;
        end
      end
    end

    for (int w = 0; w < 4; w++) begin
      if (post_match[w]) begin
        way_hit[w]   = post_hit[w];
        way_count[w] = '0;
      end else if (next_match[w]) begin
        way_hit[w]   = s2_flop_valid[w] && next_hit;
        way_count[w] = s3_count_next;
      end else if (count_match[w]) begin
        way_hit[w]   = s2_flop_valid[w] && count_hit[w];
        way_count[w] = count_entry_count[w];
      end else if (row_match[w]) begin
        way_hit[w]   = s2_flop_valid[w] && row_hit[w];
        way_count[w] = '0;
      end else begin
        way_hit[w]   = s2_flop_valid[w] && s2_sram_hit[w];
        way_count[w] = s2_sram_count[w];
      end
    end

    // An endpoint entered by two dialogs hits two ways. The lowest way
    // takes the count.
    any_hit = s2_valid && |way_hit;
    hit_way = 2'd0;
    for (int w = 3; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_way = 2'(w);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup, cycle R+3
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_hit   <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s3_hit   <= any_hit;
    end
  end

  always_ff @(posedge clk) begin
    s3_way   <= hit_way;
    s3_index <= s2_index;
    s3_addr  <= s2_addr;
    s3_port  <= s2_port;

    for (int w = 0; w < 4; w++) begin
      s3_way_count[w] <= way_count[w];
    end
  end

  assign s3_count_next       = s3_way_count[s3_way] + 1'b1;
  assign s3_write            = s3_valid && s3_hit;
  assign lookup_result_valid = s3_valid;
  assign lookup_hit          = s3_hit;

  // ---------------------------------------------------------------------------
  // Count entries
  // ---------------------------------------------------------------------------

  // A count write carries the whole entry. It joins a live entry of the same
  // way and index and retires an insert of that location, which is older and
  // already merged into it. A later SIP update of that location retires the
  // entry in turn.
  logic [COUNTS-1:0] count_same;
  logic [COUNTS-1:0] count_first_free;
  count_t            count_write;

  always_comb begin
    count_first_free = '0;
    for (int e = COUNTS - 1; e >= 0; e--) begin
      count_same[e] = count_live[e] && {count_data[e].way, count_data[e].index} == {s3_way, s3_index};
      if (!count_live[e]) begin
        count_first_free    = '0;
        count_first_free[e] = 1'b1;
      end
    end

    for (int e = 0; e < COUNTS; e++) begin
      count_load[e] = s3_write && ((|count_same) ? count_same[e] : count_first_free[e]);
      count_kill[e] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (post_live[k] && {post_way[k], post_index[k]} == {count_data[e].way, count_data[e].index}) begin
          count_kill[e] = 1'b1;
        end
      end
    end

    for (int r = 0; r < ROWS; r++) begin
      row_retire[r] = s3_write && {s3_way, s3_index} == {row_data[r].way, row_data[r].index};
    end

    count_write.way   = s3_way;
    count_write.index = s3_index;
    count_write.addr  = s3_addr;
    count_write.port  = s3_port;
    count_write.count = s3_count_next;
  end

  for (genvar e = 0; e < COUNTS; e++) begin : g_count
    logic   count_clock;
    count_t data;

    vfv_clock_gate u_gate (
      .clk       (clk),
      .enable    (count_load[e]),
      .scan_en   (scan_en),
      .gated_clk (count_clock)
    );

    always_ff @(posedge count_clock) begin
      data <= count_write;
    end

    assign count_data[e] = data;
  end

  // Like a row, an entry stays live for the cycle after its drain.
  always_ff @(posedge clk) begin
    if (clear) begin
      count_live    <= '0;
      count_pending <= '0;
    end else begin
      for (int e = 0; e < COUNTS; e++) begin
        if (count_load[e]) begin
          count_live[e]    <= 1'b1;
          count_pending[e] <= 1'b1;
        end else if (count_kill[e]) begin
          count_live[e]    <= 1'b0;
          count_pending[e] <= 1'b0;
        end else if (count_drained[e]) begin
          count_pending[e] <= 1'b0;
        end else if (!count_pending[e]) begin
          count_live[e] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window status
  // ---------------------------------------------------------------------------

  // The flags are registered from this cycle's occupancy, posts and lookups,
  // so they are seen one cycle later and a free counts one cycle late.
  // window_free gives three for every free row, and zero while every count
  // entry is in use or held for a lookup in flight.
  logic [ROW_WIDTH+1:0]   rows_taken;
  logic [ROW_WIDTH+1:0]   rows_spare;
  logic [COUNT_WIDTH+2:0] counts_taken;
  logic [ROW_WIDTH+3:0]   lanes_spare;
  logic                   update_any;

  always_comb begin
    update_any   = update_valid && (update_slot[0].valid || update_slot[1].valid || update_slot[2].valid);
    rows_taken   = (ROW_WIDTH + 2)'(rows_in_use) + (ROW_WIDTH + 2)'(post_strobe) + (ROW_WIDTH + 2)'(update_any);
    rows_spare   = (rows_taken >= (ROW_WIDTH + 2)'(ROWS)) ? '0 : (ROW_WIDTH + 2)'(ROWS) - rows_taken;
    lanes_spare  = (ROW_WIDTH + 4)'(rows_spare) * (ROW_WIDTH + 4)'(3);
    counts_taken = (COUNT_WIDTH + 3)'(lookup_valid) + (COUNT_WIDTH + 3)'(s1_valid) + (COUNT_WIDTH + 3)'(s2_valid)
                   + (COUNT_WIDTH + 3)'(s3_write);
    for (int e = 0; e < COUNTS; e++) begin
      counts_taken = counts_taken + (COUNT_WIDTH + 3)'(count_live[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      window_free  <= '0;
      window_empty <= 1'b1;
      window_full  <= 1'b0;
    end else begin
      if (counts_taken >= (COUNT_WIDTH + 3)'(COUNTS)) begin
        window_free <= '0;
      end else if (lanes_spare > (ROW_WIDTH + 4)'(63)) begin
        window_free <= 6'd63;
      end else begin
        window_free <= 6'(lanes_spare);
      end
      window_full  <= rows_taken > (ROW_WIDTH + 2)'(WINDOW_MESSAGES);
      window_empty <= rows_in_use == '0 && !post_strobe && !update_valid && count_live == '0
                      && !lookup_valid && !s1_valid && !s2_valid && !s3_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  logic [2:0] way_users [4];

  logic       count_row_twice;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_users[w] = 3'(sweep_valid) + 3'(lookup_valid) + 3'(drain_way_valid[w]) + 3'(count_way_busy[w]);
    end

    count_row_twice = 1'b0;
    for (int e = 0; e < COUNTS; e++) begin
      for (int r = 0; r < ROWS; r++) begin
        if (count_live[e] && row_live[r]
            && {count_data[e].way, count_data[e].index} == {row_data[r].way, row_data[r].index}) begin
          count_row_twice = 1'b1;
        end
      end
    end
  end

  a_way0_single: assert property (@(posedge clk) disable iff (!rst_n) way_users[0] <= 3'd1);
  a_way1_single: assert property (@(posedge clk) disable iff (!rst_n) way_users[1] <= 3'd1);
  a_way2_single: assert property (@(posedge clk) disable iff (!rst_n) way_users[2] <= 3'd1);
  a_way3_single: assert property (@(posedge clk) disable iff (!rst_n) way_users[3] <= 3'd1);

  a_row_overflow: assert property (@(posedge clk) disable iff (!rst_n) !post_allocate || (row_used & row_tail) == '0);

  a_count_offer: assert property (@(posedge clk) disable iff (!rst_n)
    count_offer_way == (count_offer_pending ? 4'(1) << count_offer.way : 4'd0));

  a_count_alone: assert property (@(posedge clk) disable iff (!rst_n) !count_row_twice);

  a_count_overflow: assert property (@(posedge clk) disable iff (!rst_n) !s3_write || |count_same || |count_first_free);

  a_one_insert: assert property (@(posedge clk) disable iff (!rst_n)
    !update_valid || (update_insert != 3'b011 && update_insert != 3'b101 && update_insert != 3'b110
                      && update_insert != 3'b111 && update_remove != 3'b111));

  a_zero_count: assert property (@(posedge clk) disable iff (!rst_n)
    !update_valid || ((!update_slot[0].valid || update_slot[0].entry.count == '0)
                      && (!update_slot[1].valid || update_slot[1].entry.count == '0)
                      && (!update_slot[2].valid || update_slot[2].entry.count == '0)));

  a_post_or_count: assert property (@(posedge clk) disable iff (!rst_n) !(post_strobe && s3_write));

  a_sweep_alone: assert property (@(posedge clk) disable iff (!rst_n) !sweep_valid || !(lookup_valid || update_valid));

  a_message_posted: assert property (@(posedge clk) disable iff (!rst_n) !update_message || update_valid);

endmodule
