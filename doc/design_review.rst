=============
Design review
=============

Each finding below is a case in which the plan, as first written, fails. The
fix column gives the change, and the specification states the result. Rows R1
to R15 come from the review of the first plan and rows S1 to S5 from the
review of the changed plan. Rows M1, M2 and B1 are faults that the link
protocol model and the testbench found in the implementation. Row F1 is a fault
found after RTL freeze, and rows L1 to L9 come from the review of the release
rule that fixed it, which worked cases through the requirements and the changed
specification alone. Rows L11 to L16 come from the review of the ``link_en``
interlock, which likewise worked cases through the requirements and the changed
specification alone. Rows G1 to G3 are faults of the hand-off package found
when it was read as a chip top reads it. Rows H1 to H5 are findings on release
1.1 that release 1.2 answers, and rows C1 to C9 come from the review of the
changed clock plan of release 1.2 (clock gating and the planned tree), which
worked cases through the requirements and the changed specification alone,
before the gated RTL was committed. Rows J1 to J7 are findings on release 1.2
that release 1.2.1 answers. Rows K1 to K3 and K6 to K9 come from the review of
release 1.3's specification change and gate-level plan, which worked cases at
the limits and mode changes through them before the patch was signed off, and
rows K4 and K5 are the benches that release 1.3 asks for. Rows N1 to N8 are
findings on release 1.3 that release 1.4 answers, and rows P1 to P13 come from
the review of release 1.4's changed specification and layout plan, which worked
cases at the limits and mode changes through the requirements, the changed
specification and the plan before the RTL was written. Rows Q1 to Q7 are
findings on release 1.4 that release 1.5 answers. Bench runs are named by
their test, and layout runs are recorded in ``runs/``.

The review of the changed release rule found these points sound: the winner
loop, which gains one input and no comparison, the member register one cycle
behind the write, re-initialization against disabling, enabling a link while
replay is held, credits across a disable and enable, stale horizons, a reset of
either domain, the fixed capture latency, and equal stamps against a
horizon.

The review of release 1.3 found these points sound: the edge at which the flag
sets against the RTL, a set against a clear of one link and of another, a write
of 0, every row of the table of flits around ``link_en`` writes but the one of
K6, both resets, the address decode of the gate-level OR terms, which fire
only on a LINK_STATUS or ID read, the functions of the spare cells as the plan
uses them, and the flag flops' clock, which no gate stops, and reset, which is
``rst_base_n`` with its polarity.

The review of release 1.4 found these points sound. ``OVERFLOW.unsent`` sets
at the right edge, and the first read that returns it is the right one, because
the record register of order select takes the mask of the cycle before issue. A
``DOMAIN_LINKS`` write at W - 1, W and W + 1 and an edge detected at W behave as
the concurrent requests give them, and so does a partial mask change, which
only changes which framers the record waits for. The bound of
``CAPTURE_DEPTH`` lost records a domain holds. A set against a clear on one
edge, a write of 0 and a write with [31:16] at 0 all work, since APB3 always
writes whole words. The interrupt is right, because only the overflow field
sets ``IRQ_STATUS.overflow``. A reset of ``rst_n`` alone clears the field and
sets nothing after it, because ``order_valid`` qualifies the record fields that
have no reset. A reset of ``presetn`` alone keeps the field. No reset touches
the ID value 0xCE70_0181. The clock gates' test enables are safe because their
clock pins sit above their flops in the tree, so a trunk delay that meets hold
at the flops also meets it at the gates. The trunk delay fits the 20 ns
budget with room, since release 1.2's repair tree already left 13.19 ns at the
slow corner. The open output of the unused tie cell passes LVS, as the open
outputs of the spare cells already do.

