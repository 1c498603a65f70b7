module mfe
  import mfe_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // port 0, 2.4 GHz access radio
  input  logic [63:0] s0_axis_tdata,
  input  logic [7:0]  s0_axis_tkeep,
  input  logic [15:0] s0_axis_tuser,
  input  logic        s0_axis_tlast,
  input  logic        s0_axis_tvalid,
  output logic        s0_axis_tready,
  output logic [63:0] m0_axis_tdata,
  output logic [7:0]  m0_axis_tkeep,
  output logic [15:0] m0_axis_tuser,
  output logic        m0_axis_tlast,
  output logic        m0_axis_tvalid,
  input  logic        m0_axis_tready,

  // port 1, 5 GHz access radio
  input  logic [63:0] s1_axis_tdata,
  input  logic [7:0]  s1_axis_tkeep,
  input  logic [15:0] s1_axis_tuser,
  input  logic        s1_axis_tlast,
  input  logic        s1_axis_tvalid,
  output logic        s1_axis_tready,
  output logic [63:0] m1_axis_tdata,
  output logic [7:0]  m1_axis_tkeep,
  output logic [15:0] m1_axis_tuser,
  output logic        m1_axis_tlast,
  output logic        m1_axis_tvalid,
  input  logic        m1_axis_tready,

  // port 2, 6 GHz backhaul radio
  input  logic [63:0] s2_axis_tdata,
  input  logic [7:0]  s2_axis_tkeep,
  input  logic [15:0] s2_axis_tuser,
  input  logic        s2_axis_tlast,
  input  logic        s2_axis_tvalid,
  output logic        s2_axis_tready,
  output logic [63:0] m2_axis_tdata,
  output logic [7:0]  m2_axis_tkeep,
  output logic [15:0] m2_axis_tuser,
  output logic        m2_axis_tlast,
  output logic        m2_axis_tvalid,
  input  logic        m2_axis_tready,

  // port 3, host
  input  logic [63:0] s3_axis_tdata,
  input  logic [7:0]  s3_axis_tkeep,
  input  logic [15:0] s3_axis_tuser,
  input  logic        s3_axis_tlast,
  input  logic        s3_axis_tvalid,
  output logic        s3_axis_tready,
  output logic [63:0] m3_axis_tdata,
  output logic [7:0]  m3_axis_tkeep,
  output logic [15:0] m3_axis_tuser,
  output logic        m3_axis_tlast,
  output logic        m3_axis_tvalid,
  input  logic        m3_axis_tready,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // reset, one register for each unit
  localparam int UNITS = 21;
  localparam int RESET_INGRESS = 0;
  localparam int RESET_WRITE = 4;
  localparam int RESET_READ = 8;
  localparam int RESET_EGRESS = 12;
  localparam int RESET_LOOKUP = 16;
  localparam int RESET_SEQ = 17;
  localparam int RESET_BUFFER_MANAGER = 18;
  localparam int RESET_XBAR = 19;
  localparam int RESET_REGISTERS = 20;

  logic [UNITS-1:0] unit_reset;
  logic             init_done;
  logic             lookup_walk_done;
  logic             seq_walk_done;

  mfe_reset #(.UNITS(UNITS)) u_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .lookup_walk_done (lookup_walk_done),
    .seq_walk_done    (seq_walk_done),
    .unit_reset       (unit_reset),
    .init_done        (init_done)
  );

  // parsers to lookup
  logic [3:0]        lookup_request_valid;
  logic [3:0]        lookup_request_ready;
  logic [3:0][47:0]  lookup_request_da;
  logic [3:0]        lookup_response_valid;
  logic [3:0]        lookup_response_hit;
  logic [3:0][1:0]   lookup_response_port;
  logic [3:0][5:0]   lookup_response_neighbor;

  // parsers to sequence remap; the host parser's requests are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        duplicate_request_valid;
  logic [3:0]        duplicate_request_ready;
  logic [3:0][5:0]   duplicate_request_neighbor;
  logic [3:0][2:0]   duplicate_request_tid;
  logic [3:0][11:0]  duplicate_request_sequence;
  logic [3:0]        duplicate_request_retry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        duplicate_response_valid;
  logic [3:0]        duplicate_response_duplicate;

  // parsers to buffer manager
  logic [3:0]        admit_request_valid;
  logic [3:0]        admit_request_ready;
  logic [3:0][3:0]   admit_request_queue;
  logic [3:0][4:0]   admit_request_cells;
  descriptor_t [3:0] admit_request_descriptor;
  logic [3:0][1:0]   admit_request_tag;
  logic [3:0]        admit_response_valid;
  logic [3:0]        admit_response_admitted;
  logic [3:0]        admit_response_pool;
  logic [3:0]        admit_response_handover;

  // parsers to write streams
  logic [3:0][1:0]   stream_count;
  logic [3:0][127:0] stream_data;
  logic [3:0][1:0]   stream_first;
  logic [3:0][1:0]   stream_last;
  logic [3:0][7:0]   stream_bytes;
  logic [3:0][1:0]   stream_truncated;
  logic [3:0][135:0] stream_item;
  logic [3:0][1:0]   stream_credit;

  // write streams to crossbar
  logic [3:0][1:0]   write_request_count;
  logic [3:0][1:0]   write_request_held;
  logic [3:0][3:0]   write_request_bank;
  logic [3:0][3:0]   write_open_bank;
  logic [3:0][15:0]  write_request_cell;
  logic [3:0][127:0] write_request_data;
  logic [3:0][1:0]   write_grant_count;

  // read streams to crossbar
  logic [3:0][1:0]   read_request_count;
  logic [3:0]        read_request_low;
  logic [3:0][3:0]   read_request_bank;
  logic [3:0][15:0]  read_request_cell;
  logic [3:0][1:0]   read_grant_count;
  logic [3:0][1:0]   read_data_count;
  logic [3:0][127:0] read_data;

  // write streams to buffer manager
  logic [3:0]        allocate_request;
  logic [3:0]        allocate_grant;
  logic [3:0][7:0]   allocate_cell;
  logic [3:0]        link_write_valid;
  logic [3:0]        link_write_ready;
  logic [3:0][7:0]   link_write_cell;
  logic [3:0][7:0]   link_write_next;
  logic [3:0]        done_valid;
  logic [3:0]        done_ready;
  logic [3:0][3:0]   done_queue;
  descriptor_t [3:0] done_descriptor;
  logic [3:0][4:0]   done_cells_reserved;
  logic [3:0]        done_handover;
  logic [3:0]        done_truncated;
  logic [3:0]        write_free_valid;
  logic [3:0][7:0]   write_free_cell;

  // writer reports
  logic [3:0][1:0]   writer_tag;
  logic [3:0][8:0]   writer_words;
  logic [3:0]        writer_cell_valid;
  logic [3:0][7:0]   writer_cell;
  logic [3:0][3:0]   writer_bank;
  logic [3:0]        writer_done_valid;
  logic [3:0][11:0]  writer_done_length;
  logic [3:0]        writer_done_truncated;

  // buffer manager to egress
  logic [3:0][3:0]        head_valid;
  descriptor_t [3:0][3:0] head_descriptor;
  logic [3:0][3:0]        head_waiting;
  logic [3:0]             pop_valid;
  logic [3:0][1:0]        pop_ac;
  logic [3:0]             egress_idle;
  logic [3:0]             handover_valid;
  descriptor_t [3:0]      handover_descriptor;
  logic [3:0][1:0]        handover_tag;
  logic [3:0][1:0]        handover_ac;
  logic [3:0]             release_valid;
  logic [3:0][3:0]        release_queue;
  logic [3:0]             release_pool;
  logic [3:0][4:0]        release_cells;

  // read streams to buffer manager
  logic [3:0]        read_free_valid;
  logic [3:0][7:0]   read_free_cell;
  logic [3:0]        link_read_valid;
  logic [3:0]        link_read_ready;
  logic [3:0][7:0]   link_read_cell;
  logic [3:0]        link_read_response_valid;
  logic [3:0][7:0]   link_read_next;

  // egress to sequence remap; the host egress's requests are not used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]        header_request_valid;
  logic [3:0][5:0]   header_request_neighbor;
  logic [3:0][2:0]   header_request_tid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]        header_request_ready;
  logic [3:0]        header_response_valid;
  logic [3:0][47:0]  header_response_address;
  logic [3:0][11:0]  header_response_sequence;

  // egress to read streams
  logic [3:0]        read_item_valid;
  logic [3:0]        read_item_handover;
  logic [3:0][1:0]   read_item_tag;
  logic [3:0][1:0]   read_item_port;
  logic [3:0][1:0]   read_item_kind;
  logic [3:0][7:0]   read_item_first_cell;
  logic [3:0][3:0]   read_item_first_bank;
  logic [3:0][7:0]   read_item_last_cell;
  logic [3:0][11:0]  read_item_length;
  logic [3:0]        read_done_valid;
  logic [3:0][1:0]   read_near_end;
  logic [3:0][4:0]   read_done_cells;
  logic [3:0]        read_final_valid;
  logic [3:0][11:0]  read_final_length;
  logic [3:0]        read_final_truncated;
  logic [3:0][1:0]   egress_credit;
  logic [3:0][1:0]   egress_word_count;
  logic [3:0][127:0] egress_word_data;
  logic [3:0][1:0]   egress_word_last;
  logic [3:0][7:0]   egress_word_bytes;
  logic [3:0][1:0]   egress_word_abort;
  logic [3:0][1:0]   egress_word_ttl_high;
  logic [3:0][1:0]   egress_word_ttl_low;

  // lookup and register port
  logic        address_request_valid;
  logic        address_request_ready;
  logic [5:0]  address_request_neighbor;
  logic [47:0] address_response_address;
  logic        lookup_access_valid;
  logic        lookup_access_ready;
  logic        lookup_access_write;
  logic [1:0]  lookup_access_table;
  logic [7:0]  lookup_access_index;
  logic [22:0] lookup_access_high;
  logic [31:0] path_staging;
  logic [31:0] neighbor_staging;
  logic        lookup_answer_valid;
  logic [54:0] lookup_answer_data;
  logic        seq_access_valid;
  logic        seq_access_ready;
  logic        seq_access_write;
  logic        seq_access_table;
  logic [5:0]  seq_access_neighbor;
  logic [2:0]  seq_access_tid;
  logic [12:0] seq_access_data;
  logic        seq_answer_valid;
  logic [15:0] seq_answer_data;

  // configuration and counters
  logic [47:0]       own_address;
  logic [11:0]       max_amsdu;
  logic [15:0][7:0]  queue_reserve;
  logic [15:0][8:0]  queue_limit;
  logic [8:0]        shared_pool;
  logic [8:0]        free_cells;
  logic [3:0]        count_refused;
  logic [3:0]        count_duplicate;
  logic [3:0]        count_truncated;
  logic [3:0]        count_malformed;

  // host port: no duplicate check, no header request
  assign duplicate_request_ready[3] = 1'b0;
  assign duplicate_response_valid[3] = 1'b0;
  assign duplicate_response_duplicate[3] = 1'b0;
  assign header_request_ready[3] = 1'b0;
  assign header_response_valid[3] = 1'b0;
  assign header_response_address[3] = '0;
  assign header_response_sequence[3] = '0;

  // per-port units
  mfe_ingress #(.PORT(0)) u_ingress0 (
    .clk                          (clk),
    .reset                        (unit_reset[RESET_INGRESS + 0]),
    .init_done                    (init_done),
    .scan_en                      (scan_en),
    .s_axis_tdata                 (s0_axis_tdata),
    .s_axis_tkeep                 (s0_axis_tkeep),
    .s_axis_tuser                 (s0_axis_tuser),
    .s_axis_tlast                 (s0_axis_tlast),
    .s_axis_tvalid                (s0_axis_tvalid),
    .s_axis_tready                (s0_axis_tready),
    .lookup_request_valid         (lookup_request_valid[0]),
    .lookup_request_ready         (lookup_request_ready[0]),
    .lookup_request_da            (lookup_request_da[0]),
    .lookup_response_valid        (lookup_response_valid[0]),
    .lookup_response_hit          (lookup_response_hit[0]),
    .lookup_response_port         (lookup_response_port[0]),
    .lookup_response_neighbor     (lookup_response_neighbor[0]),
    .duplicate_request_valid      (duplicate_request_valid[0]),
    .duplicate_request_ready      (duplicate_request_ready[0]),
    .duplicate_request_neighbor   (duplicate_request_neighbor[0]),
    .duplicate_request_tid        (duplicate_request_tid[0]),
    .duplicate_request_sequence   (duplicate_request_sequence[0]),
    .duplicate_request_retry      (duplicate_request_retry[0]),
    .duplicate_response_valid     (duplicate_response_valid[0]),
    .duplicate_response_duplicate (duplicate_response_duplicate[0]),
    .admit_request_valid          (admit_request_valid[0]),
    .admit_request_ready          (admit_request_ready[0]),
    .admit_request_queue          (admit_request_queue[0]),
    .admit_request_cells          (admit_request_cells[0]),
    .admit_request_descriptor     (admit_request_descriptor[0]),
    .admit_request_tag            (admit_request_tag[0]),
    .admit_response_valid         (admit_response_valid[0]),
    .admit_response_admitted      (admit_response_admitted[0]),
    .admit_response_pool          (admit_response_pool[0]),
    .admit_response_handover      (admit_response_handover[0]),
    .stream_count                 (stream_count[0]),
    .stream_data                  (stream_data[0]),
    .stream_first                 (stream_first[0]),
    .stream_last                  (stream_last[0]),
    .stream_bytes                 (stream_bytes[0]),
    .stream_truncated             (stream_truncated[0]),
    .stream_item                  (stream_item[0]),
    .stream_credit                (stream_credit[0]),
    .count_duplicate              (count_duplicate[0]),
    .count_truncated              (count_truncated[0]),
    .count_malformed              (count_malformed[0])
  );

  mfe_ingress #(.PORT(1)) u_ingress1 (
    .clk                          (clk),
    .reset                        (unit_reset[RESET_INGRESS + 1]),
    .init_done                    (init_done),
    .scan_en                      (scan_en),
    .s_axis_tdata                 (s1_axis_tdata),
    .s_axis_tkeep                 (s1_axis_tkeep),
    .s_axis_tuser                 (s1_axis_tuser),
    .s_axis_tlast                 (s1_axis_tlast),
    .s_axis_tvalid                (s1_axis_tvalid),
    .s_axis_tready                (s1_axis_tready),
    .lookup_request_valid         (lookup_request_valid[1]),
    .lookup_request_ready         (lookup_request_ready[1]),
    .lookup_request_da            (lookup_request_da[1]),
    .lookup_response_valid        (lookup_response_valid[1]),
    .lookup_response_hit          (lookup_response_hit[1]),
    .lookup_response_port         (lookup_response_port[1]),
    .lookup_response_neighbor     (lookup_response_neighbor[1]),
    .duplicate_request_valid      (duplicate_request_valid[1]),
    .duplicate_request_ready      (duplicate_request_ready[1]),
    .duplicate_request_neighbor   (duplicate_request_neighbor[1]),
    .duplicate_request_tid        (duplicate_request_tid[1]),
    .duplicate_request_sequence   (duplicate_request_sequence[1]),
    .duplicate_request_retry      (duplicate_request_retry[1]),
    .duplicate_response_valid     (duplicate_response_valid[1]),
    .duplicate_response_duplicate (duplicate_response_duplicate[1]),
    .admit_request_valid          (admit_request_valid[1]),
    .admit_request_ready          (admit_request_ready[1]),
    .admit_request_queue          (admit_request_queue[1]),
    .admit_request_cells          (admit_request_cells[1]),
    .admit_request_descriptor     (admit_request_descriptor[1]),
    .admit_request_tag            (admit_request_tag[1]),
    .admit_response_valid         (admit_response_valid[1]),
    .admit_response_admitted      (admit_response_admitted[1]),
    .admit_response_pool          (admit_response_pool[1]),
    .admit_response_handover      (admit_response_handover[1]),
    .stream_count                 (stream_count[1]),
    .stream_data                  (stream_data[1]),
    .stream_first                 (stream_first[1]),
    .stream_last                  (stream_last[1]),
    .stream_bytes                 (stream_bytes[1]),
    .stream_truncated             (stream_truncated[1]),
    .stream_item                  (stream_item[1]),
    .stream_credit                (stream_credit[1]),
    .count_duplicate              (count_duplicate[1]),
    .count_truncated              (count_truncated[1]),
    .count_malformed              (count_malformed[1])
  );

  mfe_ingress #(.PORT(2)) u_ingress2 (
    .clk                          (clk),
    .reset                        (unit_reset[RESET_INGRESS + 2]),
    .init_done                    (init_done),
    .scan_en                      (scan_en),
    .s_axis_tdata                 (s2_axis_tdata),
    .s_axis_tkeep                 (s2_axis_tkeep),
    .s_axis_tuser                 (s2_axis_tuser),
    .s_axis_tlast                 (s2_axis_tlast),
    .s_axis_tvalid                (s2_axis_tvalid),
    .s_axis_tready                (s2_axis_tready),
    .lookup_request_valid         (lookup_request_valid[2]),
    .lookup_request_ready         (lookup_request_ready[2]),
    .lookup_request_da            (lookup_request_da[2]),
    .lookup_response_valid        (lookup_response_valid[2]),
    .lookup_response_hit          (lookup_response_hit[2]),
    .lookup_response_port         (lookup_response_port[2]),
    .lookup_response_neighbor     (lookup_response_neighbor[2]),
    .duplicate_request_valid      (duplicate_request_valid[2]),
    .duplicate_request_ready      (duplicate_request_ready[2]),
    .duplicate_request_neighbor   (duplicate_request_neighbor[2]),
    .duplicate_request_tid        (duplicate_request_tid[2]),
    .duplicate_request_sequence   (duplicate_request_sequence[2]),
    .duplicate_request_retry      (duplicate_request_retry[2]),
    .duplicate_response_valid     (duplicate_response_valid[2]),
    .duplicate_response_duplicate (duplicate_response_duplicate[2]),
    .admit_request_valid          (admit_request_valid[2]),
    .admit_request_ready          (admit_request_ready[2]),
    .admit_request_queue          (admit_request_queue[2]),
    .admit_request_cells          (admit_request_cells[2]),
    .admit_request_descriptor     (admit_request_descriptor[2]),
    .admit_request_tag            (admit_request_tag[2]),
    .admit_response_valid         (admit_response_valid[2]),
    .admit_response_admitted      (admit_response_admitted[2]),
    .admit_response_pool          (admit_response_pool[2]),
    .admit_response_handover      (admit_response_handover[2]),
    .stream_count                 (stream_count[2]),
    .stream_data                  (stream_data[2]),
    .stream_first                 (stream_first[2]),
    .stream_last                  (stream_last[2]),
    .stream_bytes                 (stream_bytes[2]),
    .stream_truncated             (stream_truncated[2]),
    .stream_item                  (stream_item[2]),
    .stream_credit                (stream_credit[2]),
    .count_duplicate              (count_duplicate[2]),
    .count_truncated              (count_truncated[2]),
    .count_malformed              (count_malformed[2])
  );

  mfe_ingress #(.PORT(3)) u_ingress3 (
    .clk                          (clk),
    .reset                        (unit_reset[RESET_INGRESS + 3]),
    .init_done                    (init_done),
    .scan_en                      (scan_en),
    .s_axis_tdata                 (s3_axis_tdata),
    .s_axis_tkeep                 (s3_axis_tkeep),
    .s_axis_tuser                 (s3_axis_tuser),
    .s_axis_tlast                 (s3_axis_tlast),
    .s_axis_tvalid                (s3_axis_tvalid),
    .s_axis_tready                (s3_axis_tready),
    .lookup_request_valid         (lookup_request_valid[3]),
    .lookup_request_ready         (lookup_request_ready[3]),
    .lookup_request_da            (lookup_request_da[3]),
    .lookup_response_valid        (lookup_response_valid[3]),
    .lookup_response_hit          (lookup_response_hit[3]),
    .lookup_response_port         (lookup_response_port[3]),
    .lookup_response_neighbor     (lookup_response_neighbor[3]),
    .duplicate_request_valid      (duplicate_request_valid[3]),
    .duplicate_request_ready      (duplicate_request_ready[3]),
    .duplicate_request_neighbor   (duplicate_request_neighbor[3]),
    .duplicate_request_tid        (duplicate_request_tid[3]),
    .duplicate_request_sequence   (duplicate_request_sequence[3]),
    .duplicate_request_retry      (duplicate_request_retry[3]),
    .duplicate_response_valid     (duplicate_response_valid[3]),
    .duplicate_response_duplicate (duplicate_response_duplicate[3]),
    .admit_request_valid          (admit_request_valid[3]),
    .admit_request_ready          (admit_request_ready[3]),
    .admit_request_queue          (admit_request_queue[3]),
    .admit_request_cells          (admit_request_cells[3]),
    .admit_request_descriptor     (admit_request_descriptor[3]),
    .admit_request_tag            (admit_request_tag[3]),
    .admit_response_valid         (admit_response_valid[3]),
    .admit_response_admitted      (admit_response_admitted[3]),
    .admit_response_pool          (admit_response_pool[3]),
    .admit_response_handover      (admit_response_handover[3]),
    .stream_count                 (stream_count[3]),
    .stream_data                  (stream_data[3]),
    .stream_first                 (stream_first[3]),
    .stream_last                  (stream_last[3]),
    .stream_bytes                 (stream_bytes[3]),
    .stream_truncated             (stream_truncated[3]),
    .stream_item                  (stream_item[3]),
    .stream_credit                (stream_credit[3]),
    .count_duplicate              (count_duplicate[3]),
    .count_truncated              (count_truncated[3]),
    .count_malformed              (count_malformed[3])
  );

  mfe_write_stream u_write0 (
    .clk                   (clk),
    .reset                 (unit_reset[RESET_WRITE + 0]),
    .stream_count          (stream_count[0]),
    .stream_data           (stream_data[0]),
    .stream_first          (stream_first[0]),
    .stream_last           (stream_last[0]),
    .stream_bytes          (stream_bytes[0]),
    .stream_truncated      (stream_truncated[0]),
    .stream_item           (stream_item[0]),
    .stream_credit         (stream_credit[0]),
    .write_request_count   (write_request_count[0]),
    .write_request_held    (write_request_held[0]),
    .write_request_bank    (write_request_bank[0]),
    .write_open_bank       (write_open_bank[0]),
    .write_request_cell    (write_request_cell[0]),
    .write_request_data    (write_request_data[0]),
    .write_grant_count     (write_grant_count[0]),
    .allocate_request      (allocate_request[0]),
    .allocate_grant        (allocate_grant[0]),
    .allocate_cell         (allocate_cell[0]),
    .link_write_valid      (link_write_valid[0]),
    .link_write_ready      (link_write_ready[0]),
    .link_write_cell       (link_write_cell[0]),
    .link_write_next       (link_write_next[0]),
    .done_valid            (done_valid[0]),
    .done_ready            (done_ready[0]),
    .done_queue            (done_queue[0]),
    .done_descriptor       (done_descriptor[0]),
    .done_cells_reserved   (done_cells_reserved[0]),
    .done_handover         (done_handover[0]),
    .done_truncated        (done_truncated[0]),
    .free_valid            (write_free_valid[0]),
    .free_cell             (write_free_cell[0]),
    .writer_tag            (writer_tag[0]),
    .writer_words          (writer_words[0]),
    .writer_cell_valid     (writer_cell_valid[0]),
    .writer_cell           (writer_cell[0]),
    .writer_bank           (writer_bank[0]),
    .writer_done_valid     (writer_done_valid[0]),
    .writer_done_length    (writer_done_length[0]),
    .writer_done_truncated (writer_done_truncated[0])
  );

  mfe_write_stream u_write1 (
    .clk                   (clk),
    .reset                 (unit_reset[RESET_WRITE + 1]),
    .stream_count          (stream_count[1]),
    .stream_data           (stream_data[1]),
    .stream_first          (stream_first[1]),
    .stream_last           (stream_last[1]),
    .stream_bytes          (stream_bytes[1]),
    .stream_truncated      (stream_truncated[1]),
    .stream_item           (stream_item[1]),
    .stream_credit         (stream_credit[1]),
    .write_request_count   (write_request_count[1]),
    .write_request_held    (write_request_held[1]),
    .write_request_bank    (write_request_bank[1]),
    .write_open_bank       (write_open_bank[1]),
    .write_request_cell    (write_request_cell[1]),
    .write_request_data    (write_request_data[1]),
    .write_grant_count     (write_grant_count[1]),
    .allocate_request      (allocate_request[1]),
    .allocate_grant        (allocate_grant[1]),
    .allocate_cell         (allocate_cell[1]),
    .link_write_valid      (link_write_valid[1]),
    .link_write_ready      (link_write_ready[1]),
    .link_write_cell       (link_write_cell[1]),
    .link_write_next       (link_write_next[1]),
    .done_valid            (done_valid[1]),
    .done_ready            (done_ready[1]),
    .done_queue            (done_queue[1]),
    .done_descriptor       (done_descriptor[1]),
    .done_cells_reserved   (done_cells_reserved[1]),
    .done_handover         (done_handover[1]),
    .done_truncated        (done_truncated[1]),
    .free_valid            (write_free_valid[1]),
    .free_cell             (write_free_cell[1]),
    .writer_tag            (writer_tag[1]),
    .writer_words          (writer_words[1]),
    .writer_cell_valid     (writer_cell_valid[1]),
    .writer_cell           (writer_cell[1]),
    .writer_bank           (writer_bank[1]),
    .writer_done_valid     (writer_done_valid[1]),
    .writer_done_length    (writer_done_length[1]),
    .writer_done_truncated (writer_done_truncated[1])
  );

  mfe_write_stream u_write2 (
    .clk                   (clk),
    .reset                 (unit_reset[RESET_WRITE + 2]),
    .stream_count          (stream_count[2]),
    .stream_data           (stream_data[2]),
    .stream_first          (stream_first[2]),
    .stream_last           (stream_last[2]),
    .stream_bytes          (stream_bytes[2]),
    .stream_truncated      (stream_truncated[2]),
    .stream_item           (stream_item[2]),
    .stream_credit         (stream_credit[2]),
    .write_request_count   (write_request_count[2]),
    .write_request_held    (write_request_held[2]),
    .write_request_bank    (write_request_bank[2]),
    .write_open_bank       (write_open_bank[2]),
    .write_request_cell    (write_request_cell[2]),
    .write_request_data    (write_request_data[2]),
    .write_grant_count     (write_grant_count[2]),
    .allocate_request      (allocate_request[2]),
    .allocate_grant        (allocate_grant[2]),
    .allocate_cell         (allocate_cell[2]),
    .link_write_valid      (link_write_valid[2]),
    .link_write_ready      (link_write_ready[2]),
    .link_write_cell       (link_write_cell[2]),
    .link_write_next       (link_write_next[2]),
    .done_valid            (done_valid[2]),
    .done_ready            (done_ready[2]),
    .done_queue            (done_queue[2]),
    .done_descriptor       (done_descriptor[2]),
    .done_cells_reserved   (done_cells_reserved[2]),
    .done_handover         (done_handover[2]),
    .done_truncated        (done_truncated[2]),
    .free_valid            (write_free_valid[2]),
    .free_cell             (write_free_cell[2]),
    .writer_tag            (writer_tag[2]),
    .writer_words          (writer_words[2]),
    .writer_cell_valid     (writer_cell_valid[2]),
    .writer_cell           (writer_cell[2]),
    .writer_bank           (writer_bank[2]),
    .writer_done_valid     (writer_done_valid[2]),
    .writer_done_length    (writer_done_length[2]),
    .writer_done_truncated (writer_done_truncated[2])
  );

  mfe_write_stream u_write3 (
    .clk                   (clk),
    .reset                 (unit_reset[RESET_WRITE + 3]),
    .stream_count          (stream_count[3]),
    .stream_data           (stream_data[3]),
    .stream_first          (stream_first[3]),
    .stream_last           (stream_last[3]),
    .stream_bytes          (stream_bytes[3]),
    .stream_truncated      (stream_truncated[3]),
    .stream_item           (stream_item[3]),
    .stream_credit         (stream_credit[3]),
    .write_request_count   (write_request_count[3]),
    .write_request_held    (write_request_held[3]),
    .write_request_bank    (write_request_bank[3]),
    .write_open_bank       (write_open_bank[3]),
    .write_request_cell    (write_request_cell[3]),
    .write_request_data    (write_request_data[3]),
    .write_grant_count     (write_grant_count[3]),
    .allocate_request      (allocate_request[3]),
    .allocate_grant        (allocate_grant[3]),
    .allocate_cell         (allocate_cell[3]),
    .link_write_valid      (link_write_valid[3]),
    .link_write_ready      (link_write_ready[3]),
    .link_write_cell       (link_write_cell[3]),
    .link_write_next       (link_write_next[3]),
    .done_valid            (done_valid[3]),
    .done_ready            (done_ready[3]),
    .done_queue            (done_queue[3]),
    .done_descriptor       (done_descriptor[3]),
    .done_cells_reserved   (done_cells_reserved[3]),
    .done_handover         (done_handover[3]),
    .done_truncated        (done_truncated[3]),
    .free_valid            (write_free_valid[3]),
    .free_cell             (write_free_cell[3]),
    .writer_tag            (writer_tag[3]),
    .writer_words          (writer_words[3]),
    .writer_cell_valid     (writer_cell_valid[3]),
    .writer_cell           (writer_cell[3]),
    .writer_bank           (writer_bank[3]),
    .writer_done_valid     (writer_done_valid[3]),
    .writer_done_length    (writer_done_length[3]),
    .writer_done_truncated (writer_done_truncated[3])
  );

  mfe_read_stream #(.PORT(0)) u_read0 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_READ + 0]),
    .read_item_valid          (read_item_valid[0]),
    .read_item_handover       (read_item_handover[0]),
    .read_item_tag            (read_item_tag[0]),
    .read_item_port           (read_item_port[0]),
    .read_item_kind           (read_item_kind[0]),
    .read_item_first_cell     (read_item_first_cell[0]),
    .read_item_first_bank     (read_item_first_bank[0]),
    .read_item_last_cell      (read_item_last_cell[0]),
    .read_item_length         (read_item_length[0]),
    .read_done_valid          (read_done_valid[0]),
    .read_done_cells          (read_done_cells[0]),
    .read_near_end            (read_near_end[0]),
    .read_final_valid         (read_final_valid[0]),
    .read_final_length        (read_final_length[0]),
    .read_final_truncated     (read_final_truncated[0]),
    .egress_credit            (egress_credit[0]),
    .egress_word_count        (egress_word_count[0]),
    .egress_word_data         (egress_word_data[0]),
    .egress_word_last         (egress_word_last[0]),
    .egress_word_bytes        (egress_word_bytes[0]),
    .egress_word_abort        (egress_word_abort[0]),
    .egress_word_ttl_high     (egress_word_ttl_high[0]),
    .egress_word_ttl_low      (egress_word_ttl_low[0]),
    .read_request_count       (read_request_count[0]),
    .read_request_low         (read_request_low[0]),
    .read_request_bank        (read_request_bank[0]),
    .read_request_cell        (read_request_cell[0]),
    .read_grant_count         (read_grant_count[0]),
    .read_data_count          (read_data_count[0]),
    .read_data                (read_data[0]),
    .free_valid               (read_free_valid[0]),
    .free_cell                (read_free_cell[0]),
    .link_read_valid          (link_read_valid[0]),
    .link_read_ready          (link_read_ready[0]),
    .link_read_cell           (link_read_cell[0]),
    .link_read_response_valid (link_read_response_valid[0]),
    .link_read_next           (link_read_next[0]),
    .writer_tag               (writer_tag),
    .writer_words             (writer_words),
    .writer_cell_valid        (writer_cell_valid),
    .writer_cell              (writer_cell),
    .writer_bank              (writer_bank),
    .writer_done_valid        (writer_done_valid),
    .writer_done_length       (writer_done_length),
    .writer_done_truncated    (writer_done_truncated)
  );

  mfe_read_stream #(.PORT(1)) u_read1 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_READ + 1]),
    .read_item_valid          (read_item_valid[1]),
    .read_item_handover       (read_item_handover[1]),
    .read_item_tag            (read_item_tag[1]),
    .read_item_port           (read_item_port[1]),
    .read_item_kind           (read_item_kind[1]),
    .read_item_first_cell     (read_item_first_cell[1]),
    .read_item_first_bank     (read_item_first_bank[1]),
    .read_item_last_cell      (read_item_last_cell[1]),
    .read_item_length         (read_item_length[1]),
    .read_done_valid          (read_done_valid[1]),
    .read_done_cells          (read_done_cells[1]),
    .read_near_end            (read_near_end[1]),
    .read_final_valid         (read_final_valid[1]),
    .read_final_length        (read_final_length[1]),
    .read_final_truncated     (read_final_truncated[1]),
    .egress_credit            (egress_credit[1]),
    .egress_word_count        (egress_word_count[1]),
    .egress_word_data         (egress_word_data[1]),
    .egress_word_last         (egress_word_last[1]),
    .egress_word_bytes        (egress_word_bytes[1]),
    .egress_word_abort        (egress_word_abort[1]),
    .egress_word_ttl_high     (egress_word_ttl_high[1]),
    .egress_word_ttl_low      (egress_word_ttl_low[1]),
    .read_request_count       (read_request_count[1]),
    .read_request_low         (read_request_low[1]),
    .read_request_bank        (read_request_bank[1]),
    .read_request_cell        (read_request_cell[1]),
    .read_grant_count         (read_grant_count[1]),
    .read_data_count          (read_data_count[1]),
    .read_data                (read_data[1]),
    .free_valid               (read_free_valid[1]),
    .free_cell                (read_free_cell[1]),
    .link_read_valid          (link_read_valid[1]),
    .link_read_ready          (link_read_ready[1]),
    .link_read_cell           (link_read_cell[1]),
    .link_read_response_valid (link_read_response_valid[1]),
    .link_read_next           (link_read_next[1]),
    .writer_tag               (writer_tag),
    .writer_words             (writer_words),
    .writer_cell_valid        (writer_cell_valid),
    .writer_cell              (writer_cell),
    .writer_bank              (writer_bank),
    .writer_done_valid        (writer_done_valid),
    .writer_done_length       (writer_done_length),
    .writer_done_truncated    (writer_done_truncated)
  );

  mfe_read_stream #(.PORT(2)) u_read2 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_READ + 2]),
    .read_item_valid          (read_item_valid[2]),
    .read_item_handover       (read_item_handover[2]),
    .read_item_tag            (read_item_tag[2]),
    .read_item_port           (read_item_port[2]),
    .read_item_kind           (read_item_kind[2]),
    .read_item_first_cell     (read_item_first_cell[2]),
    .read_item_first_bank     (read_item_first_bank[2]),
    .read_item_last_cell      (read_item_last_cell[2]),
    .read_item_length         (read_item_length[2]),
    .read_done_valid          (read_done_valid[2]),
    .read_done_cells          (read_done_cells[2]),
    .read_near_end            (read_near_end[2]),
    .read_final_valid         (read_final_valid[2]),
    .read_final_length        (read_final_length[2]),
    .read_final_truncated     (read_final_truncated[2]),
    .egress_credit            (egress_credit[2]),
    .egress_word_count        (egress_word_count[2]),
    .egress_word_data         (egress_word_data[2]),
    .egress_word_last         (egress_word_last[2]),
    .egress_word_bytes        (egress_word_bytes[2]),
    .egress_word_abort        (egress_word_abort[2]),
    .egress_word_ttl_high     (egress_word_ttl_high[2]),
    .egress_word_ttl_low      (egress_word_ttl_low[2]),
    .read_request_count       (read_request_count[2]),
    .read_request_low         (read_request_low[2]),
    .read_request_bank        (read_request_bank[2]),
    .read_request_cell        (read_request_cell[2]),
    .read_grant_count         (read_grant_count[2]),
    .read_data_count          (read_data_count[2]),
    .read_data                (read_data[2]),
    .free_valid               (read_free_valid[2]),
    .free_cell                (read_free_cell[2]),
    .link_read_valid          (link_read_valid[2]),
    .link_read_ready          (link_read_ready[2]),
    .link_read_cell           (link_read_cell[2]),
    .link_read_response_valid (link_read_response_valid[2]),
    .link_read_next           (link_read_next[2]),
    .writer_tag               (writer_tag),
    .writer_words             (writer_words),
    .writer_cell_valid        (writer_cell_valid),
    .writer_cell              (writer_cell),
    .writer_bank              (writer_bank),
    .writer_done_valid        (writer_done_valid),
    .writer_done_length       (writer_done_length),
    .writer_done_truncated    (writer_done_truncated)
  );

  mfe_read_stream #(.PORT(3)) u_read3 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_READ + 3]),
    .read_item_valid          (read_item_valid[3]),
    .read_item_handover       (read_item_handover[3]),
    .read_item_tag            (read_item_tag[3]),
    .read_item_port           (read_item_port[3]),
    .read_item_kind           (read_item_kind[3]),
    .read_item_first_cell     (read_item_first_cell[3]),
    .read_item_first_bank     (read_item_first_bank[3]),
    .read_item_last_cell      (read_item_last_cell[3]),
    .read_item_length         (read_item_length[3]),
    .read_done_valid          (read_done_valid[3]),
    .read_done_cells          (read_done_cells[3]),
    .read_near_end            (read_near_end[3]),
    .read_final_valid         (read_final_valid[3]),
    .read_final_length        (read_final_length[3]),
    .read_final_truncated     (read_final_truncated[3]),
    .egress_credit            (egress_credit[3]),
    .egress_word_count        (egress_word_count[3]),
    .egress_word_data         (egress_word_data[3]),
    .egress_word_last         (egress_word_last[3]),
    .egress_word_bytes        (egress_word_bytes[3]),
    .egress_word_abort        (egress_word_abort[3]),
    .egress_word_ttl_high     (egress_word_ttl_high[3]),
    .egress_word_ttl_low      (egress_word_ttl_low[3]),
    .read_request_count       (read_request_count[3]),
    .read_request_low         (read_request_low[3]),
    .read_request_bank        (read_request_bank[3]),
    .read_request_cell        (read_request_cell[3]),
    .read_grant_count         (read_grant_count[3]),
    .read_data_count          (read_data_count[3]),
    .read_data                (read_data[3]),
    .free_valid               (read_free_valid[3]),
    .free_cell                (read_free_cell[3]),
    .link_read_valid          (link_read_valid[3]),
    .link_read_ready          (link_read_ready[3]),
    .link_read_cell           (link_read_cell[3]),
    .link_read_response_valid (link_read_response_valid[3]),
    .link_read_next           (link_read_next[3]),
    .writer_tag               (writer_tag),
    .writer_words             (writer_words),
    .writer_cell_valid        (writer_cell_valid),
    .writer_cell              (writer_cell),
    .writer_bank              (writer_bank),
    .writer_done_valid        (writer_done_valid),
    .writer_done_length       (writer_done_length),
    .writer_done_truncated    (writer_done_truncated)
  );

  mfe_egress #(.PORT(0)) u_egress0 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_EGRESS + 0]),
    .init_done                (init_done),
    .own_address              (own_address),
    .max_amsdu                (max_amsdu),
    .m_axis_tdata             (m0_axis_tdata),
    .m_axis_tkeep             (m0_axis_tkeep),
    .m_axis_tuser             (m0_axis_tuser),
    .m_axis_tlast             (m0_axis_tlast),
    .m_axis_tvalid            (m0_axis_tvalid),
    .m_axis_tready            (m0_axis_tready),
    .head_valid               (head_valid[0]),
    .head_descriptor          (head_descriptor[0]),
    .head_waiting             (head_waiting[0]),
    .pop_valid                (pop_valid[0]),
    .pop_ac                   (pop_ac[0]),
    .egress_idle              (egress_idle[0]),
    .handover_valid           (handover_valid[0]),
    .handover_descriptor      (handover_descriptor[0]),
    .handover_tag             (handover_tag[0]),
    .handover_ac              (handover_ac[0]),
    .release_valid            (release_valid[0]),
    .release_queue            (release_queue[0]),
    .release_pool             (release_pool[0]),
    .release_cells            (release_cells[0]),
    .header_request_valid     (header_request_valid[0]),
    .header_request_ready     (header_request_ready[0]),
    .header_request_neighbor  (header_request_neighbor[0]),
    .header_request_tid       (header_request_tid[0]),
    .header_response_valid    (header_response_valid[0]),
    .header_response_address  (header_response_address[0]),
    .header_response_sequence (header_response_sequence[0]),
    .read_item_valid          (read_item_valid[0]),
    .read_item_handover       (read_item_handover[0]),
    .read_item_tag            (read_item_tag[0]),
    .read_item_port           (read_item_port[0]),
    .read_item_kind           (read_item_kind[0]),
    .read_item_first_cell     (read_item_first_cell[0]),
    .read_item_first_bank     (read_item_first_bank[0]),
    .read_item_last_cell      (read_item_last_cell[0]),
    .read_item_length         (read_item_length[0]),
    .read_done_valid          (read_done_valid[0]),
    .read_done_cells          (read_done_cells[0]),
    .read_near_end            (read_near_end[0]),
    .read_final_valid         (read_final_valid[0]),
    .read_final_length        (read_final_length[0]),
    .read_final_truncated     (read_final_truncated[0]),
    .egress_credit            (egress_credit[0]),
    .egress_word_count        (egress_word_count[0]),
    .egress_word_data         (egress_word_data[0]),
    .egress_word_last         (egress_word_last[0]),
    .egress_word_bytes        (egress_word_bytes[0]),
    .egress_word_abort        (egress_word_abort[0]),
    .egress_word_ttl_high     (egress_word_ttl_high[0]),
    .egress_word_ttl_low      (egress_word_ttl_low[0])
  );

  mfe_egress #(.PORT(1)) u_egress1 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_EGRESS + 1]),
    .init_done                (init_done),
    .own_address              (own_address),
    .max_amsdu                (max_amsdu),
    .m_axis_tdata             (m1_axis_tdata),
    .m_axis_tkeep             (m1_axis_tkeep),
    .m_axis_tuser             (m1_axis_tuser),
    .m_axis_tlast             (m1_axis_tlast),
    .m_axis_tvalid            (m1_axis_tvalid),
    .m_axis_tready            (m1_axis_tready),
    .head_valid               (head_valid[1]),
    .head_descriptor          (head_descriptor[1]),
    .head_waiting             (head_waiting[1]),
    .pop_valid                (pop_valid[1]),
    .pop_ac                   (pop_ac[1]),
    .egress_idle              (egress_idle[1]),
    .handover_valid           (handover_valid[1]),
    .handover_descriptor      (handover_descriptor[1]),
    .handover_tag             (handover_tag[1]),
    .handover_ac              (handover_ac[1]),
    .release_valid            (release_valid[1]),
    .release_queue            (release_queue[1]),
    .release_pool             (release_pool[1]),
    .release_cells            (release_cells[1]),
    .header_request_valid     (header_request_valid[1]),
    .header_request_ready     (header_request_ready[1]),
    .header_request_neighbor  (header_request_neighbor[1]),
    .header_request_tid       (header_request_tid[1]),
    .header_response_valid    (header_response_valid[1]),
    .header_response_address  (header_response_address[1]),
    .header_response_sequence (header_response_sequence[1]),
    .read_item_valid          (read_item_valid[1]),
    .read_item_handover       (read_item_handover[1]),
    .read_item_tag            (read_item_tag[1]),
    .read_item_port           (read_item_port[1]),
    .read_item_kind           (read_item_kind[1]),
    .read_item_first_cell     (read_item_first_cell[1]),
    .read_item_first_bank     (read_item_first_bank[1]),
    .read_item_last_cell      (read_item_last_cell[1]),
    .read_item_length         (read_item_length[1]),
    .read_done_valid          (read_done_valid[1]),
    .read_done_cells          (read_done_cells[1]),
    .read_near_end            (read_near_end[1]),
    .read_final_valid         (read_final_valid[1]),
    .read_final_length        (read_final_length[1]),
    .read_final_truncated     (read_final_truncated[1]),
    .egress_credit            (egress_credit[1]),
    .egress_word_count        (egress_word_count[1]),
    .egress_word_data         (egress_word_data[1]),
    .egress_word_last         (egress_word_last[1]),
    .egress_word_bytes        (egress_word_bytes[1]),
    .egress_word_abort        (egress_word_abort[1]),
    .egress_word_ttl_high     (egress_word_ttl_high[1]),
    .egress_word_ttl_low      (egress_word_ttl_low[1])
  );

  mfe_egress #(.PORT(2)) u_egress2 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_EGRESS + 2]),
    .init_done                (init_done),
    .own_address              (own_address),
    .max_amsdu                (max_amsdu),
    .m_axis_tdata             (m2_axis_tdata),
    .m_axis_tkeep             (m2_axis_tkeep),
    .m_axis_tuser             (m2_axis_tuser),
    .m_axis_tlast             (m2_axis_tlast),
    .m_axis_tvalid            (m2_axis_tvalid),
    .m_axis_tready            (m2_axis_tready),
    .head_valid               (head_valid[2]),
    .head_descriptor          (head_descriptor[2]),
    .head_waiting             (head_waiting[2]),
    .pop_valid                (pop_valid[2]),
    .pop_ac                   (pop_ac[2]),
    .egress_idle              (egress_idle[2]),
    .handover_valid           (handover_valid[2]),
    .handover_descriptor      (handover_descriptor[2]),
    .handover_tag             (handover_tag[2]),
    .handover_ac              (handover_ac[2]),
    .release_valid            (release_valid[2]),
    .release_queue            (release_queue[2]),
    .release_pool             (release_pool[2]),
    .release_cells            (release_cells[2]),
    .header_request_valid     (header_request_valid[2]),
    .header_request_ready     (header_request_ready[2]),
    .header_request_neighbor  (header_request_neighbor[2]),
    .header_request_tid       (header_request_tid[2]),
    .header_response_valid    (header_response_valid[2]),
    .header_response_address  (header_response_address[2]),
    .header_response_sequence (header_response_sequence[2]),
    .read_item_valid          (read_item_valid[2]),
    .read_item_handover       (read_item_handover[2]),
    .read_item_tag            (read_item_tag[2]),
    .read_item_port           (read_item_port[2]),
    .read_item_kind           (read_item_kind[2]),
    .read_item_first_cell     (read_item_first_cell[2]),
    .read_item_first_bank     (read_item_first_bank[2]),
    .read_item_last_cell      (read_item_last_cell[2]),
    .read_item_length         (read_item_length[2]),
    .read_done_valid          (read_done_valid[2]),
    .read_done_cells          (read_done_cells[2]),
    .read_near_end            (read_near_end[2]),
    .read_final_valid         (read_final_valid[2]),
    .read_final_length        (read_final_length[2]),
    .read_final_truncated     (read_final_truncated[2]),
    .egress_credit            (egress_credit[2]),
    .egress_word_count        (egress_word_count[2]),
    .egress_word_data         (egress_word_data[2]),
    .egress_word_last         (egress_word_last[2]),
    .egress_word_bytes        (egress_word_bytes[2]),
    .egress_word_abort        (egress_word_abort[2]),
    .egress_word_ttl_high     (egress_word_ttl_high[2]),
    .egress_word_ttl_low      (egress_word_ttl_low[2])
  );

  mfe_egress #(.PORT(3)) u_egress3 (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_EGRESS + 3]),
    .init_done                (init_done),
    .own_address              (own_address),
    .max_amsdu                (max_amsdu),
    .m_axis_tdata             (m3_axis_tdata),
    .m_axis_tkeep             (m3_axis_tkeep),
    .m_axis_tuser             (m3_axis_tuser),
    .m_axis_tlast             (m3_axis_tlast),
    .m_axis_tvalid            (m3_axis_tvalid),
    .m_axis_tready            (m3_axis_tready),
    .head_valid               (head_valid[3]),
    .head_descriptor          (head_descriptor[3]),
    .head_waiting             (head_waiting[3]),
    .pop_valid                (pop_valid[3]),
    .pop_ac                   (pop_ac[3]),
    .egress_idle              (egress_idle[3]),
    .handover_valid           (handover_valid[3]),
    .handover_descriptor      (handover_descriptor[3]),
    .handover_tag             (handover_tag[3]),
    .handover_ac              (handover_ac[3]),
    .release_valid            (release_valid[3]),
    .release_queue            (release_queue[3]),
    .release_pool             (release_pool[3]),
    .release_cells            (release_cells[3]),
    .header_request_valid     (header_request_valid[3]),
    .header_request_ready     (header_request_ready[3]),
    .header_request_neighbor  (header_request_neighbor[3]),
    .header_request_tid       (header_request_tid[3]),
    .header_response_valid    (header_response_valid[3]),
    .header_response_address  (header_response_address[3]),
    .header_response_sequence (header_response_sequence[3]),
    .read_item_valid          (read_item_valid[3]),
    .read_item_handover       (read_item_handover[3]),
    .read_item_tag            (read_item_tag[3]),
    .read_item_port           (read_item_port[3]),
    .read_item_kind           (read_item_kind[3]),
    .read_item_first_cell     (read_item_first_cell[3]),
    .read_item_first_bank     (read_item_first_bank[3]),
    .read_item_last_cell      (read_item_last_cell[3]),
    .read_item_length         (read_item_length[3]),
    .read_done_valid          (read_done_valid[3]),
    .read_done_cells          (read_done_cells[3]),
    .read_near_end            (read_near_end[3]),
    .read_final_valid         (read_final_valid[3]),
    .read_final_length        (read_final_length[3]),
    .read_final_truncated     (read_final_truncated[3]),
    .egress_credit            (egress_credit[3]),
    .egress_word_count        (egress_word_count[3]),
    .egress_word_data         (egress_word_data[3]),
    .egress_word_last         (egress_word_last[3]),
    .egress_word_bytes        (egress_word_bytes[3]),
    .egress_word_abort        (egress_word_abort[3]),
    .egress_word_ttl_high     (egress_word_ttl_high[3]),
    .egress_word_ttl_low      (egress_word_ttl_low[3])
  );

  // shared units
  mfe_lookup u_lookup (
    .clk                       (clk),
    .reset                     (unit_reset[RESET_LOOKUP]),
    .scan_en                   (scan_en),
    .lookup_request_valid      (lookup_request_valid),
    .lookup_request_ready      (lookup_request_ready),
    .lookup_request_da         (lookup_request_da),
    .lookup_response_valid     (lookup_response_valid),
    .lookup_response_hit       (lookup_response_hit),
    .lookup_response_port      (lookup_response_port),
    .lookup_response_neighbor  (lookup_response_neighbor),
    .address_request_valid     (address_request_valid),
    .address_request_ready     (address_request_ready),
    .address_request_neighbor  (address_request_neighbor),
    .address_response_address  (address_response_address),
    .register_request_valid    (lookup_access_valid),
    .register_request_ready    (lookup_access_ready),
    .register_request_write    (lookup_access_write),
    .register_request_table    (lookup_access_table),
    .register_request_index    (lookup_access_index),
    .register_request_high     (lookup_access_high),
    .register_path_staging     (path_staging),
    .register_neighbor_staging (neighbor_staging),
    .register_response_valid   (lookup_answer_valid),
    .register_response_data    (lookup_answer_data),
    .walk_done                 (lookup_walk_done)
  );

  mfe_seq_remap u_seq (
    .clk                          (clk),
    .reset                        (unit_reset[RESET_SEQ]),
    .scan_en                      (scan_en),
    .duplicate_request_valid      (duplicate_request_valid[2:0]),
    .duplicate_request_ready      (duplicate_request_ready[2:0]),
    .duplicate_request_neighbor   (duplicate_request_neighbor[2:0]),
    .duplicate_request_tid        (duplicate_request_tid[2:0]),
    .duplicate_request_sequence   (duplicate_request_sequence[2:0]),
    .duplicate_request_retry      (duplicate_request_retry[2:0]),
    .duplicate_response_valid     (duplicate_response_valid[2:0]),
    .duplicate_response_duplicate (duplicate_response_duplicate[2:0]),
    .header_request_valid         (header_request_valid[2:0]),
    .header_request_ready         (header_request_ready[2:0]),
    .header_request_neighbor      (header_request_neighbor[2:0]),
    .header_request_tid           (header_request_tid[2:0]),
    .header_response_valid        (header_response_valid[2:0]),
    .header_response_address      (header_response_address[2:0]),
    .header_response_sequence     (header_response_sequence[2:0]),
    .address_request_valid        (address_request_valid),
    .address_request_ready        (address_request_ready),
    .address_request_neighbor     (address_request_neighbor),
    .address_response_address     (address_response_address),
    .register_request_valid       (seq_access_valid),
    .register_request_ready       (seq_access_ready),
    .register_request_write       (seq_access_write),
    .register_request_table       (seq_access_table),
    .register_request_neighbor    (seq_access_neighbor),
    .register_request_tid         (seq_access_tid),
    .register_request_data        (seq_access_data),
    .register_response_valid      (seq_answer_valid),
    .register_response_data       (seq_answer_data),
    .walk_done                    (seq_walk_done)
  );

  mfe_buffer_manager u_bufmgr (
    .clk                      (clk),
    .reset                    (unit_reset[RESET_BUFFER_MANAGER]),
    .scan_en                  (scan_en),
    .admit_request_valid      (admit_request_valid),
    .admit_request_ready      (admit_request_ready),
    .admit_request_queue      (admit_request_queue),
    .admit_request_cells      (admit_request_cells),
    .admit_request_descriptor (admit_request_descriptor),
    .admit_request_tag        (admit_request_tag),
    .admit_response_valid     (admit_response_valid),
    .admit_response_admitted  (admit_response_admitted),
    .admit_response_pool      (admit_response_pool),
    .admit_response_handover  (admit_response_handover),
    .allocate_request         (allocate_request),
    .allocate_grant           (allocate_grant),
    .allocate_cell            (allocate_cell),
    .link_write_valid         (link_write_valid),
    .link_write_ready         (link_write_ready),
    .link_write_cell          (link_write_cell),
    .link_write_next          (link_write_next),
    .done_valid               (done_valid),
    .done_ready               (done_ready),
    .done_queue               (done_queue),
    .done_descriptor          (done_descriptor),
    .done_cells_reserved      (done_cells_reserved),
    .done_handover            (done_handover),
    .done_truncated           (done_truncated),
    .write_free_valid         (write_free_valid),
    .write_free_cell          (write_free_cell),
    .head_valid               (head_valid),
    .head_descriptor          (head_descriptor),
    .head_waiting             (head_waiting),
    .pop_valid                (pop_valid),
    .pop_ac                   (pop_ac),
    .egress_idle              (egress_idle),
    .handover_valid           (handover_valid),
    .handover_descriptor      (handover_descriptor),
    .handover_tag             (handover_tag),
    .handover_ac              (handover_ac),
    .release_valid            (release_valid),
    .release_queue            (release_queue),
    .release_pool             (release_pool),
    .release_cells            (release_cells),
    .read_free_valid          (read_free_valid),
    .read_free_cell           (read_free_cell),
    .link_read_valid          (link_read_valid),
    .link_read_ready          (link_read_ready),
    .link_read_cell           (link_read_cell),
    .link_read_response_valid (link_read_response_valid),
    .link_read_next           (link_read_next),
    .queue_reserve            (queue_reserve),
    .queue_limit              (queue_limit),
    .shared_pool              (shared_pool),
    .free_cells               (free_cells),
    .count_refused            (count_refused)
  );

  mfe_bank_xbar u_xbar (
    .clk                 (clk),
    .reset               (unit_reset[RESET_XBAR]),
    .scan_en             (scan_en),
    .write_request_count (write_request_count),
    .write_request_held  (write_request_held),
    .write_request_bank  (write_request_bank),
    .write_request_cell  (write_request_cell),
    .write_request_data  (write_request_data),
    .write_grant_count   (write_grant_count),
    .write_open_bank     (write_open_bank),
    .read_request_count  (read_request_count),
    .read_request_low    (read_request_low),
    .read_request_bank   (read_request_bank),
    .read_request_cell   (read_request_cell),
    .read_grant_count    (read_grant_count),
    .read_data_count     (read_data_count),
    .read_data           (read_data)
  );

  mfe_reg_port u_regs (
    .clk                 (clk),
    .reset               (unit_reset[RESET_REGISTERS]),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .reg_req             (reg_req),
    .reg_we              (reg_we),
    .reg_addr            (reg_addr),
    .reg_wdata           (reg_wdata),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .own_address         (own_address),
    .max_amsdu           (max_amsdu),
    .queue_reserve       (queue_reserve),
    .queue_limit         (queue_limit),
    .shared_pool         (shared_pool),
    .count_refused       (count_refused),
    .count_duplicate     (count_duplicate),
    .count_truncated     (count_truncated),
    .count_malformed     (count_malformed),
    .free_cells          (free_cells),
    .lookup_access_valid (lookup_access_valid),
    .lookup_access_ready (lookup_access_ready),
    .lookup_access_write (lookup_access_write),
    .lookup_access_table (lookup_access_table),
    .lookup_access_index (lookup_access_index),
    .lookup_access_high  (lookup_access_high),
    .path_staging        (path_staging),
    .neighbor_staging    (neighbor_staging),
    .lookup_answer_valid (lookup_answer_valid),
    .lookup_answer_data  (lookup_answer_data),
    .seq_access_valid    (seq_access_valid),
    .seq_access_ready    (seq_access_ready),
    .seq_access_write    (seq_access_write),
    .seq_access_table    (seq_access_table),
    .seq_access_neighbor (seq_access_neighbor),
    .seq_access_tid      (seq_access_tid),
    .seq_access_data     (seq_access_data),
    .seq_answer_valid    (seq_answer_valid),
    .seq_answer_data     (seq_answer_data)
  );

endmodule
