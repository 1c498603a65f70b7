module mfe_ingress_fifo
  import mfe_pkg::*;
#(
  parameter int WIDTH = 70
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       write_count,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]       write_base,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]       write_next,
  input  logic [WIDTH-1:0] write_word0,
  input  logic [WIDTH-1:0] write_word1,
  input  logic [1:0]       read_count,
  output logic [WIDTH-1:0] read_word0,
  output logic [WIDTH-1:0] read_word1,
  output logic [4:0]       write_pointer,
  output logic [4:0]       used
);

  localparam int HALF_DEPTH = FIFO_WORDS / 2;

  // even and odd words in separate halves, so two neighbours never share one
  logic [HALF_DEPTH-1:0][WIDTH-1:0] even_words;
  logic [HALF_DEPTH-1:0][WIDTH-1:0] odd_words;
  logic [4:0] read_pointer;
  logic [2:0] write_base_next;
  logic [2:0] read_pointer_next;
  logic [2:0] even_write_index;
  logic [2:0] odd_write_index;
  logic       even_write;
  logic       odd_write;
  logic [WIDTH-1:0] even_write_word;
  logic [WIDTH-1:0] odd_write_word;

  assign write_base_next = write_base[3:1] + 3'd1;
  assign read_pointer_next = read_pointer[3:1] + 3'd1;
  assign used = write_pointer - read_pointer;

  // write steering
  always_comb begin
    even_write = 1'b0;
    odd_write = 1'b0;
    even_write_index = write_base[3:1];
    odd_write_index = write_base[3:1];
    even_write_word = write_word0;
    odd_write_word = write_word0;
    if (write_base[0] == 1'b0) begin
      even_write = write_count != 2'd0;
      odd_write = write_count == 2'd2;
      odd_write_word = write_word1;
    end else begin
      odd_write = write_count != 2'd0;
      even_write = write_count == 2'd2;
      even_write_index = write_base_next;
      even_write_word = write_word1;
    end
  end

  always_ff @(posedge clk) begin
    if (even_write) begin
      even_words[even_write_index] <= even_write_word;
    end
    if (odd_write) begin
      odd_words[odd_write_index] <= odd_write_word;
    end
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer <= 5'd0;
    end else begin
      write_pointer <= write_next;
      read_pointer <= read_pointer + {3'd0, read_count};
    end
  end

  // read steering
  always_comb begin
    if (read_pointer[0] == 1'b0) begin
      read_word0 = even_words[read_pointer[3:1]];
      read_word1 = odd_words[read_pointer[3:1]];
    end else begin
      read_word0 = odd_words[read_pointer[3:1]];
      read_word1 = even_words[read_pointer_next];
    end
  end

endmodule
