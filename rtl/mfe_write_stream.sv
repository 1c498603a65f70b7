module mfe_write_stream
  import mfe_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic [1:0]   stream_count,
  input  logic [127:0] stream_data,
  input  logic [1:0]   stream_first,
  input  logic [1:0]   stream_last,
  input  logic [7:0]   stream_bytes,
  input  logic [1:0]   stream_truncated,
  input  logic [135:0] stream_item,
  output logic [1:0]   stream_credit,

  output logic [1:0]   write_request_count,
  output logic [1:0]   write_request_held,
  output logic [3:0]   write_request_bank,
  output logic [15:0]  write_request_cell,
  output logic [127:0] write_request_data,
  input  logic [1:0]   write_grant_count,
  input  logic [3:0]   write_open_bank,

  output logic         allocate_request,
  input  logic         allocate_grant,
  input  logic [7:0]   allocate_cell,

  output logic         link_write_valid,
  input  logic         link_write_ready,
  output logic [7:0]   link_write_cell,
  output logic [7:0]   link_write_next,

  output logic         done_valid,
  input  logic         done_ready,
  output logic [3:0]   done_queue,
  output descriptor_t  done_descriptor,
  output logic [4:0]   done_cells_reserved,
  output logic         done_handover,
  output logic         done_truncated,

  output logic         free_valid,
  output logic [7:0]   free_cell,

  output logic [1:0]   writer_tag,
  output logic [8:0]   writer_words,
  output logic         writer_cell_valid,
  output logic [7:0]   writer_cell,
  output logic [3:0]   writer_bank,
  output logic         writer_done_valid,
  output logic [11:0]  writer_done_length,
  output logic         writer_done_truncated
);

  typedef struct packed {
    logic        truncated;
    logic        last;
    logic        first;
    logic [3:0]  bytes;
    logic [63:0] data;
  } word_t;

  // station buffer
  word_t       station [STATION_WORDS];
  logic [4:0]  station_read;
  logic [4:0]  station_write;
  logic [4:0]  station_used;
  item_t       items [STORING_ITEMS];
  logic [1:0]  item_write;
  logic [1:0]  item_read;

  assign station_used = station_write - station_read;

  // input words
  word_t       incoming [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      incoming[k].truncated = stream_truncated[k];
      incoming[k].last = stream_last[k];
      incoming[k].first = stream_first[k];
      incoming[k].bytes = stream_bytes[k*4 +: 4];
      incoming[k].data = stream_data[k*64 +: 64];
    end
  end

  // request slots
  word_t       slot [2];
  logic [1:0]  slot_cell_first;
  logic [1:0]  held;
  logic [1:0]  request_count;
  logic [3:0]  bank;
  logic        between;
  logic [7:0]  slot_cell [2];

  // loader
  logic [8:0]  load_index;
  logic [7:0]  load_cell;
  logic [4:0]  load_cells;
  logic [7:0]  cell_list [MAX_ITEM_CELLS];
  logic        load_block;
  logic        spare_valid;
  logic [7:0]  spare_cell;

  // writer
  logic [8:0]  written;
  logic [7:0]  first_cell;
  logic [3:0]  first_bank;
  logic        done_have;
  logic        freeing;
  logic [4:0]  free_index;

  // grant and shift
  logic [1:0]  grant;
  logic [1:0]  held_after;
  word_t       kept_word;
  logic [7:0]  kept_cell;
  logic        kept_cell_first;

  assign grant = write_grant_count;
  assign held_after = held - grant;

  // load candidates, from the buffer or straight from the bus
  logic        from_station;
  logic [1:0]  offered;
  word_t       candidate [2];
  logic        index0_new;
  logic        index1_new;
  logic        need0;
  logic        need1;
  logic        load0;
  logic        load1;
  logic        bypass;
  logic        bypass_load0;
  logic        bypass_load1;
  logic        slot_load0;
  logic        slot_load1;
  logic [1:0]  loaded;
  logic [8:0]  index1;
  logic [7:0]  cell0;
  logic [7:0]  cell1;
  logic        spare_used;
  logic        link_new;
  logic [7:0]  link_from;

  always_comb begin
    from_station = station_used != 5'd0;
    candidate[0] = incoming[0];
    candidate[1] = incoming[1];
    offered = stream_count;
    if (from_station) begin
      candidate[0] = station[station_read[3:0]];
      candidate[1] = station[4'(station_read[3:0] + 4'd1)];
      offered = (station_used >= 5'd2) ? 2'd2 : 2'd1;
    end

    // a first word opens a cell, and so does every sixteenth word
    index0_new = candidate[0].first | (load_index[3:0] == 4'd0);
    index1 = candidate[0].first ? 9'd1 : load_index + 9'd1;
    index1_new = index1[3:0] == 4'd0;

    need0 = 1'b1;
    if (index0_new) begin
      need0 = spare_valid & (candidate[0].first | ~link_write_valid);
    end

    need1 = ~candidate[1].first & ~candidate[0].last;
    if (index1_new) begin
      need1 = need1 & spare_valid & ~index0_new & ~link_write_valid;
    end

    // words that reach an empty station and empty slots request their banks
    // at once; this load is formed without the grant, which it feeds
    bypass = (held == 2'd0) & ~from_station;
    bypass_load0 = (offered != 2'd0) & ~load_block & need0;
    bypass_load1 = bypass_load0 & (offered == 2'd2) & need1;

    cell0 = index0_new ? spare_cell : load_cell;
    cell1 = (index1_new | index0_new) ? spare_cell : load_cell;
    link_from = load_cell;
  end

  // loads into the slots behind the words still held after the grant
  always_comb begin
    slot_load0 = (offered != 2'd0) & (held_after != 2'd2) & ~load_block & need0 & (~candidate[0].first | (held_after == 2'd0));
    slot_load1 = slot_load0 & (offered == 2'd2) & (held_after == 2'd0) & need1;
    load0 = bypass ? bypass_load0 : slot_load0;
    load1 = bypass ? bypass_load1 : slot_load1;
    loaded = {1'b0, load0} + {1'b0, load1};
    spare_used = (load0 & index0_new) | (load1 & index1_new);
    link_new = (load0 & index0_new & ~candidate[0].first) | (load1 & index1_new);
  end

  // words requested this cycle: the slots, or the bypassed words
  word_t       request_word [2];
  logic [7:0]  request_cell [2];
  logic [1:0]  request_cell_first;
  logic [1:0]  bypass_count;
  item_t       item_now;
  item_t       item_stored;

  always_comb begin
    bypass_count = 2'd0;
    if (bypass_load0) begin
      bypass_count = bypass_load1 ? 2'd2 : 2'd1;
    end
    // a last word waits while the previous report is still out
    if (done_have) begin
      if (candidate[0].last) begin
        bypass_count = 2'd0;
      end else if (candidate[1].last & (bypass_count == 2'd2)) begin
        bypass_count = 2'd1;
      end
    end
    if (~bypass) begin
      bypass_count = 2'd0;
    end
    request_word[0] = bypass ? candidate[0] : slot[0];
    request_word[1] = bypass ? candidate[1] : slot[1];
    request_cell[0] = bypass ? cell0 : slot_cell[0];
    request_cell[1] = bypass ? cell1 : slot_cell[1];
    request_cell_first = bypass ? {index1_new, index0_new} : slot_cell_first;
    // the facts of an item whose first word is bypassed are still on the bus
    // three entries under a 2-bit pointer, so the unused code reads entry 0
    case (item_read)
      2'd1: item_stored = items[1];
      2'd2: item_stored = items[2];
      default: item_stored = items[0];
    endcase
    item_now = (bypass & candidate[0].first) ? stream_item[67:0] : item_stored;
  end

  always_comb begin
    kept_word = request_word[0];
    kept_cell = request_cell[0];
    kept_cell_first = request_cell_first[0];
    if (grant == 2'd1) begin
      kept_word = request_word[1];
      kept_cell = request_cell[1];
      kept_cell_first = request_cell_first[1];
    end
  end

  // slots after the load
  word_t       slot_next [2];
  logic [7:0]  slot_cell_next [2];
  logic [1:0]  slot_cell_first_next;
  logic [1:0]  held_next;
  logic        link_valid_next;
  logic        done_sent;
  logic        done_capture;
  logic        done_have_next;
  logic [1:0]  count_next;

  always_comb begin
    slot_next[0] = slot[0];
    slot_next[1] = slot[1];
    slot_cell_next[0] = slot_cell[0];
    slot_cell_next[1] = slot_cell[1];
    slot_cell_first_next = slot_cell_first;
    if (bypass) begin
      // bypassed words that were not granted stay in the slots
      slot_next[0] = kept_word;
      slot_cell_next[0] = kept_cell;
      slot_cell_first_next[0] = kept_cell_first;
      slot_next[1] = candidate[1];
      slot_cell_next[1] = cell1;
      slot_cell_first_next[1] = index1_new;
      held_next = loaded - grant;
    end else begin
      if (grant != 2'd0) begin
        slot_next[0] = kept_word;
        slot_cell_next[0] = kept_cell;
        slot_cell_first_next[0] = kept_cell_first;
      end
      if (load0) begin
        if (held_after == 2'd0) begin
          slot_next[0] = candidate[0];
          slot_cell_next[0] = cell0;
          slot_cell_first_next[0] = index0_new;
        end else begin
          slot_next[1] = candidate[0];
          slot_cell_next[1] = cell0;
          slot_cell_first_next[1] = index0_new;
        end
      end
      if (load1) begin
        slot_next[1] = candidate[1];
        slot_cell_next[1] = cell1;
        slot_cell_first_next[1] = index1_new;
      end
      held_next = held_after + loaded;
    end

    // a last word waits while the previous report is still out
    count_next = held_next;
    if (done_have_next) begin
      if (slot_next[0].last) begin
        count_next = 2'd0;
      end else if ((held_next == 2'd2) & slot_next[1].last) begin
        count_next = 2'd1;
      end
    end
  end

  // granted words
  logic        grant_first;
  logic        grant_last;
  logic [3:0]  last_bytes;
  logic        last_truncated;
  logic [7:0]  last_cell;
  logic [8:0]  written_next;
  logic        pulse_cell;
  logic [7:0]  pulse_cell_value;
  logic [3:0]  pulse_bank;
  logic [11:0] stored_length;
  logic [8:0]  stored_words;

  always_comb begin
    grant_first = (grant != 2'd0) & request_word[0].first;
    written_next = (grant_first ? 9'd0 : written) + {7'd0, grant};
    grant_last = ((grant == 2'd1) & request_word[0].last) | ((grant == 2'd2) & request_word[1].last);
    last_bytes = (grant == 2'd2) ? request_word[1].bytes : request_word[0].bytes;
    last_truncated = (grant == 2'd2) ? request_word[1].truncated : request_word[0].truncated;
    last_cell = (grant == 2'd2) ? request_cell[1] : request_cell[0];
    pulse_cell = ((grant != 2'd0) & request_cell_first[0]) | ((grant == 2'd2) & request_cell_first[1]);
    pulse_cell_value = request_cell_first[0] ? request_cell[0] : request_cell[1];
    pulse_bank = request_cell_first[0] ? bank : bank + 4'd1;
    stored_words = written_next - 9'd1;
    stored_length = {stored_words, 3'd0} + {8'd0, last_bytes};
    done_capture = grant_last;
    done_sent = done_valid & done_ready;
    done_have_next = (done_have & ~done_sent) | done_capture;
    link_valid_next = (link_write_valid & ~link_write_ready) | link_new;
  end

  // station buffer and item facts
  logic [1:0] to_station;
  logic [1:0] skip_incoming;

  always_comb begin
    skip_incoming = from_station ? 2'd0 : loaded;
    to_station = stream_count - skip_incoming;
  end

  always_ff @(posedge clk) begin
    if (to_station != 2'd0) begin
      station[station_write[3:0]] <= incoming[skip_incoming[0]];
    end
    if (to_station == 2'd2) begin
      station[4'(station_write[3:0] + 4'd1)] <= incoming[1];
    end
    if ((stream_count != 2'd0) & stream_first[0]) begin
      items[item_write] <= stream_item[67:0];
    end else if ((stream_count == 2'd2) & stream_first[1]) begin
      items[item_write] <= stream_item[135:68];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      station_read <= 5'd0;
      station_write <= 5'd0;
      item_write <= 2'd0;
      item_read <= 2'd0;
      stream_credit <= 2'd0;
    end else begin
      station_write <= station_write + {3'd0, to_station};
      if (from_station) begin
        station_read <= station_read + {3'd0, loaded};
      end
      if (((stream_count != 2'd0) & stream_first[0]) | ((stream_count == 2'd2) & stream_first[1])) begin
        item_write <= (item_write == 2'(STORING_ITEMS - 1)) ? 2'd0 : item_write + 2'd1;
      end
      if (grant_last) begin
        item_read <= (item_read == 2'(STORING_ITEMS - 1)) ? 2'd0 : item_read + 2'd1;
      end
      stream_credit <= grant;
    end
  end

  // request slots
  always_ff @(posedge clk) begin
    if (reset) begin
      held <= 2'd0;
      request_count <= 2'd0;
      bank <= 4'd0;
      between <= 1'b1;
    end else begin
      held <= held_next;
      request_count <= count_next;
      if (grant_last | (between & ~grant_first)) begin
        bank <= write_open_bank;
      end else begin
        bank <= bank + {2'd0, grant};
      end
      if (grant_last) begin
        between <= 1'b1;
      end else if (grant_first) begin
        between <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    slot[0] <= slot_next[0];
    slot[1] <= slot_next[1];
    slot_cell[0] <= slot_cell_next[0];
    slot_cell[1] <= slot_cell_next[1];
    slot_cell_first <= slot_cell_first_next;
  end

  assign write_request_count = bypass ? bypass_count : request_count;
  assign write_request_held = request_count;
  assign write_request_bank = bank;
  assign write_request_cell = {request_cell[1], request_cell[0]};
  assign write_request_data = {request_word[1].data, request_word[0].data};

  // cells of the item being loaded
  logic truncated_loaded;

  always_comb begin
    truncated_loaded = (load0 & candidate[0].last & candidate[0].truncated) | (load1 & candidate[1].last & candidate[1].truncated);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      load_index <= 9'd0;
      load_block <= 1'b0;
      spare_valid <= 1'b0;
      allocate_request <= 1'b0;
      link_write_valid <= 1'b0;
    end else begin
      if (load1) begin
        load_index <= candidate[1].last ? 9'd0 : index1 + 9'd1;
      end else if (load0) begin
        load_index <= candidate[0].last ? 9'd0 : index1;
      end
      if (truncated_loaded) begin
        load_block <= 1'b1;
      end
      if (grant_last & last_truncated & item_now.handover) begin
        load_block <= 1'b0;
      end
      if (freeing & (free_index == load_cells - 5'd1)) begin
        load_block <= 1'b0;
      end
      spare_valid <= (spare_valid & ~spare_used) | allocate_grant;
      allocate_request <= ~((spare_valid & ~spare_used) | allocate_grant);
      link_write_valid <= link_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate_grant) begin
      spare_cell <= allocate_cell;
    end
    if (spare_used) begin
      load_cell <= spare_cell;
      cell_list[load0 & candidate[0].first ? 5'd0 : load_cells] <= spare_cell;
      load_cells <= (load0 & candidate[0].first) ? 5'd1 : load_cells + 5'd1;
    end
    if (link_new) begin
      link_write_cell <= link_from;
      link_write_next <= spare_cell;
    end
  end

  // writer progress and report
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= 9'd0;
      writer_tag <= 2'd0;
      writer_words <= 9'd0;
      writer_cell_valid <= 1'b0;
      writer_done_valid <= 1'b0;
      done_have <= 1'b0;
      done_valid <= 1'b0;
      freeing <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      writer_cell_valid <= pulse_cell;
      writer_done_valid <= grant_last;
      if (grant != 2'd0) begin
        written <= written_next;
        writer_words <= written_next;
      end
      if (grant_first) begin
        writer_tag <= item_now.tag;
      end
      done_have <= done_have_next;
      done_valid <= done_have_next & ((done_valid & ~done_ready) | ~link_valid_next);
      free_valid <= freeing;
      if (grant_last & last_truncated & ~item_now.handover) begin
        freeing <= 1'b1;
      end else if (freeing & (free_index == load_cells - 5'd1)) begin
        freeing <= 1'b0;
      end
    end
  end

  // cell to free, zero past the end of the list
  logic [7:0]  free_cell_next;

  always_comb begin
    free_cell_next = 8'd0;
    for (int i = 0; i < MAX_ITEM_CELLS; i++) begin
      if (free_index == 5'(i)) begin
        free_cell_next = cell_list[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_first) begin
      first_cell <= request_cell[0];
      first_bank <= bank;
    end
    if (pulse_cell) begin
      writer_cell <= pulse_cell_value;
      writer_bank <= pulse_bank;
    end
    if (grant_last) begin
      writer_done_length <= stored_length;
      writer_done_truncated <= last_truncated;
      done_queue <= item_now.queue;
      done_cells_reserved <= item_now.cells_reserved;
      done_handover <= item_now.handover;
      done_truncated <= last_truncated;
      done_descriptor <= item_now.descriptor;
      done_descriptor.first_cell <= grant_first ? request_cell[0] : first_cell;
      done_descriptor.first_bank <= grant_first ? bank : first_bank;
      done_descriptor.last_cell <= last_cell;
      done_descriptor.length <= stored_length;
    end
    if (grant_last & last_truncated) begin
      free_index <= 5'd0;
    end else if (freeing) begin
      free_index <= free_index + 5'd1;
    end
    if (freeing) begin
      free_cell <= free_cell_next;
    end
  end

endmodule
