module mfe_bank_xbar (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // write streams
  input  logic [3:0][1:0]       write_request_count,
  input  logic [3:0][1:0]       write_request_held,
  input  logic [3:0][3:0]       write_request_bank,
  input  logic [3:0][1:0][7:0]  write_request_cell,
  input  logic [3:0][1:0][63:0] write_request_data,
  output logic [3:0][1:0]       write_grant_count,
  output logic [3:0][3:0]       write_open_bank,

  // read streams
  input  logic [3:0][1:0]       read_request_count,
  input  logic [3:0]            read_request_low,
  input  logic [3:0][3:0]       read_request_bank,
  input  logic [3:0][1:0][7:0]  read_request_cell,
  output logic [3:0][1:0]       read_grant_count,
  output logic [3:0][1:0]       read_data_count,
  output logic [3:0][1:0][63:0] read_data
);

  localparam int BANKS = mfe_pkg::BANKS;

  // rotation
  logic [1:0] cycle_count;
  logic [3:0][3:0] ahead;

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 2'd1;
    end
  end

  // stream t outranks stream s when its rank (t - n) mod 4 is lower
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int t = 0; t < 4; t++) begin
        ahead[s][t] = (2'(t - cycle_count) < 2'(s - cycle_count));
      end
    end
  end

  // request decode to bank masks
  logic [3:0][BANKS-1:0] read_first_mask;
  logic [3:0][BANKS-1:0] write_first_mask;
  logic [3:0] read_two;
  logic [3:0] write_two;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      read_two[s] = read_request_count[s][1];
      write_two[s] = write_request_count[s][1];
      for (int b = 0; b < BANKS; b++) begin
        read_first_mask[s][b] = (|read_request_count[s]) & (read_request_bank[s] == 4'(b));
        write_first_mask[s][b] = (|write_request_count[s]) & (write_request_bank[s] == 4'(b));
      end
    end
  end

  // open bank: a write stream starts each item on a bank of its own class,
  // bank mod 4 equal to its port, so that streams opening items together do
  // not meet. It takes the first such bank from its pointer with both
  // neighbors clear of other streams, else the first one clear, else the
  // first one. Positions are those requested in the cycle before, one bank on.
  logic [7:0][BANKS-1:0] position;
  logic [3:0][BANKS-1:0] others;

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        position[s][b] <= read_first_mask[s][(b + BANKS - 1) % BANKS];
        position[s + 4][b] <= write_first_mask[s][(b + BANKS - 1) % BANKS];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [BANKS-1:0] clear;
      logic [BANKS-1:0] free;
      logic [3:0]       bank;
      logic [1:0]       found;
      others[s] = '0;
      for (int t = 0; t < 8; t++) begin
        if (t != s + 4) begin
          others[s] = others[s] | position[t];
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        free[b] = ~others[s][b];
        clear[b] = ~others[s][(b + BANKS - 1) % BANKS] & ~others[s][b] & ~others[s][(b + 1) % BANKS];
      end
      write_open_bank[s] = '0;
      found = 2'd0;
      for (int d = 0; d < BANKS; d += 4) begin
        bank = 4'({write_request_bank[s][3:2], 2'(s)} + 4'(d) + ((write_request_bank[s][1:0] > 2'(s)) ? 4'd4 : 4'd0));
        if (found == 2'd0) begin
          write_open_bank[s] = bank;
          found = 2'd1;
        end
        if (found != 2'd3 && free[bank] && (clear[bank] || found == 2'd1)) begin
          write_open_bank[s] = bank;
          found = clear[bank] ? 2'd3 : 2'd2;
        end
      end
    end
  end

  // urgency: a write stream whose word 0 has been refused URGENT_REFUSALS
  // cycles in a row takes that bank from the next cycle ahead of every other
  // request, boosts included, which bounds the wait of each write word.
  // Urgent streams at one bank are ranked by the rotation.
  localparam int URGENT_REFUSALS = 4;

  logic [3:0][2:0] waited;
  logic [3:0] urgent;
  logic [BANKS-1:0][3:0] urgent_first;
  logic [BANKS-1:0] urgent_bank;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      urgent[s] = waited[s] == 3'(URGENT_REFUSALS);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int s = 0; s < 4; s++) begin
        urgent_first[b][s] = urgent[s] & (|write_request_held[s]) & (write_request_bank[s] == 4'(b));
      end
      urgent_bank[b] = |urgent_first[b];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      waited <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if ((write_request_count[s] == 2'd0) | (write_grant_count[s] != 2'd0)) begin
          waited[s] <= '0;
        end else if (~urgent[s]) begin
          waited[s] <= waited[s] + 3'd1;
        end
      end
    end
  end

  // boost: a stream whose second word has been refused STUCK_REFUSALS times
  // since its last two-word grant is served first, both words, until a
  // cycle passes without a two-word request. A stream that runs one
  // bank behind another could otherwise never catch up on its backlog. Only
  // one stream is boosted at a time, so boosted words never meet, and the
  // turn passes between read and write streams.
  localparam int STUCK_REFUSALS = 8;

  logic [7:0] two;
  logic [7:0] second_granted;
  logic [7:0][3:0] refused;
  logic [7:0] stuck;
  logic [7:0] boost;
  logic [7:0] boost_pick;
  logic pick_write;
  logic write_turn;
  logic [7:0][BANKS-1:0] boost_first_mask;
  logic [7:0][BANKS-1:0] boost_second_mask;
  logic [7:0][3:0] stream_bank;
  logic [BANKS-1:0] reserved;
  logic [7:0] hold_first;
  logic [7:0] hold_second;

  // a read stream low on words takes its bank ahead of a boosted stream
  logic [BANKS-1:0] low_bank;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      low_bank[b] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        low_bank[b] = low_bank[b] | (read_first_mask[s][b] & read_request_low[s] & ~boost[s]);
      end
    end
  end

  // streams 0 to 3 read, 4 to 7 write
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      two[s] = read_two[s];
      two[s + 4] = write_two[s];
      second_granted[s] = read_grant_count[s][1];
      second_granted[s + 4] = write_grant_count[s][1];
      stream_bank[s] = read_request_bank[s];
      stream_bank[s + 4] = write_request_bank[s];
    end
    // the boosted stream's banks are held for it from registers alone, its
    // bank pointer and its count, which keeps its late request out of the other
    // streams' grants. A write stream's words that bypass its slots are not held
    // and not boosted, so a boosted stream takes every bank it holds.
    for (int s = 0; s < 4; s++) begin
      hold_first[s] = |read_request_count[s];
      hold_second[s] = read_request_count[s][1];
      hold_first[s + 4] = |write_request_held[s];
      hold_second[s + 4] = write_request_held[s][1];
    end
    reserved = '0;
    for (int s = 0; s < 8; s++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (boost[s] & (((stream_bank[s] == 4'(b)) & hold_first[s])
                        | ((stream_bank[s] == 4'((b + BANKS - 1) % BANKS)) & hold_second[s]))) begin
          reserved[b] = 1'b1;
        end
      end
    end
    for (int s = 0; s < 8; s++) begin
      stuck[s] = refused[s] == 4'(STUCK_REFUSALS);
      for (int b = 0; b < BANKS; b++) begin
        boost_first_mask[s][b] = boost[s] & hold_first[s] & (stream_bank[s] == 4'(b)) & ~urgent_bank[b] & ~low_bank[b];
        boost_second_mask[s][b] = boost[s] & hold_second[s] & (stream_bank[s] == 4'((b + BANKS - 1) % BANKS))
                                  & ~urgent_bank[b] & ~urgent_bank[(b + BANKS - 1) % BANKS]
                                  & ~low_bank[b] & ~low_bank[(b + BANKS - 1) % BANKS];
      end
    end
    pick_write = (|stuck[7:4]) & (~|stuck[3:0] | write_turn);
    for (int s = 0; s < 4; s++) begin
      boost_pick[s] = ~|boost & ~pick_write & stuck[s] & ~|(stuck[3:0] & ahead[s]);
      boost_pick[s + 4] = ~|boost & pick_write & stuck[s + 4] & ~|(stuck[7:4] & ahead[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refused <= '0;
      boost <= '0;
      write_turn <= 1'b0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (second_granted[s] | boost_pick[s]) begin
          refused[s] <= '0;
        end else if (two[s] & ~stuck[s]) begin
          refused[s] <= refused[s] + 4'd1;
        end
      end
      if (|(boost & ~two)) begin
        boost <= '0;
      end else if (~|boost) begin
        boost <= boost_pick;
      end
      if (|boost_pick) begin
        write_turn <= ~pick_write;
      end
    end
  end

  // per-bank grants
  logic [BANKS-1:0][3:0] grant_read_first;
  logic [BANKS-1:0][3:0] grant_read_second;
  logic [BANKS-1:0][3:0] grant_write_first;
  logic [BANKS-1:0][3:0] grant_write_second;
  logic [BANKS-1:0][63:0] bank_read_data;

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    localparam int PREVIOUS = (i + BANKS - 1) % BANKS;

    logic [3:0] read_first;
    logic [3:0] read_second;
    logic [3:0] write_first;
    logic [3:0] write_second;
    logic [3:0] boost_read_first;
    logic [3:0] boost_read_second;
    logic [3:0] boost_write_first;
    logic [3:0] boost_write_second;
    logic enable;
    logic write;
    logic [7:0] address;
    logic [63:0] write_data;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        read_first[s] = read_first_mask[s][i];
        write_first[s] = write_first_mask[s][i];
        read_second[s] = grant_read_first[PREVIOUS][s] & read_two[s];
        write_second[s] = grant_write_first[PREVIOUS][s] & write_two[s];
        boost_read_first[s] = boost_first_mask[s][i];
        boost_read_second[s] = boost_second_mask[s][i];
        boost_write_first[s] = boost_first_mask[s + 4][i];
        boost_write_second[s] = boost_second_mask[s + 4][i];
      end
    end

    mfe_bank_arbiter u_arbiter (
      .read_first         (read_first),
      .read_low           (read_request_low),
      .read_second        (read_second),
      .write_first        (write_first),
      .write_second       (write_second),
      .boost_read_first   (boost_read_first),
      .boost_read_second  (boost_read_second),
      .boost_write_first  (boost_write_first),
      .boost_write_second (boost_write_second),
      .urgent_write_first (urgent_first[i]),
      .reserved           (reserved[i] | urgent_bank[i]),
      .urgent             (urgent_bank[i]),
      .ahead              (ahead),
      .grant_read_first   (grant_read_first[i]),
      .grant_read_second  (grant_read_second[i]),
      .grant_write_first  (grant_write_first[i]),
      .grant_write_second (grant_write_second[i])
    );

    // bank pins from the grants, since a reserved bank may refuse every request
    always_comb begin
      enable = |{grant_read_first[i], grant_read_second[i], grant_write_first[i], grant_write_second[i]};
      write = |{grant_write_first[i], grant_write_second[i]};
      address = '0;
      write_data = '0;
      for (int s = 0; s < 4; s++) begin
        address = address | ({8{grant_read_first[i][s]}} & read_request_cell[s][0]);
        address = address | ({8{grant_read_second[i][s]}} & read_request_cell[s][1]);
        address = address | ({8{grant_write_first[i][s]}} & write_request_cell[s][0]);
        address = address | ({8{grant_write_second[i][s]}} & write_request_cell[s][1]);
        write_data = write_data | ({64{grant_write_first[i][s]}} & write_request_data[s][0]);
        write_data = write_data | ({64{grant_write_second[i][s]}} & write_request_data[s][1]);
      end
    end

    mfe_sram_256x64 u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (write_data),
      .read_data  (bank_read_data[i])
    );
  end

  // grant counts back to the streams
  logic [3:0] read_first_granted;
  logic [3:0] read_second_granted;
  logic [3:0] write_first_granted;
  logic [3:0] write_second_granted;

  always_comb begin
    read_first_granted = '0;
    read_second_granted = '0;
    write_first_granted = '0;
    write_second_granted = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_first_granted = read_first_granted | grant_read_first[b];
      read_second_granted = read_second_granted | grant_read_second[b];
      write_first_granted = write_first_granted | grant_write_first[b];
      write_second_granted = write_second_granted | grant_write_second[b];
    end
    for (int s = 0; s < 4; s++) begin
      read_grant_count[s] = {read_second_granted[s], read_first_granted[s] & ~read_second_granted[s]};
      write_grant_count[s] = {write_second_granted[s], write_first_granted[s] & ~write_second_granted[s]};
    end
  end

  // read hub: bank of each granted word, then the word two cycles after the grant
  logic [3:0][1:0] returning_count;
  logic [3:0][3:0] returning_first_bank;
  logic [3:0][3:0] returning_second_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      returning_count <= '0;
      read_data_count <= '0;
    end else begin
      returning_count <= read_grant_count;
      read_data_count <= returning_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      returning_first_bank[s] <= read_request_bank[s];
      returning_second_bank[s] <= read_request_bank[s] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      read_data[s][0] <= bank_read_data[returning_first_bank[s]];
      read_data[s][1] <= bank_read_data[returning_second_bank[s]];
    end
  end

endmodule
