=======================
CETU core specification
=======================

The clock edge transport unit (CETU) is the timing core of the prototyping
interconnect chip. It samples the design clocks and boundary signals of the
local FPGA, stamps every design-clock edge with a 40-bit count of base cycles,
and sends the records to four peer chips over credit-based links. It receives
the records of the four peers, holds them in one queue per link, and replays
them to the local FPGA in stamp order once every peer has promised that nothing
older can still arrive.

The pad ring, the link I/O and the clock generation sit outside the block. What
is seen at the ports and registers is specified in the interface manual.

Level and names
===============

The block is hardened as one flat level. The top module, the sign-off
configuration and the design name are all ``cetu``. At about 44,500 cells and
eight macros the block places and routes quickly, and a partition would only
add boundary budgets on the hardest paths (the head paths into the merge and
the capture path across the die). Inside the block there is no hierarchy.
The trial chip top of the hand-off (``tests/trial_top``) places the block as
a hard macro, and its flat timing across both levels is compared with the
top's timing through the block's models.

=================  ============================================================
item               value
=================  ============================================================
base clock         ``clk_base``, 7.14 ns (140 MHz)
APB clock          ``pclk``, 20 ns, asynchronous to ``clk_base``
modes              ``func`` and ``shift`` (scan shift, both clocks at 40 ns)
resets             ``rst_n`` (base domain) and ``presetn`` (APB domain), active
                   low, asynchronous assertion, synchronous release
sizing parameter   ``CAPTURE_DEPTH``, entries per domain queue, 1 to 3, set to
                   1 (see the size plan)
testbench figures  ``FIGURE release_per_kcycle N`` and ``FIGURE
                   capture_latency_cycles N``
=================  ============================================================

Units
=====

==================  ===================  =====================================
unit                module               contents
==================  ===================  =====================================
capture             cetu_capture         east input registers, edge detection,
                                         40-bit stamp counter, 16 domain
                                         queues of ``CAPTURE_DEPTH`` entries
order select        cetu_order           capture-order FIFO of edge masks,
                                         record register, floor stamp, framer
                                         ready inputs
transport           cetu_pipe            plain register stages, two westward
                                         for records and floor, and the
                                         replay stages eastward
framer (4)          cetu_tx_framer       record buffer with registered ready,
                                         frame assembly, CRC-16, credits,
                                         lower-bound frames, link states
deframer (4)        cetu_rx_deframer     flit decode, CRC check, record
                                         writes, commit or roll-back, gap
                                         check, initialization codes
link queue (4)      cetu_link_queue      write, commit and release pointers,
                                         two SRAM wrappers, prefetch, stamp
                                         rebuild, credit return
horizon             cetu_horizon         per-link lower bound with valid bit,
                                         stale rule
merge               cetu_merge           winner from registered order bits,
                                         release check, one release a cycle
APB bridge          cetu_apb_bridge      APB3 slave in the ``pclk`` domain,
                                         four-phase request and acknowledge
registers           cetu_regs            configuration, status, counters,
                                         stamp commands, interrupt, all in
                                         the ``clk_base`` domain
crossings           cetu_sync            two-flop synchronizer
resets              cetu_reset_sync      one per clock domain, bypassed by
                                         ``test_mode``
SRAM wrapper        cetu_sram_2p         differs between the IHP build and
                                         the sky130 reference
clock gate wrapper  cetu_clock_gate      differs between the IHP build and
                                         the sky130 reference
revision bit        cetu_revision_bit    a constant set in the metal layers,
                                         differs between the IHP build and
                                         the sky130 reference
==================  ===================  =====================================

Stamps
======

The stamp counter is 40 bits wide, counts every ``clk_base`` cycle from 0 after
``rst_n`` and wraps after 2^40 cycles (2 h 10.9 min at 140 MHz). Every
comparison of stamps is serial-number order modulo 2^40. Stamp ``a`` is before
``b`` when bit 39 of ``(a - b) mod 2^40`` is set. Records are ordered by the
pair (stamp, link): (a, i) is before (b, j) when a is before b, or when a
equals b and i < j. The design relies on live stamps lying within 2^39 of each
other, and the stale rule of the horizon enforces it for bounds that stop
moving.

Software can load the counter (STAMP_PRESET and STAMP_CMD) or add a signed
value to it (STAMP_ADJUST). Both take effect at the base edge that performs the
register write, so a testbench can place the counter just before the wrap and
software can realign a chip to its peers. The exact register behaviour is in
the interface manual.

Capture path
============

The capture unit registers ``fpga_clk_in`` and ``fpga_bnd_in`` at the east pins
and keeps a second register with the previous sample of the clock lines. Domain
``d`` has an edge when its two samples differ, ``DOMAIN_EN[d]`` is set,
``CTRL.capture_en`` is set and ``DOMAIN_LINKS`` gives the domain at least one
link. A domain with an empty link mask is treated as disabled. The record holds
the stamp, the domain, the new level as polarity (1 for a rising edge) and the
boundary word of the same input register. Every edge of one cycle carries the
same stamp and boundary word.

Each edge is written into its domain queue at edge 1, and CAPTURED counts it at
the same edge. A queue is full when it holds ``CAPTURE_DEPTH`` entries at the
start of the cycle. A record that order select issues in the same cycle does
not make room. A full queue drops the edge and sets ``OVERFLOW[d]`` and the
overflow interrupt cause. This is the only place where an edge can be lost
while its domain keeps a link. A record that order select issues after
``DOMAIN_LINKS`` took every link of its domain goes to no link, is lost and
sets ``OVERFLOW.unsent[d]`` (see Order select and Known hazards). A domain whose
queue holds a record reads 1 in ``DOMAIN_EN.queued[d]``, from the queue's valid
flag, so software can see the queue drain before it removes the last link.

Order select
------------

The capture-order FIFO receives one 16-bit mask for every cycle in which at
least one edge was written. It holds ``16 * CAPTURE_DEPTH`` masks, a head
register and ``16 * CAPTURE_DEPTH - 1`` stored masks, and a mask written while
the FIFO is empty goes straight into the head register. Order select takes the
lowest set bit of the head mask, issues that domain's queue head and clears the
bit, and pops the mask once it is empty. Records therefore leave in (stamp,
domain) order without any stamp comparison.

A record is issued only when every framer in its link mask shows ready. Each
framer returns ready through a register, and the record buffer behind it covers
the round trip, so backlog waits in the capture queues and never at a framer.
Order select loads the record register with the stamp, domain, polarity,
boundary word and the link mask read from ``DOMAIN_LINKS`` at issue. A record
whose mask is empty at issue needs no framer, so it is issued at once and goes
to no link. The record register with an empty mask sets the domain's
``OVERFLOW.unsent`` bit in the register unit at the next edge, one edge after
issue, on the free clock like the other status bits.

Floor stamp
-----------

Each cycle order select also sends west a floor stamp: the oldest stamp among
the records in the capture queues and the record being issued in that cycle.
When there is none, the floor is the counter value, which is the stamp the next
edge would receive. The floor travels beside the records through the transport
stages, so the floor that reaches a framer bounds every record behind it.

Cycle table
-----------

The capture latency is counted from the cycle in which a design-clock pin
changes to the base edge at which the peer's input register takes the edge
word. If the pin changes in the cycle that ends at edge 0, the peer takes the
edge word at edge 8, and the latency is 8 cycles. The bound is 8 cycles on a
link that carries no other record, has credit and has a link delay of one
cycle, whatever lower-bound traffic it carries. A record that needs a clean
start (see Transmit framer) has credit only when all 256 credits are back.
Peers derive their horizons from this figure, so it must never grow.

====  ======================================================================  ============  ===========
edge  register loaded                                                         unit          place
====  ======================================================================  ============  ===========
0     input register (the pin changed in the cycle before)                    capture       east edge
1     previous sample, edge detect, stamp, domain queue write, mask into the  capture       east
      order FIFO (into its head register when the FIFO is empty)
2     record register and floor                                               order select  east
3     transport stage 1                                                       transport     band centre
4     transport stage 2                                                       transport     west end
5     framer buffer entry (the framer record register)                        framer        west
6     header flit in the ``tx_data`` register                                 framer        west edge
7     edge word flit in the ``tx_data`` register                              framer        west edge
8     peer input register takes the edge word                                 peer          peer
====  ======================================================================  ============  ===========

The record carries the counter value of the cycle between edges 0 and 1. There
is no spare cycle in the table, so a framer starts no lower-bound frame while a
record for its link is in transport stage 1, stage 2 or its record register.
The framer sees this as the stage valid bits gated by its link bit. A
lower-bound frame started before that point has two flits and ends before edge
6, so the header is never delayed. Bench run test=capture measures exactly 8
cycles in every phase against lower-bound frames sent back to back, and bench
run test=workload reports ``capture_latency_cycles`` 8.

Transmit framer
===============

Records that reach a framer in RUN enter its record buffer of 12 entries, the
first of which is the framer record register. Ready is registered and is high
when the link is not in RUN or when more than 4 entries are free, so it falls
once 8 records are buffered. The 4 entries cover the records that can still
arrive after ready falls: the record register of order select, the two
transport stages and a record issued on the old ready. The other 8 entries let
a full frame be assembled.

