`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int POWER_UP_CYCLES = 3;
  localparam int RESET_CYCLES = 8;
  localparam int READY_LIMIT = 262;
  localparam int AFTER_READY = 32;
  localparam int SHOWN_MISSES = 8;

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

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // control outputs, one bit each; scan_out is left out, as the interface defines it only while shifting
  localparam int CONTROLS = 13;
  wire [CONTROLS-1:0] controls = {reg_ack, m_tlast, m_tvalid, s_tready};

  function automatic string control_name(int bit_index);
    string names[13] = '{"s0_axis_tready", "s1_axis_tready", "s2_axis_tready", "s3_axis_tready",
                         "m0_axis_tvalid", "m1_axis_tvalid", "m2_axis_tvalid", "m3_axis_tvalid",
                         "m0_axis_tlast", "m1_axis_tlast", "m2_axis_tlast", "m3_axis_tlast", "reg_ack"};
    return names[bit_index];
  endfunction

  int misses;
  int edges;
  int unknown_samples[CONTROLS];
  int last_unknown[CONTROLS];

  task automatic check_controls(string phase);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        misses++;
        unknown_samples[index]++;
        last_unknown[index] = edges;
        if (misses <= SHOWN_MISSES) begin
          $error("reset xcheck: %s is %b after edge %0d from the fall of rst_n (%s)", control_name(index), controls[index], edges, phase);
        end
      end
    end
  endtask

  initial begin
    int ready_cycle;

    // every input but the scan enable unknown until reset ends, so that a
    // register without reset cannot pick up a known value while the reset
    // tree itself is still unknown
    rst_n = 1'bx;
    s_tdata = 'x;
    s_tkeep = 'x;
    s_tuser = 'x;
    s_tlast = 'x;
    s_tvalid = 'x;
    m_tready = 'x;
    reg_req = 1'bx;
    reg_we = 1'bx;
    reg_addr = 'x;
    reg_wdata = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    misses = 0;
    repeat (POWER_UP_CYCLES) begin
      @(negedge clk);
    end

    // reset acts at the third edge that samples rst_n low
    rst_n = 1'b0;
    edges = 0;
    repeat (3) begin
      @(negedge clk);
      edges++;
    end
    check_controls("reset");
    repeat (RESET_CYCLES - 3) begin
      @(negedge clk);
      edges++;
      check_controls("reset");
    end

    // idle ports from the release on, data still unknown
    rst_n = 1'b1;
    s_tvalid = '0;
    m_tready = '1;
    reg_req = 1'b0;

    // table walk until every ingress is ready
    ready_cycle = -1;
    for (int walk = 1; walk <= READY_LIMIT + AFTER_READY; walk++) begin
      @(negedge clk);
      edges++;
      check_controls(ready_cycle < 0 ? "table walk" : "after the walk");
      if (ready_cycle < 0 && s_tready === 4'b1111) begin
        ready_cycle = walk;
      end
      if (ready_cycle >= 0 && walk >= ready_cycle + AFTER_READY) begin
        break;
      end
    end

    if (ready_cycle < 0 || ready_cycle > READY_LIMIT) begin
      $error("reset xcheck: the ingress ports are not ready %0d cycles after rst_n rose", READY_LIMIT);
      misses++;
    end else begin
      $display("reset xcheck: ports ready %0d cycles after rst_n rose", ready_cycle);
    end
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_samples[index] != 0) begin
        $display("reset xcheck: %s unknown in %0d cycles, last after edge %0d", control_name(index), unknown_samples[index], last_unknown[index]);
      end
    end
    if (misses != 0) begin
      $fatal(1, "reset xcheck: FAILED, %0d unknown control output samples", misses);
    end
    $display("reset xcheck: passed, edges 3 to %0d after the fall of rst_n checked", edges);
    $finish;
  end

endmodule
