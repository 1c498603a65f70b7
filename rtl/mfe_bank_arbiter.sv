module mfe_bank_arbiter (
  input  logic [3:0]      read_first,
  input  logic [3:0]      read_low,
  input  logic [3:0]      read_second,
  input  logic [3:0]      write_first,
  input  logic [3:0]      write_second,
  input  logic [3:0]      boost_read_first,
  input  logic [3:0]      boost_read_second,
  input  logic [3:0]      boost_write_first,
  input  logic [3:0]      boost_write_second,
  input  logic [3:0]      urgent_write_first,
  input  logic            reserved,
  input  logic            urgent,
  input  logic [3:0][3:0] ahead,
  output logic [3:0]      grant_read_first,
  output logic [3:0]      grant_read_second,
  output logic [3:0]      grant_write_first,
  output logic [3:0]      grant_write_second
);

  // ahead[s][t]: stream t outranks stream s in this cycle
  logic read_first_any;
  logic read_low_any;
  logic read_second_any;
  logic write_first_any;
  logic taken_by_read;
  logic taken_by_write_first;

  assign read_first_any = |read_first;
  assign read_low_any = |(read_first & read_low);
  assign read_second_any = |read_second;
  assign write_first_any = |write_first;
  assign taken_by_read = read_first_any | read_second_any;
  assign taken_by_write_first = taken_by_read | write_first_any;

  // a second word only follows its own first word at the previous bank, and
  // one bank grants one first word, so each second-word class holds at most
  // one request here and needs no ranking. An urgent write stream comes
  // first, then a read stream low on words, then a boosted stream, then the
  // classes; reserved covers urgent and boosted streams.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      if (read_low[s]) begin
        grant_read_first[s] = boost_read_first[s] | (read_first[s] & ~urgent & ~|(read_first & read_low & ahead[s]));
      end else begin
        grant_read_first[s] = boost_read_first[s]
                              | (read_first[s] & ~reserved & ~read_low_any & ~|(read_first & ~read_low & ahead[s]));
      end
      grant_read_second[s] = boost_read_second[s] | (read_second[s] & ~reserved & ~read_first_any);
      grant_write_first[s] = (urgent_write_first[s] & ~|(urgent_write_first & ahead[s]))
                             | boost_write_first[s]
                             | (write_first[s] & ~reserved & ~taken_by_read & ~|(write_first & ahead[s]));
      grant_write_second[s] = boost_write_second[s] | (write_second[s] & ~reserved & ~taken_by_write_first);
    end
  end

endmodule
