`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int SHOWN_MISSES = 4;

  // clock
  real period_ns;
  logic clk;

  // ports
  logic rst_n;
  logic [3:0][63:0] s_tdata;
  logic [3:0][7:0] s_tkeep;
  logic [3:0][15:0] s_tuser;
  logic [3:0] s_tlast;
  logic [3:0] s_tvalid;
  wire [3:0] s_tready;
  wire [3:0][63:0] m_tdata;
  wire [3:0][7:0] m_tkeep;
  wire [3:0][15:0] m_tuser;
  wire [3:0] m_tlast;
  wire [3:0] m_tvalid;
  logic [3:0] m_tready;
  logic reg_req;
  logic reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  mfe dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s0_axis_tdata  (s_tdata[0]),
    .s0_axis_tkeep  (s_tkeep[0]),
    .s0_axis_tuser  (s_tuser[0]),
    .s0_axis_tlast  (s_tlast[0]),
    .s0_axis_tvalid (s_tvalid[0]),
    .s0_axis_tready (s_tready[0]),
    .m0_axis_tdata  (m_tdata[0]),
    .m0_axis_tkeep  (m_tkeep[0]),
    .m0_axis_tuser  (m_tuser[0]),
    .m0_axis_tlast  (m_tlast[0]),
    .m0_axis_tvalid (m_tvalid[0]),
    .m0_axis_tready (m_tready[0]),
    .s1_axis_tdata  (s_tdata[1]),
    .s1_axis_tkeep  (s_tkeep[1]),
    .s1_axis_tuser  (s_tuser[1]),
    .s1_axis_tlast  (s_tlast[1]),
    .s1_axis_tvalid (s_tvalid[1]),
    .s1_axis_tready (s_tready[1]),
    .m1_axis_tdata  (m_tdata[1]),
    .m1_axis_tkeep  (m_tkeep[1]),
    .m1_axis_tuser  (m_tuser[1]),
    .m1_axis_tlast  (m_tlast[1]),
    .m1_axis_tvalid (m_tvalid[1]),
    .m1_axis_tready (m_tready[1]),
    .s2_axis_tdata  (s_tdata[2]),
    .s2_axis_tkeep  (s_tkeep[2]),
    .s2_axis_tuser  (s_tuser[2]),
    .s2_axis_tlast  (s_tlast[2]),
    .s2_axis_tvalid (s_tvalid[2]),
    .s2_axis_tready (s_tready[2]),
    .m2_axis_tdata  (m_tdata[2]),
    .m2_axis_tkeep  (m_tkeep[2]),
    .m2_axis_tuser  (m_tuser[2]),
    .m2_axis_tlast  (m_tlast[2]),
    .m2_axis_tvalid (m_tvalid[2]),
    .m2_axis_tready (m_tready[2]),
    .s3_axis_tdata  (s_tdata[3]),
    .s3_axis_tkeep  (s_tkeep[3]),
    .s3_axis_tuser  (s_tuser[3]),
    .s3_axis_tlast  (s_tlast[3]),
    .s3_axis_tvalid (s_tvalid[3]),
    .s3_axis_tready (s_tready[3]),
    .m3_axis_tdata  (m_tdata[3]),
    .m3_axis_tkeep  (m_tkeep[3]),
    .m3_axis_tuser  (m_tuser[3]),
    .m3_axis_tlast  (m_tlast[3]),
    .m3_axis_tvalid (m_tvalid[3]),
    .m3_axis_tready (m_tready[3]),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // chains as traced in the netlist
  int chain_length[CHAINS];
  bit chain_inversion[CHAINS];
  int expected_macros;
  int longest;

  // macro watch
  int macros_bound;
  int macro_misses;

  task automatic read_chains();
    string path;
    string word;
    int file;
    int index;
    int length;
    int inversion;
    bit seen[CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d\n", index, length, inversion) != 3) begin
        $fatal(1, "scan shift: %s has no line for chain %0d", path, chain);
      end
      if (index < 0 || index >= CHAINS || seen[index] || length < 1 || inversion > 1) begin
        $fatal(1, "scan shift: bad line in %s: %0d %0d %0d", path, index, length, inversion);
      end
      seen[index] = 1'b1;
      chain_length[index] = length;
      chain_inversion[index] = inversion[0];
    end
    if ($fscanf(file, "%s %d\n", word, expected_macros) != 2 || word != "macros") begin
      $fatal(1, "scan shift: %s has no macro count", path);
    end
    $fclose(file);
    longest = 0;
    foreach (chain_length[chain]) begin
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
  endtask

  // pattern: a walking one, then alternating bits, then a pseudo-random run,
  // each segment longer than the longest chain and different on every chain
  function automatic bit pattern_bit(int chain, int step, int segment);
    logic [31:0] state;
    if (step < segment) begin
      return step == 1 + 3 * chain;
    end
    if (step < 2 * segment) begin
      return step[0] ^ chain[0];
    end
    state = {16'(chain), 16'(step)} ^ 32'h9E3779B9;
    for (int round = 0; round < 2; round++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state[11];
  endfunction

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    int segment;
    int steps;
    int misses[CHAINS];
    int checked[CHAINS];
    int failed;
    logic expected;

    // functional inputs idle, shift from the first edge on
    rst_n = 1'b1;
    s_tdata = '0;
    s_tkeep = '0;
    s_tuser = '0;
    s_tlast = '0;
    s_tvalid = '0;
    m_tready = '0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b1;
    scan_in = '0;
    macro_misses = 0;

    read_chains();
    segment = longest + 8;
    steps = 3 * segment;
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts at %0.1f ns", CHAINS, longest, steps, period_ns);

    // bit k enters at edge k + 1 and reaches scan_out after edge k + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern_bit(chain, 0, segment);
    end
    for (int step = 1; step <= steps; step++) begin
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= chain_length[chain]) begin
          expected = pattern_bit(chain, step - chain_length[chain], segment) ^ chain_inversion[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            misses[chain]++;
            if (misses[chain] <= SHOWN_MISSES) begin
              $error("scan shift: chain %0d, shift %0d: scan_out %b, expected %b", chain, step, scan_out[chain], expected);
            end
          end
        end
        scan_in[chain] = pattern_bit(chain, step, segment);
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (misses[chain] != 0 || checked[chain] < 2 * segment) begin
        failed++;
        $display("scan shift: chain %0d of %0d flops FAILED: %0d of %0d bits wrong", chain, chain_length[chain], misses[chain], checked[chain]);
      end else begin
        $display("scan shift: chain %0d of %0d flops passed, %0d bits", chain, chain_length[chain], checked[chain]);
      end
    end
    if (macros_bound != expected_macros) begin
      failed++;
      $display("scan shift: %0d macros watched, the netlist has %0d", macros_bound, expected_macros);
    end
    if (macro_misses != 0) begin
      failed++;
      $display("scan shift: %0d macro accesses while scan_en was 1", macro_misses);
    end
    if (failed != 0) begin
      $fatal(1, "scan shift: FAILED");
    end
    $display("scan shift: passed");
    $finish;
  end

endmodule

module scan_shift_macro_watch (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  initial begin
    scan_shift_tb.macros_bound++;
  end

  // the wrapper must hold the macro's enable low while scan_en is 1
  always @(posedge clk) begin
    if (scan_shift_tb.scan_en !== 1'b0 && ce_in !== 1'b0) begin
      scan_shift_tb.macro_misses++;
      if (scan_shift_tb.macro_misses <= scan_shift_tb.SHOWN_MISSES) begin
        $error("scan shift: %m enabled (ce_in %b, we_in %b) while scan_en is %b", ce_in, we_in, scan_shift_tb.scan_en);
      end
    end
  end

endmodule

bind fakeram_256x64 scan_shift_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 scan_shift_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_64x28 scan_shift_macro_watch u_scan_watch (.clk(clk), .ce_in(ce_in), .we_in(we_in));
