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
configuration and the design name are all ``cetu``. At about 32,000 cells and
eight macros the block places and routes quickly, and a partition would only
add boundary budgets on the hardest paths (the head paths into the merge and
the capture path across the die). Because there is no hierarchy, no flat
timing run across partition boundaries is needed, and none is made.

=================  ============================================================
item               value
=================  ============================================================
base clock         ``clk_base``, 7.14 ns (140 MHz)
APB clock          ``pclk``, 20 ns, asynchronous to ``clk_base``
modes              ``func`` and ``shift`` (scan shift, both clocks at 40 ns)
resets             ``rst_n`` (base domain) and ``presetn`` (APB domain), active
                   low, asynchronous assertion, synchronous release
sizing parameter   ``CAPTURE_DEPTH``, entries per domain queue, 1 to 3, set to
                   2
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

Each edge is written into its domain queue. A queue that is full drops the edge
and sets ``OVERFLOW[d]`` and the overflow interrupt cause. This is the only
place where an edge can be lost while the links are up.

Order select
------------

The capture-order FIFO receives one 16-bit mask for every cycle in which at
least one edge was written. Its depth is ``16 * CAPTURE_DEPTH``. Order select
takes the lowest set bit of the head mask, issues that domain's queue head and
clears the bit, and pops the mask once it is empty. Records therefore leave in
(stamp, domain) order without any stamp comparison.

A record is issued only when every framer in its link mask shows ready. Each
framer returns ready through a register, and the record buffer behind it covers
the round trip, so backlog waits in the capture queues and never at a framer.
Order select loads the record register with the stamp, domain, polarity,
boundary word and the link mask read from ``DOMAIN_LINKS`` at issue.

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
cycle, whatever lower-bound traffic it carries. Peers derive their horizons
from this figure, so it must never grow.

====  ======================================================================  ============  ===========
edge  register loaded                                                         unit          place
====  ======================================================================  ============  ===========
0     input register (the pin changed in the cycle before)                    capture       east edge
1     previous sample, edge detect, stamp, domain queue and order FIFO write  capture       east
2     record register and floor                                               order select  east
3     transport stage 1                                                       transport     band centre
4     transport stage 2                                                       transport     west end
5     framer record register                                                  framer        west
6     header flit in the ``tx_data`` register                                 framer        west edge
7     edge word flit in the ``tx_data`` register                              framer        west edge
8     peer input register takes the edge word                                 peer          peer
====  ======================================================================  ============  ===========

The record carries the counter value of the cycle between edges 0 and 1. There
is no spare cycle in the table, so a framer starts no lower-bound frame while a
record for its link is in transport stage 1, stage 2 or its record register.
The framer sees this as the stage valid bits gated by its link bit. A
lower-bound frame started before that point has two flits and ends before edge
6, so the header is never delayed.

Transmit framer
===============

Records that reach a framer in RUN enter its record buffer, which is at least
12 entries deep. Ready is low when the free entries are not more than the
records that may still be in flight toward it: the record register, two
transport stages and the ready register, four in all. The remaining 8 entries
let a full frame be assembled.

In RUN the framer chooses the next frame when it is idle. A record frame is
started when a record is buffered and the credit count is at least 1. Its count
is the smallest of 8, the buffered records, the credits and the run of buffered
records that share stamp bits [39:27]. The count is fixed in the header, and
the frame takes that many credits. Otherwise a lower-bound frame is started
when the framer's bound differs from the last bound sent since initialization
and the transport rule above allows it.

The framer's bound is the older, in serial order, of the floor arriving with
transport stage 2 and the oldest unsent record in its buffer or record
register. It is never derived from the counter and the latency bound, because
records can wait behind a stalled link.

The credit counter runs from 0 to 256. A ``tx_credit`` pulse adds one. In a
cycle where a frame starts and a pulse arrives, the count becomes the old count
less the frame's records plus one, and the frame's count is decided from the
old count.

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
record, then the tail, so a frame of n records takes 2n + 2 flits. A
lower-bound frame is two flits. The counter value in an initialization flit is
the sender's counter in the cycle the flit is in its ``tx_data`` register.
Initialization flits need no credit and carry no CRC.

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR), taken over each 32-bit word most significant bit
first. For a record frame it covers the header, every edge and boundary word,
and the upper 16 bits of the tail. For a lower-bound frame it covers flit 0 and
the upper 16 bits of the tail (bound[11:0] and four zero bits). The receiver
compares its result with the tail's CRC field and also requires every reserved
bit to be zero.

