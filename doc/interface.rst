Rosella-MFE interface
=====================

The ``mfe`` block forwards 802.11 mesh data frames between three radio MACs and the host network processor. Each of its four ports has an AXI4-Stream ingress and egress with 64-bit data. A request/acknowledge register port loads the forwarding tables and thresholds. Everything is synchronous to ``clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous, already synchronized to ``clk``
   * - ``sP_axis_tdata``
     - in
     - 64
     - ingress data of port P (0 to 3), byte 0 of the frame in bits 7:0
   * - ``sP_axis_tkeep``
     - in
     - 8
     - byte enables
   * - ``sP_axis_tuser``
     - in
     - 16
     - bits 7:0 station index of the transmitter, other bits ignored
   * - ``sP_axis_tlast``
     - in
     - 1
     - last beat of an MPDU
   * - ``sP_axis_tvalid``
     - in
     - 1
     - beat valid
   * - ``sP_axis_tready``
     - out
     - 1
     - beat accepted
   * - ``mP_axis_tdata``
     - out
     - 64
     - egress data of port P
   * - ``mP_axis_tkeep``
     - out
     - 8
     - byte enables
   * - ``mP_axis_tuser``
     - out
     - 16
     - see `Egress tuser`_
   * - ``mP_axis_tlast``
     - out
     - 1
     - last beat of a frame
   * - ``mP_axis_tvalid``
     - out
     - 1
     - beat valid
   * - ``mP_axis_tready``
     - in
     - 1
     - beat accepted by the MAC or host
   * - ``reg_req``
     - in
     - 1
     - register request
   * - ``reg_we``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - register address (one 32-bit register an address)
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - request completed
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid with ``reg_ack``
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs, each the last flop of its chain. Because that flop can be a data register without reset, the output is defined only while shifting

Port 0 is the 2.4 GHz access radio, port 1 the 5 GHz access radio, port 2 the 6 GHz backhaul radio and port 3 the host. Ports 0, 1 and 2 are the radio ports.

Stream rules
------------

A beat transfers at a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are both high. Once the block raises ``mP_axis_tvalid`` it holds it, and holds ``tdata``, ``tkeep``, ``tuser`` and ``tlast``, until the beat transfers. ``tkeep`` is all ones on every beat but the last of a frame. On the last beat it is a run of ones from bit 0, and the frame length is taken from its highest set bit. The block drives the same rule on its egress. An ingress frame is one MPDU as received by the MAC, without FCS and already decrypted. Frames on one port do not interleave.

The block keeps ``sP_axis_tready`` low for runs of cycles while its parser waits for a lookup, a duplicate check, an admission or the storing of earlier items, for at most 246 cycles in a row. That bound adds every wait at its worst. Random traffic held it low for at most 19 cycles, with A-MSDUs of 3- to 9-byte and 115-byte subframes on all four ports. It does not refuse a whole frame by holding ``tready`` low. A frame that cannot be stored is read at line rate and dropped.

Ingress frame format
--------------------

The fast path takes QoS Data frames with four addresses. All multi-byte fields are little-endian, as in the 802.11 frame, except the subframe Length, which is big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Used for
   * - 0 to 1
     - Frame Control
     - type Data (2), subtype QoS Data (8), To DS and From DS both 1, More Fragments 0, Retry (byte 1 bit 3), Order (byte 1 bit 7) marks HT Control
   * - 2 to 3
     - Duration
     - ignored
   * - 4 to 9
     - Address 1
     - ignored
   * - 10 to 15
     - Address 2
     - ignored (the transmitter is given by the station index)
   * - 16 to 21
     - Address 3
     - mesh DA of a frame without A-MSDU
   * - 22 to 23
     - Sequence Control
     - fragment number (bits 3:0) must be 0, sequence number in bits 15:4
   * - 24 to 29
     - Address 4
     - mesh SA of a frame without A-MSDU
   * - 30 to 31
     - QoS Control
     - TID in bits 3:0, A-MSDU Present in bit 7, Mesh Control Present in bit 8
   * - 32 to 35
     - HT Control
     - present only when Order is 1, skipped

The frame body starts at byte 32, or 36 with HT Control. Note that the body of every fast-path frame therefore starts 4-byte aligned.

