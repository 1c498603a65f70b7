module mfe_buffer_manager_free_map (
  input  logic            clk,
  input  logic            reset,
  input  logic [3:0]      allocate_request,
  output logic [3:0]      allocate_grant,
  output logic [3:0][7:0] allocate_cell,
  input  logic [8:0]      free_valid,
  input  logic [8:0][7:0] free_cell,
  output logic [8:0]      free_cells
);

  logic [3:0][63:0] free_map;

  // first free cell of each quarter
  logic [3:0][63:0] first_hot;
  logic [3:0][5:0] first_index;
  logic [3:0] quarter_any;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      first_hot[k] = free_map[k] & (~free_map[k] + 64'd1);
      quarter_any[k] = |free_map[k];
      first_index[k] = '0;
      for (int i = 0; i < 64; i++) begin
        first_index[k] = first_index[k] | ({6{first_hot[k][i]}} & 6'(i));
      end
    end
  end

  // stream s takes from quarter s + turn, so four grants never collide;
  // a request seen with its grant is stale and waits a cycle
  logic [1:0] turn;
  logic [3:0] take;
  logic [3:0][1:0] quarter_of;
  logic [3:0] quarter_taken;

  always_comb begin
    quarter_taken = '0;
    for (int s = 0; s < 4; s++) begin
      quarter_of[s] = 2'(s) + turn;
      take[s] = allocate_request[s] & ~allocate_grant[s] & quarter_any[quarter_of[s]];
      quarter_taken[quarter_of[s]] = take[s];
    end
  end

  // frees from the write and read streams
  logic [3:0][63:0] freed;

  always_comb begin
    freed = '0;
    for (int f = 0; f < 9; f++) begin
      for (int c = 0; c < 256; c++) begin
        freed[c / 64][c % 64] = freed[c / 64][c % 64] | (free_valid[f] & (free_cell[f] == 8'(c)));
      end
    end
  end

  logic [3:0] free_count;
  logic [2:0] take_count;

  always_comb begin
    free_count = '0;
    take_count = '0;
    for (int f = 0; f < 9; f++) begin
      free_count = free_count + 4'(free_valid[f]);
    end
    for (int s = 0; s < 4; s++) begin
      take_count = take_count + 3'(take[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map <= '1;
      turn <= '0;
      allocate_grant <= '0;
      free_cells <= 9'(mfe_pkg::CELLS);
    end else begin
      for (int k = 0; k < 4; k++) begin
        free_map[k] <= (free_map[k] & ~({64{quarter_taken[k]}} & first_hot[k])) | freed[k];
      end
      turn <= turn + 2'd1;
      allocate_grant <= take;
      free_cells <= free_cells + 9'(free_count) - 9'(take_count);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      allocate_cell[s] <= {quarter_of[s], first_index[quarter_of[s]]};
    end
  end

endmodule
