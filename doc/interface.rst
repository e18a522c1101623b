==================
CETU interface
==================

The ``cetu`` block has four link interfaces on the west edge, the FPGA
interface on the east edge, an APB3 slave on the north edge, and clock, reset
and scan pins on the south edge. Every ``link*`` and ``fpga_*`` port is
synchronous to ``clk_base``, and every output port is driven straight from a
flop. The parameter ``CAPTURE_DEPTH`` (1 to 3, 1 in this build) changes no
port and is reported in the ID register.

Ports
=====

Budgets are external delays from the mean clock arrival at the port
registers, with a minimum of 0 ns. Reset values of outputs hold while the
reset of their domain is asserted.

Clock, reset and test
---------------------

============  ===  =====  ========  =====  ===================================
port          dir  width  clock     reset  notes
============  ===  =====  ========  =====  ===================================
clk_base      in   1      own       ..     7.14 ns
rst_n         in   1      async     ..     base reset, released through
                                           ``cetu_reset_sync``
pclk          in   1      own       ..     20 ns, asynchronous to clk_base
presetn       in   1      async     ..     APB reset
test_mode     in   1      static    ..     1 bypasses the reset synchronizers
scan_en       in   1      shift     ..     clock gate test enable, scan enable
scan_in       in   9      shift     ..     chains 0 to 7 on clk_base, 8 on
                                           pclk
scan_out      out  9      shift     0      tied low until chains are stitched
============  ===  =====  ========  =====  ===================================

Link N (N = 0 to 3)
-------------------

=================  ===  =====  ========  =====  ======  =====================
port               dir  width  clock     reset  budget  meaning
=================  ===  =====  ========  =====  ======  =====================
linkN_tx_data      out  32     clk_base  0      3.2 ns  flit
linkN_tx_valid     out  1      clk_base  0      3.2 ns  flit present
linkN_tx_credit    in   1      clk_base  ..     3.2 ns  one pulse grants one
                                                        record entry
linkN_rx_data      in   32     clk_base  ..     3.2 ns  flit
linkN_rx_valid     in   1      clk_base  ..     3.2 ns  flit present
linkN_rx_credit    out  1      clk_base  0      3.2 ns  one pulse frees or
                                                        grants one entry
=================  ===  =====  ========  =====  ======  =====================

FPGA
----

==================  ===  =====  ========  =====  ======  ====================
port                dir  width  clock     reset  budget  meaning
==================  ===  =====  ========  =====  ======  ====================
fpga_clk_in         in   16     clk_base  ..     2.9 ns  design clocks 0..15
fpga_bnd_in         in   32     clk_base  ..     2.9 ns  boundary signals
fpga_rep_valid      out  1      clk_base  0      2.9 ns  one record at most
                                                         a cycle
fpga_rep_link       out  2      clk_base  0      2.9 ns  source link
fpga_rep_domain     out  4      clk_base  0      2.9 ns  domain
fpga_rep_polarity   out  1      clk_base  0      2.9 ns  1 for a rising edge
fpga_rep_time       out  40     clk_base  0      2.9 ns  record stamp
fpga_rep_bnd        out  32     clk_base  0      2.9 ns  boundary word
==================  ===  =====  ========  =====  ======  ====================

APB
---

============  ===  =====  =====  =====  ======  ==============================
port          dir  width  clock  reset  budget  meaning
============  ===  =====  =====  =====  ======  ==============================
apb_psel      in   1      pclk   ..     8.0 ns  select
apb_penable   in   1      pclk   ..     8.0 ns  access phase
apb_pwrite    in   1      pclk   ..     8.0 ns  1 for a write
apb_paddr     in   12     pclk   ..     8.0 ns  byte address, [1:0] ignored
apb_pwdata    in   32     pclk   ..     8.0 ns  write data
apb_prdata    out  32     pclk   0      8.0 ns  read data, valid with pready
apb_pready    out  1      pclk   0      8.0 ns  transfer complete
apb_pslverr   out  1      pclk   0      8.0 ns  error, valid with pready
apb_irq       out  1      pclk   0      8.0 ns  level interrupt
============  ===  =====  =====  =====  ======  ==============================

