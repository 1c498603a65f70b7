Rosella-MFE specification
=========================

Rosella-MFE is the mesh backhaul forwarding engine of a tri-band Wi-Fi 7 access point SoC. It takes 802.11 mesh data frames from the 2.4 GHz and 5 GHz access radios, the 6 GHz backhaul radio and the host processor, splits each A-MSDU into subframes, looks up the next hop of each, buffers it and sends it on, re-aggregated towards its next hop. The block is one hardened level named ``mfe`` in ASAP7, with one 1.0 GHz clock, about 50,000 cells and 23 SRAMs. The behaviour at its ports and registers is given in the Rosella-MFE interface, and this specification gives the implementation.

Clocking, reset and modes
-------------------------

There is one clock, ``clk``, at 1.0 GHz from the fabric PLL. Two timing modes are signed off: ``func`` at 1.0 ns with ``scan_en`` at 0, and ``scan`` (shift) at 10 ns with ``scan_en`` at 1. Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 30 ps of setup and 8 ps of hold uncertainty, 5% OCV on cells and nets and 10% on the SRAMs, which have only a typical view. Port delays count from the mean clock arrival at the registers.

All flip-flops are mux-D scan cells without asynchronous reset, and all resets are therefore synchronous. ``rst_n`` is registered at the north edge (``u_reset``) and fanned out through one more register stage, one register for each unit, so that a unit sees reset 2 cycles after the pin. Scan uses 16 chains of equal length, stitched after placement (1,567 or 1,568 flops each on the final layout). Clock gates are ICG cells behind ``mfe_clock_gate``, with their test enable on ``scan_en``. The SRAMs are not in the chains, and each wrapper holds its macro's enable low while ``scan_en`` is 1, so that shifting writes no table.

After reset the table walk (``u_lookup`` and ``u_seq``) writes zero to all words of the path, neighbor and sequence tables in 256 cycles (the 64 neighbor table words four times over) and then raises ``init_done``. All ingress ``tready`` outputs and the register port stay low until then.

Data path
---------

An MPDU enters at the ingress parser of its port. The parser holds the first ``HEADER_WINDOW_BYTES`` of the MPDU in its header window, checks the fast-path rules, and splits the body into items (subframes, a whole MSDU, or for the host a whole MPDU). A 4-byte realigner turns each item into cell words that start at byte 0 of a cell, two words a cycle at most, into a 16-word ingress FIFO. For each item the parser asks the lookup for the next hop, waits for the MPDU's duplicate verdict, and asks the buffer manager for admission. The FIFO holds the item's words until the answer. Admitted words then go to the port's write stream at the array, which allocates cells and writes the banks through the bank crossbar. Refused words are read out of the FIFO and dropped.

When an item's storing ends, the write stream reports it to the buffer manager, which appends it to its queue. An item that is admitted while its egress is idle and all queues of that egress are empty is handed to the egress at once (cut-through), and its reader follows the write stream word by word. An egress takes items from its queues by strict priority, reads them through its read stream and the read hub, builds the MAC header, decrements each TTL, realigns the subframes to 4-byte padding and sends the frame through a two-word skid and the output register.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Organisation
   * - packet banks
     - ``fakeram_256x64``
     - 16
     - 256 cells of 128 bytes, word j of a cell in bank (b + j) mod 16, address = cell
   * - link memory
     - ``fakeram_256x64``
     - 1
     - one word per cell: bits 63:56 next cell, bits 55:0 descriptor
   * - path table
     - ``fakeram_256x64``
     - 2
     - one way each, 256 sets: bit 63 valid, bits 61:56 neighbor, bits 47:0 DA
   * - neighbor table
     - ``fakeram7_64x28``
     - 2
     - one 56-bit entry per neighbor, bits 27:0 in the low macro and bits 55:28 in the high one
   * - received sequence
     - ``fakeram7_256x32``
     - 1
     - address {neighbor, TID[2:1]} and TID[0] selecting bits 15:0 or 31:16, with entry bit 15 valid and bits 11:0 sequence
   * - send sequence
     - ``fakeram7_256x32``
     - 1
     - same organisation, with entry bits 11:0 next sequence

A neighbor entry has 56 bits: the 48-bit receiver address, 2 bits of egress port, a valid bit and 5 unused bits. Bits 27:0 go to the low macro and bits 55:28 to the high one, with the address in bits 47:0, the port in bits 49:48 and valid in bit 50.

Each macro sits behind a wrapper (``mfe_sram_256x64``, ``mfe_sram_256x32``, ``mfe_sram_64x28``) with ports ``clk``, ``scan_en``, ``enable``, ``write``, ``address``, ``write_data`` and ``read_data``. A read presented in cycle t returns its word in cycle t+1. A write in the same access returns the old word. The testbench uses separate macro models, because the PDK models are empty or OR their writes.

Items and descriptors
---------------------

