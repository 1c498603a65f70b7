Design review
=============

Before design work, concrete cases were worked through the design plan, with only the requirements and the plan at hand. Findings R1 to R13 came from these cases, and S1 to S5 from a second reading of the plan and the requirements. All fixes below are in the Specification. The test column names the testbench run (``+test=NAME``) or the flow run that shows the case. The runs and what they check are listed in the Rosella-MFE testbench plan, section Runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A window that counted the whole mesh control (52 bytes or more) sent every frame to the host at 48, and at 56 every subframe with an address extension.
     - serious
     - The window counts only the fast-path bytes up to the mesh TTL (48, or 52 with HT Control). Mesh sequence and address extension are payload.
     - ``parser``: every header form at the chosen window, and one over the window that reaches the host
   * - R2
     - A 1,500-byte subframe cut through to an idle queue had no next-cell pointer at the end of its first cell, and the reader hung or followed a stale pointer.
     - serious
     - Every cell's next pointer is written when the next cell opens, and a cut-through reader takes the cells from its writer's report.
     - ``cut_through``: 1,500-byte cut-through subframes with random egress ``tready``
   * - R3
     - A cut-through reader that lost fewer bank collisions than its writer caught up and then read stale words or held the writer off.
     - serious
     - A cut-through reader asks only for words that its writer has reported written.
     - ``cut_through``: long cut-through subframes while two other egress ports drain queues of 64-byte subframes, every word checked
   * - R4
     - Because a 68-byte subframe takes 9 cell words for 8.5 port words, a stream limited to one word a cycle ran at about 95% of line rate.
     - serious
     - A stream may move two words a cycle, to adjacent banks.
     - ``workload``: 64- and 68-byte subframes, ``line_rate_pct`` must reach 100
   * - R5
     - A metadata word ahead of each host-bound subframe made the host port send more words than it received.
     - serious
     - Host metadata travels in ``tuser`` bits 14 to 8, and host items of one key are sent as one A-MSDU body.
     - ``workload``: one ingress port routed to the host at line rate
   * - R6
     - A cut-through subframe whose ``tlast`` came before its Length left the reader waiting for words that were not written, and the egress hung and its cells leaked.
     - serious
     - The writer marks the early end, and the egress ends the frame there with the abort bit. A truncated item that was not handed over is not queued, and its cells are returned.
     - ``truncation``: truncated subframes cut through and queued, free cells back to their value after reset
   * - R7
     - Table valid bits in uncleared SRAM stayed valid after reset, and scan shift wrote random table words.
     - serious
     - A 256-cycle walk clears the tables after reset with all ports not ready, and the SRAM enables are held off while ``scan_en`` is 1.
     - ``reset``, ``reset_traffic``, the four-state reset simulation and the scan shift simulation
   * - R8
     - A 32-bit register write to a sequence word replaced both TID entries, and half a path entry was visible to lookups.
     - serious
     - Each 16-bit sequence entry has its own address and is merged in a read-modify-write slot. Path and neighbor entries are staged and written whole.
     - ``sequence``: writes to one sequence entry while traffic advances the other, path writes under lookup traffic
   * - R9
     - The mesh TTL was decremented without a check, which sent 1 out as 0 and 0 as 255.
     - moderate
     - An item arriving with TTL 0 or 1 goes to the host and is not forwarded.
     - ``parser``: TTL 0, 1 and 2
   * - R10
     - The outline counted 17 of the nineteen 256x64 macros and too little cell area, and the die therefore ran at 56%.
     - serious
     - Macro area 14,218 um2 and the synthesized cell area with scan flops set the outline.
     - first synthesis area and the floorplan check
   * - R11
     - With the first bank read at cycle 10 and stored data due at 15, no cycle absorbed a bank collision, and the hand-over path came to about 990 ps.
     - serious
     - The hand-over is registered, the header request and answer come between it and the first word, and the stored data is due 4 words after the header starts.
     - ``latency`` (``cut_through_cycles``) and placed timing at SS
   * - R12
     - With three ports starting MPDUs together, a retried duplicate could be handed over and numbered before its verdict.
     - moderate
     - No item is admitted before its MPDU's verdict.
     - ``sequence``: three ports start MPDUs in one cycle, with a retried duplicate on the port served last
   * - R13
     - An egress ``tready`` drop had to stop the whole egress pipe and an in-flight bank read in one cycle.
     - moderate
     - Egress registers ``tready`` and stalls from that copy, with a two-word skid before the output register.
     - random egress ``tready`` in every run but ``workload`` and ``latency``, and placed timing at SS
   * - S1
     - Reserved cells were per queue, and the reserve of a backhaul queue was shared by access traffic. Two access radios sending to port 2 therefore kept a 1,500-byte relay out for good.
     - serious
     - A queue of port 2 lets only items that entered on port 2 use its reserve. Access traffic takes shared cells only.
     - ``admission``: ports 0 and 1 congest the port 2 best-effort queue while a 1,500-byte relay arrives on port 2
   * - S2
     - A frame without the A-MSDU bit has no Length, yet egress sent everything as an A-MSDU and had to send a Length before the frame's end was known.
     - serious
     - Such an MSDU is stored with its mesh DA and SA ahead of its body, admitted at the largest item size, and sent alone with the A-MSDU bit clear.
     - ``parser`` and ``latency``: an MSDU without A-MSDU relayed cut-through
   * - S3
     - One truncated subframe appended and cut through aborted a whole A-MSDU whose earlier subframes were good and already freed.
     - serious
     - Only the first subframe of an outgoing frame can be cut through. A further one is appended only when completely stored.
     - ``truncation``: a truncated subframe arriving while an A-MSDU to the same next hop is being sent
   * - S4
     - Admission was not defined at its limit, and a cell-by-cell reading let a full access queue stall port 2 and the relays behind it.
     - serious
     - Admission is decided once for each item for all its cells, and a refused item is dropped whole while its port keeps accepting words.
     - ``admission``: a full access queue with its radio not ready, and a relay behind it on port 2
   * - S5
     - Host frames used the received-sequence table with the station index of the host and overwrote the entry of a neighbor, and the retry of that neighbor was then forwarded twice.
     - moderate
     - The host port skips the duplicate check and neither reads nor writes the received-sequence table.
     - ``parser``: neighbor 0, TID 0 at sequence 57, a host frame with sequence 900, then a retry of 57 that must be dropped