Link interface
==============

A link sends one 32-bit flit in each cycle that ``tx_valid`` is high. The flit
formats, the CRC and the link states are given in the specification. A peer
must connect its ``tx_data``, ``tx_valid`` and ``rx_credit`` with the same
delay, and ``LINK_DELAY`` must hold that delay in cycles (1 for registers
joined directly).

Credits count record entries, one credit per ``tx_credit`` pulse. A record
frame of n records uses n credits, and a peer grants its whole queue of 256
entries once per initialization, then one credit per released record. The
credit count never exceeds 256 with a correct peer. A pulse is counted at the
third ``clk_base`` edge after it is at the ``tx_credit`` pin, which is the same
delay as an initialization code at ``rx_data``. A received code clears the
count, together with a pulse at the pin in the same cycle, while a pulse in the
next cycle is counted after the clear. ``rx_credit`` is never pulsed in a cycle
in which the same link sends an initialization flit.

A peer stores only stamp bits [26:0] of each record and rebuilds the rest from
the record before it in its queue, which is exact only while that queue is
empty or the record lies less than 2^27 cycles after the one before. A link
that enters RUN while its queue still holds records of an earlier stay
therefore grants no credit until they have been released, so the first credit
of a stay always shows an empty queue. A sender starts a record frame with all
256 credits when the frame's first record lies 2^27 cycles or more after the
record it sent before in the same stay in RUN. The specification's Transmit
framer and Link states give both rules and their cost. Records wait under them
while the peer holds records of the link, for example with replay held there.

In INIT1 and INIT2 a link sends its code as one flit followed by three idle
cycles, starting in the cycle after the state is entered. An INIT2 that
completes the exchange is answered at once by one final INIT2, outside this
period, and the link is in RUN from then on. The counter field of a code is the
sender's counter in the cycle the flit is at ``tx_data``. A preset or
adjustment performed in the two cycles before the flit is not reflected in it.

While ``rst_n`` is low, ``tx_valid``, ``rx_credit`` and ``fpga_rep_valid`` are
low. After release the links are DISABLED and stay silent until
``CTRL.link_en`` is set. A flit that reaches a DISABLED link is ignored and
sets ``LINK_STATUS.rx_lost`` (see Lost flits).

Capture and replay
==================

A change on ``fpga_clk_in[d]`` in the cycle that ends at edge 0 is taken by the
peer as an edge word at edge 8, when the link carries no other record, has
credit and has a delay of one cycle. The record's stamp is the counter value
of the cycle between edges 0 and 1, and its boundary word is ``fpga_bnd_in``
sampled at edge 0.