The review found these points sound: the IHP macro mapping, the read path
margin of about 0.9 ns once OCV is counted, the pin counts per edge, the
release rate of four links at two records a frame, and the cell count of the
fanout-limited clock trees.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 31 20

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A commit raises an empty link's horizon past records still in its
       prefetch, so another link's later head is released first.
     - high
     - A link with committed records not yet at its head blocks every release.
     - ``bench run test=order``, merge pipeline model (``make model``)
   * - R2
     - With equal stamps, a horizon equal to the stamp lets a higher link's
       record out ahead of a lower link's record that arrives later.
     - high
     - Release in (stamp, link) order, a lower link's bound must be strictly
       past the stamp.
     - ``bench run test=order``, merge pipeline model (``make model``)
   * - R3
     - A head filling from empty in the cycle another head changes has no
       order bit against it, so the wrong record goes first or the merge
       stalls.
     - high
     - A head that fills from empty takes part one cycle later and blocks
       release until then.
     - ``bench run test=order``, merge pipeline model (``make model``)
   * - R4
     - Framers could not stop order select, so a burst into a link without
       credit lost records at the framer with no flag.
     - high
     - Registered ready from each framer and a record buffer covering the
       round trip. Backlog waits in the capture queues.
     - ``bench run test=backpressure``
   * - R5
     - A lower bound taken from the counter and the latency figure passes
       records still waiting in the capture queues.
     - high
     - Order select sends a floor stamp, and a framer's bound is the older of
       the floor and its oldest buffered record.
     - ``bench run test=capture``
   * - R6
     - Counted from the pin change, the edge word uses all 8 cycles, and a
       lower-bound flit ahead of the header makes it 9.
     - high
     - Latency defined to the edge at which the peer takes the edge word. No
       lower-bound frame starts while a record for the link is in transport.
     - ``bench run test=capture``
   * - R7
     - After win, lose, win on one link, a read taken two edges late is held
       by the IHP macro but unknown on the sky130 model, so port traces
       differ.
     - high
     - The read register takes every read at the first edge after it, with a
       skid entry in the prefetch.
     - ``bench run test=order`` (its winning-run cases), port traces of the sky130 reference and
       the placed IHP netlist (4,244 cycles, no mismatch)
   * - R8
     - A one-cycle tournament of 40-bit compares over 16 domain queues needs
       11 to 13 ns against 7.14 ns.
     - high
     - A capture-order FIFO of edge masks gives stamp order with no compare.
     - ``bench run test=capture``, setup at first placement
   * - R9
     - ``rst_n`` alone in mid-traffic leaves credits lost or granted twice, a
       deframer in mid-frame and stamps far behind the peers.
     - high
     - Link re-initialization by an INIT flit exchange, horizon cleared on
       every code, links DISABLED until software enables them.
     - ``bench run test=reset_base``, link protocol model (``make model``)
   * - R10
     - One bit error drops a frame with no retry, and a lower bound without a
       CRC can jump a horizon by 1.9 s.
     - high
     - A CRC error sets a sticky flag and interrupt, holds the horizon and
       re-initializes the link. Lower-bound frames carry the CRC.
     - ``bench run test=crc``, link protocol model (``make model``)
   * - R11
     - Toggle handshakes with separate resets give spurious or late writes,
       depending on the parity of the write count.
     - high
     - Registers in the base domain, a four-phase handshake, both ends cleared
       by either reset, a cut transfer ends with ``apb_pslverr``.
     - ``bench run test=reset_apb``, ``bench run test=reset_base``
   * - R12
     - Across the 2^40 wrap unsigned order releases stamp 1 before
       0xFF_FFFF_FFFD, and a raise-only horizon ignores bounds for 2 h.
     - high
     - Serial-number comparison modulo 2^40 everywhere, stamp counter preset
       through APB.
     - ``bench run test=wrap``
   * - R13
     - The outline was sized at 52% on the final cell area, so the floorplan
       would start at 46%.
     - medium
     - Outline sized from the synthesized area and the macros.
     - utilization check at the floorplan, 52.00% in layout run 001
   * - R14
     - Link pins beside their tiles send 136 nets through the 60 um west
       strip, which the write buses also need.
     - medium
     - All 272 link pins on the band's west face in link order.
     - global route overflow in layout runs 001 to 003
   * - R15
     - SRAM input hold binds at the slow corner, and delay cells sized at the
       fast corner leave -0.08 to -0.21 ns on 336 nets.
     - medium
     - Hold repaired at both corners with the SRAM views loaded.
     - hold after the tree at both corners in layout run 003, sign-off
       hold at the slow corner
   * - S1
     - After one chip's ``rst_n`` a preset from ``pclk`` lands in an unknown
       cycle, and the chip's stamps are silently off by the error.
     - high
     - INIT flits carry the sender's counter, LINK_INIT_OFFSET reports the
       difference, and software adds it with STAMP_ADJUST.
     - ``bench run test=realign``
   * - S2
     - Each repeated initialization flit grants the free entries again, so a
       peer ends with more credits than entries.
     - high
     - Two codes, INIT1 then INIT2, every code clears the credit count, and
       the free entries are granted once after the last code.
     - ``bench run test=realign``, link protocol model (``make model``)
   * - S3
     - A next-entry order bit computed against a departed head goes stale
       when the winner changes, and the merge hangs.
     - high
     - Next entries are also compared with each other, and the stored bit is
       selected by the current winner.
     - ``bench run test=order``, merge pipeline model (``make model``)
   * - S4
     - An APB write cut by ``presetn`` can take effect, or the base side can
       sample cleared address and data.
     - high
     - Address, data and direction are held in flops that ``presetn`` does
       not clear, and a cut write completes whole or has no effect.
     - ``bench run test=reset_apb``
   * - S5
     - A link down for 2^39 cycles has a horizon that appears to be ahead of
       every new record and stops blocking release.
     - high
     - A horizon 2^38 or more behind the counter becomes invalid until a new
       bound or commit.
     - ``bench run test=stale``
   * - M1
     - Without a final INIT2, an end that enters RUN on the peer's INIT2 can
       leave the peer in INIT2 for good when the peer's reply arrives before
       its next INIT2 is due.
     - high
     - A qualifying INIT2 is answered at once by one final INIT2, and the
       link enters RUN as it sends it.
     - link protocol model (``make model``), planted fault 1, and
       ``bench run test=realign`` with a peer 16 cycles away
   * - M2
     - A re-init in the cycle before the peer's last INIT2 arrives loses the
       code, so the link reaches INIT2 without sending INIT1 and both ends
       wait forever.
     - high
     - A code received before the first INIT1 is sent, also in the cycle that
       enters INIT1, is kept and acted on after that INIT1.
     - link protocol model (``make model``), planted fault 4, and the
       re-init sweep of ``bench run test=crc``
   * - B1
     - A credit that the peer grants in the cycle after its final INIT2 is
       cleared by that code, so the framer holds one credit less than the
       peer has free entries.
     - medium
     - ``tx_credit`` passes two register stages, the same delay as a code
       through the deframer, so the pulse is counted after the clear.
     - ``bench run test=backpressure``, ``bench run test=realign``
   * - F1
     - A board with three FPGAs enables links 0 and 1 only. Links 2 and 3 stay
       DISABLED, their horizons never become valid, and the merge never
       releases a record, so replay stops for good.
     - high
     - Only links with ``CTRL.link_en`` set take part in the release rule. The
       merge registers the enables as a member mask outside the compare loop.
     - ``bench run test=members`` (one, two and three links), merge model
       (``make model``) planted fault 3
   * - L1
     - Link 1 is disabled while its head of stamp 1000 waits, link 0's head
       1010 is released, and when link 1 is enabled again its held 1000 leaves
       after 1010.
     - high
     - The records of a non-member link are discarded from its head, one a
       cycle, and set ``LINK_STATUS.dropped``.
     - ``bench run test=members`` (244 records discarded, 12 disables under
       full traffic), merge model planted fault 5
   * - L2
     - A peer captured a record of stamp 1000 that it could not send while the
       link was disabled (held by a third chip's credit). Stamps up to 1500 are
       released meanwhile, and the record arrives after the link is enabled
       again and leaves out of order.
     - high
     - None in hardware, since the block cannot know what its peer holds. The
       specification lists it as a hazard, and software enables a link while
       replay runs only toward a peer that has not captured since the link was
       last disabled, or holds replay on every chip first.
     - stated in the specification's known hazards, no run
   * - L3
     - Records held in a disabled link's queue for 2^27 cycles or more make
       the link's next frame fail the gap rule, and after 2^39 cycles read as
       later than every live stamp.
     - medium
     - Removed by the fix of L1, since no record is held.
     - ``bench run test=members``
   * - L4
     - The interface manual's release rule left out the pending condition, so
       a bench written from it would release a head while an older committed
       record of another link was still in its prefetch.
     - medium
     - The interface manual now names the pending condition as the
       specification does.
     - ``bench run test=order``, merge model planted fault 2
   * - L5
     - Two rows of the outcome table gave different outcomes for a link
       enabled again with records held.
     - medium
     - Rows rewritten for the discard rule, one row per change of ``link_en``.
     - ``bench run test=members``
   * - L6
     - A link disabled at one end leaves the peer in RUN, whose frames are lost
       without a flag and whose framer stops once its credits are used.
     - medium
     - The specification states the peer's outcome and the bring-down order
       for both ends.
     - stated only, no run
   * - L7
     - The cut-off for a frame in flight when ``link_en`` is cleared was not
       given.
     - low
     - A frame whose tail is at the pins up to the performing edge is
       committed, a later one is discarded.
     - ``bench run test=members``
   * - L8
     - "Invalid while ``link_en`` is 0" read as a gate, under which the old
       horizon would come back valid on enable.
     - low
     - Clearing ``link_en`` clears the valid bit, which stays clear until the
       first bound or commit after RUN.
     - ``bench run test=members``
   * - L9
     - The link state table had no transition to DISABLED.
     - low
     - The specification states that clearing ``link_en`` moves the link to
       DISABLED from any state.
     - ``bench run test=members`` (links leave and return)
   * - L10
     - The merge pipeline model found that a link enabled again before the
       discard has emptied its queue lets the remaining records take part at
       once, before its horizon is valid, so they can leave out of order.
     - medium
     - First a software rule, ``link_en`` kept at 0 for at least 300 cycles,
       which empties a full queue. An interlock has replaced the rule: a
       ``link_en`` bit set during the discard takes effect only once the
       discard has emptied the queue, read stages and head.
     - merge model (``make model``), planted fault 5, and ``bench run
       test=members``, which enables a link again 302 cycles after the
       disable with about 250 records in the queue
   * - L11
     - Every outcome of a write of 1 during the discard is counted from edge
       e, at which the last record leaves the head, but the interface manual
       said only "one a cycle", so a testbench could not predict the INIT1
       edge of a write near e.
     - medium
     - The interface manual gives the discard timing: first record at edge
       P + 2 at the earliest, a head loaded from the skid entry not discarded
       in its first cycle, record j of a frame with its tail at the pins in
       cycle T at edge T + 9 + j at the earliest, e = P + 1 + Q for a queue
       at rest and between P + 1 + Q and P + 7 + Q in every case.
     - ``bench run test=members,reenable``
   * - L12
     - Records written but not committed at the clear are outside the hold
       term, and the specification did not list leaving RUN as a roll-back
       cause, so a first good tail of the new session could commit them and
       the first grant would fall short of 256.
     - medium
     - The specification states that leaving RUN drops the partial frame, with
       the last flit taken in the cycle that ends at the performing edge and
       the write pointer back at edge P + 3, long before the next write. The
       hold term is unchanged.
     - ``bench run test=members,reenable``
   * - L13
     - The interface manual said that ``fpga_rep_time`` never goes back, while
       the outcome table and the known hazards allow it for a link enabled
       during replay toward a peer that captured while the link was off.
     - medium
     - The sentence names that exception.
     - stated only, no run
   * - L14
     - The CTRL table and the specification gave different precedence for
       ``reinit`` written together with a clear of ``link_en``, so a link in
       RUN could be read as going to INIT1 or to DISABLED.
     - low
     - One rule in both: ``reinit`` acts only when ``link_en`` is 1 after the
       write and the link is not DISABLED, so the clear wins. The outcome
       table gives the cut-off of that write, one edge before a clear alone.
     - stated only, no run
   * - L15
     - Read literally, "every other enabled link" in the release rule took in
       a waiting link, whose records still being discarded would then hold
       back every release.
     - low
     - Member link is defined once in each document and used in the release
       rule and in the known hazard on unconnected links.
     - stated only, no run
   * - L16
     - A frame committed at the clear reaches the commit pointer at edge
       P + 2, so a write of 1 performed by then would take its records into
       the new session. The specification relied on the bridge's spacing with
       no figure and counted two crossings instead of four.
     - low
     - The specification derives the least spacing of two performing edges
       from the four crossings, 17 ``clk_base`` cycles, and states that the
       interlock needs 3.
     - merge model (``make model``)
   * - G1
     - The kit's antenna deck and the router's check count a diffusion that
       only a higher metal joins as the net's diode, so a net from the chip top
       into the block can break the antenna rule unseen. The stricter copy of
       the deck had not been run.
     - medium
     - A stricter copy of the deck counts a diode for a layer only where the
       net reaches it on that layer or below, and is seen to find the case
       that the kit's deck passes. It runs on the block's and the trial top's
       GDS in ``make signoff``, and the integration notes say what a chip top
       must do at the block's pins.
     - runs 019 and 020 (``make antenna-block``, ``make trial-top-antenna``)
   * - G2
     - The package gave no arrival for the reference registers that its
       budgets count from, so every chip top had to derive the virtual clocks
       of a top timed through the models. The reset pins were bounded without
       clock latency, which the models cannot carry, so such a top read them up
       to 2.4 ns optimistic. The trial top's flat timing read its own nets at
       nominal RC at both corners.
     - medium
     - The package holds the virtual clocks by mode and corner, written from
       the sign-off parasitics, and the trial top takes them from it. Each
       reset pin has a budget against the clock of the flops it clears, and
       ``make check-views`` holds it like every other pin. Flat timing reads
       each level's sign-off parasitics at the corner it times.
     - runs 019 and 020 (``make check-views``, ``make trial-top-flat``)
   * - G3
     - The release run of release 1.0 ran on the build of an earlier commit
       than the release commit.
     - low
     - The release run runs on the clean build of the release commit itself.
     - run 021
   * - H1
     - The sustained workload drew 72.3 mW, 40.0 mW of it in flops clocked in
       nearly every cycle and 20.1 mW in a clock tree of 21 levels and 3,192
       buffers.
     - medium
     - Clock gates on the register groups that hold in most cycles, found by
       the load rates of the workload, and a tree planned for the outline.
     - runs 026 to 028 (power by unit and group, the tree before and after)
   * - H2
     - The block held no spare cells, so no fix could be metal-only.
     - medium
     - A pool of tied-off spare cells placed at the floorplan by the data
       flow, in kinds and counts derived from the interlock's gate list.
     - ``make check-floorplan`` in CI counts the pool; run 028
   * - H3
     - The chip top's metal fill over the block was never timed.
     - medium
     - A copy of the routed block gets the kit's fill, is extracted and timed
       at the sign-off corners against the unfilled block.
     - run 030 (``make fill-timing``)
   * - H4
     - Rows L13 and L14 stood without a run, though both are visible at the
       ports and registers.
     - low
     - Directed tests outside the locked bench, each seen to fail on planted
       faults.
     - ``make directed-tests`` in CI
   * - H5
     - The ECO formed each link's enable from merge registers through two
       gates across about 400 um, costing 0.18 ns of setup slack.
     - low
     - The interlock is part of the RTL and is synthesized and placed with
       the rest of the merge, so the path is no longer a patch.
     - run 028 (slow-corner setup)
   * - C1
     - The gate of a peer's horizon opens on a bound, a commit or reset, but
       the valid bit also clears on an initialization code, a disable and the
       stale rule. Read as one group, a reinit after a negative stamp
       adjustment would leave an old horizon valid and release records out of
       order.
     - high
     - Only the 40-bit stamp of the horizon is gated. Its valid bit stays on
       the free clock with all its clears, and the specification says so.
     - ``test=stale``, ``test=realign``, ``test=crc``; the port traces of the
       gated against the ungated RTL (run 027)
   * - C2
     - The spare entry's enable, given as "may move", would miss the cycle in
       which a held skid entry leaves the read register's record to the empty
       spare entry, losing the record.
     - high
     - Not a fault of the design. The spare gate opens while the spare entry's
       full flag equals the skid entry's free flag, which covers that cycle.
       The specification now gives the move condition of each entry.
     - the port traces of the gated against the ungated RTL (run 027);
       ``test=workload``, ``test=backpressure``
   * - C3
     - An SRAM clock pin hung on the nearest leaf with room can land on a leaf
       behind a write or read register gate, so the macro's clock stops with
       the gate.
     - high
     - The first layout of the revision did exactly this, and equivalence of
       the routed netlist failed on the macros' clock pins. The tree script
       now offers a macro pin only leaves whose registers all hang on the root
       before the tree is built.
     - run 027 (equivalence and gate-level runs of the routed netlist)
   * - C4
     - Only the pop enable had a check, and the bench would pass a gate that
       misses a rare load.
     - medium
     - Every run of the bench gives the same port trace, cycle by cycle, on
       the gated RTL as on the RTL before the gates, and a head gate without
       its refill term is seen to change the trace. A formal proof of the two
       RTLs from reset (``make equiv-gating``) ended undecided and stays open.
       Release 1.2.1 proves each gate on its own unit (row J2).
     - ``make gating-traces`` and ``make gating-traces-check`` (run 027),
       ``make gate-proofs`` (run 032)
   * - C5
     - A register bank gate on "the bank's write" would miss status and
       interrupt bits that hardware sets, and an enable decoded from the APB
       address is a crossing.
     - medium
     - The banks hold only configuration that software writes. Status,
       interrupt, overflow and dropped bits stay on the free clock. The bank
       enables are the base domain's decode of the synchronized request and
       the held address, as in earlier releases, under the qualified crossing
       scheme. The counters have gates of their own, open on a nonzero count.
     - crossings check; ``test=regs``; the port traces of the gated RTL (run
       027)
   * - C6
     - The reason given for hanging the SRAM clock pins on register leaves was
       stated the wrong way round: a macro branch that arrives early eases hold
       at the macro inputs.
     - medium
     - The specification gives the reason as the builder's branch for the
       macros, whose arrival it does not balance with the flops. A planned
       early branch for the macros was not tried in this release, and the hold
       cells near the macros are counted in run 028.
     - run 028 (hold cells near the macros)
   * - C7
     - A trunk of two stages cannot keep the plan's 450 um between repeaters
       from the south pin to the band centre.
     - low
     - The pin lies east of the macro field, so the trunk runs north clear of
       the macros, and its two ``buf_16`` stages stand about 640 um apart. The
       specification gives the repeater distance of 650 um and the measured
       insertion delay and slew.
     - run 028 (clock report)
   * - C8
     - With clock gates as sinks of the tree, gated branches could arrive a
       subtree later than free ones and cost hold or setup between them.
     - low
     - The tree builder balances the branches behind the gates against the
       free ones, and the clock report gives the arrival of gated and free
       sinks.
     - run 028 (clock report)
   * - C9
     - The plan's power claim carried no figure.
     - low
     - The run records give the power by unit and register group before and
       after, from sign-off's power check on the same workload.
     - runs 026 to 028
   * - J1
     - ``scan_en`` was a case constant in both modes, so its tree to about
       11,500 scan-enable pins and gate test enables was timed nowhere, and
       the models had no arc for it.
     - medium
     - In ``shift`` it is an input of both clocks with the specification's
       budget of 20 ns and a minimum of 0, and ``test_mode`` stays a static
       mode pin. Timed so, two flops on the pin's own net missed hold by
       1.4 ps at the fast corner and the pin met logic directly, so the ECO
       stage puts a buffer at the pin. The shift models carry its arcs, and
       the trial top buffers and times its own ``scan_en``.
     - run 031 (shift timing, ``make scan-enable-report``), ``make
       check-views``, trial top sign-off (run 037)
   * - J2
     - The proof of the gated RTL against the RTL before the gates ended
       undecided, so a gate that misses a rare load was caught only if a bench
       run reached that load.
     - medium
     - Each gate is proved on its own unit: with its enable low, every
       register of its group keeps its value, by induction, with each
       assumption on a unit's inputs proved where that input is formed.
     - ``make gate-proofs`` and ``make gate-proofs-check`` (run 032)
   * - J3
     - Grid current density was never compared with the kit's limits, and
       the drop in the cycle in which the gated branches open together was
       not analysed.
     - medium
     - Grid EM against the process specification's DC limits at the workload
       and with every gate open, and a worst-cycle drop estimate against the
       specification's budget of 5%. EM passes. The drop with every gate open
       misses the budget (8.6%) and stands open in the pending list, and the
       workload's own busiest cycle gives 5.0%, 0.2 mV over it.
     - ``make grid-em``, ``make dynamic-drop``, ``make em-drop-check``
       (run 033)
   * - J4
     - The trial top's own bench caught 24 of 30 mutants, and a release run
       does not count its second bench.
     - low
     - The trial top's bench is the block's locked bench with the second
       bench's two killing cases added (a horizon set by a commit alone, and
       an idle link's bound behind a held record), so it no longer needs the
       second bench at sign-off. The second bench stays as a directed test.
     - ``make trial-bench-faults``, trial top ``--release`` (runs 034, 038)
   * - J5
     - Release 1.2's package was built from a dirty tree of another commit.
     - low
     - The release build runs on a clean checkout of the release commit, with
       no run writing into the tree before the package is built.
     - MANIFEST of run 037
   * - J6
     - The ``pclk`` tree was not measured, and flat timing read the models up
       to 26.8 ps optimistic against the tolerance of 10 ps.
     - low
     - The clock report covers ``pclk``. The optimism came from the virtual
       clocks, measured with the package's driver at the block's clock pin,
       so they now count from that pin and the top adds its own arrival
       there. Flat timing fails beyond 10 ps.
     - ``make clock-report``, ``make trial-top-flat``, ``make
       trial-top-flat-check`` (run 035)
   * - J7
     - The fill copy put squares over the SRAMs on layers that their abstract
       obstructs.
     - low
     - Fill is barred over the macros on Metal1 to Metal4, from their
       abstract, in the fill copy and in the integration notes, and the
       comparison counts squares over them.
     - ``make fill-timing`` (run 036)
   * - K1
     - A record whose domain loses its last link by a ``DOMAIN_LINKS`` write
       while the record waits in the capture queue is issued with an empty
       mask and lost. CAPTURED counts it, no LINK_TX_RECORDS does, no bit is
       set, and the plan said a full queue was the only place an edge could
       be lost. The bring-down order of the known hazards meets this case.
     - medium
     - The specification states the loss (Configuration timing, Capture
       path) and adds a known hazard: a domain's last link is removed only
       after the domain is cleared in ``DOMAIN_EN`` and the link's
       LINK_TX_RECORDS stops moving. A flag for it would change base layers
       and is not in this release.
     - ``make peer-loop``, which counts records issued to no link and fails
       on one more than 32 edges after a ``DOMAIN_LINKS`` write
   * - K2
     - The router's check of the patched layout reported opens and dead ends
       on three branches that joined a base net at a patch shape, so it could
       no longer show a real open.
     - medium
     - Branches join their base net at a via between routing layers. The
       check leaves two overlaps, each of a branch with a collinear wire of
       its own base net. Sign-off's routing check and LVS pass.
     - ``make finish`` (``build/pnr/reports/final_drc.rpt``), run 040
   * - K3
     - The flag reads 1 after a normal bring-up, at the end enabled second,
       from the first end's initialization codes, and after a reset of one
       chip's base domain, from the peer's bounds, and nothing told software
       to clear it.
     - low
     - The specification says that software clears the flag once both ends
       are in RUN and reads it as a sign of lost frames only from then on.
     - ``make peer-loop`` (bring-up one end at a time), bench
       ``regs,rx_lost`` (reset)
   * - K4
     - The trial top's bench was a copy of the block bench, so the new cases
       would not run at the trial top.
     - low
     - The trial top's bench is ``tb/cetu_tb.sv`` built with the trial top as
       its design and the trial top's two own cases in one included file.
     - trial top sign-off, ``make trial-bench-faults`` (run 042)
   * - K5
     - The two-chip bench ran under no target.
     - low
     - Two RTL blocks joined on one link bring it up, take it down at one end
       only and in the right order, and check the flag at its edges, the
       peer's held framer and the record counts. It runs in CI with four
       planted faults.
     - ``make peer-loop``
   * - K6
     - With ``reinit[N]`` written with the clear of ``link_en[N]``, the flit
       of cycle P - 1 is neither taken nor counted, while the table said the
       link takes it.
     - low
     - The specification gives the exception: the frame is discarded as the
       concurrent requests say and the flag stays 0. Release 1.4 adds the
       test (row N6).
     - bench run ``test=regs,reinit_clear,rx_lost``
   * - K7
     - The leaf rule let two flag flops join leaves that also drive clock
       gates, and the skew figures of the integration notes became stale.
     - low
     - A flag flop joins only a leaf whose sinks are all registers, and the
       clock report lists each flag flop against the other sinks of its leaf.
       The integration notes give the release's clock figures.
     - ``make clock-report`` (run 042)
   * - K8
     - The integration notes did not say that scan patterns must be made
       again, although a capture of a LINK_STATUS or ID read now loads a new
       value into ``bus_rdata[6]``.
     - low
     - The notes name the four non-scan flag flops, ask for new patterns with
       them as non-scan cells, and say which faults only a functional test
       finds.
     - integration notes, Scan
   * - K9
     - The clear gate of link 0 stood in the merge pool, so its clear line ran
       about 700 um away from the register pool and back.
     - low
     - It is a NOR2 of the register pool fed by the inverted write decode.
     - ``build/pnr/patch/patch_cells.txt``, run 040
   * - N1
     - ``scan_en`` was buffered by design-rule repair during placement: 1 to
       16 levels, a slew of up to 1.39 ns and 0.042 ns of hold slack at the
       fast corner, the block's smallest.
     - medium
     - A stage after detailed placement builds a planned tree before the
       clock tree: regional drivers of at most eight pins in five levels, a
       delay chain in the trunk sized for hold at the fast corner, and slew
       held under 0.6 ns routed. The specification derives the targets.
     - ``make scan-enable-report`` (runs 044, 045 and 050)
   * - N2
     - The worst-cycle drop counted no capacitance of the cells that hold,
       judged every gate open against the functional budget, and took the
       busiest cycle from one sample of the workload.
     - medium
     - The specification states the corrected method, a bench built to be
       busiest, and the shift case judged at the shift period against a
       budget derived from shift timing. Decap goes first into the bins that
       draw more charge than they hold.
     - ``make dynamic-drop``, ``make em-drop-check`` (runs 045 and 050)
   * - N3
     - 92 of the gate proofs compared each enable with a load condition typed
       by hand.
     - medium
     - Each gated unit is proved in a miter against the same unit with its
       gates passing the free clock, with no condition typed by hand. Gates
       whose registers hold only through the gate stay undecided and are
       named in ``signoff/pending`` (open).
     - ``make equiv-gating``, ``make equiv-gating-check`` (runs 045 and 050)
   * - N4
     - The four ``rx_lost`` flops of release 1.3 were spare flops on no scan
       chain.
     - low
     - Every flop of the function is on a chain, the flags included.
     - ``make scan-sim``, floorplan check (runs 045 and 050)
   * - N5
     - Row K1: a record issued with an empty link mask after a
       ``DOMAIN_LINKS`` write is lost without a flag.
     - medium
     - ``OVERFLOW.unsent`` (bits [31:16]) is set by such a record one edge
       after issue, W1C with the set winning, reset by ``rst_n`` alone and
       with no interrupt.
     - bench runs ``test=backpressure,unsent_drain,unsent``, ``make
       bench-fault-unsent`` (six planted faults), ``make peer-loop`` (case 4)
   * - N6
     - Row K6: no test placed a single flit in cycle P - 1 of a
       reinit-with-clear write.
     - low
     - A bench case places it and checks that the flit is neither taken nor
       counted and that ``rx_lost`` stays 0.
     - bench run ``test=regs,reinit_clear,rx_lost``
   * - N7
     - The spare pools were those of release 1.2, and release 1.3 took 15 of
       the register pool's 35 cells. Bit 4's read-data register lay 410 um
       from the nearest pool.
     - medium
     - Each pool holds twice what release 1.3 took at its site plus the
       reserve, and read pools lie within 250 um of every read-data register
       and status flag. The floorplan check counts them and checks the reach.
     - ``make check-floorplan`` with the planted case
       ``spares_read_register_far`` (runs 044, 045 and 050)
   * - N8
     - Release 1.3 built its base from the project's history, so a clone
       without it could not build.
     - low
     - The build reads only the release's own tree. A later metal-only change
       carries its RTL change as a patch in ``eco/``, which make applies to a
       copy, and the rehearsal shows the way.
     - CI on a shallow clone, ``make revision-rehearsal`` (runs 045 and 050)
   * - P1
     - The plan gave each ``scan_en`` regional driver up to 32 pins, while the
       library's fanout limit of 8, which sign-off checks on every net, would
       fail about 361 nets.
     - medium
     - Groups of at most eight pins, five levels of drivers and at least
       1,441 leaves.
     - ``make scan-enable-report``, sign-off's electrical check (runs 045 and 050)
   * - P2
     - The plan counted on the sites that the planned tree frees for decap,
       but a tree held to a fanout of 8 frees about 400 sites, some 10 pF.
     - medium
     - The specification says so. Decap is placed first in the bins that draw
       more charge than they hold, and the drop is met by the corrected method
       and the existing decap, not by the tree.
     - ``make dynamic-drop`` (runs 045 and 050)
   * - P3
     - The tree is sized for hold and made ``dont_touch`` before the clock
       tree, whose skew is not known yet, so no later repair could mend a hold
       miss.
     - medium
     - The trunk delay is sized for the earliest arrival counted from the
       clock edge at the block's pins, with the whole insertion as margin
       against sign-off, which counts from the mean arrival. No cell is left
       free, and the scan enable report times the tree on the routed layout.
     - ``make scan-enable-report`` on the routed layout (runs 045 and 050)
   * - P4
     - Judging every gate open in ``shift`` at 40 ns leaves more charge to the
       decap, not less, and half the registers toggling understates a shift
       cycle. A budget from setup slack does not bound hold.
     - high
     - The charge is drawn in the logic's settling time in both modes. The
       shift case comes from a netlist simulation with the chains loaded
       with an alternating pattern. The specification shows that a uniform
       drop cannot reduce hold between registers, keeps the budget from
       setup, and states that a drop differing between regions is not
       analysed.
     - ``make dynamic-drop``, ``make em-drop-check`` with a dump with half
       the registers held and one with ``scan_en`` low (runs 045 and 050)
   * - P5
     - The busiest bench did not bound the functional worst cycle: random
       boundary words, no counter carry in its window, and the cycle chosen
       by register toggles alone.
     - medium
     - The boundary word inverts every cycle, the counter carries out of bit
       39 inside the last phase, and the cycle is chosen by its charge with
       the clock branches that open and the macro accesses.
     - ``make dynamic-drop``, ``make em-drop-check`` with a planted early
       peak (runs 045 and 050)
   * - P6
     - The plan did not say which part of a held cell's capacitance counts.
     - medium
     - Half the gate oxide of a held cell, none of a cell that switches,
       checked against a circuit simulation of 25 cells (1.10 to 1.77 times
       the count).
     - specification, Power grid
   * - P7
     - The Power grid section still judged every gate open against 60 mV and
       stated no shift budget.
     - low
     - The section defines the functional worst cycle, the shift case and the
       derivation of the shift budget.
     - specification, Power grid
   * - P8
     - The file comparison named only two wrappers and would fail on the new
       one, and the unused tie cell could be removed by synthesis.
     - medium
     - The comparison lists ``cetu_revision_bit``, the sky130 wrapper holds
       two constant cells a bit, and synthesis keeps both tie cells of each
       pair.
     - ``make port-files`` (runs 045 and 050)
   * - P9
     - The metal revision value was not given in one place, so a later change
       would leave the model and the bench expecting 0.
     - medium
     - One package constant, ``METAL_REVISION``, feeds both wrappers, the
       reference model and the benches.
     - ``make revision-rehearsal`` (runs 045 and 050)
   * - P10
     - Nothing showed that a revision can be raised on Metal1 and Metal2
       alone. Synthesis could fold the constant, and another net's Metal2
       could block the open cell.
     - medium
     - The pair and its sink are placed and fixed as a group, blockages keep
       Metal3 off the bit's net and Metal2 off the open cell during routing,
       the routed check holds each net to Metal1, Via1 and Metal2 with a load
       in the register unit, and a rehearsal raises the revision to 3 on a
       copy with every other wire held.
     - ``make check-revision``, ``make revision-rehearsal`` (runs 044, 045
       and 050)
   * - P11
     - The software rule for removing a domain's last link could not be
       followed, since a shared link's count never stops and a framer without
       credit stops it while a record waits.
     - medium
     - ``DOMAIN_EN.queued`` shows a record waiting in a domain's queue, and
       the rule waits for it to read 0.
     - bench run ``test=backpressure,unsent_drain,unsent``
   * - P12
     - Three sentences of the specification and interface manual contradicted
       the new field.
     - low
     - Capture path, IRQ_STATUS and Unsent records are corrected.
     - specification, interface manual
   * - P13
     - The scan figures and the integration notes were stale.
     - low
     - Both give release 1.4's chains from its chain report, and the
       integration notes ask for new patterns.
     - ``make scan-sim``, integration notes, Scan (runs 045 and 050)
   * - Q1
     - A record that a correct peer sent 2^27 cycles or more after its last
       record on a link failed the gap rule and was lost, with
       ``IRQ_STATUS.gap_err`` and a re-initialization, whenever the receiving
       queue still held that last record, as it does while ``replay_en`` is 0
       or a member link has no valid horizon. The queue rebuilds stamps from
       27-bit offsets, and only a write into an empty queue reloads its base.
     - high
     - Both ends keep the rebuild exact. A link that enters RUN while its
       queue holds records of an earlier stay grants no credit until they are
       released, then all 256, so the first credit of a stay shows the queue
       empty. A record frame led by a record 2^27 cycles or more after the one
       sent before it in the same stay starts only with all 256 credits. The
       specification states both rules and their cost (Transmit framer, Stamp
       rebuild, Link states and re-initialization).
     - bench runs ``test=stale,clean_start,held_grant``,
       ``make peer-loop`` (cases 5 to 7), ``make directed-tests``
       (``stamp_break``), ``make bench-fault-grant``, link protocol model
       (``make model``, planted faults 5 to 9)
   * - Q2
     - A record frame cut after its last boundary word, with its tail not yet
       sent, set no ``LINK_STATUS.dropped``, because its records had left the
       framer buffer.
     - medium
     - A frame is abandoned from its header until its tail is in the
       ``tx_data`` register, for every way of leaving RUN.
     - bench run ``test=crc,cut_dropped,cut_counted``
   * - Q3
     - ``LINK_TX_RECORDS`` missed the edge word at ``tx_data`` in the last
       cycle before the link left RUN.
     - low
     - Every edge word at ``tx_data`` with ``tx_valid`` high counts.
     - bench run ``test=crc,cut_dropped,cut_counted``
   * - Q4
     - A deframer in INIT1 or INIT2 that took a frame header sent by the peer
       just before the peer left RUN went on taking the peer's INIT2 and final
       INIT2 as that frame's flits, and the link stayed in INIT2 while the peer
       stayed in RUN.
     - high
     - Outside RUN an idle cycle ends the frame being followed, since frames
       are sent in consecutive cycles and a code follows an abandoned frame
       only after an idle cycle (specification, Receive path).
     - bench run ``test=crc,cut_dropped,cut_counted`` and its abandoned-frame
       test, ``make bench-fault-deframer``
   * - Q5
     - Flat timing of both levels read ``scan_en`` in ``shift`` 20.0 ps
       optimistic, on a crossing from the ``clk_base`` budget into the
       ``pclk`` flops that the package's model cannot carry.
     - low
     - The ``pclk`` branch of the ``scan_en`` tree is sized for delay, so the
       port's worst setup lies on a ``clk_base`` path that the model carries.
     - ``make trial-top-flat`` (runs 052 and 056)
   * - Q6
     - Input port buffers of ``buf_1`` drove wires of up to 1.5 mm to the
       registers in the band, with slews near 1 ns, and the package's models
       read those inputs up to 11.4 ps optimistic on release 1.5's first
       layout.
     - low
     - Input ports take a ``buf_4`` as their port buffer.
     - ``make check-views`` (runs 053 and 056)
   * - Q7
     - On release 1.5's layouts the revision bits' routing blockages left
       router markers: the Metal3 bar over both pairs left one Metal2 short
       in the register logic, and another net's Metal2 across the used cell
       of each pair left the rehearsed metal change 2 router markers. Bit 1's
       net had also climbed to Metal3 beside its pair.
     - medium
     - The cell that drives each bit faces its sink, the Metal3 bar keeps 6
       um above and below the pair and 2 um beside it, and Metal2 is barred
       over the open cell and over the used cell up to its output pin.
     - ``make check-revision``, ``make revision-rehearsal`` (runs 055 and
       056)