In RUN the framer chooses the next frame when it is idle. A record frame is
started when a record is buffered and the credit count is at least 1, or is 256
when the first buffered record needs a clean start. Its count
is the smallest of 8, the buffered records, the credits and the run of buffered
records that share stamp bits [39:27]. The count is fixed in the header, and
the frame takes that many credits. Otherwise a lower-bound frame is started
when the framer's bound differs from the last bound sent since initialization
and the transport rule above allows it.

A record needs a clean start when bits [39:27] of ``(stamp - previous) mod
2^40`` are not all zero, where previous is the stamp of the record sent before
it in the same stay in RUN, so when it lies 2^27 cycles or more after that
record. A count of 256 shows that the peer has released every record it holds
for the link and returned each credit, so its queue is empty and it rebuilds
the record's stamp from the record alone (see Stamp rebuild). Each record
carries a clean-start flag in the buffer beside its stamp_hi change flag, set
when the record is written from the record written before it in the same stay,
which is the record sent before it, since the buffer is flushed whenever the
link leaves RUN. A frame's later records share stamp bits [39:27] with the
record before them and never need a clean start. The first record of a stay
needs none, because the peer's first credit of the stay already shows its
queue empty (see Link states and re-initialization). The framer cannot know
the last record the peer holds after a stay ends, since the peer rolls back a
cut frame, so this half of the rule lies with the receiver.

The rule costs this. While the peer holds records of the link, for example
with its ``CTRL.replay_en`` at 0 or with one of its member links without a
valid horizon, a record that needs a clean start waits in the framer until the
peer's release resumes and its queue drains. After a re-initialization every
record waits in the same way for the peer's first credit, which the peer
withholds while it holds records of the earlier stay. The records behind it
wait in the record buffer, which lowers ready, and then in the
capture queues, where a full queue drops edges and sets OVERFLOW, as when the
credits run out. These records would wait for release at the peer in any case.
A link with credit sends every other record at the latency of the cycle table.

The frame start is decided in the cycle after the record reaches the framer
record register. For a record that reaches it at edge 5 on an idle link:

====  ==========================================================
edge  ``tx_data`` register
====  ==========================================================
6     record header
7     edge word
8     boundary word
9     tail
10    earliest header of the next frame
====  ==========================================================

A frame of n records takes 2n + 2 consecutive cycles, and the next frame can
follow with no idle cycle. A record leaves the buffer at the edge that loads
its boundary word into the ``tx_data`` register.

The framer's bound is the older, in serial order, of the floor arriving with
transport stage 2 and the oldest unsent record in its buffer or record
register. It is never derived from the counter and the latency bound, because
records can wait behind a stalled link. The bound is formed from a snapshot of
the floor, the buffer head and the fill that is one cycle old, which is safe
because the floor only rises.

The credit counter runs from 0 to 256 and a ``tx_credit`` pulse adds one. The
pulse passes two register stages and is counted at the third edge after it is
at the pin, which is the delay of an initialization code through the deframer.
A pulse that the peer sends in the cycle after its final INIT2 is therefore
counted after the clear that the code causes. A pulse at the pin in the same
cycle as a code is cleared with it, and a correct peer never sends one there.
In a cycle where a frame starts and a pulse is counted, the count becomes the
old count less the frame's records plus one, and the frame's count is decided
from the old count.

Record and frame formats
========================

Every flit is 32 bits, sent with ``tx_valid`` high. A cycle with ``tx_valid``
low is idle. A frame is sent in consecutive cycles.

=============  ================================================================
flit           bits
=============  ================================================================
record header  [31:28] 0xA, [27:24] count (1 to 8), [23:13] zero, [12:0]
               stamp[39:27] shared by the frame
edge word      [31] polarity, [30:27] domain, [26:0] stamp[26:0]
boundary word  [31:0] boundary word
record tail    [31:16] zero, [15:0] CRC
bound flit 0   [31:28] 0xB, [27:0] bound[39:12]
bound tail     [31:20] bound[11:0], [19:16] zero, [15:0] CRC
INIT1          [31:28] 0xC, [27:24] zero, [23:0] sender's counter[23:0]
INIT2          [31:28] 0xD, [27:24] zero, [23:0] sender's counter[23:0]
=============  ================================================================

A record frame is the header, then an edge word and a boundary word for each
record, then the tail. A lower-bound frame is two flits. Initialization flits
need no credit and carry no CRC.

The counter value in an initialization flit is the sender's counter in the
cycle the flit is in its ``tx_data`` register. The framer takes it from a
register loaded with the counter plus 2, so a preset or adjustment performed in
the two cycles before the flit is not reflected in it.

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR), taken over each 32-bit word most significant bit
first. For a record frame it covers the header, every edge and boundary word,
and the upper 16 bits of the tail. For a lower-bound frame it covers flit 0 and
the upper 16 bits of the tail (bound[11:0] and four zero bits). The receiver
compares its result with the tail's CRC field and also requires every reserved
bit of the header and the tails to be zero.

Receive path
============

The deframer works on the flit in the input register at the ``rx`` pins. It
decodes a flit type only where a frame can start, and takes a flit as an
initialization code only there and with bits [27:24] zero. The flits inside a
frame are taken by position, because an edge word with polarity 1 on domains 8
to 11, or any boundary word, can carry 0xC or 0xD in its upper bits. In INIT1
and INIT2 the deframer keeps following the frame boundaries of the peer's
traffic without writing records or reporting errors, and there an idle cycle
ends the frame being followed. A frame is sent in consecutive cycles, and a
peer that leaves RUN abandons its frame and sends its first code only after an
idle cycle, so the codes that follow an abandoned frame are taken as codes.
Were they taken as the frame's flits, a link could miss the peer's final INIT2
and stay in INIT2 while the peer stays in RUN.

Each record is passed through a write register and written into the two
macros of its link at the write pointer (8 bits). The edge macro stores the
edge word as received and the boundary macro stores the boundary word. A good
tail moves the commit pointer to the write pointer, which makes the frame's
records readable, and raises the horizon to the last record's stamp. A bad
tail, a protocol error, a gap error or the link leaving RUN returns the write
pointer to the commit pointer, so the records of a bad or cut frame are never
committed. Reads go only up to the commit pointer, so an address is never read
in the cycle in which it is written.

When ``CTRL.link_en[N]`` is cleared at performing edge P, the last flit taken
is the one at the ``rx`` pins in the cycle that ends at P. A tail there still
commits its frame. A boundary word there is still written, and the write
pointer moves at edge P + 2. The link is DISABLED from edge P + 1, the
partial frame is dropped, and the write pointer returns to the commit pointer
at edge P + 3. Every later flit is ignored while the link stays DISABLED and
sets ``LINK_STATUS.rx_lost``, with the cycles given in the interface manual
(Lost flits).

===========================  ================================================
event                        cycles after the flit is at the ``rx`` pins
===========================  ================================================
record write (``wr_valid``)  3 after the edge word, 2 after the boundary word
commit                       2 after the tail
===========================  ================================================

LINK_RX_RECORDS takes the frame's count in the commit cycle only.

Stamp rebuild
-------------

The deframer forms each record's full stamp from the header's stamp[39:27] and
the edge word's stamp[26:0], and keeps the last stamp written. The queue stores
only the 27-bit offset, and the read side rebuilds the 40-bit stamp from a base
register (the previous rebuilt stamp):

``stamp = prev + ((offset - prev[26:0]) mod 2^27)``, then ``prev = stamp``.

This is exact while consecutive records in one queue are less than 2^27 cycles
apart (0.96 s). When a record is written into a queue that holds no
unreleased record, the base is loaded with that record's full stamp. Both
ends keep to this. The sender lets a record that lies 2^27 cycles or more
after the record it sent before leave only with all 256 credits, that is once
the queue is empty (see Transmit framer), and a queue that holds records of an
earlier stay grants no credit when its link enters RUN until they are released
(see Link states and re-initialization). A long quiet period on a link
therefore costs the wait for the peer's queue to drain, and nothing when the
queue is already empty.

The deframer raises a gap error when the queue is not empty (the write pointer
differs from the release pointer) and ``(stamp - last written) mod 2^40`` is
2^27 or more. A correct peer never causes it, so the error shows a peer that
breaks the rule. A record older than the last written one also falls in this
range and is rejected. On a roll-back the last written stamp returns to the
last committed stamp. The empty test reads the release pointer, which a
release moves at the next edge, so a release in the cycle of the test is not
seen. The credit of a release reaches the sender no earlier than six cycles
after it, so a record sent on the last credit is tested well after the queue
is seen empty. A record that arrives with the queue full is a protocol error,
which correct credits prevent.

Prefetch
--------

The read side has five slots: the read register at the macro pins, a skid
buffer of two entries, the next entry and the head. The read register takes the
data of every read at the first rising edge after the read, because the sky130
macro drives its output unknown after each rising edge while the IHP macro
holds it. The stamp is rebuilt while the record is in the read register, and a
rebuilt record always enters the skid buffer, never the next entry or head
directly. A read is issued only when its data would still find a slot with no
release in the next cycle, counting the reads in flight.