Records are replayed in (stamp, link) order, and only member links take part.
Link N is a member link from the edge after the performing edge of the write
that sets ``CTRL.link_en[N]``, or from edge e + 1 when that write waits for the
discard of the link's queue (see Queue discard), up to the edge after the
performing edge of the write that clears it. A link that waits
(``LINK_STATUS.waiting``) is not a member link, and a chip with fewer than four
peers replays with its unused links disabled. A record is released once every
other member link either holds a later record at its head, or holds no record
at all (none committed and still in the queue) and has a valid horizon after
the record's stamp. A member link with committed records not yet at its head
holds back every release. For a release decided in cycle m,
``fpga_rep_valid`` and the record fields are valid in cycle m + 4 for one
cycle. Records with equal stamps leave in increasing link order.
``fpga_rep_time`` never goes back in serial order, except when a link is
enabled while replay runs toward a peer that captured records while the link
was off (see Concurrent requests and the specification's known hazards).

APB transfers
=============

The bridge is an APB3 slave. A transfer (``psel`` and ``penable`` high) is held
with ``apb_pready`` low while a request crosses to the base domain and the
acknowledge returns. ``apb_pready`` is high for one ``pclk`` cycle per
transfer, and ``apb_prdata`` and ``apb_pslverr`` are valid in that cycle. The
base domain performs each access once, at one ``clk_base`` edge called the
performing edge below.

==================================================  ======================
transfer                                            ``pclk`` cycles from
                                                    setup to completion
==================================================  ======================
single access                                       6 or 7 (4 or 5 wait
                                                    states), by the phase
                                                    of the clocks
access that follows the previous one at once        6 or 7 (4 or 5 wait
                                                    states), by the phase
                                                    of the clocks
access while the bridge sees ``rst_n`` low          3, with ``apb_pslverr``
==================================================  ======================

``apb_pslverr`` is set, and the access has no effect and reads 0, when:

* the address is not mapped,
* the bridge sees ``rst_n`` low, which includes the first 2 ``pclk`` edges
  after its release,
* the transfer is cut by either reset.

After ``presetn`` and after ``rst_n`` a transfer is held until the base side is
ready again, then completes normally.

A write to a read-only register, or to read-only bits, is ignored without an
error. A read of a write-only register returns 0.

``apb_irq`` is the OR over the set bits of IRQ_STATUS that are also set in
IRQ_ENABLE, computed in the base domain and synchronized to ``pclk`` (two or
three ``pclk`` edges later).

Register map
============

Offsets are byte offsets. Per-link registers repeat at 0x100 + 0x20 * N for
link N. Bits not listed read 0. Offsets not in the map give an error.

========  ================  ======  ============  ==========================
offset    name              access  reset         fields
========  ================  ======  ============  ==========================
0x000     ID                RO      0xCE70_01C1   see ID
0x004     CTRL              RW      0x0000_0000   see CTRL
0x008     IRQ_STATUS        W1C     0x0000_0000   see IRQ_STATUS
0x00C     IRQ_ENABLE        RW      0x0000_0000   same layout as IRQ_STATUS
0x010     STAMP_LO          RO      0x0000_0000   counter[31:0], the read
                                                  latches counter[39:32]
0x014     STAMP_HI          RO      0x0000_0000   [7:0] latched counter[39:32]
0x018     STAMP_PRESET_LO   RW      0x0000_0000   preset[31:0]
0x01C     STAMP_PRESET_HI   RW      0x0000_0000   [7:0] preset[39:32]
0x020     STAMP_CMD         WO      ..            [0] 1 loads the preset
0x024     STAMP_ADJUST      WO      ..            signed 32-bit addend
0x028     DOMAIN_EN         RW/RO   0x0000_FFFF   see DOMAIN_EN
0x02C     OVERFLOW          W1C     0x0000_0000   see OVERFLOW
0x030     DOMAIN_LINKS_LO   RW      0xFFFF_FFFF   domain d (0 to 7) link mask
                                                  at [4d+3:4d]
0x034     DOMAIN_LINKS_HI   RW      0xFFFF_FFFF   domain d (8 to 15) link mask
                                                  at [4(d-8)+3:4(d-8)]
0x038     RELEASED          RO      0x0000_0000   released records, wraps at
                                                  2^32
0x03C     CAPTURED          RO      0x0000_0000   captured records, wraps at
                                                  2^32
0x100     LINK_STATUS       RO/W1C  0x0000_0000   see LINK_STATUS
0x104     LINK_CREDITS      RO      0x0000_0000   [8:0] transmit credit count
0x108     LINK_HORIZON_LO   RO      0x0000_0000   horizon[31:0]
0x10C     LINK_HORIZON_HI   RO      0x0000_0000   [7:0] horizon[39:32]
0x110     LINK_INIT_OFFSET  RO      0x0000_0000   signed 24-bit offset,
                                                  sign-extended to 32 bits
0x114     LINK_DELAY        RW      0x0000_0001   [7:0] link delay in cycles
0x118     LINK_TX_RECORDS   RO      0x0000_0000   records sent, wraps at 2^32
0x11C     LINK_RX_RECORDS   RO      0x0000_0000   records committed, wraps at
                                                  2^32
========  ================  ======  ============  ==========================

ID
--

=======  ==============  ==================================================
bits     name            value
=======  ==============  ==================================================
[3:0]    depth           ``CAPTURE_DEPTH``
[5:4]    metal revision  0 in release 1.5, raised by each later change of
                         the metal layers alone
[7:6]    base revision   3 from release 1.5
[15:8]   major           0x01
[31:16]  part            0xCE70
=======  ==============  ==================================================

Release 1.5 reads 0xCE70_01C1. The base revision changes with the base layers
and the metal revision with a change of the metal layers alone, so software
can tell every build apart. Up to release 1.2.1 ID[7:4] read 0, release 1.3,
a metal-only change of release 1.2.1, read 1 in ID[7:6] (0xCE70_0141), and
release 1.4 read 2 (0xCE70_0181).

CTRL
----

=======  ==========  ==================================================
bits     name        meaning
=======  ==========  ==================================================
[0]      capture_en  1 captures edges
[1]      replay_en   1 allows release, 0 holds the queues
[7:4]    link_en     bit N set moves link N from DISABLED to INIT1 and
                     adds it to the release rule, once the discard of
                     its queue has ended (``LINK_STATUS.waiting``),
                     cleared moves it to DISABLED at once and leaves it
                     out of the rule. Reads back as written
[11:8]   reinit      writing 1 moves link N to INIT1 when
                     ``link_en[N]`` is 1 after the write and the link
                     is not DISABLED, so a clear in the same write
                     wins. Reads 0
=======  ==========  ==================================================

IRQ_STATUS
----------

=======  ==========  ==================================================
bits     name        set by
=======  ==========  ==================================================
[3:0]    crc_err     CRC mismatch or reserved bit set on link N
[7:4]    proto_err   unknown type, bad count or queue overrun on link N
[11:8]   gap_err     stamp gap of 2^27 or more while the queue holds a
                     record, or a stamp going back, on link N, which a
                     correct peer never sends
[12]     overflow    any domain queue dropping an edge
=======  ==========  ==================================================

The overflow bit and ``OVERFLOW[15:0]`` are set by the same event and are
cleared independently.

DOMAIN_EN
---------

=======  ==========  ====  ==================================================
bits     name        type  meaning
=======  ==========  ====  ==================================================
[15:0]   enable      RW    1 captures the edges of domain d (bit d)
[31:16]  queued      RO    domain d's capture queue holds a record that order
                           select has not issued (bit 16 + d)
=======  ==========  ====  ==================================================

A read performed at edge E returns the queue state of the cycle before E. A
record counted in ``queued`` is issued with the link mask of its issue cycle,
so once ``enable[d]`` is cleared and ``queued[d]`` reads 0, no record of domain
d waits and its last link can be removed without loss (see Unsent records).

OVERFLOW
--------

=======  ==========  ==================================================
bits     name        set by
=======  ==========  ==================================================
[15:0]   overflow    domain d's queue dropping an edge (bit d)
[31:16]  unsent      a record of domain d issued with an empty link
                     mask, which goes to no link (bit 16 + d, see
                     Unsent records)
=======  ==========  ==================================================

Both fields are W1C, reset by ``rst_n`` and kept through ``presetn``. Only the
overflow field raises an interrupt, through ``IRQ_STATUS.overflow``.

LINK_STATUS
-----------

=======  =============  ====  ===============================================
bits     name           type  meaning
=======  =============  ====  ===============================================
[1:0]    state          RO    0 DISABLED, 1 INIT1, 2 INIT2, 3 RUN
[4]      dropped        W1C   a record for link N was discarded because the
                              link was not in RUN, buffered records were
                              flushed or a record frame whose tail was not
                              yet sent was abandoned when the link left
                              RUN, or received
                              records were discarded from the queue of a
                              disabled link
[5]      waiting        RO    ``link_en[N]`` is 1 while ``state`` is
                              DISABLED, both taken in the same cycle. Read
                              after the write that sets ``link_en[N]``, it
                              is 1 only while link N waits for the discard
                              of its queue (see Concurrent requests)
[6]      rx_lost        W1C   a flit at ``linkN_rx_valid`` was ignored
                              because link N was DISABLED (see Lost flits)
[8]      horizon_valid  RO    the horizon of link N is valid. Clearing
                              ``link_en[N]`` clears it, and it stays 0 until
                              the first bound or commit after RUN
=======  =============  ====  ===============================================

A bound or commit whose tail is at ``linkN_rx_data`` in cycle T sets the
horizon and ``horizon_valid`` at edge T + 3, so a read performed at edge T + 4
or later returns them.

Register behaviour
==================

Stamp counter
-------------

STAMP_LO returns the counter value of the cycle before the performing edge and
copies bits [39:32] of the same value into STAMP_HI. STAMP_HI returns the last
copy and does not read the counter. The two halves of LINK_HORIZON are read in
separate accesses and are not latched, so software reads HI, LO and HI again,
and repeats when HI changed.

A write of STAMP_CMD with bit 0 set makes the counter equal to the preset in
the cycle after the performing edge. A write of STAMP_ADJUST makes the counter
``counter + 1 + value`` at the performing edge, where value is the written
word taken as signed. The addition is correct in whatever cycle it lands.
A preset or a negative adjustment is written only while ``capture_en`` is 0
and ``DOMAIN_EN.queued`` reads 0, because records captured across a counter
that moves back would reach the framers out of stamp order.

LINK_INIT_OFFSET is recorded at every received initialization code:
``(peer counter[23:0] + LINK_DELAY - local counter[23:0]) mod 2^24``, with the
local counter taken in the cycle the flit is in the input register. It keeps
its value until the next code.

Counters
--------

CAPTURED adds the number of edges written into the domain queues, at the edge
that writes them, so it can step by up to 16. RELEASED adds one per release
decision. RELEASED steps at edge m + 2 for a release decided in cycle m, so a
read performed at edge m + 3 or later counts it.
LINK_TX_RECORDS adds one per edge word sent, counting an edge word at
``tx_data`` with ``tx_valid`` high whatever happens to its frame afterwards,
and LINK_RX_RECORDS adds the count of a frame at its good tail.

Configuration timing
--------------------

A write to CTRL, DOMAIN_EN, DOMAIN_LINKS or LINK_DELAY applies to decisions
made after the performing edge. An edge detected at the performing edge itself
uses the old values. A ``link_en`` bit set while the discard of its link's
queue runs waits for the discard to end (see Concurrent requests). The link
mask of a record is read at issue, so records already issued keep their old
mask. A record issued with an empty mask, after a write that took every link of
its domain away, goes to no link and is lost, and sets ``OVERFLOW.unsent`` (see
Unsent records).

Queue discard
-------------

When ``CTRL.link_en[N]`` is cleared at performing edge P, every record of link
N that is not released by edge P + 1 is discarded from the head in queue order.
This includes a frame whose tail is at ``linkN_rx_data`` in cycle P - 1, which
commits after the write. The first discard is decided in cycle P + 1. A head
loaded from the skid entry is not discarded in its first cycle, as it takes no
part in release then. Each record therefore leaves the head at the first edge
that meets three bounds:

* edge P + 2 or later,
* at least one edge after the record before it,
* for record j of a frame whose tail was at ``linkN_rx_data`` in cycle T
  (j = 0 for the first), edge T + 9 + j or later. The commit pointer moves at
  edge T + 3 and the first record reaches the head at edge T + 7.

Edge e is the edge at which the last record leaves the head, and each record
sets ``LINK_STATUS.dropped``. For Q records discarded, e = P + 1 + Q when every
tail was at ``linkN_rx_data`` in cycle P - 7 or earlier, as in a queue at rest.
In every case e is at least P + 1 + Q and at most P + 7 + Q. The upper bound
is reached by a frame of n records whose tail is at ``linkN_rx_data`` in cycle
P - 1 in an otherwise empty queue, which gives e = P + 7 + n, at most P + 15.

Lost flits
----------

A flit at ``linkN_rx_valid`` in cycle T enters the deframer's input register at
edge T + 1. When link N is DISABLED in cycle T + 1, which is the state that a
read of LINK_STATUS performed at edge T + 2 returns, the flit is ignored and
sets ``LINK_STATUS.rx_lost`` at edge T + 2. A read performed at edge T + 3 or
later returns 1. Every ignored flit sets the bit, initialization codes and the
flits that arrive while link N waits for its discard included. A flit taken in
INIT1, INIT2 or RUN never sets it, and an idle cycle never does.

The bit raises no interrupt, so software polls it. A write of 1 to bit 6
performed at edge C clears it, and a write of 0 leaves it. When an ignored flit
sets the bit at edge C as well, the set wins (see Concurrent requests). The bit
is 0 after ``rst_n`` and keeps its value through ``presetn``. When ``rst_n``
rises in cycle R, the first flit that can set it is the one at
``linkN_rx_valid`` in cycle R + 2, because the base domain leaves reset
through its synchronizer.

The state moves with the writes of ``CTRL.link_en[N]`` as given in Concurrent
requests, so a flit at ``linkN_rx_valid`` in cycle T around a write performed
at edge P counts as follows. Edge e is the edge at which the discard takes the
last record of link N from the head (see Queue discard).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - write performed at edge P
     - flit in cycle T
     - ``rx_lost``
   * - clears ``link_en[N]``
     - P - 1 or earlier
     - not set, the link takes the flit
   * - clears ``link_en[N]``
     - P or later
     - set at edge T + 2, the first at P + 2
   * - sets ``link_en[N]`` with nothing left to discard
     - P - 1 or earlier
     - set at edge T + 2, the last at P + 1
   * - sets ``link_en[N]`` with nothing left to discard
     - P or later
     - not set, taken in INIT1
   * - sets ``link_en[N]`` while the discard runs, or at edge e - 1 or e
     - e - 1 or earlier
     - set at edge T + 2, the last at e + 1
   * - sets ``link_en[N]`` while the discard runs, or at edge e - 1 or e
     - e or later
     - not set, taken in INIT1

A write at edge e - 1 therefore counts the flit of cycle P = e - 1, which a
write with nothing left to discard would take. A ``reinit[N]`` written with the
clear, link N in RUN, moves link N to INIT1 at edge P itself, so the flit of
cycle P - 1 is neither taken nor counted: its frame is discarded (see
Concurrent requests) and the bit stays 0. Flits from cycle P on set the bit as
for a clear alone, since link N is DISABLED from edge P + 1 in both cases. A
clear written while link N waits leaves it DISABLED, so every flit keeps
setting the bit.

A link whose peer was enabled first is DISABLED while the peer sends its
initialization codes, and a peer in RUN sends bounds while this end's base
domain is in reset, so the bit can read 1 after a normal bring-up. Software
clears it once both ends are in RUN, and from then on a 1 means that frames
were lost.

Unsent records
--------------

A record leaves its domain queue at edge I and takes the link mask of the
cycle before edge I, so a DOMAIN_LINKS write performed at edge W gives its new
mask to the records that leave at edge W + 1 or later. A record of domain d
whose mask is empty goes to no link. CAPTURED has counted it, no
LINK_TX_RECORDS counts it, and it sets ``OVERFLOW.unsent[d]`` (bit 16 + d) at
edge I + 1. A read performed at edge I + 2 or later returns 1.

Only records captured before the write can be issued with an empty mask,
because an edge of a domain without links is not captured. An edge detected at
edge W itself still uses the old mask and is captured, so it can be lost and
set the bit. Up to ``CAPTURE_DEPTH`` records a domain can be lost, 8 times
``CAPTURE_DEPTH`` after one write of DOMAIN_LINKS_LO or DOMAIN_LINKS_HI and 16
times in all, each setting its domain's bit again. Software avoids the loss by
clearing the domain in DOMAIN_EN and waiting for ``DOMAIN_EN.queued`` to read
0 before it removes the domain's last link.

The bit raises no interrupt, so software polls it. A write of 1 to bit 16 + d
performed at edge C clears it, and a write of 0 leaves it. When a record sets
the bit at edge C as well, the set wins (see Concurrent requests). The bit is
0 after ``rst_n`` and keeps its value through ``presetn``.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - W1C write to IRQ_STATUS, OVERFLOW or LINK_STATUS.dropped at the edge
       where hardware sets the same bit
     - the bit stays set
   * - W1C write to ``OVERFLOW.unsent[d]`` performed at edge C, with a record
       of domain d issued with an empty mask at edge C - 1
     - the bit stays set. A record issued at edge C sets it again at edge
       C + 1
   * - DOMAIN_LINKS write performed at edge W that empties domain d's mask,
       with a record of domain d leaving its queue at edge W
     - the record takes the old mask and is sent. A record leaving at edge
       W + 1 or later is unsent and sets ``OVERFLOW.unsent[d]``
   * - W1C write to LINK_STATUS.rx_lost performed at edge C, with an ignored
       flit at ``linkN_rx_valid`` in cycle C - 2
     - the bit stays set. The clear removes only the sets of flits up to
       cycle C - 3, and a flit in cycle C - 1 sets the bit again at edge C + 1
   * - STAMP_CMD and STAMP_ADJUST in one cycle
     - cannot occur, the bridge performs one access per request
   * - STAMP_CMD then STAMP_ADJUST, or the reverse, in consecutive transfers
     - applied in order, each at its own performing edge
   * - hardware increment at the edge that performs STAMP_ADJUST
     - both apply (``counter + 1 + value``)
   * - hardware increment at the edge that performs STAMP_CMD
     - the preset replaces the increment
   * - write to a counter register in the cycle hardware updates it
     - write ignored, update applied, no error
   * - read of a counter in the cycle hardware updates it
     - returns the value before the performing edge
   * - APB transfer while ``rst_n`` is low
     - ``apb_pslverr``, no effect, read data 0
   * - APB transfer started in the first 2 ``pclk`` edges after ``rst_n``
       rises
     - ``apb_pslverr``, no effect, read data 0
   * - later APB transfer after ``rst_n`` rises
     - held with ``apb_pready`` low until the base side is ready, then
       completed normally
   * - APB transfer in the first ``pclk`` cycle after ``presetn`` rises
     - held with ``apb_pready`` low until the base side is ready, then
       completed normally
   * - write cut by ``presetn``
     - completed whole or no effect, configuration otherwise kept
   * - two links' records with equal stamps
     - released in increasing link order, whatever their arrival order
   * - equal stamp on a head and on another link's horizon
     - the head is released only if its link number is below the horizon's
   * - ``tx_credit`` pulse in the cycle a record frame starts
     - frame count decided from the old count, pulse added in the same cycle
   * - ``tx_credit`` pulse at the pin in the cycle an initialization code is
       at ``rx_data``
     - the pulse is lost in the clear
   * - ``tx_credit`` pulse at the pin in the cycle after the code
     - counted after the clear
   * - INIT1 received in RUN while a frame is being sent
     - the frame is abandoned at once, the record buffer is flushed, the
       records are lost for that link and set ``LINK_STATUS.dropped``, the
       link goes to INIT2
   * - INIT2 received in RUN while a frame is being sent
     - the frame completes, the credit count is cleared, the link stays in RUN
   * - 0xC or 0xD in the upper bits of a flit inside a received frame
     - taken as frame data, never as a code
   * - ``link_en`` cleared while a frame is being sent
     - link DISABLED at once, frame abandoned and buffer flushed
   * - ``reinit`` and ``link_en`` set in one write
     - the link goes to INIT1 (after the discard of its queue, when one
       runs), ``reinit`` has no effect on a link whose ``link_en`` is 0
   * - ``reinit[N]`` written with ``link_en[N]`` cleared in one write, link
       N in RUN
     - the clear wins, link N is DISABLED from the edge after the performing
       edge and sends no code. It leaves RUN at the performing edge itself,
       one edge earlier than for a clear alone, so a tail at
       ``linkN_rx_data`` in the cycle that ends at the performing edge is
       discarded with its frame
   * - ``link_en[N]`` cleared while ``replay_en`` is 1
     - from the second ``clk_base`` edge after the performing edge, releases
       no longer wait for link N and its horizon reads invalid. A frame whose
       tail is at ``linkN_rx_data`` in the cycle that ends at the performing
       edge, or earlier, is committed; a later tail is discarded with its frame.
       Every record in link N's queue is discarded from the head, one a cycle,
       and sets ``LINK_STATUS.dropped`` (see Queue discard)
   * - ``link_en[N]`` cleared while ``replay_en`` is 0
     - the same, the queue is emptied without release, and link N is left out
       of the release rule when ``replay_en`` is set
   * - ``link_en[N]`` set while ``replay_en`` is 1, with nothing of link N
       left to discard
     - no wait, link N goes to INIT1 at the next edge. Release stops from the
       second edge after the performing edge until link N reaches RUN and its
       peer's first bound or commit arrives, because its horizon is invalid
       until then. Records that the peer captured while the link was off can
       be older than records already released and then leave out of stamp
       order (see the specification's known hazards)
   * - ``link_en[N]`` set while ``replay_en`` is 0, with nothing of link N
       left to discard
     - no wait, link N initializes, and is in the release rule when
       ``replay_en`` is set
   * - ``link_en[N]`` set while ``replay_en`` is 1 and link N's discard runs
       (records of link N left in its queue, read stages or head after
       ``link_en[N]`` was cleared). Edge e is the edge at which the discard
       takes the last of them from the head (see Queue discard)
     - ``CTRL.link_en`` reads back 1, but link N waits in DISABLED: it sends
       nothing, ignores every flit including initialization codes, grants no
       credit, LINK_CREDITS reads 0, its horizon reads invalid, and releases
       do not wait for it. The discard goes on, one record a cycle, setting
       ``LINK_STATUS.dropped``. Link N then acts as if the write had been
       performed at edge e: it goes to INIT1 at edge e + 1, and release stops
       from edge e + 2 as in the row for nothing left to discard. A read of
       LINK_STATUS performed after the write and at edge e + 1 or earlier
       shows ``state`` 0 and ``waiting`` 1, a later one shows the new state
       and ``waiting`` 0. No record committed after the write is discarded
   * - ``link_en[N]`` set while ``replay_en`` is 0 and link N's discard runs
     - the same, the discard goes on without release, link N goes to INIT1 at
       edge e + 1 and initializes, and is in the release rule when
       ``replay_en`` is set
   * - ``link_en[N]`` set at edge e, or at edge e - 1, with ``replay_en`` 0
       or 1
     - at edge e no wait, link N goes to INIT1 at edge e + 1 as with nothing
       left to discard. At edge e - 1 the link waits one cycle and also goes
       to INIT1 at edge e + 1
   * - ``link_en[N]`` cleared again while link N waits, with ``replay_en`` 0
       or 1
     - link N stays DISABLED and out of the release rule, reads after the
       write show ``waiting`` 0, and the discard goes on. A later write of 1
       waits again while records are left, or takes effect at once
   * - ``reinit[N]`` written while link N waits (``link_en[N]`` kept at 1),
       with ``replay_en`` 0 or 1
     - no effect, ``reinit`` has no effect on a link that is DISABLED. Link N
       still goes to INIT1 at edge e + 1
   * - ``replay_en`` set or cleared while link N waits (``link_en[N]`` kept
       at 1)
     - the wait and the discard go on unchanged, since the discard does not
       depend on ``replay_en``, and link N goes to INIT1 at edge e + 1. Set:
       the other member links release without waiting for link N, and
       release stops from edge e + 2 as above. Cleared: no further release,
       and link N is in the release rule when ``replay_en`` is set again
   * - every ``link_en`` bit 0 while ``replay_en`` is 1
     - nothing is released, and the queues are emptied without release
   * - ``replay_en`` cleared with records in the replay stages
     - no further release, records already released leave on the port