With A-MSDU Present, the body is a sequence of subframes. Each has a 14-byte header (DA in bytes 0 to 5, SA in bytes 6 to 11, Length in bytes 12 and 13) followed by Length bytes of MSDU and then 0 to 3 bytes of padding up to a multiple of 4. The last subframe of the frame carries no padding. The MSDU of a mesh subframe starts with the mesh control: Mesh Flags (byte 14 of the subframe), Mesh TTL (byte 15), the 4-byte mesh sequence number and 0, 6 or 12 bytes of address extension. Only Mesh Flags and TTL are read. Everything after the TTL is payload to the block.

Without A-MSDU Present, the body is one MSDU, whose mesh DA and SA are Addresses 3 and 4 and whose mesh control starts at the first byte of the body (TTL at body byte 1).

Fast-path rules
---------------

A frame from a radio port takes the fast path when all of the following hold. Otherwise the whole MPDU goes to the host unchanged (reason 2).

* Frame Control has type Data, subtype QoS Data, To DS 1, From DS 1, More Fragments 0, and the fragment number is 0. The protocol version bits are not checked.
* Mesh Control Present is 1 and the TID is below 8.
* The station index is below 64. An index of 64 or more marks a station that is not a mesh neighbor.
* The fast-path bytes fit the header window (``HEADER_WINDOW_BYTES``, 48 in this design). The fast-path bytes are the MAC header, and with A-MSDU Present the first subframe header and the mesh control up to its TTL (48 bytes, or 52 with HT Control). Without A-MSDU Present they are the MAC header and the first two body bytes (34 or 38).

Frames from the host port follow the same rules, except that the station index is ignored and the duplicate check is skipped. Because the decision is taken when byte 31 has arrived, a frame of 32 bytes or less goes to the host whole. A whole MPDU for the host carries TID 0 in ``tuser``, and the station index of a radio port (0 for the host port).

A fast-path frame is split into items, one for each subframe (or one for the whole MSDU without A-MSDU), and each item is looked up and queued on its own. An item that carries a Mesh TTL of 0 or 1 is not forwarded and goes to the host (reason 1), and so does an item too short to hold its TTL (a subframe with fewer than 16 bytes before ``tlast``, an MSDU whose body is shorter than 2 bytes). A TTL of 0 or 1 takes precedence over all lookup outcomes. A subframe whose Length is below 2 or above 2304 is dropped and counted as malformed, and parsing goes on after its 14 + Length bytes and their padding. Bytes after the last subframe that cannot hold a subframe header are ignored.

A subframe that reaches ``tlast`` before its Length is complete is truncated, and all truncated items are counted, including items of a duplicate MPDU. A truncated item that is still being stored is dropped and counted. If it is already being sent (cut-through), the egress ends the frame at its last stored byte with the abort bit set (`Egress tuser`_). An item without a Length (an MSDU without A-MSDU, or a whole MPDU for the host) is stored up to 2,432 bytes, which for an MSDU includes its 16 stored bytes of addresses. The body of an MSDU can therefore be 2,416 bytes long. A longer one is truncated at that size and handled in the same way. ``TRUNCATED`` counts every item cut short, whether it was refused, belonged to a duplicate MPDU or was stored.

Duplicate detection
-------------------

Each fast-path MPDU from a radio port is checked against the received-sequence entry of its station index and TID. The MPDU is a duplicate when its Retry bit is 1, the entry is valid and the sequence number of the entry equals that of the MPDU. A duplicate is dropped whole and counted, and the entry is left unchanged. Otherwise the entry is set to the MPDU's sequence number and marked valid. No item of an MPDU is sent or queued before its verdict. Frames from the host port neither read nor write the received-sequence table.

The host must write a neighbor's received-sequence entries as not valid before it gives that neighbor index to a new station, because the block cannot tell a stale entry from a current one.

Forwarding decision
-------------------

The mesh DA of each item is hashed to a set of the two-way path table:

.. code-block:: text

   set = DA[0] ^ DA[1] ^ DA[2] ^ DA[3] ^ DA[4] ^ DA[5]

