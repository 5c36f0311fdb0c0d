// -----------------------------------------------------------------------------
// tb/vfv_bench.sv      stimulus, checks and tests of the VFV testbench
// -----------------------------------------------------------------------------

`timescale 1ns / 1ps

package vfv_bench_pkg;

  import vfv_ref_pkg::*;
  import vfv_stim_pkg::*;
  import vfv_axil_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int WINDOW_DEPTH      = 8;
  localparam int EGRESS_DEPTH      = 16;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXIL_RESET_CYCLES = 2;
  localparam int SWEEP_CYCLES      = 256;
  localparam int RTP_BUDGET        = 10;
  localparam int SIP_BUDGET        = 14;
  localparam int COMMIT_SLACK      = 160;
  localparam int MAX_ERRORS        = 20;
  localparam int WAY_SETS          = 8;
  localparam int TABLE_PROBES      = 12;
  localparam int WAY_POOL          = 8;

  localparam bit [11:0] REG_ID            = 12'h000;
  localparam bit [11:0] REG_CONTROL       = 12'h004;
  localparam bit [11:0] REG_STATUS        = 12'h008;
  localparam bit [11:0] REG_HASH_SEED     = 12'h00c;
  localparam bit [11:0] REG_TOKEN_PERIOD  = 12'h010;
  localparam bit [11:0] REG_BURST         = 12'h014;
  localparam bit [11:0] REG_IDLE_LIMIT    = 12'h018;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h01c;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h020;
  localparam bit [11:0] REG_TICK          = 12'h024;
  localparam bit [11:0] REG_CNT_ADMIT     = 12'h040;
  localparam bit [11:0] REG_CNT_DROP      = 12'h044;
  localparam bit [11:0] REG_CNT_LIMITED   = 12'h048;
  localparam bit [11:0] REG_CNT_SIP       = 12'h04c;
  localparam bit [11:0] REG_CNT_RTP       = 12'h050;
  localparam bit [11:0] REG_CNT_OTHER     = 12'h054;
  localparam bit [11:0] REG_CNT_REASON0   = 12'h080;
  localparam bit [11:0] REG_DISCARD_BEATS = 12'h0b0;

  localparam bit [31:0] ID_VALUE     = 32'h5646_0001;
  localparam bit [23:0] FROZEN_TICKS = 24'hff_ffff;

  localparam int IRQ_CLEAR_DONE   = 0;
  localparam int IRQ_MEDIA_FULL   = 1;
  localparam int IRQ_DIALOG_FULL  = 2;
  localparam int IRQ_RATE_LIMITED = 3;

  localparam int READY_HIGH   = 0;
  localparam int READY_TOGGLE = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_LOW    = 3;

  localparam int BAND_NORMAL   = 0;
  localparam int BAND_EITHER   = 1;
  localparam int BAND_CLEARING = 2;

  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  typedef struct packed {
    longint    data_cycle;
    longint    response_cycle;
    longint    end_cycle;
    bit [31:0] seed;
    bit        applied;
  } clear_t;

  class vfv_bench;

    virtual vfv_tb_if vif;

    // -------------------------------------------------------------------------
    // Bench state
    // -------------------------------------------------------------------------

    string     test_name    = "workload";
    int        seed_value   = 1;
    real       period_ns    = 0.8888;
    bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
    longint    cycle        = 0;
    int        errors       = 0;
    bit        running      = 1'b0;
    bit        trace        = 1'b0;
    bit        tables       = 1'b0;
    int        table_checks = 0;
    bit        checking     = 1'b0;
    longint    watchdog     = 80000;
    event      step_done;

    vfv_ref    model;

    // stream driver
    vfv_packet tx_queue[$];
    vfv_packet tx_packet     = null;
    int        tx_beat       = 0;
    int        tx_gap        = 0;
    bit        tx_presenting = 1'b0;
    bit        tx_bubbles    = 1'b0;
    bit        tx_pause      = 1'b0;
    longint    stall_cycles  = 0;
    int        packet_count  = 0;

    // ingress and egress bookkeeping
    vfv_packet expected_packet[$];
    int        expected_beat[$];
    longint    ingress_beats  = 0;
    longint    egress_beats   = 0;
    bit        discarding     = 1'b0;
    int        discard_count  = 0;
    int        sip_pending    = 0;
    longint    backlog_mark   = 0;
    longint    committed[$];
    int        inflight_history[4] = '{0, 0, 0, 0};
    int        window_history[4]   = '{0, 0, 0, 0};
    bit [19:0] last_now       = 0;

    // egress policy
    int        ready_mode     = READY_HIGH;
    int        ready_percent  = 50;
    bit        m_ready        = 1'b1;
    bit        hold_previous  = 1'b0;
    logic [255:0] previous_data = '0;
    logic [31:0]  previous_keep = '0;
    logic         previous_last = 1'b0;
    logic [119:0] previous_user = '0;

    // figures
    bit        measuring      = 1'b0;
    bit        budget_checked = 1'b0;
    longint    offered        = 0;
    longint    accepted       = 0;
    int        rtp_worst      = 0;
    int        sip_worst      = 0;
    int        rtp_measured   = 0;
    int        sip_measured   = 0;
    int        clearing_seen  = 0;

    // resets
    int        core_reset_left = 8;
    int        axil_reset_left = 4;
    bit        rst_sampled         = 1'b1;
    bit        rst_sampled_before  = 1'b1;
    bit        axil_sampled        = 1'b1;
    bit        axil_sampled_before = 1'b1;
    bit        rst_at_axil_edge    = 1'b1;
    bit        rst_at_axil_before  = 1'b1;
    bit        sweeping            = 1'b0;
    longint    sweep_release       = 0;
    int        core_resets_done    = 0;
    int        axil_resets_done    = 0;

    // AXI4-Lite master
    vfv_axil_request write_queue[$];
    vfv_axil_request read_queue[$];
    vfv_axil_request write_current = null;
    vfv_axil_request read_current  = null;
    bit        axil_random     = 1'b0;
    vfv_axil_request armed_write = null;
    vfv_axil_request armed_read  = null;
    bit        port_free         = 1'b1;
    bit        port_free_before  = 1'b1;
    bit        bvalid_hold     = 1'b0;
    bit        rvalid_hold     = 1'b0;
    logic [31:0] rdata_hold      = '0;
    longint    axil_ticks      = 0;

    // register shadows
    bit [31:0] shadow_seed       = 32'h0;
    bit [23:0] shadow_period     = 24'd1125;
    bit [11:0] shadow_burst      = 12'd16;
    bit [13:0] shadow_idle       = 14'h3fff;
    bit [3:0]  shadow_irq_enable = 4'h0;
    bit [3:0]  shadow_irq        = 4'h0;
    bit [3:0]  irq_unknown       = 4'hf;
    int        burst_before      = 16;
    int        idle_before       = 14'h3fff;
    longint    config_cycle      = 0;
    clear_t    clears[$];

    // An IDLE_LIMIT change is open from its data beat, or from axil_rst_n, to
    // 4 cycles after it takes effect. A SIP message in flight across that span
    // may be decided with any value in the list.
    longint    limit_open        = NEVER;
    longint    limit_close       = NEVER;
    int        limit_values[$];

    // tick estimate
    longint    tick_anchor_cycle = 0;
    bit [19:0] tick_anchor_value = 0;
    longint    tick_period       = 1125;

    // Tick bounds. Under a steady period P the tick in cycle t is
    // floor((t + offset) / P), counted past 2^20, for an offset that every TICK
    // read narrows. A read only tells that its value held in some cycle from
    // its address to its response, and a new TOKEN_PERIOD takes effect within
    // 4 cycles, so the offset is known as a range.
    bit        tick_bounded      = 1'b0;
    bit        tick_frozen       = 1'b0;
    longint    tick_settle       = 0;
    longint    tick_offset_low   = 0;
    longint    tick_offset_high  = 0;
    longint    tick_count        = 0;
    int        tick_spread_worst = 0;

    // -------------------------------------------------------------------------
    // Utilities
    // -------------------------------------------------------------------------

    function bit [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[31:0] ^ random_state[63:32];
    endfunction

    function int random_range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR cycle %0d: %s", cycle, text);
      if (errors >= MAX_ERRORS) begin
        $display("stopping after %0d errors", errors);
        $display("BENCH FAIL");
        $error("vfv_tb: %0d errors", errors);
        $finish;
      end
    endfunction

    task step(int count = 1);
      repeat (count) @(step_done);
    endtask

    // -------------------------------------------------------------------------
    // Tick estimate and configuration in effect
    // -------------------------------------------------------------------------

    function longint floor_divide(longint numerator, longint denominator);
      if (numerator >= 0)
        return numerator / denominator;
      return -((denominator - 1 - numerator) / denominator);
    endfunction

    // The earliest tick that the reads allow in cycle at, and how many later
    // ones they allow too. Between a TOKEN_PERIOD write and the first read
    // under the new period, the estimate from the last tick change seen is
    // taken with one tick of spread.
    function bit [19:0] tick_at(longint at, output int spread);
      longint    period;
      bit [19:0] value;
      period = (tick_period == 0) ? 1 : tick_period;
      if (tick_bounded) begin
        spread = 0;
        if (tick_frozen)
          return 20'(tick_count);
        value  = 20'(floor_divide(at + tick_offset_low, period));
        spread = int'(floor_divide(at + tick_offset_high, period) -
                      floor_divide(at + tick_offset_low, period));
        if (spread > tick_spread_worst)
          tick_spread_worst = spread;
        last_now = value;
        return value;
      end
      spread = 1;
      if (at <= tick_anchor_cycle)
        value = tick_anchor_value;
      else
        value = tick_anchor_value + 20'((at - tick_anchor_cycle) / period);
      if (20'(value - last_now) > 20'h8_0000)
        value = last_now;
      last_now = value;
      return value;
    endfunction

    // A TICK read whose address came after the period settled
    function void tick_observe(bit [19:0] value, longint address_cycle, longint response_cycle);
      longint period;
      longint low;
      longint high;
      if (address_cycle < tick_settle)
        return;
      period     = (tick_period == 0) ? 1 : tick_period;
      tick_count = tick_count + longint'(20'(value - 20'(tick_count)));
      if (tick_period >= longint'(FROZEN_TICKS)) begin
        tick_frozen  = 1'b1;
        tick_bounded = 1'b1;
        return;
      end
      low  = tick_count * period - response_cycle;
      high = (tick_count + 1) * period - 1 - address_cycle;
      if (tick_bounded && !tick_frozen) begin
        if (low < tick_offset_low)
          low = tick_offset_low;
        if (high > tick_offset_high)
          high = tick_offset_high;
        if (low > high) begin
          fail($sformatf("TICK read %0d in cycles %0d to %0d, outside the ticks that earlier reads give",
                         value, address_cycle, response_cycle));
          low  = tick_count * period - response_cycle;
          high = (tick_count + 1) * period - 1 - address_cycle;
        end
      end
      tick_offset_low  = low;
      tick_offset_high = high;
      tick_frozen      = 1'b0;
      tick_bounded     = 1'b1;
    endfunction

    // A new period counts from the last tick, so the first tick under it
    // comes within the period after the write takes effect.
    function void tick_unsettle(longint from);
      tick_bounded = 1'b0;
      tick_frozen  = 1'b0;
      tick_settle  = from + 4 + ((tick_period >= longint'(FROZEN_TICKS)) ? 0 : tick_period) + 1;
    endfunction

    // TICK counts from the release of rst_n, which is placed within two
    // cycles either way of the first edge that samples rst_n high.
    function void tick_release(longint release_cycle);
      tick_bounded     = 1'b1;
      tick_frozen      = tick_period >= longint'(FROZEN_TICKS);
      tick_settle      = release_cycle;
      tick_offset_low  = -release_cycle - 2;
      tick_offset_high = -release_cycle + 2;
    endfunction

    function int burst_at(longint at);
      return (at >= config_cycle) ? int'(shadow_burst) : burst_before;
    endfunction

    function int idle_at(longint at);
      return (at >= config_cycle) ? int'(shadow_idle) : idle_before;
    endfunction

    // -------------------------------------------------------------------------
    // Verdict resolution
    // -------------------------------------------------------------------------

    function int model_decide(vfv_packet packet);
      bit [7:0] text[$];
      packet.payload(text);
      model.now_spread = packet.now_spread;
      return model.decide(packet.packet_class(), packet.runt(), packet.dst_addr(), packet.dst_port(),
                          text, packet.now, packet.burst, packet.idle_limit);
    endfunction

    // Places the packet against the clear commands: the tables are wiped before the
    // first packet that starts 8 cycles after a clear's write response.
    function bit clear_over(longint first);
      if (clears.size() == 0)
        return 1'b0;
      if (!clears[0].applied && clears[0].response_cycle != NEVER &&
          first >= clears[0].response_cycle + 8) begin
        model.clear_tables(clears[0].seed);
        clears[0].applied = 1'b1;
      end
      if (clears[0].end_cycle == NEVER || first <= clears[0].end_cycle)
        return 1'b0;
      if (!clears[0].applied)
        model.clear_tables(clears[0].seed);
      return 1'b1;
    endfunction

    function int clear_band(vfv_packet packet);
      longint first;
      first = packet.first_cycle;
      while (clear_over(first))
        void'(clears.pop_front());
      if (clears.size() == 0 || first < clears[0].data_cycle)
        return BAND_NORMAL;
      if (clears[0].response_cycle == NEVER || first < clears[0].response_cycle + 8)
        return BAND_EITHER;
      if (first < clears[0].data_cycle + SWEEP_CYCLES)
        return BAND_CLEARING;
      return BAND_EITHER;
    endfunction

    function bit limit_either(vfv_packet packet, longint at);
      return packet.packet_class() == CLASS_SIP && limit_values.size() > 1 &&
             packet.last_cycle < limit_close && at > limit_open;
    endfunction

    // tries the values of an open IDLE_LIMIT change in turn, and keeps the
    // first one whose verdict the design gave
    function int decide_limit(vfv_packet packet, int seen, longint at);
      int reason;
      int first;
      int i;
      if (!limit_either(packet, at))
        return model_decide(packet);
      first = packet.idle_limit;
      model.save();
      reason = model_decide(packet);
      i = 0;
      while (reason != seen && i < limit_values.size()) begin
        if (limit_values[i] != first) begin
          model.restore();
          packet.idle_limit = limit_values[i];
          reason = model_decide(packet);
        end
        i++;
      end
      if (reason != seen) begin
        model.restore();
        packet.idle_limit = first;
        reason = model_decide(packet);
      end
      packet.limit_either = 1'b1;
      model.note = $sformatf("%s, IDLE_LIMIT %0d while a change is open", model.note,
                             packet.idle_limit);
      return reason;
    endfunction

    function int resolve(vfv_packet packet, int seen, longint at);
      int band;
      int reason;
      bit tables;
      band   = clear_band(packet);
      tables = packet.packet_class() == CLASS_SIP || packet.packet_class() == CLASS_RTP;
      if (!tables || band == BAND_NORMAL) begin
        reason = decide_limit(packet, seen, at);
      end else if (band == BAND_CLEARING) begin
        reason = CLEARING;
        if (packet.runt() && seen == RUNT)
          reason = RUNT;
        model.note = "clear running";
      end else begin
        model.save();
        reason = model_decide(packet);
        if (seen == CLEARING && reason != CLEARING) begin
          model.restore();
          reason     = CLEARING;
          model.note = "packet at a clear boundary";
        end
      end
      if (band == BAND_NORMAL && packet.expect_reason >= 0 && packet.expect_reason != reason)
        fail($sformatf("bench expectation %s disagrees with the reference %s for %s (%s)",
                       reason_name(packet.expect_reason), reason_name(reason), packet.describe(),
                       model.note));
      if (reason == CLEARING)
        clearing_seen++;
      if (reason != CLEARING && tables) begin
        if (model.event_media_full)
          shadow_irq[IRQ_MEDIA_FULL] = 1'b1;
        if (model.event_dialog_full)
          shadow_irq[IRQ_DIALOG_FULL] = 1'b1;
        if (model.event_rate_limited)
          shadow_irq[IRQ_RATE_LIMITED] = 1'b1;
      end
      model.count(packet.packet_class(), reason);
      return reason;
    endfunction

    // -------------------------------------------------------------------------
    // Egress check
    // -------------------------------------------------------------------------

    function void check_beat(longint at);
      vfv_packet    packet;
      int           beat;
      int           reason;
      int           seen_reason;
      int           latency;
      logic [255:0] data;
      logic [31:0]  keep;
      logic         last;
      logic [119:0] user;
      string        where;

      if (expected_packet.size() == 0) begin
        fail($sformatf("egress beat with nothing expected: data %h last %b user %h", vif.m_axis_tdata,
                       vif.m_axis_tlast, vif.m_axis_tuser));
        return;
      end
      packet = expected_packet.pop_front();
      beat   = expected_beat.pop_front();
      egress_beats++;
      packet.egress_beats++;

      data = packet.data(beat);
      keep = packet.keep(beat);
      last = beat == packet.beats() - 1;
      user = '0;
      if (beat == 0)
        user[112:0] = packet.user;
      seen_reason = int'(vif.m_axis_tuser[119:116]);
      reason      = -1;
      if (beat == packet.verdict_beat()) begin
        reason = resolve(packet, seen_reason, at);
        if (trace)
          $display("verdict %0d: %s %s [%s]", at, packet.describe(), reason_name(reason), model.note);
        packet.decided       = 1'b1;
        packet.reason        = reason;
        packet.verdict_cycle = at;
        user[113]     = 1'b1;
        user[115:114] = 2'(verdict_of(reason));
        user[119:116] = 4'(reason);

        if (packet.packet_class() == CLASS_SIP && !packet.runt()) begin
          latency = int'(at - packet.last_cycle);
          sip_pending--;
          if (model.media_updates > 0 && reason == ADMIT_SIP)
            committed.push_back(at);
          backlog_mark = ingress_beats;
          if (packet.sip_measure) begin
            sip_measured++;
            if (latency > sip_worst)
              sip_worst = latency;
            if (budget_checked && latency > SIP_BUDGET)
              fail($sformatf("SIP verdict %0d cycles after the last beat of %s", latency,
                             packet.describe()));
          end
        end else begin
          latency = int'(at - packet.first_cycle);
          if (packet.rtp_measure) begin
            if (packet.packet_class() == CLASS_RTP) begin
              rtp_measured++;
              if (latency > rtp_worst)
                rtp_worst = latency;
            end
            if (budget_checked && latency > RTP_BUDGET)
              fail($sformatf("verdict %0d cycles after the first beat of %s", latency,
                             packet.describe()));
          end
        end
      end

      where = $sformatf("%s beat %0d", packet.describe(), beat);
      if (vif.m_axis_tdata !== data || vif.m_axis_tkeep !== keep || vif.m_axis_tlast !== last)
        fail($sformatf("%s: data, keep or last differ\n  expected keep %h last %b data %h\n  seen     keep %h last %b data %h",
                       where, keep, last, data, vif.m_axis_tkeep, vif.m_axis_tlast, vif.m_axis_tdata));
      if (vif.m_axis_tuser[112:0] !== user[112:0])
        fail($sformatf("%s: header expected %h seen %h", where, user[112:0], vif.m_axis_tuser[112:0]));
      if (vif.m_axis_tuser[119:113] !== user[119:113]) begin
        if (reason >= 0)
          fail($sformatf("%s: verdict expected %s (%0d, valid 1) seen %s (%0d, valid %b) [%s]",
                         where, reason_name(reason), verdict_of(reason), reason_name(seen_reason),
                         vif.m_axis_tuser[115:114], vif.m_axis_tuser[113], model.note));
        else
          fail($sformatf("%s: verdict field expected zero seen %h", where, vif.m_axis_tuser[119:113]));
      end
    endfunction

    // -------------------------------------------------------------------------
    // Clock steps
    // -------------------------------------------------------------------------

    function void flush_core();
      foreach (expected_packet[i])
        expected_packet[i].cut = 1'b1;
      expected_packet.delete();
      expected_beat.delete();
      committed.delete();
      clears.delete();
      if (tx_packet != null && tx_beat > 0)
        tx_packet.cut = 1'b1;
      ingress_beats = 0;
      egress_beats  = 0;
      backlog_mark  = 0;
      sip_pending   = 0;
      discarding    = 1'b1;
      discard_count = 0;
      hold_previous = 1'b0;
      model.clear_counters();
      model.clear_tables(shadow_seed);
      irq_unknown   = 4'hf;
      checking      = 1'b1;
    endfunction

    function void step_resets();
      rst_sampled_before = rst_sampled;
      rst_sampled        = vif.rst_n;
      if (core_reset_left > 0) begin
        vif.rst_n = 1'b0;
        core_reset_left--;
      end else begin
        vif.rst_n = 1'b1;
      end
      if (!rst_sampled && rst_sampled_before)
        flush_core();
      if (rst_sampled && !rst_sampled_before) begin
        sweeping      = 1'b1;
        sweep_release = cycle;
        tick_anchor_cycle = cycle;
        tick_anchor_value = 0;
        last_now          = 0;
        tick_count        = 0;
        tick_release(cycle);
        core_resets_done++;
      end
    endfunction

    function void step_egress();
      case (ready_mode)
        READY_TOGGLE: m_ready = ~m_ready;
        READY_RANDOM: m_ready = random_range(0, 99) < ready_percent;
        READY_LOW:    m_ready = 1'b0;
        default:      m_ready = 1'b1;
      endcase
      vif.m_axis_tready = m_ready;
      if (!checking)
        return;
      // m_axis_tvalid is low from the second edge that samples rst_n low
      if (!rst_sampled) begin
        if (!rst_sampled_before && vif.m_axis_tvalid)
          fail("m_axis_tvalid high while rst_n is asserted");
        hold_previous = 1'b0;
        return;
      end
      if (hold_previous) begin
        if (!vif.m_axis_tvalid)
          fail("m_axis_tvalid dropped before its beat was taken");
        else if (vif.m_axis_tdata !== previous_data || vif.m_axis_tkeep !== previous_keep ||
                 vif.m_axis_tlast !== previous_last || vif.m_axis_tuser !== previous_user)
          fail("m_axis beat changed while m_axis_tready was low");
      end
      if (vif.m_axis_tvalid && m_ready)
        check_beat(cycle + 1);
      hold_previous = vif.m_axis_tvalid && !m_ready;
      previous_data = vif.m_axis_tdata;
      previous_keep = vif.m_axis_tkeep;
      previous_last = vif.m_axis_tlast;
      previous_user = vif.m_axis_tuser;
    endfunction

    function void accept_beat(vfv_packet packet, int beat, longint at);
      packet.accepted_beats++;
      if (discarding) begin
        discard_count++;
        packet.cut = 1'b1;
        if (beat == packet.beats() - 1)
          discarding = 1'b0;
        return;
      end
      if (beat == 0) begin
        packet.first_cycle = at;
        packet.rtp_measure = sip_pending == 0 && egress_beats >= backlog_mark;
        if (packet.packet_class() == CLASS_SIP && !packet.runt())
          sip_pending++;
      end
      if (beat == packet.beats() - 1) begin
        packet.last_cycle  = at;
        packet.now         = tick_at(at, packet.now_spread);
        packet.burst       = burst_at(at);
        packet.idle_limit  = idle_at(at);
        packet.sip_measure = sip_pending == 1;
      end
      expected_packet.push_back(packet);
      expected_beat.push_back(beat);
      ingress_beats++;
    endfunction

    function void step_ingress();
      bit present;
      if (tx_packet == null && tx_queue.size() > 0) begin
        tx_packet = tx_queue.pop_front();
        tx_beat   = 0;
        tx_gap    = tx_packet.gap;
      end
      present = 1'b0;
      if (tx_packet != null) begin
        if (tx_presenting)
          present = 1'b1;
        else if (tx_pause)
          present = 1'b0;
        else if (tx_gap > 0)
          tx_gap--;
        else if (!(tx_bubbles && tx_beat > 0 && random_range(0, 3) == 0))
          present = 1'b1;
      end
      if (present) begin
        vif.s_axis_tvalid = 1'b1;
        vif.s_axis_tdata  = tx_packet.data(tx_beat);
        vif.s_axis_tkeep  = tx_packet.keep(tx_beat);
        vif.s_axis_tlast  = tx_beat == tx_packet.beats() - 1;
        vif.s_axis_tuser  = (tx_beat == 0) ? tx_packet.user : {random32(), random32(), random32(), 17'(random32())};
      end else begin
        vif.s_axis_tvalid = 1'b0;
        vif.s_axis_tdata  = {8{random32()}};
        vif.s_axis_tkeep  = random32();
        vif.s_axis_tlast  = random32() % 2 == 0;
        vif.s_axis_tuser  = {random32(), random32(), random32(), 17'(random32())};
      end
      if (measuring && present)
        offered++;
      if (present && !vif.s_axis_tready && rst_sampled && !sweeping)
        stall_cycles++;
      if (present && vif.s_axis_tready) begin
        if (measuring)
          accepted++;
        accept_beat(tx_packet, tx_beat, cycle + 1);
        tx_beat++;
        tx_presenting = 1'b0;
        if (tx_beat == tx_packet.beats())
          tx_packet = null;
      end else begin
        tx_presenting = present;
      end
    endfunction

    function void step_checks();
      int inflight;
      int window;
      int inflight_recent;
      int window_recent;
      inflight = int'(ingress_beats - egress_beats);
      while (committed.size() > 0 && committed[0] + COMMIT_SLACK < cycle)
        void'(committed.pop_front());
      window = sip_pending + committed.size();
      inflight_recent = inflight;
      window_recent   = window;
      for (int i = 3; i > 0; i--) begin
        inflight_history[i] = inflight_history[i - 1];
        window_history[i]   = window_history[i - 1];
      end
      inflight_history[0] = inflight;
      window_history[0]   = window;
      foreach (inflight_history[i]) begin
        if (inflight_history[i] > inflight_recent)
          inflight_recent = inflight_history[i];
        if (window_history[i] > window_recent)
          window_recent = window_history[i];
      end
      if (!checking)
        return;
      if (!rst_sampled) begin
        if (vif.s_axis_tready)
          fail("s_axis_tready high while rst_n is asserted");
      end else if (sweeping) begin
        if (vif.s_axis_tready)
          sweeping = 1'b0;
        else if (cycle - sweep_release > SWEEP_CYCLES + 64)
          fail($sformatf("s_axis_tready still low %0d cycles after rst_n", cycle - sweep_release));
      end else if (!vif.s_axis_tready) begin
        if (window_recent < WINDOW_DEPTH && inflight_recent < EGRESS_DEPTH - 4)
          fail($sformatf("s_axis_tready low with %0d SIP messages awaiting commit and %0d beats in flight",
                         window_recent, inflight_recent));
      end
      if (cycle > watchdog) begin
        $display("watchdog: test %s ran past %0d cycles", test_name, watchdog);
        errors = MAX_ERRORS - 1;
        fail("watchdog");
      end
    endfunction

    // -------------------------------------------------------------------------
    // AXI4-Lite master
    // -------------------------------------------------------------------------

    function void abort_axil();
      if (write_current != null) begin
        write_current.aborted = 1'b1;
        write_current.done    = 1'b1;
        write_current         = null;
      end
      if (read_current != null) begin
        read_current.aborted = 1'b1;
        read_current.done    = 1'b1;
        read_current         = null;
      end
      foreach (write_queue[i]) begin
        write_queue[i].aborted = 1'b1;
        write_queue[i].done    = 1'b1;
      end
      foreach (read_queue[i]) begin
        read_queue[i].aborted = 1'b1;
        read_queue[i].done    = 1'b1;
      end
      write_queue.delete();
      read_queue.delete();
      bvalid_hold = 1'b0;
      rvalid_hold = 1'b0;
    endfunction

    function void reset_shadows();
      if (limit_close != NEVER && cycle >= limit_close)
        limit_values.delete();
      if (limit_values.size() == 0) begin
        limit_values.push_back(int'(shadow_idle));
        limit_open = cycle;
      end
      limit_values.push_back(14'h3fff);
      limit_close       = cycle + 4;
      burst_before      = int'(shadow_burst);
      idle_before       = int'(shadow_idle);
      config_cycle      = cycle;
      shadow_seed       = 32'h0;
      shadow_period     = 24'd1125;
      shadow_burst      = 12'd16;
      shadow_idle       = 14'h3fff;
      shadow_irq_enable = 4'h0;
      shadow_irq        = 4'h0;
      irq_unknown       = 4'h0;
      tick_period       = 1125;
      tick_unsettle(cycle);
    endfunction

    function void write_done(vfv_axil_request request);
      case (request.addr)
        REG_HASH_SEED: shadow_seed = request.data;
        REG_TOKEN_PERIOD: begin
          shadow_period = request.data[23:0];
          tick_period   = (request.data[23:0] == 0) ? 1 : longint'(request.data[23:0]);
          tick_unsettle(request.response_cycle);
        end
        REG_BURST: begin
          burst_before = int'(shadow_burst);
          idle_before  = int'(shadow_idle);
          shadow_burst = request.data[11:0];
          config_cycle = request.response_cycle + 4;
        end
        REG_IDLE_LIMIT: begin
          burst_before = int'(shadow_burst);
          idle_before  = int'(shadow_idle);
          shadow_idle  = request.data[13:0];
          config_cycle = request.response_cycle + 4;
          limit_close  = request.response_cycle + 4;
        end
        REG_IRQ_ENABLE: shadow_irq_enable = request.data[3:0];
        REG_IRQ_STATUS: begin
          shadow_irq  = shadow_irq & ~request.data[3:0];
          irq_unknown = irq_unknown & ~request.data[3:0];
        end
        REG_CONTROL:
          if (clears.size() > 0 && clears[clears.size() - 1].response_cycle == NEVER)
            clears[clears.size() - 1].response_cycle = request.response_cycle;
        default: ;
      endcase
    endfunction

    // The simulator may evaluate both sides of && on class members, so the
    // null test is kept in its own function.
    function bit write_answering();
      if (write_current == null)
        return 1'b0;
      return write_current.address_done && write_current.data_done;
    endfunction

    function bit read_answering();
      if (read_current == null)
        return 1'b0;
      return read_current.address_done;
    endfunction

    function bit clear_running();
      return clears.size() > 0 && clears[clears.size() - 1].end_cycle == NEVER;
    endfunction

    function void step_axil();
      bit hold;
      bit core_reset_edge;
      axil_ticks++;
      axil_sampled_before = axil_sampled;
      axil_sampled        = vif.axil_rst_n;
      rst_at_axil_before  = rst_at_axil_edge;
      if (axil_reset_left > 0) begin
        vif.axil_rst_n = 1'b0;
        axil_reset_left--;
      end else begin
        vif.axil_rst_n = 1'b1;
      end
      if (!axil_sampled && axil_sampled_before) begin
        abort_axil();
        reset_shadows();
      end
      if (axil_sampled && !axil_sampled_before)
        axil_resets_done++;
      hold            = !vif.axil_rst_n || !axil_sampled;
      core_reset_edge = !rst_at_axil_before;

      // the first cycle after a reset ends takes a transfer
      port_free_before = port_free;
      port_free        = axil_sampled && rst_at_axil_before;
      if (port_free && !port_free_before && checking) begin
        if (armed_write != null && write_current == null) begin
          write_current = armed_write;
          write_current.started = 1'b1;
          armed_write = null;
        end
        if (armed_read != null && read_current == null) begin
          read_current = armed_read;
          read_current.started = 1'b1;
          armed_read = null;
        end
        if (write_current != null) begin
          write_current.immediate     = 1'b1;
          write_current.address_delay = 0;
          write_current.data_delay    = 0;
        end
        if (read_current != null) begin
          read_current.immediate     = 1'b1;
          read_current.address_delay = 0;
        end
      end

      // responses only to accesses in progress
      if (checking && axil_sampled) begin
        if (vif.s_axil_bvalid && !write_answering())
          fail("s_axil_bvalid with no write in progress");
        if (vif.s_axil_rvalid && !read_answering())
          fail("s_axil_rvalid with no read in progress");
        if (bvalid_hold && !vif.s_axil_bvalid)
          fail("s_axil_bvalid dropped before s_axil_bready");
        if (rvalid_hold && (!vif.s_axil_rvalid || vif.s_axil_rdata !== rdata_hold))
          fail("s_axil_rdata changed before s_axil_rready");
      end

      // write channel
      if (write_current == null && write_queue.size() > 0 && !hold) begin
        write_current = write_queue.pop_front();
        write_current.started = 1'b1;
        if (trace)
          $display("axil %0d: write of %03h with %08h", cycle, write_current.addr, write_current.data);
        if (axil_random && !write_current.immediate) begin
          write_current.address_delay = random_range(0, 3);
          write_current.data_delay    = random_range(0, 3);
        end
      end
      vif.s_axil_awvalid = 1'b0;
      vif.s_axil_wvalid  = 1'b0;
      vif.s_axil_bready  = axil_random ? random_range(0, 1) == 1 : 1'b1;
      vif.s_axil_awaddr  = 12'(random32());
      vif.s_axil_wdata   = random32();
      vif.s_axil_wstrb   = 4'(random32());
      if (write_current != null && !hold) begin
        if (!write_current.address_done) begin
          if (write_current.address_delay > 0)
            write_current.address_delay--;
          else
            vif.s_axil_awvalid = 1'b1;
        end
        if (!write_current.data_done) begin
          if (write_current.data_delay > 0)
            write_current.data_delay--;
          else
            vif.s_axil_wvalid = 1'b1;
        end
        if (vif.s_axil_awvalid)
          vif.s_axil_awaddr = write_current.addr;
        if (vif.s_axil_wvalid) begin
          vif.s_axil_wdata = write_current.data;
          vif.s_axil_wstrb = 4'hf;
        end
        if (write_current.immediate && (vif.s_axil_awvalid || vif.s_axil_wvalid) &&
            !((vif.s_axil_awvalid && vif.s_axil_awready) || (vif.s_axil_wvalid && vif.s_axil_wready)))
          fail($sformatf("write to %03h not taken in the first cycle after reset", write_current.addr));
        write_current.immediate = 1'b0;
      end
      if (checking && core_reset_edge && ((vif.s_axil_awvalid && vif.s_axil_awready) ||
                                          (vif.s_axil_wvalid && vif.s_axil_wready)))
        fail("AXI4-Lite write channel took a transfer while rst_n is asserted");
      if (write_current != null && !hold) begin
        if (vif.s_axil_awvalid && vif.s_axil_awready) begin
          write_current.address_done  = 1'b1;
          write_current.address_cycle = cycle + 1;
        end
        if (vif.s_axil_wvalid && vif.s_axil_wready) begin
          write_current.data_done  = 1'b1;
          write_current.data_cycle = cycle + 1;
          if (write_current.addr == REG_IDLE_LIMIT) begin
            if (limit_close != NEVER && cycle + 1 >= limit_close)
              limit_values.delete();
            if (limit_values.size() == 0) begin
              limit_values.push_back(int'(shadow_idle));
              limit_open = cycle + 1;
            end
            limit_values.push_back(int'(write_current.data[13:0]));
            limit_close = NEVER;
          end
          if (write_current.addr == REG_CONTROL && write_current.data[0] && !clear_running())
            clears.push_back('{data_cycle: cycle + 1, response_cycle: NEVER, end_cycle: NEVER,
                               seed: shadow_seed, applied: 1'b0});
        end
      end
      bvalid_hold = vif.s_axil_bvalid && !vif.s_axil_bready && !hold;
      if (write_current != null && vif.s_axil_bvalid && vif.s_axil_bready && !hold) begin
        if (vif.s_axil_bresp != 2'b00)
          fail($sformatf("write to %03h answered %0d", write_current.addr, vif.s_axil_bresp));
        write_current.response_cycle = cycle + 1;
        write_done(write_current);
        write_current.done = 1'b1;
        write_current      = null;
      end

      // read channel
      if (read_current == null && read_queue.size() > 0 && !hold) begin
        read_current = read_queue.pop_front();
        read_current.started = 1'b1;
        if (trace)
          $display("axil %0d: read of %03h", cycle, read_current.addr);
        if (axil_random && !read_current.immediate)
          read_current.address_delay = random_range(0, 3);
      end
      vif.s_axil_arvalid = 1'b0;
      vif.s_axil_rready  = axil_random ? random_range(0, 1) == 1 : 1'b1;
      vif.s_axil_araddr  = 12'(random32());
      if (read_current != null && !hold && !read_answering()) begin
        if (read_current.address_delay > 0)
          read_current.address_delay--;
        else
          vif.s_axil_arvalid = 1'b1;
        if (vif.s_axil_arvalid)
          vif.s_axil_araddr = read_current.addr;
        if (read_current.immediate && vif.s_axil_arvalid && !vif.s_axil_arready)
          fail($sformatf("read of %03h not taken in the first cycle after reset", read_current.addr));
        read_current.immediate = 1'b0;
      end
      if (checking && core_reset_edge && vif.s_axil_arvalid && vif.s_axil_arready)
        fail("AXI4-Lite read channel took a transfer while rst_n is asserted");
      if (read_current != null && !hold && vif.s_axil_arvalid && vif.s_axil_arready) begin
        read_current.address_done  = 1'b1;
        read_current.address_cycle = cycle + 1;
      end
      rvalid_hold = vif.s_axil_rvalid && !vif.s_axil_rready && !hold;
      rdata_hold  = vif.s_axil_rdata;
      if (read_answering() && vif.s_axil_rvalid && vif.s_axil_rready &&
          !hold) begin
        if (vif.s_axil_rresp != 2'b00)
          fail($sformatf("read of %03h answered %0d", read_current.addr, vif.s_axil_rresp));
        read_current.rdata          = vif.s_axil_rdata;
        read_current.response_cycle = cycle + 1;
        if (read_current.addr[11:2] == REG_TICK[11:2] && !read_current.write)
          tick_observe(vif.s_axil_rdata[19:0], read_current.address_cycle, cycle + 1);
        read_current.done           = 1'b1;
        read_current                = null;
      end

      if (trace)
        $display("axil %0d: rst %b%b aw %b%b w %b%b b %b%b ar %b%b r %b%b", cycle, vif.axil_rst_n,
                 vif.rst_n, vif.s_axil_awvalid, vif.s_axil_awready, vif.s_axil_wvalid,
                 vif.s_axil_wready, vif.s_axil_bvalid, vif.s_axil_bready, vif.s_axil_arvalid,
                 vif.s_axil_arready, vif.s_axil_rvalid, vif.s_axil_rready);
      rst_at_axil_edge = vif.rst_n;
    endfunction

    // Every bench step runs at the falling edge of clk, halfway between the
    // edges at which the design samples, so zero-delay netlists see no race.
    task run_steps();
      forever begin
        @(negedge vif.clk);
        cycle++;
        if (trace)
          $display("edge %0d: axil_clk %b aw %b%b w %b%b ar %b%b s_axis %b%b m_axis %b%b", cycle,
                   vif.axil_clk, vif.s_axil_awvalid, vif.s_axil_awready, vif.s_axil_wvalid,
                   vif.s_axil_wready, vif.s_axil_arvalid, vif.s_axil_arready, vif.s_axis_tvalid,
                   vif.s_axis_tready, vif.m_axis_tvalid, vif.m_axis_tready);
        if (running) begin
          step_resets();
          step_egress();
          step_ingress();
          if (!vif.axil_clk)
            step_axil();
          step_checks();
        end
        -> step_done;
      end
    endtask

    // -------------------------------------------------------------------------
    // AXI4-Lite accesses
    // -------------------------------------------------------------------------

    task axil_access(vfv_axil_request request);
      longint limit;
      limit = cycle + 4000;
      if (request.write)
        write_queue.push_back(request);
      else
        read_queue.push_back(request);
      while (!request.done) begin
        step();
        if (cycle > limit) begin
          fail($sformatf("AXI4-Lite %s of %03h never completed", request.write ? "write" : "read",
                         request.addr));
          return;
        end
      end
    endtask

    task wait_request(vfv_axil_request request, string what);
      longint stop;
      stop = cycle + 6000;
      while (!request.done && cycle < stop)
        step();
      if (!request.done)
        fail($sformatf("%s: AXI4-Lite %s of %03h never completed", what,
                       request.write ? "write" : "read", request.addr));
    endtask

    task wait_armed();
      longint stop;
      stop = cycle + 6000;
      while ((armed_read != null || armed_write != null || read_current != null ||
              write_current != null) && cycle < stop)
        step();
      if (cycle >= stop)
        fail("an AXI4-Lite access after a reset never completed");
    endtask

    task axil_write(bit [11:0] addr, bit [31:0] data);
      vfv_axil_request request;
      request = new(1'b1, addr, data);
      axil_access(request);
    endtask

    task axil_read(bit [11:0] addr, output bit [31:0] data);
      vfv_axil_request request;
      request = new(1'b0, addr, 0);
      axil_access(request);
      data = request.rdata;
    endtask

    task axil_expect(bit [11:0] addr, bit [31:0] value, string what = "");
      bit [31:0] data;
      axil_read(addr, data);
      if (data !== value)
        fail($sformatf("register %03h %s read %08h, expected %08h", addr, what, data, value));
    endtask

    // -------------------------------------------------------------------------
    // Stream helpers
    // -------------------------------------------------------------------------

    function void send(vfv_packet packet);
      packet.id = packet_count++;
      tx_queue.push_back(packet);
    endfunction

    function bit stream_idle();
      return tx_queue.size() == 0 && tx_packet == null;
    endfunction

    task wait_sent(int limit = 20000);
      longint stop;
      stop = cycle + limit;
      while (!stream_idle() && cycle < stop)
        step();
      if (!stream_idle())
        fail($sformatf("ingress still has %0d packets after %0d cycles", tx_queue.size(), limit));
    endtask

    task drain(int limit = 4000);
      longint stop;
      wait_sent(20000);
      stop = cycle + limit;
      while (expected_packet.size() > 0 && cycle < stop)
        step();
      if (expected_packet.size() > 0)
        fail($sformatf("egress still owes %0d beats, oldest %s beat %0d", expected_packet.size(),
                       expected_packet[0].describe(), expected_beat[0]));
      step(24);
    endtask

    function vfv_packet other_packet(int length, int packet_class = CLASS_OTHER);
      vfv_packet packet;
      packet = new();
      for (int i = 0; i < length; i++)
        packet.bytes.push_back(8'(random32()));
      packet.user  = header(random32(), random32(), 16'(random32()), 16'(random32()), packet_class,
                            random_range(0, 127));
      packet.label = (packet_class == CLASS_OTHER) ? "other" : $sformatf("class %0d", packet_class);
      return packet;
    endfunction

    function vfv_packet rtp_packet(bit [31:0] addr, bit [15:0] port, int length = 64,
                                             int expect_reason = -1);
      vfv_packet packet;
      packet = new();
      for (int i = 0; i < length; i++)
        packet.bytes.push_back(8'(random32()));
      packet.user          = header(32'hc0a8_0101 + random_range(0, 255), addr, 16'(random32()), port,
                                    CLASS_RTP, 42);
      packet.label         = $sformatf("RTP to %s:%0d", dotted(addr), port);
      packet.expect_reason = expect_reason;
      return packet;
    endfunction

    function vfv_packet sip_packet(string name, string callid, bit [31:0] addr = 0,
                                             bit [15:0] port = 0, int expect_reason = -1,
                                             int offset = 42, int pad = 0, string lines = "");
      vfv_packet packet;
      bit [7:0]  text[$];
      packet = new();
      fill_case(name, callid, addr, port, pad, lines, text);
      for (int i = 0; i < offset; i++)
        packet.bytes.push_back(8'(random32()));
      foreach (text[i])
        packet.bytes.push_back(text[i]);
      packet.user          = header(32'hc000_0201, 32'hc000_0204, 16'd5060, 16'd5060, CLASS_SIP, offset);
      packet.label         = $sformatf("%s %s", name, (callid.len() > 48) ? {callid.substr(0, 44), "..."} : callid);
      packet.expect_reason = expect_reason;
      return packet;
    endfunction

    int        callid_serial   = 0;
    int        endpoint_serial = 0;
    bit        callid_used[bit [31:0]];

    // Every Call-ID that the tests make is kept apart from those already used
    // under seed 0. Under another seed two of them share a key only by chance,
    // as two random 32-bit keys would.
    function bit fresh_callid(string text);
      bit [7:0]  bytes[$];
      bit [31:0] key;
      string_bytes(text, bytes);
      key = callid_hash(bytes, 0);
      if (callid_used.exists(key))
        return 1'b0;
      callid_used[key] = 1'b1;
      return 1'b1;
    endfunction

    function bit callid_taken(string text);
      bit [7:0] bytes[$];
      string_bytes(text, bytes);
      return callid_used.exists(callid_hash(bytes, 0));
    endfunction

    // Loops here test before the body, because do-while and break loops
    // returned an empty string from this simulator. Searches elsewhere copy
    // their result inside a bounded for loop for the same reason.
    function string next_callid(string stem);
      callid_serial++;
      if (stem == "")
        return $sformatf("q%0d", callid_serial);
      return $sformatf("%s%0d-%08h@host%0d.example.com", stem, callid_serial, random32(),
                       random_range(1, 99));
    endfunction

    function string new_callid(string stem);
      string text;
      text = next_callid(stem);
      while (!fresh_callid(text))
        text = next_callid(stem);
      return text;
    endfunction

    function string short_callid();
      return new_callid("");
    endfunction

    function string random_text(int length);
      string text;
      text = "";
      for (int i = 0; i < length; i++)
        text = {text, string'(8'(97 + random_range(0, 25)))};
      return text;
    endfunction

    // Call-ID pairs of one length whose ring sums, and so keys, are equal at
    // the seed given with them, made by tests/cases/callid_pairs.py
    bit [31:0] pair_seed[$];
    string     pair_first[$];
    string     pair_second[$];

    function void load_callid_pairs();
      int        file;
      int        count;
      bit [31:0] seed;
      string     first;
      string     second;
      if (pair_seed.size() > 0)
        return;
      file = $fopen({case_dir, "/callid_pairs.txt"}, "r");
      if (file == 0) begin
        fail($sformatf("cannot open %s/callid_pairs.txt", case_dir));
        return;
      end
      count = $fscanf(file, "%h %s %s", seed, first, second);
      while (count == 3) begin
        pair_seed.push_back(seed);
        pair_first.push_back(first);
        pair_second.push_back(second);
        count = $fscanf(file, "%h %s %s", seed, first, second);
      end
      $fclose(file);
      if (pair_seed.size() == 0)
        fail("no Call-ID pair in callid_pairs.txt");
    endfunction

    // the stored pair of one seed, or -1
    function int callid_pair_of(bit [31:0] seed);
      int found;
      load_callid_pairs();
      found = -1;
      foreach (pair_seed[i])
        if (pair_seed[i] == seed && found < 0)
          found = i;
      return found;
    endfunction

    function bit [47:0] endpoint_candidate();
      endpoint_serial++;
      return {8'd10, 8'(endpoint_serial >> 8), 8'(endpoint_serial), 8'(random_range(1, 254)),
              16'(16384 + 2 * (endpoint_serial % 24000))};
    endfunction

    // a new endpoint in a set that the reference shows with room
    function void new_endpoint(output bit [31:0] addr, output bit [15:0] port);
      bit [47:0] endpoint;
      endpoint = endpoint_candidate();
      while (model.media_free(media_index(endpoint[47:16], endpoint[15:0], model.seed)) < 2)
        endpoint = endpoint_candidate();
      addr = endpoint[47:16];
      port = endpoint[15:0];
    endfunction

    // an endpoint outside one set and outside sets that the reference shows
    // nearly full, so call this after drain()
    function void other_endpoint(bit [7:0] avoid, output bit [31:0] addr,
                                           output bit [15:0] port);
      new_endpoint(addr, port);
      while (media_index(addr, port, model.seed) == avoid)
        new_endpoint(addr, port);
    endfunction

    // endpoints that share one media set under the given seed
    function void media_set_endpoints(bit [7:0] index, int count, bit [31:0] seed,
                                                ref bit [31:0] addrs[$], ref bit [15:0] ports[$]);
      bit [31:0] addr;
      bit [15:0] port;
      addrs.delete();
      ports.delete();
      while (addrs.size() < count) begin
        addr = {8'd172, 8'd16, 8'(random32()), 8'(random_range(1, 254))};
        port = 16'(random_range(5000, 60000)) & 16'hfffe;
        if (media_index(addr, port, seed) == index) begin
          addrs.push_back(addr);
          ports.push_back(port);
        end
      end
    endfunction

    // Call-IDs that share one dialog set under the given seed
    function void dialog_set_callids(bit [7:0] index, int count, bit [31:0] seed,
                                     bit short_form, ref string callids[$]);
      string     text;
      bit [7:0]  bytes[$];
      bit [31:0] hash;
      int        tries;

      callids.delete();
      tries = 0;
      while (callids.size() < count && tries < 50000) begin
        tries++;
        text = random_text(short_form ? random_range(2, 30) : random_range(8, 60));
        string_bytes(text, bytes);
        hash = callid_hash(bytes, seed);
        if (hash[7:0] == index && fresh_callid(text))
          callids.push_back(text);
      end
      if (callids.size() < count)
        fail($sformatf("found only %0d Call-IDs for dialog set %0d", callids.size(), index));
    endfunction

    // Call-IDs of one dialog set of at most 12 characters, so that each short
    // message of theirs takes two beats and back-to-back messages issue two
    // cycles apart
    function void two_beat_callids(bit [7:0] index, int count, ref string callids[$]);
      string found[$];
      callids.delete();
      while (callids.size() < count && errors == 0) begin
        dialog_set_callids(index, count, shadow_seed, 1, found);
        foreach (found[i])
          if (found[i].len() <= 12 && callids.size() < count)
            callids.push_back(found[i]);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Configuration, tick and registers
    // -------------------------------------------------------------------------

    // Finds a tick change by polling TICK, so that the estimate starts at a read
    // that saw a new value.
    task tick_sync();
      vfv_axil_request request;
      bit [31:0] first;
      bit [31:0] value;
      longint    limit;
      int        changes;
      axil_read(REG_TICK, first);
      if (tick_period >= longint'(FROZEN_TICKS)) begin
        tick_anchor_cycle = cycle;
        tick_anchor_value = first[19:0];
        last_now          = first[19:0];
        return;
      end
      changes = 0;
      limit   = cycle + 3 * tick_period + 4000;
      while (changes < 2 && cycle < limit) begin
        request = new(1'b0, REG_TICK, 0);
        axil_access(request);
        value = request.rdata;
        if (value != first) begin
          changes++;
          first = value;
          tick_anchor_cycle = request.response_cycle;
          tick_anchor_value = value[19:0];
          last_now          = value[19:0];
        end
      end
      if (changes < 2)
        fail($sformatf("TICK did not advance with TOKEN_PERIOD %0d", shadow_period));
    endtask

    task configure(bit [23:0] period, bit [11:0] burst, bit [13:0] idle);
      axil_write(REG_TOKEN_PERIOD, 32'(period));
      axil_write(REG_BURST, 32'(burst));
      axil_write(REG_IDLE_LIMIT, 32'(idle));
      step(8);
      tick_sync();
    endtask

    task check_counters();
      bit [31:0] value;
      axil_expect(REG_CNT_ADMIT, model.cnt_admit, "CNT_ADMIT");
      axil_expect(REG_CNT_DROP, model.cnt_drop, "CNT_DROP");
      axil_expect(REG_CNT_LIMITED, model.cnt_limited, "CNT_LIMITED");
      axil_expect(REG_CNT_SIP, model.cnt_sip, "CNT_SIP");
      axil_expect(REG_CNT_RTP, model.cnt_rtp, "CNT_RTP");
      axil_expect(REG_CNT_OTHER, model.cnt_other, "CNT_OTHER");
      for (int i = 0; i < 12; i++)
        axil_expect(REG_CNT_REASON0 + 12'(4 * i), model.cnt_reason[i],
                    $sformatf("CNT_REASON%0d", i));
      if (!discarding)
        axil_expect(REG_DISCARD_BEATS, 32'(discard_count), "DISCARD_BEATS");
      axil_read(REG_STATUS, value);
      if (value[1] !== discarding)
        fail($sformatf("STATUS.DISCARDING reads %0d while the bench is %0s discarding", value[1],
                       discarding ? "" : "not"));
    endtask

    task check_irq();
      bit [31:0] value;
      bit        expected;
      axil_read(REG_IRQ_STATUS, value);
      if (value[31:4] != 0 || ((value[3:0] ^ shadow_irq) & ~irq_unknown) != 0)
        fail($sformatf("IRQ_STATUS reads %08h, expected %01h (unknown bits %01h)", value, shadow_irq,
                       irq_unknown));
      step(4);
      expected = (value[3:0] & shadow_irq_enable) != 0;
      if (vif.irq !== expected)
        fail($sformatf("irq is %b with IRQ_STATUS %01h and IRQ_ENABLE %01h", vif.irq, value[3:0],
                       shadow_irq_enable));
    endtask

    task clear_irq();
      axil_write(REG_IRQ_STATUS, 32'hf);
      shadow_irq  = 4'h0;
      irq_unknown = 4'h0;
    endtask

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    task wait_core_ready(int limit = 2000);
      longint stop;
      stop = cycle + limit;
      while ((core_reset_left > 0 || !rst_sampled || sweeping) && cycle < stop)
        step();
      if (sweeping)
        fail("the sweep after rst_n did not end");
    endtask

    // Sends a packet for the ingress to discard after rst_n when the driver has
    // no tail left of its own.
    task finish_discard();
      longint stop;
      wait_core_ready();
      if (discarding && tx_packet == null && tx_queue.size() == 0)
        send(other_packet(random_range(33, 140)));
      stop = cycle + 2000;
      while (discarding && cycle < stop)
        step();
      if (discarding)
        fail("the discard after rst_n did not end");
    endtask

    task core_reset(int length = CORE_RESET_CYCLES);
      core_reset_left = length;
      step(length + 1);
    endtask

    task axil_reset(int length = AXIL_RESET_CYCLES);
      while (vif.axil_clk)
        step();
      axil_reset_left = length;
      step(2 * length + 2);
    endtask

    // -------------------------------------------------------------------------
    // Table comparison
    // -------------------------------------------------------------------------

    // Slots 0 to 3 are the dialog ways, 4 to 7 the rate banks and 8 to 11 the
    // media ways, as the table probes number them. The reference numbers the
    // dialog states from CALLING, the design from FREE.
    function bit [63:0] dialog_word(dialog_t entry);
      return {entry.valid, entry.tag, 3'(entry.state + 1), entry.offer_valid, entry.offer_way,
              entry.offer_index, entry.answer_valid, entry.answer_way, entry.answer_index,
              entry.activity};
    endfunction

    // The way and index of an invalid media pointer are left undefined.
    function bit [63:0] dialog_care(dialog_t entry);
      bit [63:0] care;
      care = '1;
      if (!entry.offer_valid)
        care[34:25] = '0;
      if (!entry.answer_valid)
        care[23:14] = '0;
      return care;
    endfunction

    // The design's refill time and activity may lie anywhere in the range of
    // ticks that the reads allowed for the message that wrote them.
    function bit [63:0] bucket_seen(bit [63:0] word, bit [19:0] last, bit [19:0] late);
      if (20'(word[31:12] - last) <= 20'(late - last))
        word[31:12] = last;
      return word;
    endfunction

    function bit [63:0] dialog_seen(bit [63:0] word, bit [13:0] activity, bit [13:0] late);
      if (14'(word[13:0] - activity) <= 14'(late - activity))
        word[13:0] = activity;
      return word;
    endfunction

    function bit [63:0] media_word(media_t entry);
      return entry.valid ? {entry.valid, entry.addr, entry.port, entry.count} : 64'd0;
    endfunction

    // A removed entry's word is zero or holds an endpoint once entered there.
    function bit media_kept(int set, int way, bit [63:0] word);
      return word == 64'd0 || (word[63] && model.media_entered.exists({8'(set), 2'(way), word[62:15]}));
    endfunction

    function bit table_differs(string where, string table_name, int set, int way,
                               bit [63:0] seen, bit [63:0] expected, bit [63:0] care,
                               ref int mismatches);
      if ((seen & care) === (expected & care))
        return 1'b0;
      mismatches++;
      if (mismatches <= 4)
        fail($sformatf("table comparison %s: %s set %0d way %0d holds %h, the reference %h",
                       where, table_name, set, way, seen, expected & care));
      return 1'b1;
    endfunction

    // A valid dialog is compared with its bucket, an invalid one by its valid
    // bit alone, since a removal leaves the rest. A media entry is valid by its
    // valid flop. A removal clears the flop alone and the word keeps its old
    // data until an insert or the sweep writes it, so an invalid entry's word
    // is only checked against the endpoints entered there since the last
    // clear, with any count. The flops are reached through a bind into the media
    // table, which the flat design of the mutant runs does not have, so there
    // the words alone are compared.
    task compare_tables(string where);
      int        mismatches;
      bit [63:0] bucket;
      if (!tables)
        return;
      if (vif.table_probes != TABLE_PROBES) begin
        fail($sformatf("table comparison %s: %0d of %0d SRAM probes bound", where,
                       vif.table_probes, TABLE_PROBES));
        return;
      end
      if (vif.valid_probes > 1) begin
        fail($sformatf("table comparison %s: %0d media valid probes bound", where,
                       vif.valid_probes));
        return;
      end
      if (vif.valid_probes == 0)
        $display("table comparison %s: no media valid probe bound, valid flops not compared", where);

      // window drains
      step(64);

      mismatches = 0;
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++) begin
          if (model.dialogs[s][w].valid) begin
            void'(table_differs(where, "dialog", s, w,
                                dialog_seen(vif.table_word[w][s], model.dialogs[s][w].activity,
                                            model.activity_late[s][w]),
                                dialog_word(model.dialogs[s][w]), dialog_care(model.dialogs[s][w]),
                                mismatches));
            bucket = bucket_seen(vif.table_word[4 + w][s], model.dialogs[s][w].last,
                                 model.last_late[s][w]);
            void'(table_differs(where, "bucket", s, w, bucket,
                                {32'd0, model.dialogs[s][w].last, model.dialogs[s][w].tokens}, '1,
                                mismatches));
          end else begin
            void'(table_differs(where, "dialog", s, w, vif.table_word[w][s], 64'd0,
                                64'h8000_0000_0000_0000, mismatches));
          end
          if (vif.valid_probes == 1)
            void'(table_differs(where, "media valid", s, w, 64'(vif.media_valid[s][w]),
                                64'(model.media[s][w].valid), '1, mismatches));
          if (model.media[s][w].valid)
            void'(table_differs(where, "media", s, w, vif.table_word[8 + w][s],
                                media_word(model.media[s][w]), '1, mismatches));
          else if (!media_kept(s, w, vif.table_word[8 + w][s]))
            void'(table_differs(where, "removed media", s, w, vif.table_word[8 + w][s], 64'd0, '1,
                                mismatches));
        end
      if (mismatches > 0)
        fail($sformatf("table comparison %s: %0d entries differ from the reference", where,
                       mismatches));
      table_checks++;
    endtask

    // -------------------------------------------------------------------------
    // Run frame
    // -------------------------------------------------------------------------

    task start_up();
      running = 1'b1;
      wait_core_ready(4000);
      while (axil_resets_done == 0)
        step();
      finish_discard();
      clear_irq();
      tick_sync();
    endtask

    task finish_up();
      drain();
      compare_tables("at the end of the run");
      if (tables)
        $display("vfv_tb: %0d table comparisons, tick range at most %0d wide", table_checks,
                 tick_spread_worst + 1);
      check_counters();
      check_irq();
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL");
        $error("vfv_tb: %0d errors in test %s", errors, test_name);
      end
      $finish;
    endtask

    task main();
      string name;
      if ($value$plusargs("test=%s", name))
        test_name = name;
      void'($value$plusargs("seed=%d", seed_value));
      trace = $test$plusargs("trace");
      tables      = $test$plusargs("tables");
      random_state = random_state ^ (64'(seed_value) * 64'h0000_0100_0000_01b3);
      foreach (test_name[i])
        random_state = (random_state ^ 64'(test_name[i])) * 64'h0000_0100_0000_01b3;
      if (random_state == 0)
        random_state = 1;
      model = new();
      $display("vfv_tb: test %s seed %0d period %0.4f ns", test_name, seed_value, period_ns);
      fork
        run_steps();
      join_none
      start_up();
      case (test_name)
        "workload":     test_workload();
        "dialogs":      test_dialogs();
        "bucket":       test_bucket();
        "media":        test_media();
        "lengths":      test_lengths();
        "backpressure": test_backpressure();
        "seed":         test_seed();
        "resets":       test_resets();
        "window":       test_window();
        "scanner":      test_scanner();
        "ways":         test_ways();
        "wrap":         test_wrap();
        default:        fail($sformatf("unknown test %s", test_name));
      endcase
      finish_up();
    endtask

    // -------------------------------------------------------------------------
    // Calls
    // -------------------------------------------------------------------------

    // sets that the reference shows empty, so call this after drain()
    function bit dialog_set_used(int index);
      for (int w = 0; w < 4; w++)
        if (model.dialogs[index][w].valid)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit [7:0] free_dialog_set();
      int index;
      index = random_range(0, 255);
      while (dialog_set_used(index))
        index = random_range(0, 255);
      return 8'(index);
    endfunction

    function bit [7:0] free_media_set();
      int index;
      index = random_range(0, 255);
      while (model.media_free(8'(index)) != 4)
        index = random_range(0, 255);
      return 8'(index);
    endfunction

    // Sets up a call with short messages: offer in the INVITE, answer in the 200 OK.
    task establish(string callid, bit [31:0] offer_addr, bit [15:0] offer_port,
                             bit [31:0] answer_addr, bit [15:0] answer_port, int gap = 0);
      vfv_packet packet;
      packet = sip_packet("short_invite_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP, 28);
      packet.gap = gap;
      send(packet);
      if (answer_port != 0)
        packet = sip_packet("short_200_sdp.sip", callid, answer_addr, answer_port, ADMIT_SIP, 28);
      else
        packet = sip_packet("short_200.sip", callid, 0, 0, ADMIT_SIP, 28);
      packet.gap = gap;
      send(packet);
      packet = sip_packet("short_ack.sip", callid, 0, 0, ADMIT_SIP, 28);
      packet.gap = gap;
      send(packet);
    endtask

    // -------------------------------------------------------------------------
    // Test: dialog states
    // -------------------------------------------------------------------------

    localparam int ROW_INVITE  = 0;
    localparam int ROW_1XX     = 1;
    localparam int ROW_2XX     = 2;
    localparam int ROW_FAILURE = 3;
    localparam int ROW_ACK     = 4;
    localparam int ROW_BYE     = 5;
    localparam int ROW_CANCEL  = 6;
    localparam int ROW_OTHER   = 7;
    localparam int DROP        = -2;

    // next state of each message in each state, DROP for OUT_OF_STATE
    int state_table [8][5] = '{
      '{KEEP,      KEEP,      DROP,        KEEP,    DROP},
      '{EARLY,     KEEP,      DROP,        KEEP,    KEEP},
      '{CONFIRMED, CONFIRMED, KEEP,        KEEP,    KEEP},
      '{CLOSING,   CLOSING,   DROP,        KEEP,    KEEP},
      '{DROP,      DROP,      ESTABLISHED, KEEP,    KEEP},
      '{DROP,      CLOSING,   CLOSING,     CLOSING, KEEP},
      '{CLOSING,   CLOSING,   DROP,        DROP,    KEEP},
      '{KEEP,      KEEP,      KEEP,        KEEP,    DROP}
    };

    function string row_case(int row, int variant, bit sdp);
      case (row)
        ROW_INVITE:  return sdp ? "invite_sdp.sip" : "invite.sip";
        ROW_1XX:     return sdp ? "progress_183_sdp.sip" : "ringing_180.sip";
        ROW_2XX:     return sdp ? "ok_200_sdp.sip" : "ok_200.sip";
        ROW_FAILURE: begin
          case (variant % 4)
            0:       return "terminated_487.sip";
            1:       return "redirect_302.sip";
            2:       return "unavailable_503.sip";
            default: return "decline_603.sip";
          endcase
        end
        ROW_ACK:     return "ack.sip";
        ROW_BYE:     return "bye.sip";
        ROW_CANCEL:  return "cancel.sip";
        default:     return (variant % 2 == 0) ? "options.sip" : "register.sip";
      endcase
    endfunction

    // sends one message of a dialog whose state the test tracks
    task dialog_message(string callid, int row, int variant, bit sdp, ref int state,
                                  input bit [31:0] addr = 0, input bit [15:0] port = 0);
      int next;
      next = state_table[row][state];
      send(sip_packet(row_case(row, variant, sdp), callid, addr, port,
                      (next == DROP) ? OUT_OF_STATE : ADMIT_SIP, random_range(28, 60), variant % 7));
      if (next != DROP && next != KEEP)
        state = next;
    endtask

    // -------------------------------------------------------------------------
    // Full dialog sets at the idle limits
    // -------------------------------------------------------------------------

    function bit [19:0] tick_estimate(longint at);
      longint period;
      period = (tick_period == 0) ? 1 : tick_period;
      if (at <= tick_anchor_cycle)
        return tick_anchor_value;
      return tick_anchor_value + 20'((at - tick_anchor_cycle) / period);
    endfunction

    // Waits for tick 4 of an activity unit, so that the messages sent next
    // stay inside that unit whatever the error of the tick estimate.
    task unit_start();
      longint stop;
      stop = cycle + 64 * tick_period + 64;
      while (tick_estimate(cycle) % 64 != 4 && cycle < stop)
        step();
      if (cycle >= stop)
        fail("no activity unit started");
    endtask

    function string signed_offset(longint value);
      return (value < 0) ? $sformatf("-%0d", -value) : $sformatf("+%0d", value);
    endfunction

    // Limit 16,383 at ages 0 and 1, then limit 0 at age 1 and age 0. At limit
    // 0 every way is old enough, so each INVITE takes the oldest way and the
    // lowest-numbered of equal ones, which RTP to the old offers shows.
    task idle_limits();
      string     callids[$];
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] addr;
      bit [15:0] port;
      bit [13:0] unit;

      $display("section: idle limits");
      configure(24'd8, 12'd4095, 14'h3fff);
      drain();
      dialog_set_callids(free_dialog_set(), 10, shadow_seed, 1, callids);
      for (int i = 0; i < 10; i++) begin
        new_endpoint(addr, port);
        addrs.push_back(addr);
        ports.push_back(port);
      end

      // limit 16,383
      unit_start();
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite_sdp.sip", callids[i], addrs[i], ports[i], ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", callids[4], addrs[4], ports[4], DIALOG_FULL, 28));
      drain();
      unit_start();
      unit = tick_estimate(cycle) >> 6;
      send(sip_packet("short_invite_sdp.sip", callids[4], addrs[4], ports[4], DIALOG_FULL, 28));
      send(rtp_packet(addrs[4], ports[4], 64, UNKNOWN_MEDIA));
      drain();

      // limit 0, in the same unit
      axil_write(REG_IDLE_LIMIT, 32'd0);
      step(8);
      for (int k = 0; k < 5; k++) begin
        send(sip_packet("short_invite_sdp.sip", callids[5 + k], addrs[5 + k], ports[5 + k], ADMIT_SIP, 28));
        send(rtp_packet(addrs[5 + k], ports[5 + k], 64, ADMIT_RTP));
        send(rtp_packet(addrs[(k < 4) ? k : 5], ports[(k < 4) ? k : 5], 64, UNKNOWN_MEDIA));
      end
      for (int i = 6; i < 10; i++)
        send(rtp_packet(addrs[i], ports[i], 64, ADMIT_RTP));
      drain();
      expect_unit(unit, "idle limits");
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
    endtask

    // The ages that a test sets up hold only while the tick stays in its unit.
    task expect_unit(bit [13:0] unit, string where);
      bit [31:0] data;
      axil_read(REG_TICK, data);
      if (data[19:6] != unit)
        fail($sformatf("%s: TICK %0d has left activity unit %0d", where, data[19:0], unit));
    endtask

    // Ties: four INVITEs in one tick and more at IDLE_LIMIT 0, then two
    // CLOSING ways in one set at limits 16,383 and 0.
    task way_ties();
      string     callids[$];
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] addr;
      bit [15:0] port;

      $display("section: ties");
      configure(FROZEN_TICKS, 12'd4095, 14'd0);
      drain();
      dialog_set_callids(free_dialog_set(), 6, shadow_seed, 1, callids);
      for (int i = 0; i < 6; i++) begin
        new_endpoint(addr, port);
        addrs.push_back(addr);
        ports.push_back(port);
      end
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite_sdp.sip", callids[i], addrs[i], ports[i], ADMIT_SIP, 28));
      for (int k = 4; k < 6; k++) begin
        send(sip_packet("short_invite_sdp.sip", callids[k], addrs[k], ports[k], ADMIT_SIP, 28));
        send(rtp_packet(addrs[(k == 4) ? 0 : 4], ports[(k == 4) ? 0 : 4], 64, UNKNOWN_MEDIA));
        for (int i = 1; i < 4; i++)
          send(rtp_packet(addrs[i], ports[i], 64, ADMIT_RTP));
        send(rtp_packet(addrs[k], ports[k], 64, ADMIT_RTP));
      end
      send(sip_packet("short_options.sip", callids[0], 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_options.sip", callids[4], 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_options.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      drain();

      for (int n = 0; n < 2; n++) begin
        axil_write(REG_IDLE_LIMIT, (n == 0) ? 32'h3fff : 32'd0);
        step(8);
        dialog_set_callids(free_dialog_set(), 7, shadow_seed, 1, callids);
        for (int i = 0; i < 4; i++)
          send(sip_packet("short_invite.sip", callids[i], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_cancel.sip", callids[3], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_cancel.sip", callids[1], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_invite.sip", callids[4], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_options.sip", callids[1], 0, 0, UNKNOWN_DIALOG, 28));
        send(sip_packet("short_options.sip", callids[3], 0, 0, OUT_OF_STATE, 28));
        send(sip_packet("short_options.sip", callids[0], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_invite.sip", callids[5], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_options.sip", callids[3], 0, 0, UNKNOWN_DIALOG, 28));
        send(sip_packet("short_invite.sip", callids[6], 0, 0, (n == 0) ? DIALOG_FULL : ADMIT_SIP, 28));
        send(sip_packet("short_options.sip", callids[0], 0, 0, (n == 0) ? ADMIT_SIP : UNKNOWN_DIALOG, 28));
        send(sip_packet("short_options.sip", callids[2], 0, 0, ADMIT_SIP, 28));
        drain();
      end
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
    endtask

    // An IDLE_LIMIT write (0 to 1) or an axil_rst_n (0 to 16,383), moved one
    // cycle at a time against the issue cycle R of an INVITE into a full set
    // whose ways are all of age 0. The verdict tells which limit was used.
    // The bench takes R as 6 cycles after the last beat, which holds with the
    // pipeline empty.
    task limit_steps();
      string           callids[$];
      vfv_packet       packet;
      vfv_axil_request write;
      longint          change;
      longint          issue;
      int              packet_at;
      int              change_at;
      string           what;
      string           either;
      bit              covered[2][5];
      bit              exact[2][2];

      $display("section: limit steps");
      for (int reset = 0; reset < 2; reset++)
        for (int shift = -13; shift <= 15; shift++)
          for (int late = 0; late < ((shift >= -6 && shift <= 8) ? 2 : 1); late++) begin
            configure(FROZEN_TICKS, 12'd4095, 14'd0);
            two_beat_callids(free_dialog_set(), 5, callids);
            for (int i = 0; i < 4; i++)
              send(sip_packet("short_invite.sip", callids[i], 0, 0, ADMIT_SIP, 28));
            drain();
            packet     = sip_packet("short_invite.sip", callids[4], 0, 0, -1, 28);
            packet.gap = late;
            write      = new(1'b1, REG_IDLE_LIMIT, 32'd1);
            packet_at  = (shift < 0) ? -shift : 0;
            change_at  = (shift < 0) ? 0 : shift;
            while (vif.axil_clk)
              step();
            for (int j = 0; j <= packet_at || j <= change_at; j++) begin
              if (j == packet_at)
                send(packet);
              if (j == change_at && reset == 1)
                axil_reset_left = AXIL_RESET_CYCLES;
              else if (j == change_at)
                write_queue.push_back(write);
              step();
            end
            if (reset == 0)
              wait_request(write, "IDLE_LIMIT step");
            drain();
            if (reset == 1)
              clear_irq();
            change = (reset == 1) ? config_cycle : write.response_cycle - 2;
            issue  = packet.last_cycle + 6;
            what   = (reset == 1) ? "axil_rst_n" : "IDLE_LIMIT write";
            either = packet.limit_either ? ", either verdict allowed" : "";
            $display("limit step: %s at R%s, %s after %0d cycles%s", what, signed_offset(change - issue),
                     reason_name(packet.reason), packet.verdict_cycle - packet.last_cycle, either);
            if (change - issue >= -1 && change - issue <= 3)
              covered[reset][change - issue + 1] = 1'b1;
            if (!packet.limit_either)
              exact[reset][change > issue] = 1'b1;
          end

      // the steps must reach every offset and a fixed verdict on both sides
      for (int reset = 0; reset < 2; reset++) begin
        foreach (covered[reset][k])
          if (!covered[reset][k])
            fail($sformatf("limit steps never placed the change at R%s", signed_offset(k - 1)));
        if (!exact[reset][0] || !exact[reset][1])
          fail("limit steps reached no fixed verdict before or after the change");
      end
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
    endtask

    task test_dialogs();
      string     callid;
      bit [31:0] offer_addr;
      bit [15:0] offer_port;
      bit [31:0] answer_addr;
      bit [15:0] answer_port;
      bit [31:0] cell_addr;
      bit [15:0] cell_port;
      bit [31:0] early_addr;
      bit [15:0] early_port;
      string     callids[$];
      int        state;
      int        variant;
      int        probes[4] = '{ROW_INVITE, ROW_ACK, ROW_BYE, ROW_OTHER};

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);

      // offer and answer of one call, then BYE
      callid = new_callid("r3-");
      new_endpoint(offer_addr, offer_port);
      new_endpoint(answer_addr, answer_port);
      send(sip_packet("invite_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP));
      send(rtp_packet(offer_addr, offer_port, 64, ADMIT_RTP));
      send(rtp_packet(answer_addr, answer_port, 64, UNKNOWN_MEDIA));
      send(sip_packet("ok_200_sdp.sip", callid, answer_addr, answer_port, ADMIT_SIP));
      send(sip_packet("ack.sip", callid, 0, 0, ADMIT_SIP));
      send(rtp_packet(offer_addr, offer_port, 214, ADMIT_RTP));
      send(rtp_packet(answer_addr, answer_port, 214, ADMIT_RTP));
      send(rtp_packet(offer_addr, offer_port, 64, ADMIT_RTP));
      send(rtp_packet(answer_addr, answer_port, 64, ADMIT_RTP));
      send(sip_packet("bye.sip", callid, 0, 0, ADMIT_SIP));
      send(rtp_packet(offer_addr, offer_port, 214, UNKNOWN_MEDIA));
      send(rtp_packet(answer_addr, answer_port, 214, UNKNOWN_MEDIA));
      send(sip_packet("ok_200.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("bye.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("invite_sdp.sip", callid, offer_addr, offer_port, OUT_OF_STATE));
      send(rtp_packet(offer_addr, offer_port, 64, UNKNOWN_MEDIA));

      // messages without a dialog
      for (int row = ROW_1XX; row <= ROW_OTHER; row++)
        for (variant = 0; variant < 2; variant++)
          send(sip_packet(row_case(row, variant, row <= ROW_2XX), new_callid("none-"), offer_addr,
                          offer_port, UNKNOWN_DIALOG));

      // every cell of the state table, then probes that tell the states apart
      for (int target = CALLING; target <= CLOSING; target++)
        for (int row = ROW_INVITE; row <= ROW_OTHER; row++)
          for (int with_sdp = 0; with_sdp < ((row <= ROW_2XX) ? 2 : 1); with_sdp++) begin
            variant = random_range(0, 7);
            callid  = new_callid("cell-");
            new_endpoint(offer_addr, offer_port);
            new_endpoint(answer_addr, answer_port);
            new_endpoint(cell_addr, cell_port);
            state = CALLING;
            send(sip_packet("invite_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP,
                            random_range(20, 90), variant));
            case (target)
              EARLY:
                dialog_message(callid, ROW_1XX, variant, 1, state, answer_addr, answer_port);
              CONFIRMED:
                dialog_message(callid, ROW_2XX, variant, 1, state, answer_addr, answer_port);
              ESTABLISHED: begin
                dialog_message(callid, ROW_2XX, variant, 1, state, answer_addr, answer_port);
                dialog_message(callid, ROW_ACK, variant, 0, state);
              end
              CLOSING: begin
                case (variant % 3)
                  0: dialog_message(callid, ROW_FAILURE, variant, 0, state);
                  1: begin
                    dialog_message(callid, ROW_1XX, variant, 1, state, answer_addr, answer_port);
                    dialog_message(callid, ROW_CANCEL, variant, 0, state);
                  end
                  default: begin
                    dialog_message(callid, ROW_2XX, variant, 1, state, answer_addr, answer_port);
                    dialog_message(callid, ROW_ACK, variant, 0, state);
                    dialog_message(callid, ROW_BYE, variant, 0, state);
                  end
                endcase
              end
              default: ;
            endcase
            if (state != target)
              fail($sformatf("bench setup reached state %0d instead of %0d", state, target));
            dialog_message(callid, row, variant, with_sdp == 1, state, cell_addr, cell_port);
            send(rtp_packet(offer_addr, offer_port, 64));
            send(rtp_packet(answer_addr, answer_port, 64));
            send(rtp_packet(cell_addr, cell_port, 64));
            foreach (probes[i])
              dialog_message(callid, probes[i], variant, 0, state);
            send(rtp_packet(offer_addr, offer_port, 64));
            send(rtp_packet(cell_addr, cell_port, 64));
          end

      // short messages back to back: ringing, then a failure response
      for (int round = 0; round < 3; round++) begin
        callid = short_callid();
        new_endpoint(offer_addr, offer_port);
        send(sip_packet("short_invite_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP, 28));
        send(sip_packet("short_180.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(offer_addr, offer_port, 64, ADMIT_RTP));
        send(sip_packet("short_486.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(offer_addr, offer_port, 64, UNKNOWN_MEDIA));
        send(sip_packet("short_180.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_ack.sip", callid, 0, 0, ADMIT_SIP, 28));
      end

      // late 183 in ESTABLISHED: the answer stays with the 200 OK
      drain();
      callid = new_callid("late-");
      new_endpoint(offer_addr, offer_port);
      new_endpoint(early_addr, early_port);
      other_endpoint(media_index(early_addr, early_port, shadow_seed), answer_addr, answer_port);
      send(sip_packet("invite_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP));
      send(sip_packet("progress_183_sdp.sip", callid, early_addr, early_port, ADMIT_SIP));
      send(rtp_packet(early_addr, early_port, 64, ADMIT_RTP));
      send(sip_packet("ok_200_sdp.sip", callid, answer_addr, answer_port, ADMIT_SIP));
      send(rtp_packet(early_addr, early_port, 64, UNKNOWN_MEDIA));
      send(sip_packet("ack.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("progress_183_sdp.sip", callid, early_addr, early_port, ADMIT_SIP));
      send(rtp_packet(answer_addr, answer_port, 64, ADMIT_RTP));
      send(rtp_packet(early_addr, early_port, 64, UNKNOWN_MEDIA));
      send(rtp_packet(offer_addr, offer_port, 64, ADMIT_RTP));

      // delayed offer: the ACK's SDP is never entered
      callid = new_callid("delayed-");
      new_endpoint(offer_addr, offer_port);
      new_endpoint(answer_addr, answer_port);
      send(sip_packet("invite.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("ok_200_sdp.sip", callid, answer_addr, answer_port, ADMIT_SIP));
      send(sip_packet("ack_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP));
      send(rtp_packet(answer_addr, answer_port, 64, ADMIT_RTP));
      send(rtp_packet(offer_addr, offer_port, 64, UNKNOWN_MEDIA));
      send(sip_packet("ack_sdp.sip", callid, offer_addr, offer_port, ADMIT_SIP));
      send(rtp_packet(offer_addr, offer_port, 64, UNKNOWN_MEDIA));

      // late INVITE: dropped beside its CLOSING dialog, a new dialog once that way is taken
      drain();
      dialog_set_callids(free_dialog_set(), 5, shadow_seed, 0, callids);
      new_endpoint(offer_addr, offer_port);
      new_endpoint(answer_addr, answer_port);
      send(sip_packet("invite_sdp.sip", callids[0], offer_addr, offer_port, ADMIT_SIP));
      send(sip_packet("ok_200_sdp.sip", callids[0], answer_addr, answer_port, ADMIT_SIP));
      send(sip_packet("ack.sip", callids[0], 0, 0, ADMIT_SIP));
      send(sip_packet("bye.sip", callids[0], 0, 0, ADMIT_SIP));
      send(sip_packet("invite_sdp.sip", callids[0], offer_addr, offer_port, OUT_OF_STATE));
      send(rtp_packet(offer_addr, offer_port, 64, UNKNOWN_MEDIA));
      for (int i = 1; i < 4; i++)
        send(sip_packet("invite.sip", callids[i], 0, 0, ADMIT_SIP));
      send(sip_packet("cancel.sip", callids[3], 0, 0, ADMIT_SIP));
      send(sip_packet("invite_sdp.sip", callids[0], offer_addr, offer_port, OUT_OF_STATE));
      send(sip_packet("invite.sip", callids[4], 0, 0, ADMIT_SIP));
      send(sip_packet("invite_sdp.sip", callids[0], offer_addr, offer_port, ADMIT_SIP));
      send(rtp_packet(offer_addr, offer_port, 64, ADMIT_RTP));
      send(sip_packet("ack.sip", callids[0], 0, 0, OUT_OF_STATE));
      send(sip_packet("cancel.sip", callids[3], 0, 0, UNKNOWN_DIALOG));
      send(sip_packet("options.sip", callids[4], 0, 0, ADMIT_SIP));

      // Full set, three messages back to back: a new INVITE that sees one write
      // pending and another just posted takes the way that one of them closed.
      drain();
      two_beat_callids(free_dialog_set(), 7, callids);
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite.sip", callids[i], 0, 0, ADMIT_SIP, 28));
      drain();

      // way 2 closed by the pending write
      send(sip_packet("short_cancel.sip", callids[2], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite.sip", callids[4], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[0], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[2], 0, 0, UNKNOWN_DIALOG, 28));
      drain();

      // way 3 closed by the pending write
      send(sip_packet("short_cancel.sip", callids[3], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[0], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite.sip", callids[5], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[3], 0, 0, UNKNOWN_DIALOG, 28));
      drain();

      // way 3 closed by the posted write
      send(sip_packet("short_options.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_cancel.sip", callids[5], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite.sip", callids[6], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callids[5], 0, 0, UNKNOWN_DIALOG, 28));
      for (int i = 0; i < 7; i++)
        if (i != 2 && i != 3 && i != 5)
          send(sip_packet("short_options.sip", callids[i], 0, 0, ADMIT_SIP, 28));
      drain();
      check_counters();

      // full sets at the idle limits, which leave many sets full
      idle_limits();
      way_ties();
      limit_steps();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Test: token bucket
    // -------------------------------------------------------------------------

    // One dialog: a new INVITE leaves BURST - 1 tokens, then each message takes one.
    task bucket_run(string callid, int gap, int messages, int tokens);
      vfv_packet packet;
      for (int i = 0; i < messages; i++) begin
        packet = sip_packet("short_options.sip", callid, 0, 0,
                            (i < tokens) ? ADMIT_SIP : RATE_LIMITED, 28);
        packet.gap = gap;
        send(packet);
      end
    endtask

    task expect_tick(bit [19:0] value, string where);
      bit [31:0] data;
      axil_read(REG_TICK, data);
      if (data[19:0] != value)
        fail($sformatf("%s: TICK moved to %0d during a group timed at %0d, which the test avoids",
                       where, data[19:0], value));
    endtask

    task test_bucket();
      string     callid;
      string     callids[$];
      vfv_packet packet;
      bit [31:0] data;
      bit [31:0] later;
      longint    start;
      bit [19:0] now;

      configure(FROZEN_TICKS, 12'd4, 14'h3fff);

      // one dialog, every spacing from back to back upwards
      for (int gap = 0; gap <= 24; gap++) begin
        callid = short_callid();
        packet = sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28);
        packet.gap = (gap > 0) ? 30 : 0;
        send(packet);
        bucket_run(callid, gap, 6, 3);
      end
      drain();

      // an OUT_OF_STATE message is charged too
      callid = short_callid();
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_ack.sip", callid, 0, 0, OUT_OF_STATE, 28));
      send(sip_packet("short_bye.sip", callid, 0, 0, OUT_OF_STATE, 28));
      send(sip_packet("short_options.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_cancel.sip", callid, 0, 0, RATE_LIMITED, 28));
      send(sip_packet("short_options.sip", callid, 0, 0, RATE_LIMITED, 28));

      // two and then four dialogs of one set, interleaved back to back
      drain();
      dialog_set_callids(free_dialog_set(), 5, shadow_seed, 1, callids);
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite.sip", callids[i], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite.sip", callids[4], 0, 0, DIALOG_FULL, 28));
      for (int round = 0; round < 5; round++)
        for (int i = 0; i < 4; i++)
          send(sip_packet("short_options.sip", callids[i], 0, 0,
                          (round < 3) ? ADMIT_SIP : RATE_LIMITED, 28));
      send(sip_packet("short_options.sip", callids[4], 0, 0, UNKNOWN_DIALOG, 28));
      drain();
      for (int gap = 0; gap < 6; gap++) begin
        dialog_set_callids(free_dialog_set(), 2, shadow_seed, 1, callids);
        send(sip_packet("short_invite.sip", callids[0], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_invite.sip", callids[1], 0, 0, ADMIT_SIP, 28));
        for (int i = 0; i < 8; i++) begin
          packet = sip_packet("short_options.sip", callids[i % 2], 0, 0,
                              (i < 6) ? ADMIT_SIP : RATE_LIMITED, 28);
          packet.gap = gap;
          send(packet);
        end
      end
      // RTP between the messages does not touch the bucket
      callid = short_callid();
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      for (int i = 0; i < 5; i++) begin
        send(rtp_packet(32'h0a63_0000 + i, 16'd4000, 64, UNKNOWN_MEDIA));
        send(sip_packet("short_options.sip", callid, 0, 0, (i < 3) ? ADMIT_SIP : RATE_LIMITED, 28));
      end
      drain();

      // BURST 0 acts as 1
      axil_write(REG_BURST, 0);
      step(8);
      callid = short_callid();
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callid, 0, 0, RATE_LIMITED, 28));
      drain();

      // refill: a tick every 400 cycles, groups sent right after a tick change
      configure(24'd400, 12'd4, 14'h3fff);
      callid = short_callid();
      now    = tick_anchor_value;
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      bucket_run(callid, 0, 5, 3);
      wait_sent();
      expect_tick(now, "refill group 1");
      tick_sync();
      now = tick_anchor_value;
      bucket_run(callid, 1, 4, 2);
      wait_sent();
      expect_tick(now, "refill group 2");
      tick_sync();
      tick_sync();
      now = tick_anchor_value;
      bucket_run(callid, 0, 6, 4);
      wait_sent();
      expect_tick(now, "refill group 3");
      tick_sync();
      now = tick_anchor_value;
      bucket_run(callid, 2, 4, 2);
      send(sip_packet("short_bye.sip", callid, 0, 0, RATE_LIMITED, 28));
      wait_sent();
      expect_tick(now, "refill group 4");
      tick_sync();
      now = tick_anchor_value;
      send(sip_packet("short_bye.sip", callid, 0, 0, OUT_OF_STATE, 28));
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_options.sip", callid, 0, 0, RATE_LIMITED, 28));
      wait_sent();
      expect_tick(now, "refill group 5");
      drain();

      // TOKEN_PERIOD 0 acts as 1
      axil_write(REG_TOKEN_PERIOD, 0);
      step(8);
      axil_read(REG_TICK, data);
      start = cycle;
      step(200);
      axil_read(REG_TICK, later);
      if (20'(later - data) < 20'(cycle - start - 24) || 20'(later - data) > 20'(cycle - start + 24))
        fail($sformatf("TICK advanced %0d in %0d cycles with TOKEN_PERIOD 0", 20'(later - data),
                       cycle - start));
      configure(FROZEN_TICKS, 12'd4, 14'h3fff);
      drain();
      check_counters();
      check_irq();
    endtask

    // -------------------------------------------------------------------------
    // Test: media endpoints
    // -------------------------------------------------------------------------

    task test_media();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] addrs2[$];
      bit [15:0] ports2[$];
      string     callids[$];
      string     callid;
      string     owner[$];
      bit [31:0] addr;
      bit [15:0] port;
      bit [31:0] other_addr;
      bit [15:0] other_port;
      vfv_packet packet;
      int        victim;
      int        age_order[4] = '{1, 0, 3, 2};

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      drain();

      // a full media set: no eviction, then BYEs of neighbours free ways
      media_set_endpoints(free_media_set(), 6, shadow_seed, addrs, ports);
      callids.delete();
      for (int i = 0; i < 6; i++)
        callids.push_back(short_callid());
      for (int i = 0; i < 4; i++)
        establish(callids[i], addrs[i], ports[i], 0, 0);
      send(sip_packet("short_invite_sdp.sip", callids[4], addrs[4], ports[4], MEDIA_FULL, 28));
      for (int i = 0; i < 5; i++)
        send(rtp_packet(addrs[i], ports[i], 64, (i < 4) ? ADMIT_RTP : UNKNOWN_MEDIA));
      send(sip_packet("short_bye.sip", callids[4], 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_bye.sip", callids[1], 0, 0, ADMIT_SIP, 28));
      send(rtp_packet(addrs[1], ports[1], 64, UNKNOWN_MEDIA));
      send(sip_packet("short_invite_sdp.sip", callids[4], addrs[4], ports[4], ADMIT_SIP, 28));
      send(rtp_packet(addrs[4], ports[4], 64, ADMIT_RTP));
      send(sip_packet("short_invite_sdp.sip", callids[5], addrs[5], ports[5], MEDIA_FULL, 28));
      send(sip_packet("short_bye.sip", callids[0], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_bye.sip", callids[2], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", callids[5], addrs[5], ports[5], ADMIT_SIP, 28));
      for (int i = 0; i < 6; i++)
        send(rtp_packet(addrs[i], ports[i], 64,
                        (i == 3 || i == 4 || i == 5) ? ADMIT_RTP : UNKNOWN_MEDIA));
      // an existing dialog whose answer finds the set full is left unchanged
      send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[0], ports[0], ADMIT_SIP, 28));
      callid = short_callid();
      other_endpoint(media_index(addrs[0], ports[0], shadow_seed), other_addr, other_port);
      send(sip_packet("short_invite_sdp.sip", callid, other_addr, other_port, ADMIT_SIP, 28));
      send(sip_packet("short_200_sdp.sip", callid, addrs[1], ports[1], MEDIA_FULL, 28));
      send(sip_packet("short_ack.sip", callid, 0, 0, OUT_OF_STATE, 28));
      send(rtp_packet(other_addr, other_port, 64, ADMIT_RTP));
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(rtp_packet(other_addr, other_port, 64, UNKNOWN_MEDIA));
      drain();

      // RTP, BYE and INVITE on one full set within ten cycles
      media_set_endpoints(free_media_set(), 12, shadow_seed, addrs, ports);
      owner.delete();
      for (int i = 0; i < 4; i++) begin
        owner.push_back(short_callid());
        establish(owner[i], addrs[i], ports[i], 0, 0);
      end
      drain();
      for (int round = 0; round < 8; round++) begin
        victim = random_range(0, 3);
        callid = short_callid();
        packet = rtp_packet(addrs[victim], ports[victim], 64, ADMIT_RTP);
        packet.gap = 20;
        send(packet);
        if (round % 2 == 1)
          send(rtp_packet(addrs[victim], ports[victim], 64, ADMIT_RTP));
        packet = sip_packet("short_bye.sip", owner[victim], 0, 0, ADMIT_SIP, 28);
        packet.gap = round / 4;
        send(packet);
        packet = sip_packet("short_invite_sdp.sip", callid, addrs[4 + round], ports[4 + round],
                            ADMIT_SIP, 28);
        packet.gap = round % 3;
        send(packet);
        send(rtp_packet(addrs[4 + round], ports[4 + round], 64, ADMIT_RTP));
        send(rtp_packet(addrs[victim], ports[victim], 64, UNKNOWN_MEDIA));
        send(rtp_packet(addrs[4 + round], ports[4 + round], 64, ADMIT_RTP));
        for (int i = 0; i < 4; i++)
          if (i != victim)
            send(rtp_packet(addrs[i], ports[i], 64, ADMIT_RTP));
        addrs[victim] = addrs[4 + round];
        ports[victim] = ports[4 + round];
        owner[victim] = callid;
        send(sip_packet("short_200.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_ack.sip", callid, 0, 0, ADMIT_SIP, 28));
      end
      drain();

      // a repeated SDP answer leaves one entry
      media_set_endpoints(free_media_set(), 5, shadow_seed, addrs, ports);
      for (int i = 0; i < 3; i++)
        establish(short_callid(), addrs[i], ports[i], 0, 0);
      callid = short_callid();
      other_endpoint(media_index(addrs[0], ports[0], shadow_seed), other_addr, other_port);
      send(sip_packet("short_invite_sdp.sip", callid, other_addr, other_port, ADMIT_SIP, 28));
      send(sip_packet("short_183_sdp.sip", callid, addrs[3], ports[3], ADMIT_SIP, 28));
      send(sip_packet("short_200_sdp.sip", callid, addrs[3], ports[3], ADMIT_SIP, 28));
      send(sip_packet("short_ack.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(rtp_packet(addrs[3], ports[3], 64, ADMIT_RTP));
      send(sip_packet("short_200_sdp.sip", callid, addrs[4], ports[4], ADMIT_SIP, 28));
      send(rtp_packet(addrs[3], ports[3], 64, UNKNOWN_MEDIA));
      send(rtp_packet(addrs[4], ports[4], 64, ADMIT_RTP));
      other_endpoint(media_index(addrs[0], ports[0], shadow_seed), addr, port);
      send(sip_packet("short_200_sdp.sip", callid, addr, port, ADMIT_SIP, 28));
      send(rtp_packet(addrs[4], ports[4], 64, UNKNOWN_MEDIA));
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[3], ports[3], ADMIT_SIP, 28));
      send(rtp_packet(addrs[3], ports[3], 64, ADMIT_RTP));
      // the offer side of a re-INVITE, same set and then another set
      media_set_endpoints(media_index(other_addr, other_port, shadow_seed), 1, shadow_seed, addrs2,
                          ports2);
      send(sip_packet("invite_sdp.sip", callid, addrs2[0], ports2[0], ADMIT_SIP));
      send(rtp_packet(other_addr, other_port, 64, UNKNOWN_MEDIA));
      send(rtp_packet(addrs2[0], ports2[0], 64, ADMIT_RTP));
      send(sip_packet("invite.sip", callid, 0, 0, ADMIT_SIP));
      send(rtp_packet(addrs2[0], ports2[0], 64, ADMIT_RTP));
      send(sip_packet("bye.sip", callid, 0, 0, ADMIT_SIP));
      send(rtp_packet(addrs2[0], ports2[0], 64, UNKNOWN_MEDIA));
      send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
      drain();

      // insert or removal, then RTP at the minimum spacing
      for (int gap = 0; gap < 4; gap++) begin
        callid = short_callid();
        new_endpoint(addr, port);
        new_endpoint(other_addr, other_port);
        send(sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 28));
        packet = rtp_packet(addr, port, 64, ADMIT_RTP);
        packet.gap = gap;
        send(packet);
        send(sip_packet("short_183_sdp.sip", callid, other_addr, other_port, ADMIT_SIP, 28));
        packet = rtp_packet(other_addr, other_port, 64, ADMIT_RTP);
        packet.gap = gap;
        send(packet);
        send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
        packet = rtp_packet(addr, port, 64, UNKNOWN_MEDIA);
        packet.gap = gap;
        send(packet);
        send(rtp_packet(other_addr, other_port, 64, UNKNOWN_MEDIA));
      end
      drain();

      // RTP count chains on one set, with an insert and a removal in the chain
      media_set_endpoints(free_media_set(), 3, shadow_seed, addrs, ports);
      owner.delete();
      for (int i = 0; i < 2; i++) begin
        owner.push_back(short_callid());
        establish(owner[i], addrs[i], ports[i], 0, 0);
      end
      drain();
      for (int i = 0; i < 40; i++) begin
        case (i)
          12: send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[2], ports[2], ADMIT_SIP, 28));
          25: send(sip_packet("short_bye.sip", owner[1], 0, 0, ADMIT_SIP, 28));
          default: ;
        endcase
        case (random_range(0, 2))
          0:       send(rtp_packet(addrs[0], ports[0], 64));
          1:       send(rtp_packet(addrs[1], ports[1], 64));
          default: send(rtp_packet(addrs[2], ports[2], 64));
        endcase
      end
      drain();

      // full dialog set: no idle way, a CLOSING way, then an idle way
      configure(24'd4, 12'd4095, 14'd2);
      drain();
      dialog_set_callids(free_dialog_set(), 8, shadow_seed, 1, callids);
      addrs.delete();
      ports.delete();
      for (int i = 0; i < 8; i++) begin
        new_endpoint(addr, port);
        addrs.push_back(addr);
        ports.push_back(port);
      end
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite_sdp.sip", callids[i], addrs[i], ports[i], ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", callids[4], addrs[4], ports[4], DIALOG_FULL, 28));
      send(rtp_packet(addrs[4], ports[4], 64, UNKNOWN_MEDIA));
      drain();
      step(1600);
      for (int i = 1; i < 4; i++)
        send(sip_packet("short_options.sip", callids[i], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", callids[5], addrs[5], ports[5], ADMIT_SIP, 28));
      send(rtp_packet(addrs[0], ports[0], 64, UNKNOWN_MEDIA));
      send(rtp_packet(addrs[5], ports[5], 64, ADMIT_RTP));
      send(sip_packet("short_cancel.sip", callids[0], 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_invite_sdp.sip", callids[6], addrs[6], ports[6], DIALOG_FULL, 28));
      send(sip_packet("short_cancel.sip", callids[2], 0, 0, ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", callids[6], addrs[6], ports[6], ADMIT_SIP, 28));
      send(rtp_packet(addrs[2], ports[2], 64, UNKNOWN_MEDIA));
      send(rtp_packet(addrs[6], ports[6], 64, ADMIT_RTP));
      send(sip_packet("short_options.sip", callids[2], 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_invite_sdp.sip", callids[7], addrs[7], ports[7], DIALOG_FULL, 28));
      for (int i = 1; i < 7; i++)
        if (i != 2 && i != 4)
          send(rtp_packet(addrs[i], ports[i], 64, ADMIT_RTP));
      drain();

      // Full dialog set, every way idle, refreshed in the order 1, 0, 3, 2
      // more than one activity unit apart. Each new INVITE replaces the oldest
      // way, which RTP to the old offers shows. The refreshes and the INVITEs
      // are spaced so that the way choice uses the set as read.
      configure(24'd16, 12'd4095, 14'd1);
      drain();
      dialog_set_callids(free_dialog_set(), 8, shadow_seed, 1, callids);
      addrs.delete();
      ports.delete();
      for (int i = 0; i < 8; i++) begin
        new_endpoint(addr, port);
        addrs.push_back(addr);
        ports.push_back(port);
      end
      for (int i = 0; i < 4; i++)
        send(sip_packet("short_invite_sdp.sip", callids[i], addrs[i], ports[i], ADMIT_SIP, 28));
      drain();
      foreach (age_order[k]) begin
        step(1100);
        send(sip_packet("short_options.sip", callids[age_order[k]], 0, 0, ADMIT_SIP, 28));
        drain();
      end
      step(1100);
      foreach (age_order[k]) begin
        send(sip_packet("short_invite_sdp.sip", callids[4 + k], addrs[4 + k], ports[4 + k], ADMIT_SIP, 28));
        drain();
        send(rtp_packet(addrs[age_order[k]], ports[age_order[k]], 64, UNKNOWN_MEDIA));
        send(rtp_packet(addrs[4 + k], ports[4 + k], 64, ADMIT_RTP));
        for (int j = k + 1; j < 4; j++)
          send(rtp_packet(addrs[age_order[j]], ports[age_order[j]], 64, ADMIT_RTP));
        drain();
      end

      burst_latency(12);
      burst_latency(24);
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      check_counters();
      check_irq();
    endtask

    // -------------------------------------------------------------------------
    // Test: RTP latency after a burst of media updates
    // -------------------------------------------------------------------------

    bit compact_used[bit [47:0]];

    // an endpoint of short text (10.d.d.d, four port digits) in a set with room
    function void compact_endpoint(output bit [31:0] addr, output bit [15:0] port);
      addr = {8'd10, 8'(random_range(0, 9)), 8'(random_range(0, 9)), 8'(random_range(1, 9))};
      port = 16'(random_range(1000, 9999));
      while (compact_used.exists({addr, port}) ||
             model.media_free(media_index(addr, port, model.seed)) < 2) begin
        addr = {8'd10, 8'(random_range(0, 9)), 8'(random_range(0, 9)), 8'(random_range(1, 9))};
        port = 16'(random_range(1000, 9999));
      end
      compact_used[{addr, port}] = 1'b1;
    endfunction

    // a new Call-ID of at most max_length characters in one dialog set
    function string set_callid(bit [7:0] index, int max_length);
      string     text;
      bit [7:0]  bytes[$];
      bit [31:0] hash;
      string     found;
      found = "";
      for (int tries = 0; tries < 100000 && found == ""; tries++) begin
        text = random_text(random_range(2, max_length));
        string_bytes(text, bytes);
        hash = callid_hash(bytes, model.seed);
        if (hash[7:0] == index && !callid_taken(text))
          found = text;
      end
      if (found == "")
        fail($sformatf("no Call-ID found for dialog set %0d", index));
      void'(fresh_callid(found));
      return found;
    endfunction

    // IDLE_LIMIT 0. Way 0 of each chosen dialog set holds a call with an offer
    // and an answer entry and ways 1 to 3 hold calls without SDP, so each
    // INVITE of the burst replaces way 0 with three media updates. RTP hits
    // back to back after the egress has emptied must each leave within the
    // RTP budget.
    task burst_latency(int sets);
      string     name;
      string     callid;
      bit [7:0]  chosen[$];
      bit [7:0]  index;
      bit [31:0] hit_addr[$];
      bit [15:0] hit_port[$];
      bit [31:0] addr;
      bit [15:0] port;
      vfv_packet burst[$];
      vfv_packet probes[$];
      vfv_packet packet;
      int        worst;
      int        late;
      int        length;

      name = $sformatf("burst_latency_%0d", sets);
      $display("test %s: %0d INVITEs each replacing way 0, then 24 RTP hits", name, sets);
      configure(FROZEN_TICKS, 12'd4095, 14'd0);
      drain();

      for (int i = 0; i < 16; i++) begin
        new_endpoint(addr, port);
        hit_addr.push_back(addr);
        hit_port.push_back(port);
        send(sip_packet("short_invite_sdp.sip", short_callid(), addr, port, ADMIT_SIP, 28));
      end
      drain();

      for (int s = 0; s < sets; s++) begin
        index = free_dialog_set();
        while (index inside {chosen})
          index = free_dialog_set();
        chosen.push_back(index);
        callid = set_callid(index, 24);
        new_endpoint(addr, port);
        send(sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 28));
        new_endpoint(addr, port);
        send(sip_packet("short_200_sdp.sip", callid, addr, port, ADMIT_SIP, 28));
        for (int w = 1; w < 4; w++)
          send(sip_packet("short_invite.sip", set_callid(index, 24), 0, 0, ADMIT_SIP, 28));
      end
      drain();

      // two-beat INVITEs, back to back
      foreach (chosen[s]) begin
        compact_endpoint(addr, port);
        callid = set_callid(chosen[s], 9);
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 0);
        length = packet.bytes.size();
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 64 - length);
        packet.label = {name, " ", packet.label};
        packet.gap   = 0;
        burst.push_back(packet);
        send(packet);
      end

      // RTP starts as soon as the egress is empty, while the window drains
      wait_sent();
      while (expected_packet.size() > 0)
        step();

      for (int i = 0; i < 24; i++) begin
        packet       = rtp_packet(hit_addr[i % 16], hit_port[i % 16], 64, ADMIT_RTP);
        packet.label = {name, " ", packet.label};
        packet.gap   = 0;
        probes.push_back(packet);
        send(packet);
      end
      drain();

      foreach (burst[i])
        if (burst[i].beats() != 2)
          fail($sformatf("%s: %s has %0d beats, not two", name, burst[i].describe(), burst[i].beats()));
      worst = 0;
      late  = 0;
      foreach (probes[i]) begin
        if (!probes[i].decided)
          continue;
        length = int'(probes[i].verdict_cycle - probes[i].first_cycle);
        if (length > worst)
          worst = length;
        if (length > RTP_BUDGET) begin
          late++;
          fail($sformatf("%s: first beat of %s accepted in cycle %0d left in cycle %0d, %0d cycles",
                         name, probes[i].describe(), probes[i].first_cycle,
                         probes[i].verdict_cycle, length));
        end
      end
      $display("%s: worst RTP first beat %0d cycles, %0d of %0d over %0d", name, worst, late,
               probes.size(), RTP_BUDGET);
    endtask

    // -------------------------------------------------------------------------
    // Random traffic over live calls
    // -------------------------------------------------------------------------

    string     live_callid[$];
    bit [31:0] live_addr[$];
    bit [15:0] live_port[$];

    task open_calls(int count, int gap = 0);
      string     callid;
      bit [31:0] offer_addr;
      bit [15:0] offer_port;
      bit [31:0] answer_addr;
      bit [15:0] answer_port;
      for (int i = 0; i < count; i++) begin
        callid = short_callid();
        new_endpoint(offer_addr, offer_port);
        new_endpoint(answer_addr, answer_port);
        establish(callid, offer_addr, offer_port, answer_addr, answer_port, gap);
        live_callid.push_back(callid);
        live_addr.push_back(offer_addr);
        live_port.push_back(offer_port);
        live_addr.push_back(answer_addr);
        live_port.push_back(answer_port);
      end
    endtask

    function void forget_calls();
      live_callid.delete();
      live_addr.delete();
      live_port.delete();
    endfunction

    // SIP inside live calls changes no media, so the calls stay admitted
    function vfv_packet random_packet(int sip_percent, bit runts = 1'b1);
      int        choice;
      int        call;
      bit [31:0] addr;
      bit [15:0] port;
      choice = random_range(0, 99);
      if (choice < sip_percent && live_callid.size() > 0) begin
        call = random_range(0, live_callid.size() - 1);
        case (random_range(0, 3))
          0:       return sip_packet("short_options.sip", live_callid[call], 0, 0, -1, 28);
          1:       return sip_packet("options.sip", live_callid[call], 0, 0, -1, random_range(0, 100));
          2:       return sip_packet("invite.sip", live_callid[call], 0, 0, -1, 42);
          default: return sip_packet("short_200.sip", live_callid[call], 0, 0, -1, 28);
        endcase
      end
      if (choice < 80) begin
        if (live_addr.size() > 0 && random_range(0, 9) != 0) begin
          call = random_range(0, live_addr.size() - 1);
          addr = live_addr[call];
          port = live_port[call];
        end else begin
          new_endpoint(addr, port);
        end
        return rtp_packet(addr, port, random_range(0, 3) == 0 ? random_range(33, 400) : 64);
      end
      if (choice < 92 || !runts)
        return other_packet(random_range(1, 300), random_range(0, 1) * 3);
      return other_packet(random_range(1, 32), random_range(0, 3));
    endfunction

    task random_traffic(int count, int sip_percent, int max_gap = 2, bit runts = 1'b1);
      vfv_packet packet;
      for (int i = 0; i < count; i++) begin
        packet = random_packet(sip_percent, runts);
        packet.gap = random_range(0, max_gap);
        send(packet);
      end
    endtask

    // -------------------------------------------------------------------------
    // Test: packet lengths
    // -------------------------------------------------------------------------

    task test_lengths();
      int        runt_lengths[4] = '{1, 7, 31, 32};
      vfv_packet packet;
      bit [31:0] addr;
      bit [15:0] port;
      string     callid;

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      open_calls(2);
      drain();
      budget_checked = 1'b1;
      for (int segments = 2; segments <= 47; segments++) begin
        packet = rtp_packet(live_addr[segments % 4], live_port[segments % 4],
                            32 * segments - random_range(0, 31), ADMIT_RTP);
        packet.gap = random_range(0, 3);
        send(packet);
        new_endpoint(addr, port);
        send(rtp_packet(addr, port, 32 * segments - random_range(0, 31), UNKNOWN_MEDIA));
        send(other_packet(32 * segments - random_range(0, 31), (segments % 2) * 3));
      end
      for (int packet_class = 0; packet_class < 4; packet_class++)
        foreach (runt_lengths[i]) begin
          packet = other_packet(runt_lengths[i], packet_class);
          packet.expect_reason = (packet_class == CLASS_SIP || packet_class == CLASS_RTP) ? RUNT :
                                                                                        ADMIT_OTHER;
          send(packet);
          send(rtp_packet(live_addr[0], live_port[0], 64, ADMIT_RTP));
        end
      // a runt of an admitted endpoint is still a runt
      packet = rtp_packet(live_addr[1], live_port[1], 20, RUNT);
      send(packet);
      for (int pad = 0; pad <= 1200; pad += 300) begin
        callid = new_callid("len-");
        new_endpoint(addr, port);
        send(sip_packet("invite_sdp.sip", callid, addr, port, ADMIT_SIP, 42, pad));
        packet = rtp_packet(addr, port, 64, ADMIT_RTP);
        packet.gap = 20;
        send(packet);
        send(sip_packet("cancel.sip", callid, 0, 0, ADMIT_SIP));
        packet = rtp_packet(addr, port, 1500, UNKNOWN_MEDIA);
        packet.gap = 20;
        send(packet);
      end
      drain();
      budget_checked = 1'b0;
      if (rtp_measured < 50)
        fail($sformatf("only %0d RTP packets were timed", rtp_measured));
      $display("lengths: worst RTP verdict %0d cycles over %0d packets, worst SIP verdict %0d cycles over %0d",
               rtp_worst, rtp_measured, sip_worst, sip_measured);
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Test: backpressure and AXI4-Lite timing
    // -------------------------------------------------------------------------

    task register_checks();
      vfv_axil_request first;
      vfv_axil_request second;
      bit [11:0] unmapped[8] = '{12'h028, 12'h03c, 12'h058, 12'h07c, 12'h0b4, 12'h100, 12'h7fc, 12'hffc};
      axil_expect(REG_ID, ID_VALUE, "ID");
      foreach (unmapped[i])
        axil_expect(unmapped[i], 0, "unmapped");
      axil_write(REG_TOKEN_PERIOD, 32'hffff_ffff);
      axil_expect(REG_TOKEN_PERIOD, 32'h00ff_ffff, "TOKEN_PERIOD");
      axil_write(REG_BURST, 32'hffff_ffff);
      axil_expect(REG_BURST, 32'h0000_0fff, "BURST");
      axil_write(REG_IDLE_LIMIT, 32'hffff_ffff);
      axil_expect(REG_IDLE_LIMIT, 32'h0000_3fff, "IDLE_LIMIT");
      axil_write(REG_IRQ_ENABLE, 32'hffff_fff0);
      axil_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
      axil_write(REG_IRQ_ENABLE, 32'hffff_ffff);
      axil_expect(REG_IRQ_ENABLE, 32'hf, "IRQ_ENABLE");
      axil_write(REG_HASH_SEED, 32'hdead_beef);
      axil_expect(REG_HASH_SEED, 32'hdead_beef, "HASH_SEED");
      axil_write(REG_HASH_SEED, 32'h0);
      axil_write(REG_ID, 32'h0);
      axil_write(REG_TICK, 32'h1234);
      axil_write(REG_CNT_ADMIT, 32'h0);
      axil_write(REG_CNT_REASON0 + 12'h8, 32'h5555);
      axil_write(REG_DISCARD_BEATS, 32'h77);
      axil_write(REG_STATUS, 32'hffff_ffff);
      axil_write(12'h100, 32'hffff_ffff);
      axil_expect(12'h100, 0, "unmapped after a write");
      axil_expect(REG_ID, ID_VALUE, "ID after a write");
      axil_expect(REG_TOKEN_PERIOD, 32'(FROZEN_TICKS), "TOKEN_PERIOD");

      // data before address, address before data, and a read beside each
      for (int i = 0; i < 6; i++) begin
        first  = new(1'b1, REG_HASH_SEED, random32());
        first.address_delay = (i % 2 == 0) ? 3 : 0;
        first.data_delay    = (i % 2 == 0) ? 0 : 3;
        second = new(1'b0, REG_HASH_SEED, 0);
        second.address_delay = i;
        write_queue.push_back(first);
        read_queue.push_back(second);
        wait_request(first, "write order");
        wait_request(second, "write order");
        axil_expect(REG_HASH_SEED, first.data, "HASH_SEED after a write");
      end
      axil_write(REG_HASH_SEED, 32'h0);
    endtask

    // m_axis_tready low for 1 to 24 cycles from each cycle R to R+7 of a
    // CANCEL whose R+1 meets the posted write of its own INVITE, followed by an
    // INVITE that meets the CANCEL's write in the same set and by RTP to a live
    // call. Once the set is full that INVITE takes the way just closed, so the
    // OPTIONS after it finds no dialog.
    task ready_steps();
      string     callids[$];
      vfv_packet cancel;
      longint    issue;
      int        lengths[9] = '{1, 2, 3, 4, 5, 6, 8, 12, 24};
      int        next;
      bit [31:0] addr;
      bit [15:0] port;

      $display("section: ready steps");
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      new_endpoint(addr, port);
      establish(short_callid(), addr, port, 0, 0);
      drain();
      for (int offset = 0; offset < 8; offset++) begin
        two_beat_callids(free_dialog_set(), 2 * 9, callids);
        next = 0;
        foreach (lengths[n]) begin
          cancel = sip_packet("short_cancel.sip", callids[next], 0, 0, ADMIT_SIP, 28);
          send(sip_packet("short_invite.sip", callids[next], 0, 0, ADMIT_SIP, 28));
          send(cancel);
          send(sip_packet("short_invite.sip", callids[next + 1], 0, 0, ADMIT_SIP, 28));
          send(sip_packet("short_options.sip", callids[next], 0, 0, -1, 28));
          send(sip_packet("short_cancel.sip", callids[next + 1], 0, 0, ADMIT_SIP, 28));
          repeat (4)
            send(rtp_packet(addr, port, 64, ADMIT_RTP));
          next += 2;
          while (cancel.last_cycle < 0)
            step();
          issue = cancel.last_cycle + 6;
          while (cycle < issue + offset - 2)
            step();
          ready_mode = READY_LOW;
          step(lengths[n]);
          ready_mode = READY_HIGH;
          drain();
        end
      end
      $display("section: backpressure");
    endtask

    // The ready steps come first, so that a fault that they find is not
    // hidden behind the errors of the random part.
    task test_backpressure();
      ready_steps();
      check_counters();

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      open_calls(6);
      drain();
      axil_random = 1'b1;
      tx_bubbles  = 1'b1;

      ready_mode = READY_TOGGLE;
      random_traffic(250, 15, 1);
      register_checks();
      wait_sent();

      ready_mode    = READY_RANDOM;
      ready_percent = 30;
      random_traffic(150, 15, 1);
      wait_sent();
      ready_percent = 75;
      tx_bubbles    = 1'b0;
      random_traffic(150, 15, 0);
      wait_sent();

      // long stops fill the egress buffer, so the ingress must stall and lose nothing
      random_traffic(300, 15, 0);
      while (!stream_idle()) begin
        ready_mode = READY_LOW;
        step(random_range(20, 60));
        ready_mode = READY_HIGH;
        step(random_range(1, 12));
        ready_mode = READY_TOGGLE;
        step(random_range(1, 12));
      end
      ready_mode = READY_HIGH;
      drain();
      $display("backpressure: ingress stalled %0d cycles", stall_cycles);
      check_counters();
      check_irq();

      // W1C and the interrupt line
      axil_write(REG_IRQ_STATUS, 32'h0);
      check_irq();
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        axil_write(REG_IRQ_STATUS, 32'(1 << bit_index));
        shadow_irq[bit_index] = 1'b0;
        check_irq();
      end
      axil_write(REG_IRQ_ENABLE, 32'h0);
      shadow_irq_enable = 4'h0;
      check_irq();
      axil_random = 1'b0;
    endtask

    // -------------------------------------------------------------------------
    // Test: insert window
    // -------------------------------------------------------------------------

    task test_window();
      string     callids[$];
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] addr;
      bit [15:0] port;
      int        call;
      vfv_packet packet;

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      open_calls(8);
      drain();

      // new calls back to back with RTP hits that keep the media port busy
      for (int i = 0; i < 48; i++) begin
        callids.push_back(short_callid());
        new_endpoint(addr, port);
        addrs.push_back(addr);
        ports.push_back(port);
        send(sip_packet("short_invite_sdp.sip", callids[i], addr, port, ADMIT_SIP, 28));
        for (int j = 0; j < 2; j++) begin
          call = random_range(0, live_addr.size() - 1);
          send(rtp_packet(live_addr[call], live_port[call], 64, ADMIT_RTP));
        end
        if (i > 3)
          send(rtp_packet(addrs[i - 3], ports[i - 3], 64, ADMIT_RTP));
      end
      // removals back to back, each checked by the next packet
      for (int i = 0; i < 48; i++) begin
        send(sip_packet("short_cancel.sip", callids[i], 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(addrs[i], ports[i], 64, UNKNOWN_MEDIA));
        call = random_range(0, live_addr.size() - 1);
        send(rtp_packet(live_addr[call], live_port[call], 64, ADMIT_RTP));
      end
      wait_sent();
      $display("window: ingress stalled %0d cycles under the SIP burst", stall_cycles);

      // fewer than D messages at a time with gaps: the ingress must not stall
      for (int round = 0; round < 6; round++) begin
        for (int i = 0; i < WINDOW_DEPTH / 2; i++) begin
          new_endpoint(addr, port);
          packet = sip_packet("short_invite_sdp.sip", short_callid(), addr, port, ADMIT_SIP, 28);
          packet.gap = (i == 0) ? 120 : 3;
          send(packet);
          send(rtp_packet(addr, port, 64, ADMIT_RTP));
        end
      end
      // the same bursts under random egress backpressure
      ready_mode    = READY_RANDOM;
      ready_percent = 60;
      for (int i = 0; i < 40; i++) begin
        new_endpoint(addr, port);
        callids[i] = short_callid();
        send(sip_packet("short_invite_sdp.sip", callids[i], addr, port, ADMIT_SIP, 28));
        send(rtp_packet(addr, port, 64, ADMIT_RTP));
        if (i % 3 == 0)
          send(sip_packet("short_cancel.sip", callids[i], 0, 0, ADMIT_SIP, 28));
      end
      wait_sent();
      ready_mode = READY_HIGH;
      drain();
      check_counters();

      // The way 0 flood needs empty tables. The reference clears its own at the
      // first packet after the clear, so one packet is sent before it starts.
      run_clear();
      send(other_packet(64));
      drain();
      way0_flood();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Way 0 flood
    // -------------------------------------------------------------------------

    localparam int FLOOD_SETS     = 30;
    localparam int FLOOD_MESSAGES = 120;
    localparam int FLOOD_RTP      = 7;

    // a compact endpoint in one given media set
    function void compact_endpoint_in(bit [7:0] index, output bit [31:0] addr,
                                      output bit [15:0] port);
      addr = {8'd10, 8'(random_range(0, 9)), 8'(random_range(0, 9)), 8'(random_range(1, 9))};
      port = 16'(random_range(1000, 9999));
      while (compact_used.exists({addr, port}) || media_index(addr, port, model.seed) != index) begin
        addr = {8'd10, 8'(random_range(0, 9)), 8'(random_range(0, 9)), 8'(random_range(1, 9))};
        port = 16'(random_range(1000, 9999));
      end
      compact_used[{addr, port}] = 1'b1;
    endfunction

    // TOKEN_PERIOD 1, BURST 4,095 and IDLE_LIMIT 0 from empty tables. Thirty
    // dialog sets hold four calls each, filled in way order, and every offer
    // and answer has a media set of its own, so all 240 entries are in way 0.
    // Then 120 times seven RTP packets of two beats to way 0 entries and one
    // two-beat INVITE that replaces the oldest call of a full set, removing
    // two way 0 entries and inserting its offer in way 0 of a set freed
    // earlier. Every RTP hit writes its count in way 0, so the message's
    // updates must fit in the cycles left, and the ingress must not stall.
    task way0_flood();
      bit [7:0]  sets[$];
      bit [7:0]  index;
      bit        media_used[256];
      bit [7:0]  free_sets[$];
      bit [31:0] entry_addr[$];
      bit [15:0] entry_port[$];
      bit [7:0]  entry_index[$];
      int        entered_by[$];
      int        removed_by[$];
      int        candidates[$];
      int        chosen[$];
      bit [31:0] addr;
      bit [15:0] port;
      string     callid;
      vfv_packet packet;
      vfv_packet flood[$];
      int        entry;
      int        slot;
      int        length;
      longint    stalls;
      longint    span;
      int        queued_worst;

      $display("test way0_flood: %0d full dialog sets, then %0d INVITEs replacing way 0 under RTP",
               FLOOD_SETS, FLOOD_MESSAGES);
      configure(24'd1, 12'd4095, 14'd0);
      drain();
      for (int s = 0; s < 256; s++) begin
        media_used[s] = model.media_free(8'(s)) != 4;
        if (dialog_set_used(s))
          fail($sformatf("way0_flood: dialog set %0d is not empty", s));
      end

      // Calls in set order and way order. The call of set s and way w holds
      // entries 8 s + 2 w and the next, and message 30 w + s replaces it.
      for (int s = 0; s < FLOOD_SETS; s++) begin
        index = free_dialog_set();
        while (index inside {sets})
          index = free_dialog_set();
        sets.push_back(index);
      end
      for (int s = 0; s < FLOOD_SETS; s++)
        for (int w = 0; w < 4; w++) begin
          for (int side = 0; side < 2; side++) begin
            new_endpoint(addr, port);
            while (media_used[media_index(addr, port, model.seed)])
              new_endpoint(addr, port);
            media_used[media_index(addr, port, model.seed)] = 1'b1;
            entry_addr.push_back(addr);
            entry_port.push_back(port);
            entry_index.push_back(media_index(addr, port, model.seed));
            entered_by.push_back(-1);
            removed_by.push_back(FLOOD_SETS * w + s);
          end
          callid = set_callid(sets[s], 24);
          send(sip_packet("short_invite_sdp.sip", callid, entry_addr[entry_addr.size() - 2],
                          entry_port[entry_port.size() - 2], ADMIT_SIP, 28));
          send(sip_packet("short_200_sdp.sip", callid, entry_addr[entry_addr.size() - 1],
                          entry_port[entry_port.size() - 1], ADMIT_SIP, 28));
          send(sip_packet("short_ack.sip", callid, 0, 0, ADMIT_SIP, 28));
        end
      drain();
      for (int s = 0; s < 256; s++)
        if (!media_used[s])
          free_sets.push_back(8'(s));
      for (int s = 0; s < 256; s++)
        for (int w = 1; w < 4; w++)
          if (model.media[s][w].valid)
            fail($sformatf("way0_flood: media set %0d way %0d is taken", s, w));

      // The whole flood is queued before it starts, so that the driver offers
      // one beat every cycle. An offer goes to the set that has been free the
      // longest, and RTP goes to entries that no message near it changes.
      for (int k = 0; k < FLOOD_MESSAGES; k++) begin
        candidates.delete();
        foreach (removed_by[e])
          if ((removed_by[e] < 0 || removed_by[e] > k) && (entered_by[e] < 0 || entered_by[e] + 1 < k))
            candidates.push_back(e);
        chosen.delete();
        while (chosen.size() < FLOOD_RTP) begin
          slot = candidates[random_range(0, candidates.size() - 1)];
          if (!(slot inside {chosen}))
            chosen.push_back(slot);
        end
        foreach (chosen[i]) begin
          packet = rtp_packet(entry_addr[chosen[i]], entry_port[chosen[i]], 64, ADMIT_RTP);
          packet.label = {"way0_flood ", packet.label};
          flood.push_back(packet);
        end

        entry = 8 * (k % FLOOD_SETS) + 2 * (k / FLOOD_SETS);
        index = free_sets.pop_front();
        compact_endpoint_in(index, addr, port);
        callid = set_callid(sets[k % FLOOD_SETS], 9);
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 0);
        length = packet.bytes.size();
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 64 - length);
        packet.label = {"way0_flood ", packet.label};
        flood.push_back(packet);
        free_sets.push_back(entry_index[entry]);
        free_sets.push_back(entry_index[entry + 1]);
        entry_addr.push_back(addr);
        entry_port.push_back(port);
        entry_index.push_back(index);
        entered_by.push_back(k);
        removed_by.push_back(-1);
      end

      stalls         = stall_cycles;
      measuring      = 1'b1;
      budget_checked = 1'b1;
      offered        = 0;
      accepted       = 0;
      rtp_worst      = 0;
      sip_worst      = 0;
      rtp_measured   = 0;
      sip_measured   = 0;
      foreach (flood[i]) begin
        flood[i].gap = 0;
        send(flood[i]);
      end
      wait_sent();
      measuring = 1'b0;
      stalls    = stall_cycles - stalls;
      drain();
      budget_checked = 1'b0;

      queued_worst = 0;
      foreach (flood[i]) begin
        if (flood[i].packet_class() == CLASS_RTP && flood[i].decided &&
            flood[i].verdict_cycle - flood[i].first_cycle > queued_worst)
          queued_worst = int'(flood[i].verdict_cycle - flood[i].first_cycle);
        if (flood[i].beats() != 2)
          fail($sformatf("way0_flood: %s has %0d beats, not two", flood[i].describe(),
                         flood[i].beats()));
        if (!flood[i].decided)
          fail($sformatf("way0_flood: %s got no verdict", flood[i].describe()));
      end
      span = flood[flood.size() - 1].last_cycle - flood[0].first_cycle + 1;
      $display("way0_flood: %0d beats accepted of %0d offered in %0d cycles, %0d stall cycles",
               accepted, offered, span, stalls);
      $display("way0_flood: worst RTP verdict %0d cycles over %0d with no SIP ahead, %0d over all %0d",
               rtp_worst, rtp_measured, queued_worst, FLOOD_RTP * FLOOD_MESSAGES);
      $display("way0_flood: worst SIP verdict %0d cycles over %0d", sip_worst, sip_measured);
      if (stalls != 0 || accepted != offered || span != 2 * flood.size())
        fail($sformatf("way0_flood: the ingress stalled %0d cycles, %0d beats in %0d cycles",
                       stalls, accepted, span));
    endtask

    // -------------------------------------------------------------------------
    // Test: media ways under an RTP flood
    // -------------------------------------------------------------------------

    bit [31:0] pool_addr[$];
    bit [15:0] pool_port[$];
    bit [7:0]  pool_index[$];
    string     pool_call[$];

    // Each set has WAY_POOL endpoints. About half of them are entered at a time,
    // so the others give misses on the same set.
    function void pool_endpoint(int set, output bit [31:0] addr, output bit [15:0] port);
      int i;
      i    = set * WAY_POOL + random_range(0, WAY_POOL - 1);
      addr = pool_addr[i];
      port = pool_port[i];
    endfunction

    // Mostly hits: a way that the reference shows valid now, which is still
    // valid when the packet arrives unless a message before it removes it.
    function vfv_packet pool_rtp(int set);
      bit [31:0] addr;
      bit [15:0] port;
      int        way;
      pool_endpoint(set, addr, port);
      way = random_range(0, 3);
      if (random_range(0, 3) != 0 && model.media[pool_index[set]][way].valid) begin
        addr = model.media[pool_index[set]][way].addr;
        port = model.media[pool_index[set]][way].port;
      end
      return rtp_packet(addr, port, 64);
    endfunction

    // one SIP message that enters or removes endpoints
    function void media_message(int set, output bit [31:0] addr, output bit [15:0] port);
      string     callid;
      int        call;
      int        choice;
      pool_endpoint(set, addr, port);
      choice = random_range(0, 5);
      if (pool_call.size() < 8)
        choice = 0;
      else if (pool_call.size() > 20 && choice == 0)
        choice = 4;
      call = random_range(0, pool_call.size() - 1);
      case (choice)
        0: begin
          callid = short_callid();
          send(sip_packet("short_invite_sdp.sip", callid, addr, port, -1, 28));
          pool_call.push_back(callid);
        end
        1: send(sip_packet("short_200_sdp.sip", pool_call[call], addr, port, -1, 28));
        2: send(sip_packet("short_183_sdp.sip", pool_call[call], addr, port, -1, 28));
        3: send(sip_packet("short_invite_sdp.sip", pool_call[call], addr, port, -1, 28));
        default: begin
          send(sip_packet("short_cancel.sip", pool_call[call], 0, 0, -1, 28));
          send(sip_packet("short_bye.sip", pool_call[call], 0, 0, -1, 28));
          pool_call.delete(call);
        end
      endcase
    endfunction

    // RTP hits on way 1 of six sets keep that way's SRAM busy with lookups and
    // count writes, so inserts into way 1 of eight other sets wait in the window
    // while RTP to the same sets looks them up. Sets 0 to 5 hold ways 0 and 1
    // and take inserts into way 2, sets 6 to 13 hold way 0 only.
    task way_one_flood();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] set_addr[$];
      bit [15:0] set_port[$];
      bit [7:0]  sets[$];
      bit [7:0]  index;
      string     calls[$];
      string     callid;
      int        set;
      int        spare;
      int        busy;

      // sets and their entries
      while (sets.size() < 14) begin
        index = free_media_set();
        if (index inside {sets} || index inside {pool_index})
          continue;
        sets.push_back(index);
        media_set_endpoints(index, 4, shadow_seed, addrs, ports);
        foreach (addrs[i]) begin
          set_addr.push_back(addrs[i]);
          set_port.push_back(ports[i]);
        end
      end
      for (int s = 0; s < 14; s++)
        for (int i = 0; i < ((s < 6) ? 2 : 1); i++)
          send(sip_packet("short_invite_sdp.sip", short_callid(), set_addr[4 * s + i],
                          set_port[4 * s + i], ADMIT_SIP, 28));
      drain();

      for (int round = 0; round < 16; round++) begin
        calls.delete();

        // inserts, each looked up by the next packet
        for (int i = 0; i < 8; i++) begin
          set   = (i % 2 == 0) ? 6 + (i / 2) + 4 * (round % 2) : (i / 2 + round) % 6;
          spare = (set < 6) ? 2 : 1;
          callid = short_callid();
          calls.push_back(callid);
          send(sip_packet("short_invite_sdp.sip", callid, set_addr[4 * set + spare],
                          set_port[4 * set + spare], ADMIT_SIP, 28));
          send(rtp_packet(set_addr[4 * set + spare], set_port[4 * set + spare], 64, ADMIT_RTP));
          send(rtp_packet(set_addr[4 * set + spare - 1], set_port[4 * set + spare - 1], 64,
                          ADMIT_RTP));
          if (set >= 6 && round % 4 >= 2) begin
            send(sip_packet("short_invite_sdp.sip", callid, set_addr[4 * set + 2],
                            set_port[4 * set + 2], ADMIT_SIP, 28));
            send(rtp_packet(set_addr[4 * set + 2], set_port[4 * set + 2], 64, ADMIT_RTP));
            send(rtp_packet(set_addr[4 * set + 1], set_port[4 * set + 1], 64, UNKNOWN_MEDIA));
          end
          for (int j = 0; j < 3; j++) begin
            busy = random_range(0, 5);
            send(rtp_packet(set_addr[4 * busy + 1], set_port[4 * busy + 1], 64, ADMIT_RTP));
          end
        end

        // removals in the same flood
        for (int i = 0; i < 8; i++) begin
          set   = (i % 2 == 0) ? 6 + (i / 2) + 4 * (round % 2) : (i / 2 + round) % 6;
          spare = (set < 6) ? 2 : 1;
          send(sip_packet("short_cancel.sip", calls[i], 0, 0, ADMIT_SIP, 28));
          send(rtp_packet(set_addr[4 * set + spare], set_port[4 * set + spare], 64, UNKNOWN_MEDIA));
          send(rtp_packet(set_addr[4 * set + spare - 1], set_port[4 * set + spare - 1], 64,
                          ADMIT_RTP));
          for (int j = 0; j < 2; j++) begin
            busy = random_range(0, 5);
            send(rtp_packet(set_addr[4 * busy + 1], set_port[4 * busy + 1], 64, ADMIT_RTP));
          end
        end
      end
      wait_sent();
      $display("ways: ingress stalled %0d cycles under the way 1 flood", stall_cycles);
      drain();
    endtask

    // A way freed by a removal is taken by a new endpoint a few messages later,
    // while the insert and the removal of the old one may still be in the window.
    // Set s holds s mod 4 entries, so the reused way is s mod 4.
    task way_reuse();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] set_addr[$];
      bit [15:0] set_port[$];
      bit [7:0]  sets[$];
      bit [7:0]  index;
      string     first;
      string     second;
      int        set;
      int        way;
      vfv_packet packet;

      while (sets.size() < 8) begin
        index = free_media_set();
        if (index inside {sets} || index inside {pool_index})
          continue;
        sets.push_back(index);
        media_set_endpoints(index, 3, shadow_seed, addrs, ports);
        foreach (addrs[i]) begin
          set_addr.push_back(addrs[i]);
          set_port.push_back(ports[i]);
        end
      end
      for (int s = 0; s < 8; s++)
        for (int i = 0; i < s % 4; i++)
          send(sip_packet("short_invite_sdp.sip", short_callid(), set_addr[3 * s + i],
                          set_port[3 * s + i], ADMIT_SIP, 28));
      drain();

      for (int round = 0; round < 48; round++) begin
        set = random_range(0, 7);
        way = set % 4;
        media_set_endpoints(sets[set], 2, shadow_seed, addrs, ports);
        first  = short_callid();
        second = short_callid();
        send(sip_packet("short_invite_sdp.sip", first, addrs[0], ports[0], ADMIT_SIP, 28));
        send(rtp_packet(addrs[0], ports[0], 64, ADMIT_RTP));
        send(sip_packet("short_cancel.sip", first, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(addrs[0], ports[0], 64, UNKNOWN_MEDIA));
        send(sip_packet("short_invite_sdp.sip", second, addrs[1], ports[1], ADMIT_SIP, 28));
        send(rtp_packet(addrs[1], ports[1], 64, ADMIT_RTP));
        send(rtp_packet(addrs[0], ports[0], 64, UNKNOWN_MEDIA));
        for (int i = 0; i < way; i++)
          send(rtp_packet(set_addr[3 * set + i], set_port[3 * set + i], 64, ADMIT_RTP));
        repeat (random_range(0, 2))
          send(sip_packet("short_options.sip", second, 0, 0, ADMIT_SIP, 28));
        packet = rtp_packet(addrs[1], ports[1], 64, ADMIT_RTP);
        packet.gap = random_range(0, 12);
        send(packet);
        send(rtp_packet(addrs[0], ports[0], 64, UNKNOWN_MEDIA));
        send(sip_packet("short_cancel.sip", second, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(addrs[1], ports[1], 64, UNKNOWN_MEDIA));
        if (random_range(0, 3) == 0)
          step(random_range(10, 40));
      end
      drain();
    endtask

    // rst_n in a burst of inserts, while window rows are live, then new
    // endpoints in the same sets. The burst may still be queued when rst_n
    // ends, so the reference alone gives these verdicts.
    task reset_rows();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] set_addr[$];
      bit [15:0] set_port[$];
      bit [7:0]  sets[$];
      bit [7:0]  index;

      for (int round = 0; round < 12; round++) begin
        sets.delete();
        set_addr.delete();
        set_port.delete();
        while (sets.size() < 4) begin
          index = free_media_set();
          if (index inside {sets})
            continue;
          sets.push_back(index);
          media_set_endpoints(index, 6, shadow_seed, addrs, ports);
          foreach (addrs[i]) begin
            set_addr.push_back(addrs[i]);
            set_port.push_back(ports[i]);
          end
        end
        for (int i = 0; i < 12; i++) begin
          send(sip_packet("short_invite_sdp.sip", short_callid(), set_addr[6 * (i % 4) + i / 4],
                          set_port[6 * (i % 4) + i / 4], -1, 28));
          send(rtp_packet(set_addr[6 * (i % 4) + i / 4], set_port[6 * (i % 4) + i / 4], 64));
        end
        step(random_range(20, 70));
        core_reset(CORE_RESET_CYCLES);
        after_core_reset();
        configure(FROZEN_TICKS, 12'd4095, 14'h3fff);

        for (int i = 0; i < 8; i++) begin
          send(sip_packet("short_invite_sdp.sip", short_callid(), set_addr[6 * (i % 4) + 5 - i / 4],
                          set_port[6 * (i % 4) + 5 - i / 4], -1, 28));
          send(rtp_packet(set_addr[6 * (i % 4) + 5 - i / 4], set_port[6 * (i % 4) + 5 - i / 4], 64));
        end
        foreach (set_addr[i])
          send(rtp_packet(set_addr[i], set_port[i], 64));
        drain();
      end
    endtask

    // An endpoint entered again in place gets a count of zero at its decision.
    // RTP decided before it loses its counts, and RTP decided after it keeps
    // every count, though the insert drains after those count writes are made:
    // the RTP behind the message issues back to back and holds the SRAM port.
    task rewrite_counts();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [7:0]  index;
      string     callid;
      string     message;
      int        side;
      int        busy;

      for (int round = 0; round < 16; round++) begin
        index = free_media_set();
        media_set_endpoints(index, 2, shadow_seed, addrs, ports);
        callid  = short_callid();
        side    = round % 2;
        message = side ? "short_200_sdp.sip" : "short_invite_sdp.sip";
        send(sip_packet("short_invite_sdp.sip", callid, addrs[0], ports[0], ADMIT_SIP, 28));
        if (side)
          send(sip_packet("short_183_sdp.sip", callid, addrs[1], ports[1], ADMIT_SIP, 28));
        repeat (random_range(1, 5))
          send(rtp_packet(addrs[side], ports[side], 64, ADMIT_RTP));
        if (round % 4 == 3)
          drain();

        // the same endpoint again, then RTP behind it
        send(sip_packet(message, callid, addrs[side], ports[side], -1, 28));
        for (int i = 0; i < 2 + round % 5; i++) begin
          send(rtp_packet(addrs[side], ports[side], 64, ADMIT_RTP));
          if (round % 8 >= 4) begin
            busy = random_range(0, pool_addr.size() - 1);
            send(rtp_packet(pool_addr[busy], pool_port[busy], 64));
          end
        end
      end
      drain();
      compare_tables("after the rewrites in place");
    endtask

    // A BYE removes both sides of a call, the second side in lane 2 of its
    // window row. RTP to the set's third endpoint queues behind the BYE and is
    // looked up while the row is live. The rounds take every row of the window,
    // with the kept endpoint in way 1 and with a removal in way 1.
    task removal_lanes();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [7:0]  index;
      string     first;
      string     second;
      int        kept;

      for (int round = 0; round < 24; round++) begin
        index = free_media_set();
        media_set_endpoints(index, 3, shadow_seed, addrs, ports);
        first  = short_callid();
        second = short_callid();
        kept   = (round % 2 == 0) ? 1 : 2;
        send(sip_packet("short_invite_sdp.sip", first, addrs[0], ports[0], ADMIT_SIP, 28));
        if (kept == 1)
          send(sip_packet("short_invite_sdp.sip", second, addrs[1], ports[1], ADMIT_SIP, 28));
        send(sip_packet("short_200_sdp.sip", first, addrs[3 - kept], ports[3 - kept], ADMIT_SIP, 28));
        send(sip_packet("short_ack.sip", first, 0, 0, ADMIT_SIP, 28));
        if (kept == 2)
          send(sip_packet("short_invite_sdp.sip", second, addrs[2], ports[2], ADMIT_SIP, 28));
        if (round % 3 == 0)
          drain();

        // one more row a round, so that every row meets the BYE
        repeat (round % 2)
          send(sip_packet("short_invite_sdp.sip", second, addrs[kept], ports[kept], -1, 28));

        // The kept endpoint's first lookup must see the BYE's row, before a
        // count entry of its own hides the row.
        send(sip_packet("short_bye.sip", first, 0, 0, ADMIT_SIP, 28));
        repeat (1 + round % 4)
          send(rtp_packet(addrs[3 - kept], ports[3 - kept], 64, UNKNOWN_MEDIA));
        send(rtp_packet(addrs[kept], ports[kept], 64, ADMIT_RTP));
        send(rtp_packet(addrs[0], ports[0], 64, UNKNOWN_MEDIA));
        send(rtp_packet(addrs[kept], ports[kept], 64, ADMIT_RTP));
        send(sip_packet("short_cancel.sip", second, 0, 0, ADMIT_SIP, 28));
      end
      drain();
      compare_tables("after the removals of both sides");
    endtask

    // Eight RTP packets to distinct endpoints queue behind a SIP message and
    // issue back to back until the count entries are full, so the seventh
    // entry is still live when the next packets issue. Those go to way 1 of
    // the set whose way 0 took one of the eight counts.
    task count_entries();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] filler_addr[$];
      bit [15:0] filler_port[$];
      bit [31:0] extra_addr[$];
      bit [15:0] extra_port[$];
      bit [7:0]  index;
      int        place;
      int        next;

      index = free_media_set();
      media_set_endpoints(index, 2, shadow_seed, addrs, ports);
      send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[0], ports[0], ADMIT_SIP, 28));
      send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[1], ports[1], ADMIT_SIP, 28));
      drain();
      for (int s = 0; s < 256; s++)
        for (int w = 0; w < 4; w++)
          if (w == 0 && model.media[s][w].valid && s != index && filler_addr.size() < 7) begin
            filler_addr.push_back(model.media[s][w].addr);
            filler_port.push_back(model.media[s][w].port);
          end
      if (filler_addr.size() < 7)
        fail($sformatf("count entries: %0d endpoints entered, 7 needed", filler_addr.size()));

      for (int round = 0; round < 20; round++) begin
        place = 3 + round % 5;
        next  = 0;
        for (int i = 0; i < 4; i++) begin
          media_set_endpoints(free_media_set(), 1, shadow_seed, extra_addr, extra_port);
          send(sip_packet("short_invite_sdp.sip", short_callid(), extra_addr[0], extra_port[0],
                          ADMIT_SIP, 28));
        end
        for (int k = 0; k < 8; k++) begin
          if (k == place) begin
            send(rtp_packet(addrs[0], ports[0], 64, ADMIT_RTP));
          end else begin
            send(rtp_packet(filler_addr[next % filler_addr.size()],
                            filler_port[next % filler_addr.size()], 64, ADMIT_RTP));
            next++;
          end
        end
        repeat (4 + round % 3)
          send(rtp_packet(addrs[1], ports[1], 64, ADMIT_RTP));
        if (round % 4 == 3)
          drain();
      end
      drain();
      compare_tables("after the full count entries");
    endtask

    // An INVITE and its CANCEL at spacings of up to seven cycles, so that
    // the removal is posted around the cycle in which the window row of the
    // insert is freed. An extra insert every eighth round moves each spacing
    // through every row. RTP to the endpoint after the CANCEL must miss. The
    // first RTP waits ten cycles, so that no lookup holds back the drain.
    task freed_row_removals();
      bit [31:0] addr;
      bit [15:0] port;
      string     callid;
      vfv_packet packet;

      $display("test freed_row_removals");
      for (int round = 0; round < 80; round++) begin
        callid = short_callid();
        new_endpoint(addr, port);
        send(sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 28));
        packet = sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28);
        packet.gap = round % 8;
        send(packet);
        packet = rtp_packet(addr, port, 64, UNKNOWN_MEDIA);
        packet.gap = 10;
        send(packet);
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
        if (round % 8 == 7) begin
          new_endpoint(addr, port);
          send(sip_packet("short_invite_sdp.sip", short_callid(), addr, port, ADMIT_SIP, 28));
        end
      end
      drain();
      compare_tables("after the removals at freed rows");
    endtask

    task test_ways();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] addr;
      bit [15:0] port;
      bit [7:0]  index;
      string     callid;
      int        set;

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      drain();

      // endpoint pools in distinct empty sets
      while (pool_index.size() < WAY_SETS) begin
        index = free_media_set();
        if (index inside {pool_index})
          continue;
        pool_index.push_back(index);
        media_set_endpoints(index, WAY_POOL, shadow_seed, addrs, ports);
        foreach (addrs[i]) begin
          pool_addr.push_back(addrs[i]);
          pool_port.push_back(ports[i]);
        end
      end

      // two to four offers a set, then every pool endpoint back to back
      for (int s = 0; s < WAY_SETS; s++)
        for (int i = 0; i < 2 + s % 3; i++) begin
          callid = short_callid();
          send(sip_packet("short_invite_sdp.sip", callid, pool_addr[s * WAY_POOL + i],
                          pool_port[s * WAY_POOL + i], ADMIT_SIP, 28));
          pool_call.push_back(callid);
        end
      foreach (pool_addr[i])
        send(rtp_packet(pool_addr[i], pool_port[i], 64,
                        (i % WAY_POOL < 2 + (i / WAY_POOL) % 3) ? ADMIT_RTP : UNKNOWN_MEDIA));
      drain();
      compare_tables("after the pool offers");
      way_one_flood();
      compare_tables("after the way 1 flood");
      way_reuse();
      compare_tables("after the way reuse");
      reset_rows();
      compare_tables("after the resets with live rows");
      rewrite_counts();
      removal_lanes();
      count_entries();
      freed_row_removals();

      // RTP flood over sets and ways, media changes at the minimum spacing
      for (int round = 0; round < 600; round++) begin
        set = random_range(0, WAY_SETS - 1);
        if (random_range(0, 5) == 0) begin
          media_message(set, addr, port);
          send(rtp_packet(addr, port, 64));
          repeat (random_range(0, 2))
            send(pool_rtp(set));
        end
        send(pool_rtp(random_range(0, WAY_SETS - 1)));
        send(pool_rtp(set));
      end

      // more than D media messages at once, then RTP to their sets
      for (int round = 0; round < 12; round++) begin
        for (int i = 0; i < WINDOW_DEPTH + 2; i++)
          media_message(random_range(0, WAY_SETS - 1), addr, port);
        for (int i = 0; i < 16; i++)
          send(pool_rtp(random_range(0, WAY_SETS - 1)));
      end
      drain();
      compare_tables("after the RTP flood");
      check_counters();
      check_irq();
    endtask

    // -------------------------------------------------------------------------
    // Test: SIP scanner
    // -------------------------------------------------------------------------

    function string repeat_text(string unit, int length);
      string text;
      text = "";
      while (text.len() < length)
        text = {text, unit};
      return text.substr(0, length - 1);
    endfunction

    function string long_callid(int length);
      return repeat_text($sformatf("%0d-%0d-abcdefghijklmnopqrstuvwxyz.", length,
                                   random_range(0, 9999)), length);
    endfunction

    // Header lines one character away from a Call-ID header, each 32 bytes long
    // with its line end, so that every name ends on the same lane.
    function string decoy_lines();
      string names[2] = '{"\015\012call-id:", "\015\012i:"};
      string lines;
      string name;
      byte   c;
      lines = "";
      foreach (names[n])
        for (int p = 0; p < names[n].len(); p++) begin
          name = names[n];
          for (int i = 2; i < name.len(); i++)
            if (random_range(0, 1) == 1 && name[i] >= "a" && name[i] <= "z")
              name[i] = name[i] - 8'd32;
          c = name[p];
          case (c)
            8'h0d, 8'h0a: name[p] = "x";
            ":":          name[p] = ";";
            "-":          name[p] = "_";
            "q", "Q":     name[p] = "k";
            default:      name[p] = "q";
          endcase
          lines = {lines, name, random_text(32 - name.len())};
        end
      return lines;
    endfunction

    // Null bytes: tkeep low, any data. The data are drawn from line ends,
    // colons, spaces and digits, so that a scanner that reads them goes wrong.
    int null_sent = 0;

    function void add_null(vfv_packet packet, int position, int count);
      bit [7:0] fill[$];
      bit [7:0] tricky[8] = '{8'h0d, 8'h0a, ":", " ", "2", ".", "i", 8'h00};
      for (int k = 0; k < count; k++)
        fill.push_back(random_range(0, 3) == 0 ? 8'(random32()) : tricky[random_range(0, 7)]);
      packet.insert_null(position, count, fill);
      null_sent += count;
    endfunction

    // payload position of the first match, before any null byte is added
    function int payload_find(vfv_packet packet, string pattern, int from = 0);
      bit match;
      for (int i = packet.offset() + from; i + pattern.len() <= packet.bytes.size(); i++) begin
        match = 1'b1;
        for (int k = 0; k < pattern.len(); k++)
          if (packet.bytes[i + k] != pattern[k])
            match = 1'b0;
        if (match)
          return i - packet.offset();
      end
      fail($sformatf("null_bytes: no %s in %s", pattern, packet.describe()));
      return 0;
    endfunction

    function void null_label(vfv_packet packet, string where);
      packet.label = $sformatf("null_bytes %s, %s", where, packet.label);
    endfunction

    // An INVITE with SDP and null bytes at one place, then RTP, CANCEL and RTP.
    // The place is a payload position, after the first match of pattern when
    // one is given, and at most the payload length.
    task null_call(string where, string pattern, int position, int count, int offset);
      vfv_packet packet;
      string     callid;
      bit [31:0] addr;
      bit [15:0] port;
      callid = short_callid();
      compact_endpoint(addr, port);
      packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, offset);
      if (pattern != "")
        position += payload_find(packet, pattern);
      if (position > packet.bytes.size() - offset)
        position = packet.bytes.size() - offset;
      add_null(packet, position, count);
      null_label(packet, $sformatf("%s (%0d at %0d)", where, count, position));
      send(packet);
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      packet = sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28);
      add_null(packet, packet.bytes.size() - 28 - 1, count);
      null_label(packet, "before the last LF");
      send(packet);
      send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
    endtask

    task null_bytes();
      vfv_packet packet;
      vfv_packet second;
      string     callid;
      string     other;
      bit [31:0] addr;
      bit [15:0] port;
      int        position;
      int        length;
      int        sent_before;

      $display("test null_bytes");
      sent_before    = null_sent;
      budget_checked = 1'b1;

      // one to four after the 23 of the address, offset 40, four beats
      for (int count = 1; count <= 4; count++) begin
        callid = short_callid();
        packet = sip_packet("invite_x_sdp.sip", callid, 32'he9b1_fed8, 16'd9139, ADMIT_SIP, 40);
        add_null(packet, payload_find(packet, "IP4 23") + 6, count);
        null_label(packet, "after 23 of the address");
        if (packet.beats() != 4)
          fail($sformatf("null_bytes: %s has %0d beats, not four", packet.describe(), packet.beats()));
        send(packet);
        send(rtp_packet(32'he9b1_fed8, 16'd9139, 64, ADMIT_RTP));
        send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(32'he9b1_fed8, 16'd9139, 64, UNKNOWN_MEDIA));
      end

      // after the fourth character of a Call-ID, then CANCELs without them
      for (int count = 1; count <= 4; count++) begin
        callid = new_callid("nul-");
        packet = sip_packet("invite.sip", callid, 0, 0, ADMIT_SIP, 42);
        add_null(packet, payload_find(packet, "Call-ID: ") + 9 + 4, count);
        null_label(packet, "after the fourth Call-ID character");
        send(packet);
        send(sip_packet("cancel.sip", callid.substr(0, 3), 0, 0, UNKNOWN_DIALOG));
        send(sip_packet("cancel.sip", callid, 0, 0, ADMIT_SIP));
      end

      // at every payload position of a short INVITE, at shifting lanes, and
      // after the last byte
      for (int p = 0; p <= 64; p++)
        null_call("sweep", "", p, 1 + p % 4, (p * 7) % 40);
      null_call("at the start", "", 0, 32, 5);

      // inside items, between CR and LF, and across a segment boundary
      null_call("inside i:", "i:", 1, 3, 28);
      null_call("between CR and LF", "\015\012", 1, 2, 28);
      null_call("between CR and LF", "\015\012m", 1, 4, 28);
      null_call("inside c=IN IP4", "IN IP4", 3, 2, 28);
      null_call("inside m=audio", "audio", 2, 2, 28);
      for (int lane = 28; lane < 32; lane++)
        null_call("across a segment boundary", "i:", 0, 5, lane - 18);
      for (int count = 1; count <= 8; count += 7)
        for (int p = 16; p < 24; p++)
          null_call("across a segment boundary", "", p, count, 32 - p + (p % 3) - 1);
      callid = new_callid("boundary-");
      packet = sip_packet("invite.sip", callid, 0, 0, ADMIT_SIP, 42);
      position = payload_find(packet, "Call-ID: ");
      add_null(packet, position + 9 + 12, 3);
      add_null(packet, position + 4, 2);
      add_null(packet, position, 6);
      null_label(packet, "in and around Call-ID: at several places");
      send(packet);
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));

      // The kept bytes fill two segments and null bytes in the port digits
      // push the end into a third, once with a last segment of null bytes
      // only. Another SIP message follows at once.
      for (int tail = 0; tail < 4; tail++) begin
        callid = short_callid();
        compact_endpoint(addr, port);
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 0);
        length = packet.bytes.size();
        packet = sip_packet("short_invite_sdp.sip", callid, addr, port, ADMIT_SIP, 64 - length);
        position = payload_find(packet, "m=audio ") + 8;
        case (tail)
          0: add_null(packet, position + 2, 2);
          1: add_null(packet, position + 1, 3);
          2: add_null(packet, position + 3, 5);
          default: begin
            add_null(packet, length, 3);
            add_null(packet, position + 2, 1);
          end
        endcase
        null_label(packet, $sformatf("spilling into a third segment (%0d)", tail));
        if (packet.beats() != 3)
          fail($sformatf("null_bytes: %s has %0d beats, not three", packet.describe(),
                         packet.beats()));
        packet.gap = 0;
        send(packet);
        other = short_callid();
        second = sip_packet("short_invite.sip", other, 0, 0, ADMIT_SIP, 28);
        second.gap = 0;
        null_label(second, "right after a spilled message");
        send(second);
        packet = rtp_packet(addr, port, 64, ADMIT_RTP);
        null_label(packet, "to the spilled message's endpoint");
        send(packet);
        send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_cancel.sip", other, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
      end
      drain();
      budget_checked = 1'b0;
      $display("null_bytes: %0d null bytes sent, every egress byte compared", null_sent - sent_before);
    endtask

    // A Call-ID line without CR LF ends with the payload. The Call-ID length
    // moves the end of the payload over every lane of the last segment, where
    // the lanes above it hold no byte.
    task callid_at_end();
      string callid;
      $display("test callid_at_end");
      for (int length = 33; length < 65; length++) begin
        callid = long_callid(length);
        while (!fresh_callid(callid))
          callid = long_callid(length);
        send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_cancel_open.sip", callid, 0, 0, ADMIT_SIP, 28));
      end
    endtask

    // Eight spaces inside a header line ahead of the Call-ID line, at every
    // lane. The Call-ID skip chain passes spaces only after a Call-ID name.
    task spaces_before_callid();
      string callid;
      $display("test spaces_before_callid");
      callid = new_callid("spaced-");
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      for (int offset = 0; offset < 32; offset++)
        send(sip_packet("cancel_spaced_subject.sip", callid, 0, 0, ADMIT_SIP, offset));
    endtask

    task test_scanner();
      string     callid;
      string     token;
      string     stem;
      int        pair;
      bit [31:0] addr;
      bit [15:0] port;
      vfv_packet packet;
      string     malformed[$] = '{"malformed_lowercase.sip", "malformed_digit.sip",
                                  "malformed_space.sip", "missing_callid.sip", "empty_callid.sip",
                                  "sdp_address_only.sip", "sdp_port_only.sip",
                                  "bad_address_octet.sip", "bad_address_parts.sip",
                                  "bad_address_extra.sip", "bad_address_digits.sip",
                                  "bad_address_empty_part.sip", "bad_address_name.sip",
                                  "bad_port_large.sip", "bad_port_digits.sip", "bad_port_none.sip"};
      string     templates[3] = '{"invite_sdp.sip", "invite_compact_sdp.sip", "invite_sdp.sip"};
      int        lengths[6] = '{100, 200, 254, 255, 256, 400};

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);

      // every alignment of the Call-ID, address and port lines
      for (int pad = 0; pad < 32; pad++)
        for (int t = 0; t < 3; t++) begin
          callid = (t == 2) ? new_callid(repeat_text("w", pad)) : new_callid("align-");
          new_endpoint(addr, port);
          send(sip_packet(templates[t], callid, addr, port, ADMIT_SIP, (pad * 37 + t * 11) % 128,
                          pad));
          send(rtp_packet(addr, port, 64, ADMIT_RTP));
          send(rtp_packet(addr, port ^ 16'h0002, 64, UNKNOWN_MEDIA));
          send(sip_packet("cancel.sip", callid, 0, 0, ADMIT_SIP, (pad * 13) % 128));
          send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
        end

      // decoy header names before the Call-ID, at every lane
      callid = new_callid("decoy-");
      send(sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28));
      for (int lane = 0; lane < 32; lane++)
        send(sip_packet("decoy_options.sip", callid, 0, 0, ADMIT_SIP, (lane * 36) % 128, lane,
                        decoy_lines()));
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));

      // long Call-IDs, hashed over their first 255 bytes
      foreach (lengths[i]) begin
        stem = long_callid(lengths[i]);
        while (!fresh_callid(stem))
          stem = long_callid(lengths[i]);
        new_endpoint(addr, port);
        send(sip_packet("short_invite_sdp.sip", stem, addr, port, ADMIT_SIP, 28));
        send(sip_packet("short_cancel.sip", stem.substr(0, lengths[i] - 2), 0, 0,
                        (lengths[i] >= 256) ? ADMIT_SIP : UNKNOWN_DIALOG, 28));
        send(sip_packet("short_cancel.sip", {stem, "z"}, 0, 0,
                        (lengths[i] >= 255) ? ADMIT_SIP : UNKNOWN_DIALOG, 28));
        send(sip_packet("short_cancel.sip", stem, 0, 0, ADMIT_SIP, 28));
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
      end
      token = $sformatf("L%09d", random_range(0, 999999999));
      new_endpoint(addr, port);
      send(sip_packet("invite_callid_300.sip", token, addr, port, ADMIT_SIP));
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      send(sip_packet("bye_callid_300.sip", token, 0, 0, OUT_OF_STATE));
      send(sip_packet("cancel_callid_254.sip", token, 0, 0, UNKNOWN_DIALOG));
      send(sip_packet("cancel_callid_256.sip", token, 0, 0, ADMIT_SIP));
      send(sip_packet("cancel_callid_255.sip", token, 0, 0, ADMIT_SIP));
      send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
      token = $sformatf("M%09d", random_range(0, 999999999));
      new_endpoint(addr, port);
      send(sip_packet("invite_callid_120.sip", token, addr, port, ADMIT_SIP, 0));
      send(sip_packet("bye_callid_120.sip", token, 0, 0, OUT_OF_STATE, 127));
      send(rtp_packet(addr, port, 64, ADMIT_RTP));

      // malformed messages change nothing
      foreach (malformed[i]) begin
        callid = new_callid("bad-");
        new_endpoint(addr, port);
        send(sip_packet(malformed[i], callid, addr, port, MALFORMED, random_range(0, 127)));
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
        send(sip_packet("short_cancel.sip", callid, 0, 0, UNKNOWN_DIALOG, 28));
      end
      callid = new_callid("bad-");
      send(sip_packet("invite.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("empty_callid.sip", callid, addr, port, MALFORMED));
      send(sip_packet("bad_port_large.sip", callid, addr, port, MALFORMED));
      send(sip_packet("ack.sip", callid, 0, 0, OUT_OF_STATE));
      packet = sip_packet("short_options.sip", "x", 0, 0, MALFORMED, 40);
      while (packet.bytes.size() > 40)
        void'(packet.bytes.pop_back());
      send(packet);

      // accepted forms: first lines, header case, tabs, TTL and port count, compact forms
      callid = new_callid("form-");
      new_endpoint(addr, port);
      send(sip_packet("sdp_first_lines.sip", callid, addr, port, ADMIT_SIP, 20));
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      send(rtp_packet(32'h0a09_0909, port, 64, UNKNOWN_MEDIA));
      send(rtp_packet(addr, 16'd9, 64, UNKNOWN_MEDIA));
      send(rtp_packet(addr, 16'd49170, 64, UNKNOWN_MEDIA));
      send(sip_packet("other_invitex.sip", callid, addr, port, ADMIT_SIP));
      send(sip_packet("other_status_letter.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("register.sip", callid, 0, 0, ADMIT_SIP));
      send(sip_packet("other_invitex.sip", new_callid("form-"), addr, port, UNKNOWN_DIALOG));
      send(sip_packet("other_status_letter.sip", new_callid("form-"), 0, 0, UNKNOWN_DIALOG));
      callid = new_callid("form-");
      new_endpoint(addr, port);
      send(sip_packet("sdp_ttl_count.sip", callid, addr, port, ADMIT_SIP, 63));
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
      send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
      callid = new_callid("form-");
      new_endpoint(addr, port);
      send(sip_packet("compact_upper.sip", callid, addr, port, ADMIT_SIP, 1));
      send(sip_packet("cancel.sip", callid, 0, 0, ADMIT_SIP, 99));
      callid = new_callid("trail-");
      new_endpoint(addr, port);
      send(sip_packet("short_invite_sdp.sip", {callid, " "}, addr, port, ADMIT_SIP, 28));
      send(sip_packet("short_cancel.sip", callid, 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_cancel.sip", {callid, "  "}, 0, 0, UNKNOWN_DIALOG, 28));
      send(sip_packet("short_cancel.sip", {callid, " "}, 0, 0, ADMIT_SIP, 28));
      new_endpoint(addr, port);
      send(sip_packet("short_invite_sdp.sip", new_callid("port-"), addr, 16'd0, ADMIT_SIP, 28));
      send(rtp_packet(addr, 16'd0, 64, ADMIT_RTP));
      send(sip_packet("short_invite_sdp.sip", new_callid("port-"), 32'hffff_ffff, 16'hffff, ADMIT_SIP, 28));
      send(rtp_packet(32'hffff_ffff, 16'hffff, 64, ADMIT_RTP));

      // two Call-IDs of one length and key are one dialog
      pair = callid_pair_of(model.seed);
      if (pair < 0) begin
        fail($sformatf("no Call-ID pair for seed %08h in callid_pairs.txt", model.seed));
      end else begin
        callid = pair_first[pair];
        stem   = pair_second[pair];
        if (!fresh_callid(callid))
          fail($sformatf("Call-ID pair of seed %08h meets a Call-ID already used", model.seed));
        new_endpoint(addr, port);
        send(sip_packet("invite_sdp.sip", callid, addr, port, ADMIT_SIP));
        send(rtp_packet(addr, port, 64, ADMIT_RTP));
        send(sip_packet("cancel.sip", stem, 0, 0, ADMIT_SIP));
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
        send(sip_packet("invite_sdp.sip", stem, addr, port, OUT_OF_STATE));
      end

      callid_at_end();
      spaces_before_callid();

      // runts of class SIP, and SIP that only just fills two segments
      for (int length = 1; length <= 32; length += 7) begin
        packet = sip_packet("short_options.sip", "r", 0, 0, RUNT, 0);
        while (packet.bytes.size() > length)
          void'(packet.bytes.pop_back());
        send(packet);
      end
      callid = short_callid();
      packet = sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 33 - 22 - callid.len());
      send(packet);
      send(sip_packet("short_cancel.sip", callid, 0, 0, ADMIT_SIP, 28));
      drain();

      null_bytes();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Test: sustained workload
    // -------------------------------------------------------------------------

    task test_workload();
      vfv_packet packet;
      string     callid;
      string     pending_setup[$];
      int        pending_step[$];
      bit [31:0] pending_offer_addr[$];
      bit [15:0] pending_offer_port[$];
      bit [31:0] pending_answer_addr[$];
      bit [15:0] pending_answer_port[$];
      bit [31:0] offer_addr;
      bit [15:0] offer_port;
      bit [31:0] addr;
      bit [15:0] port;
      int        call;
      int        choice;
      int        setup_step;
      longint    start;
      int        packets;

      packets = 1600;
      if ($value$plusargs("packets=%d", packets))
        ;
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      open_calls(24);
      drain();

      measuring   = 1'b1;
      budget_checked = 1'b1;
      offered     = 0;
      accepted    = 0;
      rtp_worst   = 0;
      sip_worst   = 0;
      rtp_measured = 0;
      sip_measured = 0;
      start       = cycle;
      // The first quarter is RTP alone, so that RTP verdicts are timed with no
      // SIP backlog ahead of them; after that every eighth packet is SIP.
      for (int i = 0; i < packets; i++) begin
        if (i % 8 == 7 && i >= packets / 4) begin
          choice = random_range(0, 99);
          call   = random_range(0, live_callid.size() - 1);
          if (pending_setup.size() > 0 && choice < 50) begin
            callid     = pending_setup.pop_front();
            setup_step = pending_step.pop_front();
            offer_addr = pending_offer_addr.pop_front();
            offer_port = pending_offer_port.pop_front();
            addr       = pending_answer_addr.pop_front();
            port       = pending_answer_port.pop_front();
            case (setup_step)
              0:       packet = sip_packet("invite_compact_sdp.sip", callid, offer_addr, offer_port,
                                           ADMIT_SIP, 42);
              1:       packet = sip_packet("ok_200_sdp.sip", callid, addr, port, ADMIT_SIP, 42);
              default: packet = sip_packet("ack.sip", callid, 0, 0, ADMIT_SIP, 42);
            endcase
            if (setup_step < 2) begin
              pending_setup.push_back(callid);
              pending_step.push_back(setup_step + 1);
              pending_offer_addr.push_back(offer_addr);
              pending_offer_port.push_back(offer_port);
              pending_answer_addr.push_back(addr);
              pending_answer_port.push_back(port);
            end else begin
              live_callid.push_back(callid);
              live_addr.push_back(offer_addr);
              live_port.push_back(offer_port);
              live_addr.push_back(addr);
              live_port.push_back(port);
            end
          end else if (choice < 65 && live_callid.size() > 12) begin
            // a call ends and another starts later
            packet = sip_packet("bye.sip", live_callid[call], 0, 0, ADMIT_SIP, 42);
            live_callid.delete(call);
            live_addr.delete(2 * call + 1);
            live_addr.delete(2 * call);
            live_port.delete(2 * call + 1);
            live_port.delete(2 * call);
            pending_setup.push_back(new_callid("load-"));
            pending_step.push_back(0);
            new_endpoint(addr, port);
            pending_offer_addr.push_back(addr);
            pending_offer_port.push_back(port);
            new_endpoint(addr, port);
            pending_answer_addr.push_back(addr);
            pending_answer_port.push_back(port);
          end else if (choice < 80) begin
            // a new answer of a live call
            new_endpoint(addr, port);
            packet = sip_packet("short_200_sdp.sip", live_callid[call], addr, port, ADMIT_SIP, 42);
            live_addr[2 * call + 1] = addr;
            live_port[2 * call + 1] = port;
          end else begin
            packet = sip_packet(random_range(0, 1) ? "options.sip" : "short_options.sip",
                                live_callid[call], 0, 0, ADMIT_SIP, 42);
          end
        end else if (random_range(0, 15) == 0) begin
          new_endpoint(addr, port);
          packet = rtp_packet(addr, port, 64, UNKNOWN_MEDIA);
        end else begin
          call   = random_range(0, live_addr.size() - 1);
          packet = rtp_packet(live_addr[call], live_port[call], 64, ADMIT_RTP);
        end
        // one segment every cycle, with no gap between packets
        packet.gap = 0;
        send(packet);
      end
      wait_sent(40000);
      measuring = 1'b0;
      drain();
      budget_checked = 1'b0;
      $display("FIGURE throughput_pct %0d", (offered == 0) ? 0 : (100 * accepted) / offered);
      $display("FIGURE rtp_verdict_cycles %0d", rtp_worst);
      $display("FIGURE sip_verdict_cycles %0d", sip_worst);
      $display("FIGURE cycles %0d", cycle - start);
      $display("workload: %0d segments offered, %0d accepted, %0d RTP and %0d SIP verdicts timed",
               offered, accepted, rtp_measured, sip_measured);
      if (accepted != offered)
        fail($sformatf("the ingress stalled %0d of %0d offered cycles under the workload",
                       offered - accepted, offered));
      if (rtp_measured < packets / 10 || sip_measured < packets / 32)
        fail("too few verdicts were timed for the workload figures");
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Test: Call-ID keys
    // -------------------------------------------------------------------------

    function bit [31:0] text_hash(string text, bit [31:0] seed);
      bit [7:0] bytes[$];
      string_bytes(text, bytes);
      return callid_hash(bytes, seed);
    endfunction

    // Reference keys against values computed apart from the bench, from the
    // hash as the interface states it
    function void callid_vectors();
      string     texts[9]  = '{"1000@pbx.example.net", "1210@pbx.example.net",
                               "1000@pbx.example.net", "1210@pbx.example.net",
                               "call-0007-000@gw1", "call-0026-000@gw1", "a", "a", ""};
      bit [31:0] seeds[9]  = '{32'h0000_0000, 32'h0000_0000, 32'h1234_5678, 32'h1234_5678,
                               32'hdead_beef, 32'hdead_beef, 32'h0000_0000, 32'h0000_00ff,
                               32'h9e37_79b9};
      bit [31:0] hashes[9] = '{32'hf808_22ac, 32'h3e05_bc3b, 32'hda1c_ad28, 32'hab1e_3750,
                               32'h40bf_a1bc, 32'h97d9_84bf, 32'h75cc_672d, 32'h811e_a89e,
                               32'h4897_d916};
      bit [31:0] value;
      texts[8] = repeat_text("Z", 300);
      foreach (texts[i]) begin
        value = text_hash(texts[i], seeds[i]);
        if (value != hashes[i])
          fail($sformatf("callid_keys_model: hash of %s at seed %08h is %08h, expected %08h",
                         texts[i].substr(0, (texts[i].len() > 24) ? 23 : texts[i].len() - 1),
                         seeds[i], value, hashes[i]));
      end
    endfunction

    // Counter-style Call-IDs at the reference level. Random 32-bit keys give
    // about 1.2 shared pairs in 100,000, so more than 5 fails.
    function void callid_keys_model(bit [31:0] seed);
      bit [31:0] key;
      int        seen[bit [31:0]];
      int        pairs;

      for (int i = 10000; i < 20000; i++) begin
        key = text_hash($sformatf("%0d@pbx.example.net", i), seed);
        seen[key] = 1;
      end
      if (seen.num() != 10000)
        fail($sformatf("callid_keys_model: 10000@ to 19999@pbx.example.net give %0d keys at seed %08h",
                       seen.num(), seed));
      $display("callid_keys_model: 10000@ to 19999@pbx.example.net give %0d keys at seed %08h",
               seen.num(), seed);

      seen.delete();
      pairs = 0;
      for (int i = 0; i < 100000; i++) begin
        key = text_hash($sformatf("%08d", i), seed);
        if (seen.exists(key)) begin
          pairs += seen[key];
          seen[key]++;
        end else begin
          seen[key] = 1;
        end
      end
      if (pairs > 5)
        fail($sformatf("callid_keys_model: 00000000 to 00099999 share %0d key pairs at seed %08h",
                       pairs, seed));
      $display("callid_keys_model: 00000000 to 00099999 give %0d keys, %0d shared pairs at seed %08h",
               seen.num(), pairs, seed);

      collision_pair(seed);
    endfunction

    // Every stored pair shares its key at its own seed and not at another: the
    // run's seed, or its own seed with byte 1 changed when the two are equal.
    function void collision_pair(bit [31:0] seed);
      bit [31:0] other;
      bit [31:0] keys[4];
      load_callid_pairs();
      foreach (pair_seed[i]) begin
        other   = (pair_seed[i] == seed) ? pair_seed[i] ^ 32'h0000_0100 : seed;
        keys[0] = text_hash(pair_first[i], pair_seed[i]);
        keys[1] = text_hash(pair_second[i], pair_seed[i]);
        keys[2] = text_hash(pair_first[i], other);
        keys[3] = text_hash(pair_second[i], other);
        $display("callid_keys_model: pair %0d of %0d bytes at seed %08h: %08h %08h, at seed %08h: %08h %08h",
                 i, pair_first[i].len(), pair_seed[i], keys[0], keys[1], other, keys[2], keys[3]);
        if (pair_first[i].len() != pair_second[i].len() || pair_first[i] == pair_second[i])
          fail($sformatf("callid_keys_model: pair %0d is not two Call-IDs of one length", i));
        if (keys[0] != keys[1])
          fail($sformatf("callid_keys_model: pair %0d does not collide at seed %08h", i, pair_seed[i]));
        if (keys[2] == keys[3])
          fail($sformatf("callid_keys_model: pair %0d collides at seed %08h too", i, other));
      end
    endfunction

    // Call-IDs that differ in neighbouring digits are separate calls. The
    // first of each pair is confirmed (the first two pairs) or established
    // with an offer and an answer, and the second must start its own dialog
    // and leave them.
    task callid_pairs();
      string     firsts[4]  = '{"1000@pbx.example.net", "call-0007-000@gw1",
                                  "2000@pbx.example.net", "call-0107-000@gw1"};
      string     seconds[4] = '{"1210@pbx.example.net", "call-0026-000@gw1",
                                  "2210@pbx.example.net", "call-0126-000@gw1"};
      bit [31:0] addrs[3];
      bit [15:0] ports[3];
      vfv_packet packet;
      string     name;

      name = $sformatf("callid_pairs seed %08h", model.seed);
      $display("test %s", name);
      foreach (firsts[p]) begin
        foreach (addrs[i])
          new_endpoint(addrs[i], ports[i]);
        packet = sip_packet("invite_sdp.sip", firsts[p], addrs[0], ports[0], ADMIT_SIP);
        packet.label = {name, " ", packet.label};
        send(packet);
        packet = sip_packet("short_200_sdp.sip", firsts[p], addrs[1], ports[1], ADMIT_SIP, 28);
        packet.label = {name, " ", packet.label};
        send(packet);
        if (p >= 2)
          send(sip_packet("short_ack.sip", firsts[p], 0, 0, ADMIT_SIP, 28));
        packet = sip_packet("invite_sdp.sip", seconds[p], addrs[2], ports[2], ADMIT_SIP);
        packet.label = {name, " ", packet.label};
        send(packet);
        for (int i = 0; i < 3; i++) begin
          packet = rtp_packet(addrs[i], ports[i], 64, ADMIT_RTP);
          packet.label = {name, " ", packet.label};
          send(packet);
        end
        send(sip_packet("short_bye.sip", firsts[p], 0, 0, ADMIT_SIP, 28));
        send(sip_packet("short_cancel.sip", seconds[p], 0, 0, ADMIT_SIP, 28));
        for (int i = 0; i < 3; i++)
          send(rtp_packet(addrs[i], ports[i], 64, UNKNOWN_MEDIA));
        drain();
      end
    endtask

    // INVITE and 200 OK of counter-style Call-IDs at the run's seed. Two that
    // share a key would meet the second INVITE in CONFIRMED. Call-IDs whose
    // set the reference shows with fewer than two free ways are left out.
    task callid_counter(int count);
      string     callid;
      string     name;
      bit [31:0] hash;
      int        planned[int];
      int        used;
      int        sent;
      int        skipped;
      vfv_packet packet;

      name = $sformatf("callid_counter seed %08h", model.seed);
      drain();
      sent    = 0;
      skipped = 0;
      for (int i = 10000; sent < count; i++) begin
        callid = $sformatf("%0d@pbx.example.net", i);
        hash   = text_hash(callid, model.seed);
        used   = planned.exists(hash[7:0]) ? planned[hash[7:0]] : 0;
        for (int w = 0; w < 4; w++)
          if (model.dialogs[hash[7:0]][w].valid)
            used++;
        if (used > 2) begin
          skipped++;
          continue;
        end
        planned[hash[7:0]] = planned.exists(hash[7:0]) ? planned[hash[7:0]] + 1 : 1;
        packet = sip_packet("short_invite.sip", callid, 0, 0, ADMIT_SIP, 28);
        packet.label = {name, " ", packet.label};
        send(packet);
        packet = sip_packet("short_200.sip", callid, 0, 0, ADMIT_SIP, 28);
        packet.label = {name, " ", packet.label};
        send(packet);
        sent++;
      end
      drain();
      $display("test %s: %0d Call-IDs from 10000@pbx.example.net, %0d left out for full sets",
               name, sent, skipped);
    endtask

    // -------------------------------------------------------------------------
    // Test: seed, AXI4-Lite reset and table clear
    // -------------------------------------------------------------------------

    // Starts a clear and polls STATUS until CLEARING reads zero, which is where
    // packets are handled normally again.
    task run_clear(bit second_write = 1'b0);
      vfv_axil_request request;
      longint          limit;
      bit              done;
      axil_write(REG_CONTROL, 32'h1);
      if (clears.size() == 0 || clears[clears.size() - 1].end_cycle != NEVER) begin
        fail("no clear was started by CONTROL.CLEAR");
        return;
      end
      if (second_write) begin
        step(120);
        axil_write(REG_CONTROL, 32'h1);
      end
      limit = cycle + 8000;
      done  = 1'b0;
      while (!done && cycle < limit) begin
        request = new(1'b0, REG_STATUS, 0);
        axil_access(request);
        if (request.address_cycle >= clears[clears.size() - 1].response_cycle + 8 &&
            !request.rdata[0]) begin
          if (request.address_cycle < clears[clears.size() - 1].data_cycle + SWEEP_CYCLES)
            fail("STATUS.CLEARING read zero before a sweep could have run");
          clears[clears.size() - 1].end_cycle = request.response_cycle;
          done = 1'b1;
        end
      end
      if (!done)
        fail("STATUS.CLEARING did not return to zero");
      shadow_irq[IRQ_CLEAR_DONE] = 1'b1;
    endtask

    function bit spread_under_zero(bit [31:0] addrs[$], bit [15:0] ports[$]);
      for (int i = 1; i < addrs.size(); i++)
        if (media_index(addrs[i], ports[i], 0) != media_index(addrs[0], ports[0], 0))
          return 1'b1;
      return 1'b0;
    endfunction

    task test_seed();
      bit [31:0] addrs[$];
      bit [15:0] ports[$];
      bit [31:0] value;
      bit [31:0] new_seed;
      bit [7:0]  index;
      string     callid;
      bit [31:0] addr;
      bit [15:0] port;

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      axil_write(REG_IRQ_ENABLE, 32'h1);
      open_calls(5);
      drain();

      // Call-ID keys at seed 0
      callid_vectors();
      callid_keys_model(model.seed);
      callid_pairs();

      // a seed write leaves live calls where they are
      random_traffic(120, 0, 1);
      step(60);
      axil_write(REG_HASH_SEED, 32'h1234_5678);
      callid = short_callid();
      new_endpoint(addr, port);
      establish(callid, addr, port, 0, 0);
      send(rtp_packet(addr, port, 64, ADMIT_RTP));
      live_callid.push_back(callid);
      live_addr.push_back(addr);
      live_port.push_back(port);
      live_addr.push_back(addr);
      live_port.push_back(port);
      for (int i = 0; i < live_addr.size(); i++)
        send(rtp_packet(live_addr[i], live_port[i], 64, ADMIT_RTP));
      drain();
      check_counters();

      // AXI4-Lite reset under RTP traffic: registers return to reset, the core goes on
      random_traffic(150, 0, 1);
      step(80);
      armed_read = new(1'b0, REG_BURST, 0);
      axil_reset();
      wait_armed();
      wait_sent();
      for (int i = 0; i < live_addr.size(); i++)
        send(rtp_packet(live_addr[i], live_port[i], 64, ADMIT_RTP));
      drain();
      check_counters();
      axil_expect(REG_BURST, 32'd16, "BURST after axil_rst_n");
      axil_expect(REG_TOKEN_PERIOD, 32'd1125, "TOKEN_PERIOD after axil_rst_n");
      axil_expect(REG_IDLE_LIMIT, 32'h3fff, "IDLE_LIMIT after axil_rst_n");
      axil_expect(REG_HASH_SEED, 32'h0, "HASH_SEED after axil_rst_n");
      axil_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after axil_rst_n");
      axil_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after axil_rst_n");
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      axil_write(REG_IRQ_ENABLE, 32'h1);
      send(sip_packet("short_bye.sip", live_callid[0], 0, 0, ADMIT_SIP, 28));
      send(rtp_packet(live_addr[0], live_port[0], 64, UNKNOWN_MEDIA));
      send(rtp_packet(live_addr[1], live_port[1], 64, UNKNOWN_MEDIA));
      live_callid.delete(0);
      live_addr.delete(1);
      live_addr.delete(0);
      live_port.delete(1);
      live_port.delete(0);
      drain();

      // a clear under mixed traffic loads the new seed
      new_seed = random32();
      axil_write(REG_HASH_SEED, new_seed);
      random_traffic(700, 12, 2);
      step(150);
      run_clear();
      wait_sent();
      drain();
      if (clearing_seen == 0)
        fail("no packet met the clear");
      forget_calls();
      check_counters();
      check_irq();

      // endpoints of one set under the new seed fill it, and would not under seed 0
      index = 8'(random32());
      media_set_endpoints(index, 5, new_seed, addrs, ports);
      while (!spread_under_zero(addrs, ports)) begin
        index = 8'(random32());
        media_set_endpoints(index, 5, new_seed, addrs, ports);
      end
      for (int i = 0; i < 5; i++)
        send(sip_packet("short_invite_sdp.sip", short_callid(), addrs[i], ports[i],
                        (i < 4) ? ADMIT_SIP : MEDIA_FULL, 28));
      for (int i = 0; i < 5; i++)
        send(rtp_packet(addrs[i], ports[i], 64, (i < 4) ? ADMIT_RTP : UNKNOWN_MEDIA));
      drain();

      // a second CLEAR while one runs has no effect
      clear_irq();
      run_clear(1'b1);
      drain();
      check_irq();
      clear_irq();
      step(900);
      axil_read(REG_IRQ_STATUS, value);
      if (value[IRQ_CLEAR_DONE])
        fail("a CLEAR written during a clear started a second one");
      for (int i = 0; i < 4; i++)
        send(rtp_packet(addrs[i], ports[i], 64, UNKNOWN_MEDIA));
      drain();

      // Call-ID keys at the new seed
      callid_keys_model(model.seed);
      callid_pairs();
      callid_counter(300);
      check_counters();
      check_irq();
    endtask

    // -------------------------------------------------------------------------
    // Test: resets
    // -------------------------------------------------------------------------

    task after_core_reset();
      finish_discard();
      forget_calls();
      drain();
      check_counters();
      clear_irq();
    endtask

    task test_resets();
      vfv_axil_request write;
      vfv_axil_request read;
      vfv_packet       packet;
      bit [31:0]       value;
      int              offset;

      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);

      // random start
      open_calls(random_range(2, 6));
      random_traffic(random_range(60, 160), 10, 2);
      step(random_range(100, 500));

      // rst_n alone in mid-traffic on both streams
      random_traffic(80, 10, 0);
      step(random_range(20, 120));
      armed_read  = new(1'b0, REG_ID, 0);
      armed_write = new(1'b1, REG_IRQ_ENABLE, 32'h5);
      core_reset(CORE_RESET_CYCLES);
      wait_armed();
      axil_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE written after rst_n");
      axil_expect(REG_BURST, 32'd4095, "BURST kept over rst_n");
      after_core_reset();

      // axil_rst_n alone in mid-traffic
      open_calls(3);
      random_traffic(120, 10, 1);
      step(random_range(20, 200));
      armed_read  = new(1'b0, REG_BURST, 0);
      armed_write = new(1'b1, REG_HASH_SEED, 32'h0);
      axil_reset(AXIL_RESET_CYCLES);
      wait_armed();
      for (int i = 0; i < live_addr.size(); i++)
        send(rtp_packet(live_addr[i], live_port[i], 64, ADMIT_RTP));
      drain();
      check_counters();
      axil_expect(REG_BURST, 32'd16, "BURST after axil_rst_n");
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);

      // both together, then longer than the minimum
      for (int round = 0; round < 2; round++) begin
        random_traffic(100, 10, 1);
        step(random_range(30, 150));
        while (!vif.axil_clk)
          step();
        armed_read      = new(1'b0, REG_TOKEN_PERIOD, 0);
        core_reset_left = CORE_RESET_CYCLES + 2 * round * random_range(1, 3);
        axil_reset_left = AXIL_RESET_CYCLES + round * random_range(1, 3);
        step(2 * axil_reset_left + 2);
        wait_armed();
        configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
        after_core_reset();
      end

      // rst_n in each cycle of a stream transfer, on the ingress and then the egress
      for (int k = 0; k < 14; k++) begin
        open_calls(2);
        drain();
        packet = other_packet(32 * 20 - random_range(0, 31));
        send(packet);
        random_traffic(30, 10, 0);
        while (packet.accepted_beats == 0)
          step();
        step(k);
        core_reset(CORE_RESET_CYCLES);
        if (k == 2) begin
          wait_core_ready();
          while (discard_count == 0)
            step();
          tx_pause = 1'b1;
          step(4);
          axil_read(REG_STATUS, value);
          if (discarding && !value[1])
            fail("STATUS.DISCARDING reads zero during the discard");
          tx_pause = 1'b0;
        end
        after_core_reset();
      end

      // axil_rst_n in each cycle of an AXI4-Lite transfer
      axil_random = 1'b1;
      for (int k = 0; k < 7; k++) begin
        random_traffic(40, 0, 1);
        write = new(1'b1, REG_IDLE_LIMIT, 32'(100 + k));
        read  = new(1'b0, REG_CNT_ADMIT, 0);
        write.data_delay = k % 3;
        write_queue.push_back(write);
        read_queue.push_back(read);
        step(k);
        armed_read = new(1'b0, REG_IDLE_LIMIT, 0);
        axil_reset(AXIL_RESET_CYCLES);
        wait_request(write, "axil_rst_n");
        wait_request(read, "axil_rst_n");
        wait_armed();
        axil_expect(REG_IDLE_LIMIT, 32'h3fff, "IDLE_LIMIT after axil_rst_n");
      end
      axil_random = 1'b0;
      configure(FROZEN_TICKS, 12'd4095, 14'h3fff);
      drain();
      check_counters();

      // rst_n in each cycle of an AXI4-Lite transfer and of a register crossing
      for (int k = 0; k < 10; k++) begin
        random_traffic(30, 5, 1);
        write = new(1'b1, REG_IRQ_ENABLE, 32'(k % 16));
        read  = new(1'b0, (k % 2 == 0) ? REG_CNT_RTP : REG_TICK, 0);
        read.address_delay = k % 2;
        write_queue.push_back(write);
        read_queue.push_back(read);
        step(k);
        core_reset(CORE_RESET_CYCLES);
        wait_request(write, "rst_n");
        wait_request(read, "rst_n");
        if (write.aborted || read.aborted)
          fail("rst_n ended an AXI4-Lite access");
        axil_expect(REG_IRQ_ENABLE, 32'(k % 16), "IRQ_ENABLE written across rst_n");
        after_core_reset();
      end
      axil_write(REG_IRQ_ENABLE, 32'h0);
      shadow_irq_enable = 4'h0;
      open_calls(2);
      random_traffic(60, 10, 1);
      drain();
      check_counters();
    endtask

    // -------------------------------------------------------------------------
    // Test: activity wrap
    // -------------------------------------------------------------------------

    // Not one of the design's bench runs. The tick cannot be preset, so the
    // wrap of the activity needs 2^20 cycles at TOKEN_PERIOD 1, longer than
    // all twelve sign-off runs together.
    localparam int WRAP_SETS = 5;

    bit [7:0]  wrap_index [WRAP_SETS];
    bit        wrap_taken [WRAP_SETS][4];
    bit [31:0] wrap_addr  [WRAP_SETS][4];
    bit [15:0] wrap_port  [WRAP_SETS][4];
    vfv_packet wrap_sent[$];
    string     wrap_notes[$];
    int        wrap_cases = 0;

    // Runs the tick at one a cycle into the given activity unit and stops it
    // there, so that every message sent next has exactly that unit as now.
    task wrap_unit(bit [13:0] unit);
      bit [19:0] target;
      drain();
      axil_write(REG_TOKEN_PERIOD, 32'd1);
      step(8);
      tick_sync();
      target = {unit, 6'd8};
      step(int'(20'(target - tick_estimate(cycle))));
      axil_write(REG_TOKEN_PERIOD, 32'(FROZEN_TICKS));
      step(8);
      tick_sync();
      if (tick_anchor_value[19:6] != unit)
        fail($sformatf("wrap: the tick stopped at %0d, outside activity unit %0d", tick_anchor_value,
                       unit));
      $display("wrap: tick stopped at %0d, activity unit %0d, cycle %0d", tick_anchor_value, unit, cycle);
    endtask

    task wrap_limit(bit [13:0] limit);
      drain();
      axil_write(REG_IDLE_LIMIT, 32'(limit));
      step(8);
    endtask

    // A new dialog with an SDP offer into one set. It takes the given way,
    // whose old offer is then dropped, or with way -1 gets DIALOG_FULL. The
    // drain first lets the reference show the ages that the INVITE meets.
    task wrap_invite(int set, int way);
      string     callids[$];
      bit [31:0] addr;
      bit [15:0] port;
      vfv_packet packet;
      string     ages;

      drain();
      ages = "";
      for (int w = 0; w < 4; w++)
        if (model.dialogs[wrap_index[set]][w].valid)
          ages = $sformatf("%s %0d", ages, 14'(tick_anchor_value[19:6] -
                                              model.dialogs[wrap_index[set]][w].activity));
        else
          ages = {ages, " free"};
      dialog_set_callids(wrap_index[set], 1, shadow_seed, 1, callids);
      new_endpoint(addr, port);
      packet = sip_packet("short_invite_sdp.sip", callids[0], addr, port,
                          (way < 0) ? DIALOG_FULL : ADMIT_SIP, 28);
      send(packet);
      wrap_sent.push_back(packet);
      wrap_notes.push_back($sformatf("set %0d, now %0d, IDLE_LIMIT %0d, ages of ways 0 to 3:%s",
                                     wrap_index[set], tick_anchor_value[19:6], shadow_idle, ages));
      if (way < 0) begin
        send(rtp_packet(addr, port, 64, UNKNOWN_MEDIA));
        return;
      end
      if (wrap_taken[set][way])
        send(rtp_packet(wrap_addr[set][way], wrap_port[set][way], 64, UNKNOWN_MEDIA));
      wrap_taken[set][way] = 1'b1;
      wrap_addr[set][way]  = addr;
      wrap_port[set][way]  = port;
      for (int w = 0; w < 4; w++)
        if (wrap_taken[set][w])
          send(rtp_packet(wrap_addr[set][w], wrap_port[set][w], 64, ADMIT_RTP));
    endtask

    task wrap_report();
      drain();
      foreach (wrap_sent[i]) begin
        $display("wrap case: %s: %s", wrap_notes[i], reason_name(wrap_sent[i].reason));
        if (!wrap_sent[i].decided || wrap_sent[i].limit_either)
          fail($sformatf("wrap: no exact verdict for the INVITE of %s", wrap_notes[i]));
        wrap_cases++;
      end
      wrap_sent.delete();
      wrap_notes.delete();
    endtask

    // Five dialog sets:
    //   0  filled at unit 10, INVITEs at units 8 and 9 after the wrap
    //   1  filled at unit 10, INVITEs at units 10 and 11 after the wrap
    //   2  ways 0 and 1 at unit 10, ways 2 and 3 at unit 12
    //   3  filled at unit 16,380, INVITEs at unit 5 after the wrap
    //   4  ways 0 and 1 at unit 16,380, ways 2 and 3 at unit 2 after the wrap
    task test_wrap();
      int index;
      int picked;

      watchdog = 64'd1_400_000;
      configure(24'd1, 12'd4095, 14'h3fff);
      picked = 0;
      while (picked < WRAP_SETS) begin
        index = free_dialog_set();
        for (int k = 0; k < picked; k++)
          if (wrap_index[k] == 8'(index))
            index = -1;
        if (index >= 0) begin
          wrap_index[picked] = 8'(index);
          picked++;
        end
      end

      // fill
      $display("section: fill");
      wrap_unit(14'd10);
      for (int w = 0; w < 4; w++) begin
        wrap_invite(0, w);
        wrap_invite(1, w);
      end
      wrap_invite(2, 0);
      wrap_invite(2, 1);
      wrap_report();
      wrap_unit(14'd12);
      wrap_invite(2, 2);
      wrap_invite(2, 3);
      wrap_report();
      wrap_unit(14'd16380);
      for (int w = 0; w < 4; w++)
        wrap_invite(3, w);
      wrap_invite(4, 0);
      wrap_invite(4, 1);
      wrap_report();

      // sets filled just before the wrap
      $display("section: just after the wrap");
      wrap_unit(14'd2);
      wrap_invite(4, 2);
      wrap_invite(4, 3);
      wrap_report();
      wrap_unit(14'd5);
      wrap_limit(14'd100);
      wrap_invite(3, -1);
      wrap_invite(4, -1);
      wrap_limit(14'd10);
      wrap_invite(3, -1);
      wrap_limit(14'd9);
      wrap_invite(3, 0);
      wrap_invite(3, 1);
      wrap_limit(14'd3);
      wrap_invite(4, 0);
      wrap_invite(4, 1);
      wrap_invite(4, 2);
      wrap_report();

      // ages of 2^14 units and more, by the modular rule
      $display("section: idle for 2^14 units");
      wrap_unit(14'd8);
      wrap_limit(14'h3fff);
      wrap_invite(0, -1);
      wrap_report();
      wrap_unit(14'd9);
      wrap_invite(0, 0);
      wrap_invite(0, 1);
      wrap_report();
      wrap_unit(14'd10);
      wrap_limit(14'd1);
      wrap_invite(1, -1);
      wrap_report();
      wrap_unit(14'd11);
      wrap_limit(14'd2);
      wrap_invite(1, -1);
      wrap_invite(2, 2);
      wrap_limit(14'd1);
      wrap_invite(1, 0);
      wrap_report();
      $display("wrap: %0d cases decided", wrap_cases);
    endtask

    function new(virtual vfv_tb_if vif);
      this.vif = vif;
    endfunction

  endclass

endpackage