The table follows one record through an idle link whose tail commits in cycle
c. A commit in the same cycle as the record's write adds one cycle.

==========  ===================================================================
time        event
==========  ===================================================================
cycle c     good tail, commit decided
edge c+1    commit pointer moves
cycle c+1   read issued
edge c+2    macro samples the read address
edge c+3    read register takes the data, stamp rebuilt during cycle c+3
edge c+4    skid entry
edge c+5    head, which takes no part in cycle c+5
cycle c+6   release decision
edge c+7    release register
edge c+10   ``fpga_rep_*`` output register, valid in the cycle that follows
==========  ===================================================================

Credits return through a counter that sends at most one ``rx_credit`` pulse a
cycle. Every released record adds one. The counter holds its count outside RUN
and sends only in RUN.

Horizon
=======

Each peer link has a 40-bit horizon with a valid bit. It is invalid after
``rst_n``, after every received initialization code and while the link's
effective enable (see Discard and re-enable) is 0. A good lower-bound
frame sets it to the bound, and a commit sets it to the last committed stamp. A
code received in the same cycle as a bound or commit leaves the horizon
invalid. Values from one link never decrease in serial order.

When the local counter is 2^38 or more after the horizon (a serial difference
in [2^38, 2^39), reached after about 32.7 min), the horizon becomes invalid and
only a new bound or commit makes it valid again. Without this rule a link that
stays down for 2^39 cycles would appear to be ahead of every new record and
stop blocking release. The rule is checked in every cycle without a bound or
commit, so a bound that arrives 2^38 or more behind the counter leaves the
horizon valid for one cycle.

Merge and release
=================

Each link queue presents its head (valid, 40-bit stamp, domain, polarity,
boundary word), its next entry, and a pending bit that is set when committed
records exist that have not reached the head. Only member links take part in
the release rule. The merge loads each link's effective enable (see Discard and
re-enable) into a member register at every edge, and a member link is a link
whose member bit is set. A link whose member bit is 0 has no peer, so its head
never wins and neither its queue nor its horizon holds back a release. Records
still in the queue of a non-member link are discarded from its head, one a
cycle, and set ``LINK_STATUS.dropped``. Released later they could leave after
records with later stamps, and held they would age past the stamp rules.
The winner is the valid, participating head of a member link that is first in
(stamp, link) order. It is released when, for every other member link j, one
of these holds:

* j has a participating head (that head is then after the winner by
  construction).
* j has no head and nothing pending, its horizon is valid, and the horizon is
  after the winner's stamp, or equal to it with j above the winner's link.

A chip with fewer than four peers, or in a system that is not fully connected,
leaves the unused links disabled and replays with the links it has. With no
member link nothing is released.

A member link with pending records but no participating head blocks every
release. A horizon counts only once the records ahead of it have reached the head,
because a commit raises it while those records are still in the prefetch.
Records of one link with equal stamps leave in queue order. At most one record
is released a cycle, and ``CTRL.replay_en`` low stops release while the queues
hold their records.

Discard and re-enable
---------------------

The discard takes at most one record a cycle, the first at the second edge
after the performing edge P of the clear at the earliest, so a full queue of
256 records at rest is empty at edge P + 257. The interface manual gives the
edge at which the last record leaves (Queue discard). The effective enable of
link N is ``CTRL.link_en[N]``, held low while the link's member bit is 0 and
its head is valid or its pending bit is set, that is while the discard still
has a record in the queue, the read stages (the read in the macro, the read
register, the skid entries and the next entry) or the head. Everything that
follows the link's enable follows the effective enable: the link state of
framer and deframer, the credit count, the horizon's valid bit and the member
bit. Clearing ``CTRL.link_en[N]`` lowers the effective enable at once, the link
is DISABLED at the next edge, and the member bit clears at the same edge.

A ``CTRL.link_en[N]`` written to 1 with nothing left to discard takes effect
at once: the link enters INIT1 and its member bit sets at the edge after the
performing edge. Written to 1 while the discard runs, it waits. The link stays
DISABLED, takes no initialization code, grants no credit, keeps its horizon
invalid and stays out of the release rule, while ``CTRL.link_en`` reads back 1
and ``LINK_STATUS.waiting`` (bit 5) reads 1. The discard goes on, and when it
takes the last record from the head at an edge, the effective enable rises in
the cycle that follows, and the link enters INIT1 and its member bit sets at
the next edge. A write of 1 performed at that very edge therefore does not
wait, and one performed an edge earlier waits one cycle. A write of 0 while the
link waits withdraws the enable: the link stays DISABLED,
``LINK_STATUS.waiting`` reads 0 and the discard goes on. ``CTRL.replay_en`` has
no part in this, because the discard runs whatever its value.

Once the member bit is set the hold no longer applies, so the records of the
new session, which are committed only after the link has passed INIT1 and
INIT2 and reached RUN, are never discarded. Records written but not committed
at the clear are not in the hold term. They are rolled back by edge P + 3 (see
Receive path), and the next write of ``CTRL`` is performed 17 cycles after P
at the earliest (see Bridge handshake). The queue is therefore empty when a
re-enabled link enters RUN, and its first grant is the full 256 entries.

A frame whose tail is at the ``rx`` pins in the cycle that ends at P is still
committed, and the commit pointer moves at edge P + 2. Until then neither the
head nor the pending bit shows its records, and the merge's copy of the
pending bit is a cycle later still, so the interlock needs the next write of
``CTRL`` to be performed at edge P + 3 or later. The bridge's spacing of 17
cycles covers this, and a later write of 1 either waits for these records or
finds them already discarded. The interlock adds no register: the member
register already holds the effective enable of the cycle before, and
``LINK_STATUS.waiting`` is ``CTRL.link_en[N]`` and the DISABLED state read
together.

Merge loop
----------

Selection of the winner and the refill of its head complete in one cycle, with
no 40-bit comparison in the loop. The pairwise order bits between heads are
registers, and so are the bits of each next entry against every other head and
every other next entry.

==========  ===================================================================
time        action
==========  ===================================================================
cycle t     winner from the registered order bits and head valid bits,
            eligibility, pop of the winner's head (known about 2.5 to 3.3 ns
            into the cycle, estimate)
edge t+1    head takes the next entry, next entry takes the skid entry, skid
            takes the rebuilt read register, read register takes the macro
            output, order bits and release register load
edge t+4    ``fpga_rep_*`` output register after the release register and
            two replay stages, valid in the cycle that follows
==========  ===================================================================

The 54 serial comparisons that feed the order bits and the eligibility are
made in parallel from registers in the cycle before they are used: the skid
entries against the heads, next entries and skid entries, and the heads and
next entries against the horizons. A read issued in cycle t reaches the head
through the next entry at edge t+5, so a link that wins every cycle has its
head refilled every cycle.

At each edge the order bits are updated as follows. The winner's new head takes
its next-against-head bits. Every other link's next-against-head bit toward the
winner takes the next-against-next bit. An entry entering the next slot is
compared as it enters. A head loaded from the skid buffer, which happens when it
fills from empty or when it is refilled after a pop with no next entry, is
compared in the following cycle. It takes no part in that cycle and blocks
every release.

The release check reads the order bits for links with a head and registered
horizons for empty links. The member register gates the active, blocking and
eligibility terms of each link, so it adds one input to the winner logic and no
comparison. The pending bit is one cycle old, which is safe
because a raised horizon takes two edges to reach the merge's horizon bits.
The horizons are one cycle old, which is safe because bounds only rise. An
invalidation reaches the check one cycle late, which is also safe, because no
new record from that link can reach its head in that cycle. In steady state,
with all four heads valid and all next entries filled, the merge releases one
record every cycle, including a run in which one link wins every cycle.

Link states and re-initialization
=================================

Each link has one state shared by its framer and deframer. An initialization
code is sent as one flit followed by three idle cycles, starting in the cycle
after the state is entered.

========  =========================================  =========================
state     sends                                      leaves on
========  =========================================  =========================
DISABLED  nothing, grants no credit, ignores flits   ``CTRL.link_en[N]`` set,
          and flags them in                          to INIT1 once the discard
          ``LINK_STATUS.rx_lost``                    of its queue has ended
INIT1     INIT1 every 4th cycle                      a received INIT1 or INIT2
                                                     once one INIT1 was sent,
                                                     to INIT2
INIT2     INIT2 every 4th cycle, at least once, and  a received INIT2 after one
          the final INIT2                            was sent, to RUN
RUN       frames and credits                         a received INIT1, to
                                                     INIT2, or an error or
                                                     ``CTRL.reinit[N]``, to
                                                     INIT1
========  =========================================  =========================

Clearing ``CTRL.link_en[N]`` moves the link to DISABLED from any state at the
next edge. Setting it moves the link from DISABLED to INIT1 at the next edge,
or, while the discard of the link's queue runs (see Discard and re-enable), at
the edge after the one at which the discard takes the last record from the
head. Until then ``LINK_STATUS.waiting`` reads 1 and ``CTRL.reinit[N]`` has no
effect, as on every DISABLED link.