Receive path
============

The deframer works on the flit in the input register at the ``rx`` pins. It
decodes a flit type only where a frame can start. The flits inside a frame are
taken by position, because an edge word with polarity 1 on domains 8 to 11, or
any boundary word, can carry 0xC or 0xD in its upper bits.

Each record is passed through a write register and written into the two
macros of its link at the write pointer (8 bits). The edge macro stores the
edge word as received and the boundary macro stores the boundary word. A good
tail moves the commit pointer to the write pointer, which makes the frame's
records readable, and raises the horizon to the last record's stamp. A bad
tail, a protocol error or a gap error returns the write pointer to the commit
pointer, so the records of a bad frame are never committed. Reads go only up
to the commit pointer, so an address is never read in the cycle in which it is
written.

Stamp rebuild
-------------

The deframer forms each record's full stamp from the header's stamp[39:27] and
the edge word's stamp[26:0], and keeps the last stamp written. The queue stores
only the 27-bit offset, and the read side rebuilds the 40-bit stamp from a base
register (the previous rebuilt stamp):

``stamp = prev + ((offset - prev[26:0]) mod 2^27)``, then ``prev = stamp``.

This is exact while consecutive records of one link are less than 2^27 cycles
apart (0.96 s). When a record is written into a queue that holds no
unreleased record, the base is loaded with that record's full stamp, so a long
quiet period on a link costs nothing.

The deframer raises a gap error when the queue is not empty (the write pointer
differs from the release pointer) and ``(stamp - last written) mod 2^40`` is
2^27 or more. A record older than the last written one also falls in this
range and is rejected. On a roll-back the last written stamp returns to the
last committed stamp. A record that arrives with the queue full is a protocol
error, which correct credits prevent.

Prefetch
--------

The read side runs a short pipeline: read address, macro, read register at the
macro pins, skid entry, next entry, head. The read register takes the data of
every read at the first rising edge after the read. The sky130 macro drives its
output unknown after each rising edge while the IHP macro holds it, so no build
may rely on a macro holding its output. A read is issued only when a slot is
free for its data, counting the reads in flight. When one link wins every
cycle its head is refilled every cycle.

Credits return through a counter that sends at most one ``rx_credit`` pulse a
cycle. Every released record adds one. The counter holds its count outside RUN
and sends only in RUN.

Horizon
=======

Each peer link has a 40-bit horizon with a valid bit. It is invalid after
``rst_n`` and after every received initialization code. A good lower-bound
frame sets it to the bound, and a commit sets it to the last committed stamp.
Values from one link never decrease in serial order.

When the local counter is 2^38 or more after the horizon (a serial difference
in [2^38, 2^39), reached after about 32.7 min), the horizon becomes invalid and
only a new bound or commit makes it valid again. Without this rule a link that
stays down for 2^39 cycles would appear to be ahead of every new record and
stop blocking release.

Merge and release
=================

Each link queue presents its head (valid, 40-bit stamp, domain, polarity,
boundary word), its next entry, and a pending bit that is set when committed
records exist that have not reached the head. The winner is the valid,
participating head that is first in (stamp, link) order. It is released when,
for every other link j, one of these holds:

* j has a participating head (that head is then after the winner by
  construction).
* j has no head and nothing pending, its horizon is valid, and the horizon is
  after the winner's stamp, or equal to it with j above the winner's link.

A link with pending records but no participating head blocks every release. A
horizon counts only once the records ahead of it have reached the head,
because a commit raises it while those records are still in the prefetch. At
most one record is released a cycle, and ``CTRL.replay_en`` low stops release
while the queues hold their records.

Note that every link takes part in this rule. A link that is not connected
never gets a valid horizon and blocks every release, so every link must be
brought to RUN.

Merge loop
----------

Selection of the winner and the refill of its head from the next entry complete
in one cycle, with no 40-bit comparison in the loop. The pairwise order bits
between heads are registers. One cycle ahead, the merge computes the order of
each next entry against every other head and against every other next entry,
and the bit that is loaded into a refilled head is selected by the winner of
that cycle. This keeps the bits correct when the winner changes from one cycle
to the next. A head that fills from empty takes part one cycle later, after its
bits are computed, and blocks every release until then.

