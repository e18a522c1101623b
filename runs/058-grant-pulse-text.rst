058 First credit pulse after held records
=========================================

The specification's Link states and re-initialization put the first pulse of
a grant that waited for held records four cycles after the release of the
last held record is decided, and also one cycle before that record is at the
replay pins. The interface manual (Capture and replay) and the prefetch table
place the record at the replay pins four cycles after the decision, so the
sentence disagreed with itself. The design's cycle is the second one: the
release pointer moves at edge m + 1, the counter is loaded with 256 at edge
m + 2 and ``rx_credit`` takes the first pulse at edge m + 3, while
``fpga_rep_valid`` is high in cycle m + 4.

The sentence now gives three cycles after the decision (commit fdd1ed9), and
the reference model's comment on the due cycle says the same. The RTL, the
bench's checks and the layout are unchanged, so the figures of run 056 stand.

``.ci/run`` on a shallow clone of fdd1ed9 with an empty HOME passed 22 of 22
steps in 9 min 26 s. Its bench runs include the exact grant check, which
expects the first pulse one cycle before the release at the ``fpga_rep`` pins
and the burst of 256, and the planted grant fault still fails it::

    clean held_grant: pass, exit 0, 1 s, BENCH PASS
    tests/cases/queue_grant_free_entries.sed held_grant: pass, exit 0, 2 s, BENCH FAIL 70 errors
    ci: 22 passed, 0 failed

No layout run, sign-off run or gate-level run was made for this change.