where DA[k] is byte k of the address as it appears in the frame. A path entry hits when it is valid and its tag equals the DA. If both ways hit, way 0 is used. The hit entry names a neighbor, whose neighbor table entry gives the receiver address and the egress port. The item goes to the host (reason 0) when neither way hits or the neighbor entry is not valid, and to the host as local delivery (reason 3) when the neighbor entry's egress port is 3.

An item forwarded to a radio port is queued on that port's queue for the access category of its TID:

.. list-table::
   :header-rows: 1

   * - TID
     - Access category
     - Queue index (AC)
   * - 1, 2
     - background
     - 0
   * - 0, 3
     - best effort
     - 1
   * - 4, 5
     - video
     - 2
   * - 6, 7
     - voice
     - 3

An item for the host uses the host port's queue of its TID's category. A whole MPDU for the host (reason 2) always uses the host's best-effort queue. Queue q = 4 x port + AC.

Admission
---------

The buffer holds 256 cells of 128 bytes. An item needs ceil(bytes / 128) cells, where bytes is 14 + Length for a subframe and 2,432 (19 cells) for an item without a Length. Admission is decided once for each item, before any of it is stored, and reserves all the cells it needs:

1. The item may use its queue's reserve unless the queue belongs to port 2 and the item entered on another port. If it may, and the queue's reserved cells in use plus the item's cells do not exceed ``QUEUE_RESERVE[q]``, it is admitted on the reserve.
2. Otherwise it is admitted on the shared pool if the queue's shared cells in use plus the item's cells do not exceed ``QUEUE_LIMIT[q]`` and all shared cells in use plus the item's cells do not exceed ``SHARED_POOL``.
3. Otherwise it is dropped whole and counted on its ingress port, and the port goes on accepting words.

In all cases the block also refuses an item when all cells reserved by admitted items and not yet returned would exceed 252, so that a misprogrammed set of thresholds cannot overrun the buffer. When an item's storing ends, the cells that it reserved but did not use are returned to its pool. Its other cells are returned once the egress has read the item from the buffer into its pipeline, which holds up to 15 words ahead of the port (a 12-word input buffer, the two-word skid and the output register). Note that relays from port 2 to port 2 therefore always find their queue's reserve, whatever the access ports send to the backhaul, as long as the reserve holds at least the relay's cells (a 1,500-byte subframe takes 12).

Egress frames
-------------

A radio egress sends each queued item inside a new MPDU. Consecutive subframes of one queue with the same next hop and TID are aggregated into one A-MSDU, up to ``MAX_AMSDU`` bytes of subframes including padding. The first subframe of a frame is always sent, whatever its length. A further subframe is appended only when it is completely stored, and an MSDU without A-MSDU is always sent alone. The MAC header of each egress frame is 32 bytes:

.. list-table::
   :header-rows: 1

   * - Bytes
     - Value
   * - 0 to 1
     - Frame Control 0x0388 (QoS Data, To DS and From DS)
   * - 2 to 3
     - 0
   * - 4 to 9
     - receiver address from the neighbor table
   * - 10 to 15
     - ``OWN_ADDRESS``
   * - 16 to 21
     - with A-MSDU the receiver address, without A-MSDU the stored mesh DA
   * - 22 to 23
     - Sequence Control: the next sequence number of (next hop, TID) in bits 15:4, fragment 0
   * - 24 to 29
     - with A-MSDU ``OWN_ADDRESS``, without A-MSDU the stored mesh SA
   * - 30 to 31
     - QoS Control: TID in bits 3:0, A-MSDU Present in bit 7, Mesh Control Present (bit 8) 1, all other bits 0

The subframes follow, each with its Mesh TTL decremented by one and all other bytes unchanged, padded with zero bytes to a multiple of 4 bytes when another subframe follows. Bytes beyond ``tkeep`` on a last beat are 0. Without A-MSDU the MSDU follows the header with its TTL decremented. Each outgoing frame to one (next hop, TID) takes the next sequence number of that pair, which then advances by one modulo 4096.

The host egress sends no MAC header. It aggregates host items of one queue that share reason, ingress port, TID and station index, under the same rules and limit, and sends them as the bytes of an A-MSDU body (subframes with zero bytes of padding between them). An MSDU without A-MSDU goes to the host alone, as its stored form: the mesh DA, the mesh SA, four zero bytes (a Length of 0 marks this form) and the MSDU. A whole MPDU (reason 2) goes alone and unchanged. The host egress changes no byte of what it sends.

