034 The trial top's own bench at its mutant bars
================================================

The trial top's sign-off runs the block's bench around ``trial_top``. It
caught 24 of its 30 mutants, under the 85% bar, and two more only through the
second bench of ``[[extra_bench]]``, which a release run does not count. The
block's bench stays locked, so the trial top now takes a bench of its own,
``tests/trial_top/trial_top_tb.sv``: the block's bench with two cases of the
second bench added, each written from the specification.

- At the end of ``test=order``, each link in turn holds its bounds and gets
  two records, the second with a stamp ending in binary 111. Every other
  horizon lies above them, so they must be released on the commit alone, and
  the link's horizon must equal the last stamp and read valid.
- At the end of ``test=backpressure``, link 1 spends its credits and its
  buffer fills, while link 0 is idle with credit. Order select then holds a
  record for links 0 and 1, and link 0's last bound must equal the stamp of
  the oldest record that it has not sent. Link 1 is then released and the
  queues drain.

No run is added, so the power check's workload run is unchanged, and the
twelve runs take about 5 s in all.

Results
-------

``signoff run signoff/trial_top.toml --only lock,design,bench,coverage,mutants``
at four cores, default mutant draw:

=====================================  ===========  ===============  ============
bench                                  all          control logic    time
=====================================  ===========  ===============  ============
block's bench alone (what a release    24/30, 80%   18/20, 90%       6.9 min
run counted)
own bench alone                        26/30, 86.7% 18/20, 90%       6.3 min
own bench and the second bench         26/30, 86.7% 18/20, 90%       6.6 min
=====================================  ===========  ===============  ============

Mutant 7 (``commit_stamp[2]`` stuck at 0 in the horizon) now fails
``test=order``, and mutant 13 (``stage1_valid`` inverted into link 0's
``approach``) fails ``test=backpressure``. Bench and coverage pass (99.1% of
lines, 98.0% of branches). The survivors are the four of run 028: ``in_reset``
stuck at 1 in the registers, ``read_ptr[0]`` stuck at 1 and ``macro_valid``
stuck at 0 in the link queue, and ``data_q`` never reset in the pipe stage.

``make trial-bench-faults`` runs the two cases on the trial top's bench,
clean and on a planted copy of the RTL, and both planted copies fail on the
bench's own checks ("link 0 horizon 000001150b valid 1, expected 000001150f"
and "blocked bound: link 0 last bound 00000013a1 ... stamp 00000013a3 was
held"). On the block's bench both planted copies pass, as expected.

The second bench adds nothing to the score, so it leaves the trial top's
sign-off configuration. It stays as a directed test (``make extra-bench``),
since its idle-link case has no counterpart in the trial top's bench.

Not covered
-----------

The trial top's bench is a copy of the block's locked bench with the two
cases added, so a later change to the locked bench must be carried into it.
The blocked case reads the bench's own peer model (its credit count and the
oldest record owed), not the design. Only the default mutant draw was used,
and gate-level runs of the new cases come with the release build (run 037).