The exchange was checked with the link protocol model. A code received in
INIT1 before the first INIT1 has been sent is kept, and the link moves to INIT2
right after sending that INIT1, so the peer always sees at least one INIT1.
This includes a code received in the very cycle in which the link enters INIT1
from RUN by a re-init or an error. In INIT2, a received INIT2 that qualifies
is answered at once by one final INIT2, outside the 4-cycle cadence, and the
link enters RUN as it sends it. Without the final INIT2 the peer can be left in
INIT2 when the link delay is short, because its own INIT2 arrived before it had
sent one.

Every received INIT1 or INIT2, in any state but DISABLED, clears the framer's
credit count, drops the deframer's partial frame, invalidates the link's
horizon and records ``LINK_INIT_OFFSET``. Credits are sampled in two stages so
that they line up with the codes, as described for the framer.

On entering RUN with its queue empty a link sets the credit-return counter to
256, the whole queue. The grant leaves as ``rx_credit`` pulses, one a cycle,
after the final code, and the first pulse is at ``rx_credit`` two cycles after
the final INIT2 is at ``tx_data``. When the queue still holds records of an
earlier stay, committed and waiting for release, the counter is held at 0 and
no credit is granted until the last of them has been released. The counter is
then set to 256, and the first pulse is at ``rx_credit`` three cycles after the
release of that record is decided, one cycle before the record is at the
replay pins. Releases during the wait add nothing, and the old value of the
counter is replaced rather than added to, because the peer has cleared its
count at the code. This gives exactly one grant for each initialization,
whatever number of codes the peer repeats, and the first credit of every stay
shows the queue empty, so the peer's first record reloads the stamp base (see
Stamp rebuild). The wait lasts as long as release is held, by
``CTRL.replay_en`` at 0 or by a member link without a valid horizon, and the
peer's records for the link wait in its framer meanwhile (see Transmit
framer).

Outside RUN a framer sends no records and discards the records arriving from
transport, with ready held high. When the link leaves RUN the framer abandons a
frame being sent and flushes its record buffer. A record frame is being sent
from its header until its tail is in the ``tx_data`` register, so a frame cut
after its last boundary word, whose records have already left the buffer, is
abandoned too. The records discarded, flushed or abandoned are lost for that
link, the peer never commits them, and each case sets ``LINK_STATUS.dropped``.
An edge word that was at ``tx_data`` before the link left RUN was sent and
counts in LINK_TX_RECORDS, also in the last cycle before the edge at which the
link leaves RUN. The link protocol model keeps the buffered records
across a re-init instead. Records kept in the buffer hold more credits than a
flushed buffer, so the model's rule is the stricter case for the credit
properties, and the flush itself is not checked by the model.

Link errors
-----------

In RUN the deframer flags these errors (sticky in IRQ_STATUS):

* ``crc_err`` for a CRC mismatch or a reserved bit that is not zero in a
  header, a tail or an initialization flit.
* ``proto_err`` for an unknown type at a frame start, a count of 0 or above 8,
  or a record arriving with the queue full.
* ``gap_err`` for a record that breaks the stamp rule of the receive path,
  which a correct peer never sends.

An error drops the partial frame, leaves the horizon at its last good value so
that nothing later is released, and moves the link to INIT1. After an error the
deframer reports nothing more until the link has left RUN. A peer that restarts
in the middle of a frame shows up as a crc, gap or protocol error before its
INIT1 is seen, because its codes fill the remaining positions of the frame.
A reserved bit in a header is found at the header, as a bad count is, and the
flits after it are taken as frame starts.
``CTRL.reinit[N]`` acts only when ``CTRL.link_en[N]`` is 1 after the write and
the link is not DISABLED, and then moves the link to INIT1, so a clear in the
same write wins.

Stamp realignment
=================

After ``rst_n`` of one chip its counter restarts at 0, while the peers keep
counting. A preset written from ``pclk`` cannot land in a known base cycle, so
the chip is realigned by measuring its offset over the link.

When an initialization code arrives, the deframer records

``LINK_INIT_OFFSET = (peer counter[23:0] + LINK_DELAY - local counter[23:0]) mod 2^24``

as a signed 24-bit value, where the local counter is taken in the cycle the
flit is in the input register. ``LINK_DELAY`` is the number of cycles from the
peer's ``tx_data`` register to this input register (1 for a direct
connection). A chip in step with its peer reads 0.

The offset covers plus or minus 2^23 cycles (about 60 ms). Software realigns a
chip in this order:

#. Preset the counter to an estimate of the system count, within 2^23 cycles of
   the peers.
#. Enable the links that have a peer and wait for RUN. Links without a peer
   stay disabled and are left out of the release rule.
#. Read ``LINK_INIT_OFFSET`` and write it to ``STAMP_ADJUST``. An addition is
   correct in whatever cycle it lands.
#. Set ``capture_en`` and ``replay_en``.

A negative adjustment moves local stamps behind bounds already sent to the
peers, so software re-initializes every link after it (``CTRL.reinit``). The
peers then drop the old bounds when the codes arrive, and the new offset reads
close to 0. The offset register keeps its value until the next code, so it must
not be applied twice.

Resets of one domain
====================

A reset of ``rst_n`` alone, in mid-traffic, returns the base domain to its
defaults: links DISABLED, queues empty, counter 0, registers at reset values,
horizons invalid. While it is low ``tx_valid``, ``rx_credit`` and
``fpga_rep_valid`` are low, and APB transfers end with ``apb_pslverr``. The
peers see silence, their horizons for this chip hold their last value and block
release, and they re-initialize when this chip's software enables the links
again. A transfer cut by ``rst_n`` has no lasting effect, because every
register it could have written is reset.

A reset of ``presetn`` alone resets only the bridge. The configuration in
``cetu_regs`` is kept. The bridge holds address, data and direction in flops
that ``presetn`` does not clear, stable from the request until the base side
has dropped its acknowledge, so a cut write either completes whole or has no
effect. A transfer whose acknowledge has not arrived when ``presetn`` falls is
abandoned.

Bridge handshake
----------------

Besides the request and acknowledge, the two sides exchange four levels.
``bridge_up`` tells the base side that ``presetn`` is released and
``base_reset`` tells the bridge that ``rst_n`` is low. ``base_ready`` tells the
bridge that the base side takes requests, and ``ready_seen`` returns the
bridge's synchronized view of it. Either reset drops ``base_ready``, and the
base side raises it again only when ``ready_seen`` and the request are both
seen low. This keeps a request or acknowledge from before the reset from being
taken as a new one.

After ``presetn`` a transfer waits with ``apb_pready`` low until ``base_ready``
is seen. While the bridge sees ``base_reset``, a transfer ends with
``apb_pslverr``. Because of the synchronizer this also holds for the first 2
``pclk`` edges after ``rst_n`` is released.

Between the performing edges of two accesses the handshake makes four
crossings: the acknowledge rises, the request falls, the acknowledge falls and
the next request rises. Each passes the two synchronizer flops of the receiving
clock, and the receiving side answers at its next edge, so each takes more than
two periods of the receiving clock and the four take more than 108 ns. With
``pclk`` at 20 ns and ``clk_base`` at 7.14 ns, in any phase, the performing
edges of two accesses are at least 17 ``clk_base`` cycles (121 ns) apart.
The discard interlock needs at least 3 (see Discard and re-enable).

Crossings
=========

Every ``link*`` and ``fpga_*`` port is synchronous to ``clk_base``, because the
FPGAs and the link I/O run from the same base clock. The only asynchronous
boundary is the APB bridge.

=================================  ============  ========================  ===============================
signal                             direction     synchronizer              scheme
=================================  ============  ========================  ===============================
``bus_request``                    pclk to base  ``cetu_sync`` in          four-phase
                                                 ``u_regs``
``bridge_up``                      pclk to base  ``cetu_sync`` in          level
                                                 ``u_regs``
``ready_seen``                     pclk to base  ``cetu_sync`` in          level, echo of ``base_ready``
                                                 ``u_regs``
``bus_ack``                        base to pclk  ``cetu_sync`` in          four-phase
                                                 ``u_bridge``
``base_reset``                     base to pclk  ``cetu_sync`` in          level
                                                 ``u_bridge``
``base_ready``                     base to pclk  ``cetu_sync`` in          level
                                                 ``u_bridge``
``bus_addr``, ``bus_wdata``,       pclk to base  none                      held from request until the
``bus_write``                                                              acknowledge is seen, used after
                                                                           the synchronized request
``bus_rdata``, ``bus_error``       base to pclk  none                      held until the request drops,
                                                                           used after the synchronized
                                                                           acknowledge
interrupt                          base to pclk  ``u_bridge.u_sync_irq``   level
=================================  ============  ========================  ===============================

The held buses are not timed as synchronous paths. They are constrained with a
maximum data-path delay of one ``clk_base`` period (7.14 ns), which is shorter
than the two synchronizer edges that separate their launch from their use.

Throughput, capture rate and overflow
=====================================

The merge releases one record a cycle. ``release_per_kcycle`` is measured over
1,000 cycles of the sustained workload in steady state, with every queue
holding records and every horizon ahead of the heads, and must be 1,000 (bench
run test=workload reports 1000).

