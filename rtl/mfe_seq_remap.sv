module mfe_seq_remap (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,

  // duplicate check, radio ports
  input  logic [2:0]      duplicate_request_valid,
  output logic [2:0]      duplicate_request_ready,
  input  logic [3*6-1:0]  duplicate_request_neighbor,
  input  logic [3*3-1:0]  duplicate_request_tid,
  input  logic [3*12-1:0] duplicate_request_sequence,
  input  logic [2:0]      duplicate_request_retry,
  output logic [2:0]      duplicate_response_valid,
  output logic [2:0]      duplicate_response_duplicate,

  // header requests, radio egress
  input  logic [2:0]      header_request_valid,
  output logic [2:0]      header_request_ready,
  input  logic [3*6-1:0]  header_request_neighbor,
  input  logic [3*3-1:0]  header_request_tid,
  output logic [2:0]      header_response_valid,
  output logic [3*48-1:0] header_response_address,
  output logic [3*12-1:0] header_response_sequence,

  // receiver address from the lookup, 2 cycles after it is taken
  output logic            address_request_valid,
  input  logic            address_request_ready,
  output logic [5:0]      address_request_neighbor,
  input  logic [47:0]     address_response_address,

  // register port, whose fields hold until the response
  input  logic            register_request_valid,
  output logic            register_request_ready,
  input  logic            register_request_write,
  input  logic            register_request_table,
  input  logic [5:0]      register_request_neighbor,
  input  logic [2:0]      register_request_tid,
  input  logic [12:0]     register_request_data,
  output logic            register_response_valid,
  output logic [15:0]     register_response_data,

  output logic            walk_done
);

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

  // received table arbiter: ports 0 to 2, register port 3
  logic       received_busy;
  logic [3:0] received_request;
  logic [3:0] received_masked;
  logic [3:0] received_grant;
  logic [3:0] received_mask;

  assign received_request = {register_request_valid & !register_request_table, duplicate_request_valid} & {4{walk_done & !received_busy}};
  assign received_masked = received_request & received_mask;

  always_comb begin
    if (|received_masked) begin
      received_grant = received_masked & (~received_masked + 4'd1);
    end else begin
      received_grant = received_request & (~received_request + 4'd1);
    end
  end

  assign duplicate_request_ready = received_grant[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      received_mask <= '1;
    end else if (|received_grant) begin
      received_mask <= ~(received_grant | (received_grant - 4'd1));
    end
  end

  logic [7:0]  received_take_address;
  logic        received_take_tid0;
  logic [11:0] received_take_sequence;
  logic        received_take_retry;
  logic [1:0]  received_take_port;

  always_comb begin
    received_take_address = {register_request_neighbor, register_request_tid[2:1]};
    received_take_tid0 = register_request_tid[0];
    received_take_sequence = '0;
    received_take_retry = 1'b0;
    received_take_port = '0;
    for (int port = 0; port < 3; port++) begin
      if (received_grant[port]) begin
        received_take_address = {duplicate_request_neighbor[port*6 +: 6], duplicate_request_tid[port*3+1 +: 2]};
        received_take_tid0 = duplicate_request_tid[port*3];
        received_take_sequence = duplicate_request_sequence[port*12 +: 12];
        received_take_retry = duplicate_request_retry[port];
        received_take_port = 2'(port);
      end
    end
  end

  // received stage, read then written
  logic        received_register;
  logic [7:0]  received_address;
  logic        received_tid0;
  logic [11:0] received_sequence;
  logic        received_retry;
  logic [1:0]  received_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      received_busy <= 1'b0;
    end else begin
      received_busy <= |received_grant;
    end
  end

  always_ff @(posedge clk) begin
    received_register <= received_grant[3];
    received_address <= received_take_address;
    received_tid0 <= received_take_tid0;
    received_sequence <= received_take_sequence;
    received_retry <= received_take_retry;
    received_port <= received_take_port;
  end

  logic [31:0] received_read;
  logic [15:0] received_entry;
  logic        received_duplicate;
  logic [15:0] received_new_entry;
  logic        received_store;
  logic        received_enable;
  logic        received_write;
  logic [7:0]  received_sram_address;
  logic [31:0] received_write_data;

  assign received_entry = received_tid0 ? received_read[31:16] : received_read[15:0];
  assign received_duplicate = received_retry & received_entry[15] & (received_entry[11:0] == received_sequence);

  always_comb begin
    if (received_register) begin
      received_new_entry = {register_request_data[12], 3'd0, register_request_data[11:0]};
      received_store = register_request_write;
    end else begin
      received_new_entry = {1'b1, 3'd0, received_sequence};
      received_store = !received_duplicate;
    end
  end

  assign received_enable = !walk_done | (|received_grant) | (received_busy & received_store);
  assign received_write = !walk_done | received_busy;

  always_comb begin
    if (!walk_done) begin
      received_sram_address = walk_count;
    end else if (received_busy) begin
      received_sram_address = received_address;
    end else begin
      received_sram_address = received_take_address;
    end
  end

  always_comb begin
    if (!walk_done) begin
      received_write_data = '0;
    end else if (received_tid0) begin
      received_write_data = {received_new_entry, received_read[15:0]};
    end else begin
      received_write_data = {received_read[31:16], received_new_entry};
    end
  end

  mfe_sram_256x32 u_received (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (received_enable),
    .write      (received_write),
    .address    (received_sram_address),
    .write_data (received_write_data),
    .read_data  (received_read)
  );

  // verdict
  logic verdict_duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      duplicate_response_valid <= '0;
    end else begin
      for (int port = 0; port < 3; port++) begin
        duplicate_response_valid[port] <= received_busy & !received_register & (received_port == 2'(port));
      end
    end
  end

  always_ff @(posedge clk) begin
    verdict_duplicate <= received_duplicate;
  end

  assign duplicate_response_duplicate = {3{verdict_duplicate}};

  // send table arbiter: egress 0 to 2, register port 3
  logic       send_busy;
  logic [3:0] send_request;
  logic [3:0] send_masked;
  logic [3:0] send_grant;
  logic [3:0] send_mask;

  // each egress port has one header slot, free once its address request is taken
  logic [2:0] slot_waiting;

  assign send_request = {register_request_valid & register_request_table, header_request_valid & ~slot_waiting} & {4{walk_done & !send_busy}};
  assign send_masked = send_request & send_mask;

  always_comb begin
    if (|send_masked) begin
      send_grant = send_masked & (~send_masked + 4'd1);
    end else begin
      send_grant = send_request & (~send_request + 4'd1);
    end
  end

  assign header_request_ready = send_grant[2:0];
  assign register_request_ready = received_grant[3] | send_grant[3];

  always_ff @(posedge clk) begin
    if (reset) begin
      send_mask <= '1;
    end else if (|send_grant) begin
      send_mask <= ~(send_grant | (send_grant - 4'd1));
    end
  end

  logic [7:0] send_take_address;
  logic       send_take_tid0;
  logic [1:0] send_take_port;

  always_comb begin
    send_take_address = {register_request_neighbor, register_request_tid[2:1]};
    send_take_tid0 = register_request_tid[0];
    send_take_port = '0;
    for (int port = 0; port < 3; port++) begin
      if (send_grant[port]) begin
        send_take_address = {header_request_neighbor[port*6 +: 6], header_request_tid[port*3+1 +: 2]};
        send_take_tid0 = header_request_tid[port*3];
        send_take_port = 2'(port);
      end
    end
  end

  // send stage, next number read then advanced
  logic       send_register;
  logic [7:0] send_address;
  logic       send_tid0;
  logic [1:0] send_port;

  always_ff @(posedge clk) begin
    if (reset) begin
      send_busy <= 1'b0;
    end else begin
      send_busy <= |send_grant;
    end
  end

  always_ff @(posedge clk) begin
    send_register <= send_grant[3];
    send_address <= send_take_address;
    send_tid0 <= send_take_tid0;
    send_port <= send_take_port;
  end

  logic [31:0] send_read;
  logic [15:0] send_entry;
  logic [15:0] send_new_entry;
  logic        send_enable;
  logic        send_write;
  logic [7:0]  send_sram_address;
  logic [31:0] send_write_data;

  assign send_entry = send_tid0 ? send_read[31:16] : send_read[15:0];

  always_comb begin
    if (send_register) begin
      send_new_entry = {4'd0, register_request_data[11:0]};
    end else begin
      send_new_entry = {4'd0, send_entry[11:0] + 12'd1};
    end
  end

  assign send_enable = !walk_done | (|send_grant) | (send_busy & (!send_register | register_request_write));
  assign send_write = !walk_done | send_busy;

  always_comb begin
    if (!walk_done) begin
      send_sram_address = walk_count;
    end else if (send_busy) begin
      send_sram_address = send_address;
    end else begin
      send_sram_address = send_take_address;
    end
  end

  always_comb begin
    if (!walk_done) begin
      send_write_data = '0;
    end else if (send_tid0) begin
      send_write_data = {send_new_entry, send_read[15:0]};
    end else begin
      send_write_data = {send_read[31:16], send_new_entry};
    end
  end

  mfe_sram_256x32 u_send (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (send_enable),
    .write      (send_write),
    .address    (send_sram_address),
    .write_data (send_write_data),
    .read_data  (send_read)
  );

  // header slots
  logic [2:0]       slot_granted;
  logic [2:0]       slot_next;
  logic [2:0][5:0]  slot_neighbor;
  logic [2:0][11:0] slot_sequence;
  logic [1:0]       address_port;

  always_comb begin
    slot_granted = '0;
    for (int port = 0; port < 3; port++) begin
      slot_granted[port] = address_request_valid & address_request_ready & (address_port == 2'(port));
    end
  end

  assign slot_next = (slot_waiting & ~slot_granted) | send_grant[2:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_waiting <= '0;
    end else begin
      slot_waiting <= slot_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < 3; port++) begin
      if (send_grant[port]) begin
        slot_neighbor[port] <= header_request_neighbor[port*6 +: 6];
      end
      if (send_busy & !send_register & (send_port == 2'(port))) begin
        slot_sequence[port] <= send_entry[11:0];
      end
    end
  end

  // address requests to the lookup in rotating order
  logic [2:0] address_masked;
  logic [2:0] address_pick;
  logic [2:0] address_mask;

  assign address_masked = slot_next & address_mask;

  always_comb begin
    if (|address_masked) begin
      address_pick = address_masked & (~address_masked + 3'd1);
    end else begin
      address_pick = slot_next & (~slot_next + 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      address_request_valid <= 1'b0;
      address_mask <= '1;
    end else begin
      address_request_valid <= |slot_next;
      if (|slot_granted) begin
        address_mask <= ~(slot_granted | (slot_granted - 3'd1));
      end
    end
  end

  logic [1:0] address_next_port;
  logic [5:0] address_next_neighbor;

  always_comb begin
    address_next_port = '0;
    address_next_neighbor = '0;
    for (int port = 0; port < 3; port++) begin
      if (address_pick[port]) begin
        address_next_port = address_next_port | 2'(port);
        address_next_neighbor = address_next_neighbor | (send_grant[port] ? header_request_neighbor[port*6 +: 6] : slot_neighbor[port]);
      end
    end
  end

  always_ff @(posedge clk) begin
    address_port <= address_next_port;
    address_request_neighbor <= address_next_neighbor;
  end

  // header answer follows the lookup's address by its fixed latency
  logic        flight_valid;
  logic [1:0]  flight_port;
  logic [11:0] answer_sequence;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= 1'b0;
      header_response_valid <= '0;
    end else begin
      flight_valid <= address_request_valid & address_request_ready;
      for (int port = 0; port < 3; port++) begin
        header_response_valid[port] <= flight_valid & (flight_port == 2'(port));
      end
    end
  end

  logic [11:0] flight_sequence;

  always_comb begin
    flight_sequence = '0;
    for (int port = 0; port < 3; port++) begin
      if (flight_port == 2'(port)) begin
        flight_sequence = slot_sequence[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_port <= address_port;
    answer_sequence <= flight_sequence;
  end

  assign header_response_sequence = {3{answer_sequence}};
  assign header_response_address = {3{address_response_address}};

  // register answer
  always_ff @(posedge clk) begin
    if (reset) begin
      register_response_valid <= 1'b0;
    end else begin
      register_response_valid <= (received_busy & received_register) | (send_busy & send_register);
    end
  end

  always_ff @(posedge clk) begin
    register_response_data <= received_register ? received_entry : send_entry;
  end

endmodule