The release check uses the order bits for links with a head and registered
horizons, one cycle old, only for empty links. This is safe because bounds
only rise. An invalidation reaches the check one cycle late, which is also
safe, because no new record from that link can reach its head in that cycle.
In steady state, with all four heads valid and all next entries filled, the
merge releases one record every cycle, including a run in which one link wins
every cycle.

Per-cycle tables
----------------

The exact per-cycle tables of the prefetch and the merge are fixed together
with the merge pipeline model. The rows below are settled. Entries marked
*open* are filled in from that model and the RTL before RTL freeze.

=====  ==================  ====================================================
cycle  stage               action
=====  ==================  ====================================================
n      read issue          read address presented when the read pointer differs
                           from the commit pointer and a data slot is free
n + 1  read register       takes the macro output of the read at cycle n,
                           always
n + 1  stamp rebuild       *open* (position between read register and next
                           entry)
n + 2  skid entry          loaded from the read register when the next entry
                           cannot take it (*open*: exact condition)
n + 2  next entry          loaded from the skid entry or the read register when
                           empty or when its record moves to the head
m      winner and release  winner from registered order bits, release check
                           from order bits and one-cycle-old horizons
m + 1  head refill         winner's head loaded from its next entry with the
                           order bit selected by the winner
m + 1  release register    loaded with the released record and its link
m + 2  participation       a head filled from empty at m + 1 takes part
                           (*open*: bit timing)
m + 4  replay output       ``fpga_rep_*`` valid, after the release register,
                           two transport stages and the output register
=====  ==================  ====================================================

Link states and re-initialization
=================================

Each link has one state shared by its framer and deframer.

========  =========================================  =========================
state     sends                                      leaves on
========  =========================================  =========================
DISABLED  nothing, grants no credit, ignores flits   ``CTRL.link_en[N]`` set,
                                                     to INIT1
INIT1     INIT1 every 4th cycle                      a received INIT1 or INIT2,
                                                     to INIT2
INIT2     INIT2 every 4th cycle, at least once       a received INIT2 after one
                                                     was sent, to RUN
RUN       frames and credits                         a received INIT1, to
                                                     INIT2, or an error or
                                                     ``CTRL.reinit[N]``, to
                                                     INIT1
========  =========================================  =========================

The exchange was checked with the link protocol model, which settled two
details. A code received in INIT1 before the first INIT1 has been sent is kept,
and the link moves to INIT2 right after sending that INIT1, so the peer always
sees at least one INIT1. In INIT2, a received INIT2 that qualifies makes the
link send one final INIT2 at the next flit slot, outside the 4-cycle cadence,
and enter RUN as it sends it. Without the final INIT2 the peer can be left in
INIT2 when the link delay is short, because its own INIT2 arrived before it had
sent one.

Every received INIT1 or INIT2, in any state but DISABLED, clears the framer's
credit count, drops the deframer's partial frame, invalidates the link's
horizon and records ``LINK_INIT_OFFSET``. A ``tx_credit`` pulse in the same
cycle as a received code is lost in the clear, so the grant never puts a pulse
beside a code flit.

On entering RUN the credit-return counter is loaded with the queue's free
entries (256 less the records held, committed or not yet released). It is
loaded, not added to, because the peer has cleared its count and a release
already counted in the held count would otherwise be granted twice. The grant
leaves as ``rx_credit`` pulses, one a cycle, after the final code. This gives
exactly one grant for each initialization, whatever number of codes the peer
repeats.

Outside RUN a framer sends no records and discards records arriving from
transport, with ready held high, and sets ``LINK_STATUS.dropped``. Records
already buffered are kept and sent after the link returns to RUN. A frame being
sent when the link leaves RUN is abandoned. Its records are lost for that link,
and the peer never commits them.

Link errors
-----------

In RUN the deframer flags these errors (sticky in IRQ_STATUS):

* ``crc_err`` for a CRC mismatch or a reserved bit that is not zero.
* ``proto_err`` for an unknown type at a frame start, a count of 0 or above 8,
  or a record arriving with the queue full.
* ``gap_err`` for a record that breaks the stamp rule of the receive path.