A link carries one flit a cycle and a record frame of n records takes 2n + 2
flits, so a link carries at most 8 records in 18 cycles, or 0.44 records a
cycle. When every domain is mapped to every link, each record waits for all
four framers and the capture path sustains the same 0.44 records a cycle. With
disjoint link masks the four links share the one record a cycle that order
select can issue.

Across a system the peers' merges set a second limit. When five chips each send
every record to all four peers, each peer receives from four links and releases
one record a cycle, so in the long run each chip can capture at most 0.25
records a cycle, and credits hold it there.

A design clock of frequency f gives 2f edges a second. The sustainable rate
holds when the sum of ``2 f_d / 140 MHz`` over the active domains stays within
0.44 (0.25 in a full system). With all 16 domains running and mapped to every
link this allows about 1.9 MHz per design clock (1.1 MHz in a full system).

With ``CAPTURE_DEPTH`` 1 each domain also has a limit of its own. An edge
finds its queue full until the previous record of the domain has been issued,
and the issue cycle itself does not make room, so a domain takes an edge at
most every second cycle. A single domain on idle links can therefore run up to
35 MHz, and the link limit of about 31 MHz binds first. When several domains
edge together, the last one waits for the others to be issued. With all 16
domains edging in one cycle and mapped to every link, the last record leaves
order select about 16 / 0.44 = 36 cycles later (estimate), so each domain must
keep its edges at least that far apart, which is the same 1.9 MHz. Any excess
overflows the domain queue, which drops the edge and sets ``OVERFLOW[d]``. The
next captured edge of that domain then has the same polarity as the last one
replayed, which the FPGA side can detect.

Clocks and scan
===============

``clk_base`` enters at the south edge just east of the macro field and feeds
about 11,300 flops, the sixteen SRAM clock pins and the clock gates. The port
registers at the west link pins and at the east FPGA pins are about 2.5 mm
apart and both must lie within the sign-off skew window of the mean arrival.
``pclk`` enters at the north edge and stays in the APB block. A ``buf_16``
beside its pin drives the tree, so the timing models of the APB ports see a
short first wire.

Clock gating
------------

On the sustained workload nearly all of the block's power goes into clocking
registers that hold. A register group whose load condition is false in most
cycles is therefore clocked through a ``cetu_clock_gate``, whose enable is the
load condition or a superset of it, so that every gated register takes exactly
the values it took with a free clock. The test enable of every gate is
``scan_en``, so the gates are open while scan shifts. A gate in front of
registers with an asynchronous reset has its enable ORed with the reset, so
that those registers also take their reset in a simulator that starts with the
reset already low.

===========================  ======  =========================================
register group               gates   enable
===========================  ======  =========================================
capture queue entries        16      the entry's write
framer record buffer         48      the entry's write
register banks               11      the bank's write, or reset (bank
                                     registers hold configuration only)
link queue read register     4       a read in the macro
link queue head, next,       16      ``may_pop`` of the link, or the move of
skid and spare records               that entry when the link does not pop
link queue write register    4       ``wr_valid``
link queue stamp base        4       a first write into an empty queue, a
                                     record in the read register, or reset
deframer fields              20      the flit kind that the group takes:
                                     header, edge word, boundary word, tail;
                                     the last stamp on a boundary word or a
                                     tail, or a frame cut by the link leaving
                                     RUN; all but the edge and boundary words
                                     also on reset
horizon stamp, per peer      4       a bound, a commit or reset
framer last bound sent       4       the framer idle, or reset
framer change flags and      4       a buffer write or pop, or reset
last stamp_hi
framer head snapshot         4       a buffer write, pop or pointer reset in
                                     the cycle before, or reset
capture-order store          1       a push
event counters               9       a nonzero count, or reset
===========================  ======  =========================================

Every enable comes from registers through a few levels of logic, in the
cycle before the edge that it gates. The gate's clock pin sits above its
registers in the tree and is reached earlier, so each enable path has the
period less that difference, and the gating check of sign-off times it.

The merge loop (winner selection and head refill in one cycle) drives no
enable. The merge decides ``pop`` about 2.5 to 3.3 ns into the cycle, too late
for a gate, so the merge also gives each link ``may_pop``: the link's head is
the winner among the active heads or is being discarded. It is formed from
the registered order bits, the head valid, fresh and member registers, with no
eligibility or release term, and it is true whenever ``pop`` is, so the record
gates of a link open in every cycle in which the link can pop. In a cycle in
which the link does not pop, an entry takes a new value only as follows, and
its gate also opens then:

=============  ================================================================
entry          loads without a pop
=============  ================================================================
head           the skid entry, while the head is empty
next           the skid entry, while the head is full and the next entry empty
skid           the spare entry or the rebuilt read register, while the skid
               entry is free (empty, or head and next not both full)
spare          the rebuilt read register, while its full flag equals the skid
               entry's free flag
=============  ================================================================

An assertion in the link queue holds ``pop`` to ``may_pop`` in every run of the
bench, and every bench run gives the same port trace, cycle by cycle, on the
gated RTL as on the RTL before the gates (``make gating-traces``). Each gate
is also proved on its own unit: a group whose next-state logic holds its value
keeps it in every cycle whose enable is low, and a group that loads on every
edge has an enable equal to its load condition before the gates (``make
gate-proofs``).

The register banks hold only configuration that software writes. Status,
interrupt, overflow, unsent, dropped and rx_lost bits, which hardware sets, stay
on the free clock. Each bank enable is the base domain's decode of the synchronized
request and the held address, as in earlier releases. Of each peer's horizon
only the 40-bit stamp is gated, and its valid bit, with its clears on an
initialization code, a disable and the stale rule, stays on the free clock.

The gates on the capture path (capture queue entries, the order store and the
framer record buffer) open in exactly the cycle of their write, and the input
registers, the edge detection, the order record register, the transport stages
and the framer's output register load in every cycle as before. The 8-cycle
capture latency is therefore unchanged. No gate is in the ``pclk`` domain or in front of a
synchronizer, and the crossings are as before.

After a reset of ``rst_n`` alone the gated registers with a reset are cleared
by the reset itself, and those without one hold stale data that no valid bit
selects: each is loaded before it is read, by the same condition that gates it.

Clock tree
----------

The tree is built as a trunk from the south pin to the middle of the band,
where the west link registers and the east FPGA registers lie the same
distance away, and a balanced tree from there. The pin lies east of the macro
field, so the trunk runs north clear of the macros. It has two ``buf_16``
stages, one at the pin and one at the band centre, about 640 um apart. The
tree's leaves drive at most eight sinks (IHP's fanout limit) within 150 um,
the repeaters stand at most 650 um apart, and the leaves aim at a slew of about
115 ps at the slow corner, below the sign-off limit of 150 ps at the typical
one. Clock gates are sinks of the tree, and the builder balances the branch
behind each gate against the free branches. The SRAM clock pins are taken off
the clock before the tree is built, because the builder would give the macros
a branch of their own whose arrival it does not balance with the flops. Each
is hung on the nearest leaf that has room and whose registers all hang on the
root before the tree is built, so no macro clock sits behind a gate. Where the
nearest such leaf lies more than 150 um away, the leaf's sram pins are joined
through a ``buf_8`` of their own beside the leaf's driver, which keeps the long
wire and the macro's pin capacitance off the leaf's registers.

Full scan uses mux-D scan flops swapped in after the floorplan and stitched by
location after the first global placement. Every flop of the function is on a
chain, the status flags of release 1.3 and 1.4 included. Only the spare flops,
which sit in reset and are never clocked, are left off. Chains 0 to 7 are in the
``clk_base`` domain (1,413 to 1,416 flops each in release 1.4) and chain 8 in
the ``pclk`` domain (90 flops), so no chain mixes clocks, and no chain ends on
the first stage of a synchronizer. The scan shift check counts 11,398 flops on
the routed netlist (runs 045 and 050).
In ``shift`` both clocks run at 25 MHz from their own pins, and ``test_mode``
takes the reset pins straight to the flops.

Scan enable
-----------

``scan_en`` reaches the scan-enable pin of every scan flop and the test enable
of every clock gate, about 11,500 pins in both clock domains. A pattern raises
it for the shift, lowers it for the capture pulse and raises it again, so it
switches between shift clock edges and is timed in ``shift`` as an input of
both clocks. The chip's test controller drives it from a register on the shift
clock, and across the chip it may take up to half the shift period, which
leaves the other half to the block's buffer tree and the flops' setup.

===========  ==============================  ==============  ==============
port         clocks                          external delay  minimum
===========  ==============================  ==============  ==============
``scan_en``  ``clk_base`` and ``pclk``       20.0 ns         0 ns
===========  ==============================  ==============  ==============

The minimum of 0 means the block holds its own scan-enable pins against a
change at the shift clock edge, so the pin has a buffer of its own and no
flop sits on the pin's net. In ``func`` the pin is held at 0.

The ``scan_en`` tree is planned and built after detailed placement and before
the clock tree, in a stage of its own. The buffers that placement put on the
net are taken out first. The tree has a buffer at the pin and two branches
from it. The ``clk_base`` branch has a delay chain, a trunk driver at the centre
of its scan pins and four levels of drivers below it, so each of its pins lies
behind the same number of ``sg13g2_buf_*`` cells. The 90 pins of the ``pclk``
domain take a branch of their own with a repeater and three levels, because
their flops see their clock about 1.3 ns before the ``clk_base`` flops. Behind
the ``clk_base`` delay they would set the worst setup of ``scan_en`` on a path
between the two shift clocks, which the package's timing model reads about
0.5 ns short.
The tree is ``dont_touch`` from then on, because the clock tree and the repairs
after it time ``func``, where ``scan_en`` is held at 0.

