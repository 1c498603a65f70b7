`timescale 1ns / 1ps

module mfe_tb;

  import mfe_pkg::*;
  import mfe_model::*;
  import mfe_stimulus::*;

  class ingress_job;
    byte unsigned bytes[$];
    int station;
    int gap;
    bit wait_barrier;
    int first_item;
    int item_count;
    longint start_cycle;
    bit started;
    bit finished;
    int refusal;

    function new();
      refusal = -1;
      station = 0;
      gap = 0;
      wait_barrier = 1'b0;
      first_item = -1;
      item_count = 0;
      start_cycle = -1;
      started = 1'b0;
      finished = 1'b0;
    endfunction
  endclass

  class register_request;
    bit write;
    int address;
    logic [31:0] write_data;
    logic [31:0] read_data;
    bit done;
    longint start_cycle;
    longint end_cycle;
    bit timed;
  endclass

  // clock and reset
  real period_ns;
  logic clk;
  logic rst_n;
  longint cycle;

  // ports
  logic [3:0][63:0] s_tdata;
  logic [3:0][7:0] s_tkeep;
  logic [3:0][15:0] s_tuser;
  logic [3:0] s_tlast;
  logic [3:0] s_tvalid;
  wire [3:0] s_tready;
  wire [3:0][63:0] m_tdata;
  wire [3:0][7:0] m_tkeep;
  wire [3:0][15:0] m_tuser;
  wire [3:0] m_tlast;
  wire [3:0] m_tvalid;
  logic [3:0] m_tready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  mfe dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s0_axis_tdata (s_tdata[0]),
    .s0_axis_tkeep (s_tkeep[0]),
    .s0_axis_tuser (s_tuser[0]),
    .s0_axis_tlast (s_tlast[0]),
    .s0_axis_tvalid(s_tvalid[0]),
    .s0_axis_tready(s_tready[0]),
    .s1_axis_tdata (s_tdata[1]),
    .s1_axis_tkeep (s_tkeep[1]),
    .s1_axis_tuser (s_tuser[1]),
    .s1_axis_tlast (s_tlast[1]),
    .s1_axis_tvalid(s_tvalid[1]),
    .s1_axis_tready(s_tready[1]),
    .s2_axis_tdata (s_tdata[2]),
    .s2_axis_tkeep (s_tkeep[2]),
    .s2_axis_tuser (s_tuser[2]),
    .s2_axis_tlast (s_tlast[2]),
    .s2_axis_tvalid(s_tvalid[2]),
    .s2_axis_tready(s_tready[2]),
    .s3_axis_tdata (s_tdata[3]),
    .s3_axis_tkeep (s_tkeep[3]),
    .s3_axis_tuser (s_tuser[3]),
    .s3_axis_tlast (s_tlast[3]),
    .s3_axis_tvalid(s_tvalid[3]),
    .s3_axis_tready(s_tready[3]),
    .m0_axis_tdata (m_tdata[0]),
    .m0_axis_tkeep (m_tkeep[0]),
    .m0_axis_tuser (m_tuser[0]),
    .m0_axis_tlast (m_tlast[0]),
    .m0_axis_tvalid(m_tvalid[0]),
    .m0_axis_tready(m_tready[0]),
    .m1_axis_tdata (m_tdata[1]),
    .m1_axis_tkeep (m_tkeep[1]),
    .m1_axis_tuser (m_tuser[1]),
    .m1_axis_tlast (m_tlast[1]),
    .m1_axis_tvalid(m_tvalid[1]),
    .m1_axis_tready(m_tready[1]),
    .m2_axis_tdata (m_tdata[2]),
    .m2_axis_tkeep (m_tkeep[2]),
    .m2_axis_tuser (m_tuser[2]),
    .m2_axis_tlast (m_tlast[2]),
    .m2_axis_tvalid(m_tvalid[2]),
    .m2_axis_tready(m_tready[2]),
    .m3_axis_tdata (m_tdata[3]),
    .m3_axis_tkeep (m_tkeep[3]),
    .m3_axis_tuser (m_tuser[3]),
    .m3_axis_tlast (m_tlast[3]),
    .m3_axis_tvalid(m_tvalid[3]),
    .m3_axis_tready(m_tready[3]),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // reference model and checker
  mfe_reference model;
  mfe_checker scoreboard;

  string test_name;
  int seed;
  longint watchdog_cycles;
  bit monitors_on;

  // ingress drivers
  ingress_job jobs[PORTS][$];
  ingress_job current[PORTS];
  int beat[PORTS];
  int gap_count[PORTS];
  int idle_pct[PORTS];
  bit barrier_open;
  bit flush_ingress;
  longint words_accepted[PORTS];
  int mpdus_started[PORTS];
  localparam int STALL_BOUND = 15;
  int stall_run[PORTS];
  int stall_max[PORTS];
  int accept_next[PORTS];
  bit ready_strict;
  int ready_drops[PORTS];

  // egress monitors
  int ready_pct[PORTS];
  bit ready_hold[PORTS];
  byte_queue_t egress_data[PORTS];
  logic [15:0] egress_user[PORTS];
  bit egress_busy[PORTS];
  bit egress_held[PORTS];
  logic [88:0] egress_held_beat[PORTS];
  longint egress_first_beat[PORTS];
  longint egress_last_activity;
  int egress_frames[PORTS];
  int frame_access_category[PORTS][$];
  longint frame_first_cycle[PORTS][$];
  int host_frame_ports[$];
  int idle_cycles[PORTS];
  int frame_idle[PORTS][$];
  longint beat_cycles[PORTS][$];
  longint last_transfer[PORTS];

  // line rate window
  // an item counts as stored once its last ingress word was accepted more than STORED_LAG cycles before
  localparam int STORED_LAG = 18;
  longint measure_from;
  longint measure_to;
  longint window_offered[PORTS];
  longint window_accepted[PORTS];
  longint window_sent[PORTS];
  int window_lost[PORTS];
  int window_lost_between[PORTS];
  int gap_beats[PORTS][$];
  longint gap_cycles[PORTS][$];
  longint between_cycles[PORTS][$];
  longint between_previous[PORTS][$];
  // every lost cycle of the window: egress, cycle, inside a frame or between frames, and the item judged stored
  int lost_egress[$];
  longint lost_cycle_of[$];
  bit lost_inside[$];
  expected_item lost_item[$];

  // choice of the next frame
  // a frame start may not pass over an item of a higher queue that was stored more than CHOICE_BOUND cycles with
  // tready high before the last beat of the frame before
  // an item joins its queue when its completion report is taken, which under contention comes up to JOIN_LAG
  // cycles after its last ingress word, so the choice counts it as stored only from then
  localparam int CHOICE_BOUND = 22;
  localparam int JOIN_LAG = 51;
  longint ready_origin;
  longint ready_total[PORTS][$];
  longint frame_before_beat[PORTS];
  longint choice_start[PORTS][$];
  longint choice_before[PORTS][$];
  int choice_category[PORTS][$];
  int choices_judged[PORTS];
  longint choice_closest[PORTS];
  int choice_misses;

  // register port
  register_request register_queue[$];
  register_request register_current;
  int register_gap;
  int register_idle;
  int register_latency_max;
  bit table_reads_on;
  bit table_reads_busy;
  int table_reads_done[3];

  // reset observation
  localparam int RESET_LAG = 2;
  // outputs are registers behind two reset stages, so they fall at the third edge sampled low
  localparam int FALL_LAG = 3;
  localparam int TABLE_WALK = 256;
  localparam int READY_BOUND = 262;
  localparam int REGISTER_CYCLES_MAX = 12;
  int reset_low_cycles;
  bit reset_seen_high;
  int rise_edges;
  bit reset_seen;
  int first_ready_edge[PORTS];
  int first_ack_edge;
  bit block_ready;
  int initial_free;

  // topology
  int tag_counter;
  int next_sequence[256][8];

  function automatic void fail(input string text);
    scoreboard.fail(text);
  endfunction

  // clock
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // watchdog
  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("watchdog: test %s still running after %0d cycles", test_name, cycle);
      $display("BENCH FAIL");
      $error("watchdog expired");
      $finish;
    end
  end

  // ingress drivers
  function automatic void drive_beat(input int p);
    logic [63:0] data;
    logic [7:0] keep;
    int base;
    base = 8 * beat[p];
    data = '0;
    keep = '0;
    for (int k = 0; k < 8; k++) begin
      if (base + k < current[p].bytes.size()) begin
        data[8*k +: 8] = current[p].bytes[base + k];
        keep[k] = 1'b1;
      end
    end
    s_tdata[p] <= data;
    s_tkeep[p] <= keep;
    s_tlast[p] <= base + 8 >= current[p].bytes.size();
    s_tuser[p] <= {8'($urandom), 8'(current[p].station)};
    s_tvalid[p] <= 1'b1;
  endfunction

  always @(posedge clk) begin
    bit saved_refusal;
    byte_queue_t mpdu_bytes;
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n || flush_ingress) begin
        s_tvalid[p] <= 1'b0;
        current[p] = null;
        beat[p] = 0;
        stall_run[p] = 0;
      end else begin
        if (s_tvalid[p] && !s_tready[p] && block_ready) begin
          stall_run[p]++;
          if (stall_run[p] > stall_max[p]) stall_max[p] = stall_run[p];
          if (stall_run[p] == STALL_BOUND + 1) begin
            fail($sformatf("ingress %0d: tready low with tvalid high for more than %0d cycles in a row from cycle %0d, at beat %0d of an MPDU of %0d bytes",
                           p, STALL_BOUND, cycle - STALL_BOUND, beat[p], current[p].bytes.size()));
          end
        end else begin
          stall_run[p] = 0;
        end
        if (ready_strict && s_tvalid[p] && !s_tready[p]) begin
          ready_drops[p]++;
          if (ready_drops[p] <= 4) $display("ingress %0d: tready low with tvalid high in cycle %0d", p, cycle);
        end
        if (s_tvalid[p] && cycle >= measure_from && cycle < measure_to) begin
          window_offered[p]++;
          if (s_tready[p]) window_accepted[p]++;
        end
        if (s_tvalid[p] && s_tready[p]) begin
          words_accepted[p]++;
          if (beat[p] == 0) begin
            current[p].start_cycle = cycle;
            current[p].started = 1'b1;
            current[p].first_item = scoreboard.items.size();
            saved_refusal = model.allow_refusal;
            if (current[p].refusal >= 0) model.allow_refusal = current[p].refusal[0];
            mpdu_bytes = current[p].bytes;
            scoreboard.expect_mpdu(p, mpdu_bytes, current[p].station);
            model.allow_refusal = saved_refusal;
            current[p].item_count = scoreboard.items.size() - current[p].first_item;
            accept_next[p] = current[p].first_item;
            mpdus_started[p]++;
          end

          // items whose last word is in this beat
          while (accept_next[p] < current[p].first_item + current[p].item_count && accept_next[p] < scoreboard.items.size()) begin
            if (scoreboard.items[accept_next[p]].ingress_end > 8 * (beat[p] + 1)) break;
            scoreboard.items[accept_next[p]].last_accept = cycle;
            accept_next[p]++;
          end
          beat[p]++;
          if (8 * beat[p] >= current[p].bytes.size()) begin
            current[p].finished = 1'b1;
            current[p] = null;
            beat[p] = 0;
            gap_count[p] = 0;
          end
        end
        if (!(s_tvalid[p] && !s_tready[p])) begin
          if (current[p] == null && jobs[p].size() > 0) begin
            if (gap_count[p] >= jobs[p][0].gap && (!jobs[p][0].wait_barrier || barrier_open)) begin
              current[p] = jobs[p].pop_front();
              beat[p] = 0;
            end else begin
              gap_count[p]++;
            end
          end
          if (current[p] != null && (beat[p] == 0 || $urandom_range(99) >= idle_pct[p])) begin
            drive_beat(p);
          end else begin
            s_tvalid[p] <= 1'b0;
          end
        end
      end
    end
  end

  // egress monitors
  function automatic void collect_beat(input int e);
    logic [63:0] data;
    logic [7:0] keep;
    data = m_tdata[e];
    keep = m_tkeep[e];
    for (int k = 0; k < 8; k++) begin
      if (keep[k]) begin
        if ($isunknown(data[8*k +: 8])) fail($sformatf("egress %0d: unknown data byte", e));
        egress_data[e].push_back(data[8*k +: 8]);
      end
    end
  endfunction

  function automatic void count_lost(input int e, input longint lost_cycle, input expected_item item, input string where);
    window_lost[e]++;
    if (where == "between frames") window_lost_between[e]++;
    lost_egress.push_back(e);
    lost_cycle_of.push_back(lost_cycle);
    lost_inside.push_back(where != "between frames");
    lost_item.push_back(item);
    if (window_lost[e] <= 4) begin
      $display("egress %0d: cycle %0d lost %s, item %0d stored since cycle %0d", e, lost_cycle, where, item.id,
               item.last_accept + STORED_LAG + 1);
    end
  endfunction

  // item departures and idle cycles of a finished frame
  // an idle cycle inside a frame is lost when every item with bytes in the next beat was stored, and a beat of
  // header or padding alone counts for the item that follows
  function automatic void settle_frame(input int e);
    int last_beat;
    int first_byte;
    int next;
    bit stored;
    foreach (scoreboard.frame_items[i]) begin
      last_beat = (scoreboard.frame_item_ends[i] - 1) / 8;
      if (last_beat < beat_cycles[e].size()) scoreboard.frame_items[i].departure = beat_cycles[e][last_beat];
    end
    foreach (gap_cycles[e][g]) begin
      first_byte = 8 * gap_beats[e][g];
      next = -1;
      stored = 1'b1;
      foreach (scoreboard.frame_items[i]) begin
        if (scoreboard.frame_item_ends[i] <= first_byte) continue;
        if (next < 0) next = i;
        else if (scoreboard.frame_item_starts[i] >= first_byte + 8) break;
        if (scoreboard.frame_items[i].last_accept < 0 || gap_cycles[e][g] <= scoreboard.frame_items[i].last_accept + STORED_LAG) stored = 1'b0;
      end
      if (next >= 0 && stored) count_lost(e, gap_cycles[e][g], scoreboard.frame_items[next], "inside a frame");
      if (next >= 0 && stored && scoreboard.verbose > 0) begin
        $display("  frame of beats in cycles %0d to %0d, idle before beat %0d", beat_cycles[e][0],
                 beat_cycles[e][beat_cycles[e].size() - 1], gap_beats[e][g]);
        foreach (scoreboard.frame_items[i]) begin
          $display("  item %0d: bytes %0d to %0d, last word accepted in cycle %0d, sent in cycle %0d", scoreboard.frame_items[i].id,
                   scoreboard.frame_item_starts[i], scoreboard.frame_item_ends[i] - 1, scoreboard.frame_items[i].last_accept,
                   scoreboard.frame_items[i].departure);
        end
      end
    end
    beat_cycles[e].delete();
    gap_beats[e].delete();
    gap_cycles[e].delete();
  endfunction

  // cycles with tready high on an egress after cycle from, up to and including cycle to
  function automatic longint ready_cycles(input int e, input longint from, input longint to);
    return ready_total[e][to - ready_origin] - ready_total[e][from - ready_origin];
  endfunction

  // frame starts that passed over an item of a higher access category, judged when that item leaves
  // only frames between the item's storing and its own frame are looked at, so refused and cut-through items are
  // never judged
  function automatic void judge_choice(input int e, input longint start, input int category);
    expected_item item;
    longint stored_from;
    longint count;
    foreach (scoreboard.frame_items[i]) begin
      item = scoreboard.frame_items[i];
      if (item.truncated || item.destinations != 1 || item.last_accept < 0) continue;
      stored_from = item.last_accept + JOIN_LAG;
      for (int f = choice_start[e].size() - 1; f >= 0 && choice_before[e][f] > stored_from; f--) begin
        if (choice_category[e][f] >= category) continue;
        count = ready_cycles(e, stored_from, choice_before[e][f]);
        if (count > choice_closest[e]) choice_closest[e] = count;
        if (count <= CHOICE_BOUND) continue;
        choice_misses++;
        if (choice_misses <= 8) begin
          fail($sformatf("egress %0d: frame of access category %0d started in cycle %0d while item %0d of queue %0d, stored by cycle %0d, waited %0d cycles with tready high before the last beat of the frame before (cycle %0d)",
                         e, choice_category[e][f], choice_start[e][f], item.id, item.queue[0], stored_from, count,
                         choice_before[e][f]));
        end
        break;
      end
    end
    if (frame_before_beat[e] >= 0) choices_judged[e]++;
    choice_start[e].push_back(start);
    choice_before[e].push_back(frame_before_beat[e]);
    choice_category[e].push_back(category);
  endfunction

  // idle cycles between frames
  // such a cycle is lost when an item still to be sent was stored by the last beat before it, or had been stored
  // for more than STORED_LAG cycles
  function automatic void settle_between_frames();
    expected_item item;
    for (int e = 0; e < PORTS; e++) begin
      foreach (between_cycles[e][g]) begin
        foreach (scoreboard.items[i]) begin
          item = scoreboard.items[i];
          if (!item.received || item.queue[0] / 4 != e || item.last_accept < 0) continue;
          if (item.departure <= between_cycles[e][g] || item.last_accept + STORED_LAG >= between_cycles[e][g]) continue;
          if (between_previous[e][g] > item.last_accept + STORED_LAG) begin
            count_lost(e, between_cycles[e][g], item, "between frames");
            break;
          end
          if (between_cycles[e][g] > item.last_accept + 2 * STORED_LAG) begin
            count_lost(e, between_cycles[e][g], item, "between frames");
            break;
          end
        end
      end
      between_cycles[e].delete();
      between_previous[e].delete();
    end
  endfunction

  always @(posedge clk) begin
    byte_queue_t frame_bytes;
    for (int e = 0; e < PORTS; e++) begin
      if (!rst_n || !monitors_on) begin
        egress_data[e].delete();
        egress_busy[e] = 1'b0;
        egress_held[e] = 1'b0;
        beat_cycles[e].delete();
        gap_beats[e].delete();
        gap_cycles[e].delete();
        frame_before_beat[e] = -1;
      end else begin
        if ($isunknown(m_tvalid[e])) fail($sformatf("egress %0d: tvalid unknown", e));

        // idle cycles, judged once their items have left
        if (m_tready[e] && m_tvalid[e] !== 1'b1) begin
          idle_cycles[e]++;
          if (cycle >= measure_from && cycle < measure_to) begin
            if (egress_busy[e]) begin
              gap_beats[e].push_back(egress_data[e].size() / 8);
              gap_cycles[e].push_back(cycle);
            end else begin
              between_cycles[e].push_back(cycle);
              between_previous[e].push_back(last_transfer[e]);
            end
          end
        end

        if (egress_held[e] && (m_tvalid[e] !== 1'b1 || {m_tdata[e], m_tkeep[e], m_tuser[e], m_tlast[e]} !== egress_held_beat[e])) begin
          fail($sformatf("egress %0d: beat changed or withdrawn before it transferred", e));
        end
        if (m_tvalid[e] === 1'b1 && m_tready[e]) begin
          egress_last_activity = cycle;
          last_transfer[e] = cycle;
          beat_cycles[e].push_back(cycle);
          if (cycle >= measure_from && cycle < measure_to) window_sent[e]++;
          if ($isunknown({m_tkeep[e], m_tuser[e], m_tlast[e]})) fail($sformatf("egress %0d: unknown tkeep, tuser or tlast", e));
          if (!egress_busy[e]) begin
            egress_busy[e] = 1'b1;
            egress_user[e] = m_tuser[e];
            if (egress_first_beat[e] < 0) egress_first_beat[e] = cycle;
          end else if (m_tuser[e][14:0] !== egress_user[e][14:0]) begin
            fail($sformatf("egress %0d: tuser changed within a frame (%04x, then %04x)", e, egress_user[e], m_tuser[e]));
          end
          if (!m_tlast[e] && m_tkeep[e] !== 8'hff) fail($sformatf("egress %0d: tkeep %02x on a beat before the last", e, m_tkeep[e]));
          if (!m_tlast[e] && m_tuser[e][15]) fail($sformatf("egress %0d: abort bit before the last beat", e));
          if (m_tlast[e] && !(m_tkeep[e] inside {8'h01, 8'h03, 8'h07, 8'h0f, 8'h1f, 8'h3f, 8'h7f, 8'hff})) begin
            fail($sformatf("egress %0d: last tkeep %02x", e, m_tkeep[e]));
          end
          collect_beat(e);
          if (m_tlast[e]) begin
            frame_bytes = egress_data[e];
            scoreboard.check_frame(e, frame_bytes, {m_tuser[e][15], egress_user[e][14:0]}, m_tuser[e][15]);
            frame_access_category[e].push_back(scoreboard.last_access_category[e]);
            frame_first_cycle[e].push_back(beat_cycles[e][0]);
            if (e == HOST_PORT) host_frame_ports.push_back(egress_user[e][12:11]);
            judge_choice(e, beat_cycles[e][0], scoreboard.last_access_category[e]);
            frame_before_beat[e] = cycle;
            settle_frame(e);
            frame_idle[e].push_back(idle_cycles[e]);
            idle_cycles[e] = 0;
            egress_frames[e]++;
            egress_data[e].delete();
            egress_busy[e] = 1'b0;
          end
        end
        egress_held[e] = m_tvalid[e] === 1'b1 && !m_tready[e];
        egress_held_beat[e] = {m_tdata[e], m_tkeep[e], m_tuser[e], m_tlast[e]};
      end
      if (ready_total[e].size() == 0) ready_origin = cycle;
      ready_total[e].push_back((ready_total[e].size() > 0 ? ready_total[e][$] : 0) + m_tready[e]);
      m_tready[e] <= !ready_hold[e] && ($urandom_range(99) < ready_pct[e]);
    end
    // scan_out is defined only while shifting (interface, port table), so functional runs do not judge it
  end

  // reset behaviour
  always @(posedge clk) begin
    if (!rst_n) begin
      reset_low_cycles++;
      rise_edges = 0;
      reset_seen = 1'b1;
      block_ready = 1'b0;
      for (int p = 0; p < PORTS; p++) first_ready_edge[p] = -1;
      first_ack_edge = -1;
      if ((reset_seen_high ? reset_low_cycles > FALL_LAG : monitors_on) && (s_tready !== 4'h0 || m_tvalid !== 4'h0 || reg_ack !== 1'b0)) begin
        fail($sformatf("outputs not low in reset: tready %b, tvalid %b, reg_ack %b", s_tready, m_tvalid, reg_ack));
      end
    end else if (reset_seen) begin
      reset_seen_high = 1'b1;
      reset_low_cycles = 0;
      rise_edges++;
      if (rise_edges <= 3 && (s_tready !== 4'h0 || m_tvalid !== 4'h0 || reg_ack !== 1'b0)) begin
        fail($sformatf("outputs not low %0d cycles after reset: tready %b, tvalid %b, reg_ack %b", rise_edges - 1,
                       s_tready, m_tvalid, reg_ack));
      end
      if ($isunknown({s_tready, m_tvalid, reg_ack})) fail("unknown control output after reset");
      for (int p = 0; p < PORTS; p++) begin
        if (s_tready[p] === 1'b1 && first_ready_edge[p] < 0) begin
          first_ready_edge[p] = rise_edges - 1;
          if (rise_edges - 1 < RESET_LAG + TABLE_WALK) begin
            fail($sformatf("ingress %0d ready %0d cycles after reset, before the table walk ends", p, rise_edges - 1));
          end
          if (rise_edges - 1 > READY_BOUND) fail($sformatf("ingress %0d ready only %0d cycles after reset", p, rise_edges - 1));
        end
      end
      if (reg_ack === 1'b1 && first_ack_edge < 0) begin
        first_ack_edge = rise_edges - 1;
        if (rise_edges - 1 < RESET_LAG + TABLE_WALK) begin
          fail($sformatf("register port answered %0d cycles after reset, before the table walk ends", rise_edges - 1));
        end
      end
      if (first_ready_edge[0] >= 0 && first_ready_edge[1] >= 0 && first_ready_edge[2] >= 0 && first_ready_edge[3] >= 0) begin
        block_ready = 1'b1;
      end
    end
  end

  // register port
  always @(posedge clk) begin
    if (register_current != null && reg_req && reg_ack === 1'b1) begin
      register_current.read_data = reg_rdata;
      if (register_current.write) model.write_register(register_current.address, register_current.write_data);
      if (register_current.timed) begin
        if (cycle - register_current.start_cycle < 2 || cycle - register_current.start_cycle > REGISTER_CYCLES_MAX) begin
          fail($sformatf("register access to %03x took %0d cycles", register_current.address,
                         cycle - register_current.start_cycle));
        end
        if (cycle - register_current.start_cycle > register_latency_max) begin
          register_latency_max = cycle - register_current.start_cycle;
        end
      end
      register_current.done = 1'b1;
      register_current.end_cycle = cycle;
      register_current = null;
      reg_req <= 1'b0;
      register_idle = 0;
    end else if (reg_ack === 1'b1 && monitors_on && rst_n) begin
      fail("reg_ack without a request");
    end else if (register_current == null) begin
      register_idle++;
    end
    if (register_current == null && register_queue.size() > 0 && register_idle >= register_gap) begin
      register_current = register_queue.pop_front();
      register_current.start_cycle = cycle;
      register_current.timed = block_ready && rst_n;
      reg_req <= 1'b1;
      reg_we <= register_current.write;
      reg_addr <= 12'(register_current.address);
      reg_wdata <= register_current.write_data;
    end
  end

  function automatic register_request queue_request(input bit write, input int address, input logic [31:0] data);
    register_request request;
    request = new();
    request.write = write;
    request.address = address;
    request.write_data = data;
    request.done = 1'b0;
    register_queue.push_back(request);
    return request;
  endfunction

  task automatic register_access(input bit write, input int address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    register_request request;
    request = queue_request(write, address, data);
    while (!request.done) @(posedge clk);
    read_data = request.read_data;
  endtask

  task automatic reg_write(input int address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1'b1, address, data, ignored);
  endtask

  task automatic reg_read(input int address, output logic [31:0] data);
    register_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) fail($sformatf("%s (register %03x) reads %08x, expected %08x", what, address, data, expected));
  endtask

  task automatic reg_expect_model(input int address);
    reg_expect(address, model.read_register(address), "register");
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  // addresses
  function automatic logic [47:0] make_address(input byte unsigned b0, input byte unsigned b1, input byte unsigned b2,
                                               input byte unsigned b3, input byte unsigned b4, input int set);
    byte unsigned b5;
    b5 = 8'(set) ^ b0 ^ b1 ^ b2 ^ b3 ^ b4;
    return {b5, b4, b3, b2, b1, b0};
  endfunction

  function automatic logic [47:0] receiver_of(input int n);
    return {8'h5a, 8'(n), 8'h33, 8'h22, 8'h11, 8'h02};
  endfunction

  // mesh DA k of neighbor n, alone in its set
  function automatic logic [47:0] da_of(input int n, input int k);
    return make_address(8'h0a, 8'(k), 8'(n), 8'h4d, 8'h30, (n * 2 + k) * 3 + 1);
  endfunction

  function automatic logic [47:0] unknown_da(input int i);
    return make_address(8'h0e, 8'(i), 8'h77, 8'h01, 8'h02, (i * 5 + 2) % 256);
  endfunction

  function automatic logic [47:0] source_of(input int port, input int i);
    return {8'(i), 8'(port), 8'h44, 8'h33, 8'h22, 8'h06};
  endfunction

  localparam int LOCAL_NEIGHBOR = 13;
  localparam int INVALID_NEIGHBOR = 14;
  localparam int SPECIAL_SET = 200;

  function automatic int neighbor_port_of(input int n);
    if (n == 0) return 2;
    if (n <= 4) return 0;
    if (n <= 8) return 1;
    if (n <= 12) return 2;
    if (n == INVALID_NEIGHBOR) return 1;
    return 3;
  endfunction

  function automatic logic [47:0] both_ways_da();
    return make_address(8'h0b, 8'h01, 8'h02, 8'h03, 8'h04, SPECIAL_SET);
  endfunction

  function automatic logic [47:0] way1_da();
    return make_address(8'h0b, 8'h05, 8'h06, 8'h07, 8'h08, SPECIAL_SET + 1);
  endfunction

  function automatic logic [47:0] way0_other_da();
    return make_address(8'h0b, 8'h09, 8'h0a, 8'h0b, 8'h0c, SPECIAL_SET + 1);
  endfunction

  function automatic logic [47:0] invalid_path_da();
    return make_address(8'h0b, 8'h0d, 8'h0e, 8'h0f, 8'h10, SPECIAL_SET + 2);
  endfunction

  task automatic set_neighbor(input int n, input int port, input bit valid, input logic [47:0] receiver);
    reg_write(16'h200 + 2 * n, receiver[31:0]);
    reg_write(16'h201 + 2 * n, {valid, 13'h0, 2'(port), receiver[47:32]});
  endtask

  task automatic set_path(input int way, input logic [47:0] da, input int neighbor, input bit valid);
    int set;
    set = da[7:0] ^ da[15:8] ^ da[23:16] ^ da[31:24] ^ da[39:32] ^ da[47:40];
    reg_write(16'h400 + 512 * way + 2 * set, da[31:0]);
    reg_write(16'h401 + 512 * way + 2 * set, {valid, 9'h0, 6'(neighbor), da[47:32]});
  endtask

  task automatic program_topology();
    reg_write(16'h002, 32'h454d_4d02);
    reg_write(16'h003, 32'h0000_0100);
    for (int n = 0; n < 16; n++) begin
      set_neighbor(n, neighbor_port_of(n), n != INVALID_NEIGHBOR, receiver_of(n));
      set_path(0, da_of(n, 0), n, 1'b1);
      set_path(1, da_of(n, 1), n, 1'b1);
    end
    set_path(0, both_ways_da(), 2, 1'b1);
    set_path(1, both_ways_da(), 6, 1'b1);
    set_path(0, way0_other_da(), 3, 1'b1);
    set_path(1, way1_da(), 7, 1'b1);
    set_path(0, invalid_path_da(), 4, 1'b0);
  endtask

  // stimulus
  function automatic int new_tag();
    tag_counter++;
    return tag_counter;
  endfunction

  function automatic int take_sequence(input int station, input int tid);
    int value;
    value = next_sequence[station][tid];
    next_sequence[station][tid] = (value + 1) % 4096;
    return value;
  endfunction

  function automatic int random_station(input int port);
    if (port == 0) return $urandom_range(19, 0);
    if (port == 1) return $urandom_range(39, 20);
    if (port == 2) return $urandom_range(63, 40);
    return $urandom_range(255, 0);
  endfunction

  function automatic logic [47:0] random_da();
    int choice;
    choice = $urandom_range(99);
    if (choice < 70) return da_of($urandom_range(12, 0), $urandom_range(1, 0));
    if (choice < 80) return da_of(LOCAL_NEIGHBOR + 2 * $urandom_range(1, 0), $urandom_range(1, 0));
    if (choice < 84) return da_of(INVALID_NEIGHBOR, 0);
    if (choice < 88) return both_ways_da();
    if (choice < 91) return way1_da();
    if (choice < 93) return invalid_path_da();
    return unknown_da($urandom_range(255, 0));
  endfunction

  function automatic int random_length(input int largest);
    int choice;
    int length;
    choice = $urandom_range(99);
    if (choice < 35) length = $urandom_range(64, 6);
    else if (choice < 80) length = $urandom_range(300, 65);
    else if (choice < 95) length = $urandom_range(1500, 301);
    else length = $urandom_range(2304, 1501);
    if (length > largest) length = largest;
    return length;
  endfunction

  function automatic int random_ttl();
    int choice;
    choice = $urandom_range(99);
    if (choice < 3) return 0;
    if (choice < 6) return 1;
    if (choice < 10) return 2;
    return $urandom_range(255, 3);
  endfunction

  function automatic ingress_job new_job(input int station);
    ingress_job job;
    job = new();
    job.station = station;
    return job;
  endfunction

  // a mixed MPDU of every kind the fast path and the host path see
  function automatic ingress_job random_mpdu(input int port, input bit with_truncation, input int gap);
    ingress_job job;
    mac_header_t header;
    int choice;
    int station;
    int tid;
    int count;
    int length;
    int budget;
    int sequence_number;
    logic [15:0] length_bits;

    station = random_station(port);
    tid = $urandom_range(7, 0);
    job = new_job(station);
    job.gap = gap;
    choice = $urandom_range(99);
    sequence_number = (port == HOST_PORT) ? $urandom_range(4095, 0) : take_sequence(station, tid);
    header = qos_header(choice < 75, tid, sequence_number);
    header.ht_control = $urandom_range(99) < 15;
    header.retry = $urandom_range(99) < 10;
    if (port != HOST_PORT && choice >= 96 && next_sequence[station][tid] > 1) begin
      header.retry = 1'b1;
      header.sequence_number = (next_sequence[station][tid] + 4094) % 4096;
    end
    if (choice >= 90 && choice < 96) begin
      case ($urandom_range(6, 0))
        0: header.frame_control_0 = 8'h08;
        1: header.frame_control_1 = 8'h01;
        2: header.frame_control_1 = 8'h07;
        3: header.fragment = 1;
        4: header.mesh_control = 1'b0;
        5: header.tid = 8 + $urandom_range(7, 0);
        default: job.station = (port == HOST_PORT) ? station : 64 + $urandom_range(191, 0);
      endcase
    end
    header.mesh_da = random_da();
    header.mesh_sa = source_of(port, $urandom_range(255, 0));
    put_header(job.bytes, header);
    if (header.amsdu) begin
      count = $urandom_range(6, 1);
      budget = 3839;
      for (int i = 0; i < count && budget > 20; i++) begin
        length = random_length(budget - 14);
        if (i > 0 && $urandom_range(99) < 4) begin
          put_raw_subframe_header(job.bytes, random_da(), source_of(port, i), $urandom_range(1, 0) ? $urandom_range(1, 0) : 2305 + $urandom_range(99, 0));
          break;
        end
        put_subframe(job.bytes, random_da(), source_of(port, i), length, random_ttl(), $urandom_range(2, 0), new_tag(),
                     i + 1 < count);
        budget -= round_up4(14 + length);
      end
      if (with_truncation && $urandom_range(99) < 10) begin
        length = job.bytes.size() - $urandom_range(40, 1);
        while (job.bytes.size() > length && job.bytes.size() > 60) void'(job.bytes.pop_back());
      end else if ($urandom_range(99) < 5) begin
        repeat ($urandom_range(13, 1)) job.bytes.push_back(8'h5c);
      end
    end else begin
      length = $urandom_range(99) < 5 ? $urandom_range(2416, 1500) : $urandom_range(700, 6);
      put_msdu(job.bytes, length, random_ttl(), $urandom_range(2, 0), new_tag());
    end
    return job;
  endfunction

  function automatic ingress_job amsdu_job(input int station, input int tid, input int sequence_number,
                                           input logic [47:0] da, input int count, input int length);
    ingress_job job;
    mac_header_t header;
    job = new_job(station);
    header = qos_header(1'b1, tid, sequence_number);
    put_header(job.bytes, header);
    for (int i = 0; i < count; i++) begin
      put_subframe(job.bytes, da, source_of(station % 4, i), length, 32, 0, new_tag(), i + 1 < count);
    end
    return job;
  endfunction

  function automatic ingress_job msdu_job(input int station, input int tid, input int sequence_number,
                                          input logic [47:0] da, input int length);
    ingress_job job;
    mac_header_t header;
    job = new_job(station);
    header = qos_header(1'b0, tid, sequence_number);
    header.mesh_da = da;
    header.mesh_sa = source_of(station % 4, 99);
    put_header(job.bytes, header);
    put_msdu(job.bytes, length, 32, 0, new_tag());
    return job;
  endfunction

  function automatic void set_retry(ingress_job job);
    byte unsigned control;
    control = job.bytes[1];
    control[3] = 1'b1;
    job.bytes[1] = control;
  endfunction

  task automatic send(input int port, input ingress_job job);
    jobs[port].push_back(job);
  endtask

  task automatic send_and_wait(input int port, input ingress_job job);
    jobs[port].push_back(job);
    while (!job.finished) @(posedge clk);
  endtask

  function automatic bit ingress_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (jobs[p].size() > 0 || current[p] != null) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit egress_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (egress_busy[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int free_cells(input logic [31:0] status);
    return status[24:16];
  endfunction

  // wait until every expected item has left and the buffer is empty again
  task automatic drain(input int limit);
    longint deadline;
    logic [31:0] status;
    int shown;
    deadline = cycle + limit;
    forever begin
      wait_cycles(16);
      if (scoreboard.errors > 0 && deadline > cycle + 3000) deadline = cycle + 3000;
      if (ingress_idle() && egress_idle() && scoreboard.pending_count() == 0 && cycle - egress_last_activity > 200) begin
        reg_read(16'h001, status);
        if (free_cells(status) == initial_free) break;
      end
      if (cycle > deadline) begin
        reg_read(16'h001, status);
        fail($sformatf("drain: %0d items still expected, %0d free cells of %0d after %0d cycles", scoreboard.pending_count(),
                       free_cells(status), initial_free, limit));
        shown = 0;
        foreach (scoreboard.items[i]) begin
          if (!scoreboard.items[i].received && !scoreboard.items[i].truncated && !scoreboard.items[i].may_refuse && shown < 16) begin
            $display("  pending item %0d: port %0d kind %0d queue %0d neighbor %0d reason %0d bytes %0d", scoreboard.items[i].id,
                     scoreboard.items[i].ingress_port, scoreboard.items[i].kind, scoreboard.items[i].queue[0],
                     scoreboard.items[i].neighbor[0], scoreboard.items[i].reason[0], scoreboard.items[i].stored.size());
            shown++;
          end
        end
        for (int p = 0; p < PORTS; p++) begin
          reg_read(16'h030 + p, status);
          $display("  port %0d: REFUSED %0d, %0d jobs waiting, %s, egress %s, ready %0d%%%s", p, status, jobs[p].size(),
                   current[p] == null ? "ingress idle" : $sformatf("ingress at beat %0d of %0d", beat[p], (current[p].bytes.size() + 7) / 8),
                   egress_busy[p] ? $sformatf("inside a frame of %0d bytes so far", egress_data[p].size()) : "between frames",
                   ready_pct[p], ready_hold[p] ? ", held" : "");
        end
        $display("  last egress beat at cycle %0d, now %0d", egress_last_activity, cycle);
        finish_bench();
      end
    end
  endtask

  task automatic wait_quiet(input int cycles);
    while (!(ingress_idle() && egress_idle() && cycle - egress_last_activity > cycles)) @(posedge clk);
  endtask

  // counters against the model, then clear them
  task automatic check_counters(input bit refused_known);
    logic [31:0] value;
    int refused[PORTS];
    for (int p = 0; p < PORTS; p++) begin
      reg_read(16'h030 + p, value);
      refused[p] = value;
      reg_expect(16'h034 + p, 16'(model.duplicates[p]), $sformatf("DUPLICATES[%0d]", p));
      reg_expect(16'h038 + p, 16'(model.truncated[p]), $sformatf("TRUNCATED[%0d]", p));
      reg_expect(16'h03c + p, 16'(model.malformed[p]), $sformatf("MALFORMED[%0d]", p));
    end
    scoreboard.final_check(refused, refused_known);
  endtask

  // a write clears a counter whatever its data
  task automatic clear_counters();
    for (int a = 16'h030; a <= 16'h03f; a++) reg_write(a, 32'h0001_0001 << (a % 16));
    for (int a = 16'h030; a <= 16'h03f; a++) reg_expect(a, 0, "counter after a write");
    for (int p = 0; p < PORTS; p++) begin
      model.duplicates[p] = 0;
      model.truncated[p] = 0;
      model.malformed[p] = 0;
    end
  endtask

  task automatic apply_reset(input int cycles);
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(cycles);
    scoreboard.clear();
    model.reset();
    for (int p = 0; p < PORTS; p++) jobs[p].delete();
    for (int n = 0; n < 256; n++) begin
      for (int t = 0; t < 8; t++) next_sequence[n][t] = 0;
    end
    rst_n <= 1'b1;
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    longint deadline;
    deadline = cycle + 1000;
    while (!block_ready) begin
      @(posedge clk);
      if (cycle > deadline) begin
        fail("block never became ready after reset");
        finish_bench();
      end
    end
    reg_read(16'h001, status);
    if (status[0] !== 1'b1) fail($sformatf("STATUS.READY is 0 after the ports became ready (%08x)", status));
    if (!(free_cells(status) inside {252, 256})) fail($sformatf("STATUS free cells %0d after reset", free_cells(status)));
    initial_free = free_cells(status);
  endtask

  task automatic finish_bench();
    $display("ingress tready low with tvalid high: longest run %0d, %0d, %0d and %0d cycles on ports 0 to 3", stall_max[0],
             stall_max[1], stall_max[2], stall_max[3]);
    for (int e = 0; e < PORTS; e++) begin
      $display("frame choice, egress %0d: %0d frame starts judged, at most %0d cycles with tready high from the storing of a passed-over item to the last beat of the frame before",
               e, choices_judged[e], choice_closest[e]);
    end
    if (choice_misses > 8) fail($sformatf("%0d frame starts in all passed over an item stored more than %0d cycles with tready high before the last beat of the frame before",
                                          choice_misses, CHOICE_BOUND));
    if (scoreboard.errors == 0) begin
      $display("test %s: %0d frames, %0d items checked, %0d overtakes", test_name,
               egress_frames[0] + egress_frames[1] + egress_frames[2] + egress_frames[3],
               scoreboard.items_received[0] + scoreboard.items_received[1] + scoreboard.items_received[2] + scoreboard.items_received[3],
               scoreboard.overtakes);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("test %s: %0d errors", test_name, scoreboard.errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
      $finish;
    end
    forever @(posedge clk);
  endtask

  task automatic end_test(input bit refused_known);
    drain(20000);
    check_counters(refused_known);
    clear_counters();
    finish_bench();
  endtask

  task automatic set_ready_all(input int pct);
    for (int e = 0; e < PORTS; e++) begin
      ready_pct[e] = pct;
      ready_hold[e] = 1'b0;
    end
  endtask

  task automatic start_block();
    apply_reset(16);
    wait_ready();
    program_topology();
  endtask

  // tests

  // fewest items, and fewest TIDs among them, that an egress held stored and unsent in a cycle of the window
  function automatic void backlog_low(input int e, output int fewest_items, output int fewest_tids);
    int change[8][];
    int held[8];
    int span;
    longint from;
    longint to;
    int items;
    int tids;
    expected_item item;
    span = measure_to - measure_from;
    foreach (change[t]) begin
      change[t] = new[span + 1];
      held[t] = 0;
    end
    foreach (scoreboard.items[i]) begin
      item = scoreboard.items[i];
      if (!item.received || item.queue[0] / 4 != e || item.last_accept < 0 || item.departure < 0) continue;
      from = item.last_accept + STORED_LAG + 1;
      to = item.departure;
      if (from < measure_from) from = measure_from;
      if (to > measure_to) to = measure_to;
      if (from >= to) continue;
      change[item.tid][from - measure_from]++;
      change[item.tid][to - measure_from]--;
    end
    fewest_items = -1;
    fewest_tids = -1;
    for (int c = 0; c < span; c++) begin
      items = 0;
      tids = 0;
      for (int t = 0; t < 8; t++) begin
        held[t] += change[t][c];
        items += held[t];
        if (held[t] > 0) tids++;
      end
      if (fewest_items < 0 || items < fewest_items) fewest_items = items;
      if (fewest_tids < 0 || tids < fewest_tids) fewest_tids = tids;
    end
  endfunction

  task automatic test_workload();
    localparam int WINDOW = 5000;
    localparam int BACKLOG_CYCLES = 400;
    localparam int BACKLOG_TIDS = 2;
    int destination[PORTS];
    int mpdus_queued[PORTS];
    longint start;
    longint release_cycle;
    longint traffic_end;
    longint traffic_cycles;
    real lowest;
    real rate;
    ingress_job job;
    mac_header_t header;
    int station;
    int tid;
    logic [47:0] da;
    bit mixed;
    int fewest_items;
    int fewest_tids;

    watchdog_cycles = 40000;
    set_ready_all(100);
    start_block();
    destination[0] = 5;
    destination[1] = 9;
    destination[2] = 1;
    destination[3] = LOCAL_NEIGHBOR;

    // the backlog sits in whichever queues the TIDs pick, so no queue limit may refuse it
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);

    // every egress held at first, so that it stays backlogged through the window
    for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b1;
    for (int p = 0; p < PORTS; p++) mpdus_queued[p] = 0;
    start = -1;
    release_cycle = -1;
    traffic_end = -1;
    forever begin
      for (int p = 0; p < PORTS; p++) begin
        if (jobs[p].size() < 2 && (traffic_end < 0 || cycle < traffic_end)) begin
          station = 20 * p + 3;
          // the TID steps through all eight, so that the backlog of every egress holds two TIDs or more
          tid = (3 * mpdus_queued[p] + p) % 8;
          mpdus_queued[p]++;
          da = da_of(destination[p] + $urandom_range(1, 0) * (p == HOST_PORT ? 2 : 1), $urandom_range(1, 0));
          job = new_job(station);
          header = qos_header(1'b1, tid, take_sequence(station, tid));
          put_header(job.bytes, header);
          mixed = $urandom_range(1, 0);
          for (int i = 0; i < 24; i++) begin
            put_subframe(job.bytes, da, source_of(p, i), mixed && i % 2 == 1 ? 54 : 50, 20, i % 3, new_tag(), i < 23);
          end
          send(p, job);
        end
      end
      @(posedge clk);
      if (start < 0 && mpdus_started[0] + mpdus_started[1] + mpdus_started[2] + mpdus_started[3] > 0) begin
        start = cycle;
        ready_strict = 1'b1;
        release_cycle = start + BACKLOG_CYCLES;
        measure_from = start + 1000;
        measure_to = measure_from + WINDOW;
        traffic_end = measure_to;
      end
      if (release_cycle >= 0 && cycle == release_cycle) begin
        for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b0;
      end
      if (start >= 0 && cycle >= traffic_end) break;
    end
    while (!ingress_idle()) @(posedge clk);
    ready_strict = 1'b0;
    traffic_cycles = cycle - start;
    drain(20000);
    settle_between_frames();

    // window rates and figure
    lowest = 100.0;
    for (int p = 0; p < PORTS; p++) begin
      if (window_offered[p] != WINDOW) fail($sformatf("bench: ingress %0d offered words in %0d of %0d cycles", p, window_offered[p], WINDOW));
      rate = 100.0 * real'(window_accepted[p]) / real'(window_offered[p]);
      $display("ingress %0d: %0d of %0d words accepted, %0.3f%%, tready low with tvalid high in %0d of %0d cycles of traffic",
               p, window_accepted[p], window_offered[p], rate, ready_drops[p], traffic_cycles);
      if (rate < lowest) lowest = rate;
      if (ready_drops[p] > 0) fail($sformatf("ingress %0d: tready low with tvalid high in %0d cycles at line rate", p, ready_drops[p]));
    end
    for (int e = 0; e < PORTS; e++) begin
      backlog_low(e, fewest_items, fewest_tids);
      if (window_sent[e] == 0) fail($sformatf("bench: egress %0d sent nothing in the window", e));
      rate = 100.0 * real'(window_sent[e]) / real'(window_sent[e] + window_lost[e]);
      $display("egress %0d: %0d words sent, %0d cycles lost (%0d inside frames, %0d between frames), %0.3f%%, at least %0d stored items of %0d TIDs in every cycle",
               e, window_sent[e], window_lost[e], window_lost[e] - window_lost_between[e], window_lost_between[e], rate,
               fewest_items, fewest_tids);
      if (rate < lowest) lowest = rate;
      if (fewest_tids < BACKLOG_TIDS) begin
        fail($sformatf("bench: egress %0d held stored items of only %0d TIDs in some cycle of the window", e, fewest_tids));
      end
    end
    $display("FIGURE line_rate_pct %0.3f", lowest);
    check_counters(1'b0);
    clear_counters();

    // ingress tready at line rate from an empty block, after the figure so that its window stays as it was
    ingress_ready_rounds(48, 1'b0);
    ingress_ready_rounds(8, 1'b1);
    finish_bench();
  endtask

  // rounds of eight back-to-back A-MSDUs a port, each round started on all four ports at once on an empty block
  // subframes of Length 54, or in mixed rounds Length 54 or 50 to 200 at even odds
  task automatic ingress_ready_rounds(input int rounds, input bit mixed);
    int next_hops[PORTS][$];
    ingress_job job;
    mac_header_t header;
    int station;
    int tid;
    int count;
    int length;
    logic [47:0] da;
    longint first_words[PORTS];
    int drops_before[PORTS];
    longint round_start;
    longint offered;
    string mix;

    if (mixed) mix = "mixed";
    else mix = "68-byte";

    // next hops of egress 2, local delivery, egress 1 and egress 0
    next_hops[0] = '{0, 9, 10, 11, 12};
    next_hops[1] = '{LOCAL_NEIGHBOR, LOCAL_NEIGHBOR + 2};
    next_hops[2] = '{5, 6, 7, 8};
    next_hops[3] = '{1, 2, 3, 4};
    watchdog_cycles = cycle + 4000 * rounds + 20000;
    for (int p = 0; p < PORTS; p++) begin
      ready_drops[p] = 0;
      first_words[p] = words_accepted[p];
    end
    ready_strict = 1'b1;
    for (int round = 0; round < rounds; round++) begin
      // reseed for each round, so that the traffic of a round depends on the seed alone and not on the timing before it
      void'($urandom(1000 * seed + 500 * mixed + round + 1));
      barrier_open = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        station = 20 * p + 3;
        for (int m = 0; m < 8; m++) begin
          tid = $urandom_range(7, 0);
          da = da_of(next_hops[p][$urandom_range(next_hops[p].size() - 1, 0)], $urandom_range(1, 0));
          job = new_job(station);
          header = qos_header(1'b1, tid, take_sequence(station, tid));
          put_header(job.bytes, header);
          count = $urandom_range(30, 10);
          for (int i = 0; i < count; i++) begin
            length = mixed && $urandom_range(1, 0) == 1 ? $urandom_range(200, 50) : 54;
            put_subframe(job.bytes, da, source_of(p, i), length, 20, i % 3, new_tag(), i + 1 < count);
          end
          job.wait_barrier = m == 0;
          send(p, job);
        end
        drops_before[p] = ready_drops[p];
      end
      @(posedge clk);
      round_start = cycle;
      barrier_open = 1'b1;
      while (!ingress_idle()) @(posedge clk);
      barrier_open = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        if (ready_drops[p] > drops_before[p]) begin
          fail($sformatf("ingress %0d: tready low with tvalid high in %0d cycles of round %0d of %s subframes (cycles %0d to %0d)",
                         p, ready_drops[p] - drops_before[p], round, mix, round_start, cycle));
        end
      end
      drain(10000);
    end
    ready_strict = 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      offered = words_accepted[p] - first_words[p] + ready_drops[p];
      $display("ingress %0d: %0d rounds of %s subframes, tready low with tvalid high in %0d of %0d offered cycles", p, rounds,
               mix, ready_drops[p], offered);
    end
    check_counters(1'b0);
    clear_counters();
  endtask

  // cell words of a job's items, by which its write stream's bank pointer advances
  function automatic int stored_words(ingress_job job);
    int words;
    words = 0;
    for (int i = job.first_item; i < job.first_item + job.item_count; i++) begin
      words += (scoreboard.items[i].stored.size() + 7) / 8;
    end
    return words;
  endfunction

  // first ingress word to first egress word, on an idle block
  task automatic first_word_latency(input int port, input int egress, input ingress_job job, output int latency);
    drain(4000);
    wait_cycles(20);
    egress_first_beat[egress] = -1;
    send_and_wait(port, job);
    while (egress_first_beat[egress] < 0 && cycle - job.start_cycle < 2000) @(posedge clk);
    latency = egress_first_beat[egress] - job.start_cycle;
    if (egress_first_beat[egress] < 0) fail($sformatf("no frame on egress %0d", egress));
  endtask

  task automatic test_latency();
    int destination[PORTS];
    int words[PORTS];
    int worst;
    int latency;
    int station;
    int bank;
    ingress_job job;
    mac_header_t header;
    string form;
    bit over_window;
    int egress;

    watchdog_cycles = 60000;
    set_ready_all(100);
    start_block();
    destination[0] = 1;
    destination[1] = 5;
    destination[2] = 9;
    destination[3] = LOCAL_NEIGHBOR;
    words = '{default: 0};
    worst = 0;
    for (int variant = 0; variant < 3; variant++) begin
      over_window = variant == 2 && fast_path_bytes(1'b1, 1'b1) > HEADER_WINDOW_BYTES;
      for (int p = 0; p < PORTS; p++) begin
        for (int e = 0; e < PORTS; e++) begin
          if (over_window && e > 0) continue;
          egress = over_window ? HOST_PORT : e;
          station = 20 * p + e;
          if (variant == 1) begin
            job = msdu_job(station, 0, take_sequence(station, 0), da_of(destination[e], 0), 300);
            form = "MSDU";
          end else begin
            job = new_job(station);
            header = qos_header(1'b1, 6, take_sequence(station, 6));
            header.ht_control = variant == 2;
            put_header(job.bytes, header);
            put_subframe(job.bytes, da_of(destination[e], 1), source_of(p, e), 1200, 9, 2, new_tag(), 1'b1);
            put_subframe(job.bytes, da_of(destination[e], 0), source_of(p, e), 100, 9, 0, new_tag(), 1'b0);
            form = variant == 2 ? "A-MSDU with HT Control" : "A-MSDU";
          end
          first_word_latency(p, egress, job, latency);
          words[p] += stored_words(job);
          if (over_window) $display("latency %s ingress %0d, whole MPDU to the host: %0d cycles", form, p, latency);
          else $display("latency %s ingress %0d to egress %0d: %0d cycles", form, p, e, latency);
          if (egress_first_beat[egress] >= 0 && variant < 2 && latency > worst) worst = latency;
        end
      end
    end

    // a 122-byte subframe is stored as 17 words, so each item starts one bank
    // further on. The items go to the host egress, because a radio egress sends
    // its MAC header first and hides a late grant of word 0 of up to 4 cycles.
    for (int p = 0; p < PORTS; p++) begin
      station = 20 * p + HOST_PORT;
      for (int k = 0; k < BANKS; k++) begin
        bank = words[p] % BANKS;
        job = amsdu_job(station, 5, take_sequence(station, 5), da_of(LOCAL_NEIGHBOR, k % 2), 1, 122);
        first_word_latency(p, HOST_PORT, job, latency);
        words[p] += stored_words(job);
        $display("latency A-MSDU ingress %0d to egress %0d from bank %0d: %0d cycles", p, HOST_PORT, bank, latency);
        if (egress_first_beat[HOST_PORT] >= 0 && latency > worst) worst = latency;
      end
    end
    drain(4000);
    $display("FIGURE cut_through_cycles %0d", worst);
    if (worst > 18) fail($sformatf("cut-through latency %0d cycles exceeds 18", worst));
    end_test(1'b0);
  endtask

  task automatic check_reset_values();
    logic [31:0] value;
    reg_expect(16'h000, 32'h4d46_4501, "ID");
    for (int a = 16'h002; a <= 16'h005; a++) reg_expect_model(a);
    for (int q = 0; q < QUEUES; q++) begin
      reg_expect(16'h010 + q, (q >= 8 && q <= 11) ? 8 : 4, $sformatf("QUEUE_RESERVE[%0d]", q));
      reg_expect(16'h020 + q, 96, $sformatf("QUEUE_LIMIT[%0d]", q));
    end
    for (int a = 16'h030; a <= 16'h03f; a++) reg_expect(a, 0, "counter");
    for (int n = 0; n < 64; n += 9) begin
      reg_expect(16'h200 + 2 * n, 0, "NEIGHBOR_LOW");
      reg_expect(16'h201 + 2 * n, 0, "NEIGHBOR_HIGH");
    end
    for (int n = 0; n < 16; n++) begin
      reg_expect(16'h201 + 2 * n, 0, "NEIGHBOR_HIGH");
      for (int k = 0; k < 2; k++) begin
        int set;
        logic [47:0] da;
        da = da_of(n, k);
        set = da[7:0] ^ da[15:8] ^ da[23:16] ^ da[31:24] ^ da[39:32] ^ da[47:40];
        reg_expect(16'h400 + 512 * k + 2 * set, 0, "PATH_LOW");
        reg_expect(16'h401 + 512 * k + 2 * set, 0, "PATH_HIGH");
      end
    end
    for (int i = 0; i < 24; i++) begin
      reg_expect(16'h800 + 37 * i, 0, "RECEIVED");
      reg_expect(16'ha00 + 37 * i, 0, "SEND");
    end
    reg_expect(16'h800 + 8 * 42 + 3, 0, "RECEIVED");
  endtask

  task automatic test_reset();
    logic [31:0] value;
    ingress_job job;
    register_request request;
    register_request batch[$];
    int count;

    watchdog_cycles = 40000;
    set_ready_all(80);

    // first reset, with a register read and a beat on every port offered from the rise
    @(posedge clk);
    rst_n <= 1'b0;
    wait_cycles(16);
    scoreboard.clear();
    model.reset();
    request = new();
    request.write = 1'b0;
    request.address = 16'h000;
    request.done = 1'b0;
    register_gap = 0;
    register_queue.push_back(request);
    for (int p = 0; p < PORTS; p++) begin
      send(p, msdu_job(20 * p, 5, 7, da_of(p + 1, 0), 60 + p));
    end
    rst_n <= 1'b1;
    while (!request.done) @(posedge clk);
    if (request.read_data !== 32'h4d46_4501) fail($sformatf("first access after reset read ID %08x", request.read_data));
    if (first_ack_edge > READY_BOUND + REGISTER_CYCLES_MAX - 1) fail($sformatf("register request pending from the rise answered only %0d cycles after reset", first_ack_edge));
    for (int p = 0; p < PORTS; p++) begin
      if (first_ready_edge[p] != first_ack_edge) begin
        $display("ingress %0d ready after %0d cycles, register port after %0d", p, first_ready_edge[p], first_ack_edge);
      end
    end
    $display("table walk: ingress ready %0d cycles after reset", first_ready_edge[0]);
    wait_ready();
    for (int p = 0; p < PORTS; p++) begin
      if (words_accepted[p] == 0 || mpdus_started[p] != 1) fail($sformatf("ingress %0d: beat offered at the rise not taken", p));
    end

    // reset values, undefined addresses, read-only registers
    check_reset_values();
    for (int i = 0; i < 8; i++) begin
      int address;
      address = (i == 0) ? 16'h006 : (i == 1) ? 16'h00f : (i == 2) ? 16'h040 : (i == 3) ? 16'h1ff
              : (i == 4) ? 16'h280 : (i == 5) ? 16'h3ff : (i == 6) ? 16'hc00 : 16'hfff;
      reg_write(address, 32'hffff_ffff);
      reg_expect(address, 0, "undefined address");
    end
    reg_write(16'h000, 32'h1234_5678);
    reg_expect(16'h000, 32'h4d46_4501, "ID after a write");
    reg_write(16'h001, 32'hffff_ffff);
    reg_read(16'h001, value);
    if (value[15:1] != 0 || value[31:25] != 0 || !value[0]) fail($sformatf("STATUS reads %08x", value));
    check_reset_values();

    // every configuration register holds exactly its bits
    register_gap = 1;
    reg_write(16'h002, 32'hdead_beef);
    reg_write(16'h003, 32'hffff_1234);
    reg_write(16'h004, 32'hffff_f5a5);
    reg_write(16'h005, 32'hffff_fe77);
    for (int q = 0; q < QUEUES; q++) begin
      reg_write(16'h010 + q, 32'hffff_ff00 | (q * 7 + 1));
      reg_write(16'h020 + q, 32'hffff_fe00 | (q * 29 + 3));
    end
    for (int a = 16'h002; a <= 16'h005; a++) reg_expect_model(a);
    for (int q = 0; q < QUEUES; q++) begin
      reg_expect_model(16'h010 + q);
      reg_expect_model(16'h020 + q);
    end

    // table writes: staging, whole entries, sequence_number entries merged into their word
    reg_write(16'h200 + 2 * 17, 32'h1122_3344);
    reg_expect(16'h200 + 2 * 17, 0, "NEIGHBOR_LOW before its HIGH write");
    reg_write(16'h201 + 2 * 17, 32'hffff_ffff);
    reg_expect_model(16'h200 + 2 * 17);
    reg_expect_model(16'h201 + 2 * 17);
    reg_write(16'h400 + 512 + 2 * 99, 32'haabb_ccdd);
    reg_write(16'h401 + 512 + 2 * 99, 32'hffff_ffff);
    reg_expect_model(16'h400 + 512 + 2 * 99);
    reg_expect_model(16'h401 + 512 + 2 * 99);
    reg_expect(16'h400 + 2 * 99, 0, "PATH_LOW of the other way");
    reg_write(16'h800 + 8 * 33 + 4, 32'hffff_ffff);
    reg_write(16'h800 + 8 * 33 + 5, 32'h0000_0abc);
    reg_write(16'ha00 + 8 * 33 + 4, 32'hffff_f123);
    reg_write(16'ha00 + 8 * 33 + 5, 32'h0000_0456);
    for (int t = 3; t < 7; t++) begin
      reg_expect_model(16'h800 + 8 * 33 + t);
      reg_expect_model(16'ha00 + 8 * 33 + t);
    end
    reg_write(16'h800 + 8 * 33 + 4, 32'h0000_8001);
    reg_expect_model(16'h800 + 8 * 33 + 4);
    reg_expect_model(16'h800 + 8 * 33 + 5);

    // back-to-back requests: reg_req stays high and each acknowledge ends one request
    register_gap = 0;
    batch.delete();
    for (int i = 0; i < 6; i++) begin
      batch.push_back(queue_request(1'b1, 16'h010 + i, i + 40));
      batch.push_back(queue_request(1'b0, 16'h010 + i, 0));
      batch.push_back(queue_request(1'b0, 16'ha00 + 8 * 33 + 4 + i % 2, 0));
    end
    while (!batch[batch.size() - 1].done) @(posedge clk);
    for (int i = 1; i < batch.size(); i++) begin
      if (batch[i].start_cycle != batch[i - 1].end_cycle) begin
        fail($sformatf("back-to-back request %0d started %0d cycles after the previous acknowledge", i,
                       batch[i].start_cycle - batch[i - 1].end_cycle));
      end
    end
    for (int i = 0; i < 6; i++) begin
      if (batch[3 * i + 1].read_data !== i + 40) fail($sformatf("back-to-back read of QUEUE_RESERVE[%0d] gave %08x", i, batch[3 * i + 1].read_data));
      if (batch[3 * i + 2].read_data !== model.read_register(16'ha00 + 8 * 33 + 4 + i % 2)) begin
        fail($sformatf("back-to-back read of SEND[33][%0d] gave %08x", 4 + i % 2, batch[3 * i + 2].read_data));
      end
    end
    register_gap = 1;

    // traffic works
    program_topology();
    reg_write(16'h004, 3839);
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) begin
      reg_write(16'h010 + q, (q >= 8 && q <= 11) ? 8 : 4);
      reg_write(16'h020 + q, 96);
    end
    for (int i = 0; i < 12; i++) send(i % 4, random_mpdu(i % 4, 1'b0, 5));
    send(2, amsdu_job(45, 2, 100, da_of(6, 0), 3, 90));
    drain(20000);
    check_counters(1'b1);

    // second reset with the block idle: tables and registers return to their reset values
    apply_reset(8);
    wait_ready();
    check_reset_values();
    reg_expect(16'h800 + 8 * 45 + 2, 0, "RECEIVED after reset");

    // a departed neighbor's path no longer forwards, and the old sequence_number is not a duplicate
    job = amsdu_job(45, 2, 100, da_of(6, 0), 3, 90);
    set_retry(job);
    send(2, job);
    drain(4000);
    if (scoreboard.items_received[3] != 3) fail($sformatf("%0d items reached the host after reset, expected 3", scoreboard.items_received[3]));
    program_topology();
    for (int i = 0; i < 12; i++) send(i % 4, random_mpdu(i % 4, 1'b0, 3));
    end_test(1'b1);
  endtask

  task automatic random_traffic(input int cycles, input bit with_truncation, input int mpdu_gap);
    longint stop;
    stop = cycle + cycles;
    while (cycle < stop) begin
      for (int p = 0; p < PORTS; p++) begin
        if (jobs[p].size() < 2) send(p, random_mpdu(p, with_truncation, $urandom_range(99) < 70 ? 0 : $urandom_range(mpdu_gap, 0)));
      end
      @(posedge clk);
    end
  endtask

  task automatic randomize_ready();
    for (int e = 0; e < PORTS; e++) begin
      ready_pct[e] = $urandom_range(99) < 30 ? 100 : $urandom_range(95, 30);
      ready_hold[e] = 1'b0;
    end
  endtask

  task automatic test_reset_traffic();
    register_request request;
    bit mid_frame;

    watchdog_cycles = 40000;
    set_ready_all(90);
    start_block();
    model.allow_refusal = 1'b1;
    scoreboard.allow_overtake = 1'b1;
    for (int round = 0; round < 2; round++) begin
      randomize_ready();
      for (int p = 0; p < PORTS; p++) idle_pct[p] = $urandom_range(10, 0);
      random_traffic(1200 + 300 * round, 1'b0, 20);
      mid_frame = 1'b0;
      for (int i = 0; i < 500 && !mid_frame; i++) begin
        @(posedge clk);
        mid_frame = egress_busy[0] || egress_busy[1] || egress_busy[2] || egress_busy[3];
        for (int p = 0; p < PORTS; p++) begin
          if (jobs[p].size() < 2) send(p, random_mpdu(p, 1'b0, 0));
        end
      end
      if (!mid_frame) fail("no egress frame under way when the reset came");
      $display("reset %0d at cycle %0d: egress busy %b%b%b%b", round, cycle, egress_busy[3], egress_busy[2], egress_busy[1],
               egress_busy[0]);

      // reset; a request and a beat on every port wait for the first ready cycle
      @(posedge clk);
      rst_n <= 1'b0;
      wait_cycles(6 + round);
      scoreboard.clear();
      model.reset();
      model.allow_refusal = 1'b1;
      for (int p = 0; p < PORTS; p++) begin
        jobs[p].delete();
        words_accepted[p] = 0;
        mpdus_started[p] = 0;
      end
      request = new();
      request.write = 1'b1;
      request.address = 16'h002;
      request.write_data = 32'h0102_0304;
      request.done = 1'b0;
      register_queue.push_back(request);
      for (int p = 0; p < PORTS; p++) send(p, random_mpdu(p, 1'b0, 0));
      rst_n <= 1'b1;
      while (!block_ready) @(posedge clk);
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) begin
        if (mpdus_started[p] != 1) fail($sformatf("ingress %0d: beat offered in the first ready cycle not taken", p));
      end
      while (!request.done) @(posedge clk);
      if (first_ack_edge != first_ready_edge[0]) $display("register port ready %0d cycles after reset, ingress %0d", first_ack_edge, first_ready_edge[0]);
      wait_ready();
      reg_expect(16'h002, 32'h0102_0304, "OWN_ADDRESS_LOW written in the first ready cycle");
      drain(20000);
      check_counters(1'b1);
      scoreboard.clear();
      program_topology();
    end
    randomize_ready();
    random_traffic(1500, 1'b0, 10);
    end_test(1'b1);
  endtask

  function automatic ingress_job frame_job(input int station, input mac_header_t header, input int length,
                                          input int ttl, input int extension);
    ingress_job job;
    job = new_job(station);
    put_header(job.bytes, header);
    if (header.amsdu) put_subframe(job.bytes, header.mesh_da, header.mesh_sa, length, ttl, extension, new_tag(), 1'b0);
    else put_msdu(job.bytes, length, ttl, extension, new_tag());
    return job;
  endfunction

  task automatic send_frame(input int port, input int station, input mac_header_t header, input int length,
                            input int ttl, input int extension);
    send(port, frame_job(station, header, length, ttl, extension));
  endtask

  function automatic int fast_path_bytes(input bit amsdu, input bit ht_control);
    return (ht_control ? 36 : 32) + (amsdu ? 16 : 2);
  endfunction

  task automatic test_parser();
    mac_header_t header;
    ingress_job job;
    int station;
    logic [31:0] value;
    ingress_job form_jobs[$];
    int form_bytes[$];
    expected_item item;
    int over;
    bit whole;
    int subject;
    ingress_job deferred[PORTS][$];

    watchdog_cycles = 60000;
    set_ready_all(70);
    start_block();
    scoreboard.allow_overtake = 1'b0;

    // items without a Length reserve 19 cells while stored, and the storing of one frame may overlap the admission
    // of the next, so only the 252-cell ceiling is left to refuse an item in this run
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);

    // every header form and address extension mode, A-MSDU and single MSDU, all TTL cases
    for (int p = 0; p < PORTS; p++) begin
      for (int form = 0; form < 4; form++) begin
        for (int extension = 0; extension < 3; extension++) begin
          station = 20 * p + extension;
          header = qos_header(form < 2, 4 * (form % 2) + extension, 0);
          header.sequence_number = take_sequence(station, header.tid);
          header.ht_control = form % 2 == 1;
          header.mesh_da = da_of(1 + 4 * extension, form % 2);
          header.mesh_sa = source_of(p, form);
          job = frame_job(station, header, 40 + 17 * extension + form, 2 + extension, extension);
          if (fast_path_bytes(header.amsdu, header.ht_control) > HEADER_WINDOW_BYTES) deferred[p].push_back(job);
          else send(p, job);
          form_jobs.push_back(job);
          form_bytes.push_back(fast_path_bytes(header.amsdu, header.ht_control));
        end
      end
      for (int version = 1; version < 4; version++) begin
        header = qos_header(1'b1, 3, take_sequence(20 * p + 6, 3));
        header.frame_control_0 = 8'h88 | version;
        header.mesh_da = da_of(9, version % 2);
        send_frame(p, 20 * p + 6, header, 60 + version, 7, 0);
      end
      for (int ttl = 0; ttl < 4; ttl++) begin
        header = qos_header(1'b1, 1, take_sequence(20 * p + 5, 1));
        header.mesh_da = da_of(2, 0);
        send_frame(p, 20 * p + 5, header, 100, ttl == 3 ? 255 : ttl, 0);
        header = qos_header(1'b0, 1, take_sequence(20 * p + 5, 1));
        header.mesh_da = da_of(6, 0);
        header.mesh_sa = source_of(p, 3);
        send_frame(p, 20 * p + 5, header, 100, ttl == 3 ? 255 : ttl, 1);
      end
    end
    drain(20000);

    // frames that leave the fast path, with the header forms over the window
    for (int p = 0; p < PORTS; p++) begin
      foreach (deferred[p][i]) send(p, deferred[p][i]);
      for (int fault = 0; fault < 9; fault++) begin
        station = 20 * p + 7;
        header = qos_header(fault % 2 == 0, 3, take_sequence(station, 3));
        header.mesh_da = da_of(9, 0);
        case (fault)
          0: header.frame_control_0 = 8'h08;
          1: header.frame_control_0 = 8'h84;
          2: header.frame_control_1 = 8'h01;
          3: header.frame_control_1 = 8'h02;
          4: header.frame_control_1 = 8'h07;
          5: header.fragment = 3;
          6: header.mesh_control = 1'b0;
          7: header.tid = 9 + p;
          default: station = 64 + 40 * p;
        endcase
        send_frame(p, station, header, 80 + fault, 9, 0);
      end

      // frames of 32 bytes or less go whole; longer ones are parsed however short they are
      station = 20 * p + 8;
      for (int length = 20; length <= 34; length++) begin
        if (!(length inside {20, 32, 33, 34})) continue;
        header = qos_header(1'b0, 2, take_sequence(station, 2));
        header.mesh_da = da_of(9, 1);
        header.mesh_sa = source_of(p, length);
        job = new_job(station);
        put_header(job.bytes, header);
        put_msdu(job.bytes, 2, 9, 0, new_tag());
        while (job.bytes.size() > length) void'(job.bytes.pop_back());
        send(p, job);
      end
      header = qos_header(1'b1, 2, take_sequence(station, 2));
      job = new_job(station);
      put_header(job.bytes, header);
      repeat (13) job.bytes.push_back(8'h5c);
      send(p, job);
      header = qos_header(1'b1, 2, take_sequence(station, 2));
      job = new_job(station);
      put_header(job.bytes, header);
      put_subframe(job.bytes, da_of(9, 0), source_of(p, 40), 100, 9, 0, new_tag(), 1'b0);
      while (job.bytes.size() > 32 + 15) void'(job.bytes.pop_back());
      send(p, job);

      drain(20000);
    end

    // at the chosen window every form whose fast-path bytes fit is parsed, and every other goes to the host whole
    over = 0;
    foreach (form_jobs[i]) begin
      whole = form_bytes[i] > HEADER_WINDOW_BYTES;
      if (whole) over++;
      if (form_jobs[i].item_count != 1) begin
        fail($sformatf("header form of %0d fast-path bytes gave %0d items", form_bytes[i], form_jobs[i].item_count));
        continue;
      end
      item = scoreboard.items[form_jobs[i].first_item];
      if ((item.kind == KIND_MPDU) != whole || !item.received) begin
        fail($sformatf("header form of %0d fast-path bytes at a window of %0d bytes: %s", form_bytes[i],
                       HEADER_WINDOW_BYTES, whole ? "not received whole by the host" : "not received from the fast path"));
      end
    end
    if (over == 0 && HEADER_WINDOW_BYTES < fast_path_bytes(1'b1, 1'b1)) fail("bench: no header form over the window");
    $display("header window %0d bytes: %0d of %0d frames over it reached the host whole", HEADER_WINDOW_BYTES, over,
             form_jobs.size());

    // lookup outcomes
    for (int p = 0; p < PORTS; p++) begin
      job = new_job(20 * p + 9);
      header = qos_header(1'b1, 5, take_sequence(20 * p + 9, 5));
      put_header(job.bytes, header);
      put_subframe(job.bytes, both_ways_da(), source_of(p, 1), 33, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, way1_da(), source_of(p, 2), 34, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, way0_other_da(), source_of(p, 3), 35, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, invalid_path_da(), source_of(p, 4), 36, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(INVALID_NEIGHBOR, 0), source_of(p, 5), 37, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(LOCAL_NEIGHBOR, 1), source_of(p, 6), 38, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, unknown_da(p), source_of(p, 7), 39, 7, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(11, 1), source_of(p, 8), 40, 7, 0, new_tag(), 1'b0);
      send(p, job);
    end
    drain(20000);

    // a 32-byte frame goes whole to the host and an MSDU follows at once, while the other ports start MSDUs in
    // the same cycle. A lookup of the port alone just before puts it last in the lookup arbitration, so a lookup
    // raised for the whole frame would still be in flight when the MSDU asks for its own.
    for (int round = 0; round < 8; round++) begin
      subject = round % 4;
      station = 20 * subject + 16;
      send_and_wait(subject, msdu_job(station, 1, take_sequence(station, 1), da_of(LOCAL_NEIGHBOR, 0), 40));
      wait_cycles(30);
      barrier_open = 1'b0;
      job = new_job(station);
      put_header(job.bytes, qos_header(1'b0, 2, take_sequence(station, 2)));
      job.wait_barrier = 1'b1;
      send(subject, job);
      send(subject, msdu_job(station, 2, take_sequence(station, 2), da_of(5, round / 4), 100));
      for (int p = 0; p < PORTS; p++) begin
        if (p == subject) continue;
        job = msdu_job(20 * p + 17, 0, take_sequence(20 * p + 17, 0), da_of(LOCAL_NEIGHBOR, 1), 60);
        job.wait_barrier = 1'b1;
        send(p, job);
      end
      wait_cycles(4);
      barrier_open = 1'b1;
      while (!ingress_idle()) @(posedge clk);
      barrier_open = 1'b0;
      drain(4000);
    end

    // malformed lengths, padding of every size, trailing bytes
    for (int p = 0; p < PORTS; p++) begin
      job = new_job(20 * p + 10);
      header = qos_header(1'b1, 0, take_sequence(20 * p + 10, 0));
      put_header(job.bytes, header);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 1), 41, 5, 0, new_tag(), 1'b1);
      put_raw_subframe_header(job.bytes, da_of(3, 0), source_of(p, 2), 0);
      job.bytes.push_back(8'h00);
      job.bytes.push_back(8'h00);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 3), 42, 5, 0, new_tag(), 1'b1);
      put_raw_subframe_header(job.bytes, da_of(3, 0), source_of(p, 4), 1);
      job.bytes.push_back(8'h00);
      job.bytes.push_back(8'h00);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 5), 43, 5, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 6), 2, 5, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 7), 2304, 5, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(3, 0), source_of(p, 8), 44, 5, 0, new_tag(), 1'b0);
      repeat (p * 4 + 1) job.bytes.push_back(8'h5c);
      send(p, job);
      job = new_job(20 * p + 10);
      header = qos_header(1'b1, 0, take_sequence(20 * p + 10, 0));
      put_header(job.bytes, header);
      put_subframe(job.bytes, da_of(3, 1), source_of(p, 1), 45, 5, 0, new_tag(), 1'b1);
      put_raw_subframe_header(job.bytes, da_of(3, 1), source_of(p, 2), 2305 + 1000 * p);
      repeat (30) job.bytes.push_back(8'h11);
      send(p, job);
    end
    drain(20000);

    // single MSDUs to one next hop are never aggregated
    for (int p = 0; p < PORTS; p++) begin
      ready_hold[1] = 1'b1;
      for (int i = 0; i < 4; i++) begin
        send(p, msdu_job(20 * p + 11, 4, take_sequence(20 * p + 11, 4), da_of(7, i % 2), 50 + 40 * i));
      end
      wait_quiet(10);
      wait_cycles(100);
      ready_hold[1] = 1'b0;
      drain(20000);
    end

    // duplicates: a retry of the last sequence_number is dropped, anything else passes
    job = amsdu_job(42, 4, 300, da_of(1, 0), 2, 60);
    send(2, job);
    job = amsdu_job(42, 4, 300, da_of(1, 0), 2, 61);
    set_retry(job);
    send(2, job);
    job = amsdu_job(42, 5, 300, da_of(1, 0), 1, 62);
    set_retry(job);
    send(2, job);
    job = amsdu_job(43, 4, 300, da_of(1, 0), 1, 63);
    set_retry(job);
    send(2, job);
    job = amsdu_job(42, 4, 300, da_of(1, 0), 1, 64);
    send(2, job);
    job = amsdu_job(42, 4, 300, da_of(1, 0), 1, 65);
    set_retry(job);
    send(2, job);
    job = amsdu_job(42, 4, 301, da_of(1, 0), 1, 66);
    set_retry(job);
    send(2, job);
    job = msdu_job(42, 4, 301, da_of(1, 0), 67);
    set_retry(job);
    send(2, job);

    // the malformed subframes of a duplicate are counted
    job = new_job(42);
    header = qos_header(1'b1, 4, 301);
    header.retry = 1'b1;
    put_header(job.bytes, header);
    put_raw_subframe_header(job.bytes, da_of(1, 0), source_of(2, 1), 0);
    job.bytes.push_back(8'h00);
    job.bytes.push_back(8'h00);
    put_subframe(job.bytes, da_of(1, 0), source_of(2, 2), 68, 40, 0, new_tag(), 1'b0);
    send(2, job);
    drain(20000);
    reg_expect_model(16'h800 + 8 * 42 + 4);
    reg_expect_model(16'h800 + 8 * 42 + 5);
    reg_expect_model(16'h800 + 8 * 43 + 4);

    // host frames neither read nor write the received sequence_number entries
    job = amsdu_job(0, 0, 57, da_of(5, 0), 1, 70);
    send(2, job);
    drain(20000);
    reg_expect(16'h800, 32'h0000_8039, "RECEIVED[0][0] after sequence 57");
    job = amsdu_job(0, 0, 900, da_of(5, 0), 1, 71);
    send(3, job);
    job = amsdu_job(0, 0, 57, da_of(5, 0), 1, 72);
    set_retry(job);
    send(3, job);
    drain(20000);
    reg_expect(16'h800, 32'h0000_8039, "RECEIVED[0][0] after host frames");
    job = amsdu_job(0, 0, 57, da_of(5, 0), 1, 73);
    set_retry(job);
    send(2, job);
    drain(20000);
    if (model.duplicates[2] != 5) fail($sformatf("model counts %0d duplicates on port 2, expected 5", model.duplicates[2]));

    // host egress forms
    for (int p = 0; p < PORTS; p++) begin
      send(p, amsdu_job(20 * p + 12, 6, take_sequence(20 * p + 12, 6), da_of(LOCAL_NEIGHBOR, 0), 5, 21 + p));
      send(p, msdu_job(20 * p + 12, 6, take_sequence(20 * p + 12, 6), da_of(LOCAL_NEIGHBOR, 1), 333));
      send(p, amsdu_job(20 * p + 12, 2, take_sequence(20 * p + 12, 2), unknown_da(9), 3, 100));
    end

    // the counters cleared at the end must hold counts, or their clearing goes unchecked
    for (int p = 0; p < PORTS; p++) begin
      if (model.malformed[p] == 0 || model.truncated[p] == 0) fail($sformatf("bench: no malformed or no truncated item on port %0d", p));
    end
    end_test(1'b1);
  endtask

  task automatic truncated_job(input int port, input int station, input int tid, input logic [47:0] da,
                               input int good, input int length, input int keep, output ingress_job job);
    mac_header_t header;
    job = new_job(station);
    header = qos_header(1'b1, tid, take_sequence(station, tid));
    put_header(job.bytes, header);
    for (int i = 0; i < good; i++) put_subframe(job.bytes, da, source_of(port, i), 100 + 8 * i, 40, 1, new_tag(), 1'b1);
    put_subframe(job.bytes, da, source_of(port, 9), length, 40, 2, new_tag(), 1'b0);
    while (job.bytes.size() > keep) void'(job.bytes.pop_back());
  endtask

  task automatic test_truncation();
    ingress_job job;
    int destination[PORTS];
    int aborts_before;
    int expected_aborts;
    mac_header_t header;
    int sequence_number;

    watchdog_cycles = 80000;
    set_ready_all(100);
    start_block();
    destination[0] = 5;
    destination[1] = 9;
    destination[2] = LOCAL_NEIGHBOR;
    destination[3] = 2;
    expected_aborts = 0;

    // cut through to an idle egress, then cut short: the frame must end with the abort bit
    for (int p = 0; p < PORTS; p++) begin
      for (int pace = 0; pace < 2; pace++) begin
        set_ready_all(pace == 0 ? 100 : 60);
        truncated_job(p, 20 * p, 0, da_of(destination[p], pace), 0, 1500, 36 + 800 + 8 * p + pace * 3, job);
        send_and_wait(p, job);
        drain(10000);
        expected_aborts++;
      end
    end
    aborts_before = scoreboard.aborts[0] + scoreboard.aborts[1] + scoreboard.aborts[2] + scoreboard.aborts[3];
    if (aborts_before != expected_aborts) fail($sformatf("%0d aborted frames, expected %0d", aborts_before, expected_aborts));

    // good subframes ahead of a truncated one in the same A-MSDU all arrive intact
    set_ready_all(100);
    for (int p = 0; p < PORTS; p++) begin
      truncated_job(p, 20 * p + 1, 0, da_of(destination[p], 0), 3, 900, 32 + 100 + 108 + 116 + 12 + 400, job);
      send_and_wait(p, job);
      drain(10000);
      truncated_job(p, 20 * p + 1, 6, da_of(destination[p], 1), 1, 300, 32 + 116 + 14 + 150, job);
      send_and_wait(p, job);
      drain(10000);
    end

    // a duplicate MPDU is dropped whole, and its truncated subframe is still counted
    for (int p = 0; p < 3; p++) begin
      sequence_number = take_sequence(20 * p + 4, 2);
      send(p, amsdu_job(20 * p + 4, 2, sequence_number, da_of(destination[p], 0), 1, 120));
      job = new_job(20 * p + 4);
      header = qos_header(1'b1, 2, sequence_number);
      header.retry = 1'b1;
      put_header(job.bytes, header);
      put_subframe(job.bytes, da_of(destination[p], 0), source_of(p, 1), 100, 40, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(destination[p], 1), source_of(p, 2), 400, 40, 0, new_tag(), 1'b0);
      repeat (150) void'(job.bytes.pop_back());
      send(p, job);
      drain(10000);
    end

    // queued behind a busy egress: the truncated subframe is dropped and its cells return
    aborts_before = scoreboard.aborts[0] + scoreboard.aborts[1] + scoreboard.aborts[2] + scoreboard.aborts[3];
    for (int p = 0; p < PORTS; p++) begin
      ready_hold[(p + 1) % 4] = 1'b1;
      send(p, amsdu_job(20 * p + 2, 7, take_sequence(20 * p + 2, 7), da_of(destination[p], 0), 2, 500));
      truncated_job(p, 20 * p + 2, 7, da_of(destination[p], 1), 0, 1000, 32 + 600, job);
      send(p, job);
      truncated_job(p, 20 * p + 2, 1, da_of(destination[p], 1), 2, 700, 32 + 100 + 108 + 300, job);
      send(p, job);
      wait_quiet(10);
      wait_cycles(200);
      ready_hold[(p + 1) % 4] = 1'b0;
      drain(10000);
    end
    if (scoreboard.aborts[0] + scoreboard.aborts[1] + scoreboard.aborts[2] + scoreboard.aborts[3] != aborts_before) begin
      fail("a truncated subframe queued behind a busy egress went out as an aborted frame");
    end

    // the size limit of items without a Length
    set_ready_all(85);
    for (int p = 0; p < PORTS; p++) begin
      send(p, msdu_job(20 * p + 3, 5, take_sequence(20 * p + 3, 5), da_of(destination[p], 0), 2416));
      drain(10000);
      send(p, msdu_job(20 * p + 3, 5, take_sequence(20 * p + 3, 5), da_of(destination[p], 1), 2417 + 200 * p));
      drain(10000);
      job = new_job(20 * p + 3);
      header = qos_header(1'b1, 5, 0);
      header.frame_control_0 = 8'h08;
      put_header(job.bytes, header);
      put_msdu(job.bytes, 2432 - 32 + 8 * p, 9, 0, new_tag());
      send(p, job);
      drain(10000);
    end
    end_test(1'b1);
  endtask

  task automatic test_cut_through();
    ingress_job job;
    int frames_before;

    watchdog_cycles = 60000;
    set_ready_all(100);
    start_block();
    scoreboard.allow_overtake = 1'b0;
    for (int phase = 0; phase < 3; phase++) begin
      ready_pct[0] = phase == 0 ? 95 : phase == 1 ? 55 : 100;
      ready_pct[1] = 100;
      ready_pct[2] = 100;
      ready_pct[3] = 70;
      for (int i = 0; i < 6; i++) begin
        while (jobs[0].size() < 2) send(0, amsdu_job(3, i % 8, take_sequence(3, i % 8), da_of(5 + i % 2, 0), 40, 50));
        while (jobs[1].size() < 2) send(1, amsdu_job(23, i % 8, take_sequence(23, i % 8), da_of(9, i % 2), 40, 50));
        while (egress_busy[0]) @(posedge clk);
        frames_before = egress_frames[0];
        if (i % 3 == 2) begin
          job = msdu_job(44, 0, take_sequence(44, 0), da_of(1, i % 2), 2000);
        end else begin
          job = amsdu_job(44, 0, take_sequence(44, 0), da_of(1, i % 2), 1, 1500 + 100 * i);
        end
        send(2, job);
        if (i == 5) send(3, amsdu_job(0, 6, 0, da_of(2, 0), 2, 1500));
        while (!job.finished) begin
          @(posedge clk);
          if (jobs[0].size() < 2) send(0, amsdu_job(3, 1, take_sequence(3, 1), da_of(5, 1), 40, 50));
          if (jobs[1].size() < 2) send(1, amsdu_job(23, 2, take_sequence(23, 2), da_of(10, 0), 40, 50));
        end
      end
    end
    end_test(1'b1);
  endtask

  // a non-QoS frame, which goes whole to the host without a lookup or a duplicate check
  function automatic ingress_job whole_job(input int station, input int length);
    ingress_job job;
    mac_header_t header;
    job = new_job(station);
    header = qos_header(1'b0, 0, 0);
    header.frame_control_0 = 8'h08;
    put_header(job.bytes, header);
    put_msdu(job.bytes, length - 32, 9, 0, new_tag());
    return job;
  endfunction

  task automatic expect_range(input int first, input int count, input bit received, input string what);
    for (int i = first; i < first + count; i++) begin
      if (i >= scoreboard.items.size()) begin
        fail($sformatf("%s: item %0d never predicted", what, i));
        break;
      end
      if (scoreboard.items[i].received != received) begin
        fail($sformatf("%s: item %0d %s", what, i, received ? "did not arrive" : "arrived but should have been refused"));
      end
    end
  endtask

  // admission outcomes with stalled egress ports
  bit admission_possible[string];

  function automatic bit same_frame_key(expected_item head, expected_item item);
    if (head.queue[0] / 4 == HOST_PORT) begin
      return head.reason[0] == item.reason[0] && head.ingress_port == item.ingress_port && head.tid == item.tid
          && head.station == item.station;
    end
    return head.neighbor[0] == item.neighbor[0] && head.tid == item.tid;
  endfunction

  // burst items that a stalled egress can read into its pipeline, so that their cells return: the first item
  // routed to it and the subframes that may join its first frame, as long as their words fit the pipeline
  function automatic void pipeline_items(input int first, input int count, input int egress, ref int readable[$]);
    expected_item head;
    expected_item item;
    int words;
    int bytes;
    head = null;
    words = 0;
    bytes = 0;
    for (int i = first; i < first + count; i++) begin
      item = scoreboard.items[i];
      if (item.queue[0] / 4 != egress) continue;
      if (head == null) begin
        head = item;
      end else begin
        if (item.queue[0] != head.queue[0]) continue;
        if (head.kind != KIND_SUBFRAME || item.kind != KIND_SUBFRAME || !same_frame_key(head, item)) break;
        bytes = round_up4(bytes);
      end
      bytes += item.stored.size();
      if (head != item && bytes > model.max_amsdu) break;
      words += (item.stored.size() + 7) / 8;
      if (words > EGRESS_PIPELINE_WORDS) break;
      readable.push_back(i - first);
    end
  endfunction

  // every admitted set that the burst can give when each readable item returns its cells after any later
  // decision or not at all; returns the admitted count without any return
  function automatic int admission_outcomes(input int first, input int count, input int stalled[$]);
    expected_item burst[$];
    int return_after[$];
    int readable[$];
    int point[$];
    int combinations;
    int position;
    int base;
    string outcome;

    admission_possible.delete();
    for (int i = first; i < first + count; i++) begin
      burst.push_back(scoreboard.items[i]);
      return_after.push_back(-1);
    end
    foreach (stalled[s]) pipeline_items(first, count, stalled[s], readable);
    combinations = 1;
    foreach (readable[j]) begin
      point.push_back(readable[j]);
      if (combinations <= 40000) combinations *= count - readable[j] + 1;
    end
    if (combinations > 40000) begin
      fail($sformatf("admission: %0d readable items give %0d return orders, too many to replay", readable.size(), combinations));
      return -1;
    end
    outcome = model.admit_burst(burst, return_after);
    base = 0;
    for (int i = 0; i < count; i++) if (outcome[i] == "1") base++;
    forever begin
      foreach (point[j]) return_after[readable[j]] = point[j] < count ? point[j] : -1;
      admission_possible[model.admit_burst(burst, return_after)] = 1'b1;
      position = point.size() - 1;
      while (position >= 0) begin
        point[position]++;
        if (point[position] <= count) break;
        point[position] = readable[position];
        position--;
      end
      if (position < 0) break;
    end
    $display("admission: %0d items, %0d read into stalled pipelines, %0d admitted without returns, %0d outcomes",
             count, readable.size(), base, admission_possible.size());
    return base;
  endfunction

  function automatic bit refusal_possible(input int first, input int count, input int port, input int refused);
    string outcome;
    int number;
    if (admission_possible.first(outcome)) begin
      do begin
        number = 0;
        for (int i = 0; i < count; i++) begin
          if (outcome[i] == "0" && scoreboard.items[first + i].ingress_port == port) number++;
        end
        if (number == refused) return 1'b1;
      end while (admission_possible.next(outcome));
    end
    return 1'b0;
  endfunction

  task automatic expect_refused(input int first, input int count, input int port, input string what);
    logic [31:0] value;
    reg_read(16'h030 + port, value);
    if (!refusal_possible(first, count, port, value)) begin
      fail($sformatf("%s: REFUSED[%0d] reads %0d, which no admission order gives", what, port, value));
    end
  endtask

  // a truncated item is missing whether it was refused or dropped, so its place matches either way
  task automatic expect_admitted(input int first, input int count, input string what);
    string outcome;
    string observed;
    int admitted;
    bit found;
    observed = "";
    admitted = 0;
    for (int i = first; i < first + count; i++) begin
      observed = {observed, scoreboard.items[i].received ? "1" : "0"};
      if (scoreboard.items[i].received) admitted++;
    end
    found = 1'b0;
    if (admission_possible.first(outcome)) begin
      do begin
        found = 1'b1;
        for (int i = 0; i < count && found; i++) begin
          if (outcome[i] != observed[i] && !scoreboard.items[first + i].truncated) found = 1'b0;
        end
      end while (!found && admission_possible.next(outcome));
    end
    if (!found) begin
      fail($sformatf("%s: %0d of %0d items admitted in a pattern that no admission order gives (%s)", what, admitted,
                     count, observed));
    end
  endtask

  task automatic test_admission();
    ingress_job job;
    ingress_job relay;
    int first;
    int count;
    int stalled[$];
    logic [31:0] value;
    int refused_before;
    mac_header_t header;
    int last_port[$];
    int first_port[$];
    int second_port[$];
    int expected;

    watchdog_cycles = 80000;
    set_ready_all(100);
    start_block();

    // queue 1 full with its MAC not ready: the refused subframes are dropped whole and a relay behind them passes;
    // the last subframe is cut short, so TRUNCATED counts it although admission refused it
    model.allow_refusal = 1'b1;
    ready_hold[0] = 1'b1;
    first = scoreboard.items.size();
    for (int m = 0; m < 4; m++) begin
      job = amsdu_job(41, 0, take_sequence(41, 0), da_of(2, m % 2), 14, 242);
      if (m == 3) repeat (100) void'(job.bytes.pop_back());
      send(2, job);
    end
    job = amsdu_job(42, 0, take_sequence(42, 0), da_of(10, 0), 2, 242);
    send(2, job);
    while (!job.finished) @(posedge clk);
    wait_cycles(300);
    stalled = '{0};
    if (admission_outcomes(first, 58, stalled) != 52) fail("bench: queue 1 should admit 50 subframes and the relay 2");
    expect_refused(first, 58, 2, "queue 1 full");
    expect_range(first + 56, 2, 1'b1, "relay behind a full queue");
    ready_hold[0] = 1'b0;
    drain(20000);
    expect_admitted(first, 58, "queue 1 with its MAC not ready");
    check_counters(1'b1);
    reg_write(16'h032, 0);
    reg_expect(16'h032, 0, "REFUSED[2] after a write");
    scoreboard.clear();

    // access traffic towards the backhaul cannot take the reserve of a relay
    model.allow_refusal = 1'b1;
    for (int size = 0; size < 2; size++) begin
      if (size == 1) reg_write(16'h019, 16);
      ready_pct[2] = 100;
      first = -1;
      for (int i = 0; i < 400; i++) begin
        for (int p = 0; p < 2; p++) begin
          if (jobs[p].size() < 2) send(p, amsdu_job(4 + 20 * p, 0, take_sequence(4 + 20 * p, 0), da_of(9 + p, 0), 30, 50));
        end
        @(posedge clk);
      end
      refused_before = 0;
      for (int i = 0; i < 3000 && refused_before == 0; i++) begin
        for (int p = 0; p < 2; p++) begin
          if (jobs[p].size() < 2) send(p, amsdu_job(4 + 20 * p, 0, take_sequence(4 + 20 * p, 0), da_of(9 + p, 0), 30, 50));
        end
        if (i % 50 == 0) begin
          reg_read(16'h030, value);
          refused_before = value;
        end
        @(posedge clk);
      end
      if (refused_before == 0) fail("access traffic into queue 9 was never refused");
      relay = amsdu_job(50, 3, take_sequence(50, 3), da_of(11, size), 1, size == 0 ? 1000 : 1500);
      relay.refusal = 0;
      send(2, relay);
      while (!relay.started) @(posedge clk);
      first = relay.first_item;
      for (int i = 0; i < 600; i++) begin
        for (int p = 0; p < 2; p++) begin
          if (jobs[p].size() < 2) send(p, amsdu_job(4 + 20 * p, 0, take_sequence(4 + 20 * p, 0), da_of(9 + p, 0), 30, 50));
        end
        @(posedge clk);
      end
      drain(20000);
      expect_range(first, 1, 1'b1, "relay from port 2 to port 2");
      reg_expect(16'h032, 0, "REFUSED[2] for the relay");
      check_counters(1'b1);
      for (int p = 0; p < PORTS; p++) reg_write(16'h030 + p, 0);
      scoreboard.clear();
    end

    // truncated subframes of 10 cells or more dropped while stored, so that the fill below needs every cell they
    // returned
    model.allow_refusal = 1'b0;
    ready_hold[0] = 1'b1;
    for (int m = 0; m < 8; m++) begin
      truncated_job(1, 61, 6, da_of(2 + m % 2, 0), 1, 1500 + 40 * m, 32 + 116 + 14 + 1200 + 24 * m, job);
      send(1, job);
    end
    while (!ingress_idle()) @(posedge clk);
    wait_cycles(100);
    ready_hold[0] = 1'b0;
    drain(20000);
    check_counters(1'b1);
    clear_counters();
    scoreboard.clear();

    // misprogrammed reserves: admission stops at 252 cells held, and every admitted item is stored without
    // holding tready low
    for (int q = 0; q < QUEUES; q++) reg_write(16'h010 + q, 200);
    model.allow_refusal = 1'b1;
    ready_hold[1] = 1'b1;
    first = scoreboard.items.size();
    for (int m = 0; m < 10; m++) send(0, amsdu_job(6, 3, take_sequence(6, 3), da_of(7, m % 2), 26, 50));
    while (!ingress_idle() && stall_max[0] <= STALL_BOUND) @(posedge clk);
    if (stall_max[0] > STALL_BOUND) finish_bench();
    wait_cycles(100);
    stalled = '{1};
    if (admission_outcomes(first, 260, stalled) != 252) fail("bench: 252 items of one cell should be admitted");
    expect_refused(first, 260, 0, "252 cells held");
    reg_read(16'h001, value);
    $display("free cells with 252 reserved: %0d", free_cells(value));
    ready_hold[1] = 1'b0;
    drain(20000);
    expect_admitted(first, 260, "252 cells held");
    check_counters(1'b1);
    for (int p = 0; p < PORTS; p++) reg_write(16'h030 + p, 0);
    scoreboard.clear();

    // shared pool and queue limit: queue 5 within reserve and limit (16), queue 7 on its reserve and the rest of
    // the pool (12), queue 1 and queue 2 on their reserves (3 and 4)
    for (int q = 0; q < QUEUES; q++) reg_write(16'h010 + q, 4);
    reg_write(16'h005, 20);
    reg_write(16'h025, 12);
    ready_hold[1] = 1'b1;
    ready_hold[0] = 1'b1;
    first = scoreboard.items.size();
    send(0, amsdu_job(7, 0, take_sequence(7, 0), da_of(5, 0), 20, 50));
    send(0, amsdu_job(7, 6, take_sequence(7, 6), da_of(5, 1), 20, 50));
    send(0, amsdu_job(7, 0, take_sequence(7, 0), da_of(1, 0), 3, 50));
    send(0, amsdu_job(7, 5, take_sequence(7, 5), da_of(1, 1), 30, 50));
    while (!ingress_idle()) @(posedge clk);
    wait_cycles(100);
    stalled = '{0, 1};
    if (admission_outcomes(first, 73, stalled) != 16 + 12 + 3 + 4) fail("bench: the small pool should admit 35 items");
    expect_refused(first, 73, 0, "small pool and limit");
    ready_hold[1] = 1'b0;
    ready_hold[0] = 1'b0;
    drain(20000);
    expect_admitted(first, 73, "small pool and limit");
    check_counters(1'b1);
    for (int p = 0; p < PORTS; p++) reg_write(16'h030 + p, 0);
    scoreboard.clear();

    // items without a Length reserve 19 cells, and give back all but the cell they use once stored
    reg_write(16'h005, 172);
    reg_write(16'h025, 96);
    ready_hold[1] = 1'b1;
    ready_hold[3] = 1'b1;
    first = scoreboard.items.size();
    count = 24;
    for (int i = 0; i < count / 2; i++) begin
      send(0, msdu_job(8, 0, take_sequence(8, 0), da_of(5, 0), 60 + i));
      header = qos_header(1'b1, 0, i);
      header.frame_control_0 = 8'h08;
      job = new_job(8);
      put_header(job.bytes, header);
      put_msdu(job.bytes, 40 + i, 9, 0, new_tag());
      send(0, job);
    end
    while (!ingress_idle()) @(posedge clk);
    wait_cycles(100);
    stalled = '{1, 3};
    if (admission_outcomes(first, count, stalled) != count) fail("bench: every stored item without a Length should hold one cell");
    expect_refused(first, count, 0, "items without a Length behind stalled egress ports");
    ready_hold[1] = 1'b0;
    ready_hold[3] = 1'b0;
    drain(20000);
    expect_admitted(first, count, "items without a Length behind stalled egress ports");
    check_counters(1'b1);
    for (int p = 0; p < PORTS; p++) reg_write(16'h030 + p, 0);
    scoreboard.clear();

    // rotating admission, where two ports ask together after a third was taken alone and the first of the two
    // after that port takes the idle host egress
    model.allow_refusal = 1'b0;
    last_port = '{1, 2, 2, 3, 0, 1};
    first_port = '{0, 0, 1, 0, 1, 0};
    second_port = '{2, 3, 3, 2, 3, 3};
    foreach (last_port[i]) begin
      send_and_wait(last_port[i], whole_job(20 * last_port[i] + 18, 100));
      drain(4000);
      host_frame_ports.delete();
      barrier_open = 1'b0;
      job = whole_job(20 * first_port[i] + 18, 300);
      job.wait_barrier = 1'b1;
      send(first_port[i], job);
      job = whole_job(20 * second_port[i] + 18, 300);
      job.wait_barrier = 1'b1;
      send(second_port[i], job);
      wait_cycles(4);
      barrier_open = 1'b1;
      while (!ingress_idle()) @(posedge clk);
      barrier_open = 1'b0;
      drain(4000);
      expected = -1;
      for (int k = 1; k <= PORTS && expected < 0; k++) begin
        if ((last_port[i] + k) % PORTS inside {first_port[i], second_port[i]}) expected = (last_port[i] + k) % PORTS;
      end
      if (host_frame_ports.size() != 2 || host_frame_ports[0] != expected) begin
        fail($sformatf("admission after port %0d alone, ports %0d and %0d together: host frames from ports %p, expected port %0d first",
                       last_port[i], first_port[i], second_port[i], host_frame_ports, expected));
      end
    end
    end_test(1'b1);
  endtask

  task automatic test_sequence();
    ingress_job job;
    ingress_job held[3];
    logic [31:0] value;
    int dup_port;
    int count;
    int tid;
    logic [47:0] new_da;

    watchdog_cycles = 80000;
    set_ready_all(90);
    start_block();

    // sequence_number numbers wrap at 4096
    reg_write(16'ha00 + 8 * 3 + 2, 4094);
    reg_expect_model(16'ha00 + 8 * 3 + 2);
    for (int i = 0; i < 5; i++) send_and_wait(1, msdu_job(21, 2, take_sequence(21, 2), da_of(3, i % 2), 80));
    drain(10000);
    reg_expect(16'ha00 + 8 * 3 + 2, 3, "SEND[3][2] after the wrap");

    // writes to one sequence_number entry while traffic advances the other entry of its word
    reg_write(16'h800 + 8 * 44 + 4, 32'h0000_8123);
    fork
      begin
        for (int i = 0; i < 40; i++) send(2, amsdu_job(44, 5, take_sequence(44, 5), da_of(9, i % 2), 1 + i % 3, 70));
        while (!ingress_idle()) @(posedge clk);
      end
      begin
        for (int i = 0; i < 60; i++) begin
          reg_write(16'ha00 + 8 * 9 + 4, 100 + i);
          reg_write(16'h800 + 8 * 44 + 4, 32'h0000_8000 | (200 + i));
          reg_expect_model(16'ha00 + 8 * 9 + 4);
          reg_expect_model(16'h800 + 8 * 44 + 4);
          wait_cycles($urandom_range(20, 0));
        end
      end
    join
    drain(20000);
    reg_expect_model(16'ha00 + 8 * 9 + 5);
    reg_expect_model(16'h800 + 8 * 44 + 5);
    reg_expect_model(16'ha00 + 8 * 9 + 4);
    reg_expect_model(16'h800 + 8 * 44 + 4);
    job = amsdu_job(44, 4, 200 + 59, da_of(9, 0), 1, 71);
    set_retry(job);
    send(2, job);
    for (int i = 0; i < 3; i++) send(2, amsdu_job(44, 4, 200 + 60 + i, da_of(9, 0), 1, 70));
    drain(20000);

    // a path entry rewritten under lookup traffic: each item sees the old or the new entry whole
    new_da = unknown_da(5);
    for (int step = 0; step < 3; step++) begin
      for (int i = 0; i < 150; i++) begin
        if (jobs[0].size() < 2) send(0, amsdu_job(8, 1, take_sequence(8, 1), da_of(6, 0), 1, 60));
        @(posedge clk);
      end
      if (step == 0) begin
        reg_write(16'h400 + 2 * 37, new_da[31:0]);
      end else begin
        if (step == 1) model.begin_path_change(0, 37, new_da, 1, 1'b1);
        else model.begin_path_change(0, 37, da_of(6, 0), 6, 1'b1);
        wait_cycles(20);
        if (step == 1) reg_write(16'h401 + 2 * 37, {1'b1, 9'h0, 6'd1, new_da[47:32]});
        else set_path(0, da_of(6, 0), 6, 1'b1);
        for (int i = 0; i < 30; i++) begin
          if (jobs[0].size() < 2) send(0, amsdu_job(8, 1, take_sequence(8, 1), da_of(6, 0), 1, 60));
          @(posedge clk);
        end
        model.end_path_change();
      end
    end
    while (!ingress_idle()) @(posedge clk);
    drain(20000);
    count = 0;
    foreach (scoreboard.items[i]) begin
      if (scoreboard.items[i].destinations == 2) count++;
    end
    $display("path change: %0d items could take either entry", count);

    // three ports start together, one of them with a retried duplicate
    for (int round = 0; round < 6; round++) begin
      dup_port = round % 3;
      tid = round % 8;
      for (int p = 0; p < 3; p++) send(p, amsdu_job(20 * p + 15, tid, take_sequence(20 * p + 15, tid), da_of(5 * p + 1, 0), 1, 200));
      drain(10000);
      barrier_open = 1'b0;
      for (int p = 0; p < 3; p++) begin
        if (p == dup_port) begin
          held[p] = amsdu_job(20 * p + 15, tid, next_sequence[20 * p + 15][tid] - 1, da_of(LOCAL_NEIGHBOR, p % 2), 1, 200);
        end else begin
          held[p] = amsdu_job(20 * p + 15, tid, take_sequence(20 * p + 15, tid), da_of(4 * p + 2, 1), 1, 200);
        end
        set_retry(held[p]);
        held[p].wait_barrier = 1'b1;
        send(p, held[p]);
      end
      wait_cycles(4 + round % 4);
      barrier_open = 1'b1;
      while (!(held[0].started && held[1].started && held[2].started)) @(posedge clk);
      if (held[0].start_cycle != held[1].start_cycle || held[1].start_cycle != held[2].start_cycle) begin
        fail($sformatf("MPDUs did not start together (%0d, %0d, %0d)", held[0].start_cycle, held[1].start_cycle, held[2].start_cycle));
      end
      if (held[dup_port].item_count != 0) fail("the model forwarded a duplicate");
      drain(10000);
    end
    barrier_open = 1'b0;
    for (int p = 0; p < 3; p++) begin
      if (model.duplicates[p] != 2 + (p == 2)) fail($sformatf("model counts %0d duplicates on port %0d", model.duplicates[p], p));
    end
    end_test(1'b1);
  endtask

  function automatic string list_text(input int values[$]);
    string text;
    text = "";
    foreach (values[i]) text = {text, i > 0 ? ", " : "", $sformatf("%0d", values[i])};
    return text;
  endfunction

  // frames of a held egress, released in cycle rise
  // the frames must leave in the expected access categories, and with gapless set no cycle with tready high may
  // be idle after the first frame
  task automatic held_egress_case(input string what, input int egress, input int ports[$], input ingress_job cases[$],
                                  input int arrivals[$], input int rise, input int expected[$], input bit gapless);
    longint start;
    string starts;
    bit order_kept;
    int idle[$];

    drain(4000);
    ready_hold[egress] = 1'b1;
    wait_cycles(4);
    frame_access_category[egress].delete();
    frame_idle[egress].delete();
    barrier_open = 1'b0;
    foreach (cases[i]) begin
      if (arrivals[i] == 0) begin
        cases[i].wait_barrier = 1'b1;
        send(ports[i], cases[i]);
      end
    end
    barrier_open = 1'b1;
    while (!cases[0].started) @(posedge clk);
    barrier_open = 1'b0;
    start = cases[0].start_cycle;

    // a job queued in one cycle is accepted in the next
    foreach (cases[i]) begin
      if (arrivals[i] > 0) begin
        while (cycle < start + arrivals[i] - 1) @(posedge clk);
        send(ports[i], cases[i]);
      end
    end
    while (cycle < start + rise) @(posedge clk);
    ready_hold[egress] = 1'b0;
    drain(4000);

    starts = "";
    foreach (cases[i]) starts = {starts, $sformatf(" %0d", cases[i].start_cycle - start)};
    idle = frame_idle[egress];
    if (idle.size() > 0) idle.pop_front();
    $display("%s, egress %0d: MPDUs started in cycles%s, tready high from cycle %0d, frames of access categories %s, idle cycles before the end of each later frame %s",
             what, egress, starts, rise, list_text(frame_access_category[egress]), list_text(idle));
    order_kept = frame_access_category[egress].size() == expected.size();
    foreach (expected[i]) begin
      if (order_kept && frame_access_category[egress][i] != expected[i]) order_kept = 1'b0;
    end
    if (!order_kept) begin
      fail($sformatf("%s, egress %0d: frames of access categories %s, expected %s", what, egress,
                     list_text(frame_access_category[egress]), list_text(expected)));
    end
    if (gapless) begin
      for (int i = 1; i < frame_idle[egress].size(); i++) begin
        if (frame_idle[egress][i] != 0) begin
          fail($sformatf("%s, egress %0d: %0d idle cycles with tready high before the end of frame %0d", what, egress,
                         frame_idle[egress][i], i + 1));
        end
      end
    end
  endtask

  // strict priority while a popped queue fetches its next head
  // an MSDU frame ends a few words after its pop, so the next frame is chosen while the head behind the MSDU is
  // still read from the link memory, which the other egress ports and the ingress load keep busy
  task automatic fetch_case(input int groups, input int group_msdus);
    int first_item;
    int first_frame[PORTS];
    int first_start[PORTS];
    int station;
    longint release_cycle;
    expected_item item;
    logic [47:0] hop[3];

    // an MSDU holds 19 cells until it is stored, so the ports load one at a time, and the pool and limits are
    // raised so that nothing is refused
    drain(4000);
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);
    for (int e = 0; e < PORTS; e++) begin
      ready_hold[e] = 1'b1;
      first_frame[e] = frame_access_category[e].size();
      first_start[e] = frame_first_cycle[e].size();
    end
    wait_cycles(4);
    first_item = scoreboard.items.size();
    for (int p = 0; p < PORTS; p++) begin
      station = 20 * p + 17;
      for (int k = 0; k < 3; k++) hop[k] = p == HOST_PORT ? unknown_da(60 + k) : da_of(4 * p + 1 + k, 1);
      send(p, amsdu_job(station, 6, take_sequence(station, 6), hop[0], 1, 400));
      for (int g = 0; g < groups; g++) begin
        for (int i = 0; i < group_msdus; i++) send(p, msdu_job(station, 5, take_sequence(station, 5), hop[1], 6));
        send(p, amsdu_job(station, 4, take_sequence(station, 4), hop[1], 1, 300));
      end
      send(p, amsdu_job(station, 0, take_sequence(station, 0), hop[2], 1, 100));
      send(p, amsdu_job(station, 3, take_sequence(station, 3), hop[2], 1, 100));
      while (!ingress_idle()) @(posedge clk);
    end
    wait_cycles(100);

    // ingress load of 6-cell subframes on every port while the queues drain
    for (int p = 0; p < PORTS; p++) begin
      station = 20 * p + 18;
      for (int m = 0; m < 2; m++) begin
        send(p, amsdu_job(station, 1, take_sequence(station, 1), p == HOST_PORT ? unknown_da(63) : da_of(4 * p + 4, 1), 2, 700));
      end
    end
    release_cycle = cycle;
    for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b0;
    drain(10000);
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 96);

    for (int e = 0; e < PORTS; e++) begin
      $display("queue fetch, egress %0d: frames of access categories %s", e,
               list_text(frame_access_category[e][first_frame[e]:frame_access_category[e].size() - 1]));
      for (int f = 0; first_frame[e] + f < frame_access_category[e].size(); f++) begin
        for (int i = first_item; i < scoreboard.items.size(); i++) begin
          item = scoreboard.items[i];
          if (item.queue[0] / 4 != e || item.last_accept >= release_cycle) continue;
          if (item.queue[0] % 4 > frame_access_category[e][first_frame[e] + f] && item.departure > frame_first_cycle[e][first_start[e] + f]) begin
            fail($sformatf("queue fetch, egress %0d: frame %0d of access category %0d started in cycle %0d while item %0d of queue %0d waited",
                           e, f + 1, frame_access_category[e][first_frame[e] + f], frame_first_cycle[e][first_start[e] + f], item.id,
                           item.queue[0]));
            break;
          end
        end
      end
    end
  endtask

  // line-rate cases of the aggregation run, each judged in a window of its own
  function automatic void open_case_window();
    measure_from = cycle;
    measure_to = 64'h7fff_ffff_ffff_ffff;
    for (int e = 0; e < PORTS; e++) begin
      window_lost[e] = 0;
      window_lost_between[e] = 0;
      window_sent[e] = 0;
      window_offered[e] = 0;
      window_accepted[e] = 0;
      between_cycles[e].delete();
      between_previous[e].delete();
      ready_drops[e] = 0;
    end
    lost_egress.delete();
    lost_cycle_of.delete();
    lost_inside.delete();
    lost_item.delete();
  endfunction

  // wait until every expected item has left its egress, checking every 8 cycles
  task automatic wait_items_left(input string what, input int limit);
    longint deadline;
    deadline = cycle + limit;
    while (!(ingress_idle() && egress_idle() && scoreboard.pending_count() == 0)) begin
      wait_cycles(8);
      if (cycle > deadline) begin
        fail($sformatf("%s: %0d items still expected after %0d cycles", what, scoreboard.pending_count(), limit));
        break;
      end
    end
  endtask

  // close the window once every item of the case has left, settle the idle cycles between frames, and fail on
  // every lost cycle, with its egress, its cycle and where it fell
  task automatic close_case_window(input string what);
    int shown;
    int late;
    measure_to = cycle;
    settle_between_frames();
    for (int e = 0; e < PORTS; e++) begin
      $display("%s, egress %0d: %0d words sent, %0d cycles lost (%0d inside frames, %0d between frames)", what, e,
               window_sent[e], window_lost[e], window_lost[e] - window_lost_between[e], window_lost_between[e]);
    end
    shown = 0;
    late = 0;
    foreach (lost_egress[i]) begin
      if (lost_cycle_of[i] - lost_item[i].last_accept > 2 * STORED_LAG) late++;
      if (shown < 16) begin
        fail($sformatf("%s: egress %0d idle with tready high in cycle %0d %s, item %0d stored since cycle %0d (last ingress word %0d cycles before)",
                       what, lost_egress[i], lost_cycle_of[i], lost_inside[i] ? "inside a frame" : "between frames",
                       lost_item[i].id, lost_item[i].last_accept + STORED_LAG + 1, lost_cycle_of[i] - lost_item[i].last_accept));
      end
      shown++;
    end
    if (shown > 0) begin
      fail($sformatf("%s: %0d egress cycles lost, %0d of them judged from an item whose last ingress word came more than %0d cycles before",
                     what, shown, late, 2 * STORED_LAG));
    end
    measure_from = -1;
    measure_to = -1;
  endtask

  // a random next hop of an egress, as a mesh DA
  function automatic logic [47:0] hop_da(input int egress, input int hop);
    if (egress == HOST_PORT) return da_of(LOCAL_NEIGHBOR + 2 * (hop % 2), $urandom_range(1, 0));
    return da_of(4 * egress + 1 + hop % 4, $urandom_range(1, 0));
  endfunction

  // egress 0 to 2 held until every item is stored, with most frames of one item, so that the three egress
  // ports ask for headers together at each frame change once released
  task automatic header_contention_case(input int rounds);
    string what;
    int station;
    int tid;
    int egress;
    int first_hop;
    int frames_before[PORTS];
    int changes;
    ingress_job job;
    mac_header_t header;

    what = "stored frames released together";
    drain(4000);
    void'($urandom(seed * 7919 + 291));
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);
    changes = 0;
    open_case_window();
    for (int round = 0; round < rounds; round++) begin
      for (int e = 0; e < HOST_PORT; e++) ready_hold[e] = 1'b1;
      wait_cycles(4);
      for (int p = 0; p < PORTS; p++) begin
        station = 20 * p + 9;
        for (int m = 0; m < 6; m++) begin
          egress = (m + p) % 3;
          tid = $urandom_range(7, 0);
          job = new_job(station);
          header = qos_header(1'b1, tid, take_sequence(station, tid));
          put_header(job.bytes, header);
          first_hop = $urandom_range(3, 0);
          for (int i = 0; i < 6; i++) begin
            put_subframe(job.bytes, hop_da(egress, first_hop + i), source_of(p, i), $urandom_range(106, 50), 20, i % 3,
                         new_tag(), i < 5);
          end
          send(p, job);
        end
      end
      while (!ingress_idle()) @(posedge clk);
      wait_cycles(200);
      for (int e = 0; e < HOST_PORT; e++) frames_before[e] = egress_frames[e];
      for (int e = 0; e < HOST_PORT; e++) ready_hold[e] = 1'b0;
      wait_items_left(what, 6000);
      for (int e = 0; e < HOST_PORT; e++) changes += egress_frames[e] - frames_before[e] - 1;
    end
    close_case_window(what);
    $display("%s: %0d rounds, %0d frame changes on egress ports 0 to 2, %0d cycles lost", what, rounds, changes,
             lost_egress.size());
    drain(10000);
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 96);
    check_counters(1'b1);
    clear_counters();
  endtask

  // an MPDU of the full-rate cases: an A-MSDU of 10 to 30 subframes of 64 to 214 bytes, each to a random next hop
  // of the port's egress, or an MSDU without A-MSDU of 64 to 400 bytes; the TID is random
  function automatic ingress_job full_rate_job(input int port, input int egress, input bit msdu);
    ingress_job job;
    mac_header_t header;
    int station;
    int tid;
    int count;
    station = 20 * port + 10;
    tid = $urandom_range(7, 0);
    if (msdu) return msdu_job(station, tid, take_sequence(station, tid), hop_da(egress, $urandom_range(3, 0)),
                              $urandom_range(400, 64));
    job = new_job(station);
    header = qos_header(1'b1, tid, take_sequence(station, tid));
    put_header(job.bytes, header);
    count = $urandom_range(30, 10);
    for (int i = 0; i < count; i++) begin
      put_subframe(job.bytes, hop_da(egress, $urandom_range(3, 0)), source_of(port, i), $urandom_range(200, 50), 20,
                   i % 3, new_tag(), i + 1 < count);
    end
    return job;
  endfunction

  // every port at full rate, port 0 to egress 1, 1 to 2, 2 to 0 and 3 to the host, with every egress held for
  // the first cycles of each round so that it stays backlogged
  task automatic full_rate_case(input string what, input bit msdu, input int rounds, input int cycles, input int hold,
                                input int salt);
    int egress_of[PORTS];
    longint start;
    longint stop;

    drain(4000);
    void'($urandom(seed * 7919 + salt));
    egress_of = '{1, 2, 0, HOST_PORT};
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);
    open_case_window();
    for (int round = 0; round < rounds; round++) begin
      ready_strict = 1'b1;
      for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b1;
      start = cycle;
      stop = start + cycles;
      while (cycle < stop) begin
        for (int p = 0; p < PORTS; p++) begin
          if (jobs[p].size() < 2) send(p, full_rate_job(p, egress_of[p], msdu));
        end
        @(posedge clk);
        if (cycle == start + hold) for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b0;
      end
      while (!ingress_idle()) @(posedge clk);
      ready_strict = 1'b0;
      wait_items_left(what, 10000);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ready_drops[p] > 0) fail($sformatf("%s: ingress %0d tready low with tvalid high in %0d cycles", what, p, ready_drops[p]));
    end
    close_case_window(what);
    $display("%s: %0d rounds of %0d cycles, egress held for the first %0d, ingress tready low with tvalid high in %0d, %0d, %0d and %0d cycles, %0d egress cycles lost",
             what, rounds, cycles, hold, ready_drops[0], ready_drops[1], ready_drops[2], ready_drops[3], lost_egress.size());
    drain(10000);
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 96);
    check_counters(1'b1);
    clear_counters();
  endtask

  // an A-MSDU of fewest to most subframes of one Length with a random TID, each subframe to a random next hop of
  // the egress other than the one before, so that every radio frame holds one item
  function automatic ingress_job frame_change_job(input int port, input int egress, input int length, input int fewest,
                                                  input int most);
    ingress_job job;
    mac_header_t header;
    int station;
    int tid;
    int count;
    int hop;
    station = 20 * port + 11;
    tid = $urandom_range(7, 0);
    job = new_job(station);
    header = qos_header(1'b1, tid, take_sequence(station, tid));
    put_header(job.bytes, header);
    count = $urandom_range(most, fewest);
    hop = $urandom_range(3, 0);
    for (int i = 0; i < count; i++) begin
      hop = (hop + $urandom_range(3, 1)) % 4;
      put_subframe(job.bytes, hop_da(egress, hop), source_of(port, i), length, 20, i % 3, new_tag(), i + 1 < count);
    end
    return job;
  endfunction

  // register reads of the sequence and neighbor tables while table_reads_on is set
  // kinds picks SEND (bit 0), RECEIVED (bit 1) and neighbor entries (bit 2), and with an interval of 0 each read
  // follows the one before
  task automatic table_reads(input int kinds, input int interval);
    register_request request;
    longint next_start;
    int kind;
    int neighbor;
    int address;
    logic [31:0] expected;

    next_start = cycle;
    while (table_reads_on) begin
      if (cycle < next_start) begin
        @(posedge clk);
        continue;
      end
      next_start = cycle + interval;
      do kind = $urandom_range(2, 0); while (!kinds[kind]);
      neighbor = $urandom_range(15, 0);
      case (kind)
        0: address = 16'ha00 + 8 * neighbor + $urandom_range(7, 0);
        1: address = 16'h800 + 8 * neighbor + $urandom_range(7, 0);
        default: address = 16'h200 + 2 * neighbor;
      endcase
      request = queue_request(1'b0, address, 32'h0);
      while (!request.done) @(posedge clk);
      table_reads_done[kind]++;

      // sequence entries move with the traffic, so only their unstored bits are judged
      case (kind)
        0: if (request.read_data[31:12] !== 0) fail($sformatf("SEND entry %03x reads %08x under traffic", address, request.read_data));
        1: if (request.read_data[31:16] !== 0 || request.read_data[14:12] !== 0) begin
          fail($sformatf("RECEIVED entry %03x reads %08x under traffic", address, request.read_data));
        end
        default: begin
          expected = model.read_register(address);
          if (request.read_data !== expected) begin
            fail($sformatf("neighbor entry %03x reads %08x under traffic, expected %08x", address, request.read_data, expected));
          end
        end
      endcase
    end
    table_reads_busy = 1'b0;
  endtask

  // every port at full rate as in full_rate_case, with one item to a radio frame, while the register port reads
  // the tables that the egress headers, the lookup and the duplicate check use
  // every egress is held for the first cycles of each window, because an egress that has just caught up may take
  // the time a new frame needs, and only a backlogged one is judged here
  task automatic table_read_case(input string what, input int kinds, input int interval, input int windows,
                                 input int cycles, input int hold, input int salt);
    int egress_of[PORTS];
    longint start;
    int changes;
    int frames_before[PORTS];

    drain(4000);
    void'($urandom(seed * 7919 + salt));
    egress_of = '{1, 2, 0, HOST_PORT};
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);
    foreach (table_reads_done[k]) table_reads_done[k] = 0;
    changes = 0;
    open_case_window();
    for (int window = 0; window < windows; window++) begin
      for (int e = 0; e < HOST_PORT; e++) frames_before[e] = egress_frames[e];
      ready_strict = 1'b1;
      for (int e = 0; e < PORTS; e++) ready_hold[e] = hold > 0;
      start = cycle;
      table_reads_on = 1'b1;
      table_reads_busy = 1'b1;
      fork
        table_reads(kinds, interval);
      join_none
      while (cycle < start + cycles) begin
        for (int p = 0; p < PORTS; p++) begin
          if (jobs[p].size() == 0) send(p, frame_change_job(p, egress_of[p], 50, 10, 30));
        end
        @(posedge clk);
        if (cycle == start + hold) for (int e = 0; e < PORTS; e++) ready_hold[e] = 1'b0;
      end
      while (!ingress_idle()) @(posedge clk);
      ready_strict = 1'b0;

      // the reads go on until the backlog has left
      wait_items_left(what, 10000);
      table_reads_on = 1'b0;
      while (table_reads_busy) @(posedge clk);
      for (int e = 0; e < HOST_PORT; e++) changes += egress_frames[e] - frames_before[e] - 1;
    end
    for (int p = 0; p < PORTS; p++) begin
      if (ready_drops[p] > 0) fail($sformatf("%s: ingress %0d tready low with tvalid high in %0d cycles", what, p, ready_drops[p]));
    end
    close_case_window(what);
    $display("%s: %0d windows of %0d cycles, %0d frame changes on egress ports 0 to 2, %0d SEND, %0d RECEIVED and %0d neighbor reads, %0d egress cycles lost",
             what, windows, cycles, changes, table_reads_done[0], table_reads_done[1], table_reads_done[2], lost_egress.size());
    drain(10000);
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 96);
    check_counters(1'b1);
    clear_counters();
  endtask

  // every port sends back-to-back A-MSDUs of short subframes with every egress ready, port 0 to egress 1, 1 to 2,
  // and 2 and 3 to egress 0, while the parsers keep the lookup busy
  // a radio frame of one short subframe takes more words than its item at the ingress, so the queues of every
  // access category fill and admission refuses items
  task automatic choice_case(input string what, input int length, input int kinds, input int cycles, input int salt);
    int egress_of[PORTS];
    int first_item;
    int admitted;
    longint start;

    drain(4000);
    void'($urandom(seed * 7919 + salt));
    egress_of = '{1, 2, 0, 0};
    reg_write(16'h005, 252);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 252);
    model.allow_refusal = 1'b1;
    first_item = scoreboard.items.size();
    foreach (table_reads_done[k]) table_reads_done[k] = 0;
    table_reads_on = kinds != 0;
    table_reads_busy = kinds != 0;
    if (kinds != 0) begin
      fork
        table_reads(kinds, 0);
      join_none
    end

    start = cycle;
    while (cycle < start + cycles) begin
      for (int p = 0; p < PORTS; p++) begin
        if (jobs[p].size() == 0) send(p, frame_change_job(p, egress_of[p], length, 20, 40));
      end
      @(posedge clk);
    end
    while (!ingress_idle()) @(posedge clk);
    table_reads_on = 1'b0;
    while (table_reads_busy) @(posedge clk);
    drain(20000);

    admitted = 0;
    for (int i = first_item; i < scoreboard.items.size(); i++) admitted += scoreboard.items[i].received;
    $display("%s: %0d items, %0d of them sent, %0d neighbor reads", what, scoreboard.items.size() - first_item, admitted,
             table_reads_done[2]);
    model.allow_refusal = 1'b0;
    reg_write(16'h005, 172);
    for (int q = 0; q < QUEUES; q++) reg_write(16'h020 + q, 96);
    check_counters(1'b1);
    clear_counters();

    // refused items would otherwise count again against REFUSED of the next case
    scoreboard.clear();
  endtask

  task automatic test_aggregation();
    ingress_job job;
    mac_header_t header;
    int frames_before;
    int items;
    int first;
    ingress_job cases[$];
    logic [47:0] held_da[3];

    watchdog_cycles = 100000;
    set_ready_all(100);
    start_block();

    // greedy packing up to MAX_AMSDU once every subframe is stored
    for (int limit = 0; limit < 3; limit++) begin
      reg_write(16'h004, limit == 0 ? 600 : limit == 1 ? 1000 : 3839);
      ready_hold[0] = 1'b1;
      frames_before = egress_frames[0];
      job = amsdu_job(41, 0, take_sequence(41, 0), da_of(1, 0), 30, 86);
      send(2, job);
      while (!job.finished) @(posedge clk);
      wait_cycles(100);
      ready_hold[0] = 1'b0;
      drain(10000);
      items = limit == 0 ? 6 : limit == 1 ? 10 : 30;
      if (egress_frames[0] - frames_before > (30 + items - 1) / items + 1) begin
        fail($sformatf("30 stored subframes of 100 bytes left in %0d frames with MAX_AMSDU %0d", egress_frames[0] - frames_before,
                       model.max_amsdu));
      end
    end

    // the limit counts padding; a first subframe beyond it is sent alone
    reg_write(16'h004, 2 * 104 + 102);
    ready_hold[0] = 1'b1;
    job = new_job(41);
    header = qos_header(1'b1, 3, take_sequence(41, 3));
    put_header(job.bytes, header);
    put_subframe(job.bytes, da_of(2, 0), source_of(2, 0), 1500, 8, 0, new_tag(), 1'b1);
    for (int i = 0; i < 7; i++) put_subframe(job.bytes, da_of(2, 0), source_of(2, i), 90, 8, 0, new_tag(), 1'b1);
    put_subframe(job.bytes, da_of(2, 0), source_of(2, 7), 88, 8, 0, new_tag(), 1'b0);
    send(2, job);
    while (!job.finished) @(posedge clk);
    wait_cycles(100);
    ready_hold[0] = 1'b0;
    drain(10000);

    // a cut-through subframe counts at its stored length
    reg_write(16'h004, 600);
    send_and_wait(0, amsdu_job(60, 5, take_sequence(60, 5), da_of(10, 0), 1, 40));
    drain(10000);
    ready_hold[2] = 1'b1;
    frames_before = egress_frames[2];
    job = new_job(60);
    header = qos_header(1'b1, 5, take_sequence(60, 5));
    put_header(job.bytes, header);
    put_subframe(job.bytes, da_of(10, 0), source_of(0, 1), 500, 8, 0, new_tag(), 1'b1);
    put_subframe(job.bytes, da_of(10, 0), source_of(0, 2), 100, 8, 0, new_tag(), 1'b0);
    send(0, job);
    while (!job.finished) @(posedge clk);
    wait_cycles(100);
    ready_hold[2] = 1'b0;
    drain(10000);
    if (egress_frames[2] - frames_before != 2) begin
      fail($sformatf("a 514-byte cut-through subframe and a 114-byte one left egress 2 in %0d frames with MAX_AMSDU 600",
                     egress_frames[2] - frames_before));
    end
    reg_write(16'h004, 3839);

    // next hop, TID and kind changes split frames
    ready_hold[1] = 1'b1;
    job = new_job(42);
    header = qos_header(1'b1, 0, take_sequence(42, 0));
    put_header(job.bytes, header);
    for (int i = 0; i < 12; i++) put_subframe(job.bytes, da_of(5 + (i / 3) % 2, i % 2), source_of(2, i), 60 + i, 8, 0, new_tag(), i < 11);
    send(2, job);
    send(2, amsdu_job(42, 3, take_sequence(42, 3), da_of(5, 0), 3, 70));
    send(2, msdu_job(42, 0, take_sequence(42, 0), da_of(5, 0), 71));
    send(2, amsdu_job(42, 0, take_sequence(42, 0), da_of(5, 0), 3, 72));
    while (!ingress_idle()) @(posedge clk);
    wait_cycles(100);
    ready_hold[1] = 1'b0;
    drain(10000);

    // strict priority once the egress is free
    ready_hold[2] = 1'b1;
    frame_access_category[2].delete();
    for (int tid = 1; tid < 8; tid += 2) send_and_wait(1, amsdu_job(22, tid, take_sequence(22, tid), da_of(9, 0), 2, 300));
    send_and_wait(1, amsdu_job(22, 2, take_sequence(22, 2), da_of(9, 0), 2, 300));
    wait_cycles(100);
    ready_hold[2] = 1'b0;
    drain(10000);
    for (int i = 2; i < frame_access_category[2].size(); i++) begin
      if (frame_access_category[2][i] > frame_access_category[2][i - 1]) begin
        fail($sformatf("egress 2 sent access category %0d after %0d with both queued", frame_access_category[2][i],
                       frame_access_category[2][i - 1]));
      end
    end

    // strict priority and no gaps behind a held egress
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < 3; k++) held_da[k] = e == HOST_PORT ? unknown_da(40 + k) : da_of(4 * e + 1 + k, 0);
      cases.delete();
      cases.push_back(amsdu_job(13, 1, take_sequence(13, 1), held_da[0], 1, 300));
      cases.push_back(amsdu_job(33, 1, take_sequence(33, 1), held_da[1], 1, 300));
      cases.push_back(amsdu_job(53, 6, take_sequence(53, 6), held_da[2], 1, 300));
      held_egress_case("voice arriving behind a held background frame", e, '{0, 1, 2}, cases, '{0, 0, 60}, 260,
                       '{0, 3, 0}, 1'b0);
    end
    cases.delete();
    cases.push_back(amsdu_job(13, 2, take_sequence(13, 2), unknown_da(43), 1, 300));
    cases.push_back(msdu_job(33, 4, take_sequence(33, 4), unknown_da(44), 300));
    cases.push_back(amsdu_job(53, 5, take_sequence(53, 5), unknown_da(45), 1, 300));
    cases.push_back(amsdu_job(73, 0, take_sequence(73, 0), unknown_da(46), 1, 300));
    held_egress_case("video behind a video MSDU on the held host egress", HOST_PORT, '{0, 1, 2, 3}, cases,
                     '{0, 60, 120, 180}, 380, '{0, 2, 2, 1}, 1'b0);
    for (int e = 0; e < PORTS; e++) begin
      for (int k = 0; k < 3; k++) held_da[k] = e == HOST_PORT ? unknown_da(47 + k) : da_of(4 * e + 1 + k, 1);
      cases.delete();
      cases.push_back(amsdu_job(13, 7, take_sequence(13, 7), held_da[0], 1, 300));
      cases.push_back(amsdu_job(33, 2, take_sequence(33, 2), held_da[1], 1, 300));
      cases.push_back(amsdu_job(53, 3, take_sequence(53, 3), held_da[2], 1, 300));
      held_egress_case("stored items behind a held voice frame", e, '{0, 1, 2}, cases, '{0, 60, 60}, 260,
                       '{3, 1, 0}, 1'b1);
    end

    fetch_case(4, 4);

    // host items share a frame only with the same reason, ingress port, TID and station
    ready_hold[3] = 1'b1;
    for (int p = 0; p < PORTS; p++) begin
      job = new_job(20 * p + 1);
      header = qos_header(1'b1, 4, take_sequence(20 * p + 1, 4));
      put_header(job.bytes, header);
      put_subframe(job.bytes, da_of(LOCAL_NEIGHBOR, 0), source_of(p, 0), 80, 8, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(LOCAL_NEIGHBOR, 1), source_of(p, 1), 81, 8, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, unknown_da(3), source_of(p, 2), 82, 8, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(LOCAL_NEIGHBOR, 0), source_of(p, 3), 83, 1, 0, new_tag(), 1'b1);
      put_subframe(job.bytes, da_of(LOCAL_NEIGHBOR, 0), source_of(p, 4), 84, 8, 0, new_tag(), 1'b0);
      send(p, job);
      send(p, amsdu_job(20 * p + 2, 4, take_sequence(20 * p + 2, 4), da_of(LOCAL_NEIGHBOR, 0), 2, 85));
      send(p, amsdu_job(20 * p + 2, 5, take_sequence(20 * p + 2, 5), da_of(LOCAL_NEIGHBOR, 0), 2, 86));
    end
    while (!ingress_idle()) @(posedge clk);
    wait_cycles(100);
    ready_hold[3] = 1'b0;
    drain(10000);
    check_counters(1'b1);
    clear_counters();

    // line rate of backlogged egress ports
    header_contention_case(4);
    full_rate_case("A-MSDUs at full rate", 1'b0, 2, 2000, 200, 292);
    full_rate_case("MSDUs at full rate", 1'b1, 2, 2000, 200, 293);
    table_read_case("table reads one after another", 7, 0, 3, 1200, 200, 294);
    table_read_case("SEND reads every 10 cycles", 1, 10, 2, 1200, 200, 295);

    // frame choice under short subframes
    choice_case("6-byte subframes", 6, 0, 3000, 296);
    choice_case("6-byte subframes with neighbor reads", 6, 4, 3000, 297);
    choice_case("34-byte subframes with neighbor reads", 34, 4, 1500, 298);
    end_test(1'b1);
  endtask

  task automatic test_random(input int variant);
    watchdog_cycles = 60000;
    set_ready_all(100);
    start_block();
    model.allow_refusal = 1'b1;
    scoreboard.allow_overtake = 1'b1;
    if (variant == 1) begin
      reg_write(16'h004, 700 + $urandom_range(900, 0));
      reg_write(16'h005, 120);
      reg_write(16'h02d, 40);
    end
    for (int phase = 0; phase < 5; phase++) begin
      randomize_ready();
      for (int p = 0; p < PORTS; p++) idle_pct[p] = $urandom_range(99) < 50 ? 0 : $urandom_range(20, 1);
      random_traffic(1500, 1'b0, 40);
    end
    end_test(1'b1);
  endtask

  initial begin
    cycle = 0;
    rst_n = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    s_tdata = '0;
    s_tkeep = '0;
    s_tuser = '0;
    s_tlast = '0;
    s_tvalid = '0;
    m_tready = '0;
    model = new();
    scoreboard = new(model);
    monitors_on = 1'b0;
    watchdog_cycles = 100000;
    barrier_open = 1'b0;
    flush_ingress = 1'b0;
    register_current = null;
    register_gap = 1;
    register_idle = 0;
    register_latency_max = 0;
    table_reads_on = 1'b0;
    table_reads_busy = 1'b0;
    reset_low_cycles = 0;
    rise_edges = 0;
    reset_seen = 1'b0;
    reset_seen_high = 1'b0;
    first_ack_edge = -1;
    block_ready = 1'b0;
    initial_free = 0;
    tag_counter = 0;
    egress_last_activity = 0;
    measure_from = -1;
    measure_to = -1;
    ready_strict = 1'b0;
    choice_misses = 0;
    for (int p = 0; p < PORTS; p++) begin
      current[p] = null;
      beat[p] = 0;
      gap_count[p] = 0;
      idle_pct[p] = 0;
      words_accepted[p] = 0;
      mpdus_started[p] = 0;
      stall_run[p] = 0;
      stall_max[p] = 0;
      accept_next[p] = 0;
      ready_drops[p] = 0;
      idle_cycles[p] = 0;
      last_transfer[p] = -1;
      window_offered[p] = 0;
      window_accepted[p] = 0;
      window_sent[p] = 0;
      window_lost[p] = 0;
      window_lost_between[p] = 0;
      ready_pct[p] = 100;
      ready_hold[p] = 1'b0;
      egress_busy[p] = 1'b0;
      egress_held[p] = 1'b0;
      egress_first_beat[p] = -1;
      egress_frames[p] = 0;
      first_ready_edge[p] = -1;
      frame_before_beat[p] = -1;
      choices_judged[p] = 0;
      choice_closest[p] = 0;
    end
    for (int n = 0; n < 256; n++) begin
      for (int t = 0; t < 8; t++) next_sequence[n][t] = 0;
    end
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    if ($test$plusargs("verbose")) scoreboard.verbose = 1;
    if ($test$plusargs("debug")) scoreboard.verbose = 2;
    $display("test %s, seed %0d, clock %0.3f ns, header window %0d bytes", test_name, seed, period_ns, HEADER_WINDOW_BYTES);

    // outputs are judged only once the reset has reached them
    repeat (6) @(posedge clk);
    monitors_on = 1'b1;
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "reset": test_reset();
      "reset_traffic": test_reset_traffic();
      "parser": test_parser();
      "truncation": test_truncation();
      "cut_through": test_cut_through();
      "admission": test_admission();
      "sequence": test_sequence();
      "aggregation": test_aggregation();
      "random": test_random(0);
      "random_limits": test_random(1);
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $error("unknown test");
        $finish;
      end
    endcase
  end

endmodule
