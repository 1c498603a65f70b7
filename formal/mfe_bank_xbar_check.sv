module mfe_bank_xbar_check (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0][1:0]       write_request_count,
  input  logic [3:0][1:0]       write_request_held,
  input  logic [3:0][3:0]       write_request_bank,
  input  logic [3:0][1:0][7:0]  write_request_cell,
  input  logic [3:0][1:0][63:0] write_request_data,
  input  logic [3:0][1:0]       read_request_count,
  input  logic [3:0]            read_request_low,
  input  logic [3:0][3:0]       read_request_bank,
  input  logic [3:0][1:0][7:0]  read_request_cell
);

  localparam int BANKS = mfe_pkg::BANKS;

  logic [3:0][1:0]       write_grant_count;
  logic [3:0][3:0]       write_open_bank;
  logic [3:0][1:0]       read_grant_count;
  logic [3:0][1:0]       read_data_count;
  logic [3:0][1:0][63:0] read_data;

  mfe_bank_xbar u_xbar (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .write_request_count (write_request_count),
    .write_request_held  (write_request_held),
    .write_request_bank  (write_request_bank),
    .write_request_cell  (write_request_cell),
    .write_request_data  (write_request_data),
    .write_grant_count   (write_grant_count),
    .write_open_bank     (write_open_bank),
    .read_request_count  (read_request_count),
    .read_request_low    (read_request_low),
    .read_request_bank   (read_request_bank),
    .read_request_cell   (read_request_cell),
    .read_grant_count    (read_grant_count),
    .read_data_count     (read_data_count),
    .read_data           (read_data)
  );

  // one reset cycle clears every register that the grants read
  logic first = 1'b1;
  logic settled = 1'b0;

  always_ff @(posedge clk) begin
    first <= 1'b0;
    settled <= ~reset;
  end

  always_comb begin
    assume (reset == first);
  end

  // write stream behaviour
  logic [3:0][1:0] previous_count;
  logic [3:0][1:0] previous_grant;

  always_ff @(posedge clk) begin
    previous_count <= write_request_count;
    previous_grant <= write_grant_count;
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      // a refused word is kept in the write stream's slots, whose count is the held count
      if (settled & (previous_count[s] != 2'd0) & (previous_grant[s] == 2'd0)) begin
        assume (write_request_held[s] != 2'd0);
      end
    end
  end

  // refusal runs of word 0
  logic [3:0][3:0] refusals = '0;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (reset | (write_request_count[s] == 2'd0) | (write_grant_count[s] != 2'd0)) begin
        refusals[s] <= '0;
      end else if (refusals[s] != 4'd8) begin
        refusals[s] <= refusals[s] + 4'd1;
      end
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_wait
    always_comb begin
      refusal_bound: assert (refusals[s] <= 4'd7);
    end
  end

  // banks taken, read streams 0 to 3 and write streams 4 to 7
  logic [7:0][3:0] taken_bank;
  logic [7:0][1:0] taken_count;
  logic [BANKS-1:0][7:0] taken;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      taken_bank[s] = read_request_bank[s];
      taken_bank[s + 4] = write_request_bank[s];
      taken_count[s] = read_grant_count[s];
      taken_count[s + 4] = write_grant_count[s];
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 8; s++) begin
        taken[b][s] = ((taken_count[s] != 2'd0) & (taken_bank[s] == 4'(b)))
                      | (taken_count[s][1] & (taken_bank[s] + 4'd1 == 4'(b)));
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    always_comb begin
      if (~reset) begin
        single_grant: assert ((taken[b] & (taken[b] - 8'd1)) == 8'd0);
      end
    end
  end

endmodule