================================  ===========  ===========
target                            fast corner  slow corner
================================  ===========  ===========
earliest arrival at a scan pin    1.06 ns      2.28 ns
latest arrival at a scan pin                   18.0 ns
slew, routed                                   0.6 ns
loads per driver                  8            8
levels of drivers below the pin   5            5
================================  ===========  ===========

The latest arrival follows from the 20 ns budget: 20 ns less the setup
uncertainty (0.2 ns), the largest scan-enable setup time of the scan flops and
clock gates (0.78 ns at the slow corner) and the lead of the earliest clock pin
on the mean arrival that the constraints count from (0.95 ns), rounded down.
The earliest arrival follows from hold at the fast corner. ``scan_en`` may
change at the shift clock edge as it enters the block, so its delay to each
scan pin must exceed the clock insertion at that flop (0.92 ns fast, 2.09 ns
slow, release 1.2.1's tree with sign-off parasitics), the largest scan-enable
hold time (0.09 ns fast, 0.14 ns slow) and the 50 ps hold uncertainty. The
constraints count from the mean clock arrival, so a tree that meets this
target passes sign-off with the whole insertion to spare, and it still holds
against a test controller whose clock runs ahead of the block's tree.

Eight loads a driver is the library's fanout limit, which the electrical check
holds every net to, so the ``clk_base`` pins need five levels of drivers and at
least 1,433 leaves. The ``pclk`` branch aims at its own clock's insertion (0.60
ns slow and 0.25 ns fast on release 1.4's layout) with the same hold time,
uncertainty and margin, which its three levels meet without delay cells. The pins are cut in two across the longer side of their box, by count,
until a group holds eight or fewer, and each driver stands at the centre of its
loads. A clock gate's test enable is grouped at the centre of the registers
that the gate clocks, where the clock tree builder moves the gate. Each driver
is sized up from ``sg13g2_buf_1`` until its loads meet 0.4 ns on estimated
wires, and the stage fails above 0.54 ns, which routing's 10% would take to the
0.6 ns target. A chain of ``sg13g2_buf_1`` ahead of the trunk driver adds the
delay for the earliest arrival in one place. Its length is set until the hold
slack on ideal clocks and estimated wires is the insertion plus 0.2 ns at each
corner, since estimated wires overstate the tree's delay and routing takes back
about half of that margin.

The planned tree needs about 1,650 cells against the 2,050 that repair built in
release 1.2.1, so it frees about 400 sites, scattered where the old buffers
stood. Filled with decap they add about 10 pF, so the tree is no real source of
decoupling, and the drop is met as Power grid gives it.

``test_mode`` stays a static mode pin under case analysis in both modes. The
tester sets it once before the first pattern and holds it for the whole test,
so it has no edge to time, and it only selects the reset bypass, which
``shift`` times from the reset pins themselves.

Timing budgets
==============

Port budgets are external delays measured from the mean clock arrival at the
port registers, with a minimum of 0. The setup uncertainty is 0.2 ns and the
hold uncertainty 50 ps.

==========  ============  ==============  =====================================
ports       clock         external delay  left inside the block (period less
                                          delay and uncertainty)
==========  ============  ==============  =====================================
``link*``   ``clk_base``  3.2 ns          3.74 ns
``fpga_*``  ``clk_base``  2.9 ns          4.04 ns
``apb_*``   ``pclk``      8.0 ns          11.8 ns
==========  ============  ==============  =====================================

The minimum input delay of 0 makes hold on the 128 receive data bits the
binding check at the fast corner.

Sign-off times three corners with OCV of 5%. The kit has one fast view of the
SRAM, at -55 C, so the fast corner pairs it with the cells' view at -40 C.

======  ==============  ==============  ================
corner  standard cells  SRAM view       wire capacitance
======  ==============  ==============  ================
slow    1.08 V, 125 C   1.08 V, 125 C   nominal + 12%
typ     1.20 V, 25 C    1.20 V, 25 C    nominal
fast    1.32 V, -40 C   1.32 V, -55 C   nominal - 12%
======  ==============  ==============  ================

Setup and hold are checked at all three corners in both modes. The targets
bind setup at the slow corner and hold at the slow and fast corners.

The SRAM read path starts at the macro clock. The clock-to-output is 5.3 ns at
the slow corner and 5.6 ns with OCV, which leaves 7.14 - 5.6 = 1.54 ns before
setup and uncertainty. After the 0.2 ns uncertainty, the flop's setup and the
wire from the macro pins, about 0.9 ns remains (estimate), so the read register
stands in the channel at the macro pins and takes the data with no logic in
front of it.

Floorplan
=========

The die is a rectangle of about 2:1, long east-west, at 52% starting
utilization. Utilization is the synthesized cell area plus the macros over the
core area, at the floorplan, before scan, the clock tree and repair. The
outline was derived once, from the 0.875 mm2 of cells of the first synthesis at
``CAPTURE_DEPTH`` 1:

``core = (0.770 + 0.875) / 0.52 = 3.163 mm2``, ``height = sqrt(3.163 / 2) = 1.258 mm``,
``width = 2.515 mm``.

Snapped to 333 rows and 5,235 sites, the core is 2,512.80 x 1,258.74 um. The
outline was fixed there at RTL freeze and is a setting of the flow
(``core_width`` and ``core_height``), so a later netlist changes the
utilization and never the die. The floorplan check of CI holds the placed
design to this outline.

========================  ======================  ==========================
quantity                  value                   from
========================  ======================  ==========================
core outline              2,512.80 x 1,258.74 um  fixed at RTL freeze
die outline               2,535.84 x 1,281.42 um  fixed at RTL freeze
synthesized cell area     0.876 mm2               layout run 015
starting utilization      52.04%                  layout run 015
utilization after repair  62.0%                   sign-off run 018
========================  ======================  ==========================

Scan, the clock tree, hold repair and the port buffers raise the utilization
after the floorplan. Decap and fill cells then take every free site and are not
counted.

Macro field
-----------

Each link's two macros face each other with their pins inward across a channel
of 70 um (67.15 um as built, on the row grid), which holds the write
registers, the read registers and the tie cells. The channel was widened from
50 um in layout run 003, because the read buses of the inner tiles leave
through its east mouth. A tile is therefore 702.83 um wide and about
2 x 136.97 + 70 = 344 um high.

The four tiles stand in two columns and two rows at the west end: link 0 north
west, link 1 north inner, link 2 south inner, link 3 south west. A corridor of
110 um separates the columns and a strip of 60 um lies between the west column
and the west edge. The field is 60 + 703 + 110 + 703 = 1,576 um wide. Two
macros cannot stand side by side in half the die width, so the field takes
more than half of it.

The band between the north and south tiles is 1,259 - 2 x 344 = 571 um high
and runs the full die width. It carries the capture path west, the replay path
east and the tile buses. Metal5 is the only signal layer over the macros and
runs east-west, so buffers for those crossings stand in the corridor and at the
east edge of the field.

Placement and pins
------------------

=====  ====  ==================================================================
edge   pins  placement
=====  ====  ==================================================================
west   272   all link pins on the band's west face, north to south in link
             order, 571 um / 272 = about 2.1 um a pin
east   128   FPGA pins, 1,259 um / 128 = about 9.8 um a pin
north  84    APB pins with ``pclk`` and ``presetn`` above the APB block in the
             north east
south  22    ``clk_base``, ``rst_n``, ``test_mode``, scan, east of the field
=====  ====  ==================================================================

Putting the link pins on the band keeps the 60 um strip free for the west
tiles' write buses. The framers, deframers and horizon stand beside the pins at
the west end. The merge sits at the band centre just east of the field, where
the inner tiles' channels open. The west tiles' read buses leave their channels
into the corridor and cross the inner tiles on Metal5. The capture unit, domain
queues and order select are at the east pins, and the east region is
2,513 - 1,576 = 937 um wide. The layout runs in ``runs/`` record how the
channel and corridor widths were checked against the congestion map.

Spare cells
-----------

The block holds pools of spare cells, so that a later fix can be made in the
metal layers alone. The pools of release 1.4 are planned from what the change of
release 1.3 took from the pools of release 1.2 (36 cells, 15 of them at the
registers). Each pool holds at least twice what that change took at its site, by
cell, plus the reserve, and the pools of the four link queues are alike, since
the change took its flag cells from three of them. The merge and framer pools
keep the cells that the ``link_en`` interlock of release 1.1 needed. The reserve
at every site is two ``inv_2``, two ``nand2_1``, two ``nor2_1``, a ``mux2_1``, a
``buf_8`` and two ``dfrbpq_1``, which gives a small function, an inverter pair,
a repeater and a register.

=============  ==========================  ==============================  =====
site           release 1.3 took            pool besides the reserve        cells
=============  ==========================  ==============================  =====
merge          ``buf_8``                   4 ``or2_1``, 4 ``nor2b_2``,     20
                                           2 ``buf_8``
framer (4)     none                        ``nor2b_2``, ``buf_8``          12
registers      3 ``nor2``, 2 ``inv_2``,    6 ``nor2_1``, 4 ``inv_2``,      42
               3 ``and2``, 2 ``and4``,     6 ``and2_1``, 4 ``and4_1``,
               ``mux4``, ``or2``,          2 ``mux4_1``, 2 ``or2_1``,
               ``mux2``, ``nand2``,        2 ``mux2_1``, 2 ``nand2_1``,
               ``dfrbpq``                  2 ``dfrbpq_1``, ``nor4_1``,
                                           ``nor3_1``
capture        ``mux2``, ``inv_2``,        2 ``mux2_1``, 2 ``inv_2``,      18
               ``nand2``, ``dfrbpq``       2 ``nand2_1``, 2 ``dfrbpq_1``
queue (4)      at one queue at most        4 ``nand2_1``, 2 ``mux2_1``,    26
               2 ``nand2``, ``mux2``,      4 ``inv_2``, 2 ``nor2_1``,
               2 ``inv_2``, ``nor2``,      2 ``buf_8``, 2 ``dfrbpq_1``
               ``buf_8``, ``dfrbpq``
read (1 to 3)  the read terms of bits 4    4 ``nor2_1``, 4 ``inv_2``,      22
               and 6: ``nor2``,            2 ``and4_1``, 2 ``buf_8``
               2 ``inv_2``, ``buf_8``,
               ``and4``
=============  ==========================  ==============================  =====

A change of a status bit ends in the read data of the APB path, which leaves the
``pclk`` to ``clk_base`` crossing less than its 7.14 ns. Release 1.3 met it with
a term 257 um (Manhattan) from its read-data register at +0.424 ns, and with a
term 442 um away by only +0.025 ns. The reach of a pool is therefore 250 um, and
the read pools are placed so that every read-data register of the register unit
(``bus_rdata``) and every ``LINK_STATUS`` flag (``dropped`` and ``rx_lost``) and
``OVERFLOW.unsent`` flag lies within 250 um of a pool that holds the read terms.
The spare stage places a read pool at the register that covers most of the
uncovered ones, and repeats until all are covered, at most three times.

The stage prints the count and area of every pool, and the floorplan check
counts them. Every input is tied low through an ``sg13g2_tielo`` of the same pool,
at most eight inputs to a tie cell, and every output is open. The spare flops are plain
``dfrbpq_1`` with ``D``, ``CLK`` and ``RESET_B`` tied low, so they sit in reset,
are never clocked and are no sinks of the tree or members of a scan chain. A
fix that uses one joins its clock pin to a free leaf with room under the fanout
limit and its reset to the synchronized reset of its domain.

The pools follow the data flow, so they are placed where the logic they serve
actually stands, which is known only after global placement. A first pool set
at the floorplan, at the places that this specification gives the framers and
queues, stood 0.7 to 1.7 mm from that logic, because global placement draws
most of each framer and queue towards the merge. The spare stage therefore
runs after global placement. For each site it takes the cell of the served
unit that is nearest that unit's mean position (``spare_logic`` in the flow's
settings), moves off a macro to its nearer edge where that cell is in the
channel, and fills the rows there, at most 40 um wide, with the pool. The
cells are fixed and the pool's cells and nets are ``dont_touch``, so
legalization, repair and the tree leave them as they stand. The floorplan check
of CI counts each pool by cell, and fails when a spare is missing, not fixed,
more than 40 um from the middle of its pool, not tied at its site or driving a
net, when no cell of the logic it serves lies within 40 um of the pool, or when
a read-data register or status flag lies more than 250 um from every read pool.