An error drops the partial frame, leaves the horizon at its last good value so
that nothing later is released, and moves the link to INIT1. A peer that
restarts in the middle of a frame is seen the same way, since its INIT1 flits
fill the remaining positions and the tail check fails. ``CTRL.reinit[N]`` moves
an enabled link to INIT1 from any state.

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
#. Enable the links and wait for RUN.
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
abandoned. After release the bridge takes a new request only once the base side
has dropped its acknowledge.

Either reset clears both ends of the handshake. Each side takes the other's
reset through its own synchronizer.

Crossings
=========

Every ``link*`` and ``fpga_*`` port is synchronous to ``clk_base``, because the
FPGAs and the link I/O run from the same base clock. The only asynchronous
boundary is the APB bridge.

==============================  ============  =================================
signal                          direction     method
==============================  ============  =================================
request                         pclk to base  ``cetu_sync``, four-phase
acknowledge                     base to pclk  ``cetu_sync``, four-phase
address, write data, direction  pclk to base  held stable from request until
                                              the acknowledge is seen and the
                                              request dropped, sampled after
                                              the synchronized request
read data, error bit            base to pclk  held stable until the request
                                              drops, sampled after the
                                              synchronized acknowledge
interrupt                       base to pclk  ``cetu_sync``, level
reset indications               both ways     ``cetu_sync``
==============================  ============  =================================

The held buses are not timed as synchronous paths. They are constrained with a
maximum data-path delay of one ``clk_base`` period (7.14 ns), which is shorter
than the two synchronizer edges that separate their launch from their use.

Throughput, capture rate and overflow
=====================================

The merge releases one record a cycle. ``release_per_kcycle`` is measured over
1,000 cycles of the sustained workload in steady state, with every queue
holding records and every horizon ahead of the heads, and must be 1,000.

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
link this allows about 1.9 MHz per design clock (1.1 MHz in a full system). A
single domain alone can run up to about 31 MHz. Short bursts above the rate are
absorbed by the ``CAPTURE_DEPTH`` entries of each domain, the order FIFO and
the framer buffers. A longer excess overflows the domain queue, which drops the
edge and sets ``OVERFLOW[d]``. The next captured edge of that domain then has
the same polarity as the last one replayed, which the FPGA side can detect.

Clocks and scan
===============

``clk_base`` enters at the south edge just east of the macro field and feeds
about 6,000 flops, the sixteen SRAM clock pins and the clock gates. The port
registers at the west link pins and at the east FPGA pins are about 2.2 mm
apart and both must lie within the sign-off skew window of the mean arrival.
The tree is therefore built as a trunk along the band with balanced leaves at
both edges, with the SRAM clock pins on the register tree and a fanout of at
most 8. ``pclk`` enters at the north edge and stays in the APB block.

Clock gates are placed through ``cetu_clock_gate`` on the capture queue
entries (one per domain), the framer record buffers (one per framer) and the
register banks. The test enable of each gate is ``scan_en``.

Full scan uses mux-D scan flops swapped in after the floorplan and stitched by
location after the first global placement. Chains 0 to 7 are in the
``clk_base`` domain and chain 8 in the ``pclk`` domain, so no chain mixes
clocks, and no chain ends on the first stage of a synchronizer. In ``shift``
both clocks run at 25 MHz from their own pins, and ``test_mode`` takes the
reset pins straight to the flops.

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
core area, at the floorplan, before scan, the clock tree and repair. With the
planning estimate of 0.50 mm2 of cells:

``core = (0.770 + 0.50) / 0.52 = 2.44 mm2``, ``height = sqrt(2.44 / 2) = 1.105 mm``,
``width = 2.210 mm``.

The first synthesis replaces the 0.50 mm2 estimate in this formula, and the
outline is fixed at RTL freeze. Scan, the tree and repair then raise the
utilization to about 58%.

========================  ===================  ================
quantity                  planned              from
========================  ===================  ================
synthesized cell area     0.50 mm2 (estimate)  first synthesis
core outline              2,210 x 1,105 um     formula above
utilization after repair  about 58%            first routed run
========================  ===================  ================

Macro field
-----------

Each link's two macros face each other with their pins inward across a channel
of about 50 um, which holds the write registers, the read registers and the tie
cells. A tile is therefore 702.83 um wide and 2 x 136.97 + 50 = 324 um high.

