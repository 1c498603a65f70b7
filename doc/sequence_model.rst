Sequence remap model check
==========================

The sequence remap drops replayed MPDUs on ingress and numbers every outgoing A-MSDU on egress. Its two tables (last sequence received, next sequence to send) are each a 256x32 SRAM with two 16-bit entries per word, addressed by {neighbor, TID[2:1]} and split by TID[0]. Every access is a read-modify-write slot of two cycles, and the register port shares these slots with the traffic. The duplicate and numbering rules, and the slot pipeline cycle by cycle, are model-checked in Murphi before the RTL is written.

Two models are kept in ``model/``. The message model follows MPDUs of two flows from the transmitter to the egress port, with each table access taken as one atomic step. The pipeline model follows both tables cycle by cycle, with their arbiters and the register-port merge, and takes no notice of what the MPDUs mean. Each model is the smallest at which requests collide on one word.

Running the models
------------------

``make -C model`` translates each model with rumur, compiles the verifier with ``cc -std=c11 -O2 -mcx16`` and runs it with four threads and a limit of 300 seconds. The build goes to ``build/model`` (``BUILD=`` moves it), and each run leaves its log there. The target fails when rumur or the compiler is missing, when a verifier reports an error or a deadlock, when it does not print "No error found", and when it runs out of time. The models are not run in CI.

The figures below were taken with rumur 2025.02.02 on four threads.

============== ================= =========== ====== ========
model          states explored   rules fired time   result
============== ================= =========== ====== ========
seq_messages   9,234,322         49,488,494  31 s   no error
seq_pipeline   721,784           12,227,816  14 s   no error
============== ================= =========== ====== ========

Message model
-------------

Flow 0 comes from neighbor N with TID 4 on ingress port 0, and flow 1 from neighbor M with TID 5 on ingress port 1. Both are routed to next hop H through the AC_VI queue of egress port 2, and they therefore share the send word {H, 2}, one entry each. The register port writes and reads the received entry {N, TID 5}, which is the other half of the received word of flow 0, and reads both send entries.

The model contains these processes, which talk only through one-place channels:

* a transmitter per flow, which sends two MPDUs stop-and-wait. Flow 0 may retransmit once with the retry bit set, and flow 1 sends each MPDU once.
* the air, which may lose an MPDU, or deliver it and lose its acknowledgment.
* an ingress port per flow, with a two-MPDU buffer, which sends one duplicate check per MPDU and holds the MPDU until its verdict returns. Only a forward verdict puts the MPDU in the egress queue.
* the received table, which serves the two ports and the register port in any order.
* the egress port, which takes one to two consecutive MPDUs of one flow from the queue as an A-MSDU, asks the send table for a number and sends the A-MSDU.
* the send table, which serves the egress port and the register port in any order.
* the register port, with one access outstanding and at most two accesses in a run.

Sequence numbers are counted modulo 4, which stands for 4096. Flow 0 starts its transmitter at 3 and its send entry at 3, and both therefore cross the wrap. All received entries start not valid, as the reset walk leaves them.

A message that reaches a process in a state that does not expect it is an error, and so is a message sent into a full channel. The model checks the following:

============================== ==========================================================
property                       check
============================== ==========================================================
no MPDU forwarded twice        a forward verdict for an MPDU that was already forwarded fails
no new MPDU dropped            a drop verdict for an MPDU that was never forwarded fails
order kept                     MPDUs of a flow leave in increasing order, with no repeats
every accepted MPDU leaves     in the final state the forwarded and sent counts are equal
sequence numbers               each A-MSDU gets the next number of its next hop and TID
send entry                     the send entry equals the next number, or is one ahead while a number is on its way
register read                  a read of {N, TID 5} returns the last value written there
no deadlock                    every state other than the final one has a rule enabled (rumur ``stuck`` mode)
============================== ==========================================================

Pipeline model
--------------

The pipeline model holds one word of each table. All requests meet on that word, which is the case in which a lost update or a stale read can happen. The received table serves ingress ports 0, 1 and 2 and the register port, and the send table serves egress ports 0, 1 and 2 and the register port.

Each rule "clock" is one clock edge. A request may be raised at any time between edges and is held until it is granted. For a table that is not in its write cycle, the edge grants the first pending request from the priority pointer (port 0, 1, 2, register port, in a ring), registers the SRAM read data and moves the pointer to the requester after the one granted. At the next edge the new word is computed from the registered read data and written, and the reply (verdict, number or register acknowledge) is registered for the requester. No grant is made at that edge, and the next read therefore comes one cycle after the write. A requester may raise its next request in the cycle after its reply.

