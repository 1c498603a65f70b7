module mfe_buffer_manager_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requesters after the last winner go first
  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] masked;
  logic masked_found;
  logic plain_found;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] after_next;
  logic below;

  assign masked = request & after;

  always_comb begin
    masked_found = 1'b0;
    plain_found = 1'b0;
    masked_grant = '0;
    plain_grant = '0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_grant[i] = masked[i] & ~masked_found;
      masked_found = masked_found | masked[i];
      plain_grant[i] = request[i] & ~plain_found;
      plain_found = plain_found | request[i];
    end
    grant = masked_found ? masked_grant : plain_grant;
  end

  always_comb begin
    below = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_next[i] = below;
      below = below | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      after <= '1;
    end else if (advance & (|request)) begin
      after <= after_next;
    end
  end

endmodule