Egress tuser
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Radio egress (ports 0 to 2)
     - Host egress (port 3)
   * - 7:0
     - receiver's station index (the next hop's neighbor index)
     - transmitter's station index (0 for items from the host port)
   * - 10:8
     - 0
     - TID
   * - 12:11
     - 0
     - ingress port
   * - 14:13
     - 0
     - reason: 0 lookup miss, 1 TTL expired, 2 whole MPDU, 3 local delivery
   * - 15
     - abort, on the last beat only
     - abort, on the last beat only

Bits 14:0 are constant over a frame. A frame with the abort bit set must be dropped by the receiver.

Order
-----

Items of one queue leave in the order in which their storing ended, except that an item handed to an idle egress (cut-through) leaves as soon as it is admitted. Items of one ingress MPDU for one queue therefore keep their order. There is no order between queues. An egress serves its queues by strict priority (AC 3 first) at the start of each frame and finishes the frame from the queue it started. It chooses the next frame at most 22 cycles with ``tready`` high before the last beat of the frame before it transfers, and every item stored by then takes part. A frame whose queue then holds no further item ends there if another queue holds an item, and otherwise stays open for subframes appended later.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - path or neighbor entry, a register write and lookups
     - a lookup sees either the whole old entry or the whole new one, in the order in which the lookup pipeline takes them
   * - received-sequence word, two requests
     - served one at a time in arbitration order, and the later one sees the write of the earlier one, including the other entry of the word
   * - send-sequence entry, two egress ports for one (next hop, TID)
     - each gets a distinct number, in arbitration order
   * - sequence entry, a register write and traffic
     - the register write changes only its 16-bit entry, in its slot. Traffic before it sees the old value, and traffic after it the new one
   * - packet bank, a read and a write in one cycle
     - the read is served first and the write waits, except that a stream refused its second word 8 times since it last moved two words is served ahead of both until it stops asking for two, unless a read for an egress that is low on words asks for that bank, and a write refused 4 cycles in a row is served ahead of every other request. Readers for egress ports low on words go first, and the order among readers, and among writers, rotates
   * - admission, several ports in one cycle
     - one admission a cycle, each seeing the pools as left by the one before. Ports that ask in the same cycle are taken starting with the first port after the one taken last, in the order 0, 1, 2, 3, 0, and a refused item counts as taken
   * - egress queue, an item arriving as the egress starts a frame
     - the item either starts the frame or waits, and order within the queue is kept either way

Reset
-----

Because the block has one clock domain, a reset always applies to the whole block. ``rst_n`` passes through two registers. The logic therefore takes its reset state at the third clock edge at which ``rst_n`` is sampled low, and leaves reset at the third edge at which it is sampled high again. ``rst_n`` must be held low for at least three edges. Each ``tready``, ``tvalid`` and ``reg_ack`` output is a register and is low from that third edge after ``rst_n`` falls until the table walk ends. A transfer at the first three edges after ``rst_n`` falls completes its handshake, and its data is then discarded with the rest. After reset a walk of 256 cycles writes every path, neighbor and sequence table word to zero (not valid). All ``sP_axis_tready`` outputs and ``reg_ack`` stay low until it ends, and every ``sP_axis_tready`` is high by the 262nd edge after the last edge at which ``rst_n`` is sampled low. ``STATUS.READY`` then reads 1, the buffer is empty, and every register holds its reset value. The packet banks and the link memory are not cleared, since every word is written before it is read. A reset in the middle of traffic discards all stored and partly transferred frames. A frame that was partly sent on an egress is not completed, and the receiver sees it end without ``tlast``. The first beat or register request offered in the first cycle in which ``tready`` or the register port is ready again is accepted normally.

Register port
-------------

