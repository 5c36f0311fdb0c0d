// -----------------------------------------------------------------------------
// rtl/vfv_ingress.sv    s_axis port registers, framing and fixed verdicts
// -----------------------------------------------------------------------------

module vfv_ingress
  import vfv_pkg::*;
(
  input  logic         clk,
  input  logic         port_rst_n,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [112:0] s_axis_tuser,

  output logic         beat_valid,
  output beat_t        beat,
  output logic [19:0]  beat_tick,

  output beat_t        scan_beat,
  output logic [5:0]   scan_end,

  output logic         desc_valid,
  output job_t         desc,

  input  logic [23:0]  token_period,
  input  logic         hold_ingress,
  input  logic         clearing,
  input  logic         egress_almost_full,
  input  logic         window_full,

  output logic [19:0]  tick,
  output logic         discard_beat,
  output logic         discarding
);

  // ---------------------------------------------------------------------------
  // Functions
  // ---------------------------------------------------------------------------

  // One-hot base-4 digit arithmetic for the null byte counts
  function automatic logic [3:0] rotate_digit(input logic [3:0] left, input logic [3:0] right);
    logic [3:0] result;
    result = 4'd0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        result[(a + b) % 4] = result[(a + b) % 4] | (left[a] & right[b]);
      end
    end
    return result;
  endfunction

  function automatic logic digit_carry(input logic [3:0] left, input logic [3:0] right);
    logic result;
    result = 1'b0;
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        if (a + b >= 4) begin
          result = result | (left[a] & right[b]);
        end
      end
    end
    return result;
  endfunction

  function automatic logic [1:0] digit_value(input logic [3:0] digit);
    return {digit[3] | digit[2], digit[3] | digit[1]};
  endfunction

  // Sum of two counts whose total is below 32
  function automatic logic [8:0] add_digits(input logic [8:0] left, input logic [8:0] right);
    logic       carry_low;
    logic [3:0] high;
    logic       carry_high;
    carry_low  = digit_carry(left[3:0], right[3:0]);
    high       = rotate_digit(left[7:4], right[7:4]);
    carry_high = digit_carry(left[7:4], right[7:4]) | (carry_low & high[3]);
    return {left[8] | right[8] | carry_high, carry_low ? {high[2:0], high[3]} : high, rotate_digit(left[3:0], right[3:0])};
  endfunction

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------

  // Cleared by the port reset itself, so that the logic behind the port is
  // still running at the first reset edge.
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= rst_n & ~hold_ingress & ~egress_almost_full & ~window_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Port registers (cycle 0)
  // ---------------------------------------------------------------------------

  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic         port_last;
  logic         port_valid;
  logic         port_ready;
  logic [112:0] port_user;
  logic [19:0]  port_tick;

  // The ready copy is the value seen by the handshake, one cycle behind the
  // ready register.
  always_ff @(posedge clk) begin
    port_data  <= s_axis_tdata;
    port_keep  <= s_axis_tkeep;
    port_last  <= s_axis_tlast;
    port_valid <= s_axis_tvalid;
    port_ready <= s_axis_tready;
    port_user  <= s_axis_tuser;
    port_tick  <= tick;
  end

  // ---------------------------------------------------------------------------
  // Framing, discard and packet class
  // ---------------------------------------------------------------------------

  logic       in_packet;
  logic       sip_long;
  logic       discard_armed;

  logic       accepted;
  logic       keep_beat;
  logic       first;
  logic [1:0] packet_class;
  logic       media_class;
  logic       runt;
  logic       scanned;
  logic       verdict_at_end;
  logic       verdict_beat;

  assign accepted     = port_valid & port_ready;
  assign keep_beat    = accepted & ~discard_armed;
  assign first        = ~in_packet;
  assign packet_class = port_user[105:104];
  assign media_class  = (packet_class == CLASS_SIP) | (packet_class == CLASS_RTP);
  assign runt         = port_last;
  assign scanned      = (packet_class == CLASS_SIP) & ~runt & ~clearing;
  assign verdict_at_end = (packet_class == CLASS_SIP) & ~runt;
  assign verdict_beat   = first ? ~verdict_at_end : (sip_long & port_last);

  // Discard is armed by the core reset and ends with the first accepted beat
  // that has tlast, because the parser may be mid-packet.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet     <= 1'b0;
      sip_long      <= 1'b0;
      discard_armed <= 1'b1;
    end else if (accepted) begin
      if (discard_armed) begin
        discard_armed <= ~port_last;
      end else begin
        in_packet <= ~port_last;
        if (first) begin
          sip_long    <= verdict_at_end;
        end
      end
    end
  end

  assign discarding = discard_armed;

  // ---------------------------------------------------------------------------
  // Fixed verdicts and first-beat descriptor
  // ---------------------------------------------------------------------------

  job_t first_desc;

  always_comb begin
    first_desc.kind        = JOB_FIXED;
    first_desc.packet_class = media_class ? packet_class : CLASS_OTHER;
    first_desc.verdict     = VERDICT_ADMIT;
    first_desc.reason      = REASON_ADMIT_OTHER;
    first_desc.addr        = port_user[63:32];
    first_desc.port        = port_user[95:80];
    first_desc.media_index = 8'd0;
    if (media_class) begin
      if (runt) begin
        first_desc.verdict = VERDICT_DROP;
        first_desc.reason  = REASON_RUNT;
      end else if (clearing) begin
        first_desc.verdict = VERDICT_DROP;
        first_desc.reason  = REASON_CLEARING;
      end else if (packet_class == CLASS_SIP) begin
        first_desc.kind = JOB_SIP;
      end else begin
        first_desc.kind = JOB_RTP;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Beat stream and descriptor registers (cycle 1)
  // ---------------------------------------------------------------------------

  logic         beat_clk;
  logic         header_clk;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_first;
  logic         beat_verdict;
  logic         beat_scan;
  logic [112:0] beat_user;

  vfv_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (keep_beat),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  vfv_clock_gate u_header_gate (
    .clk       (clk),
    .enable    (keep_beat & first),
    .scan_en   (scan_en),
    .gated_clk (header_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid   <= 1'b0;
      desc_valid   <= 1'b0;
      discard_beat <= 1'b0;
    end else begin
      beat_valid   <= keep_beat;
      desc_valid   <= keep_beat & first;
      discard_beat <= accepted & discard_armed;
    end
  end

  always_ff @(posedge beat_clk) begin
    beat_data    <= port_data;
    beat_keep    <= port_keep;
    beat_last    <= port_last;
    beat_first   <= first;
    beat_verdict <= verdict_beat;
    beat_scan    <= first & scanned;
    beat_tick    <= port_tick;
  end

  // The header of the first beat is held for the rest of the packet
  always_ff @(posedge header_clk) begin
    beat_user <= port_user;
    desc      <= first_desc;
  end

  assign beat = '{data: beat_data, keep: beat_keep, last: beat_last, first: beat_first, user: beat_user, verdict_beat: beat_verdict, scan: beat_scan};

  // ---------------------------------------------------------------------------
  // Null byte compaction for the scanner (cycle 1)
  // ---------------------------------------------------------------------------

  // The kept payload bytes of each beat move down to the payload's first
  // lane of that beat. Each byte moves by the number of null payload bytes
  // below it.
  logic [2:0]   port_segment;
  logic [2:0]   segment_count;
  logic [2:0]   next_segment;
  logic [6:0]   port_offset;
  logic         port_payload;
  logic [31:0]  port_region;
  logic [31:0]  first_region;
  logic         follow_beat;
  logic [31:0]  follow_region;
  logic         follow_payload;
  logic [31:0]  port_hole;
  logic [5:0]   port_end;
  logic [31:0]  compact_keep;

  assign port_segment = first ? 3'd0 : segment_count;
  assign port_offset  = first ? port_user[112:106] : beat_user[112:106];
  assign next_segment = (port_segment == 3'd4) ? 3'd4 : port_segment + 3'd1;

  // Packet state after the beat at the port, which is the state seen by
  // the beat arriving at the inputs. The state after a kept beat is decoded
  // apart from the select, to keep the handshake off the lane decode.
  logic         next_follow_beat;
  logic         kept_follow_payload;
  logic [31:0]  kept_follow_region;
  logic         next_follow_payload;
  logic [31:0]  next_follow_region;

  always_comb begin
    kept_follow_payload = next_segment >= {1'b0, port_offset[6:5]};
    for (int j = 0; j < 32; j++) begin
      kept_follow_region[j] = (next_segment > {1'b0, port_offset[6:5]}) | ((next_segment == {1'b0, port_offset[6:5]}) & (5'(j) >= port_offset[4:0]));
    end
  end

  assign next_follow_beat    = rst_n & (keep_beat ? ~port_last : follow_beat);
  assign next_follow_payload = keep_beat ? kept_follow_payload : follow_payload;
  assign next_follow_region  = keep_beat ? kept_follow_region : follow_region;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      follow_beat    <= 1'b0;
      segment_count  <= 3'd0;
      follow_payload <= 1'b0;
      follow_region  <= 32'd0;
    end else if (keep_beat) begin
      follow_beat    <= ~port_last;
      segment_count  <= next_segment;
      follow_payload <= kept_follow_payload;
      follow_region  <= kept_follow_region;
    end
  end

  // Payload lanes and null bytes of the arriving beat
  logic [31:0]  arrive_region;
  logic         arrive_payload;
  logic [31:0]  arrive_hole;

  // Offset lane as a group above and a lane within the group
  logic [3:0] offset_group_below;
  logic [3:0] offset_group_at;
  logic [7:0] offset_lane_at_or_below;

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      offset_group_below[group] = s_axis_tuser[110:109] < 2'(group);
      offset_group_at[group]    = s_axis_tuser[110:109] == 2'(group);
    end
    for (int lane = 0; lane < 8; lane++) begin
      offset_lane_at_or_below[lane] = s_axis_tuser[108:106] <= 3'(lane);
    end
    for (int j = 0; j < 32; j++) begin
      first_region[j] = (s_axis_tuser[112:111] == 2'd0) & (offset_group_below[j / 8] | (offset_group_at[j / 8] & offset_lane_at_or_below[j % 8]));
    end
  end

  assign arrive_region  = next_follow_beat ? next_follow_region : first_region;
  assign arrive_payload = next_follow_beat ? next_follow_payload : (s_axis_tuser[112:111] == 2'd0);
  assign arrive_hole    = arrive_region & ~s_axis_tkeep;

  // Null bytes are counted in groups of four lanes, one cycle ahead of the
  // compaction. Counts are held as two one-hot base-4 digits and a bit for
  // 16, so that no sum needs a carry chain.
  logic [3:0]   arrive_local [32];
  logic [8:0]   arrive_group [8];
  logic [3:0]   local_count [32];
  logic [8:0]   group_count [8];
  logic [2:0]   arrive_kept [8];
  logic [2:0]   group_kept [8];
  logic [8:0]   base [8];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      arrive_local[4*group] = 4'b0001;
      for (int lane = 1; lane < 4; lane++) begin
        arrive_local[4*group + lane] = arrive_hole[4*group + lane - 1] ? {arrive_local[4*group + lane - 1][2:0], 1'b0} : arrive_local[4*group + lane - 1];
      end
      arrive_group[group][3:0] = arrive_hole[4*group + 3] ? {arrive_local[4*group + 3][2:0], arrive_local[4*group + 3][3]} : arrive_local[4*group + 3];
      arrive_group[group][7:4] = (&arrive_hole[4*group +: 4]) ? 4'b0010 : 4'b0001;
      arrive_group[group][8]   = 1'b0;
      arrive_kept[group]       = 3'(!arrive_hole[4*group]) + 3'(!arrive_hole[4*group + 1]) + 3'(!arrive_hole[4*group + 2]) + 3'(!arrive_hole[4*group + 3]);
    end
  end

  always_ff @(posedge clk) begin
    port_region  <= arrive_region;
    port_payload <= arrive_payload;
    port_hole    <= arrive_hole;
    local_count  <= arrive_local;
    group_count  <= arrive_group;
    group_kept   <= arrive_kept;
  end

  always_comb begin
    logic [2:0] lower;

    // Exclusive prefix over the groups
    base[0] = 9'b0_0001_0001;
    for (int group = 1; group < 8; group++) begin
      base[group] = group_count[group - 1];
    end
    for (int level = 0; level < 3; level++) begin
      for (int group = 1; group < 8; group++) begin
        if ((((group - 1) >> level) & 1) == 1) begin
          lower       = 3'((((group - 1) >> level) << level));
          base[group] = add_digits(base[group], base[lower]);
        end
      end
    end
  end

  // Compaction. The first step packs each group of four lanes. The next
  // three move each group down by its base count, taking the low digit,
  // the high digit and the bit for 16 in turn, so that no two bytes meet in
  // a step. Lanes below the payload never move because no null byte lies
  // below them.
  logic [255:0] step_data [4];
  logic [31:0]  step_live [4];
  logic [4:0]   step_amount [2][32];

  always_comb begin
    for (int group = 0; group < 8; group++) begin
      for (int lane = 0; lane < 4; lane++) begin
        step_data[0][8*(4*group + lane) +: 8] = 8'd0;
        step_live[0][4*group + lane]          = 1'b0;
        for (int k = 0; lane + k < 4; k++) begin
          if (~port_hole[4*group + lane + k] & local_count[4*group + lane + k][k]) begin
            step_data[0][8*(4*group + lane) +: 8] = step_data[0][8*(4*group + lane) +: 8] | port_data[8*(4*group + lane + k) +: 8];
            step_live[0][4*group + lane]          = 1'b1;
          end
        end
      end
    end

    for (int i = 0; i < 32; i++) begin
      step_data[1][8*i +: 8] = 8'd0;
      step_live[1][i]        = 1'b0;
      step_amount[0][i]      = 5'd0;
      for (int k = 0; k < 4; k++) begin
        if (i + k < 32) begin
          if (step_live[0][i + k] & base[(i + k) >> 2][k]) begin
            step_data[1][8*i +: 8] = step_data[1][8*i +: 8] | step_data[0][8*(i + k) +: 8];
            step_live[1][i]        = 1'b1;
            step_amount[0][i]      = step_amount[0][i] | base[(i + k) >> 2][8:4];
          end
        end
      end
    end

    for (int i = 0; i < 32; i++) begin
      step_data[2][8*i +: 8] = 8'd0;
      step_live[2][i]        = 1'b0;
      step_amount[1][i]      = 5'd0;
      for (int k = 0; k < 4; k++) begin
        if (i + 4 * k < 32) begin
          if (step_live[1][i + 4 * k] & step_amount[0][i + 4 * k][k]) begin
            step_data[2][8*i +: 8] = step_data[2][8*i +: 8] | step_data[1][8*(i + 4 * k) +: 8];
            step_live[2][i]        = 1'b1;
            step_amount[1][i]      = step_amount[1][i] | step_amount[0][i + 4 * k];
          end
        end
      end
    end

    for (int i = 0; i < 32; i++) begin
      step_data[3][8*i +: 8] = 8'd0;
      step_live[3][i]        = 1'b0;
      for (int k = 0; k < 2; k++) begin
        if (i + 16 * k < 32) begin
          if (step_live[2][i + 16 * k] & (step_amount[1][i + 16 * k][4] == 1'(k))) begin
            step_data[3][8*i +: 8] = step_data[3][8*i +: 8] | step_data[2][8*(i + 16 * k) +: 8];
            step_live[3][i]        = 1'b1;
          end
        end
      end
    end

    for (int j = 0; j < 32; j++) begin
      compact_keep[j] = port_region[j] ? step_live[3][j] : port_keep[j];
    end
  end

  // Lanes that hold a byte, summed over the groups in a tree
  logic [3:0] kept_pair [4];
  logic [4:0] kept_half [2];

  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      kept_pair[pair] = 4'(group_kept[2*pair]) + 4'(group_kept[2*pair + 1]);
    end
    for (int half = 0; half < 2; half++) begin
      kept_half[half] = 5'(kept_pair[2*half]) + 5'(kept_pair[2*half + 1]);
    end
  end

  assign port_end = port_payload ? 6'(kept_half[0]) + 6'(kept_half[1]) : 6'd0;

  logic [255:0] scan_data;
  logic [31:0]  scan_keep;

  always_ff @(posedge beat_clk) begin
    scan_data <= step_data[3];
    scan_keep <= compact_keep;
    scan_end  <= port_end;
  end

  assign scan_beat = '{data: scan_data, keep: scan_keep, last: beat_last, first: beat_first, user: beat_user, verdict_beat: beat_verdict, scan: beat_scan};

  // ---------------------------------------------------------------------------
  // Tick counter
  // ---------------------------------------------------------------------------

  logic [23:0] tick_limit;
  logic [23:0] prescale;
  logic        tick_due;

  always_ff @(posedge clk) begin
    tick_limit <= (token_period == 24'd0) ? 24'd0 : token_period - 24'd1;
  end

  assign tick_due = prescale >= tick_limit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= 24'd0;
      tick     <= 20'd0;
    end else if (tick_due) begin
      prescale <= 24'd0;
      tick     <= tick + 20'd1;
    end else begin
      prescale <= prescale + 24'd1;
    end
  end

endmodule
