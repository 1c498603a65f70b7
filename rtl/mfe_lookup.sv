module mfe_lookup (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // parsers
  input  logic [3:0]      lookup_request_valid,
  output logic [3:0]      lookup_request_ready,
  input  logic [4*48-1:0] lookup_request_da,
  output logic [3:0]      lookup_response_valid,
  output logic [3:0]      lookup_response_hit,
  output logic [4*2-1:0]  lookup_response_port,
  output logic [4*6-1:0]  lookup_response_neighbor,

  // receiver address for egress headers, answered 2 cycles after it is taken
  input  logic            address_request_valid,
  output logic            address_request_ready,
  input  logic [5:0]      address_request_neighbor,
  output logic [47:0]     address_response_address,

  // register port, whose fields hold until the response
  input  logic            register_request_valid,
  output logic            register_request_ready,
  input  logic            register_request_write,
  input  logic [1:0]      register_request_table,
  input  logic [7:0]      register_request_index,
  input  logic [22:0]     register_request_high,
  input  logic [31:0]     register_path_staging,
  input  logic [31:0]     register_neighbor_staging,
  output logic            register_response_valid,
  output logic [54:0]     register_response_data,

  output logic            walk_done
);

  localparam logic [1:0] TABLE_WAY1 = 2'd1;
  localparam logic [1:0] TABLE_NEIGHBOR = 2'd2;

  // table walk
  logic [7:0] walk_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_count <= '0;
      walk_done <= 1'b0;
    end else if (!walk_done) begin
      walk_count <= walk_count + 8'd1;
      walk_done <= (walk_count == 8'd255);
    end
  end

  // arbiter: parsers 0 to 3 and a shared turn 4
  // a header address takes the neighbor table in any cycle that the request
  // before leaves it free (stage 1). The shared turn goes to the register port
  // when it asks, else to an address still waiting, and then grants nothing,
  // which frees the table for it. A parser thus waits behind at most four
  // others and keeps up with its port, and no address starves.
  logic [4:0] request;
  logic [4:0] request_masked;
  logic [4:0] grant;
  logic [4:0] priority_mask;
  logic       register_grant;
  logic       take;

  assign request = {register_request_valid | (address_request_valid & !address_request_ready), lookup_request_valid}
                   & {5{walk_done}};
  assign request_masked = request & priority_mask;

  always_comb begin
    if (|request_masked) begin
      grant = request_masked & (~request_masked + 5'd1);
    end else begin
      grant = request & (~request + 5'd1);
    end
  end

  assign register_grant = grant[4] & register_request_valid;
  assign take = (|grant[3:0]) | register_grant;
  assign lookup_request_ready = grant[3:0];
  assign register_request_ready = register_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      priority_mask <= '1;
    end else if (|grant) begin
      priority_mask <= ~(grant | (grant - 5'd1));
    end
  end

  // hash and request select
  logic [7:0]  parser_set;
  logic [47:0] parser_da;
  logic [1:0]  parser_port;

  always_comb begin
    parser_set = '0;
    parser_da = '0;
    parser_port = '0;
    for (int port = 0; port < 4; port++) begin
      if (grant[port]) begin
        parser_da = parser_da | lookup_request_da[port*48 +: 48];
        parser_port = parser_port | 2'(port);
      end
    end
    for (int byte_index = 0; byte_index < 6; byte_index++) begin
      parser_set = parser_set ^ parser_da[byte_index*8 +: 8];
    end
  end

  // path ways, read or written in the cycle the request is taken
  logic        register_path;
  logic        way0_enable;
  logic        way1_enable;
  logic        path_write;
  logic [7:0]  path_address;
  logic [63:0] path_write_data;
  // path word bits 62 and 55:48 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] way0_read;
  logic [63:0] way1_read;
  /* verilator lint_on UNUSEDSIGNAL */

  assign register_path = register_grant & (register_request_table != TABLE_NEIGHBOR);
  assign way0_enable = !walk_done | (|grant[3:0]) | (register_path & (register_request_table != TABLE_WAY1));
  assign way1_enable = !walk_done | (|grant[3:0]) | (register_path & (register_request_table == TABLE_WAY1));
  assign path_write = !walk_done | (register_grant & register_request_write);

  always_comb begin
    if (!walk_done) begin
      path_address = walk_count;
    end else if (register_grant) begin
      path_address = register_request_index;
    end else begin
      path_address = parser_set;
    end
  end

  always_comb begin
    path_write_data = '0;
    if (walk_done) begin
      path_write_data[63] = register_request_high[22];
      path_write_data[61:56] = register_request_high[21:16];
      path_write_data[47:0] = {register_request_high[15:0], register_path_staging};
    end
  end

  mfe_sram_256x64 u_path_way0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (way0_enable),
    .write      (path_write),
    .address    (path_address),
    .write_data (path_write_data),
    .read_data  (way0_read)
  );

  mfe_sram_256x64 u_path_way1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (way1_enable),
    .write      (path_write),
    .address    (path_address),
    .write_data (path_write_data),
    .read_data  (way1_read)
  );

  // stage 1: tag compare, neighbor table access
  logic        stage1_valid;
  logic        stage1_lookup;
  logic        stage1_register;
  logic        stage1_write;
  logic [1:0]  stage1_table;
  logic [1:0]  stage1_port;
  logic [47:0] stage1_da;
  logic [5:0]  stage1_neighbor;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    stage1_lookup <= |grant[3:0];
    stage1_register <= register_grant;
    stage1_write <= register_request_write;
    stage1_table <= register_request_table;
    stage1_port <= parser_port;
    stage1_da <= parser_da;
    stage1_neighbor <= register_request_index[5:0];
  end

  logic       way0_hit;
  logic       way1_hit;
  logic [5:0] hit_neighbor;

  assign way0_hit = way0_read[63] & (way0_read[47:0] == stage1_da);
  assign way1_hit = way1_read[63] & (way1_read[47:0] == stage1_da);
  assign hit_neighbor = way0_hit ? way0_read[61:56] : way1_read[61:56];

  logic        neighbor_enable;
  logic        neighbor_write;
  logic [5:0]  neighbor_address;
  logic [27:0] neighbor_low_write_data;
  logic [27:0] neighbor_high_write_data;
  logic [27:0] neighbor_low_read;
  // entry bits 55:51 are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0] neighbor_high_read;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        stage1_register_neighbor;

  assign stage1_register_neighbor = stage1_register & (stage1_table == TABLE_NEIGHBOR);
  assign address_request_ready = walk_done & !(stage1_valid & (stage1_lookup | stage1_register_neighbor));
  assign neighbor_enable = !walk_done | (stage1_valid & (stage1_lookup | stage1_register_neighbor))
                           | (address_request_valid & address_request_ready);
  assign neighbor_write = !walk_done | (stage1_valid & stage1_register_neighbor & stage1_write);

  always_comb begin
    if (!walk_done) begin
      neighbor_address = walk_count[5:0];
    end else if (stage1_valid & stage1_lookup) begin
      neighbor_address = hit_neighbor;
    end else if (stage1_valid & stage1_register_neighbor) begin
      neighbor_address = stage1_neighbor;
    end else begin
      neighbor_address = address_request_neighbor;
    end
  end

  // entry bits 27:0 low, 55:28 high: address 47:0, port 49:48, valid 50
  always_comb begin
    neighbor_low_write_data = '0;
    neighbor_high_write_data = '0;
    if (walk_done) begin
      neighbor_low_write_data = register_neighbor_staging[27:0];
      neighbor_high_write_data[3:0] = register_neighbor_staging[31:28];
      neighbor_high_write_data[19:4] = register_request_high[15:0];
      neighbor_high_write_data[21:20] = register_request_high[17:16];
      neighbor_high_write_data[22] = register_request_high[22];
    end
  end

  mfe_sram_64x28 u_neighbor_lo (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (neighbor_enable),
    .write      (neighbor_write),
    .address    (neighbor_address),
    .write_data (neighbor_low_write_data),
    .read_data  (neighbor_low_read)
  );

  mfe_sram_64x28 u_neighbor_hi (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (neighbor_enable),
    .write      (neighbor_write),
    .address    (neighbor_address),
    .write_data (neighbor_high_write_data),
    .read_data  (neighbor_high_read)
  );

  // stage 2: decision
  logic       stage2_valid;
  logic       stage2_lookup;
  logic       stage2_register;
  logic       stage2_register_neighbor;
  logic [1:0] stage2_port;
  logic       stage2_path_hit;
  logic [5:0] stage2_neighbor;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_lookup <= stage1_lookup;
    stage2_register <= stage1_register;
    stage2_register_neighbor <= stage1_register_neighbor;
    stage2_port <= stage1_port;
    stage2_path_hit <= way0_hit | way1_hit;
    stage2_neighbor <= hit_neighbor;
  end

  // answers
  logic       answer_hit;
  logic [1:0] answer_port;
  logic [5:0] answer_neighbor;

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_response_valid <= '0;
      register_response_valid <= 1'b0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        lookup_response_valid[port] <= stage2_valid & stage2_lookup & (stage2_port == 2'(port));
      end
      register_response_valid <= stage2_valid & stage2_register;
    end
  end

  always_ff @(posedge clk) begin
    answer_hit <= stage2_path_hit & neighbor_high_read[22];
    answer_port <= neighbor_high_read[21:20];
    answer_neighbor <= stage2_neighbor;
    address_response_address <= {neighbor_high_read[19:0], neighbor_low_read};
  end

  assign lookup_response_hit = {4{answer_hit}};
  assign lookup_response_port = {4{answer_port}};
  assign lookup_response_neighbor = {4{answer_neighbor}};

  // register read data as {valid, neighbor or port, address}
  always_ff @(posedge clk) begin
    if (stage1_valid & stage1_register & !stage1_register_neighbor) begin
      if (stage1_table == TABLE_WAY1) begin
        register_response_data <= {way1_read[63], way1_read[61:56], way1_read[47:0]};
      end else begin
        register_response_data <= {way0_read[63], way0_read[61:56], way0_read[47:0]};
      end
    end else if (stage2_valid & stage2_register_neighbor) begin
      register_response_data <= {neighbor_high_read[22], 4'd0, neighbor_high_read[21:0], neighbor_low_read};
    end
  end

endmodule