The model checks the following:

============================== ==========================================================
property                       check
============================== ==========================================================
read sees the last write       at every grant, the registered read data equals a reference word that applies each granted request whole to its own entry
no lost update                 every written word equals the reference word
every request answered         every request is granted within seven edges of being raised
no deadlock                    a request is never pending at two edges in a row without a grant
============================== ==========================================================

A request is therefore granted at the latest six cycles after the cycle in which it is raised, and its reply is registered one cycle after the grant. The worst case is all four requesters raising in the same cycle, which gives grants in cycles 0, 2, 4 and 6. A bound of six edges fails on that sequence.

Decisions
---------

The following rules are not fixed by the architecture and were decided for the models. They hold for the RTL and form part of its specification.

#. An ingress port has at most one duplicate check outstanding. The request for its next MPDU is raised only after the verdict of the previous one has returned.
#. A drop verdict is returned to the port like a forward verdict, and the port then discards the MPDU's cells.
#. The verdict is registered for the requesting port in the write cycle of its slot and reaches the port in the cycle after.
#. An egress port has at most one number request outstanding, and an A-MSDU aggregates only consecutive subframes of one queue with the same next hop and TID.
#. The register port has one access outstanding over both tables, and its acknowledge comes with the reply of its slot.
#. A register read takes a full slot, and its write cycle leaves the SRAM unchanged.
#. A register write stores bit 15 and bits 11:0 of a received entry, or bits 11:0 of a send entry, and clears the other bits. A traffic update of the received table writes bit 15 set, bits 14 to 12 clear and bits 11 to 0 with the sequence number. A traffic update of the send table changes bits 11 to 0 only and does not look at bit 15.
#. The arbiter pointer starts at port 0 after reset and moves to the requester after the one granted. A request holds its fields until it is granted.
#. The host must write a received entry not valid before it gives the neighbor index to a new neighbor. The block cannot tell a stale entry from a current one (see counterexample M3).

What the models leave out
-------------------------

* The message model treats each table access as one step. The pipeline model shows that the slot schedule keeps each access atomic, which is what this relies on.
* Only the most recent MPDU of a flow is recognised as a duplicate, which matches a stop-and-wait transmitter. A flow under a block acknowledgment agreement is assumed to reach the port with its duplicates already removed by the MAC, and no transmitter with more than one MPDU outstanding is modelled.
* An MPDU is one unit. The split into subframes, the buffer, the lookup and the direct hand-over to an idle egress are not modelled, and neither are frames of the host port, which do not reach the received table.
* Flow 1 has no retries, to keep the message model under a minute. Each flow sends two MPDUs, and an A-MSDU holds at most two.
* A next hop is served by one egress port. Moving a neighbor to another egress port while its frames are queued can reorder a flow and is not modelled.
* The register port writes only the received entry {N, TID 5} in the message model. A write to the entry of a flow in use breaks the numbering or duplicate check of that flow by design, and register writes to every entry are left to the pipeline model.
* The pipeline model has one word per table and no address path. Sequence numbers are counted modulo 2, which still shows every lost or repeated update. Request fields are chosen when the request is granted, which is equivalent because nothing reads them before.
* Each run of the pipeline model drives one table and keeps the other idle. The tables share only the register port, and its accesses to one table look to the other like idle cycles, which each run already has.
* The reset walk, the scan enables and the SRAM behaviour for a read and a write in the same cycle (which the schedule does not produce) are not modelled.

Counterexamples
---------------

Neither model reports an error as written. Each property was made to fail once on a copy of the model with one seeded fault, and each trace below becomes a directed test in the testbench. Cycle numbers count from the first cycle in which one of the requests is raised.

========== ======================================= ============================================
id         seeded fault                            property that failed
========== ======================================= ============================================
P1         register write stores the whole word    no lost update (received and send table)
P2         grant in the write cycle                read sees the last write
P3         fixed priority, pointer held at port 0  every request answered
P4         register read keeps its slot            no deadlock
M1         hand-over before the verdict            order kept (MPDU sent twice)
M2         register write stores the whole word    no MPDU forwarded twice
M3         received entry left valid after reset   no new MPDU dropped
M4         no reply on a drop verdict              no deadlock
M5         verdict returned to port 0 always       unexpected message
M6         number update clears the other entry    send entry
M7         aggregation ignores the TID             order kept
========== ======================================= ============================================

