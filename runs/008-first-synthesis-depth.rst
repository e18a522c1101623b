008 First synthesis and the capture depth
=========================================

The first synthesis of the full RTL (commit 35568cd, slow corner, registers
kept by name) was run at each accepted capture depth to set
``CAPTURE_DEPTH``. The count moves by about 4,000 to 5,400 cells a step,
mostly in the capture queues and the order FIFO, and every depth lies above
the planned 32,000. Depth 1 comes nearest, so it was chosen, and the planned
size in the specification was corrected to about 45,700.

=====================  ========  ========  ========
unit                   depth 1   depth 2   depth 3
=====================  ========  ========  ========
capture                2,088     6,207     8,965
order                  2,640     3,820     5,043
framers (4)            13,464    13,529    13,415
deframers (4)          5,912     5,954     5,911
link queues (4)        8,723     8,730     8,725
merge                  7,516     7,488     7,595
horizon                1,245     1,252     1,243
registers and bridge   2,870     2,882     2,915
rest                   1,232     1,181     1,232
total                  45,690    51,043    55,044
=====================  ========  ========  ========

The largest differences against the plan are the framers (the 12-entry
record buffers, 13,464 against 6,500 planned), the merge (54 serial compares
computed in parallel from registers, 7,516 against 3,500 with the horizon)
and the link queues (five record-wide entries each). None of it is padding:
each is a buffer or compare that the specification asks for.

At depth 1 one domain takes an edge at most every second cycle, which the
specification states as its sustainable capture rate. The bench's capture
and backpressure runs pass at this depth.

Not checked here: timing of the three netlists beyond synthesis's own
estimate.
