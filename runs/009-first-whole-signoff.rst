009 First whole sign-off run
============================

The whole sign-off command ran on a clean clone of commit 9ed4392, built
from the sources by ``make finish views`` (about three minutes on 8 threads)
and checked with ``signoff run signoff/cetu.toml -j 10`` (43 minutes, most
of it the DRC deck with its extra rules).

::

    PASS  drc          3 of 3 items passed, 2566 s
    PASS  lvs          10 of 10 items passed, 617 s
    FAIL  structure    fail unread_input: apb_paddr[0], apb_paddr[1]
    FAIL  crossings    fail unlisted/func: 15458 crossings with no [[crossing]] entry
    FAIL  slack        fail setup/func/slow_1p08V_125C: -0.053657 ns ... g_link[2].u_framer.state[0] to tx_data[5]
    FAIL  mutants      fail all: 76.667 % (at least 85), 23 of 30 caught
    ERROR record       runs/signoff.csv has no row for cetu
    SIGNOFF FAIL cetu (not signed off): 25 passed

Causes and fixes:

- structure: the byte-address bits of the APB address are ignored by design,
  since every register is a word. They are listed under ``[[allow]]``.
- crossings: the bridge's synchronizers, the two reset indications and the
  held address, data and read-data buses had no entry. Four entries were
  added (synchroniser, reset and two qualified), and the check passed in a
  separate ``--only structure,crossings`` run.
- slack: from a clean tree the ECO extracts the routed wires itself, with
  the nominal rules, while sign-off scales wire capacitance by 1.12 at the
  slow corner and 0.88 at the fast one. The ECO met its own figure (+0.24 ns)
  and missed sign-off's by 0.054 ns. The ECO now reads its extraction once
  per corner with the same scaling. A ``--only slack`` run on the result gave
  +0.239 ns setup and +0.098 ns hold.
- mutants: the bench was sharpened (run 010).
- record: the next whole run writes runs/signoff.csv.

==============================  ==========  ==========
figure                          009         after fixes
==============================  ==========  ==========
setup WNS, slow corner          -0.054 ns   +0.239 ns
hold WNS, fast corner           +0.096 ns   +0.098 ns
mutants caught, all             23 of 30    27 of 30
mutants caught, control         15 of 20    20 of 20
crossings unlisted              15,458      0
DRC markers                     0           not rerun
LVS                             pass        not rerun
IR drop                         0.06%       not rerun
==============================  ==========  ==========