P1, lost update on the send table
  In cycle 0 egress port 1 requests a number for {H, TID 5} and the register port writes {H, TID 5} (valid, sequence 1). In cycle 1 egress port 2 requests a number for {H, TID 4}. Egress 1 is granted in cycle 0, egress 2 in cycle 2 and the register write in cycle 4. With the fault the write in cycle 5 returns {H, TID 4} to zero. The test sends A-MSDUs to {H, TID 4} back to back while the register port writes {H, TID 5}, then reads {H, TID 4}, and checks that the TID 4 numbers continue with no repeat. This is item R8 of the Design review.

P1, lost update on the received table
  In cycle 0 ingress port 2 requests a check for {n, TID 5} (retry 0) and the register port writes {n, TID 4} not valid. Port 2 is granted in cycle 0 and sets TID 5 valid in cycle 1. The register write is granted in cycle 2 and with the fault clears TID 5 in cycle 3. The test forwards an MPDU on {n, TID 5}, writes {n, TID 4} in the next cycle, and checks that a retry of the MPDU is dropped.

P2, read in the write cycle
  In cycle 0 ingress port 2 requests a check for {n, TID 4} (retry 0) and the register port writes {n, TID 4} not valid with sequence 1. Port 2 is granted in cycle 0. With the fault the register write is granted in cycle 1 and reads the word before port 2's write. The test raises both requests in the same cycle, then reads the entry back, which must hold the register value.

P3, starvation
  The register port writes in cycle 0 and is granted at once. Ports 0, 1 and 2 raise requests in cycle 1, and port 0 raises another as soon as its verdict returns. With the pointer held at port 0, ports 1 and 2 are not granted within six cycles. The test starts MPDUs on all three ingress ports in the same cycle, repeats it at once, and adds register accesses, and every verdict must return within eight cycles of its request. With a retried duplicate on the port served last, it is also the test for item R12 of the Design review.

P4, slot not released
  The register port reads a send entry in cycle 0, and egress port 0 requests a number in cycle 1. With the fault the read never frees its slot. The test issues a register read of a send entry and an egress A-MSDU in the next cycle, and the A-MSDU must get its number.

M1, hand-over before the verdict
  Flow 0 sends sequence 4095 (retry 0). It is received and its acknowledgment is lost. The transmitter sends sequence 4095 again with retry 1, which is received. The first copy is checked and forwarded, and the retry is queued when its check is requested, ahead of its drop verdict, and both copies therefore leave in one A-MSDU. The test sends a retried duplicate on the port that the duplicate check serves last and checks that it does not reach an egress port (Design review, item R12).

M2, register write over a flow's entry
  Flow 0 sends sequence 4095, which is received with its acknowledgment lost, and sends it again with retry 1. The first copy is forwarded. Before the retry is checked, the register port writes {N, TID 5} not valid, and with the fault this also clears {N, TID 4}. The retry is then forwarded a second time. The test forwards an MPDU, writes the other entry of its word, then sends the retry, which must be dropped.

M3, stale received entry
  {N, TID 4} starts valid with sequence 4095 instead of not valid. Flow 0 sends sequence 4095, which is lost on the air, and retransmits it with retry 1. The retry is dropped as a duplicate although no copy was ever forwarded. The block works as specified here, and the fix is decision 9. The test writes an entry valid with sequence s, sends an MPDU with retry 1 and sequence s and expects a drop, then writes the entry not valid and expects the same MPDU to be forwarded.

M4, no reply on a drop
  Flow 0 sends sequence 4095, which is acknowledged, then sequence 0, whose acknowledgment is lost, and sequence 0 again with retry 1. The first two are forwarded. The drop verdict of the retry never returns, and ingress port 0 then waits for good while all other processes finish. The test sends a duplicate and then a new MPDU on the same port, and the new MPDU must be forwarded.

M5, verdict to the wrong port
  Flow 1 sends sequence 0 on port 1, and its verdict is delivered to port 0, which has no check outstanding. The test starts MPDUs on ports 0 and 1 in the same cycle, one of them a duplicate, and checks that each port acts on its own verdict.

M6, number update over the other entry
  Flow 1's first A-MSDU takes number 0 from {H, TID 5}, and with the fault the update clears {H, TID 4}, which held 4095. The test alternates A-MSDUs to {H, TID 4} and {H, TID 5} and checks that each TID's numbers are consecutive.

M7, aggregation across TIDs
  Flow 0 and then flow 1 each forward their first MPDU, after which the AC_VI queue holds {H, TID 4} followed by {H, TID 5}. With the fault the egress puts both in one A-MSDU under one number. The test queues subframes of the two TIDs alternately to one next hop and checks that they leave in separate A-MSDUs, each with its own TID and number.
