Protocol and merge models
=========================

Two Murphi models check the parts of the design whose failures depend on the order of events rather than on data: the link protocol between two chips and the merge pipeline of the receive side. Both are checked exhaustively by rumur at the smallest size at which requests collide. ``make model`` generates the verifiers, compiles them with ``-O2 -mcx16 -pthread``, runs each with two threads and writes everything to ``build/model``. The models are not run in CI.

Each model has a constant ``VARIANT``. Variant 0 is the design as specified here. The other variants plant one known fault each, and the Makefile requires each of them to stop with a counterexample on a property, so every property is seen to fail once. Merge variant 6 is kept for runs by hand and is not in the Makefile.

Link protocol model
-------------------

``model/link_protocol.m`` is cycle accurate. Both ends step together once per base cycle: each first acts on the flit and credit pulse in its input register, then drives its own output register. A flit or pulse driven in one cycle is in the peer's input register in the next (a link delay of one). End 0 holds the framer with its record buffer and credit count. End 1 holds the deframer, the link queue and the credit-return counter. Both ends run the link states of the specification.

The environment can, between any two cycles, hand a record to the framer, let the merge release a committed record, turn a record or lower-bound tail on the wire into a bad tail, reset one end alone, re-initialize one end by software and enable a disabled end. A last event switches faults off for good, and from then on only records and releases continue.

Records carry an age rather than a stamp. The age counts back from the next record to be issued, so a smaller age is a younger record and the values stay small. A record handed to the framer may also be marked far, which stands for a record 2^27 cycles or more after the record sent before it, so the clean-start rule is checked without stamps. The mark is chosen freely, which covers more cases than the design's flag.

A flit that a state does not expect is an error of the model: a header inside a frame, a record or tail outside one, a queue overrun or a frame flit at end 0. A deframer outside RUN discards frame flits, which is expected.

.. list-table:: Link protocol properties
   :header-rows: 1

   * - property
     - kind
     - rule
   * - ownership
     - invariant
     - while end 1 is in RUN, credits at end 0, pulses and records in flight, records of a started frame not yet sent, the credit-return count and the records held never exceed the queue size
   * - credits equal free entries once granted
     - invariant
     - while both ends are in RUN and end 1's grant is not waiting, the same sum equals the queue size, which covers repeated initialization flits
   * - no credit while the grant waits
     - invariant
     - while end 1's grant waits for the records of an earlier stay, no credit is at end 0, in flight or in the credit-return count
   * - first record of a stay finds the queue empty
     - invariant
     - the first record that end 0 sends in a stay is written into a queue that holds no committed or written record
   * - far record finds the queue empty
     - invariant
     - a far record is written into a queue that holds no committed or written record
   * - order and data
     - assertion
     - a written record is younger than the last written or committed one, so no record is written twice or out of order
   * - lower bound
     - assertion
     - no written record is older than the horizon, and no bound lowers it
   * - no deadlock
     - liveness
     - from every reachable state both ends can reach RUN with faults switched off and a record can be committed
   * - a waiting grant ends
     - liveness
     - from every reachable state the grant's wait can end

Merge pipeline model
--------------------

``model/merge_pipeline.m`` is cycle accurate. Each link has its committed records in the SRAM and the four prefetch slots: read register, skid entry, next entry and head. In every cycle each slot moves one place toward the head if the place ahead is free after the pops, and a read is issued only when the read register will be free at the edge, so its data is taken at the first edge after the read. No other stall or bypass exists.

The merge keeps the registered order bits of the specification: head against head, next against head and next against next, for every ordered pair of links. The winner is chosen from the head-against-head bits alone. At the edge the bits of the new heads are selected by the pops from the stored bits, and a comparison is made only for an entry entering the next slot and for a head that has waited its cycle after filling from empty. Two heads can be popped in one cycle, the winner's and a discarded one, and the new heads then take the next-against-next bit. Eligibility uses the horizons registered in the previous cycle. A head that fills from empty takes part one cycle later and blocks every release until then, and a member link with committed records that are not in a head taking part blocks every release.