Review of the port mends
------------------------

The mends of the ports changed the architecture in three places: the bank arbitration's boost, three admitted items storing for each parser, and the moment at which an egress chooses its next frame. They were reviewed in the same way, against the requirements, the Specification and the Interface, with concrete cases worked cycle by cycle and random cases simulated on a copy of the RTL. Cases that found nothing: a bank written without a grant, a double grant, starvation or deadlock under the boost, a boosted cut-through reader passing its writer, an overflow of the write stream's three item entries, the order of one MPDU's items, a frame that never closes, an aggregation rule broken by the early choice, and the bound of 18 cycles on that choice.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P1
     - A bound of 15 cycles on a held ingress ``tready``, derived from single waits, was broken: with 2-byte and 115- to 250-byte subframes on all four ports into backlogged queues, 5 of 1,000 random cases held ``tready`` low for 16 to 18 cycles. The admission also waits while two admitted items have words left in the FIFO, and a completion report that needs a link write first waits two turns of the link slot.
     - moderate
     - A write stream whose word 0 is refused 4 cycles in a row is urgent and takes its bank ahead of every other request, so a write word waits at most 7 cycles for its bank. The Specification, section Throughput, adds every wait to a bound of 246 cycles, which the Interface states.
     - The crossbar proof (Rosella-MFE testbench plan, section Crossbar proof), and a random search outside the bench, 18,600 cases of 12,000 cycles, with runs of up to 19 cycles. The bench's traffic holds ``tready`` low for at most 6 cycles
   * - P2
     - A boosted write stream that asks for one word in its last boosted cycle holds its next bank unused, then takes that bank as word 0 in the next cycle, so a writer waiting there loses two cycles to it.
     - minor
     - A boosted write stream holds only the banks of the words in its request slots, a registered count, and words that bypass the slots are not boosted. A boosted stream therefore takes every bank it holds.
     - The crossbar proof, whose single grant for each bank covers the held banks, and ``workload`` at 99.78%
   * - P3
     - An item joins its queue only when its completion report is taken, up to 51 cycles after its last ingress beat with the egress held, so a testbench cannot tell from the ports when an item takes part in the choice of the next frame.
     - moderate
     - The Interface ties the choice to the end of storing, as it ties the order of items. The bench judges an egress's idle cycles only while it holds a backlog of older items.
     - ``workload``: every egress holds stored items of at least two TIDs through the window

Review of the header path
-------------------------

The mend of the header path changed the architecture of the egress and the lookup: a radio egress keeps three frame records, header addresses read the neighbor table outside the lookup's rotation, and the bound on the choice of the next frame rose from 18 to 22 cycles. It was reviewed in the same way, against an earlier form of the mend in which a radio egress could raise a second header request before the first was answered. Cases that found nothing: an answer filed in the wrong frame record (with frame ends, starts, cut-through hand-overs and resets in the same cycle), a neighbor table read in the same cycle as a write or for another entry, a receiver address half old and half new after a register write, a sequence number overwritten in the sequence remap, a register access longer than 12 cycles, a parser waiting more than 4 cycles for its lookup, and the word count of 22 when answers come in time.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 29 20

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - H1
     - With two header requests outstanding, a third record was chosen while the frame before it still waited for its answer. All four ports sent A-MSDUs of 20 to 40 subframes of Length 6, each to another next hop, and frames of egress 2 were chosen up to 147 cycles with ``tready`` high before the last beat of the frame before. An access category 0 frame left ahead of an access category 1 item stored 86 such cycles earlier.
     - high
     - A radio egress raises one header request at a time and chooses its next frame only once the answer to the last one has come, so the frame before can start as soon as its predecessor ends.
     - ``aggregation``: its check of the choice bound fails on the earlier form (commit 6ad5453) at seeds 1 to 5 in the cases of 6-byte subframes, with frames chosen up to 152 cycles early, and passes on the mended RTL
   * - H2
     - Under the same traffic the parsers' lookups held the neighbor table in almost every cycle, and a header address, served only in free cycles, waited up to 102 cycles (201 with all traffic sent to egress 0). The radio egress ports sent 1,107 frames in 6,000 cycles, against 1,792 on the RTL of run 021.
     - high
     - The lookup's rotation holds a turn that the register port shares with a waiting address. A turn given to the address grants nothing, so the table is free for it in the next cycle, and an address waits at most 10 cycles.
     - The same traffic with a probe inside the RTL, outside the bench: an address waited at most 9 cycles with Length 6, 20, 34 and 50 and register reads, and the radio egress ports sent 1,795 frames in the window of the case above
