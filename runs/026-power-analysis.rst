026 Power of release 1.1 by unit, register group and clock level
================================================================

Release 1.1 draws 72.30 mW on the sustained workload (``test=workload``) at
the typical corner. The figures below come from the power table of its
sign-off run (run 023, ``power/instances.tsv``), from the register activity of
the same workload on the RTL (``make register-activity``, 4,243 base cycles
after reset release, seed 1) and from the clock report on its routed block
(``make clock-report``). All are typical-corner estimates.

By unit
-------

==============================  =======  ========  ============
unit                            cells    power mW  of it flops
==============================  =======  ========  ============
clock tree buffers              3,216    19.89
link queues, four               9,296    12.26     11.56
framers, four                   12,503   9.04      7.61
deframers, four                 5,452    9.00      7.67
hold and repair buffers         13,709   4.52
SRAMs                           8        2.93
capture                         2,059    2.84      2.77
registers                       2,411    2.39      2.36
order select                    2,319    2.38      2.37
replay stages                   240      1.76      1.76
transport stages                244      1.51      1.51
merge                           7,106    1.44      1.00
horizon                         1,171    1.25      1.19
port buffers, bridge, rest      984      1.04      0.21
total                           180,144  72.30     39.99
==============================  =======  ========  ============

Flops are 40.0 mW, of which 38.3 mW is internal power. In the typical Liberty
an ``sdfrbpq_1`` that holds draws about 21 fJ a cycle on its clock pin, and a
load adds about 11 fJ, so two thirds of a flop's internal energy is its clock
pin even when it loads every cycle. 5,291 of the 11,284 flops sat behind the 79
clock gates of capture queue entries, framer buffer entries, register banks and
read registers, and these draw 0.1 to 0.8 uW each against 3 to 6 uW for a free
flop.

Register groups
---------------

The load rate is the share of cycles in which a group takes a new value. For
the groups of the four links and peers it is given per link, since each link
gets gates of its own. The saving is power x (1 - load rate) x 0.667, an
estimate.

======================================  =====  ========  ==========  =========
register groups, free in release 1.1    flops  power mW  load rate   saving mW
======================================  =====  ========  ==========  =========
link queue head, next, skid, spare      1,232  7.12      0.196       3.82
link queue write register, stamp base   448    2.57      0.196       1.38
deframer fields                         832    4.94      0 to 0.21   2.88
framer bound, flags, head snapshot      420    2.49      0 to 0.44   1.36
event counters                          288    1.66      0.02, 0.14  1.03
order store                             244    1.47      0.016       0.96
horizon stamps                          160    0.93      0.35        0.40
total of the planned gates              3,624  21.18                 11.83
======================================  =====  ========  ==========  =========

Groups that load in nearly every cycle of the workload get no gate: the port
registers (``flit`` and ``tx_data``, 0.96 to 0.97), the counter and its copies,
the framer floor snapshot and CRCs (0.95 to 1.0), the transport stages and the
order floor (0.98 to 1.0), the release register and the replay stages (0.78 on
the whole run, 1.0 in steady state), and the framer's initialization stamp
(1.0).

Clock tree
----------

The tree of release 1.1 has 21 levels from the pin, 3,192 buffers and 79
gates for 11,300 sinks, 388 mm of wire and 2.545 ns mean insertion at the slow
corner (1.121 ns fast), with 109 ps of skew over all sinks and 73 ps over the
port registers. Its buffers draw 19.71 mW. The trunk of seven ``buf_16`` in
series and the balancing levels above the leaves (levels 1 to 18) draw 5.0
mW, and levels 19 to 21, which drive the flop clock pins, 14.7 mW.

Expected result
---------------

The planned gates save about 11.8 mW of flop power. Behind them lie about
3,600 more sinks, whose leaf nets then switch in about a fifth of the cycles,
which takes an estimated 4 to 6 mW off the leaf levels. A tree of about ten
levels with a short trunk takes some of the 5.0 mW of the upper levels.
Together this gives about 53 to 55 mW, against the goal of 62 mW. The gates
themselves add about 2.3 uW each at full rate.