A stored item starts at byte 0 of a cell and fills consecutive cell bytes. A subframe is stored from its header to its last MSDU byte, without padding. An MSDU without A-MSDU is stored as the mesh DA, the mesh SA, four zero bytes and the MSDU, which places its TTL at cell byte 17. A whole MPDU for the host is stored from byte 0. A subframe's TTL is cell byte 15.

All cells of one item have the same first bank b, which is the bank under the pointer of the write stream when the item opened. Word w of an item is therefore in bank (b + w) mod 16 and in cell w / 16 of the item. An item holds at most 19 cells (2,432 bytes).

The descriptor is 56 bits, in this order from bit 55 down:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - ``first_cell``
     - 8
     - first cell of the item
   * - ``first_bank``
     - 4
     - bank of word 0
   * - ``last_cell``
     - 8
     - last cell of the item
   * - ``length``
     - 12
     - bytes stored
   * - ``kind``
     - 2
     - 0 subframe, 1 MSDU without A-MSDU, 2 whole MPDU
   * - ``pool``
     - 1
     - 1 when admitted on the reserve
   * - ``ingress_port``
     - 2
     - port the item entered on
   * - ``neighbor``
     - 6
     - next hop neighbor index (radio egress)
   * - ``tid``
     - 3
     - TID
   * - ``reason``
     - 2
     - host reason
   * - ``station``
     - 8
     - transmitter's station index (0 for the host port)

The queue (egress port and AC) is not in the descriptor, since it is known wherever a descriptor is used.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instances
     - Function
   * - ``mfe_reset``
     - ``u_reset``
     - reset port register and tree
   * - ``mfe_ingress``
     - ``u_ingress0`` to ``u_ingress3``
     - port register, header window, fast-path checks, realigner, 16-word FIFO, item split, lookup, duplicate and admission requests
   * - ``mfe_write_stream``
     - ``u_write0`` to ``u_write3``
     - write station at the array: cell allocation, bank pointer, bank requests, link writes, writer report, item completion
   * - ``mfe_lookup``
     - ``u_lookup``
     - request arbiter, hash, path table, neighbor table, decision, receiver address for egress headers, table walk and register access to its tables
   * - ``mfe_seq_remap``
     - ``u_seq``
     - duplicate check, next sequence number, register merges, table walk
   * - ``mfe_buffer_manager``
     - ``u_bufmgr``
     - admission, free-cell map, link memory, 16 queues, hand-over
   * - ``mfe_bank_xbar``
     - ``u_xbar``
     - 16 banks, per-bank arbiters, write muxes, read hub
   * - ``mfe_read_stream``
     - ``u_read0`` to ``u_read3``
     - read station at the array: cell walk, bank requests, cut-through tracking, cell freeing
   * - ``mfe_egress``
     - ``u_egress0`` to ``u_egress3``
     - queue scheduler, aggregation, header request, MAC header, TTL, realigner, skid, output register
   * - ``mfe_reg_port``
     - ``u_regs``
     - decode, registers, counters, table access through the lookup and sequence units

The package ``mfe_pkg`` holds the shared sizes, ``HEADER_WINDOW_BYTES`` and the descriptor layout. Vectors of per-port signals are packed, port 0 in the lowest bits.

Unit interfaces
---------------

All signals below are registered at their source unless marked combinational. A valid/ready pair transfers in a cycle in which both are high. Each unit resets on its ``reset`` input and holds all valid outputs low during reset.

Ingress parser to lookup
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``lookup_request_valid``
     - 1
     - parser to lookup
     - one request for each item that is not a whole MPDU
   * - ``lookup_request_ready``
     - 1
     - lookup to parser, combinational
     - the arbiter takes the request this cycle
   * - ``lookup_request_da``
     - 48
     - parser to lookup
     - mesh DA, byte 0 in bits 7:0
   * - ``lookup_response_valid``
     - 1
     - lookup to parser
     - answer, 3 cycles after the request was taken
   * - ``lookup_response_hit``
     - 1
     - lookup to parser
     - a way hit and the neighbor entry is valid
   * - ``lookup_response_port``
     - 2
     - lookup to parser
     - egress port of the neighbor
   * - ``lookup_response_neighbor``
     - 6
     - lookup to parser
     - neighbor index

A parser has at most one lookup outstanding. The arbiter rotates among the four parsers and a shared turn, so a parser waits at most 4 cycles. A parser needs that bound, because at 64-byte subframes a fifth cycle of waiting stalls its port for a cycle. The shared turn goes to the register port when it asks, which then also waits at most 4 cycles. A request is taken in cycle t, and both path ways are read at the edge ending t. The tags are compared in t+1, and the neighbor table is read at the edge ending t+1. The answer is registered at the edge ending t+2 and is valid in t+3.