The four tiles stand in two columns and two rows at the west end: link 0 north
west, link 1 north inner, link 2 south inner, link 3 south west. A corridor of
about 80 um separates the columns and a strip of about 60 um lies between the
west column and the west edge. The field is 60 + 703 + 80 + 703 = 1,546 um
wide, rounded to 1,550 um. Two macros cannot stand side by side in half the
die width, so the field takes more than half of it.

The band between the north and south tiles is 1,105 - 2 x 324 = 457 um high
(about 460 um) and runs the full die width. It carries the capture path west,
the replay path east and the tile buses. Metal5 is the only signal layer over
the macros and runs east-west, so buffers for those crossings stand in the
corridor and at the east edge of the field.

Placement and pins
------------------

=====  ====  ==================================================================
edge   pins  placement
=====  ====  ==================================================================
west   272   all link pins on the band's west face, north to south in link
             order, 460 um / 272 = about 1.7 um a pin
east   128   FPGA pins, 1,105 um / 128 = about 8.6 um a pin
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
2,210 - 1,550 = 660 um wide. The channel and corridor widths are checked
against the congestion map at the first placement.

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

The design writes whole words, so the missing write mask of the IHP macro and
the unused ports of both macros are tied off in the wrapper. The same remap is
discussed for another flow in "Adding Memory Blocks Generated By Foundry
Compiler" (the replies on the unused extra ports, which are tied to constants,
and on a foundry macro without a mask port) and in "Using Hammer To Place and
Route a Custom Block" (section 5.6.2, setting up the configuration files).

The sustained workload must give cycle-identical port traces on the sky130
reference netlist and on the IHP routed netlist, and a file comparison of the
two builds must show differences only in the wrapper and clock-cell modules.

Size plan
=========

The size compared with 32,000 is the standard-cell instance count of the first
synthesized netlist, buffers and ties included. Hold repair (about 700 delay
cells at the SRAM inputs) and the clock tree come later and are not counted.

===============================  =============  ===============
unit                             planned cells  synthesized
===============================  =============  ===============
capture with queues at depth 2   5,000          first synthesis
order select and floor           1,500          first synthesis
framers with record buffers      6,500          first synthesis
deframers                        3,500          first synthesis
link queues                      4,500          first synthesis
merge and horizon                3,500          first synthesis
registers, bridge and crossings  3,000          first synthesis
transport and replay stages      1,000          first synthesis
buffers and ties                 3,500          first synthesis
total                            32,000         first synthesis
===============================  =============  ===============

Each step of ``CAPTURE_DEPTH`` moves the count by about 2,000 cells. It is set
after the first synthesis to the value in 1 to 3 that comes nearest 32,000, and
the planned size is corrected if the design is still off with it set. The
release rate is the same at every depth.

Known hazards
=============

* The merge loop and its order bits. The one-cycle selection and refill hold
  only with the registered bits described above.
* The stamp counter fans out to every domain queue and the fanout limit of 8
  binds. The counter is replicated near the queues.
* Hold on the 128 receive data bits at the fast corner, with a minimum input
  delay of 0.
* Hold into the SRAMs binds at the slow corner, where the macro needs 0.85 ns
  on the address and 1.0 ns on the data (0.34 and 0.40 ns at the fast corner).
  Hold is repaired at both corners with the SRAM views loaded, with about two
  delay cells on each of the 336 SRAM inputs, placed in the channels.
* The capture path crosses about 2.2 mm in two transport stages.
* The SRAM read path leaves about 0.9 ns after the clock-to-output.
* A full capture queue loses the edge. The rate above bounds it.
* In INIT1 and INIT2 a deframer has no frame alignment and treats every valid
  flit as a possible code. Flits of a frame that a peer still in RUN sends
  before it sees this link's INIT1 can look like INIT1 or INIT2 (edge words
  of polarity 1 on domains 8 to 11, boundary words, bound tails). Such a flit
  can move the link to INIT2 early and record a false ``LINK_INIT_OFFSET``.
  The peer's real codes follow every such flit, so the offset read once both
  ends are in RUN is correct. The link protocol model types its flits and does
  not cover this case.
* The grant and clear rules assume that ``tx_data`` and ``rx_credit`` of one
  direction have the same delay, so that a pulse never overtakes the code
  sent before it.