Revision cells
--------------

The metal revision field ``ID[5:4]`` comes from two ``cetu_revision_bit``
wrappers. In the IHP build each holds an ``sg13g2_tielo`` and an
``sg13g2_tiehi`` side by side, and the bit's net is joined to the one that gives
its value, 0 in release 1.4. The other output stays open. A later metal-only
change raises the revision by moving the net from one cell of a pair to the
other on Metal1, Via1 and Metal2, so the masks of such a change always include
those three. In the sky130 reference the wrapper holds two of the kit's
constant cells in the same way, and both builds read the same value, so the
port traces and the file comparison see no difference beyond the wrappers. The
value is one constant of the package (``METAL_REVISION``), which both wrappers,
the reference model and the testbench take, so the RTL change that goes with a
later metal-only change is that one line.

The pairs are ``dont_touch`` through synthesis. After global placement the spare
stage finds the cells that take each bit, which form the ID term of the read
data, by query, and places the pair in the row beside the nearest of them,
fixed, within 10 um. The routed layout is checked to hold each bit's net on
Metal1, Via1 and Metal2 only, driven by its pair's tie cell and loaded by the ID
term of the read data, so that synthesis has not folded the constant away and
the change of a revision needs no other layer.

Power grid
==========

Metal1 rails follow the rows. Metal5 straps run east-west over the whole core
and cross the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
TopMetal1 straps run north-south and carry the block's supply pins, which the
chip joins from TopMetal2. TopMetal2 stays free for the chip. ``VDDARRAY!`` is
joined to ``VDD``.

The IR limit is 3% per rail (36 mV at the nominal 1.2 V) from the chip's supply
to any cell. The drops of the chip grid and the block grid add, so the budget
is shared. The block's sign-off measures its own grid fed at the TopMetal1 pins
and must stay within the specification's 3%. The design aims at 2% (24 mV) for
the block and leaves 1% (12 mV) for the chip's TopMetal2 straps. The
integration notes state the strap pitch that this split assumes, once the
first grid analysis gives the block's drop.

The slow corner times the cells at 1.08 V, 10% below nominal. Half of that
margin is left to the chip's supply, package and grid, and the other half,
5% (60 mV), is the block's: the drop in its worst functional cycle, VDD drop
and VSS rise together, static and dynamic, must stay within it. The static
limit above is part of this budget.

Worst-cycle drop
----------------

The supply is taken to deliver the cycle's mean current and the on-die
capacitance between ``VDD`` and ``VSS`` the rest, so the dynamic drop is the
deepest fall of the running balance of charge drawn less mean current, over
that capacitance. The static part is sign-off's static drop scaled by the
cycle's power over the workload's. The method is an estimate with one voltage
for the whole block.

The charge of each instance comes from the power table at the typical corner.
The clock tree below a clock gate and the clock pins of its registers draw
charge only in the cycles in which the gate opens, and an SRAM macro only at
an edge that finds a port enabled. The rest scales with the register toggles
of the cycle against the workload's mean, no cell toggling more than once a
cycle. The charge is drawn when the cells switch: the clock tree at the rising
edge over 1.40 ns (mean arrival plus skew), and data, logic and macro accesses
from 1.20 ns to 4.68 ns (the period less the setup slack at the typical
corner). The cells settle as fast at the shift period as at 7.14 ns, so the
same windows hold in ``shift``, where the longer period leaves more of the
charge to the on-die capacitance.

The on-die capacitance is counted from the kit's transistor netlists with the
gate oxide of the "SG13G2 Process Specification", section 2.16, taken at 0.91,
which the kit's device models give for a decap cell in inversion. Decap cells
count their whole gate oxide. A cell that holds in the cycle counts half, since
one device of each complementary pair conducts and holds the next gate across
the rails, and a cell that toggles with probability p counts (1 - p) of it. A
register on an open clock counts only the devices that do not follow the clock,
and in ``shift`` no register counts. A net that holds counts half its wire
capacitance. Each SRAM macro counts its fill capacitors and half the latch
devices of its bit cells (23.7 pF). A circuit simulation of the supply
capacitance of the 25 most used cells over their input states gives 1.10 to
1.77 times the held-cell count, the rest being junction and overlap, which is
not counted.

The functional worst cycle is the cycle of most charge over the whole register
dump of two benches. One is the workload. The other is built to be busiest: it
loops every link back onto itself, maps all 16 domains to all four links, and
after bring-up runs all 16 domains edging together, staggered, and in every
cycle, with a boundary word that inverts all 32 bits each cycle and the stamp
counter carrying out of bit 39 inside the dump. It requires one release a cycle
and a flit on each link in at least 80% of the cycles.

Every clock gate opens together only in ``shift``, where ``scan_en`` holds
every gate's test enable. That case is a simulation of the routed netlist in
``shift`` with the chains loaded with an alternating pattern, which toggles
every scan register in every cycle. Each output toggle of the dump is charged
the energy of the cell's arc in the typical library plus its net's switching
charge, and the case is judged at the shift period of 40 ns against the shift
budget. The shift budget comes from the path of ``shift`` with the least
slack at the slow corner, a setup or a reset recovery check, since a drop slows
the buffers of both alike. On release 1.4's layout that is the reset tree from
``rst_n`` under its 20 ns bound, of which the block holds 6.10 ns with 13.90 ns
of slack (run 050), so the delay inside the block may grow 3.28 times. The
kit's device models (``mos_ss``, 125 C) give that growth for a buffer chain at
0.730 V, so the shift budget is 1.14 - 0.730 = 410 mV. In release 1.3 the
``scan_en`` tree set it: 5.75 ns with 13.18 ns of slack, 3.29 times, 0.729 V
and 411 mV. A drop
that is the same over the block cannot reduce hold between registers, since
every delay of such a path, both clocks included, scales by the same factor.
A drop that differs between regions can, and the lumped estimate cannot show
it, which stays a limitation. The ports launched outside the block are the
exception: at the fast corner a uniform slowing of 6.2%, about 40 mV, would use
0.042 ns of ``scan_en`` hold slack, which the planned tree's trunk delay
covers with its margin.

