module mfe_buffer_manager_admission
  import mfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  // parsers
  input  logic [3:0]             admit_request_valid,
  output logic [3:0]             admit_request_ready,
  input  logic [3:0][3:0]        admit_request_queue,
  input  logic [3:0][4:0]        admit_request_cells,
  input  descriptor_t [3:0]      admit_request_descriptor,
  input  logic [3:0][1:0]        admit_request_tag,
  output logic [3:0]             admit_response_valid,
  output logic [3:0]             admit_response_admitted,
  output logic [3:0]             admit_response_pool,
  output logic [3:0]             admit_response_handover,

  // hand-over
  input  logic [3:0]             egress_idle,
  input  logic [3:0]             queues_empty,
  output logic [3:0]             handover_valid,
  output descriptor_t [3:0]      handover_descriptor,
  output logic [3:0][1:0]        handover_tag,
  output logic [3:0][1:0]        handover_ac,

  // dones taken by the queues
  input  logic [3:0]             done_taken,
  input  logic [3:0][3:0]        done_queue,
  input  descriptor_t [3:0]      done_descriptor,
  input  logic [3:0][4:0]        done_cells_reserved,
  input  logic [3:0]             done_handover,
  input  logic [3:0]             done_truncated,

  // releases from egress
  input  logic [3:0]             release_valid,
  input  logic [3:0][3:0]        release_queue,
  input  logic [3:0]             release_pool,
  input  logic [3:0][4:0]        release_cells,

  // thresholds
  input  logic [15:0][7:0]       queue_reserve,
  input  logic [15:0][8:0]       queue_limit,
  input  logic [8:0]             shared_pool,

  output logic [3:0]             count_refused
);

  // pool counters
  logic [15:0][7:0] reserve_used;
  logic [15:0][7:0] share_used;
  logic [7:0] shared_used;
  logic [7:0] total_used;
  logic [3:0][3:0] in_flight;

  // room left under each threshold, registered and clipped to 0..63, which
  // covers the largest need of three items; the rooms lag the admissions by
  // two cycles, so the last two admissions are taken off again below
  localparam int ROOM_MAX = 63;

  logic [15:0][5:0] reserve_room;
  logic [15:0][5:0] share_room;
  logic [5:0] pool_room;
  logic [5:0] total_room;

  function automatic logic [5:0] clip_room(input logic signed [10:0] room);
    if (room < 11'sd0) begin
      clip_room = '0;
    end else if (room > 11'(ROOM_MAX)) begin
      clip_room = 6'(ROOM_MAX);
    end else begin
      clip_room = room[5:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < 16; q++) begin
      reserve_room[q] <= clip_room(11'({3'b000, queue_reserve[q]}) - 11'({3'b000, reserve_used[q]}));
      share_room[q] <= clip_room(11'({2'b00, queue_limit[q]}) - 11'({3'b000, share_used[q]}));
    end
    pool_room <= clip_room(11'({2'b00, shared_pool}) - 11'({3'b000, shared_used}));
    total_room <= clip_room(11'(ADMIT_CELL_LIMIT) - 11'({3'b000, total_used}));
  end

  // one admission a cycle, rotating
  logic [3:0] grant;

  mfe_buffer_manager_arbiter #(.WIDTH(4)) u_arbiter (
    .clk     (clk),
    .reset   (reset),
    .request (admit_request_valid),
    .advance (1'b1),
    .grant   (grant)
  );

  assign admit_request_ready = grant;

  logic [4:0] winner_cells;
  logic [3:0] winner_queue;
  logic [1:0] winner_tag;
  descriptor_t winner_descriptor;

  always_comb begin
    winner_cells = '0;
    winner_queue = '0;
    winner_tag = '0;
    winner_descriptor = '0;
    for (int p = 0; p < 4; p++) begin
      winner_cells = winner_cells | ({5{grant[p]}} & admit_request_cells[p]);
      winner_queue = winner_queue | ({4{grant[p]}} & admit_request_queue[p]);
      winner_tag = winner_tag | ({2{grant[p]}} & admit_request_tag[p]);
      winner_descriptor = winner_descriptor | ({56{grant[p]}} & admit_request_descriptor[p]);
    end
  end

  // the admissions of the last two cycles, not yet in the rooms
  logic [1:0] last_admitted;
  logic [1:0] last_pool;
  logic [1:0][3:0] last_queue;
  logic [1:0][4:0] last_cells;

  logic [1:0] last_same_queue;
  logic [5:0] reserve_need;
  logic [5:0] share_need;
  logic [5:0] pool_need;
  logic [5:0] total_need;

  always_comb begin
    reserve_need = 6'(winner_cells);
    share_need = 6'(winner_cells);
    pool_need = 6'(winner_cells);
    total_need = 6'(winner_cells);
    for (int k = 0; k < 2; k++) begin
      last_same_queue[k] = last_admitted[k] & (last_queue[k] == winner_queue);
      reserve_need = reserve_need + ((last_same_queue[k] & last_pool[k]) ? 6'(last_cells[k]) : 6'd0);
      share_need = share_need + ((last_same_queue[k] & ~last_pool[k]) ? 6'(last_cells[k]) : 6'd0);
      pool_need = pool_need + ((last_admitted[k] & ~last_pool[k]) ? 6'(last_cells[k]) : 6'd0);
      total_need = total_need + (last_admitted[k] ? 6'(last_cells[k]) : 6'd0);
    end
  end

  // decision
  logic reserve_allowed;
  logic winner_admitted;
  logic winner_pool;
  logic winner_handover;
  logic [3:0] handover_allowed;

  // a hand-over also waits for items of the egress that are admitted and
  // still storing, so that it cannot pass an earlier item of its MPDU; an
  // egress that got an item in the last cycle still shows idle
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      handover_allowed[e] = egress_idle[e] & queues_empty[e] & (in_flight[e] == '0) & ~handover_valid[e];
    end
  end

  always_comb begin
    reserve_allowed = (winner_queue[3:2] != 2'(BACKHAUL_PORT)) | grant[BACKHAUL_PORT];
    winner_pool = reserve_allowed & (reserve_room[winner_queue] >= reserve_need);
    winner_admitted = (|grant) & (total_room >= total_need) & (winner_pool | ((share_room[winner_queue] >= share_need) & (pool_room >= pool_need)));
    winner_handover = winner_admitted & handover_allowed[winner_queue[3:2]];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_admitted <= '0;
    end else begin
      last_admitted <= {last_admitted[0], winner_admitted};
    end
  end

  always_ff @(posedge clk) begin
    last_pool <= {last_pool[0], winner_pool};
    last_queue <= {last_queue[0], winner_queue};
    last_cells <= {last_cells[0], winner_cells};
  end

  // answer and hand-over
  logic response_admitted;
  logic response_pool;
  logic response_handover;
  descriptor_t response_descriptor;
  logic [1:0] response_tag;
  logic [1:0] response_ac;

  always_ff @(posedge clk) begin
    if (reset) begin
      admit_response_valid <= '0;
      handover_valid <= '0;
      count_refused <= '0;
    end else begin
      admit_response_valid <= grant;
      for (int e = 0; e < 4; e++) begin
        handover_valid[e] <= winner_handover & (winner_queue[3:2] == 2'(e));
      end
      count_refused <= grant & ~{4{winner_admitted}};
    end
  end

  always_ff @(posedge clk) begin
    response_admitted <= winner_admitted;
    response_pool <= winner_admitted & winner_pool;
    response_handover <= winner_handover;
    response_descriptor <= winner_descriptor;
    response_descriptor.pool <= winner_pool;
    response_tag <= winner_tag;
    response_ac <= winner_queue[1:0];
  end

  // one answer a cycle, so the ports share these registers
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      admit_response_admitted[p] = response_admitted;
      admit_response_pool[p] = response_pool;
      admit_response_handover[p] = response_handover;
      handover_descriptor[p] = response_descriptor;
      handover_tag[p] = response_tag;
      handover_ac[p] = response_ac;
    end
  end

  // returns, registered and applied a cycle later
  logic done_return_valid;
  logic [3:0] done_return_queue;
  logic done_return_pool;
  logic done_return_flight;
  logic [4:0] done_return_cells;
  logic [3:0] release_return_valid;
  logic [3:0][1:0] release_return_ac;
  logic [3:0] release_return_pool;
  logic [3:0][4:0] release_return_cells;

  // a dropped item gives back every cell, a stored one what it did not use;
  // each stream's share is formed before the done is picked
  logic [3:0][4:0] stream_used;
  logic [3:0][4:0] stream_return;
  logic [3:0] taken_queue;
  logic taken_pool;
  logic taken_flight;
  logic [4:0] taken_return;

  always_comb begin
    taken_queue = '0;
    taken_pool = 1'b0;
    taken_flight = 1'b0;
    taken_return = '0;
    for (int s = 0; s < 4; s++) begin
      stream_used[s] = done_descriptor[s].length[11:7] + 5'(|done_descriptor[s].length[6:0]);
      stream_return[s] = (done_truncated[s] & ~done_handover[s]) ? done_cells_reserved[s] : done_cells_reserved[s] - stream_used[s];
      taken_queue = taken_queue | ({4{done_taken[s]}} & done_queue[s]);
      taken_pool = taken_pool | (done_taken[s] & done_descriptor[s].pool);
      taken_flight = taken_flight | (done_taken[s] & ~done_handover[s]);
      taken_return = taken_return | ({5{done_taken[s]}} & stream_return[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_return_valid <= 1'b0;
      release_return_valid <= '0;
    end else begin
      done_return_valid <= |done_taken;
      release_return_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_return_queue <= taken_queue;
    done_return_pool <= taken_pool;
    done_return_flight <= taken_flight;
    done_return_cells <= taken_return;
    for (int e = 0; e < 4; e++) begin
      release_return_ac[e] <= release_queue[e][1:0];
      release_return_pool[e] <= release_pool[e];
      release_return_cells[e] <= release_cells[e];
    end
  end

  // counter updates
  logic [15:0][5:0] reserve_return;
  logic [15:0][5:0] share_return;
  logic [6:0] shared_return;
  logic [6:0] total_return;
  logic [3:0] flight_return;
  logic [3:0] flight_add;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      reserve_return[q] = '0;
      share_return[q] = '0;
      if (release_return_valid[q / 4] & (release_return_ac[q / 4] == 2'(q % 4))) begin
        if (release_return_pool[q / 4]) begin
          reserve_return[q] = 6'(release_return_cells[q / 4]);
        end else begin
          share_return[q] = 6'(release_return_cells[q / 4]);
        end
      end
      if (done_return_valid & (done_return_queue == 4'(q))) begin
        if (done_return_pool) begin
          reserve_return[q] = reserve_return[q] + 6'(done_return_cells);
        end else begin
          share_return[q] = share_return[q] + 6'(done_return_cells);
        end
      end
    end
    shared_return = '0;
    total_return = '0;
    for (int e = 0; e < 4; e++) begin
      if (release_return_valid[e]) begin
        total_return = total_return + 7'(release_return_cells[e]);
        if (~release_return_pool[e]) begin
          shared_return = shared_return + 7'(release_return_cells[e]);
        end
      end
    end
    if (done_return_valid) begin
      total_return = total_return + 7'(done_return_cells);
      if (~done_return_pool) begin
        shared_return = shared_return + 7'(done_return_cells);
      end
    end
    for (int e = 0; e < 4; e++) begin
      flight_return[e] = done_return_valid & done_return_flight & (done_return_queue[3:2] == 2'(e));
    end
    for (int e = 0; e < 4; e++) begin
      flight_add[e] = winner_admitted & ~winner_handover & (winner_queue[3:2] == 2'(e));
    end
  end

  // the admission enters the counters a cycle late, from its registered copy
  logic [15:0] added_queue;

  always_comb begin
    for (int q = 0; q < 16; q++) begin
      added_queue[q] = last_admitted[0] & (last_queue[0] == 4'(q));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_used <= '0;
      share_used <= '0;
      shared_used <= '0;
      total_used <= '0;
      in_flight <= '0;
    end else begin
      for (int q = 0; q < 16; q++) begin
        reserve_used[q] <= reserve_used[q] - 8'(reserve_return[q]) + ((added_queue[q] & last_pool[0]) ? 8'(last_cells[0]) : 8'd0);
        share_used[q] <= share_used[q] - 8'(share_return[q]) + ((added_queue[q] & ~last_pool[0]) ? 8'(last_cells[0]) : 8'd0);
      end
      shared_used <= shared_used - 8'(shared_return) + ((last_admitted[0] & ~last_pool[0]) ? 8'(last_cells[0]) : 8'd0);
      total_used <= total_used - 8'(total_return) + (last_admitted[0] ? 8'(last_cells[0]) : 8'd0);
      for (int e = 0; e < 4; e++) begin
        in_flight[e] <= in_flight[e] - 4'(flight_return[e]) + 4'(flight_add[e]);
      end
    end
  end

endmodule
