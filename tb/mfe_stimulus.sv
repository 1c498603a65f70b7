package mfe_stimulus;

  import mfe_pkg::*;
  import mfe_model::*;

  typedef struct {
    bit amsdu;
    bit ht_control;
    bit retry;
    int tid;
    int sequence_number;
    logic [47:0] mesh_da;
    logic [47:0] mesh_sa;
    logic [7:0] frame_control_0;
    logic [7:0] frame_control_1;
    int fragment;
    bit mesh_control;
  } mac_header_t;

  function automatic mac_header_t qos_header(input bit amsdu, input int tid, input int sequence_number);
    mac_header_t header;
    header.amsdu = amsdu;
    header.ht_control = 1'b0;
    header.retry = 1'b0;
    header.tid = tid;
    header.sequence_number = sequence_number;
    header.mesh_da = 48'h0;
    header.mesh_sa = 48'h0;
    header.frame_control_0 = 8'h88;
    header.frame_control_1 = 8'h03;
    header.fragment = 0;
    header.mesh_control = 1'b1;
    return header;
  endfunction

  function automatic void put_address(ref byte_queue_t bytes, input logic [47:0] address);
    for (int k = 0; k < 6; k++) bytes.push_back(address[8*k +: 8]);
  endfunction

  function automatic byte unsigned pattern(input int tag, input int index);
    int mixed;
    mixed = tag * 167 + index * 29 + (index >> 7) * 13 + (tag >> 8) * 71;
    return 8'(mixed ^ (mixed >> 8));
  endfunction

  function automatic void put_header(ref byte_queue_t bytes, input mac_header_t header);
    logic [15:0] sequence_control;
    logic [15:0] qos;
    logic [7:0] control_1;
    control_1 = header.frame_control_1;
    control_1[3] = header.retry;
    control_1[7] = header.ht_control;
    bytes.push_back(header.frame_control_0);
    bytes.push_back(control_1);
    bytes.push_back(8'h2c);
    bytes.push_back(8'h00);
    put_address(bytes, 48'h0000_5e00_aa02);
    put_address(bytes, 48'h0000_5e00_bb02);
    put_address(bytes, header.mesh_da);
    sequence_control = {12'(header.sequence_number), 4'(header.fragment)};
    bytes.push_back(sequence_control[7:0]);
    bytes.push_back(sequence_control[15:8]);
    put_address(bytes, header.mesh_sa);
    qos = {7'h0, header.mesh_control, header.amsdu, 3'b000, 4'(header.tid)};
    bytes.push_back(qos[7:0]);
    bytes.push_back(qos[15:8]);
    if (header.ht_control) begin
      bytes.push_back(8'h01);
      bytes.push_back(8'h02);
      bytes.push_back(8'h03);
      bytes.push_back(8'h04);
    end
  endfunction

  // mesh control and payload of an MSDU: flags, TTL, 4-byte mesh sequence_number (the tag), extension, payload
  function automatic void put_msdu(ref byte_queue_t bytes, input int length, input int ttl, input int extension,
                                   input int tag);
    logic [31:0] tag_bits;
    tag_bits = tag;
    for (int k = 0; k < length; k++) begin
      if (k == 0) bytes.push_back(8'(extension));
      else if (k == 1) bytes.push_back(8'(ttl));
      else if (k < 6) bytes.push_back(tag_bits[8*(k-2) +: 8]);
      else bytes.push_back(pattern(tag, k));
    end
  endfunction

  function automatic void put_subframe(ref byte_queue_t bytes, input logic [47:0] da, input logic [47:0] sa,
                                       input int length, input int ttl, input int extension, input int tag,
                                       input bit pad);
    logic [15:0] length_bits;
    length_bits = length;
    put_address(bytes, da);
    put_address(bytes, sa);
    bytes.push_back(length_bits[15:8]);
    bytes.push_back(length_bits[7:0]);
    put_msdu(bytes, length, ttl, extension, tag);
    if (pad) begin
      while (bytes.size() % 4 != 0) bytes.push_back(8'hee);
    end
  endfunction

  function automatic void put_raw_subframe_header(ref byte_queue_t bytes, input logic [47:0] da,
                                                  input logic [47:0] sa, input int length);
    logic [15:0] length_bits;
    length_bits = length;
    put_address(bytes, da);
    put_address(bytes, sa);
    bytes.push_back(length_bits[15:8]);
    bytes.push_back(length_bits[7:0]);
  endfunction

endpackage