The planned ``scan_en`` tree frees about 400 sites, so more decap must come
from area, not from the tree. The eco stage fills the free sites of the 100 um
bins that draw more of the busiest cycle's charge than their share of the
capacitance with decap first, in order of charge over capacitance
(``flow/drop_regions.csv``), and the filler then fills every other site.

Grid current density must stay within the DC average limits of the "SG13G2
Process Specification", section 2.15, on every layer and cut of both nets, at
the workload and at the worst functional cycle.

Memories
========

Each link queue holds two macros at the same addresses, ``u_edge_ram`` (edge
word) and ``u_bnd_ram`` (boundary word), eight in all. The wrapper
``cetu_sram_2p`` has a clock, a write port (enable, 8-bit address, 32-bit data)
and a read port (enable, 8-bit address, 32-bit data). In both builds the read
data is valid at the first rising edge after the read.

The IHP build uses ``RM_IHPSG13_2P_256x32_c2_bm_bist`` (702.83 x 136.97 um)
and the sky130 reference uses ``sky130_sram_1kbyte_1rw1r_32x256_8``.

============  ======================================  ========================
pin group     IHP                                     sky130 reference
============  ======================================  ========================
write         port A, ``A_MEN`` and ``A_WEN`` =       port 0, ``csb0`` = not
              write enable, ``A_REN`` low             write enable, ``web0``
                                                      low
read          port B, ``B_MEN`` and ``B_REN`` =       port 1, ``csb1`` = not
              read enable, ``B_WEN`` low              read enable
write mask    both bit masks tied high                ``wmask0`` = 0xF
other inputs  BIST inputs low, ``A_DLY`` and          none
              ``B_DLY`` high
read output   held until the next read                unknown after each
                                                      rising edge
============  ======================================  ========================

The requirements describe the IHP macro's enables as active low and the macro
as having no write mask. The kit's model of ``RM_IHPSG13_2P_256x32_c2_bm_bist``
(its Verilog view, ports and write function) has active-high ``A_MEN``,
``A_WEN``, ``B_MEN`` and ``B_REN`` and a bit mask on each port (``A_BM``,
``B_BM``), and the wrapper follows the model, as the table shows. The design
writes whole words, so both bit masks are tied high and the unused ports of both
macros are tied off in the wrapper. The port traces of the two builds show the
remap right. The same remap is
discussed for another flow in "Adding Memory Blocks Generated By Foundry
Compiler" (the replies on the unused extra ports, which are tied to constants,
and on a foundry macro without a mask port) and in "Using Hammer To Place and
Route a Custom Block" (section 5.6.2, setting up the configuration files).

The sustained workload must give cycle-identical port traces on the sky130
reference netlist and on the IHP routed netlist, and a file comparison of the
two builds must show differences only in the wrapper and clock-cell modules.

Size plan
=========

The size is the standard-cell instance count of the first synthesized netlist
at the slow corner, buffers and ties included, with registers kept by name.
Hold repair and the clock tree come later and are not counted (layout run 003
added 1,355 hold cells, 911 of them within 60 um of a macro).

``CAPTURE_DEPTH`` is set to the value in 1 to 3 that comes nearest the planned
32,000 cells. Synthesis of the current RTL at each depth gives these counts,
each with the eight macros (run 015, at commit 82e864c):

=====  ==========  =================
depth  IHP build   sky130 reference
=====  ==========  =================
1      45,817      33,260
2      51,215      36,229
3      55,280      40,244
=====  ==========  =================

Depth 1 comes nearest and is used. The release rate is the same at every
depth. The cost of depth 1 is the capture limit per domain derived above.

The planned size of about 32,000 cells is an estimate made before synthesis,
and synthesis settings alone move the count by about half. The size figure of
the sign-off limits is therefore 64,000 cells, a ceiling at twice the plan, and
the size check of sign-off allows 1.5 times that figure for the synthesized
netlist without buffers and ties. At depth 1 the IHP build is about 43% above
the plan and well inside the ceiling.

=========================================  =======  ===============================
unit                                       planned  first synthesis at depth 1
=========================================  =======  ===============================
framers (4)                                6,500    13,464
link queues (4)                            4,500    8,723
merge and horizon                          3,500    7,516 + 1,245
deframers (4)                              3,500    5,912
order select and floor                     1,500    2,640
registers, bridge and reset synchronizers  3,000    2,594 + 276 + 4
capture with queues                        5,000    2,088
transport and replay stages                1,000    244 + 240
top level, buffers and ties                3,500    744
total                                      32,000   45,690
=========================================  =======  ===============================

The unit column gives the first synthesis at depth 1 (run 008, before the
release-rule change), in which the framers and the merge with the horizon
account for 12,225 of the 13,690 cells above the plan.

The clock gates of release 1.2 take the hold multiplexers off the gated
registers, so its synthesis at depth 1 gives 44,497 cells for the IHP build and
33,480 for the sky130 reference (run 028). The spare pool is added at
placement and is not in that count.

Known hazards
=============

* The merge loop and its order bits. The one-cycle selection and refill hold
  only with the registered bits and the update rule described above.
* Only member links take part in the release rule. A member link that is not
  connected never gets a valid horizon and blocks every release, so every
  member link must reach RUN and send a bound before anything is replayed.
* A link enabled while replay runs can carry records older than stamps
  already released, when its peer captured records for this chip that it
  could not send while the link was off (for example records held back by a
  third chip's credit). They are released in (stamp, link) order among the
  heads of that time, so ``fpga_rep_time`` goes back. Software therefore
  enables a link while replay runs only toward a peer that has not captured
  since the link was last disabled, and otherwise holds replay on every chip
  of the system first.
* A link disabled at one end only leaves the peer in RUN. The peer's frames
  are ignored and lost here, which ``LINK_STATUS.rx_lost`` shows at this end.
  The bit raises no interrupt, so software must poll it. The peer gets no
  credit and no bound, and once its credits are used its framer holds back
  every record of the domains mapped to the link. A link is therefore still
  taken down on both ends: first removed from ``DOMAIN_LINKS`` on both chips,
  then ``link_en`` cleared on both. The peer's bounds between the two clears
  of ``link_en`` set the bit too, so software clears it once both ends are
  down. Bringing a link up also sets it at the end enabled second, from the
  first end's initialization codes, and a reset of one chip's base domain
  sets it from the peer's bounds, so software clears it once both ends are in
  RUN and reads it as a sign of lost frames only from then on.
* Records of a domain still waiting in the capture queue when ``DOMAIN_LINKS``
  takes the domain's last link away are issued to no link. CAPTURED counts
  them and no LINK_TX_RECORDS does. Each sets ``OVERFLOW.unsent`` of its
  domain, so the loss is seen, but the records are gone. Up to
  ``CAPTURE_DEPTH`` records a domain can be lost so. Software therefore clears
  the domain in ``DOMAIN_EN``, waits until ``DOMAIN_EN.queued`` of the domain
  reads 0, and only then removes the domain's last link. A record issued
  before that read already carries its mask, so none is lost. A count such as
  LINK_TX_RECORDS is no guide, because other domains keep a shared link's
  count moving and a framer without credit stops it while a record waits.
* The stamp counter fans out to every domain queue and the fanout limit of 8
  binds. The counter is replicated near the queues.
* Hold on the 128 receive data bits at the fast corner, with a minimum input
  delay of 0.
* Hold into the SRAMs binds at the slow corner, where the macro needs 0.85 ns
  on the address and 1.0 ns on the data (0.34 and 0.40 ns at the fast corner).
  Hold is repaired at both corners with the SRAM views loaded, with the delay
  cells placed in the channels.
* The capture path crosses about 2.5 mm in two transport stages.
* The SRAM read path leaves about 0.9 ns after the clock-to-output.
* At ``CAPTURE_DEPTH`` 1 a domain that edges again before its previous record
  is issued loses the edge. The rate above bounds it.
* A deframer that has lost the frame alignment can take a data flit for an
  initialization code. This happens after a misparse, for example when the
  link leaves DISABLED in the middle of a peer's frame. An edge word of
  polarity 1 on domains 8 to 11, a boundary word or a bound tail with 0xC or
  0xD in bits [31:28] and zero in bits [27:24] can then move the link to
  INIT2 early, clear the credit count and record a false
  ``LINK_INIT_OFFSET``. The peer's real codes follow every such flit, so the
  offset read once both ends are in RUN is correct. The link protocol model
  types its flits and does not cover this case.
* The grant and clear rules assume that ``tx_data`` and ``rx_credit`` of one
  direction have the same delay, so that a pulse never overtakes the code
  sent before it.
