module mfe_egress_skid (
  input  logic        clk,
  input  logic        reset,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [7:0]  push_keep,
  input  logic [15:0] push_user,
  input  logic        push_last,
  input  logic        bypass,
  input  logic [63:0] bypass_data,
  output logic        go,
  output logic        empty,

  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic [15:0] m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  typedef struct packed {
    logic [63:0] data;
    logic [7:0]  keep;
    logic [15:0] user;
    logic        last;
  } beat_t;

  beat_t      word;
  beat_t      out;
  beat_t      skid0;
  beat_t      skid1;
  logic [1:0] count;
  logic       ready_q;

  // the stages behind stop on the registered tready, so up to two words
  // already under way land in the skid
  assign go = ready_q || count <= 2'd1;
  assign empty = count == 2'd0;

  always_comb begin
    word = '{data: push_data, keep: push_keep, user: push_user, last: push_last};
  end

  // candidates with and without a transfer; the pin only selects between them
  logic       pop;
  beat_t      out_pop;
  beat_t      out_hold;
  beat_t      skid0_pop;
  beat_t      skid0_hold;
  beat_t      skid1_pop;
  beat_t      skid1_hold;
  logic [1:0] count_pop;
  logic [1:0] count_hold;
  beat_t      entry;

  always_comb begin
    out_pop = (count >= 2'd2) ? skid0 : word;
    // a bypass word comes with no push, whose keep, user and last are then
    // those of a full word inside a frame
    entry = word;
    if (bypass) begin
      entry.data = bypass_data;
    end
    out_hold = (count >= 2'd1) ? out : entry;
    skid0_pop = (count == 2'd3) ? skid1 : word;
    skid0_hold = (count >= 2'd2) ? skid0 : word;
    skid1_pop = word;
    skid1_hold = (count == 2'd3) ? skid1 : word;
    count_pop = count - 2'd1 + {1'b0, push};
    count_hold = count + {1'b0, push || bypass};
    pop = m_axis_tvalid && m_axis_tready;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= 2'd0;
      m_axis_tvalid <= 1'b0;
      out.last <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      count <= pop ? count_pop : count_hold;
      m_axis_tvalid <= pop ? (count_pop != 2'd0) : (count_hold != 2'd0);
      out.last <= pop ? out_pop.last : out_hold.last;
      ready_q <= m_axis_tready;
    end
  end

  always_ff @(posedge clk) begin
    out.data <= pop ? out_pop.data : out_hold.data;
    out.keep <= pop ? out_pop.keep : out_hold.keep;
    out.user <= pop ? out_pop.user : out_hold.user;
    skid0 <= pop ? skid0_pop : skid0_hold;
    skid1 <= pop ? skid1_pop : skid1_hold;
  end

  always_comb begin
    m_axis_tdata = out.data;
    m_axis_tkeep = out.keep;
    m_axis_tuser = out.user;
    m_axis_tlast = out.last;
  end

endmodule
