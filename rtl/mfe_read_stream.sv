module mfe_read_stream
  import mfe_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                       clk,
  input  logic                       reset,

  // items from the egress
  input  logic                       read_item_valid,
  input  logic                       read_item_handover,
  input  logic [1:0]                 read_item_tag,
  input  logic [1:0]                 read_item_port,
  input  logic [1:0]                 read_item_kind,
  input  logic [7:0]                 read_item_first_cell,
  input  logic [3:0]                 read_item_first_bank,
  input  logic [7:0]                 read_item_last_cell,
  input  logic [11:0]                read_item_length,
  output logic                       read_done_valid,
  output logic [4:0]                 read_done_cells,
  output logic [1:0]                 read_near_end,
  output logic                       read_final_valid,
  output logic [11:0]                read_final_length,
  output logic                       read_final_truncated,

  // egress read bus
  input  logic [1:0]                 egress_credit,
  output logic [1:0]                 egress_word_count,
  output logic [127:0]               egress_word_data,
  output logic [1:0]                 egress_word_last,
  output logic [7:0]                 egress_word_bytes,
  output logic [1:0]                 egress_word_abort,
  output logic [1:0]                 egress_word_ttl_high,
  output logic [1:0]                 egress_word_ttl_low,

  // bank crossbar
  output logic [1:0]                 read_request_count,
  output logic                       read_request_low,
  output logic [3:0]                 read_request_bank,
  output logic [15:0]                read_request_cell,
  input  logic [1:0]                 read_grant_count,
  input  logic [1:0]                 read_data_count,
  input  logic [127:0]               read_data,

  // buffer manager
  output logic                       free_valid,
  output logic [7:0]                 free_cell,
  output logic                       link_read_valid,
  input  logic                       link_read_ready,
  output logic [7:0]                 link_read_cell,
  input  logic                       link_read_response_valid,
  input  logic [7:0]                 link_read_next,

  // writer reports of the four write streams
  input  logic [PORTS*2-1:0]         writer_tag,
  input  logic [PORTS*9-1:0]         writer_words,
  input  logic [PORTS-1:0]           writer_cell_valid,
  input  logic [PORTS*8-1:0]         writer_cell,
  input  logic [PORTS*4-1:0]         writer_bank,
  input  logic [PORTS-1:0]           writer_done_valid,
  input  logic [PORTS*12-1:0]        writer_done_length,
  input  logic [PORTS-1:0]           writer_done_truncated
);

  localparam int EGRESS_WORDS = 12;
  // the next frame may be chosen with this many words of the frame before in
  // the read stream and the input buffer, four more in the egress and four of
  // MAC header when the header is still going out
  localparam int NEAR_END_WORDS = 14;
  // a stream with this many words or fewer on their way to its egress asks
  // ahead of other streams
  localparam int LOW_WORDS = 5;
  localparam logic RADIO = (PORT != HOST_PORT);

  typedef struct packed {
    logic [1:0] count;
    logic [3:0] bank;
    logic [7:0] cell1;
    logic [7:0] cell0;
    logic [1:0] last;
    logic [1:0] free;
    logic [1:0] ttl_high;
    logic [1:0] ttl_low;
    logic [3:0] bytes;
    logic       truncated;
  } request_t;

  typedef struct packed {
    logic [1:0] last;
    logic [1:0] ttl_high;
    logic [1:0] ttl_low;
    logic [3:0] bytes;
    logic       truncated;
  } marks_t;

  // words of a request from one position of an item
  function automatic request_t plan(
    input logic [3:0] bank,
    input logic [3:0] offset,
    input logic [2:0] word,
    input logic       a_ok,
    input logic [7:0] cell_a,
    input logic       b_ok,
    input logic [7:0] cell_b,
    input logic [2:0] left,
    input logic       complete,
    input logic [3:0] credit,
    input logic [1:0] kind,
    input logic [3:0] bytes,
    input logic       truncated
  );
    request_t r;
    logic     two;
    r = '0;
    r.bank = bank;
    r.cell0 = cell_a;
    r.cell1 = (offset == 4'd15) ? cell_b : cell_a;
    r.bytes = bytes;
    r.truncated = truncated;
    r.last[0] = complete && left == 3'd1;
    r.last[1] = complete && left == 3'd2;
    // never two cells ending in one request, so at most one free a cycle
    two = left >= 3'd2 && credit >= 4'd2 && (offset != 4'd15 || (b_ok && !r.last[1]));
    if (a_ok && left != 3'd0 && credit != 4'd0) begin
      r.count = two ? 2'd2 : 2'd1;
    end
    r.last[1] = r.last[1] && two;
    r.free[0] = offset == 4'd15 || r.last[0];
    r.free[1] = offset == 4'd14 || r.last[1];
    if (RADIO) begin
      r.ttl_high[0] = kind == KIND_SUBFRAME && word == 3'd1;
      r.ttl_high[1] = kind == KIND_SUBFRAME && word == 3'd0;
      r.ttl_low[0] = kind == KIND_MSDU && word == 3'd2;
      r.ttl_low[1] = kind == KIND_MSDU && word == 3'd1;
    end
    return r;
  endfunction

  function automatic logic [7:0] list_entry(input logic [MAX_ITEM_CELLS-1:0][7:0] list, input logic [4:0] index);
    logic [7:0] entry;
    entry = 8'd0;
    for (int i = 0; i < MAX_ITEM_CELLS; i++) begin
      if (index == 5'(i)) begin
        entry = list[i];
      end
    end
    return entry;
  endfunction

  function automatic logic [2:0] saturate(input logic [8:0] value);
    return (value > 9'd7) ? 3'd7 : value[2:0];
  endfunction

  // pending item
  logic       pending_valid;
  logic       pending_handover;
  logic [1:0] pending_kind;
  logic [8:0] pending_total;
  logic [3:0] pending_bytes;
  logic [7:0] pending_first_cell;
  logic [3:0] pending_first_bank;
  logic [7:0] pending_last_cell;

  // current item
  logic       item_valid;
  logic       item_handover;
  logic [1:0] item_kind;
  logic [8:0] item_total;
  logic [3:0] item_bytes;
  logic [7:0] item_last_cell;
  logic [8:0] word;
  logic [3:0] bank;
  logic [7:0] cell_a;
  logic       a_valid;
  logic [7:0] cell_b;
  logic       b_valid;

  // cut-through follower
  logic                             follow_valid;
  logic [1:0]                       follow_tag;
  logic [1:0]                       follow_port;
  logic                             follow_armed;
  logic [MAX_ITEM_CELLS-1:0][7:0]   follow_list;
  logic [4:0]                       follow_count;
  logic [3:0]                       follow_bank;
  logic [8:0]                       follow_words;
  logic                             follow_done;
  logic [2:0]                       follow_length;
  logic                             follow_truncated;

  logic       link_waiting;
  logic [3:0] credits;
  request_t   request;
  marks_t     marks_granted;
  marks_t     marks_returned;

  // writer report of the followed port
  logic [1:0]  report_tag;
  logic [8:0]  report_words;
  logic        report_cell_valid;
  logic [7:0]  report_cell;
  logic [3:0]  report_bank;
  logic        report_done_valid;
  logic [11:0] report_done_length;
  logic        report_done_truncated;

  always_comb begin
    report_tag = writer_tag[follow_port*2 +: 2];
    report_words = writer_words[follow_port*9 +: 9];
    report_cell_valid = writer_cell_valid[follow_port];
    report_cell = writer_cell[follow_port*8 +: 8];
    report_bank = writer_bank[follow_port*4 +: 4];
    report_done_valid = writer_done_valid[follow_port];
    report_done_length = writer_done_length[follow_port*12 +: 12];
    report_done_truncated = writer_done_truncated[follow_port];
  end

  // the first cell pulse of a new item comes with fewer than 16 words, which
  // tells it from a late cell of an older item that carried the same tag
  logic report_match;
  logic arm_now;
  logic tracking;
  logic first_ok;
  logic [7:0] first_cell;
  logic [3:0] first_bank;

  always_comb begin
    report_match = follow_valid && report_tag == follow_tag;
    arm_now = report_match && !follow_armed && report_cell_valid && report_words[8:4] == 5'd0;
    tracking = report_match && (follow_armed || arm_now) && !follow_done;
    first_ok = follow_armed || arm_now;
    first_cell = follow_armed ? follow_list[0] : report_cell;
    first_bank = follow_armed ? follow_bank : report_bank;
  end

  // followed item as reported this cycle, so a word is asked for in the
  // cycle its report arrives rather than a cycle after it was registered here
  logic [8:0] live_words;
  logic       live_done;
  logic [2:0] live_length;
  logic       live_truncated;
  logic [3:0] live_bytes;

  always_comb begin
    live_words = tracking ? report_words : follow_words;
    live_done = follow_done || (tracking && report_done_valid);
    live_length = follow_done ? follow_length : report_done_length[2:0];
    live_truncated = follow_done ? follow_truncated : report_done_truncated;
    live_bytes = (live_length == 3'd0) ? 4'd8 : {1'b0, live_length};
  end

  // current item facts
  logic [8:0] available;
  logic       complete;
  logic [3:0] item_last_bytes;
  logic       item_truncated;
  logic [8:0] left;
  logic [3:0] credit_sum;
  logic [4:0] item_cells;
  logic       open_now;
  logic [3:0] plan_bank;
  logic [7:0] plan_cell_a;
  logic       plan_a_valid;

  always_comb begin
    available = item_handover ? live_words : item_total;
    complete = item_handover ? live_done : 1'b1;
    item_last_bytes = item_handover ? live_bytes : item_bytes;
    item_truncated = item_handover && live_truncated;
    left = available - word;
    credit_sum = credits + {2'b00, egress_credit};
    item_cells = 5'((available + 9'd15) >> 4);
    // first cell of a cut-through item, reported this cycle
    open_now = item_handover && !a_valid && word == 9'd0 && first_ok;
    plan_bank = open_now ? first_bank : bank;
    plan_cell_a = open_now ? first_cell : cell_a;
    plan_a_valid = a_valid || open_now;
  end

  // next request for each grant count
  request_t   next_item [3];
  request_t   next_start [3];
  logic [2:0] crossing;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      logic [4:0] offset_sum;
      logic [8:0] word_next;
      logic       a_ok;
      logic       b_ok;
      logic [7:0] cell_now;
      offset_sum = {1'b0, word[3:0]} + 5'(g);
      word_next = word + 9'(g);
      crossing[g] = offset_sum[4];
      a_ok = crossing[g] ? b_valid : plan_a_valid;
      b_ok = crossing[g] ? 1'b0 : b_valid;
      cell_now = crossing[g] ? cell_b : plan_cell_a;
      next_item[g] = plan(plan_bank + 4'(g), offset_sum[3:0], saturate(word_next), a_ok, cell_now, b_ok,
                          cell_b, saturate(left - 9'(g)), complete, credit_sum - 4'(g), item_kind,
                          item_last_bytes, item_truncated);
      if (pending_handover) begin
        next_start[g] = plan(first_bank, 4'd0, 3'd0, first_ok, first_cell, 1'b0, first_cell,
                             saturate(live_words), live_done, credit_sum - 4'(g), pending_kind,
                             live_bytes, live_truncated);
      end else begin
        next_start[g] = plan(pending_first_bank, 4'd0, 3'd0, 1'b1, pending_first_cell, 1'b0,
                             pending_first_cell, saturate(pending_total), 1'b1, credit_sum - 4'(g),
                             pending_kind, pending_bytes, 1'b0);
      end
    end
  end

  // grant
  logic     ends;
  logic     move;
  request_t request_next;
  logic [1:0] grant;
  request_t item_granted;
  request_t start_granted;
  logic     crossed;

  always_comb begin
    grant = read_grant_count;
    case (grant)
      2'd1: begin
        item_granted = next_item[1];
        start_granted = next_start[1];
        crossed = crossing[1];
      end
      2'd2: begin
        item_granted = next_item[2];
        start_granted = next_start[2];
        crossed = crossing[2];
      end
      default: begin
        item_granted = next_item[0];
        start_granted = next_start[0];
        crossed = crossing[0];
      end
    endcase
    ends = item_valid && ((grant != 2'd0 && request.last[0]) || (grant == 2'd2 && request.last[1]));
    move = pending_valid && (!item_valid || ends);
    request_next = '0;
    if (item_valid && !ends) begin
      request_next = item_granted;
    end else if (move) begin
      request_next = start_granted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request <= '0;
      credits <= 4'(EGRESS_WORDS);
      read_request_low <= 1'b0;
    end else begin
      request <= request_next;
      credits <= credit_sum - {2'b00, grant};
      read_request_low <= credit_sum - {2'b00, grant} >= 4'(EGRESS_WORDS - LOW_WORDS);
    end
  end

  // words of the frame before still in the read stream and the input buffer,
  // once the stream holds no other item; the count only falls until a new
  // item arrives, so a value a cycle old is never below the true one
  logic [9:0] words_ahead;
  logic       ahead_known;

  always_comb begin
    words_ahead = (item_valid ? {1'b0, left} : 10'd0) + 10'(4'(EGRESS_WORDS) - credits);
    ahead_known = (!item_valid || complete) && !pending_valid && !read_item_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_near_end <= 2'b00;
    end else begin
      read_near_end[0] <= ahead_known && words_ahead <= 10'(NEAR_END_WORDS - 4);
      read_near_end[1] <= ahead_known && words_ahead <= 10'(NEAR_END_WORDS);
    end
  end

  // pending item
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
    end else if (read_item_valid) begin
      pending_valid <= 1'b1;
    end else if (move) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_item_valid) begin
      pending_handover <= read_item_handover;
      pending_kind <= read_item_kind;
      pending_total <= 9'((13'(read_item_length) + 13'd7) >> 3);
      pending_bytes <= (read_item_length[2:0] == 3'd0) ? 4'd8 : {1'b0, read_item_length[2:0]};
      pending_first_cell <= read_item_first_cell;
      pending_first_bank <= read_item_first_bank;
      pending_last_cell <= read_item_last_cell;
    end
  end

  // current item walk
  logic link_start;
  logic link_answer;
  logic [4:0] cell_index;
  logic [4:0] list_index;

  always_comb begin
    cell_index = word[8:4];
    list_index = cell_index + 5'd1;
    link_answer = item_valid && !item_handover && link_waiting && link_read_response_valid;
    link_start = item_valid && !item_handover && a_valid && !b_valid && !link_read_valid
                 && !link_waiting && cell_a != item_last_cell;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      item_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (move) begin
      item_valid <= 1'b1;
      a_valid <= pending_handover ? first_ok : 1'b1;
      b_valid <= 1'b0;
    end else if (ends) begin
      item_valid <= 1'b0;
      a_valid <= 1'b0;
      b_valid <= 1'b0;
    end else if (item_valid) begin
      if (link_answer) begin
        // the answer is the cell under the pointer once the walk has crossed
        a_valid <= 1'b1;
        b_valid <= a_valid && !crossed;
      end else if (crossed) begin
        a_valid <= b_valid;
        b_valid <= 1'b0;
      end else if (item_handover && !a_valid && word == 9'd0) begin
        a_valid <= first_ok;
      end else if (item_handover && !a_valid && follow_count > cell_index) begin
        a_valid <= 1'b1;
      end else if (item_handover && !b_valid && follow_count > list_index) begin
        b_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      item_handover <= pending_handover;
      item_kind <= pending_kind;
      item_total <= pending_total;
      item_bytes <= pending_bytes;
      item_last_cell <= pending_last_cell;
      word <= 9'd0;
      bank <= pending_handover ? first_bank : pending_first_bank;
      cell_a <= pending_handover ? first_cell : pending_first_cell;
    end else if (item_valid) begin
      word <= word + {7'd0, grant};
      bank <= bank + {2'b00, grant};
      if (link_answer) begin
        if (a_valid && !crossed) begin
          cell_b <= link_read_next;
        end else begin
          cell_a <= link_read_next;
        end
      end else if (crossed) begin
        cell_a <= cell_b;
      end else if (item_handover && !a_valid && word == 9'd0) begin
        bank <= first_bank;
        cell_a <= first_cell;
      end else if (item_handover && !a_valid) begin
        cell_a <= list_entry(follow_list, cell_index);
      end else if (item_handover && !b_valid && follow_count > list_index) begin
        cell_b <= list_entry(follow_list, list_index);
      end
    end
  end

  // next cell of a queued item
  always_ff @(posedge clk) begin
    if (reset) begin
      link_read_valid <= 1'b0;
      link_waiting <= 1'b0;
    end else begin
      if (link_start) begin
        link_read_valid <= 1'b1;
      end else if (link_read_ready) begin
        link_read_valid <= 1'b0;
      end
      if (link_read_valid && link_read_ready) begin
        link_waiting <= 1'b1;
      end else if (link_read_response_valid) begin
        link_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (link_start) begin
      link_read_cell <= cell_a;
    end
  end

  // follow the writer of a cut-through item
  always_ff @(posedge clk) begin
    if (reset) begin
      follow_valid <= 1'b0;
      follow_armed <= 1'b0;
      follow_done <= 1'b0;
      follow_count <= 5'd0;
      follow_words <= 9'd0;
    end else if (read_item_valid && read_item_handover) begin
      follow_valid <= 1'b1;
      follow_armed <= 1'b0;
      follow_done <= 1'b0;
      follow_count <= 5'd0;
      follow_words <= 9'd0;
    end else begin
      if (arm_now) begin
        follow_armed <= 1'b1;
      end
      if (tracking) begin
        follow_words <= report_words;
      end
      if (tracking && report_cell_valid && follow_count < 5'(MAX_ITEM_CELLS)) begin
        follow_count <= follow_count + 5'd1;
      end
      if (tracking && report_done_valid) begin
        follow_done <= 1'b1;
      end
      if (ends && item_handover) begin
        follow_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_item_valid && read_item_handover) begin
      follow_tag <= read_item_tag;
      follow_port <= read_item_port;
    end
    if (arm_now) begin
      follow_bank <= report_bank;
    end
    if (tracking && report_cell_valid && follow_count < 5'(MAX_ITEM_CELLS)) begin
      follow_list[follow_count] <= report_cell;
    end
    if (tracking && report_done_valid) begin
      follow_length <= report_done_length[2:0];
      follow_truncated <= report_done_truncated;
    end
  end

  // cell returns, item ends and final length
  always_ff @(posedge clk) begin
    if (reset) begin
      free_valid <= 1'b0;
      read_done_valid <= 1'b0;
      read_final_valid <= 1'b0;
    end else begin
      free_valid <= (grant != 2'd0 && request.free[0]) || (grant == 2'd2 && request.free[1]);
      read_done_valid <= ends;
      read_final_valid <= tracking && report_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_cell <= request.free[0] ? request.cell0 : request.cell1;
    read_done_cells <= item_cells;
    read_final_length <= report_done_length;
    read_final_truncated <= report_done_truncated;
  end

  // marks travel with the bank read, two cycles to the hub register
  always_ff @(posedge clk) begin
    marks_granted <= '{last: request.last, ttl_high: request.ttl_high, ttl_low: request.ttl_low,
                       bytes: request.bytes, truncated: request.truncated};
    marks_returned <= marks_granted;
  end

  always_comb begin
    read_request_count = request.count;
    read_request_bank = request.bank;
    read_request_cell = {request.cell1, request.cell0};
    egress_word_count = read_data_count;
    egress_word_data = read_data;
    egress_word_last = marks_returned.last;
    egress_word_abort = marks_returned.last & {2{marks_returned.truncated}};
    egress_word_ttl_high = marks_returned.ttl_high;
    egress_word_ttl_low = marks_returned.ttl_low;
    egress_word_bytes[3:0] = marks_returned.last[0] ? marks_returned.bytes : 4'd8;
    egress_word_bytes[7:4] = marks_returned.last[1] ? marks_returned.bytes : 4'd8;
  end

endmodule
