module mfe_reg_port (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            init_done,

  // register port pins
  input  logic            reg_req,
  input  logic            reg_we,
  input  logic [11:0]     reg_addr,
  input  logic [31:0]     reg_wdata,
  output logic            reg_ack,
  output logic [31:0]     reg_rdata,

  // configuration
  output logic [47:0]     own_address,
  output logic [11:0]     max_amsdu,
  output logic [16*8-1:0] queue_reserve,
  output logic [16*9-1:0] queue_limit,
  output logic [8:0]      shared_pool,

  // events and status
  input  logic [3:0]      count_refused,
  input  logic [3:0]      count_duplicate,
  input  logic [3:0]      count_truncated,
  input  logic [3:0]      count_malformed,
  input  logic [8:0]      free_cells,

  // path and neighbor tables
  output logic            lookup_access_valid,
  input  logic            lookup_access_ready,
  output logic            lookup_access_write,
  output logic [1:0]      lookup_access_table,
  output logic [7:0]      lookup_access_index,
  output logic [22:0]     lookup_access_high,
  output logic [31:0]     path_staging,
  output logic [31:0]     neighbor_staging,
  input  logic            lookup_answer_valid,
  input  logic [54:0]     lookup_answer_data,

  // sequence tables
  output logic            seq_access_valid,
  input  logic            seq_access_ready,
  output logic            seq_access_write,
  output logic            seq_access_table,
  output logic [5:0]      seq_access_neighbor,
  output logic [2:0]      seq_access_tid,
  output logic [12:0]     seq_access_data,
  input  logic            seq_answer_valid,
  input  logic [15:0]     seq_answer_data
);

  localparam logic [31:0] ID_VALUE = 32'h4D464501;

  // request capture
  logic        busy;
  logic        decode;
  logic        capture;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;

  assign capture = reg_req & init_done & !busy & !reg_ack;

  always_ff @(posedge clk) begin
    if (capture) begin
      request_write <= reg_we;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // address decode
  logic local_range;
  logic neighbor_range;
  logic path_range;
  logic sequence_range;
  logic staging_write;
  logic lookup_access;
  logic local_access;
  logic local_write;

  assign local_range = (request_address[11:6] == 6'd0);
  assign neighbor_range = (request_address[11:7] == 5'b00100);
  assign path_range = (request_address[11:10] == 2'b01);
  assign sequence_range = (request_address[11:10] == 2'b10);
  assign staging_write = request_write & !request_address[0] & (neighbor_range | path_range);
  assign lookup_access = (neighbor_range | path_range) & !staging_write;
  assign local_access = !lookup_access & !sequence_range;
  assign local_write = decode & request_write & local_range;

  // request state
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      decode <= 1'b0;
      lookup_access_valid <= 1'b0;
      seq_access_valid <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      decode <= capture;
      if (capture) begin
        busy <= 1'b1;
      end else if ((decode & local_access) | lookup_answer_valid | seq_answer_valid) begin
        busy <= 1'b0;
      end
      if (decode & lookup_access) begin
        lookup_access_valid <= 1'b1;
      end else if (lookup_access_ready) begin
        lookup_access_valid <= 1'b0;
      end
      if (decode & sequence_range) begin
        seq_access_valid <= 1'b1;
      end else if (seq_access_ready) begin
        seq_access_valid <= 1'b0;
      end
      reg_ack <= (decode & local_access) | lookup_answer_valid | seq_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (decode) begin
      lookup_access_table <= path_range ? {1'b0, request_address[9]} : 2'd2;
    end
  end

  // table request fields hold until the answer
  assign lookup_access_write = request_write;
  assign lookup_access_index = request_address[8:1];
  assign lookup_access_high = {request_wdata[31], request_wdata[21:0]};
  assign seq_access_write = request_write;
  assign seq_access_table = request_address[9];
  assign seq_access_neighbor = request_address[8:3];
  assign seq_access_tid = request_address[2:0];
  assign seq_access_data = {request_wdata[15], request_wdata[11:0]};

  // staging registers
  logic path_staging_clk;
  logic neighbor_staging_clk;
  logic path_staging_enable;
  logic neighbor_staging_enable;

  assign path_staging_enable = reset | (decode & staging_write & path_range);
  assign neighbor_staging_enable = reset | (decode & staging_write & neighbor_range);

  mfe_clock_gate u_path_staging_gate (
    .clk       (clk),
    .enable    (path_staging_enable),
    .scan_en   (scan_en),
    .gated_clk (path_staging_clk)
  );

  mfe_clock_gate u_neighbor_staging_gate (
    .clk       (clk),
    .enable    (neighbor_staging_enable),
    .scan_en   (scan_en),
    .gated_clk (neighbor_staging_clk)
  );

  always_ff @(posedge path_staging_clk) begin
    if (reset) begin
      path_staging <= '0;
    end else begin
      path_staging <= request_wdata;
    end
  end

  always_ff @(posedge neighbor_staging_clk) begin
    if (reset) begin
      neighbor_staging <= '0;
    end else begin
      neighbor_staging <= request_wdata;
    end
  end

  // configuration registers
  logic [31:0]      own_address_low;
  logic [15:0]      own_address_high;
  logic [15:0][7:0] reserve;
  logic [15:0][8:0] limit;

  always_ff @(posedge clk) begin
    if (reset) begin
      own_address_low <= '0;
      own_address_high <= '0;
      max_amsdu <= 12'd3839;
      shared_pool <= 9'd172;
      for (int queue = 0; queue < 16; queue++) begin
        reserve[queue] <= (queue >= 8 && queue < 12) ? 8'd8 : 8'd4;
        limit[queue] <= 9'd96;
      end
    end else if (local_write) begin
      case (request_address[5:0])
        6'h02: own_address_low <= request_wdata;
        6'h03: own_address_high <= request_wdata[15:0];
        6'h04: max_amsdu <= request_wdata[11:0];
        6'h05: shared_pool <= request_wdata[8:0];
        default: ;
      endcase
      if (request_address[5:4] == 2'd1) begin
        reserve[request_address[3:0]] <= request_wdata[7:0];
      end
      if (request_address[5:4] == 2'd2) begin
        limit[request_address[3:0]] <= request_wdata[8:0];
      end
    end
  end

  assign own_address = {own_address_high, own_address_low};
  assign queue_reserve = reserve;
  assign queue_limit = limit;

  // counters, cleared by a write
  logic [15:0]       events;
  logic [15:0][15:0] counter;

  assign events = {count_malformed, count_truncated, count_duplicate, count_refused};

  always_ff @(posedge clk) begin
    for (int index = 0; index < 16; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (local_write & (request_address[5:4] == 2'd3) & (request_address[3:0] == 4'(index))) begin
        counter[index] <= {15'd0, events[index]};
      end else if (events[index]) begin
        counter[index] <= counter[index] + 16'd1;
      end
    end
  end

  // read data
  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    case (request_address[5:4])
      2'd0: begin
        case (request_address[3:0])
          4'h0: local_data = ID_VALUE;
          4'h1: local_data = {7'd0, free_cells, 15'd0, init_done};
          4'h2: local_data = own_address_low;
          4'h3: local_data = {16'd0, own_address_high};
          4'h4: local_data = {20'd0, max_amsdu};
          4'h5: local_data = {23'd0, shared_pool};
          default: local_data = '0;
        endcase
      end
      2'd1: local_data = {24'd0, reserve[request_address[3:0]]};
      2'd2: local_data = {23'd0, limit[request_address[3:0]]};
      default: local_data = {16'd0, counter[request_address[3:0]]};
    endcase
    if (!local_range) begin
      local_data = '0;
    end
  end

  // answers
  always_ff @(posedge clk) begin
    if (decode & local_access) begin
      reg_rdata <= local_data;
    end else if (lookup_answer_valid) begin
      if (request_address[0]) begin
        reg_rdata <= {lookup_answer_data[54], 9'd0, lookup_answer_data[53:32]};
      end else begin
        reg_rdata <= lookup_answer_data[31:0];
      end
    end else if (seq_answer_valid) begin
      reg_rdata <= {16'd0, seq_answer_data};
    end
  end

endmodule