A request is presented by raising ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holding them until a cycle in which ``reg_ack`` is high. It completes at that clock edge, and for a read ``reg_rdata`` is valid in that cycle. The block raises ``reg_ack`` for one cycle a request. If ``reg_req`` is still high in the next cycle, that is the next request. The access time counts from the first cycle of ``reg_req`` to the cycle of ``reg_ack``, both included. A request to an undefined address completes with read data 0 and no effect. A register port access takes 2 to 12 cycles, depending on the table slot it needs.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ``ID``
     - R
     - 0x4D464501
     - constant
   * - 0x001
     - ``STATUS``
     - R
     - 
     - bit 0 ``READY`` (table walk done), bits 24:16 free cells, which are the cells held neither by an item nor as the spare of a write stream (252 when the buffer is empty)
   * - 0x002
     - ``OWN_ADDRESS_LOW``
     - RW
     - 0
     - bytes 0 to 3 of the own address (byte 0 in bits 7:0)
   * - 0x003
     - ``OWN_ADDRESS_HIGH``
     - RW
     - 0
     - bytes 4 and 5 in bits 15:0. A frame built while ``OWN_ADDRESS`` changes may carry any mix of its old and new bytes in Addresses 2 and 4
   * - 0x004
     - ``MAX_AMSDU``
     - RW
     - 3839
     - bits 11:0, largest A-MSDU in bytes
   * - 0x005
     - ``SHARED_POOL``
     - RW
     - 172
     - bits 8:0, cells of the shared pool
   * - 0x010 + q
     - ``QUEUE_RESERVE[q]``
     - RW
     - 8 for q = 8 to 11, else 4
     - bits 7:0, reserved cells of queue q
   * - 0x020 + q
     - ``QUEUE_LIMIT[q]``
     - RW
     - 96
     - bits 8:0, most shared cells that queue q may hold
   * - 0x030 + p
     - ``REFUSED[p]``
     - RW
     - 0
     - bits 15:0, items of ingress port p refused by admission, cleared by a write. All counters wrap
   * - 0x034 + p
     - ``DUPLICATES[p]``
     - RW
     - 0
     - bits 15:0, MPDUs of port p dropped as duplicates, cleared by a write
   * - 0x038 + p
     - ``TRUNCATED[p]``
     - RW
     - 0
     - bits 15:0, items of port p truncated by an early ``tlast`` or the size limit, cleared by a write
   * - 0x03C + p
     - ``MALFORMED[p]``
     - RW
     - 0
     - bits 15:0, subframes of port p dropped for their Length, including those of a duplicate MPDU, cleared by a write
   * - 0x200 + 2n
     - ``NEIGHBOR_LOW[n]``
     - RW
     - 0
     - receiver address bytes 0 to 3 of neighbor n (0 to 63), staged
   * - 0x201 + 2n
     - ``NEIGHBOR_HIGH[n]``
     - RW
     - 0
     - bit 31 valid, bits 17:16 egress port, bits 15:0 receiver address bytes 4 and 5, and a write stores the entry whole
   * - 0x400 + 512w + 2s
     - ``PATH_LOW[w][s]``
     - RW
     - 0
     - DA bytes 0 to 3 of way w (0, 1), set s (0 to 255), staged
   * - 0x401 + 512w + 2s
     - ``PATH_HIGH[w][s]``
     - RW
     - 0
     - bit 31 valid, bits 21:16 neighbor, bits 15:0 DA bytes 4 and 5, and a write stores the entry whole
   * - 0x800 + 8n + t
     - ``RECEIVED[n][t]``
     - RW
     - 0
     - neighbor n, TID t: bit 15 valid, bits 11:0 last sequence number received, bits 14:12 are not stored and read as 0
   * - 0xA00 + 8n + t
     - ``SEND[n][t]``
     - RW
     - 0
     - neighbor n, TID t: bits 11:0 next sequence number to send, bits 15:12 are not stored and read as 0

Addresses are stored with byte 0 in bits 7:0 of the ``LOW`` register, as for ``OWN_ADDRESS``. A write to a ``LOW`` register only stages its value. A write to the matching ``HIGH`` register then stores the staged value and its own value as one entry, so that a lookup cannot see half an entry. The neighbor and path tables have one staging register each. Both staging registers are 0 after reset. A read of either half reads the table. Each sequence entry has a separate address. A write to one is merged into its table word, which leaves the other entry of that word unchanged. Bits that the table does not hold read as 0.
