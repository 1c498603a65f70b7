module mfe_buffer_manager
  import mfe_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // parsers
  input  logic [3:0]             admit_request_valid,
  output logic [3:0]             admit_request_ready,
  input  logic [3:0][3:0]        admit_request_queue,
  input  logic [3:0][4:0]        admit_request_cells,
  input  descriptor_t [3:0]      admit_request_descriptor,
  input  logic [3:0][1:0]        admit_request_tag,
  output logic [3:0]             admit_response_valid,
  output logic [3:0]             admit_response_admitted,
  output logic [3:0]             admit_response_pool,
  output logic [3:0]             admit_response_handover,

  // write streams
  input  logic [3:0]             allocate_request,
  output logic [3:0]             allocate_grant,
  output logic [3:0][7:0]        allocate_cell,
  input  logic [3:0]             link_write_valid,
  output logic [3:0]             link_write_ready,
  input  logic [3:0][7:0]        link_write_cell,
  input  logic [3:0][7:0]        link_write_next,
  input  logic [3:0]             done_valid,
  output logic [3:0]             done_ready,
  input  logic [3:0][3:0]        done_queue,
  input  descriptor_t [3:0]      done_descriptor,
  input  logic [3:0][4:0]        done_cells_reserved,
  input  logic [3:0]             done_handover,
  input  logic [3:0]             done_truncated,
  input  logic [3:0]             write_free_valid,
  input  logic [3:0][7:0]        write_free_cell,

  // egress
  output logic [3:0][3:0]        head_valid,
  output descriptor_t [3:0][3:0] head_descriptor,
  output logic [3:0][3:0]        head_waiting,
  input  logic [3:0]             pop_valid,
  input  logic [3:0][1:0]        pop_ac,
  input  logic [3:0]             egress_idle,
  output logic [3:0]             handover_valid,
  output descriptor_t [3:0]      handover_descriptor,
  output logic [3:0][1:0]        handover_tag,
  output logic [3:0][1:0]        handover_ac,
  input  logic [3:0]             release_valid,
  input  logic [3:0][3:0]        release_queue,
  input  logic [3:0]             release_pool,
  input  logic [3:0][4:0]        release_cells,

  // read streams
  input  logic [3:0]             read_free_valid,
  input  logic [3:0][7:0]        read_free_cell,
  input  logic [3:0]             link_read_valid,
  output logic [3:0]             link_read_ready,
  input  logic [3:0][7:0]        link_read_cell,
  output logic [3:0]             link_read_response_valid,
  output logic [3:0][7:0]        link_read_next,

  // register port
  input  logic [15:0][7:0]       queue_reserve,
  input  logic [15:0][8:0]       queue_limit,
  input  logic [8:0]             shared_pool,
  output logic [8:0]             free_cells,
  output logic [3:0]             count_refused
);

  logic [3:0] queues_empty;
  logic [3:0] read_free_pass;
  logic late_free_valid;
  logic [7:0] late_free_cell;
  logic link_enable;
  logic link_write;
  logic [7:0] link_address;
  logic [63:0] link_write_data;
  logic [63:0] link_read_data;

  mfe_buffer_manager_admission u_admission (
    .clk                      (clk),
    .reset                    (reset),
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
    .egress_idle              (egress_idle),
    .queues_empty             (queues_empty),
    .handover_valid           (handover_valid),
    .handover_descriptor      (handover_descriptor),
    .handover_tag             (handover_tag),
    .handover_ac              (handover_ac),
    .done_taken               (done_ready),
    .done_queue               (done_queue),
    .done_descriptor          (done_descriptor),
    .done_cells_reserved      (done_cells_reserved),
    .done_handover            (done_handover),
    .done_truncated           (done_truncated),
    .release_valid            (release_valid),
    .release_queue            (release_queue),
    .release_pool             (release_pool),
    .release_cells            (release_cells),
    .queue_reserve            (queue_reserve),
    .queue_limit              (queue_limit),
    .shared_pool              (shared_pool),
    .count_refused            (count_refused)
  );

  mfe_buffer_manager_free_map u_free_map (
    .clk              (clk),
    .reset            (reset),
    .allocate_request (allocate_request),
    .allocate_grant   (allocate_grant),
    .allocate_cell    (allocate_cell),
    .free_valid       ({late_free_valid, read_free_pass, write_free_valid}),
    .free_cell        ({late_free_cell, read_free_cell, write_free_cell}),
    .free_cells       (free_cells)
  );

  mfe_buffer_manager_queues u_queues (
    .clk                      (clk),
    .reset                    (reset),
    .link_write_valid         (link_write_valid),
    .link_write_ready         (link_write_ready),
    .link_write_cell          (link_write_cell),
    .link_write_next          (link_write_next),
    .done_valid               (done_valid),
    .done_ready               (done_ready),
    .done_queue               (done_queue),
    .done_descriptor          (done_descriptor),
    .done_handover            (done_handover),
    .done_truncated           (done_truncated),
    .head_valid               (head_valid),
    .head_descriptor          (head_descriptor),
    .head_waiting             (head_waiting),
    .pop_valid                (pop_valid),
    .pop_ac                   (pop_ac),
    .queues_empty             (queues_empty),
    .link_read_valid          (link_read_valid),
    .link_read_ready          (link_read_ready),
    .link_read_cell           (link_read_cell),
    .link_read_response_valid (link_read_response_valid),
    .link_read_next           (link_read_next),
    .read_free_valid          (read_free_valid),
    .read_free_cell           (read_free_cell),
    .read_free_pass           (read_free_pass),
    .late_free_valid          (late_free_valid),
    .late_free_cell           (late_free_cell),
    .link_enable              (link_enable),
    .link_write               (link_write),
    .link_address             (link_address),
    .link_write_data          (link_write_data),
    .link_read_data           (link_read_data)
  );

  mfe_sram_256x64 u_link (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (link_enable),
    .write      (link_write),
    .address    (link_address),
    .write_data (link_write_data),
    .read_data  (link_read_data)
  );

endmodule