Receiver addresses for egress headers take the neighbor table outside the rotation. The sequence remap presents one at a time, and the lookup reads the neighbor table for it at the edge ending any cycle u in which the request taken in u-1 does not use that table (a parser's lookup or a register access to the neighbor table). The address is registered at the edge ending u+1 and is valid in u+2. A shared turn that comes while an address waits and the register port does not ask grants nothing, which frees the table in the next cycle. The register port asks at most once in 7 cycles, so an address waits at most 10 cycles: up to 4 parser lookups, a register access, 4 more lookups and the turn.

Ingress parser to sequence remap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``duplicate_request_valid``
     - 1
     - parser to sequence remap
     - one request for each fast-path MPDU from a radio port
   * - ``duplicate_request_ready``
     - 1
     - sequence remap to parser, combinational
     - taken this cycle
   * - ``duplicate_request_neighbor``, ``_tid``, ``_sequence``, ``_retry``
     - 6, 3, 12, 1
     - parser to sequence remap
     - station index, TID, sequence number, Retry bit
   * - ``duplicate_response_valid``
     - 1
     - sequence remap to parser
     - verdict
   * - ``duplicate_response_duplicate``
     - 1
     - sequence remap to parser
     - 1 when the MPDU is a duplicate

Each sequence table serves one request every two cycles. A request taken in cycle t reads its word at the edge ending t. The unit forms the new word in t+1 and writes it at the edge ending t+1. The next request can be taken in t+2 and therefore reads the written word. The verdict is valid in t+2. The arbiter of the received table rotates among ports 0, 1, 2 and the register port. The arbiter of the send table rotates among the header requests of egress 0, 1, 2 and the register port.

Ingress parser to buffer manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``admit_request_valid``
     - 1
     - parser to buffer manager
     - one request for each item, once its lookup answer and its MPDU's verdict are in
   * - ``admit_request_ready``
     - 1
     - buffer manager to parser, combinational
     - taken this cycle
   * - ``admit_request_queue``
     - 4
     - parser to buffer manager
     - queue index
   * - ``admit_request_cells``
     - 5
     - parser to buffer manager
     - cells needed (1 to 19)
   * - ``admit_request_descriptor``
     - 56
     - parser to buffer manager
     - descriptor with ``first_cell``, ``first_bank``, ``last_cell``, ``length`` and ``pool`` 0, where ``length`` holds the expected bytes of a subframe and 0 for an item without a Length
   * - ``admit_request_tag``
     - 2
     - parser to buffer manager
     - tag of the item, a count of the admission requests of this port
   * - ``admit_response_valid``
     - 1
     - buffer manager to parser
     - answer, in the cycle after the request was taken
   * - ``admit_response_admitted``, ``_pool``, ``_handover``
     - 1, 1, 1
     - buffer manager to parser
     - admitted, on the reserve, handed to the egress

The buffer manager takes one admission a cycle, by rotating priority among the ports. The items of a duplicate MPDU are dropped by the parser without an admission request. A parser has at most three items admitted whose storing has not ended. The parser passes ``pool``, ``handover``, the queue, the tag, the descriptor fields and the number of cells reserved to the write stream with the item's first word.

Ingress parser to write stream
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each cycle the parser may send up to two words of admitted items, in order. The write stream has a 16-word station buffer and two request slots, and returns one credit for each word written to its bank. The credits also tell the parser when the storing of an item has ended. The parser keeps a credit count (16 after reset) and sends only words it has credits for. The two words sent in one cycle always belong to the same item.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``stream_count``
     - 2
     - parser to write stream
     - words sent this cycle (0 to 2), word 0 first
   * - ``stream_data``
     - 2 x 64
     - parser to write stream
     - cell words
   * - ``stream_first``, ``stream_last``
     - 2 x 1, 2 x 1
     - parser to write stream
     - first and last word of an item
   * - ``stream_bytes``
     - 2 x 4
     - parser to write stream
     - valid bytes of a last word (1 to 8)
   * - ``stream_truncated``
     - 2 x 1
     - parser to write stream
     - set with a last word when the item was truncated
   * - ``stream_item``
     - 2 x 68
     - parser to write stream
     - with a first word: queue (4), cells reserved (5), tag (2), handover (1) and the descriptor (56) as sent for admission, with ``pool`` filled in
   * - ``stream_credit``
     - 2
     - write stream to parser
     - words that left the station buffer this cycle

Write stream to bank crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``write_request_count``
     - 2
     - write stream to crossbar
     - words requested this cycle (0 to 2)
   * - ``write_request_bank``
     - 4
     - write stream to crossbar
     - bank of word 0, with word 1 going to the next bank
   * - ``write_request_cell``
     - 2 x 8
     - write stream to crossbar
     - cell (bank address) of each word
   * - ``write_request_data``
     - 2 x 64
     - write stream to crossbar
     - data
   * - ``write_grant_count``
     - 2
     - crossbar to write stream, combinational
     - words written at the end of this cycle (0 to the count requested), word 0 first
   * - ``write_open_bank``
     - 4
     - crossbar to write stream, from registers
     - bank on which the stream opens its next item (see Bank schedule)

Read stream to bank crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``read_request_count``
     - 2
     - read stream to crossbar
     - words requested this cycle (0 to 2)
   * - ``read_request_bank``
     - 4
     - read stream to crossbar
     - bank of word 0, with word 1 coming from the next bank
   * - ``read_request_low``
     - 1
     - read stream to crossbar
     - at most 5 words granted and not yet out of the egress input buffer
   * - ``read_request_cell``
     - 2 x 8
     - read stream to crossbar
     - cell of each word
   * - ``read_grant_count``
     - 2
     - crossbar to read stream, combinational
     - words read at the end of this cycle
   * - ``read_data_count``
     - 2
     - crossbar to read stream
     - words returned this cycle, equal to the grant count of two cycles before
   * - ``read_data``
     - 2 x 64
     - crossbar to read stream
     - the words from the hub register

Bank arbitration
~~~~~~~~~~~~~~~~

Each bank grants one request a cycle. Requests are ranked by class: first word 0 of each read stream that is low on words (``read_request_low``), then word 0 of the other read streams, then word 1 of each read stream, then word 0 of each write stream, then word 1 of each write stream. Within a class the streams rotate, and in cycle n stream (n + k) mod 4 has rank k. Word 1 of a stream can be granted only if its word 0 is granted, and a word 1 that is refused leaves its bank to the next class. The grant counts are 0, 1 or 2 accordingly.

A stream whose word 1 has been refused 8 times since it last moved two words is boosted: from the next cycle its banks are held for it, and both its words are granted ahead of every class, until a cycle in which it asks for no word 1. The held banks are decoded from registers alone, the bank pointer and the request count, so that no late request reaches the other streams' grants. For a write stream that count is ``write_request_held``, the words held in its request slots. Words that bypass the slots are neither held nor boosted, so a boosted stream takes every bank that it holds. One stream is boosted at a time, and when both kinds wait the turn passes between read and write streams. Without the boost, a stream that runs one bank behind another is refused word 1 for as long as both stream, and cannot work off a backlog. A read stream low on words takes its bank ahead of a boosted stream, whose words at that bank and the next are then refused, because its egress is close to running dry while the boosted stream only catches up.

A write stream whose word 0 has been refused 4 cycles in a row is urgent. From the next cycle its word 0 is granted ahead of every other request at that bank, a boosted stream's and a low read stream's included, and urgent streams at one bank are ranked by the rotation. A refused word stays in the write stream's slots, so the stream keeps asking for it, and the rotation gives it rank 0 within 4 cycles. A write word 0 is therefore refused at most 7 cycles in a row and granted by the 8th cycle in which it asks. The crossbar's model check (Rosella-MFE testbench plan, section Crossbar proof) proves this bound and a single grant for each bank, from the ports of ``u_xbar`` with any read requests and any low flags.

Write stream to buffer manager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``allocate_request``
     - 1
     - write stream to buffer manager
     - the write stream wants a spare cell
   * - ``allocate_grant``
     - 1
     - buffer manager to write stream
     - a cell is given this cycle
   * - ``allocate_cell``
     - 8
     - buffer manager to write stream
     - the cell
   * - ``link_write_valid``, ``link_write_ready``
     - 1, 1
     - write stream to buffer manager, ready combinational
     - the next-cell link of a cell that is not its item's last
   * - ``link_write_cell``, ``link_write_next``
     - 8, 8
     - write stream to buffer manager
     - cell and its successor
   * - ``done_valid``, ``done_ready``
     - 1, 1
     - write stream to buffer manager, ready combinational
     - an item's storing has ended
   * - ``done_queue``, ``done_descriptor``, ``done_cells_reserved``, ``done_handover``, ``done_truncated``
     - 4, 56, 5, 1, 1
     - write stream to buffer manager
     - the final descriptor with cells and length, and the item's admission facts
   * - ``free_valid``, ``free_cell``
     - 1, 8
     - write stream to buffer manager
     - a cell of a truncated item that was not handed over is returned

A write stream holds one spare cell, taken from the free map in advance, and opening a cell therefore costs no cycle. It requests a new spare as soon as it uses one. Admission counts at most 252 reserved cells, which leaves one spare for each write stream. The write stream keeps the cells of its current item, and returns them itself when the item is truncated and was not handed over. It sends the link writes of an item before its ``done``, and the buffer manager serves them in that order. ``done`` is sent only after the item's last word is written.

Writer report
~~~~~~~~~~~~~

Each write stream p broadcasts its progress to the read streams (all registered):

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``writer_tag``
     - 2
     - tag of the item being written, or of the last one written
   * - ``writer_words``
     - 9
     - words of that item written so far
   * - ``writer_cell_valid``, ``writer_cell``, ``writer_bank``
     - 1, 8, 4
     - pulse when the first word of this cell of item ``writer_tag`` was written in the cycle before, and with the first cell of an item, ``writer_bank`` is its first bank
   * - ``writer_done_valid``, ``writer_done_length``, ``writer_done_truncated``
     - 1, 12, 1
     - pulse when the last word of item ``writer_tag`` was written in the cycle before

A read stream that follows a handed-over item keeps a list of the cells of the item, built from the pulses. It reads a word only when ``writer_tag`` is its item's tag and ``writer_words`` is above the word's index, or once ``writer_done_valid`` has been seen for its item. The buffer manager hands an item over in the cycle in which it answers the parser, and a read stream is therefore listening before the write stream writes the first word of the item. Tags count all admission requests, including refused ones. An older item with the same tag can thus still be storing when the hand-over arrives, and for this reason the read stream starts following only at a cell pulse of its tag that comes with ``writer_words`` below 16, which only an item's first cell can give.

Buffer manager to egress
~~~~~~~~~~~~~~~~~~~~~~~~

The cell returns of the write streams and read streams are ``write_free_valid``, ``write_free_cell`` and ``read_free_valid``, ``read_free_cell`` at the buffer manager. Link reads are taken in even cycles and answered 3 cycles later. Each queue holds the descriptors of its first two items. The second is read ahead from the link word in the head's last cell, so that a pop makes it the head at once, and the read of the next second starts with the pop. A head that has no second yet (a queue that has just grown to two items, or a second still being read) is ready 4 to 5 cycles after a pop when nothing competes.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``head_valid``
     - 4
     - buffer manager to egress
     - queue AC of this egress holds an item whose descriptor is ready
   * - ``head_descriptor``
     - 4 x 56
     - buffer manager to egress
     - descriptor of each queue's first item
   * - ``head_waiting``
     - 4
     - buffer manager to egress
     - queue AC of this egress holds items, and the descriptor of its first item is still being read
   * - ``pop_valid``, ``pop_ac``
     - 1, 2
     - egress to buffer manager
     - the egress takes the first item of that queue, and the head then stays not valid for a few cycles while the next descriptor is read
   * - ``egress_idle``
     - 1
     - egress to buffer manager
     - the egress is between frames and takes no item this cycle
   * - ``handover_valid``, ``handover_descriptor``, ``handover_tag``, ``handover_ac``
     - 1, 56, 2, 2
     - buffer manager to egress
     - an admitted item for an idle egress with empty queues, whose ``first_cell``, ``first_bank`` and ``last_cell`` are not yet known
   * - ``release_valid``, ``release_queue``, ``release_pool``, ``release_cells``
     - 1, 4, 1, 5
     - egress to buffer manager
     - an item has been sent and its cells leave their pool
   * - ``free_valid``, ``free_cell``
     - 1, 8
     - read stream to buffer manager
     - a cell whose last word has been read is returned
   * - ``link_read_valid``, ``link_read_ready``, ``link_read_cell``
     - 1, 1, 8
     - read stream to buffer manager, ready combinational
     - the successor of a cell of a queued item
   * - ``link_read_response_valid``, ``link_read_next``
     - 1, 8
     - buffer manager to read stream
     - the successor

The buffer manager hands an item over only when the egress is idle, its four queues are empty, it was not handed an item in the cycle before (``egress_idle`` lags the hand-over by a cycle), and no admitted item for it is still being stored. The last condition keeps the items of one MPDU in order. The egress releases an item's cells when the read stream has been granted its last word. A freed cell that is the last cell of a taken item is held out of the free map until the link word in it has been read, which keeps it from being relinked first. Cells returned to a pool count for admissions 3 cycles later, and a change of a threshold register 1 cycle later. The link memory is written in even cycles and read in odd ones. Queue linking uses the link word in the last cell of the previous item. Appending item Y behind tail X writes {Y's first cell, Y's descriptor} to X's last cell, and taking X reads that word to find the next head. Each queue keeps its head descriptor, its tail's last cell and a count in registers.

Read stream to egress
~~~~~~~~~~~~~~~~~~~~~

The egress tells its read stream which item to read next, and the read stream returns the words with their marks through the egress input buffer of 12 words, which is the station of the egress read bus. The egress returns a credit for each word that leaves the buffer.

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``read_item_valid``
     - 1
     - egress to read stream
     - a new item to read, of which the read stream holds at most two (current and next)
   * - ``read_item_handover``, ``read_item_tag``, ``read_item_port``
     - 1, 2, 2
     - egress to read stream
     - a cut-through item, its tag and the ingress port whose writer report it follows
   * - ``read_item_kind``, ``read_item_first_cell``, ``read_item_first_bank``, ``read_item_last_cell``, ``read_item_length``
     - 2, 8, 4, 8, 12
     - egress to read stream
     - descriptor fields of a queued item
   * - ``read_near_end``
     - 2
     - read stream to egress
     - the read stream holds no item of a later frame, and its current item's words not yet granted and the words not yet out of the input buffer are at most 10 (bit 0) or 14 (bit 1), a cycle old
   * - ``read_done_valid``, ``read_done_cells``
     - 1, 5
     - read stream to egress
     - the item's last word was granted and all its cells are freed
   * - ``read_final_valid``, ``read_final_length``, ``read_final_truncated``
     - 1, 12, 1
     - read stream to egress
     - storing of the followed cut-through item has ended
   * - ``egress_credit``
     - 2
     - egress to read stream
     - words that left the egress input buffer (12 credits after reset)
   * - ``egress_word_count``, ``egress_word_data``
     - 2, 2 x 64
     - read stream to egress
     - the read hub's words, passed through
   * - ``egress_word_last``, ``egress_word_bytes``, ``egress_word_abort``
     - 2 x 1, 2 x 4, 2 x 1
     - read stream to egress
     - last word of its item, valid bytes, truncated item
   * - ``egress_word_ttl_high``, ``egress_word_ttl_low``
     - 2 x 1, 2 x 1
     - read stream to egress
     - decrement byte 7 or byte 1 of this word (radio ports only)

The egress keeps a record for the frame it sends and for up to two frames chosen after it. With one record it chooses its next frame in the first cycle in which the read stream holds no item but one of the frame before and ``read_near_end`` shows few words of that frame left, bit 1 while the egress sends a frame body and bit 0 while it sends a MAC header. A radio egress with two records, the second of which has not begun, chooses once bit 1 is set while it sends the body of the first. A radio egress chooses only once the answer to its last header request has come. The flag is a cycle old, so it is not used in the cycle in which the read stream takes an item. The egress takes the highest queue whose head is valid, and while a higher queue holds items whose head is still being read (``head_waiting``) it waits instead. An open frame whose queue shows no head and reads none is closed in that cycle when another queue holds an item. The words still to leave at the choice are at most 14 in the read stream and the input buffer or on the bus, 1 in the realigner, 3 in the skid and the output register and 4 of MAC header of the frame that has not begun, or 10, 1, 3 and 4 of MAC header of the frame being sent. This bounds the choice at 22 cycles with ``tready`` high before the last word of the frame before. A 12-word radio frame (4 words of MAC header and one 64-byte subframe) is thus chosen while the frame two ahead of it is still being sent.

A radio egress raises its header request in the cycle after the choice. The send table takes it within 6 cycles, behind the other two radio egress ports and the register port at 2 cycles each, and the answer comes 2 cycles after the receiver address is read in a free cycle of the neighbor table, within 10 cycles (Ingress parser to lookup). The answer therefore reaches the egress 4 cycles after the choice when nothing competes and at most 20 cycles after it. While the port streams 12-word frames, the choice comes 12 to 17 cycles before the last word of the frame before, and 16 or more when the answer for the frame before came early. A port can therefore still idle before a frame when the other two radio egress ports, the register port and all four parsers ask in the cycles that delay its answer most. The line-rate cases of the testbench, with table reads of the register port one after another, show no such idle cycle.

Egress to lookup and sequence remap
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Direction
     - Meaning
   * - ``header_request_valid``, ``header_request_ready``
     - 1, 1
     - egress to sequence remap, ready combinational
     - one request for each outgoing frame of a radio egress
   * - ``header_request_neighbor``, ``header_request_tid``
     - 6, 3
     - egress to sequence remap
     - next hop and TID
   * - ``header_response_valid``
     - 1
     - sequence remap to egress
     - answer
   * - ``header_response_address``, ``header_response_sequence``
     - 48, 12
     - sequence remap to egress
     - receiver address and sequence number

The sequence remap takes the sequence number from the send table and the receiver address from the lookup, which reads the neighbor table for it in a free cycle. The answer is valid 3 cycles after the request was taken when the neighbor table is free.

Register port and configuration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_regs`` drives ``own_address`` (48), ``max_amsdu`` (12), ``queue_reserve`` (16 x 8), ``queue_limit`` (16 x 9) and ``shared_pool`` (9) to the units that use them, and counts the pulses ``count_refused``, ``count_duplicate``, ``count_truncated`` and ``count_malformed`` (4 bits each, one for each ingress port). It reads ``free_cells`` (9) from the buffer manager and ``init_done`` from the table walk. Table accesses are requests to ``u_lookup`` (path and neighbor entries, whole-entry writes from the staging registers, reads) and to ``u_seq`` (sequence entries, merged writes, reads), each answered when its slot has run.

Bank schedule
-------------

Four write streams and four read streams move about one word a cycle each against 16 banks. Each stream keeps a bank pointer that advances by one for each word it moves. Each cycle a stream asks for the bank under its pointer, and for the next bank too when it has a second word ready (write) or room for one (read), because a 68-byte subframe takes 9 cell words for 8.5 port words. Two streams that collide are one bank apart afterwards, and the one behind gets no second word until the one ahead moves two or until its boost (see Bank arbitration).

A write stream therefore chooses where each item starts. Between items its pointer follows ``write_open_bank``, and the item's first word goes to that bank, which is recorded as the first bank of the item. The crossbar offers write stream p only the banks b with b mod 4 = p, so that write streams opening items in the same cycle never pick the same bank. Of these it takes the first from the pointer onwards whose two neighbors and itself are clear of the other streams, else the first that is clear itself, else the first. A stream is placed at the bank after the one it asked for in the cycle before. A write stream that trails another thus leaves it at its next item, every 8.5 cycles or more at line rate, and works off its backlog with two words a cycle on clear banks. A read stream cannot choose its banks, so a read stream that runs low on words is ranked ahead instead, and the 12-word input buffer of its egress rides out the cycles it loses to other read streams at the same bank. A read stream that follows a write stream in cut-through asks only for words reported written, which keeps it from passing or blocking the writer.

Bus plan
--------

.. list-table::
   :header-rows: 1

   * - Bus
     - Between
     - Width
     - Stations
   * - ingress write 0 to 3
     - ingress parser at the port edge to write stream at the array
     - 2 x 64 data, control and item facts
     - 1 (the station buffer of the write stream)
   * - bank write
     - write streams to each bank
     - 64 data, 8 address, enables
     - 0 (the mux is at the bank)
   * - bank read
     - each bank to the read hub
     - 16 x 64
     - 0 (the hub register)
   * - egress read 0 to 3
     - read stream at the array to egress at the port edge
     - 2 x 64
     - 1 (the egress input register)
   * - lookup request
     - parsers to lookup
     - 48 and control each
     - 0
   * - table read
     - path and neighbor tables to lookup
     - 110 and 51 read bits (23 more drive nothing)
     - 0

Routed lengths and layers are recorded with the routed design.

Cut-through latency
-------------------

Cycle 0 is the transfer of the first ingress word of an MPDU whose first subframe is relayed to an idle egress with no other traffic.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1
     - word 0 in the port register
   * - 5
     - word 4 (subframe DA) in the port register, lookup request raised
   * - 6
     - lookup request taken, path ways read
   * - 7
     - tags compared, neighbor table read
   * - 9
     - lookup answer at the parser, admission request raised (verdict in since cycle 7)
   * - 10
     - admission taken
   * - 11
     - answer at the parser and hand-over at the egress, header request raised
   * - 12
     - header request taken
   * - 15
     - header answer at the egress
   * - 16
     - first egress word (MAC header word 0) on the port
   * - 20
     - first stored word on the port

The design gives 16 cycles on a radio egress against the bound of 18, and 15 for an MSDU without A-MSDU, whose mesh DA comes earlier. Because the host egress sends no MAC header, its first word is the first stored word. Three things bring that word to the host port by cycle 17: the write stream sends a word that reaches an empty station to its bank in the same cycle, the read stream plans its requests from the live writer report, and a first word that reaches an empty host egress goes straight to the output register. Under contention each competing port can add up to 2 cycles at the duplicate check and 1 at each of the lookup, admission and header arbiters. With all four ports starting MPDUs together, the latency can therefore reach 26 cycles. The bound is required only without contention.

Throughput
----------

All four ports move one word a cycle in each direction at once for subframes of 64 bytes or more and MSDUs without A-MSDU of 64 bytes or more. The lookup takes one request a cycle, twice the one decision every two cycles that the ports need, and reads receiver addresses for the radio egress ports, one each 12 cycles or more from each, in the cycles that leave the neighbor table free. Each sequence table serves one request every two cycles, against one request each 12 cycles or more from each port. A write or read stream may move two words a cycle, which covers the 9 cell words of a 68-byte subframe against its 8.5 port words. The link memory serves one write and one read every two cycles, against at most one of each for each item on each port. An egress that falls behind aggregates more subframes a frame, up to ``MAX_AMSDU``, and its header overhead therefore does not exceed that of the ingress.

A parser holds a beat, and its port keeps ``tready`` low, only while that beat waits. Because ``tready`` is registered from the number of beats held, a run of low ``tready`` ends in the cycle after the held beat is taken, and it is never longer than the wait of that one beat. While a beat waits, nothing enters the FIFO, the lookup entry takes no new item and no duplicate check starts. Each cause of the wait can therefore only clear, and the beat waits for the longest cause, not for their sum. A decision beat waits at most 4 cycles for the duplicate check of the MPDU before it. A beat that needs the single lookup entry waits until the entry's item is admitted or dropped. The entry takes the next item's DA 2 beats after it was loaded at the earliest, and until then waits up to 8 cycles for the lookup (1 to raise the request, up to 4 behind the other parsers and the shared turn, and 3 for the answer), up to 9 for a new MPDU's sequence verdict (up to 6 behind the three other users of a table that serves one request every two cycles, and 3) and up to 5 for the answer to the admission before.

The admission also waits for storing, in parallel with those waits, while three admitted items are storing or two answered items have words left in the FIFO. An item is admitted only when at most one answered item has words left in the FIFO, so with three items storing the oldest has left the FIFO whole, and its last word is among the 16 words that the write stream holds or has been sent. With two answered items in the FIFO, the older one's last word leaves once at most 12 more words are written, because the FIFO also holds the newer item and the entry's item, of at least 2 words each. A beat that finds the FIFO full waits for the same storing, then up to 5 cycles for the admission of the entry's item and for 2 more words to be written. The storing wait therefore ends 1 cycle after the write stream has written at most 16 more words, which hold at most one item's first word, one cell boundary and one item's last word. The first word and the boundary wait for a spare cell. While the free map holds a free cell, it gives one 3 cycles after the previous one was taken, or up to 3 cycles later when only one quarter of the map holds free cells. The boundary also waits up to 8 cycles (four turns of the link slot) for the link write of the cell before, and the last word waits up to 16 cycles (two rounds of four turns) for the completion report of the item before when that report needs a link write first. Each word then waits for its bank, and as word 0 it is granted by the 8th cycle in which it asks, because an urgent write stream takes its bank (Bank arbitration). The 16 words are therefore written within 16 x 8 = 128 cycles of bank waits and grants, 6 cycles for the first word's spare cell, 14 for the boundary's spare cell and link write, and 16 for the last word's report, so the storing wait ends at most 165 cycles after it begins. A beat that finds the FIFO full then waits up to 5 cycles more for the admission and for 2 more words. Each of these may be a boundary that is also an item's last word, which waits at most 6 + 8 + 16 + 8 = 38 cycles. No beat is held longer than 165 + 5 + 2 x 38 = 246 cycles, and ``tready`` is low for at most 246 cycles in a row.

The bound adds every wait at its worst, and traffic stays far below it. A random search outside the bench, 18,600 cases of 12,000 cycles with random mixes of subframe sizes, MSDUs, whole MPDUs, duplicates, truncated items and register writes on all four ports, held ``tready`` low for at most 19 cycles in a row. The longest runs come with A-MSDUs of 16 or more subframes, most of them of 3 to 9 bytes and the rest of 115 bytes. A 115-byte subframe takes 129 bytes, so its last word opens a second cell, and the longest runs come from a last word that waits for the completion report of the item before while that report waits for a link write.

Floorplan
---------

The die is a 3:2 rectangle at 50% utilization, counting cells and macros. The macros take 14,218 um2 (nineteen 256x64 at 16.72 x 42.0 um, two 256x32 at 8.36 x 42.0 and two 64x28 at 14.63 x 6.0). The estimate before synthesis of about 17,600 scan flops at 0.36 um2 and 36,400 other cells at about 0.09 um2 gives about 9,600 um2 of cells, which puts the die at about (14,218 + 9,600) / 0.5 = 47,600 um2, or 267 x 178 um at 3:2. The outline is fixed at RTL freeze from the synthesized area with scan flops in. The frozen synthesis has 16,622 um2 of cells, or 18,265 um2 once its flops are scan cells. With the macros this is 50% of a core of 64,968 um2, which lies inside a 2.16 um margin of a die of 317.628 x 211.680 um (67,236 um2). The floorplan takes that die as given.

The 42 um tall macros form two rows about a horizontal spine. The pins of each bank lie on one edge, and the banks are therefore placed in facing pairs, one of each pair mirrored, around a pin channel that opens onto the spine. The spine holds the write and read streams, the crossbar and the buffer manager. The logic of the access ports is placed at the west edge, that of the backhaul at the east and that of the host at the south, each with its port registers next to its pins. Pins are placed by interface. Ports 0 and 1 are on the west edge and port 2 is on the east edge, on M4 and M6. Port 3 is on the south edge, and ``clk``, ``rst_n``, ``reg_*`` and ``scan_*`` are on the north edge, on M5 and M7. Signals route on M1 to M7. M8 and M9 carry the power grid, with M9 straps as the supply pins of the block and M5 and M6 straps over the macros. Static IR drop is at most 3% on each rail, with the SRAMs at 4 mW for each 256x64, 2.5 mW for each 256x32 and 1 mW for each 64x28 (83 mW in all).

Sizing
------

``HEADER_WINDOW_BYTES`` sets how many bytes of each MPDU a parser holds in registers. It is accepted from 48 to 64 in steps of 8, and set after the first synthesis to bring the block nearest 50,000 cells. At 48 only A-MSDUs with HT Control go to the host, and at 56 and above none do.
