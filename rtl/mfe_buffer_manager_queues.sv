module mfe_buffer_manager_queues
  import mfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // write streams
  input  logic [3:0]           link_write_valid,
  output logic [3:0]           link_write_ready,
  input  logic [3:0][7:0]      link_write_cell,
  input  logic [3:0][7:0]      link_write_next,
  input  logic [3:0]           done_valid,
  output logic [3:0]           done_ready,
  input  logic [3:0][3:0]      done_queue,
  input  descriptor_t [3:0]    done_descriptor,
  input  logic [3:0]           done_handover,
  input  logic [3:0]           done_truncated,

  // egress
  output logic [3:0][3:0]      head_valid,
  output descriptor_t [3:0][3:0] head_descriptor,
  output logic [3:0][3:0]      head_waiting,
  input  logic [3:0]           pop_valid,
  input  logic [3:0][1:0]      pop_ac,
  output logic [3:0]           queues_empty,

  // read streams
  input  logic [3:0]           link_read_valid,
  output logic [3:0]           link_read_ready,
  input  logic [3:0][7:0]      link_read_cell,
  output logic [3:0]           link_read_response_valid,
  output logic [3:0][7:0]      link_read_next,
  input  logic [3:0]           read_free_valid,
  input  logic [3:0][7:0]      read_free_cell,
  output logic [3:0]           read_free_pass,
  output logic                 late_free_valid,
  output logic [7:0]           late_free_cell,

  // link memory
  output logic                 link_enable,
  output logic                 link_write,
  output logic [7:0]           link_address,
  output logic [63:0]          link_write_data,
  input  logic [63:0]          link_read_data
);

  // queue state
  descriptor_t [15:0] head;
  logic [15:0] head_ready;
  logic [15:0] head_fetching;
  descriptor_t [15:0] second;
  logic [15:0] second_ready;
  logic [15:0][7:0] tail_cell;
  logic [15:0][7:0] count;
  logic [15:0] fetch_pending;
  logic [15:0] fetch_flight;
  logic [15:0] occupied;
  logic [15:0] single;
  logic [15:0] more_than_two;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      occupied[q] = |count[q];
      single[q] = (count[q] == 8'd1);
      more_than_two[q] = (count[q] > 8'd2);
      head_valid[q / 4][q % 4] = head_ready[q];
      head_waiting[q / 4][q % 4] = head_fetching[q];
      head_descriptor[q / 4][q % 4] = head[q];
    end
    for (int e = 0; e < 4; e++) begin
      queues_empty[e] = ~|occupied[4 * e +: 4];
    end
  end

  // the link memory is written in even cycles and read in odd ones; the
  // write register is loaded in odd cycles and the read register in even ones
  logic write_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // pops
  logic [15:0] pop;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      pop[q] = pop_valid[q / 4] & (pop_ac[q / 4] == 2'(q % 4));
    end
  end

  // dones: an append behind a tail needs the write slot, others go at once;
  // a done waits while its own stream still offers a link write
  logic [3:0] done_free;
  logic [3:0] done_needs_link;
  logic [3:0] slot_request;
  logic [3:0] slot_grant;
  logic [3:0] done_plain;
  logic [3:0] plain_grant;
  logic [3:0] done_linked;
  logic slot_to_done;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      done_free[s] = done_valid[s] & ~link_write_valid[s];
      done_needs_link[s] = ~done_handover[s] & ~done_truncated[s] & occupied[done_queue[s]];
      slot_request[s] = ~write_phase & (link_write_valid[s] | (done_free[s] & done_needs_link[s]));
      done_plain[s] = done_free[s] & ~done_needs_link[s];
    end
  end

  mfe_buffer_manager_arbiter #(.WIDTH(4)) u_slot_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (slot_request),
    .advance (1'b1),
    .grant   (slot_grant)
  );

  mfe_buffer_manager_arbiter #(.WIDTH(4)) u_done_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (done_plain),
    .advance (~slot_to_done),
    .grant   (plain_grant)
  );

  always_comb begin
    link_write_ready = slot_grant & link_write_valid;
    done_linked = slot_grant & ~link_write_valid;
    slot_to_done = |done_linked;
    done_ready = slot_to_done ? done_linked : plain_grant;
  end

  // the taken done
  logic append_valid;
  logic [3:0] append_queue;
  descriptor_t append_descriptor;
  logic [15:0] append;
  logic [15:0] append_head;

  always_comb begin
    append_valid = 1'b0;
    append_queue = '0;
    append_descriptor = '0;
    for (int s = 0; s < 4; s++) begin
      append_valid = append_valid | (done_ready[s] & ~done_handover[s] & ~done_truncated[s]);
      append_queue = append_queue | ({4{done_ready[s]}} & done_queue[s]);
      append_descriptor = append_descriptor | ({56{done_ready[s]}} & done_descriptor[s]);
    end
    // an append onto an empty queue, or onto one whose only item leaves now, becomes the head
    for (int q = 0; q < 16; q++) begin
      append[q] = append_valid & (append_queue == 4'(q));
      append_head[q] = append[q] & (~occupied[q] | (single[q] & pop[q]));
    end
  end

  // write register; an append is written in the even cycle after it is
  // taken, and a fetch from the old tail's cell is set in that cycle at the
  // earliest, which reads in an odd cycle after it, so the fetch sees the word
  logic write_valid;
  logic [7:0] write_cell;
  logic [63:0] write_word;
  logic [7:0] stream_cell;
  logic [7:0] stream_next;

  always_comb begin
    stream_cell = '0;
    stream_next = '0;
    for (int s = 0; s < 4; s++) begin
      stream_cell = stream_cell | ({8{link_write_ready[s]}} & link_write_cell[s]);
      stream_next = stream_next | ({8{link_write_ready[s]}} & link_write_next[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= (|link_write_ready) | (slot_to_done & ~|append_head);
    end
  end

  always_ff @(posedge clk) begin
    if (slot_to_done) begin
      write_cell <= tail_cell[append_queue];
      write_word <= {append_descriptor.first_cell, append_descriptor};
    end else begin
      write_cell <= stream_cell;
      write_word <= {stream_next, 56'd0};
    end
  end

  // read slot: four streams and one head fetch for each egress
  logic [3:0][1:0] fetch_ac;
  logic [3:0] fetch_any;
  logic [7:0] read_request;
  logic [7:0] read_grant;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      fetch_any[e] = |fetch_pending[4 * e +: 4];
      fetch_ac[e] = '0;
      for (int a = 0; a < 4; a++) begin
        if (fetch_pending[4 * e + a]) begin
          fetch_ac[e] = 2'(a);
        end
      end
    end
    read_request = write_phase ? {fetch_any, link_read_valid} : '0;
  end

  mfe_buffer_manager_arbiter #(.WIDTH(8)) u_read_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (read_request),
    .advance (1'b1),
    .grant   (read_grant)
  );

  assign link_read_ready = read_grant[3:0];

  logic read_valid;
  logic read_fetch;
  logic [7:0] read_cell;
  logic [3:0] read_stream;
  logic [3:0] read_queue;
  logic [3:0] fetch_queue;
  logic [15:0] fetch_taken;
  logic [7:0] read_stream_cell;

  always_comb begin
    fetch_queue = '0;
    read_stream_cell = '0;
    for (int e = 0; e < 4; e++) begin
      fetch_queue = fetch_queue | ({4{read_grant[4 + e]}} & {2'(e), fetch_ac[e]});
      read_stream_cell = read_stream_cell | ({8{read_grant[e]}} & link_read_cell[e]);
    end
    for (int q = 0; q < 16; q++) begin
      fetch_taken[q] = read_grant[4 + q / 4] & (fetch_ac[q / 4] == 2'(q % 4));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |read_grant;
    end
  end

  // held through the answer cycle, which may free the fetched cell
  always_ff @(posedge clk) begin
    if (write_phase) begin
      read_fetch <= |read_grant[7:4];
      read_stream <= read_grant[3:0];
      read_queue <= fetch_queue;
      read_cell <= (|read_grant[7:4]) ? head[fetch_queue].last_cell : read_stream_cell;
    end
  end

  // memory pins
  assign link_enable = write_phase ? write_valid : read_valid;
  assign link_write = write_phase;
  assign link_address = write_phase ? write_cell : read_cell;
  assign link_write_data = write_word;

  // the word arrives in the cycle after the odd read cycle
  logic answer_fetch;
  logic [3:0] answer_stream;
  logic [3:0] answer_queue;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_fetch <= 1'b0;
      answer_stream <= '0;
    end else begin
      answer_fetch <= read_valid & ~write_phase & read_fetch;
      answer_stream <= (read_valid & ~write_phase & ~read_fetch) ? read_stream : '0;
    end
  end

  always_ff @(posedge clk) begin
    answer_queue <= read_queue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      link_read_response_valid <= '0;
    end else begin
      link_read_response_valid <= answer_stream;
    end
  end

  // one answer every two cycles, so the streams share the successor register
  logic [7:0] successor;

  always_ff @(posedge clk) begin
    successor <= link_read_data[63:56];
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      link_read_next[s] = successor;
    end
  end

  // the last cell of a popped item holds the link to the next head, so its
  // free waits while that fetch is pending, to keep the cell from being
  // reused and relinked before it is read
  logic [15:0] held;
  logic [15:0] hold;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      hold[q] = read_free_valid[q / 4] & fetch_pending[q] & (read_free_cell[q / 4] == head[q].last_cell);
    end
    for (int e = 0; e < 4; e++) begin
      read_free_pass[e] = read_free_valid[e] & ~|hold[4 * e +: 4];
    end
    late_free_valid = answer_fetch & held[answer_queue];
    late_free_cell = read_cell;
  end

  // queue registers, with the counts stepped ahead of the late append
  logic [15:0] answer_hot;
  logic [15:0][7:0] count_up;
  logic [15:0][7:0] count_down;
  logic [15:0] head_from_second;
  logic [15:0] head_from_answer;
  logic [15:0] second_from_answer;
  logic [15:0] fetch_want;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      answer_hot[q] = answer_fetch & (answer_queue == 4'(q));
      count_up[q] = count[q] + 8'd1;
      count_down[q] = count[q] - 8'd1;
      head_from_second[q] = pop[q] & second_ready[q];
      head_from_answer[q] = answer_hot[q] & (~head_ready[q] | pop[q]);
      second_from_answer[q] = answer_hot[q] & head_ready[q] & ~pop[q];
      // the second descriptor is read ahead, so that a pop finds the next head
      // at once; the link word of the last descriptor held names the item after it
      fetch_want[q] = ~fetch_pending[q] & ~fetch_flight[q]
                      & ((pop[q] & ~single[q] & ~second_ready[q])
                         | (pop[q] & more_than_two[q] & second_ready[q])
                         | (~pop[q] & head_ready[q] & ~second_ready[q] & occupied[q] & ~single[q]));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_ready <= '0;
      head_fetching <= '0;
      second_ready <= '0;
      count <= '0;
      fetch_pending <= '0;
      fetch_flight <= '0;
      held <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        if (hold[q]) begin
          held[q] <= 1'b1;
        end else if (answer_hot[q]) begin
          held[q] <= 1'b0;
        end
        if (append[q] ^ pop[q]) begin
          count[q] <= append[q] ? count_up[q] : count_down[q];
        end
        if (append_head[q] | head_from_answer[q] | head_from_second[q]) begin
          head_ready[q] <= 1'b1;
        end else if (pop[q]) begin
          head_ready[q] <= 1'b0;
        end
        if (second_from_answer[q]) begin
          second_ready[q] <= 1'b1;
        end else if (pop[q]) begin
          second_ready[q] <= 1'b0;
        end
        if (fetch_want[q]) begin
          fetch_pending[q] <= 1'b1;
        end else if (fetch_taken[q]) begin
          fetch_pending[q] <= 1'b0;
        end
        if (fetch_taken[q]) begin
          fetch_flight[q] <= 1'b1;
        end else if (answer_hot[q]) begin
          fetch_flight[q] <= 1'b0;
        end
        if (append_head[q] | head_from_answer[q] | head_from_second[q]) begin
          head_fetching[q] <= 1'b0;
        end else if (pop[q] & ~single[q]) begin
          head_fetching[q] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      if (append_head[q]) begin
        head[q] <= append_descriptor;
      end else if (head_from_answer[q]) begin
        head[q] <= link_read_data[55:0];
      end else if (head_from_second[q]) begin
        head[q] <= second[q];
      end
      if (second_from_answer[q]) begin
        second[q] <= link_read_data[55:0];
      end
      if (append[q]) begin
        tail_cell[q] <= append_descriptor.last_cell;
      end
    end
  end

endmodule
