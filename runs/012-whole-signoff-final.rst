012 Whole sign-off run at the final bench
=========================================

The bench gained the long-delay initialization and restart cases after run
011 (commit 89df2e6), while the RTL and the layout scripts stayed as they
were. The whole sign-off command ran again on the same clean build, now at
commit be0f465, without ``--record``, so the record check held every main
figure to runs/signoff.csv from run 011.

::

    PASS  bench        16 of 16 items passed, 73 s
    PASS  gatesim      24 of 24 items passed, 269 s
    PASS  mutants      2 of 2 items passed, 280 s
    PASS  drc          3 of 3 items passed
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cetu: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure equals run 011's: setup +0.239 ns and hold +0.098 ns, power
71.2 mW, 45,707 synthesized cells, release_per_kcycle 1000 and a capture
latency of 8 cycles. The three surviving mutants are the same three that
signoff/pending lists.
