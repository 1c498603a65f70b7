module mfe_egress
  import mfe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              init_done,
  input  logic [47:0]       own_address,
  input  logic [11:0]       max_amsdu,

  // egress port
  output logic [63:0]       m_axis_tdata,
  output logic [7:0]        m_axis_tkeep,
  output logic [15:0]       m_axis_tuser,
  output logic              m_axis_tlast,
  output logic              m_axis_tvalid,
  input  logic              m_axis_tready,

  // buffer manager
  input  logic [3:0]        head_valid,
  input  logic [4*56-1:0]   head_descriptor,
  input  logic [3:0]        head_waiting,
  output logic              pop_valid,
  output logic [1:0]        pop_ac,
  output logic              egress_idle,
  input  logic              handover_valid,
  input  descriptor_t       handover_descriptor,
  input  logic [1:0]        handover_tag,
  input  logic [1:0]        handover_ac,
  output logic              release_valid,
  output logic [3:0]        release_queue,
  output logic              release_pool,
  output logic [4:0]        release_cells,

  // header
  output logic              header_request_valid,
  input  logic              header_request_ready,
  output logic [5:0]        header_request_neighbor,
  output logic [2:0]        header_request_tid,
  input  logic              header_response_valid,
  input  logic [47:0]       header_response_address,
  input  logic [11:0]       header_response_sequence,

  // read stream
  output logic              read_item_valid,
  output logic              read_item_handover,
  output logic [1:0]        read_item_tag,
  output logic [1:0]        read_item_port,
  output logic [1:0]        read_item_kind,
  output logic [7:0]        read_item_first_cell,
  output logic [3:0]        read_item_first_bank,
  output logic [7:0]        read_item_last_cell,
  output logic [11:0]       read_item_length,
  input  logic              read_done_valid,
  input  logic [4:0]        read_done_cells,
  input  logic [1:0]        read_near_end,
  input  logic              read_final_valid,
  input  logic [11:0]       read_final_length,
  input  logic              read_final_truncated,
  output logic [1:0]        egress_credit,
  input  logic [1:0]        egress_word_count,
  input  logic [127:0]      egress_word_data,
  input  logic [1:0]        egress_word_last,
  input  logic [7:0]        egress_word_bytes,
  input  logic [1:0]        egress_word_abort,
  input  logic [1:0]        egress_word_ttl_high,
  input  logic [1:0]        egress_word_ttl_low
);

  localparam int EGRESS_WORDS = 12;
  localparam int INFO_ITEMS = 8;
  localparam logic HOST = (PORT == HOST_PORT);

  localparam logic [2:0] STATE_START = 3'd0;
  localparam logic [2:0] STATE_HEADER1 = 3'd1;
  localparam logic [2:0] STATE_HEADER2 = 3'd2;
  localparam logic [2:0] STATE_HEADER3 = 3'd3;
  localparam logic [2:0] STATE_BODY = 3'd4;
  localparam logic [2:0] STATE_FLUSH = 3'd5;

  function automatic logic [7:0] keep_of(input logic [3:0] bytes);
    logic [7:0] keep;
    for (int i = 0; i < 8; i++) begin
      keep[i] = 4'(i) < bytes;
    end
    return keep;
  endfunction

  function automatic logic [12:0] round_up4(input logic [12:0] bytes);
    return (bytes + 13'd3) & ~13'd3;
  endfunction

  // scheduler

  descriptor_t heads [4];
  logic [3:0]  eligible;
  logic [1:0]  pick;
  logic        pick_ready;
  logic        go;
  logic        close_now;

  // frame being collected
  logic        frame_open;
  logic        frame_waiting;
  logic [1:0]  frame_ac;
  // frame_ac as a mask, which keeps the choice of the next frame short
  logic [3:0]  frame_queue;
  logic [12:0] frame_bytes;
  logic [5:0]  frame_neighbor;
  logic [2:0]  frame_tid;
  logic [1:0]  frame_reason;
  logic [1:0]  frame_port;
  logic [7:0]  frame_station;

  logic [1:0]  read_count;
  logic [2:0]  state;
  logic        header_waiting;
  logic [1:0]  header_slot;

  // frame records, one being sent and up to two collected
  logic [1:0]        record_count;
  logic [1:0]        record_write;
  logic [1:0]        record_read;
  logic [2:0][14:0]  record_user;
  logic [2:0][2:0]   record_tid;
  logic [2:0]        record_amsdu;
  logic [2:0]        record_msdu;
  logic [2:0][47:0]  record_address;
  logic [2:0][11:0]  record_sequence;
  logic [2:0]        record_ready;

  // items issued and not yet sent, first of a frame or appended
  logic [INFO_ITEMS-1:0] info_first;
  logic [2:0]            info_write;
  logic [2:0]            info_read;
  logic [3:0]            info_count;

  // items in the read stream, for the release
  logic [1:0][1:0] issued_ac;
  logic [1:0]      issued_pool;
  logic            issued_write;
  logic            issued_read;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      heads[a] = descriptor_t'(head_descriptor[a*56 +: 56]);
    end
    // the head of a queue popped last cycle is still shown this cycle
    eligible = head_valid & ~({4{pop_valid}} & (4'b0001 << pop_ac));
    // a queue whose next head is still being read holds back every queue below it
    pick = 2'd0;
    pick_ready = 1'b0;
    for (int a = 0; a < 4; a++) begin
      if (eligible[a]) begin
        pick = 2'(a);
        pick_ready = 1'b1;
      end else if (head_waiting[a]) begin
        pick_ready = 1'b0;
      end
    end
  end

  descriptor_t tail_head;
  logic        key_match;
  logic        fits;
  logic        appendable;
  logic        room;
  logic        read_ending;
  logic        third_record;
  logic        give_way;
  logic        can_start;
  logic        start_queued;
  logic        start;
  logic        append;
  logic        close;
  descriptor_t chosen;
  logic [1:0]  chosen_ac;
  logic        item_end;

  always_comb begin
    tail_head = heads[frame_ac];
    if (HOST) begin
      key_match = tail_head.reason == frame_reason && tail_head.ingress_port == frame_port
                  && tail_head.tid == frame_tid && tail_head.station == frame_station;
    end else begin
      key_match = tail_head.neighbor == frame_neighbor && tail_head.tid == frame_tid;
    end
    fits = round_up4(frame_bytes) + {1'b0, tail_head.length} <= {1'b0, max_amsdu};
    appendable = tail_head.kind == KIND_SUBFRAME && key_match && fits;
    room = info_count < 4'(INFO_ITEMS) && read_count < 2'd2;
    // the next frame is chosen once few words of the frame before are left,
    // late enough for items stored meanwhile to take part; the near-end flag is
    // a cycle old, so it is not used while the read stream takes an item
    read_ending = read_count == 2'd0 || (read_count == 2'd1 && !read_item_valid && read_near_end[state == STATE_BODY]);
    // an open frame whose queue is empty then gives way to another queue
    give_way = read_ending && ((eligible | head_waiting) & frame_queue) == 4'd0 && (eligible | head_waiting) != 4'd0;
    // a radio egress may also choose while a collected frame waits behind the
    // one being sent, so that a header answer has more than one short frame to
    // arrive in; only once the frame being sent is in its body, since neither
    // MAC header is in the word count
    third_record = !HOST && record_count == 2'd2 && state == STATE_BODY && !read_item_valid && read_count != 2'd2
                   && read_near_end[1];
    can_start = init_done && (!frame_open || give_way) && room && (HOST || (!header_request_valid && !header_waiting))
                && ((read_ending && record_count < 2'd2) || third_record);
    start_queued = can_start && !egress_idle && pick_ready;
    start = start_queued || handover_valid;
    append = frame_open && !frame_waiting && eligible[frame_ac] && appendable && room && !close_now;
    close = frame_open && ((!frame_waiting && eligible[frame_ac] && !appendable) || close_now || give_way
                           || (frame_waiting && read_final_valid && read_final_truncated));
    chosen = handover_valid ? handover_descriptor : heads[pick];
    chosen_ac = handover_valid ? handover_ac : pick;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
      frame_waiting <= 1'b0;
    end else if (start) begin
      frame_open <= chosen.kind == KIND_SUBFRAME;
      frame_waiting <= handover_valid && chosen.kind == KIND_SUBFRAME;
    end else begin
      if (close) begin
        frame_open <= 1'b0;
      end
      if (read_final_valid) begin
        frame_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_ac <= chosen_ac;
      frame_queue <= 4'b0001 << chosen_ac;
      frame_bytes <= {1'b0, chosen.length};
      frame_neighbor <= chosen.neighbor;
      frame_tid <= chosen.tid;
      frame_reason <= chosen.reason;
      frame_port <= chosen.ingress_port;
      frame_station <= chosen.station;
    end else if (append || (frame_waiting && read_final_valid)) begin
      frame_bytes <= append ? round_up4(frame_bytes) + {1'b0, tail_head.length} : {1'b0, read_final_length};
    end
  end

  // pop and read stream command
  always_ff @(posedge clk) begin
    if (reset) begin
      pop_valid <= 1'b0;
      read_item_valid <= 1'b0;
      egress_idle <= 1'b0;
      read_count <= 2'd0;
    end else begin
      pop_valid <= start_queued || append;
      read_item_valid <= start || append;
      egress_idle <= can_start && read_count == 2'd0 && head_valid == 4'd0 && !start;
      read_count <= read_count + {1'b0, start || append} - {1'b0, read_done_valid};
    end
  end

  always_ff @(posedge clk) begin
    pop_ac <= start ? chosen_ac : frame_ac;
    read_item_handover <= handover_valid;
    read_item_tag <= handover_tag;
    read_item_port <= start ? chosen.ingress_port : tail_head.ingress_port;
    read_item_kind <= start ? chosen.kind : tail_head.kind;
    read_item_first_cell <= start ? chosen.first_cell : tail_head.first_cell;
    read_item_first_bank <= start ? chosen.first_bank : tail_head.first_bank;
    read_item_last_cell <= start ? chosen.last_cell : tail_head.last_cell;
    read_item_length <= start ? chosen.length : tail_head.length;
  end

  // release when the read stream has walked the whole item
  always_ff @(posedge clk) begin
    if (reset) begin
      issued_write <= 1'b0;
      issued_read <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      if (start || append) begin
        issued_write <= !issued_write;
      end
      if (read_done_valid) begin
        issued_read <= !issued_read;
      end
      release_valid <= read_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (start || append) begin
      issued_ac[issued_write] <= start ? chosen_ac : frame_ac;
      issued_pool[issued_write] <= start ? chosen.pool : tail_head.pool;
    end
    release_queue <= {2'(PORT), issued_ac[issued_read]};
    release_pool <= issued_pool[issued_read];
    release_cells <= read_done_cells;
  end

  // header request
  always_ff @(posedge clk) begin
    if (reset) begin
      header_request_valid <= 1'b0;
      header_waiting <= 1'b0;
    end else begin
      if (start && !HOST) begin
        header_request_valid <= 1'b1;
      end else if (header_request_ready) begin
        header_request_valid <= 1'b0;
      end
      if (header_request_valid && header_request_ready) begin
        header_waiting <= 1'b1;
      end else if (header_response_valid) begin
        header_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      header_request_neighbor <= chosen.neighbor;
      header_request_tid <= chosen.tid;
      header_slot <= record_write;
    end
  end

  // frame records
  logic frame_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      record_count <= 2'd0;
      record_write <= 2'd0;
      record_read <= 2'd0;
      record_ready <= 3'b000;
    end else begin
      record_count <= record_count + {1'b0, start} - {1'b0, frame_end};
      if (start) begin
        record_write <= record_write == 2'd2 ? 2'd0 : record_write + 2'd1;
        record_ready[record_write] <= HOST;
      end
      if (frame_end) begin
        record_read <= record_read == 2'd2 ? 2'd0 : record_read + 2'd1;
      end
      if (header_response_valid) begin
        record_ready[header_slot] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      if (HOST) begin
        record_user[record_write] <= {chosen.reason, chosen.ingress_port, chosen.tid, chosen.station};
      end else begin
        record_user[record_write] <= {9'd0, chosen.neighbor};
      end
      record_tid[record_write] <= chosen.tid;
      record_amsdu[record_write] <= chosen.kind == KIND_SUBFRAME;
      record_msdu[record_write] <= chosen.kind == KIND_MSDU;
    end
    if (header_response_valid) begin
      record_address[header_slot] <= header_response_address;
      record_sequence[header_slot] <= header_response_sequence;
    end
  end

  // item order
  always_ff @(posedge clk) begin
    if (reset) begin
      info_write <= 3'd0;
      info_read <= 3'd0;
      info_count <= 4'd0;
    end else begin
      if (start || append) begin
        info_write <= info_write + 3'd1;
      end
      if (item_end) begin
        info_read <= info_read + 3'd1;
      end
      info_count <= info_count + {3'd0, start || append} - {3'd0, item_end};
    end
  end

  always_ff @(posedge clk) begin
    if (start || append) begin
      info_first[info_write] <= start;
    end
  end

  // input buffer, written straight from the egress read bus

  logic [EGRESS_WORDS-1:0][63:0] fifo_data;
  logic [EGRESS_WORDS-1:0]       fifo_last;
  logic [EGRESS_WORDS-1:0][3:0]  fifo_bytes;
  logic [EGRESS_WORDS-1:0]       fifo_abort;
  logic [3:0]                    fifo_write;
  logic [3:0]                    fifo_read;
  logic [3:0]                    fifo_count;
  logic [1:0]                    consume;
  logic                          bypass;
  logic [1:0]                    consume_total;

  logic [1:0][63:0] bus_word;

  function automatic logic [3:0] fifo_step(input logic [3:0] index, input logic [1:0] count);
    logic [4:0] sum;
    sum = {1'b0, index} + {3'd0, count};
    return (sum >= 5'(EGRESS_WORDS)) ? 4'(sum - 5'(EGRESS_WORDS)) : sum[3:0];
  endfunction

  // ttl decrement and zeroed bytes past the end of an item
  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [7:0] keep;
      bus_word[j] = egress_word_data[j*64 +: 64];
      if (!HOST && egress_word_ttl_high[j]) begin
        bus_word[j][63:56] = bus_word[j][63:56] - 8'd1;
      end
      if (!HOST && egress_word_ttl_low[j]) begin
        bus_word[j][15:8] = bus_word[j][15:8] - 8'd1;
      end
      keep = egress_word_last[j] ? keep_of(egress_word_bytes[j*4 +: 4]) : 8'hff;
      for (int b = 0; b < 8; b++) begin
        if (!keep[b]) begin
          bus_word[j][b*8 +: 8] = 8'd0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 4'd0;
      fifo_read <= 4'd0;
      fifo_count <= 4'd0;
      egress_credit <= 2'd0;
    end else begin
      fifo_write <= fifo_step(fifo_write, egress_word_count);
      fifo_read <= fifo_step(fifo_read, consume_total);
      fifo_count <= fifo_count + {2'b00, egress_word_count} - {2'b00, consume_total};
      egress_credit <= consume_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      if (egress_word_count > 2'(j)) begin
        fifo_data[fifo_step(fifo_write, 2'(j))] <= bus_word[j];
        fifo_last[fifo_step(fifo_write, 2'(j))] <= egress_word_last[j];
        fifo_bytes[fifo_step(fifo_write, 2'(j))] <= egress_word_bytes[j*4 +: 4];
        fifo_abort[fifo_step(fifo_write, 2'(j))] <= egress_word_abort[j];
      end
    end
  end

  // frame assembly: header, ttl-adjusted body, 4-byte realignment

  logic        pending_valid;
  logic [31:0] pending;
  logic [7:0]  flush_keep;
  logic        flush_abort;

  logic [63:0] head_word;
  logic [63:0] next_word;
  logic        head_last;
  logic        next_last;
  logic [3:0]  head_bytes;
  logic        head_abort;
  logic        head_small;
  logic        have_head;
  logic        have_next;
  logic        continues;

  logic [14:0] user;
  logic [2:0]  tid;
  logic        amsdu;
  logic        msdu;
  logic [47:0] address;
  logic [11:0] sequence_number;
  logic        header_ready;
  logic [31:0] address_low;
  logic [15:0] qos_control;

  always_comb begin
    head_word = fifo_data[fifo_read];
    next_word = fifo_data[fifo_step(fifo_read, 2'd1)];
    head_last = fifo_last[fifo_read];
    next_last = fifo_last[fifo_step(fifo_read, 2'd1)];
    head_bytes = fifo_bytes[fifo_read];
    head_abort = fifo_abort[fifo_read];
    head_small = head_bytes <= 4'd4;
    have_head = fifo_count != 4'd0;
    have_next = fifo_count >= 4'd2;
    continues = info_count >= 4'd2 && !info_first[info_read + 3'd1];

    user = record_user[record_read];
    tid = record_tid[record_read];
    amsdu = record_amsdu[record_read];
    msdu = record_msdu[record_read];
    address = record_address[record_read];
    sequence_number = record_sequence[record_read];
    // a header answer arriving now belongs to the oldest record not ready
    header_ready = record_ready[record_read] || header_response_valid;
    address_low = record_ready[record_read] ? address[31:0] : header_response_address[31:0];
    qos_control = {7'd0, 1'b1, amsdu, 4'd0, tid};
  end

  logic        emit;
  logic [63:0] emit_data;
  logic [7:0]  emit_keep;
  logic        emit_last;
  logic        emit_abort;
  logic [2:0]  state_next;
  logic        pending_valid_next;
  logic [31:0] pending_next;
  logic        flush_start;
  logic        skid_empty;

  always_comb begin
    emit = 1'b0;
    emit_data = head_word;
    emit_keep = 8'hff;
    emit_last = 1'b0;
    emit_abort = 1'b0;
    consume = 2'd0;
    item_end = 1'b0;
    frame_end = 1'b0;
    flush_start = 1'b0;
    state_next = state;
    pending_valid_next = pending_valid;
    pending_next = pending;

    case (state)
      STATE_START: begin
        if (!HOST && record_count != 2'd0 && header_ready) begin
          emit = 1'b1;
          emit_data = {address_low, 16'd0, 16'h0388};
          state_next = STATE_HEADER1;
        end
      end

      STATE_HEADER1: begin
        emit = 1'b1;
        emit_data = {own_address, address[47:32]};
        state_next = STATE_HEADER2;
      end

      STATE_HEADER2: begin
        if (!msdu) begin
          emit = 1'b1;
          emit_data = {sequence_number, 4'd0, address};
          state_next = STATE_HEADER3;
        end else if (have_head) begin
          // address 3 from the stored mesh DA
          emit = 1'b1;
          emit_data = {sequence_number, 4'd0, head_word[47:0]};
          pending_next = {16'd0, head_word[63:48]};
          consume = 2'd1;
          state_next = STATE_HEADER3;
          if (head_last) begin
            item_end = 1'b1;
            frame_end = 1'b1;
            emit_last = 1'b1;
            emit_abort = head_abort;
            state_next = STATE_START;
          end
        end
      end

      STATE_HEADER3: begin
        if (!msdu) begin
          emit = 1'b1;
          emit_data = {qos_control, own_address};
          state_next = STATE_BODY;
        end else if (have_head) begin
          // address 4 from the stored mesh SA
          emit = 1'b1;
          emit_data = {qos_control, head_word[31:0], pending[15:0]};
          consume = 2'd1;
          state_next = STATE_BODY;
          if (head_last) begin
            item_end = 1'b1;
            frame_end = 1'b1;
            emit_last = 1'b1;
            emit_abort = head_abort;
            state_next = STATE_START;
          end
        end
      end

      STATE_BODY: begin
        if (record_count != 2'd0 && have_head) begin
          if (!pending_valid) begin
            if (!head_last) begin
              emit = 1'b1;
              consume = 2'd1;
            end else if (!head_small || !continues) begin
              emit = 1'b1;
              consume = 2'd1;
              item_end = 1'b1;
              if (!continues) begin
                emit_keep = keep_of(head_bytes);
                emit_last = 1'b1;
                emit_abort = head_abort;
                frame_end = 1'b1;
              end
            end else if (have_next && !next_last) begin
              // short last word joins the first word of the next subframe
              emit = 1'b1;
              emit_data = {next_word[31:0], head_word[31:0]};
              pending_next = next_word[63:32];
              pending_valid_next = 1'b1;
              consume = 2'd2;
              item_end = 1'b1;
            end else begin
              pending_next = head_word[31:0];
              pending_valid_next = 1'b1;
              consume = 2'd1;
              item_end = 1'b1;
            end
          end else begin
            emit = 1'b1;
            emit_data = {head_word[31:0], pending};
            consume = 2'd1;
            pending_next = head_word[63:32];
            if (head_last) begin
              item_end = 1'b1;
              if (head_small) begin
                pending_valid_next = 1'b0;
                if (!continues) begin
                  emit_keep = keep_of(head_bytes + 4'd4);
                  emit_last = 1'b1;
                  emit_abort = head_abort;
                  frame_end = 1'b1;
                end
              end else if (!continues) begin
                flush_start = 1'b1;
                state_next = STATE_FLUSH;
              end
            end
          end
        end
      end

      STATE_FLUSH: begin
        emit = 1'b1;
        emit_data = {32'd0, pending};
        emit_keep = flush_keep;
        emit_last = 1'b1;
        emit_abort = flush_abort;
        pending_valid_next = 1'b0;
        frame_end = 1'b1;
      end

      default: begin
        state_next = STATE_START;
      end
    endcase

    if (frame_end) begin
      state_next = HOST ? STATE_BODY : STATE_START;
    end

    if (!go) begin
      emit = 1'b0;
      consume = 2'd0;
      item_end = 1'b0;
      frame_end = 1'b0;
      flush_start = 1'b0;
      state_next = state;
      pending_valid_next = pending_valid;
      pending_next = pending;
    end

    // the frame ends at this item unless a subframe was appended in time
    close_now = item_end && !continues && info_count == 4'd1;

    // a host word that is not an item's last and finds the buffer, the
    // realigner and the skid empty goes from the bus to the output register
    bypass = HOST && state == STATE_BODY && !pending_valid && record_count != 2'd0 && fifo_count == 4'd0
             && skid_empty && egress_word_count != 2'd0 && !egress_word_last[0];
    consume_total = consume | {1'b0, bypass};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= HOST ? STATE_BODY : STATE_START;
      pending_valid <= 1'b0;
    end else begin
      state <= state_next;
      pending_valid <= pending_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    pending <= pending_next;
    if (flush_start) begin
      flush_keep <= keep_of(head_bytes - 4'd4);
      flush_abort <= head_abort;
    end
  end

  mfe_egress_skid u_skid (
    .clk           (clk),
    .reset         (reset),
    .push          (emit),
    .push_data     (emit_data),
    .bypass        (bypass),
    .bypass_data   (egress_word_data[63:0]),
    .empty         (skid_empty),
    .push_keep     (emit_keep),
    .push_user     ({emit_last && emit_abort, user}),
    .push_last     (emit_last),
    .go            (go),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

endmodule
