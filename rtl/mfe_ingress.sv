module mfe_ingress
  import mfe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,
  input  logic         scan_en,

  input  logic [63:0]  s_axis_tdata,
  input  logic [7:0]   s_axis_tkeep,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  s_axis_tuser,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic         lookup_request_valid,
  input  logic         lookup_request_ready,
  output logic [47:0]  lookup_request_da,
  input  logic         lookup_response_valid,
  input  logic         lookup_response_hit,
  input  logic [1:0]   lookup_response_port,
  input  logic [5:0]   lookup_response_neighbor,

  output logic         duplicate_request_valid,
  input  logic         duplicate_request_ready,
  output logic [5:0]   duplicate_request_neighbor,
  output logic [2:0]   duplicate_request_tid,
  output logic [11:0]  duplicate_request_sequence,
  output logic         duplicate_request_retry,
  input  logic         duplicate_response_valid,
  input  logic         duplicate_response_duplicate,

  output logic         admit_request_valid,
  input  logic         admit_request_ready,
  output logic [3:0]   admit_request_queue,
  output logic [4:0]   admit_request_cells,
  output descriptor_t  admit_request_descriptor,
  output logic [1:0]   admit_request_tag,
  input  logic         admit_response_valid,
  input  logic         admit_response_admitted,
  input  logic         admit_response_pool,
  input  logic         admit_response_handover,

  output logic [1:0]   stream_count,
  output logic [127:0] stream_data,
  output logic [1:0]   stream_first,
  output logic [1:0]   stream_last,
  output logic [7:0]   stream_bytes,
  output logic [1:0]   stream_truncated,
  output logic [135:0] stream_item,
  input  logic [1:0]   stream_credit,

  output logic         count_duplicate,
  output logic         count_truncated,
  output logic         count_malformed
);

  localparam int WINDOW_BEATS = HEADER_WINDOW_BYTES / 8;
  localparam int LIMIT_HALVES = MAX_ITEM_BYTES / 4;
  localparam logic HOST = PORT == HOST_PORT;
  localparam logic FIT_AMSDU = 48 <= HEADER_WINDOW_BYTES;
  localparam logic FIT_AMSDU_HT = 52 <= HEADER_WINDOW_BYTES;
  localparam logic FIT_MSDU = 34 <= HEADER_WINDOW_BYTES;
  localparam logic FIT_MSDU_HT = 38 <= HEADER_WINDOW_BYTES;
  localparam int ENTRY_BITS = 70;

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_BODY = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;

  // port register and skid
  logic [1:0]  input_count;
  logic [63:0] head_data;
  logic [7:0]  head_keep;
  logic [7:0]  head_user;
  logic        head_last;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic [7:0]  skid_user;
  logic        skid_last;
  logic        head_valid;
  logic        accept;
  logic        consume;
  logic [1:0]  input_count_next;

  assign head_valid = input_count != 2'd0;
  assign accept = s_axis_tvalid & s_axis_tready;

  always_comb begin
    input_count_next = input_count;
    if (accept & ~consume) begin
      input_count_next = input_count + 2'd1;
    end else if (~accept & consume) begin
      input_count_next = input_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_count <= 2'd0;
      s_axis_tready <= 1'b0;
    end else begin
      input_count <= input_count_next;
      s_axis_tready <= init_done & (input_count_next != 2'd2);
    end
  end

  logic        head_from_skid;
  logic        head_from_input;

  assign head_from_skid = consume & (input_count == 2'd2);
  assign head_from_input = accept & ((input_count == 2'd0) | (consume & (input_count == 2'd1)));

  always_ff @(posedge clk) begin
    if (head_from_skid | head_from_input) begin
      head_data <= head_from_skid ? skid_data : s_axis_tdata;
      head_keep <= head_from_skid ? skid_keep : s_axis_tkeep;
      head_user <= head_from_skid ? skid_user : s_axis_tuser[7:0];
      head_last <= head_from_skid ? skid_last : s_axis_tlast;
    end
    if (accept & ((input_count == 2'd1 & ~consume) | (input_count == 2'd2))) begin
      skid_data <= s_axis_tdata;
      skid_keep <= s_axis_tkeep;
      skid_user <= s_axis_tuser[7:0];
      skid_last <= s_axis_tlast;
    end
  end

  // beat bytes and halves
  logic [3:0]  head_bytes;
  logic [2:0]  half_bytes [2];
  logic [31:0] half_data [2];

  always_comb begin
    head_bytes = 4'd8;
    if (head_last) begin
      head_bytes = 4'd1;
      for (int i = 1; i < 8; i++) begin
        if (head_keep[i]) begin
          head_bytes = 4'(i + 1);
        end
      end
    end
    half_bytes[0] = (head_bytes >= 4'd4) ? 3'd4 : head_bytes[2:0];
    half_bytes[1] = (head_bytes >= 4'd8) ? 3'd4 : ((head_bytes > 4'd4) ? 3'(head_bytes - 4'd4) : 3'd0);
    half_data[0] = head_data[31:0];
    half_data[1] = head_data[63:32];
  end

  // header window
  logic [2:0] beat;
  logic       capturing;
  logic       window_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_BEATS-1:0][63:0] window;
  /* verilator lint_on UNUSEDSIGNAL */

  // compared at full width, because a 64-byte window has 8 beats
  assign capturing = consume & (int'(beat) < WINDOW_BEATS);

  mfe_clock_gate u_window_gate (
    .clk       (clk),
    .enable    (capturing),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  // fields past the header checks are held for the whole window but read by no rule
  always_ff @(posedge window_clk) begin
    for (int i = 0; i < WINDOW_BEATS; i++) begin
      if (capturing & (beat == 3'(i))) begin
        window[i] <= head_data;
      end
    end
  end

  // fifo
  logic [1:0]  fifo_write_count;
  logic [4:0]  fifo_write_base;
  logic [4:0]  fifo_write_next;
  logic [ENTRY_BITS-1:0] fifo_write_word [2];
  logic [1:0]  fifo_read_count;
  logic [ENTRY_BITS-1:0] fifo_read_word0;
  logic [ENTRY_BITS-1:0] fifo_read_word1;
  logic [4:0]  fifo_write_pointer;
  logic [4:0]  fifo_used;

  mfe_ingress_fifo #(
    .WIDTH (ENTRY_BITS)
  ) u_fifo (
    .clk           (clk),
    .reset         (reset),
    .write_count   (fifo_write_count),
    .write_base    (fifo_write_base),
    .write_next    (fifo_write_next),
    .write_word0   (fifo_write_word[0]),
    .write_word1   (fifo_write_word[1]),
    .read_count    (fifo_read_count),
    .read_word0    (fifo_read_word0),
    .read_word1    (fifo_read_word1),
    .write_pointer (fifo_write_pointer),
    .used          (fifo_used)
  );

  // parser state
  logic [1:0]  mode;
  logic        frame_amsdu;
  logic        skip_low;
  logic [4:0]  frame_start;
  logic [7:0]  frame_station;
  logic [2:0]  frame_tid;
  logic        item_open;
  logic [1:0]  item_kind;
  logic [2:0]  item_index;
  logic        item_length_known;
  logic [14:0] item_remaining;
  logic [2:0]  item_last_bytes;
  logic        item_drop;
  logic        item_owns_entry;
  logic [4:0]  item_start;
  logic        hold_valid;
  logic [31:0] hold;

  // entry: the item whose lookup and admission are being prepared
  logic        entry_valid;
  logic        entry_discarded;
  logic [1:0]  entry_kind;
  logic        entry_lookup_wait;
  logic        entry_lookup_done;
  logic        entry_hit;
  logic [1:0]  entry_port;
  logic [5:0]  entry_neighbor;
  logic        entry_length_known;
  logic [11:0] entry_length;
  logic        entry_ttl_known;
  logic        entry_ttl_expired;
  logic        entry_ended;
  logic [2:0]  entry_tid;
  logic [7:0]  entry_station;

  // duplicate verdict of the current mpdu
  logic        verdict_valid;
  logic        verdict_duplicate;
  logic        duplicate_wait;

  // next state from the beat
  logic [1:0]  n_mode;
  logic        n_frame_amsdu;
  logic        n_skip_low;
  logic [4:0]  n_frame_start;
  logic [7:0]  n_frame_station;
  logic [2:0]  n_frame_tid;
  logic        n_item_open;
  logic [1:0]  n_item_kind;
  logic [2:0]  n_item_index;
  logic        n_item_length_known;
  logic [14:0] n_item_remaining;
  logic [2:0]  n_item_last_bytes;
  logic        n_item_drop;
  logic        n_item_owns_entry;
  logic [4:0]  n_item_start;
  logic        n_hold_valid;
  logic [31:0] n_hold;
  logic [4:0]  next_position;
  logic [2:0]  beat_next;

  // beat events
  logic        decision;
  logic        fast_path;
  logic        assign_entry;
  logic [1:0]  assign_kind;
  logic [47:0] assign_da;
  logic        assign_lookup;
  logic        entry_set_length;
  logic [11:0] entry_set_length_value;
  logic        entry_set_ttl;
  logic        entry_set_ttl_expired;
  logic        entry_set_ended;
  logic        entry_discard;
  logic        need_entry;
  logic        event_truncated;
  logic        event_malformed;
  logic        start_duplicate;
  logic        host_verdict;
  // not read on the host port
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] header_sequence;
  logic        header_retry;
  /* verilator lint_on UNUSEDSIGNAL */

  // header checks
  // whole header bytes, not every flag is read
  logic [5:0]  fc0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  fc1;
  logic [7:0]  qos0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] sequence_control;
  logic        qos1;
  logic        rules_ok;
  logic        fits;

  always_comb begin
    fc0 = window[0][7:2];
    fc1 = window[0][15:8];
    sequence_control = window[2][63:48];
    qos0 = head_data[55:48];
    qos1 = head_data[56];
    header_sequence = sequence_control[15:4];
    header_retry = fc1[3];
    if (qos0[7]) begin
      fits = fc1[7] ? FIT_AMSDU_HT : FIT_AMSDU;
    end else begin
      fits = fc1[7] ? FIT_MSDU_HT : FIT_MSDU;
    end
    rules_ok = (fc0 == 6'b100010) & fc1[0] & fc1[1] & ~fc1[2] & (sequence_control[3:0] == 4'd0) & qos1 & ~qos0[3] & (HOST | (frame_station[7:6] == 2'd0)) & fits;
  end

  // beat processing
  logic [2:0]  b;
  logic [31:0] d;
  logic        frame_end;
  logic        natural_end;
  logic        ends;
  logic        truncated;
  logic [2:0]  kept;
  logic [15:0] subframe_length;
  logic [14:0] halves_after;
  logic        malformed;
  logic [1:0]  words;
  logic [ENTRY_BITS-1:0] word [2];
  logic [4:0]  first_position;
  logic [1:0]  last_bytes_low;

  always_comb begin
    n_mode = mode;
    n_frame_amsdu = frame_amsdu;
    n_skip_low = skip_low;
    n_frame_start = frame_start;
    n_frame_station = frame_station;
    n_frame_tid = frame_tid;
    n_item_open = item_open;
    n_item_kind = item_kind;
    n_item_index = item_index;
    n_item_length_known = item_length_known;
    n_item_remaining = item_remaining;
    n_item_last_bytes = item_last_bytes;
    n_item_drop = item_drop;
    n_item_owns_entry = item_owns_entry;
    n_item_start = item_start;
    n_hold_valid = hold_valid;
    n_hold = hold;
    next_position = fifo_write_pointer;
    first_position = fifo_write_pointer;
    words = 2'd0;
    word[0] = '0;
    word[1] = '0;
    beat_next = (beat == 3'd7) ? beat : beat + 3'd1;
    decision = 1'b0;
    fast_path = 1'b0;
    assign_entry = 1'b0;
    assign_kind = KIND_SUBFRAME;
    assign_da = {half_data[0][15:0], hold};
    assign_lookup = 1'b0;
    entry_set_length = 1'b0;
    entry_set_length_value = '0;
    entry_set_ttl = 1'b0;
    entry_set_ttl_expired = 1'b0;
    entry_set_ended = 1'b0;
    entry_discard = 1'b0;
    event_truncated = 1'b0;
    event_malformed = 1'b0;
    start_duplicate = 1'b0;
    host_verdict = 1'b0;
    b = '0;
    d = '0;
    frame_end = 1'b0;
    natural_end = 1'b0;
    ends = 1'b0;
    truncated = 1'b0;
    kept = '0;
    subframe_length = '0;
    halves_after = '0;
    malformed = 1'b0;
    last_bytes_low = '0;

    if (head_last) begin
      beat_next = 3'd0;
    end

    case (mode)
      MODE_HEADER: begin
        if (beat == 3'd0) begin
          n_frame_start = fifo_write_pointer;
          n_frame_station = HOST ? 8'd0 : head_user;
        end
        if ((beat == 3'd3) | head_last) begin
          decision = 1'b1;
          fast_path = rules_ok & (beat == 3'd3) & ~head_last;
          n_frame_tid = qos0[2:0];
          n_frame_amsdu = qos0[7];
          if (!fast_path) begin
            // whole mpdu, the beats before were written ahead
            assign_entry = 1'b1;
            assign_kind = KIND_MPDU;
            host_verdict = 1'b1;
            n_mode = MODE_BODY;
            n_frame_amsdu = 1'b0;
            n_item_open = 1'b1;
            n_item_kind = KIND_MPDU;
            n_item_index = 3'd5;
            n_item_length_known = 1'b1;
            n_item_remaining = 15'(LIMIT_HALVES) - {10'd0, beat, 1'b0};
            n_item_last_bytes = 3'd4;
            n_item_drop = 1'b0;
            n_item_owns_entry = 1'b1;
            n_item_start = frame_start;
            if (beat == 3'd0) begin
              n_item_start = fifo_write_pointer;
            end
            n_hold_valid = 1'b0;
          end else begin
            next_position = frame_start;
            first_position = frame_start;
            n_mode = MODE_BODY;
            n_skip_low = fc1[7];
            start_duplicate = ~HOST;
            host_verdict = HOST;
            if (qos0[7]) begin
              n_item_open = 1'b0;
            end else begin
              // stored form: mesh da, mesh sa, four zero bytes
              assign_entry = 1'b1;
              assign_kind = KIND_MSDU;
              assign_da = window[2][47:0];
              assign_lookup = 1'b1;
              words = 2'd2;
              word[0] = {1'b0, 1'b0, 4'd8, head_data[15:0], window[2][47:0]};
              word[1] = {1'b0, 1'b0, 4'd8, 32'd0, head_data[47:16]};
              next_position = frame_start + 5'd2;
              n_item_open = 1'b1;
              n_item_kind = KIND_MSDU;
              n_item_index = 3'd4;
              n_item_length_known = 1'b1;
              n_item_remaining = 15'(LIMIT_HALVES - 4);
              n_item_last_bytes = 3'd4;
              n_item_drop = 1'b0;
              n_item_owns_entry = 1'b1;
              n_item_start = frame_start;
              n_hold_valid = 1'b0;
            end
          end
        end else begin
          // written ahead in case the frame goes whole to the host
          words = 2'd1;
          word[0] = {1'b0, 1'b0, 4'd8, head_data};
          next_position = fifo_write_pointer + 5'd1;
        end
      end
      MODE_SKIP: begin
        if (head_last) begin
          n_mode = MODE_HEADER;
        end
      end
      default: begin
      end
    endcase

    // item halves
    if ((n_mode == MODE_BODY) & ~(decision & fast_path)) begin
      for (int h = 0; h < 2; h++) begin
        b = half_bytes[h];
        d = half_data[h];
        frame_end = head_last & ((h == 1) | (half_bytes[1] == 3'd0));
        if ((b != 3'd0) & ~((h == 0) & n_skip_low) & (n_mode == MODE_BODY)) begin
          if (~n_item_open & n_frame_amsdu) begin
            n_item_open = 1'b1;
            n_item_kind = KIND_SUBFRAME;
            n_item_index = 3'd0;
            n_item_length_known = 1'b0;
            n_item_drop = 1'b0;
            n_item_owns_entry = 1'b0;
            n_item_start = next_position;
            n_hold_valid = 1'b0;
          end
          if (n_item_open) begin
            // subframe fields
            if ((n_item_kind == KIND_SUBFRAME) & ~n_item_drop) begin
              if (n_item_index == 3'd1) begin
                assign_entry = 1'b1;
                assign_kind = KIND_SUBFRAME;
                assign_da = {d[15:0], n_hold};
                assign_lookup = 1'b1;
                n_item_owns_entry = 1'b1;
              end
              if ((n_item_index == 3'd3) & (b >= 3'd2)) begin
                subframe_length = {d[7:0], d[15:8]};
                halves_after = 15'(({1'b0, subframe_length} + 17'd1) >> 2);
                malformed = (subframe_length < 16'd2) | (subframe_length > 16'(MAX_MSDU_BYTES));
                n_item_length_known = 1'b1;
                n_item_remaining = halves_after + 15'd1;
                last_bytes_low = subframe_length[1:0] + 2'd1;
                n_item_last_bytes = {1'b0, last_bytes_low} + 3'd1;
                if (malformed) begin
                  event_malformed = 1'b1;
                  entry_discard = n_item_owns_entry;
                  n_item_owns_entry = 1'b0;
                  n_item_drop = 1'b1;
                  next_position = n_item_start;
                end else begin
                  entry_set_length = 1'b1;
                  entry_set_length_value = 12'(subframe_length + 16'd14);
                  entry_set_ttl = b == 3'd4;
                  entry_set_ttl_expired = d[31:25] == 7'd0;
                end
              end
            end
            if ((n_item_kind == KIND_MSDU) & (n_item_index == 3'd4) & (b >= 3'd2)) begin
              entry_set_ttl = 1'b1;
              entry_set_ttl_expired = d[15:9] == 7'd0;
            end

            natural_end = n_item_length_known & (n_item_remaining == 15'd1);
            ends = natural_end | frame_end;
            if ((n_item_kind == KIND_SUBFRAME) & ~n_item_length_known) begin
              if (frame_end) begin
                // too short for a subframe header: forget its words and its entry
                if (n_item_owns_entry & assign_entry) begin
                  assign_entry = 1'b0;
                end else begin
                  // keep a discard of the first half (a malformed subframe before the tail)
                  entry_discard = entry_discard | n_item_owns_entry;
                end
                n_item_owns_entry = 1'b0;
                n_item_open = 1'b0;
                words = words - 2'(next_position - n_item_start);
                next_position = n_item_start;
              end else if (n_hold_valid) begin
                word[words[0]] = {1'b0, 1'b0, 4'd8, d, n_hold};
                words = words + 2'd1;
                next_position = next_position + 5'd1;
                n_hold_valid = 1'b0;
              end else begin
                n_hold = d;
                n_hold_valid = 1'b1;
              end
            end else begin
              kept = (natural_end & (b > n_item_last_bytes)) ? n_item_last_bytes : b;
              if (n_item_kind == KIND_SUBFRAME) begin
                truncated = frame_end & (~natural_end | (b < n_item_last_bytes));
              end else begin
                truncated = natural_end & ~frame_end;
              end
              if (~n_item_drop) begin
                if (n_hold_valid) begin
                  word[words[0]] = {truncated & ends, ends, 4'd4 + {1'b0, kept}, d, n_hold};
                  words = words + 2'd1;
                  next_position = next_position + 5'd1;
                  n_hold_valid = 1'b0;
                end else if (ends) begin
                  word[words[0]] = {truncated, 1'b1, {1'b0, kept}, 32'd0, d};
                  words = words + 2'd1;
                  next_position = next_position + 5'd1;
                end else begin
                  n_hold = d;
                  n_hold_valid = 1'b1;
                end
                if (ends) begin
                  event_truncated = truncated;
                  entry_set_ended = n_item_owns_entry;
                  n_item_owns_entry = 1'b0;
                end
              end
              if (ends) begin
                n_item_open = 1'b0;
                if (truncated & ~frame_end) begin
                  n_mode = MODE_SKIP;
                end
              end
            end
            n_item_remaining = n_item_remaining - 15'd1;
            if (n_item_index != 3'd7) begin
              n_item_index = n_item_index + 3'd1;
            end
          end
        end else if ((b != 3'd0) & (h == 0) & n_skip_low & n_item_open & (n_item_kind == KIND_MSDU) & frame_end) begin
          // empty msdu behind ht control: close the stored form at its second word
          words = 2'd1;
          word[0] = {1'b0, 1'b1, 4'd8, 32'd0, window[3][47:16]};
          first_position = n_item_start + 5'd1;
          next_position = n_item_start + 5'd2;
          entry_set_ended = n_item_owns_entry;
          n_item_owns_entry = 1'b0;
          n_item_open = 1'b0;
        end
      end
      n_skip_low = 1'b0;
      if (head_last) begin
        n_mode = MODE_HEADER;
        n_item_open = 1'b0;
      end
    end
  end

  // entries needed this beat
  assign need_entry = assign_entry | decision;

  // stall
  logic        entry_lookup_ok;
  logic        entry_fields_ok;
  logic        entry_complete;
  logic        entry_duplicate;
  logic        entry_to_admit;
  logic        entry_to_drop;
  logic        entry_release;
  logic        entry_busy;
  logic [1:0]  returned_last;
  logic        fifo_room;
  logic        stall;

  // the entry can take the next item in the cycle that it hands its own on
  assign entry_busy = entry_valid & ~(entry_to_admit | entry_to_drop | entry_release);
  assign fifo_room = fifo_used <= 5'(FIFO_WORDS - 2);
  assign stall = ~fifo_room | (need_entry & entry_busy) | (decision & (duplicate_request_valid | duplicate_wait));
  assign consume = head_valid & ~stall;

  assign fifo_write_count = consume ? words : 2'd0;
  assign fifo_write_base = first_position;
  assign fifo_write_next = consume ? next_position : fifo_write_pointer;
  assign fifo_write_word[0] = word[0];
  assign fifo_write_word[1] = word[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      mode <= MODE_HEADER;
      beat <= 3'd0;
      item_open <= 1'b0;
      hold_valid <= 1'b0;
      skip_low <= 1'b0;
      item_owns_entry <= 1'b0;
    end else if (consume) begin
      mode <= n_mode;
      beat <= beat_next;
      item_open <= n_item_open;
      hold_valid <= n_hold_valid;
      skip_low <= n_skip_low;
      item_owns_entry <= n_item_owns_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (consume) begin
      frame_amsdu <= n_frame_amsdu;
      frame_start <= n_frame_start;
      frame_station <= n_frame_station;
      frame_tid <= n_frame_tid;
      item_kind <= n_item_kind;
      item_index <= n_item_index;
      item_length_known <= n_item_length_known;
      item_remaining <= n_item_remaining;
      item_last_bytes <= n_item_last_bytes;
      item_drop <= n_item_drop;
      item_start <= n_item_start;
      hold <= n_hold;
    end
  end

  // entry
  logic        lookup_hit;
  logic [1:0]  lookup_port;
  logic [5:0]  lookup_neighbor;
  logic        admit_busy;
  logic [1:0]  busy;
  logic [1:0]  ready_count;
  logic        ready_push;

  always_comb begin
    lookup_hit = entry_lookup_done ? entry_hit : lookup_response_hit;
    lookup_port = entry_lookup_done ? entry_port : lookup_response_port;
    lookup_neighbor = entry_lookup_done ? entry_neighbor : lookup_response_neighbor;
    entry_lookup_ok = (entry_kind == KIND_MPDU) | entry_lookup_done | (entry_lookup_wait & lookup_response_valid);
    case (entry_kind)
      KIND_SUBFRAME: entry_fields_ok = entry_length_known & (entry_ttl_known | entry_ended);
      KIND_MSDU: entry_fields_ok = entry_ttl_known | entry_ended;
      default: entry_fields_ok = 1'b1;
    endcase
    entry_complete = entry_valid & ~entry_discarded & entry_lookup_ok & entry_fields_ok & ((entry_kind == KIND_MPDU) | verdict_valid);
    entry_duplicate = (entry_kind != KIND_MPDU) & verdict_duplicate;
    entry_to_admit = entry_complete & ~entry_duplicate & (~admit_busy | admit_response_valid) & ((busy != 2'(STORING_ITEMS)) | (returned_last != 2'd0)) & ((ready_count + {1'b0, admit_busy}) <= 2'd1);
    entry_to_drop = entry_complete & entry_duplicate & ~admit_busy & (ready_count != 2'd2);
    entry_release = entry_valid & entry_discarded & ~lookup_request_valid & (~entry_lookup_wait | lookup_response_valid);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      lookup_request_valid <= 1'b0;
      entry_lookup_wait <= 1'b0;
    end else begin
      if (lookup_request_valid & lookup_request_ready) begin
        lookup_request_valid <= 1'b0;
        entry_lookup_wait <= 1'b1;
      end
      if (entry_lookup_wait & lookup_response_valid) begin
        entry_lookup_wait <= 1'b0;
      end
      if (entry_to_admit | entry_to_drop | entry_release) begin
        entry_valid <= 1'b0;
      end
      if (consume & assign_entry) begin
        entry_valid <= 1'b1;
        lookup_request_valid <= assign_lookup;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_lookup_wait & lookup_response_valid) begin
      entry_lookup_done <= 1'b1;
      entry_hit <= lookup_response_hit;
      entry_port <= lookup_response_port;
      entry_neighbor <= lookup_response_neighbor;
    end
    if (consume) begin
      if (entry_set_length) begin
        entry_length_known <= 1'b1;
        entry_length <= entry_set_length_value;
      end
      if (entry_set_ttl) begin
        entry_ttl_known <= 1'b1;
        entry_ttl_expired <= entry_set_ttl_expired;
      end
      if (entry_set_ended) begin
        entry_ended <= 1'b1;
      end
      if (entry_discard) begin
        entry_discarded <= 1'b1;
      end
      if (assign_entry) begin
        entry_discarded <= 1'b0;
        entry_kind <= assign_kind;
        lookup_request_da <= assign_da;
        entry_lookup_done <= 1'b0;
        entry_length_known <= 1'b0;
        entry_length <= '0;
        entry_ttl_known <= 1'b0;
        entry_ttl_expired <= 1'b1;
        entry_ended <= entry_set_ended;
        entry_tid <= (assign_kind == KIND_MPDU) ? 3'd0 : n_frame_tid;
        entry_station <= n_frame_station;
        if (entry_set_ttl) begin
          entry_ttl_known <= 1'b1;
          entry_ttl_expired <= entry_set_ttl_expired;
        end
      end
    end
  end

  // duplicate check
  always_ff @(posedge clk) begin
    if (reset) begin
      duplicate_request_valid <= 1'b0;
      duplicate_wait <= 1'b0;
      verdict_valid <= 1'b0;
      count_duplicate <= 1'b0;
    end else begin
      count_duplicate <= 1'b0;
      if (duplicate_request_valid & duplicate_request_ready) begin
        duplicate_request_valid <= 1'b0;
        duplicate_wait <= 1'b1;
      end
      if (duplicate_wait & duplicate_response_valid) begin
        duplicate_wait <= 1'b0;
        verdict_valid <= 1'b1;
        count_duplicate <= duplicate_response_duplicate;
      end
      if (consume & start_duplicate) begin
        duplicate_request_valid <= 1'b1;
        verdict_valid <= 1'b0;
      end
      if (consume & host_verdict) begin
        verdict_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (duplicate_wait & duplicate_response_valid) begin
      verdict_duplicate <= duplicate_response_duplicate;
    end
    if (consume & host_verdict) begin
      verdict_duplicate <= 1'b0;
    end
  end

  // the host port never asks, so its request fields are tied off
  if (HOST) begin : g_host_request
    assign duplicate_request_neighbor = 6'd0;
    assign duplicate_request_tid = 3'd0;
    assign duplicate_request_sequence = 12'd0;
    assign duplicate_request_retry = 1'b0;
  end else begin : g_mesh_request
    always_ff @(posedge clk) begin
      if (consume & start_duplicate) begin
        duplicate_request_neighbor <= frame_station[5:0];
        duplicate_request_tid <= qos0[2:0];
        duplicate_request_sequence <= header_sequence;
        duplicate_request_retry <= header_retry;
      end
    end
  end

  // parser counters
  always_ff @(posedge clk) begin
    if (reset) begin
      count_truncated <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      count_truncated <= consume & event_truncated;
      count_malformed <= consume & event_malformed;
    end
  end

  // admission request
  logic [1:0]  access;
  logic [3:0]  queue;
  logic [1:0]  reason;
  logic [4:0]  cells;
  logic [1:0]  tag;
  item_t       admit_item;

  always_comb begin
    access = access_category(entry_tid);
    reason = REASON_MISS;
    queue = {2'(HOST_PORT), access};
    if (entry_kind == KIND_MPDU) begin
      reason = REASON_MPDU;
      queue = {2'(HOST_PORT), 2'd1};
    end else if (entry_ttl_expired | ~entry_ttl_known) begin
      reason = REASON_TTL;
    end else if (lookup_hit & (lookup_port == 2'(HOST_PORT))) begin
      reason = REASON_LOCAL;
    end else if (lookup_hit) begin
      queue = {lookup_port, access};
    end
    cells = 5'(MAX_ITEM_CELLS);
    if (entry_kind == KIND_SUBFRAME) begin
      cells = 5'((entry_length + 12'd127) >> 7);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_request_valid <= 1'b0;
      admit_busy <= 1'b0;
      tag <= 2'd0;
    end else begin
      if (admit_request_valid & admit_request_ready) begin
        admit_request_valid <= 1'b0;
      end
      if (admit_response_valid) begin
        admit_busy <= 1'b0;
      end
      if (entry_to_admit) begin
        admit_request_valid <= 1'b1;
        admit_busy <= 1'b1;
        tag <= tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (entry_to_admit) begin
      admit_request_queue <= queue;
      admit_request_cells <= cells;
      admit_request_tag <= tag;
      admit_request_descriptor.first_cell <= '0;
      admit_request_descriptor.first_bank <= '0;
      admit_request_descriptor.last_cell <= '0;
      admit_request_descriptor.length <= (entry_kind == KIND_SUBFRAME) ? entry_length : 12'd0;
      admit_request_descriptor.kind <= entry_kind;
      admit_request_descriptor.pool <= 1'b0;
      admit_request_descriptor.ingress_port <= 2'(PORT);
      admit_request_descriptor.neighbor <= (entry_kind == KIND_MPDU) ? 6'd0 : lookup_neighbor;
      admit_request_descriptor.tid <= entry_tid;
      admit_request_descriptor.reason <= reason;
      admit_request_descriptor.station <= entry_station;
    end
  end

  always_comb begin
    admit_item.queue = admit_request_queue;
    admit_item.cells_reserved = admit_request_cells;
    admit_item.tag = admit_request_tag;
    admit_item.handover = admit_response_handover;
    admit_item.descriptor = admit_request_descriptor;
    admit_item.descriptor.pool = admit_response_pool;
  end

  // answered items, oldest first
  logic [1:0]  ready_valid;
  logic [1:0]  ready_send;
  item_t       ready_item [2];
  logic        ready_pop;
  logic        push_send;

  logic        head_valid_item;
  logic        head_send;
  item_t       head_item;
  logic        bypass;

  assign ready_count = {1'b0, ready_valid[0]} + {1'b0, ready_valid[1]};
  assign ready_push = (admit_busy & admit_response_valid) | entry_to_drop;
  assign push_send = admit_busy & admit_response_valid & admit_response_admitted;

  // an answer reaches the reader in its own cycle when nothing waits ahead of it
  assign bypass = ~ready_valid[0] & ready_push;
  assign head_valid_item = ready_valid[0] | bypass;
  assign head_send = ready_valid[0] ? ready_send[0] : push_send;
  assign head_item = ready_valid[0] ? ready_item[0] : admit_item;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_valid <= 2'b00;
    end else begin
      if (ready_pop & bypass) begin
        ready_valid <= 2'b00;
      end else if (ready_pop) begin
        ready_valid[0] <= ready_valid[1];
        ready_valid[1] <= 1'b0;
        if (ready_push) begin
          ready_valid[ready_valid[1]] <= 1'b1;
        end
      end else if (ready_push) begin
        ready_valid[ready_valid[0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_pop) begin
      ready_send[0] <= ready_send[1];
      ready_item[0] <= ready_item[1];
      if (ready_push) begin
        ready_send[ready_valid[1]] <= push_send;
        ready_item[ready_valid[1]] <= admit_item;
      end
    end else if (ready_push) begin
      ready_send[ready_valid[0]] <= push_send;
      ready_item[ready_valid[0]] <= admit_item;
    end
  end

  // reader: admitted words to the write stream, others dropped
  logic [4:0]  send_pointer;
  logic [4:0]  return_pointer;
  logic [4:0]  in_flight;
  logic [4:0]  credits;
  logic [15:0] last_ring;
  logic        item_started;
  logic [1:0]  read_limit;
  logic [1:0]  read_count;
  logic        read_last;

  assign in_flight = send_pointer - return_pointer;
  assign credits = 5'(STATION_WORDS) - in_flight + {3'd0, stream_credit};

  always_comb begin
    read_limit = 2'd2;
    if (head_send & (credits < 5'd2)) begin
      read_limit = credits[1:0];
    end
    if (fifo_used < 5'd2) begin
      if (fifo_used[0] == 1'b0) begin
        read_limit = 2'd0;
      end else if (read_limit == 2'd2) begin
        read_limit = 2'd1;
      end
    end
    if (~head_valid_item) begin
      read_limit = 2'd0;
    end
    read_count = read_limit;
    if ((read_limit == 2'd2) & fifo_read_word0[68]) begin
      read_count = 2'd1;
    end
    read_last = ((read_count == 2'd1) & fifo_read_word0[68]) | ((read_count == 2'd2) & fifo_read_word1[68]);
    ready_pop = read_last;
  end

  assign fifo_read_count = read_count;

  always_comb begin
    returned_last = 2'd0;
    if (stream_credit != 2'd0) begin
      returned_last = {1'b0, last_ring[return_pointer[3:0]]};
    end
    if (stream_credit == 2'd2) begin
      returned_last = returned_last + {1'b0, last_ring[4'(return_pointer[3:0] + 4'd1)]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      send_pointer <= 5'd0;
      return_pointer <= 5'd0;
      item_started <= 1'b0;
      stream_count <= 2'd0;
      busy <= 2'd0;
    end else begin
      return_pointer <= return_pointer + {3'd0, stream_credit};
      stream_count <= 2'd0;
      if (read_count != 2'd0) begin
        item_started <= ~read_last;
        if (head_send) begin
          send_pointer <= send_pointer + {3'd0, read_count};
          stream_count <= read_count;
        end
      end
      busy <= busy + {1'b0, entry_to_admit} - {1'b0, admit_busy & admit_response_valid & ~admit_response_admitted} - returned_last;
    end
  end

  always_ff @(posedge clk) begin
    if ((read_count != 2'd0) & head_send) begin
      last_ring[send_pointer[3:0]] <= fifo_read_word0[68];
      if (read_count == 2'd2) begin
        last_ring[4'(send_pointer[3:0] + 4'd1)] <= fifo_read_word1[68];
      end
      stream_data <= {fifo_read_word1[63:0], fifo_read_word0[63:0]};
      stream_bytes <= {fifo_read_word1[67:64], fifo_read_word0[67:64]};
      stream_last <= {fifo_read_word1[68] & (read_count == 2'd2), fifo_read_word0[68]};
      stream_truncated <= {fifo_read_word1[69], fifo_read_word0[69]};
      stream_first <= {1'b0, ~item_started};
      if (~item_started) begin
        stream_item <= {head_item, head_item};
      end
    end
  end

endmodule