Between cycles the environment can commit a record on a link (its stamp not below the link's horizon, which then rises to it) or raise a link's horizon with a lower bound. The largest bound is one past the last stamp, which stands for a link that sends nothing more.

Each link has an enable (``CTRL.link_en``), an effective enable and a member bit that the merge loads from the effective enable at every edge. The effective enable is the enable held low while the member bit is 0 and either the head is valid or the merge's copy of the pending bit is set. That copy is one cycle old, and the pending bit is set while a record is in the SRAM or in a slot behind the head. Link 0 is enabled from reset. The environment can clear and set the enable of link 1 in any cycle at least three edges after its previous write (``WRITE_SPACING``), so a write of 1 can come while the discard still runs. A link commits records and bounds only while both its enable and its member bit are set, because it reaches RUN only after its member bit is set. Only member links take part in the release rule: a head outside the mask never wins, and neither its queue nor its horizon is looked at. A head outside the mask that takes part is popped without release in every cycle, beside the release of the winner, and its slots refill as after a release. It matches the discard of ``cetu_merge`` cycle by cycle. The order bits are kept for every link whatever its member bit.

An edge that sees the effective enable low makes the horizon invalid, and it stays invalid after the link returns until the next bound or commit. A frame whose tail was at the pins up to the write commits in the cycle after it, as one record that leaves the horizon invalid. The record is readable from the edge after the commit, two edges after the write, as the commit pointer moves in the design. The pending bit shows it from then on and the merge's copy one edge later, which is why the writes must be three edges apart (decision 8).

A link without a valid horizon brings nothing older than a record it still holds, because the peer's counter does not go back, and nothing older than the last released record. The second condition stands for the software rule in the CETU core specification (Known hazards) for enabling a link while replay runs. Without it, link 1 comes back and commits a record of stamp 0 after link 0 has released a 1 while link 1 was out, and the replay goes back as that section describes (a run by hand fails the replay order after 247,861 states).

For the liveness property the environment can fix the enables for good at any point where no frame is left to commit after a write. From then on no record arrives, and every member peer sends its last bound at the first edge it can.

.. list-table:: Merge pipeline properties
   :header-rows: 1

   * - property
     - kind
     - rule
   * - release order (R1, R2)
     - assertion
     - when a record is released, no other member link holds or can still deliver a record that is earlier in (stamp, link) order
   * - replay order
     - assertion
     - no released record is earlier in (stamp, link) order than the record released before it
   * - member mask
     - assertion
     - no record is released from a link whose member bit is 0
   * - fresh order bits (R3)
     - invariant and assertion
     - the head-against-head bits of heads taking part equal the order of their stamps, and the bits select the oldest head
   * - refill rate
     - assertion
     - a link that pops with its next and skid entries full has a head taking part and a next entry in the following cycle, so one link can win every cycle and a queue outside the mask loses one record a cycle
   * - every record leaves
     - liveness
     - once the enables stay as they are and no record arrives, every queue empties, by release on a member link and by discard on any other

The release order is checked at the release against what every member link holds and can still deliver. A link without a valid horizon can deliver what the environment above allows it. The replay order is checked against the last release across every change of the mask, which the model with held records could not do. With the discard and the interlock of decision 8, no record leaves after a record released while its own link was outside the mask, at whatever cycle the enable is set again. The liveness property covers a link that is never enabled and never connected, and a link disabled with records in any of its slots.

Results
-------

The figures are from ``make model`` on the project machine with two threads.

.. list-table::
   :header-rows: 1

   * - model
     - size checked
     - states
     - rules fired
     - time
     - result
   * - link protocol
     - queue of 2 entries, framer buffer of 2, frames of 1 or 2 records, link delay 1, initialization period 4
     - 593,025
     - 2,541,903
     - 10 s
     - pass
   * - merge pipeline
     - 2 links, stamps 0 and 1, one SRAM record and four prefetch slots per link, writes to the enable of link 1 at least 3 edges apart
     - 3,095,908
     - 8,365,971
     - 67 s
     - pass

The whole target, with the fourteen planted faults, takes 237 s. The merge run with planted fault 3 has to explore the whole state space before the liveness check fails, and takes 67 s for 3,006,443 states. Every other merge fault stops within 3 s, and the link faults take at most 12 s. The merge model with ``TOGGLED`` set to 0 switches link 0 instead, which wins ties, and passed with 3,228,404 states in 60 s. With ``WRITE_SPACING`` set to 2 the replay order fails after 362,923 states (decision 8). Merge variant 6 holds the records of a link outside the mask, as variant 5 did before the interlock. The interlock then keeps the link out for as long as it holds records, so the replay order no longer fails, and the run fails the liveness check after 3,159,649 states in 70 s. Runs by hand with an added error statement showed that variant 0 reaches a waiting link, also one held by the pending bit alone with its head empty, and a release by link 0 while link 1 waits. With the model before the discard, a merge run with stamps 0 to 3 and two SRAM records per link passed 170 million states in 30 minutes without finishing, so the stamp range was cut to two values. Equal stamps on two links and a record of one link between two records of another are still reached.

.. list-table:: Planted faults
   :header-rows: 1

   * - model and variant
     - fault
     - property that fails
   * - link protocol 1
     - an end enters RUN as soon as it receives INIT2 after sending one
     - no deadlock
   * - link protocol 2
     - every received code grants the free entries again
     - ownership
   * - link protocol 3
     - the grant on entering RUN is added to the credit-return count
     - ownership
   * - link protocol 4
     - an end leaves INIT1 on a received code before sending INIT1
     - no deadlock
   * - link protocol 5
     - entering RUN grants the free entries while the queue holds records of the earlier stay, as release 1.4 did
     - first record of a stay finds the queue empty
   * - link protocol 6
     - a frame led by a far record starts on any credit
     - far record finds the queue empty
   * - link protocol 7
     - the grant's wait never ends
     - no deadlock (a waiting grant ends fails too, checked alone)
   * - link protocol 8
     - the wait ends at the first release and grants the free entries then
     - first record of a stay finds the queue empty
   * - link protocol 9
     - releases during the wait return credits
     - no credit while the grant waits
   * - merge pipeline 1
     - the next-against-head bit is kept when the other link's head is refilled
     - fresh order bits
   * - merge pipeline 2
     - a link whose committed records have not reached its head is judged by its horizon
     - release order
   * - merge pipeline 3
     - a link outside the member mask still holds back release, as before the mask
     - every record leaves
   * - merge pipeline 4
     - the head of a link outside the member mask can still win
     - member mask
   * - merge pipeline 5
     - the member bit loads ``CTRL.link_en`` without the interlock, so a write of 1 takes effect while the discard runs
     - replay order
   * - merge pipeline 6, by hand
     - the records of a link outside the member mask are held instead of discarded, as in the earlier draft of the rule
     - every record leaves

Decisions for the specification
-------------------------------

The models needed the following rules, which the specification must state.

1. An end leaves INIT1 only after it has sent at least one INIT1. A code received earlier is remembered and acted on after the first INIT1 is out.
2. An end in INIT2 that receives INIT2 after sending one sends one more INIT2 as its next flit, then enters RUN and starts its grant. An end in RUN that receives INIT2 clears its credit count and stays in RUN without a reply.
3. No credit pulse is sent in a cycle in which the same end sends an initialization flit, because the peer clears its credit count on that flit and would lose the pulse.
4. Entering RUN with an empty queue loads the credit-return counter with the whole queue. A queue that still holds records of an earlier stay grants nothing, and releases add nothing, until the last of them is released, and the counter then takes the whole queue. The counter is loaded, not added to, since records released during initialization are already free entries. The sender's first credit of a stay therefore shows the queue empty, which the first record of a stay needs, because the sender cannot know which of its records the peer rolled back. A frame led by a far record starts only with every credit.
5. A deframer outside RUN discards frame flits, and a DISABLED one sets LINK_STATUS.rx_lost for each, which the protocol model does not track. Records that reach a framer outside RUN are discarded. The model keeps records already in the framer's buffer and sends them after the next initialization, whereas the design flushes the buffer when the link leaves RUN and sets LINK_STATUS.dropped. The model's rule is the stricter case for credit ownership, since it carries more records across the initialization, so its result holds for the design too.
6. The order-bit table is updated at each edge as follows. The winner's new head takes its next-against-head bits. Every other link's next-against-head bit toward the winner takes the next-against-next bit. Bits of an entry entering the next slot are compared as it enters. A head that filled from empty gets its bits compared in the following cycle, in which no release can take place.
7. Records of one link with equal stamps are released in queue order.
8. A link whose ``CTRL.link_en[N]`` is set again returns to the member mask only once the discard has emptied its queue. Records still in the queue when the member bit returns would take part at once, before the horizon is valid again, so release would not stop, and they could leave after records released while the link was out. The design keeps this wait in hardware. An interlock holds the link's effective enable low while the discard still has a record in the queue, the read stages or the head, and a write of 1 takes effect at the edge after the discard takes the last record (CETU core specification, Discard and re-enable). The interlock replaces the earlier rule under which software kept ``link_en`` at 0 for at least 300 cycles. It needs two writes of ``CTRL`` to be performed at least three edges apart, because a frame committed after the clear reaches the pending bit two edges after the write and the merge's copy of it one edge later. The bridge keeps them at least 17 cycles apart.

Counterexamples and bench cases
-------------------------------

Each counterexample below becomes a case of the testbench.

.. list-table::
   :header-rows: 1

   * - counterexample
     - bench case
   * - Link variant 1. End 0 sends INIT2, end 1 enters INIT2 and replies in the next cycle, and end 0 enters RUN before its next INIT2 is due. End 1 never receives an INIT2 after its own and stays in INIT2.
     - Peer model with LINK_DELAY 1 that answers INIT2 in the next cycle. Both ends must reach RUN and records must flow.
   * - Link variant 4. End 1 is re-initialized by software in the cycle before the peer's last INIT2 arrives. It moves to INIT2 without ever sending INIT1, end 0 stays in RUN and ignores INIT2, and end 1 waits forever.
     - CTRL.reinit written while the peer finishes its initialization, at every cycle offset across one initialization period.
   * - Link variant 2. Repeated INIT1 flits during a round trip each grant the queue again, and the peer holds 3 credits for 2 entries.
     - Review case 2: the peer sends eight initialization flits in one round trip. The peer's credit count after initialization must equal 256 minus the records held.
   * - Link variant 3. End 1 is re-initialized while its credit-return counter still holds the grant, and the new grant is added to it, giving 4 credits for 2 entries.
     - CTRL.reinit in the first cycles of RUN and while the merge releases records, checking credits plus pulses and records in flight plus held records against 256.
   * - Merge variant 1. Link 0 holds stamps 0 and 1 and link 1 holds 0 and 0. Link 0 releases its 0 and link 1 then releases its first 0, and link 1's second record takes a head-against-head bit that was computed against link 0's departed head, so the bits rank it after link 0's 1.
     - Review case 3: link 0 with head 10 and next 30, link 1 with head 20 and next 25. Replay must be 10, 20, 25, 30 with one release per cycle.
   * - Merge variant 2. Link 0's head holds a 1 when link 1, just enabled, commits a 0 and sends a bound of 1. With the 0 still in link 1's read register and its horizon at 1, link 0 releases its 1 before link 1's 0.
     - R1 with equal stamps: a commit and a lower bound on an empty link in the same cycle as another link's head of equal stamp, in both link orders, and a commit whose record is still in the prefetch while the link's horizon already equals the other head's stamp.
   * - Merge variant 3. Link 1 is disabled and left disabled while link 0 holds records of stamp 1 and link 1 holds records of stamp 0, one of them from the frame committed after the write. Link 1's records are discarded, but its invalid horizon holds back link 0's records for good.
     - ``link_en[1]`` cleared and left cleared while link 1's queue holds records older than link 0's, and a chip with link 1 never enabled. Every record of link 0 must be replayed, and every record of link 1 discarded with ``LINK_STATUS.dropped`` set.
   * - Merge variant 4. Link 1 commits a record of stamp 0 and is disabled at once. When the record has reached link 1's head and takes part, link 0 is empty with horizon 1, and link 1's head wins and is released although its member bit is 0.
     - ``link_en[1]`` cleared while a record of link 1 moves through the prefetch and link 0's horizon is past it. No record of link 1 may be replayed, and ``LINK_STATUS.dropped`` must be set.
   * - Merge variant 5. Link 1 commits a record of stamp 0 in the cycle before it is disabled. While the record moves through link 1's prefetch, link 0 releases its 0 and its 1. The enable of link 1 is set again three edges after the clear, in the cycle in which the 0 has just reached link 1's head and sits out its first cycle there. Without the interlock the member bit returns at the next edge, before the discard can take the record, and link 1's 0 is released after link 0's 1.
     - ``link_en[1]`` cleared while link 1's queue holds records older than queued records of link 0, and set again at the first write the bridge allows. Link 1 must stay DISABLED with ``LINK_STATUS.waiting`` set until the discard ends, no record of link 1 committed before the clear may be replayed, and ``fpga_rep_time`` must not go back.
   * - Decision 8, with ``WRITE_SPACING`` at 2. Link 1 is in the mask with an empty queue and link 0 holds two records of stamp 1. Link 1 is disabled, and a frame of stamp 0 commits on link 1 in the cycle after the write and is readable from the edge after that. The enable is set again at that edge, when the pending bit is set but the merge's copy is not yet, so the member bit returns at the next edge. Link 0 releases a 1 in the meantime, and link 1's 0 then reaches its head as a member record and is released after it.
     - ``link_en[1]`` cleared with a frame at ``link1_rx_data`` and a full queue on link 1, then set again during the discard, at edges e - 1, e and e + 1 and at the earliest performing edge after the clear (e is the edge at which the discard takes the last record, CETU interface, Queue discard), with link 0 holding later records. The interlock replaces the 300-cycle rule, so no record of link 1 committed before the clear may be replayed, link 1 must enter INIT1 at edge e + 1 or at the edge after the write, whichever is later, and ``fpga_rep_time`` must not go back.

What the models leave out
-------------------------

The link protocol model sends records in one direction only. The other direction carries initialization flits and credit pulses, which is all the handshake needs because both ends run the same link states. A record is one flit rather than an edge word and a boundary word. A CRC error is only a bad tail, so a bad header count, a protocol error and the gap error are not modelled. Stamps, LINK_INIT_OFFSET, the stale-horizon rule and clearing CTRL.link_en are not modelled, and the link delay is fixed at one cycle.

The merge pipeline model checks two links. With three links and stamps 0 and 1 the run had explored 24.9 million states after 200 s with 8.5 million still queued and no error, so three links are not checked within the time limit. Only one link's enable changes in a run, and link 0 is switched only in the run made by hand. Stamps do not wrap, and the stale-horizon rule, CTRL.replay_en and the invalidation by a received initialization code are not modelled. The frame committed after the write is a single record, a later frame is simply not committed, and ``LINK_STATUS.dropped`` and ``LINK_STATUS.waiting`` are not modelled. The time a link takes to reach RUN after it is enabled is not modelled either. A link enabled again may send stamps below those it sent before it was disabled, which covers more than a real peer does. A record passes through the next slot even when the head is empty, one cycle more than in the design, and the model has four prefetch slots and one SRAM record. The interlock follows the head and pending bits rather than a count of cycles, so its result does not depend on the queue size. The read side's stamp rebuild and the SRAM timing beyond the read register are taken as correct.
