055 Revision blockages on the grant rule's layout
=================================================

Release 1.5's RTL moved from the framer's strict clean-start rule to the grant
rule (commits ac8c89e and c317f2a), so the block was laid out again from
synthesis in copies of the work tree at ``THREADS=4``, first from c317f2a.
Detailed routing then ended with one marker, which a second router call on the
routed database only moved::

    Violations left: 1 Short on Metal2.
      1 at ( 1990.94 781.52 ) - ( 1991.14 781.72 ): an obstruction takes the tracks
    srcs: net:u_regs._0762_ net:net14213

The two revision pairs stand close together in the register logic, and their
Metal3 bars, 6 um wider than the pair and its sink on every side, overlapped
into one area of about 20 by 27 um. Every pin inside it had to leave on
Metal2 alone. The margin is needed above and below the pair, where the bit's
net would climb to the next Metal3 track, but not beside it. With 2 um beside
the pair (commit c944514) the route closed with no marker, check-revision
found both bits on Metal1, Via1 and Metal2, and sign-off's electrical, slack
and routing checks passed (setup +0.619 ns, hold +0.097 ns).

The revision rehearsal on that layout left 2 router markers (3 on run 054's
layout), each a Metal2 short between the new bit net and another net whose
Metal2 crossed the used cell of the pair, which the rehearsal must cross to
reach the open cell. Barring Metal2 over the whole used cell left 4 markers
of the bit's own net against the bar at its pin. A bar that stops 0.25 um short
of the used cell's output pin (commit 2c7b239) left the route with no marker,
check-revision passing, and every check of the rehearsal passing::

    revision-rehearsal: metal revision 3, router pass, splice pass, masks pass, equiv pass, revision pass

The layouts built from the committed tree repeat exactly: two builds of the
same commit gave the same DEF (sha256 3565b96d...).

=======================================  ==============  =============  ==============
layout                                   route markers   check-revision  rehearsal
=======================================  ==============  =============  ==============
6 um bar, open cell barred on Metal2     1               not reached     not reached
2 um beside the pair                     0               pass            2 markers
2 um, Metal2 over both cells             4               pass            pass
2 um, Metal2 up to 0.25 um of the pin    0               pass            pass
=======================================  ==============  =============  ==============

The link protocol model was run on the grant rule in the same session (``make
model``): the clean model passed with 593,025 states in 10 s, and each of its
nine planted faults gave a counterexample, the whole target in 237 s.
The deframer's idle rule (commit d4ac3eb) changed the RTL once more, and the
layout built from it in the same way closed with no marker, check-revision and
the rehearsal passing. On that layout sign-off's size, exception, slack,
electrical, clock, placement, routing and power checks passed, and their
figures were recorded in ``runs/signoff.csv`` with ``--record``, together with
the trial top's placement, slack and routing figures::

    figures: synth_cells=45950 power_mw=49.623 period_ns=7.14 setup_slack_ns=0.60097 hold_slack_ns=0.083415 exceptions=15 excepted_endpoints=36238 max_delays_ns=67.14
    figures: die_area_um2=3.2495e+06 core_area_um2=3.163e+06 cell_area_um2=1.1884e+06 timed_endpoints=67359
    figures: wire_length_um=4.3932e+06

The package built from it met ``make check-views`` at every port, and flat
timing of the trial top read every port within 8.7 ps of the models::

    worst optimism of the model +8.7 ps at link2_rx_data[24] shift slow setup, tolerance 10 ps, margin 1.3 ps
    FLAT PASS

The trial top's power was not recorded from this run: its package came from
partial sign-off runs and held no power figure for the block, so the trial top
counted 0.37 mW for its own cells alone. Release 1.4's trial top figure stays
in the table.
