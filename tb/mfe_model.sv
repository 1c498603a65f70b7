package mfe_model;

  import mfe_pkg::*;

  typedef byte unsigned byte_queue_t[$];

  localparam int RECEIVER_ABSENT = -1;
  localparam int ADMISSION_CEILING = 252;
  localparam int EGRESS_PIPELINE_WORDS = 15;

  function automatic int round_up4(input int value);
    return (value + 3) / 4 * 4;
  endfunction

  function automatic logic [47:0] address_at(ref byte_queue_t bytes, input int offset);
    logic [47:0] address;
    for (int k = 0; k < 6; k++) begin
      address[8*k +: 8] = bytes[offset + k];
    end
    return address;
  endfunction

  function automatic bit same_bytes(ref byte_queue_t left, ref byte_queue_t right);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[k]) begin
      if (left[k] != right[k]) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string address_text(input logic [47:0] address);
    return $sformatf("%02x:%02x:%02x:%02x:%02x:%02x", address[7:0], address[15:8], address[23:16],
                     address[31:24], address[39:32], address[47:40]);
  endfunction

  // one item as predicted at ingress
  class expected_item;
    int id;
    int mpdu;
    int ingress_port;
    int kind;
    int tid;
    int station;
    int cells;
    bit truncated;
    bit may_refuse;
    bit received;
    bit overtaken;
    logic [47:0] da;
    logic [47:0] sa;
    byte unsigned stored[$];

    // a route in flux gives a second destination
    int destinations;
    int queue[2];
    int neighbor[2];
    int reason[2];
    bit passed[2];

    // port timing for the line rate
    int ingress_end;
    longint last_accept;
    longint departure;
  endclass

  class mfe_reference;

    // configuration registers
    logic [47:0] own_address;
    int max_amsdu;
    int shared_pool;
    int queue_reserve[QUEUES];
    int queue_limit[QUEUES];

    // tables
    logic [47:0] path_da[2][256];
    logic [5:0] path_neighbor[2][256];
    bit path_valid[2][256];
    logic [31:0] path_staging;
    logic [47:0] neighbor_address[64];
    logic [1:0] neighbor_port[64];
    bit neighbor_valid[64];
    logic [31:0] neighbor_staging;
    logic [15:0] received[64][8];
    logic [11:0] send[64][8];

    // path table as before a change that traffic may or may not see yet
    bit path_in_flux;
    logic [47:0] old_path_da[2][256];
    logic [5:0] old_path_neighbor[2][256];
    bit old_path_valid[2][256];
    logic [47:0] new_path_da[2][256];
    logic [5:0] new_path_neighbor[2][256];
    bit new_path_valid[2][256];

    // counters that follow from the traffic alone
    int duplicates[PORTS];
    int truncated[PORTS];
    int malformed[PORTS];

    bit allow_refusal;
    int next_id;
    int mpdu_count;

    function new();
      reset();
    endfunction

    function void reset();
      own_address = '0;
      max_amsdu = 3839;
      shared_pool = 172;
      for (int q = 0; q < QUEUES; q++) begin
        queue_reserve[q] = (q >= 8 && q <= 11) ? 8 : 4;
        queue_limit[q] = 96;
      end
      for (int w = 0; w < 2; w++) begin
        for (int s = 0; s < 256; s++) begin
          path_da[w][s] = '0;
          path_neighbor[w][s] = '0;
          path_valid[w][s] = 1'b0;
        end
      end
      for (int n = 0; n < 64; n++) begin
        neighbor_address[n] = '0;
        neighbor_port[n] = '0;
        neighbor_valid[n] = 1'b0;
        for (int t = 0; t < 8; t++) begin
          received[n][t] = '0;
          send[n][t] = '0;
        end
      end
      path_staging = '0;
      neighbor_staging = '0;
      path_in_flux = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        duplicates[p] = 0;
        truncated[p] = 0;
        malformed[p] = 0;
      end
      allow_refusal = 1'b0;
      mpdu_count = 0;
    endfunction

    // registers
    function bit defined_address(input int address);
      if (address <= 16'h005) return 1'b1;
      if (address >= 16'h010 && address <= 16'h03f) return 1'b1;
      if (address >= 16'h200 && address <= 16'h27f) return 1'b1;
      if (address >= 16'h400 && address <= 16'hbff) return 1'b1;
      return 1'b0;
    endfunction

    function void write_register(input int address, input logic [31:0] data);
      int n;
      int t;
      int w;
      int s;
      if (address == 16'h002) own_address[31:0] = data;
      if (address == 16'h003) own_address[47:32] = data[15:0];
      if (address == 16'h004) max_amsdu = data[11:0];
      if (address == 16'h005) shared_pool = data[8:0];
      if (address >= 16'h010 && address <= 16'h01f) queue_reserve[address - 16'h010] = data[7:0];
      if (address >= 16'h020 && address <= 16'h02f) queue_limit[address - 16'h020] = data[8:0];
      if (address >= 16'h200 && address <= 16'h27f) begin
        n = (address - 16'h200) / 2;
        if (address[0] == 1'b0) begin
          neighbor_staging = data;
        end else begin
          neighbor_address[n] = {data[15:0], neighbor_staging};
          neighbor_port[n] = data[17:16];
          neighbor_valid[n] = data[31];
        end
      end
      if (address >= 16'h400 && address <= 16'h7ff) begin
        w = (address - 16'h400) / 512;
        s = ((address - 16'h400) % 512) / 2;
        if (address[0] == 1'b0) begin
          path_staging = data;
        end else begin
          path_da[w][s] = {data[15:0], path_staging};
          path_neighbor[w][s] = data[21:16];
          path_valid[w][s] = data[31];
        end
      end
      if (address >= 16'h800 && address <= 16'h9ff) begin
        n = (address - 16'h800) / 8;
        t = (address - 16'h800) % 8;
        received[n][t] = {data[15], 3'b000, data[11:0]};
      end
      if (address >= 16'ha00 && address <= 16'hbff) begin
        n = (address - 16'ha00) / 8;
        t = (address - 16'ha00) % 8;
        send[n][t] = data[11:0];
      end
    endfunction

    // read data as the tables stand; STATUS and the counters are left to the caller
    function logic [31:0] read_register(input int address);
      int n;
      int t;
      int w;
      int s;
      if (address == 16'h000) return 32'h4d46_4501;
      if (address == 16'h002) return own_address[31:0];
      if (address == 16'h003) return {16'h0, own_address[47:32]};
      if (address == 16'h004) return max_amsdu;
      if (address == 16'h005) return shared_pool;
      if (address >= 16'h010 && address <= 16'h01f) return queue_reserve[address - 16'h010];
      if (address >= 16'h020 && address <= 16'h02f) return queue_limit[address - 16'h020];
      if (address >= 16'h200 && address <= 16'h27f) begin
        n = (address - 16'h200) / 2;
        if (address[0] == 1'b0) return neighbor_address[n][31:0];
        return {neighbor_valid[n], 13'h0, neighbor_port[n], neighbor_address[n][47:32]};
      end
      if (address >= 16'h400 && address <= 16'h7ff) begin
        w = (address - 16'h400) / 512;
        s = ((address - 16'h400) % 512) / 2;
        if (address[0] == 1'b0) return path_da[w][s][31:0];
        return {path_valid[w][s], 9'h0, path_neighbor[w][s], path_da[w][s][47:32]};
      end
      if (address >= 16'h800 && address <= 16'h9ff) begin
        n = (address - 16'h800) / 8;
        t = (address - 16'h800) % 8;
        return {16'h0, received[n][t]};
      end
      if (address >= 16'ha00 && address <= 16'hbff) begin
        n = (address - 16'ha00) / 8;
        t = (address - 16'ha00) % 8;
        return {20'h0, send[n][t]};
      end
      return '0;
    endfunction

    // a path entry about to change: lookups until the caller ends the change may see either entry
    function void begin_path_change(input int way, input int set, input logic [47:0] da, input int neighbor,
                                    input bit valid);
      path_in_flux = 1'b1;
      old_path_da = path_da;
      old_path_neighbor = path_neighbor;
      old_path_valid = path_valid;
      new_path_da = path_da;
      new_path_neighbor = path_neighbor;
      new_path_valid = path_valid;
      new_path_da[way][set] = da;
      new_path_neighbor[way][set] = neighbor;
      new_path_valid[way][set] = valid;
    endfunction

    function void end_path_change();
      path_in_flux = 1'b0;
    endfunction

    // forwarding decision: returns the queue, sets neighbor and reason
    function int decide(input logic [47:0] da, input int tid, input int ttl, input int table_choice,
                        output int neighbor, output int reason);
      logic [7:0] set;
      int hit_way;
      int n;
      set = da[7:0] ^ da[15:8] ^ da[23:16] ^ da[31:24] ^ da[39:32] ^ da[47:40];
      neighbor = 0;
      reason = 0;
      if (ttl <= 1) begin
        reason = REASON_TTL;
        return 4 * HOST_PORT + access_category(3'(tid));
      end
      hit_way = -1;
      for (int w = 1; w >= 0; w--) begin
        if (table_choice == 1) begin
          if (old_path_valid[w][set] && old_path_da[w][set] == da) begin
            hit_way = w;
            n = old_path_neighbor[w][set];
          end
        end else if (table_choice == 2) begin
          if (new_path_valid[w][set] && new_path_da[w][set] == da) begin
            hit_way = w;
            n = new_path_neighbor[w][set];
          end
        end else begin
          if (path_valid[w][set] && path_da[w][set] == da) begin
            hit_way = w;
            n = path_neighbor[w][set];
          end
        end
      end
      if (hit_way < 0 || !neighbor_valid[n]) begin
        reason = REASON_MISS;
        return 4 * HOST_PORT + access_category(3'(tid));
      end
      if (neighbor_port[n] == HOST_PORT) begin
        reason = REASON_LOCAL;
        return 4 * HOST_PORT + access_category(3'(tid));
      end
      neighbor = n;
      return 4 * neighbor_port[n] + access_category(3'(tid));
    endfunction

    function expected_item new_item(input int port, input int kind, input int tid, input int station);
      expected_item item;
      item = new();
      item.id = next_id;
      next_id++;
      item.mpdu = mpdu_count;
      item.ingress_port = port;
      item.kind = kind;
      item.tid = tid;
      item.station = station;
      item.may_refuse = allow_refusal;
      item.received = 1'b0;
      item.overtaken = 1'b0;
      item.truncated = 1'b0;
      item.destinations = 1;
      item.passed[0] = 1'b0;
      item.passed[1] = 1'b0;
      item.ingress_end = 0;
      item.last_accept = -1;
      item.departure = -1;
      return item;
    endfunction

    function void route(expected_item item, input int ttl);
      int neighbor;
      int reason;
      int queue;
      queue = decide(item.da, item.tid, ttl, path_in_flux ? 1 : 0, neighbor, reason);
      item.queue[0] = queue;
      item.neighbor[0] = neighbor;
      item.reason[0] = reason;
      item.queue[1] = -1;
      if (path_in_flux) begin
        queue = decide(item.da, item.tid, ttl, 2, neighbor, reason);
        if (queue != item.queue[0] || neighbor != item.neighbor[0] || reason != item.reason[0]) begin
          item.destinations = 2;
          item.queue[1] = queue;
          item.neighbor[1] = neighbor;
          item.reason[1] = reason;
        end
      end
    endfunction

    // split one ingress MPDU into the items that the block must produce
    function void predict(input int port, ref byte_queue_t frame, input int station_index,
                          ref expected_item items[$]);
      int length;
      bit fast;
      int body;
      int fast_bytes;
      logic [15:0] sequence_control;
      logic [15:0] qos;
      bit retry;
      bit amsdu;
      bit duplicate;
      int tid;
      int sequence_number;
      int station;
      expected_item item;
      int offset;
      int subframe_length;
      int stop;
      int ttl;

      length = frame.size();
      mpdu_count++;
      station = (port == HOST_PORT) ? 0 : station_index;

      // the decision is taken at byte 31, so the frame must be longer than 32 bytes
      fast = (length > 32);
      if (fast) begin
        sequence_control = {frame[23], frame[22]};
        qos = {frame[31], frame[30]};
        retry = frame[1][3];
        amsdu = qos[7];
        tid = qos[3:0];
        sequence_number = sequence_control[15:4];
        body = frame[1][7] ? 36 : 32;
        fast_bytes = amsdu ? body + 16 : body + 2;
        fast = frame[0][3:2] == 2'd2 && frame[0][7:4] == 4'd8 && frame[1][0] && frame[1][1] && !frame[1][2]
            && sequence_control[3:0] == 4'd0 && qos[8] && tid < 8 && fast_bytes <= HEADER_WINDOW_BYTES;
        if (port != HOST_PORT && station_index >= 64) fast = 1'b0;
      end

      // whole MPDU for the host
      if (!fast) begin
        item = new_item(port, KIND_MPDU, 0, station);
        for (int k = 0; k < length && k < MAX_ITEM_BYTES; k++) item.stored.push_back(frame[k]);
        item.truncated = length > MAX_ITEM_BYTES;
        item.cells = MAX_ITEM_CELLS;
        item.ingress_end = length;
        item.da = '0;
        item.sa = '0;
        item.queue[0] = 4 * HOST_PORT + 1;
        item.queue[1] = -1;
        item.neighbor[0] = 0;
        item.reason[0] = REASON_MPDU;
        if (item.truncated) truncated[port]++;
        items.push_back(item);
        return;
      end

      // duplicate check; the items of a duplicate are still parsed, because its truncated items are counted
      duplicate = 1'b0;
      if (port != HOST_PORT) begin
        if (retry && received[station][tid][15] && received[station][tid][11:0] == sequence_number) begin
          duplicates[port]++;
          duplicate = 1'b1;
        end else begin
          received[station][tid] = {1'b1, 3'b000, 12'(sequence_number)};
        end
      end

      // one MSDU; a body too short to hold the TTL sends it to the host as expired
      if (!amsdu) begin
        item = new_item(port, KIND_MSDU, tid, station);
        item.da = address_at(frame, 16);
        item.sa = address_at(frame, 24);
        for (int k = 0; k < 6; k++) item.stored.push_back(item.da[8*k +: 8]);
        for (int k = 0; k < 6; k++) item.stored.push_back(item.sa[8*k +: 8]);
        for (int k = 0; k < 4; k++) item.stored.push_back(8'h00);
        for (int k = body; k < length && item.stored.size() < MAX_ITEM_BYTES; k++) item.stored.push_back(frame[k]);
        item.truncated = (length - body + 16) > MAX_ITEM_BYTES;
        item.cells = MAX_ITEM_CELLS;
        item.ingress_end = length;
        route(item, length > body + 1 ? frame[body + 1] : 0);
        if (item.truncated) truncated[port]++;
        if (!duplicate) items.push_back(item);
        return;
      end

      // subframes; one cut short before its TTL byte goes to the host as expired
      offset = body;
      while (length - offset >= 14) begin
        subframe_length = {frame[offset + 12], frame[offset + 13]};
        if (subframe_length < 2 || subframe_length > MAX_MSDU_BYTES) begin
          malformed[port]++;
          offset = round_up4(offset + 14 + subframe_length);
          continue;
        end
        item = new_item(port, KIND_SUBFRAME, tid, station);
        stop = offset + 14 + subframe_length;
        if (stop > length) begin
          item.truncated = 1'b1;
          stop = length;
          truncated[port]++;
        end
        for (int k = offset; k < stop; k++) item.stored.push_back(frame[k]);
        item.ingress_end = stop;
        item.da = address_at(frame, offset);
        item.sa = address_at(frame, offset + 6);
        item.cells = (14 + subframe_length + CELL_BYTES - 1) / CELL_BYTES;
        ttl = (offset + 15 < length) ? frame[offset + 15] : 0;
        route(item, ttl);
        if (!duplicate) items.push_back(item);
        offset = round_up4(offset + 14 + subframe_length);
      end
    endfunction

    // admission of a burst in arrival order while no egress sends, for the runs that count refusals exactly;
    // an admitted item gives back its unused cells at once (its storing ends before the next item of its port),
    // and all its cells after the decision on item return_after[i], or never when that is -1
    function string admit_burst(ref expected_item burst[$], ref int return_after[$]);
      int reserve_used[QUEUES];
      int shared_used[QUEUES];
      int shared_total;
      int outstanding;
      bit on_reserve[$];
      int held[$];
      string outcome;
      int queue;
      int need;
      bit admitted;
      bit reserve;
      int returning[$];

      foreach (return_after[j]) begin
        if (return_after[j] >= 0) returning.push_back(j);
      end
      for (int q = 0; q < QUEUES; q++) begin
        reserve_used[q] = 0;
        shared_used[q] = 0;
      end
      shared_total = 0;
      outstanding = 0;
      outcome = "";
      foreach (burst[i]) begin
        queue = burst[i].queue[0];
        need = burst[i].cells;
        admitted = 1'b0;
        reserve = 1'b0;
        if (outstanding + need <= ADMISSION_CEILING) begin
          if (!(queue / 4 == BACKHAUL_PORT && burst[i].ingress_port != BACKHAUL_PORT)
              && reserve_used[queue] + need <= queue_reserve[queue]) begin
            admitted = 1'b1;
            reserve = 1'b1;
          end else if (shared_used[queue] + need <= queue_limit[queue] && shared_total + need <= shared_pool) begin
            admitted = 1'b1;
          end
        end
        on_reserve.push_back(reserve);
        held.push_back(0);
        outcome = {outcome, admitted ? "1" : "0"};
        if (admitted) begin
          held[i] = (burst[i].stored.size() + CELL_BYTES - 1) / CELL_BYTES;
          if (held[i] > need) held[i] = need;
          if (reserve) begin
            reserve_used[queue] += held[i];
          end else begin
            shared_used[queue] += held[i];
            shared_total += held[i];
          end
          outstanding += held[i];
        end
        foreach (returning[r]) begin
          int j;
          j = returning[r];
          if (j > i || return_after[j] != i || held[j] == 0) continue;
          if (on_reserve[j]) begin
            reserve_used[burst[j].queue[0]] -= held[j];
          end else begin
            shared_used[burst[j].queue[0]] -= held[j];
            shared_total -= held[j];
          end
          outstanding -= held[j];
          held[j] = 0;
        end
      end
      return outcome;
    endfunction

    // bytes that an egress must send for an item
    function void egress_bytes(expected_item item, input int destination, ref byte_queue_t bytes);
      bytes.delete();
      if (item.queue[destination] / 4 == HOST_PORT) begin
        bytes = item.stored;
        return;
      end
      if (item.kind == KIND_SUBFRAME) begin
        bytes = item.stored;
        if (bytes.size() > 15) bytes[15] = bytes[15] - 8'd1;
        return;
      end
      for (int k = 16; k < item.stored.size(); k++) bytes.push_back(item.stored[k]);
      if (bytes.size() > 1) bytes[1] = bytes[1] - 8'd1;
    endfunction

  endclass

  // egress checker
  class mfe_checker;

    mfe_reference model;
    expected_item items[$];
    int lists[QUEUES][PORTS][$];
    int heads[QUEUES][PORTS];
    bit allow_overtake;
    int errors;
    int frames[PORTS];
    int aborts[PORTS];
    int items_received[PORTS];
    int overtakes;
    int last_access_category[PORTS];
    int verbose;

    // items of the last frame and their byte ranges
    expected_item frame_items[$];
    int frame_item_starts[$];
    int frame_item_ends[$];

    function new(mfe_reference reference);
      model = reference;
      errors = 0;
      verbose = 0;
      allow_overtake = 1'b0;
      clear();
    endfunction

    function void clear();
      items.delete();
      for (int q = 0; q < QUEUES; q++) begin
        for (int p = 0; p < PORTS; p++) begin
          lists[q][p].delete();
          heads[q][p] = 0;
        end
      end
      for (int p = 0; p < PORTS; p++) begin
        frames[p] = 0;
        aborts[p] = 0;
        items_received[p] = 0;
        last_access_category[p] = -1;
      end
      overtakes = 0;
    endfunction

    function void fail(input string text);
      errors++;
      $display("CHECK ERROR at %0t: %s", $time, text);
    endfunction

    // record the items of one ingress MPDU, in the order the block must keep
    function void expect_mpdu(input int port, ref byte_queue_t frame, input int station_index);
      expected_item predicted[$];
      model.predict(port, frame, station_index, predicted);
      if (verbose > 1) begin
        $display("mpdu on port %0d: %0d bytes, station %0d, control %02x %02x, sequence control %02x%02x, QoS %02x%02x, %0d items",
                 port, frame.size(), station_index, frame[0], frame[1], frame[23], frame[22], frame[31], frame[30],
                 predicted.size());
      end
      foreach (predicted[i]) begin
        items.push_back(predicted[i]);
        for (int d = 0; d < predicted[i].destinations; d++) begin
          lists[predicted[i].queue[d]][port].push_back(items.size() - 1);
        end
        if (verbose > 1) begin
          $display("expect item %0d port %0d kind %0d queue %0d neighbor %0d reason %0d bytes %0d%s", predicted[i].id,
                   port, predicted[i].kind, predicted[i].queue[0], predicted[i].neighbor[0], predicted[i].reason[0],
                   predicted[i].stored.size(), predicted[i].truncated ? " truncated" : "");
        end
      end
    endfunction

    function int destination_of(expected_item item, input int queue);
      for (int d = 0; d < item.destinations; d++) begin
        if (item.queue[d] == queue && !item.passed[d]) return d;
      end
      return -1;
    endfunction

    function bit skippable(expected_item item, input int queue);
      if (item.may_refuse || item.truncated) return 1'b1;
      for (int d = 0; d < item.destinations; d++) begin
        if (item.queue[d] != queue && !item.passed[d]) return 1'b1;
      end
      return 1'b0;
    endfunction

    function bit attributes_match(expected_item item, input int d, input int kind, input int neighbor,
                                  input int tid, input int reason, input int station, input int port);
      if (item.kind != kind) return 1'b0;
      if (item.queue[d] / 4 == HOST_PORT) begin
        if (item.reason[d] != reason || item.station != station || item.ingress_port != port) return 1'b0;
        if (item.reason[d] != REASON_MPDU && item.tid != tid) return 1'b0;
      end else begin
        if (item.neighbor[d] != neighbor || item.tid != tid) return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit bytes_match(expected_item item, input int d, ref byte_queue_t got, input bit partial);
      byte_queue_t want;
      model.egress_bytes(item, d, want);
      if (partial != item.truncated) return 1'b0;
      if (want.size() != got.size()) return 1'b0;
      foreach (want[k]) begin
        if (want[k] != got[k]) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string difference(expected_item item, input int d, ref byte_queue_t got);
      byte_queue_t want;
      model.egress_bytes(item, d, want);
      if (want.size() != got.size()) begin
        return $sformatf("item %0d: %0d bytes expected, %0d received", item.id, want.size(), got.size());
      end
      foreach (want[k]) begin
        if (want[k] != got[k]) begin
          return $sformatf("item %0d: byte %0d is %02x, expected %02x", item.id, k, got[k], want[k]);
        end
      end
      return $sformatf("item %0d: same bytes", item.id);
    endfunction

    // find the item in the queue's lists and enforce order within each list
    function expected_item take(input int egress, input int queue, input int kind, input int neighbor,
                                input int tid, input int reason, input int station, input int port,
                                ref byte_queue_t got, input bit partial, input bit first_in_frame);
      int found_list;
      int found_position;
      int found_destination;
      int pending;
      int destination;
      expected_item item;
      expected_item candidate;
      string note;

      found_list = -1;
      note = "";
      for (int p = 0; p < PORTS && found_list < 0; p++) begin
        if (egress == HOST_PORT && p != port) continue;
        pending = 0;
        for (int i = heads[queue][p]; i < lists[queue][p].size(); i++) begin
          candidate = items[lists[queue][p][i]];
          if (candidate.received) continue;
          destination = destination_of(candidate, queue);
          if (destination < 0) continue;
          if (attributes_match(candidate, destination, kind, neighbor, tid, reason, station, port)
              && bytes_match(candidate, destination, got, partial)) begin
            found_list = p;
            found_position = i;
            break;
          end
          if (pending == 0 && note == "") begin
            note = $sformatf("head of list port %0d: %s", p, difference(candidate, destination, got));
          end
          pending++;
        end
      end

      if (found_list < 0) begin
        fail($sformatf("egress %0d queue %0d: no expected item matches (%0d bytes, kind %0d, neighbor %0d, tid %0d, reason %0d, station %0d, port %0d%s); %s",
                       egress, queue, got.size(), kind, neighbor, tid, reason, station, port,
                       partial ? ", aborted" : "", note == "" ? "no item pending" : note));
        find_elsewhere(got);
        return null;
      end

      // items passed over: refused, truncated, routed elsewhere, or one left behind by a cut-through item
      pending = 0;
      for (int i = heads[queue][found_list]; i < found_position; i++) begin
        candidate = items[lists[queue][found_list][i]];
        if (candidate.received || destination_of(candidate, queue) < 0) continue;
        pending++;
        if (pending == 1 && (allow_overtake && first_in_frame || candidate.overtaken)) begin
          candidate.overtaken = 1'b1;
          continue;
        end
        if (!skippable(candidate, queue)) begin
          fail($sformatf("egress %0d queue %0d: item %0d from port %0d sent before item %0d, which is missing or late",
                         egress, queue, items[lists[queue][found_list][found_position]].id, found_list, candidate.id));
        end
        candidate.passed[destination_of(candidate, queue)] = 1'b1;
      end

      item = items[lists[queue][found_list][found_position]];
      if (item.overtaken) overtakes++;
      item.received = 1'b1;
      item.overtaken = 1'b0;
      while (heads[queue][found_list] < lists[queue][found_list].size()) begin
        candidate = items[lists[queue][found_list][heads[queue][found_list]]];
        if (!candidate.received && destination_of(candidate, queue) >= 0) break;
        heads[queue][found_list]++;
      end
      items_received[egress]++;
      return item;
    endfunction

    function void find_elsewhere(ref byte_queue_t got);
      byte_queue_t want;
      foreach (items[i]) begin
        for (int d = 0; d < items[i].destinations; d++) begin
          model.egress_bytes(items[i], d, want);
          if (same_bytes(want, got)) begin
            $display("  the bytes are those of item %0d (port %0d, queue %0d, neighbor %0d, reason %0d, %s)",
                     items[i].id, items[i].ingress_port, items[i].queue[d], items[i].neighbor[d],
                     items[i].reason[d], items[i].received ? "already received" : "pending");
          end
        end
      end
    endfunction

    // one whole egress frame, as seen at the port
    function void check_frame(input int egress, ref byte_queue_t frame, input logic [15:0] tuser,
                              input bit abort);
      int length;
      int offset;
      int subframe_length;
      int stop;
      int count;
      int queue;
      int tid;
      int neighbor;
      int reason;
      int station;
      int port;
      int sequence_number;
      bit amsdu;
      logic [15:0] qos;
      logic [47:0] receiver;
      byte_queue_t got;
      expected_item item;
      int kind;

      length = frame.size();
      frames[egress]++;
      frame_items.delete();
      frame_item_starts.delete();
      frame_item_ends.delete();
      if (abort) aborts[egress]++;
      if (verbose > 0) begin
        $display("frame egress %0d: %0d bytes, tuser %04x%s", egress, length, tuser, abort ? ", aborted" : "");
      end

      // radio egress
      if (egress != HOST_PORT) begin
        if (tuser[14:8] != 0) fail($sformatf("egress %0d: tuser %04x has bits 14:8 set", egress, tuser));
        neighbor = tuser[7:0];
        if (length < 32) begin
          fail($sformatf("egress %0d: frame of %0d bytes has no MAC header", egress, length));
          return;
        end
        if (frame[0] != 8'h88 || frame[1] != 8'h03) fail($sformatf("egress %0d: frame control %02x%02x", egress, frame[1], frame[0]));
        if (frame[2] != 0 || frame[3] != 0) fail($sformatf("egress %0d: duration not zero", egress));
        if (neighbor >= 64) begin
          fail($sformatf("egress %0d: receiver station index %0d", egress, neighbor));
          return;
        end
        receiver = address_at(frame, 4);
        if (receiver != model.neighbor_address[neighbor]) begin
          fail($sformatf("egress %0d: address 1 %s, neighbor %0d has %s", egress, address_text(receiver),
                         neighbor, address_text(model.neighbor_address[neighbor])));
        end
        if (!model.neighbor_valid[neighbor] || model.neighbor_port[neighbor] != egress) begin
          fail($sformatf("egress %0d: neighbor %0d is not a valid neighbor of this port", egress, neighbor));
        end
        if (address_at(frame, 10) != model.own_address) fail($sformatf("egress %0d: address 2 %s is not the own address", egress, address_text(address_at(frame, 10))));
        if (frame[22][3:0] != 0) fail($sformatf("egress %0d: fragment number %0d", egress, frame[22][3:0]));
        qos = {frame[31], frame[30]};
        tid = qos[3:0];
        amsdu = qos[7];
        if (qos[15:9] != 0 || qos[6:4] != 0 || !qos[8] || tid >= 8) begin
          fail($sformatf("egress %0d: QoS Control %04x", egress, qos));
          return;
        end
        sequence_number = {frame[23], frame[22]} >> 4;
        if (sequence_number != model.send[neighbor][tid]) begin
          fail($sformatf("egress %0d: sequence %0d for neighbor %0d TID %0d, expected %0d", egress, sequence_number,
                         neighbor, tid, model.send[neighbor][tid]));
        end
        model.send[neighbor][tid] = 12'(sequence_number + 1);
        queue = 4 * egress + access_category(3'(tid));
        if (amsdu) begin
          if (receiver != address_at(frame, 16)) fail($sformatf("egress %0d: A-MSDU address 3 is not the receiver", egress));
          if (address_at(frame, 24) != model.own_address) fail($sformatf("egress %0d: A-MSDU address 4 is not the own address", egress));
          kind = KIND_SUBFRAME;
        end else begin
          kind = KIND_MSDU;
        end
        offset = 32;
      end

      // host egress
      else begin
        station = tuser[7:0];
        tid = tuser[10:8];
        port = tuser[12:11];
        reason = tuser[14:13];
        neighbor = 0;
        queue = 4 * HOST_PORT + (reason == REASON_MPDU ? 1 : access_category(3'(tid)));
        offset = 0;
        if (reason == REASON_MPDU) kind = KIND_MPDU;
        else if (length >= 14 && frame[12] == 0 && frame[13] == 0) kind = KIND_MSDU;
        else kind = KIND_SUBFRAME;
      end

      // items of the frame
      count = 0;
      if (kind != KIND_SUBFRAME) begin
        got.delete();
        for (int k = offset; k < length; k++) got.push_back(frame[k]);
        item = take(egress, queue, kind, neighbor, tid, reason, station, port, got, abort, 1'b1);
        if (item != null) begin
          frame_items.push_back(item);
          frame_item_starts.push_back(offset);
          frame_item_ends.push_back(length);
        end
        if (item != null && kind == KIND_MSDU && egress != HOST_PORT) begin
          if (address_at(frame, 16) != item.da) fail($sformatf("egress %0d: address 3 %s is not the mesh DA of item %0d", egress, address_text(address_at(frame, 16)), item.id));
          if (address_at(frame, 24) != item.sa) fail($sformatf("egress %0d: address 4 %s is not the mesh SA of item %0d", egress, address_text(address_at(frame, 24)), item.id));
        end
        count = 1;
      end else begin
        while (offset < length) begin
          if (count > 0) begin
            offset = round_up4(offset);
            if (offset >= length) begin
              fail($sformatf("egress %0d: padding after the last subframe", egress));
              break;
            end
          end
          if (length - offset < 14 && !abort) begin
            fail($sformatf("egress %0d: %0d bytes left after subframe %0d", egress, length - offset, count));
            break;
          end
          subframe_length = (length - offset >= 14) ? {frame[offset + 12], frame[offset + 13]} : 0;
          stop = offset + 14 + subframe_length;
          if (stop > length) begin
            if (!abort) begin
              fail($sformatf("egress %0d: subframe %0d runs past the frame end", egress, count));
              break;
            end
            stop = length;
          end
          got.delete();
          for (int k = offset; k < stop; k++) got.push_back(frame[k]);
          item = take(egress, queue, kind, neighbor, tid, reason, station, port, got, abort && stop == length,
                      count == 0);
          if (item != null) begin
            frame_items.push_back(item);
            frame_item_starts.push_back(offset);
            frame_item_ends.push_back(stop);
          end
          if (item != null && item.truncated && count > 0) begin
            fail($sformatf("egress %0d: truncated item %0d appended behind another subframe", egress, item.id));
          end
          count++;
          offset = stop;
        end
        if (count > 1 && length - (egress == HOST_PORT ? 0 : 32) > model.max_amsdu) begin
          fail($sformatf("egress %0d: A-MSDU of %0d subframes and %0d bytes exceeds MAX_AMSDU %0d", egress, count,
                         length - (egress == HOST_PORT ? 0 : 32), model.max_amsdu));
        end
      end
      if (abort && count != 1) fail($sformatf("egress %0d: aborted frame holds %0d items", egress, count));
      last_access_category[egress] = queue % 4;
    endfunction

    // items that never left; a truncated item that is missing may have been refused or dropped at its end
    function void final_check(input int refused_read[PORTS], input bit refused_known);
      int refused[PORTS];
      int refused_or_dropped[PORTS];
      int missing;
      for (int p = 0; p < PORTS; p++) begin
        refused[p] = 0;
        refused_or_dropped[p] = 0;
      end
      missing = 0;
      foreach (items[i]) begin
        if (items[i].received) continue;
        if (items[i].truncated) begin
          if (items[i].may_refuse) refused_or_dropped[items[i].ingress_port]++;
          continue;
        end
        if (items[i].may_refuse) begin
          refused[items[i].ingress_port]++;
          continue;
        end
        missing++;
        if (missing <= 8) begin
          fail($sformatf("item %0d from port %0d (kind %0d, queue %0d, %0d bytes) never left", items[i].id,
                         items[i].ingress_port, items[i].kind, items[i].queue[0], items[i].stored.size()));
        end
      end
      if (missing > 8) fail($sformatf("%0d items in all never left", missing));
      if (refused_known) begin
        for (int p = 0; p < PORTS; p++) begin
          if (refused_read[p] < refused[p] || refused_read[p] > refused[p] + refused_or_dropped[p]) begin
            fail($sformatf("port %0d: %0d items missing and %0d truncated items missing, but REFUSED reads %0d", p,
                           refused[p], refused_or_dropped[p], refused_read[p]));
          end
        end
      end
    endfunction

    function int pending_count();
      int count;
      count = 0;
      foreach (items[i]) begin
        if (!items[i].received && !items[i].truncated && !items[i].may_refuse) count++;
      end
      return count;
    endfunction

    function int missing_refusable(input int port);
      int count;
      count = 0;
      foreach (items[i]) begin
        if (!items[i].received && !items[i].truncated && items[i].may_refuse && items[i].ingress_port == port) count++;
      end
      return count;
    endfunction

  endclass

endpackage
