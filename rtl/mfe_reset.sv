module mfe_reset #(
  parameter int UNITS = 21
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             lookup_walk_done,
  input  logic             seq_walk_done,
  output logic [UNITS-1:0] unit_reset,
  output logic             init_done
);

  // pin register at the north edge
  logic pin_reset;

  always_ff @(posedge clk) begin
    pin_reset <= ~rst_n;
  end

  // one register for each unit
  always_ff @(posedge clk) begin
    unit_reset <= {UNITS{pin_reset}};
  end

  // both table walks finished
  always_ff @(posedge clk) begin
    if (pin_reset) begin
      init_done <= 1'b0;
    end else begin
      init_done <= lookup_walk_done & seq_walk_done;
    end
  end

endmodule
