045 Clean build of release 1.4 with its figures recorded
========================================================

Run 045 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record
TRIAL_SIGNOFF_ARGS=--record`` on a clean checkout of commit 8708f92 with an
empty ``build/`` folder. It took 107 minutes (12:35 to 14:22), of which 42
went to compiling the workload bench for the drop and EM steps. Both levels
passed sign-off and wrote their figures into ``runs/signoff.csv``, which
commit 58545b3 holds::

    SIGNOFF PASS cetu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS trial_top: 29 passed; not applicable: frozen, rebuilt, goals, faults, record
    signoff: 20 passed, 3 failed

The record check is not applicable in a recording run, and the package's
``MANIFEST`` names a changed work tree, since the block's run wrote
``runs/signoff.csv`` before the package was built. Run 046 is the clean build
of the release commit.

The three failed steps
----------------------

``grid-em``, ``dynamic-drop`` and ``em-drop-check`` stopped on the same
line::

    dynamic_drop: build/signoff/cetu/timing/shift/slow_1p08V_125C/setup.rpt: path from rst_n (input port) not read

The drop estimate takes its shift budget from the path of ``shift`` with the
least slack at the slow corner. In release 1.3 that was a ``scan_en`` setup
path. With the planned tree ``scan_en`` keeps 15.43 ns, and the least slack,
14.16 ns, is now the recovery check of the reset tree from ``rst_n`` under its
20 ns bound, which ends in ``library recovery time`` where the script looked
only for ``library setup time``. The script refused the path rather than skip
it, as it should. A drop slows the reset tree's buffers as it slows any other,
so commit 58545b3 reads a recovery check as it reads a setup check, and the
specification's section on the worst-cycle drop now names both. On run 045's
build with that script the three steps passed::

    Shift budget: the worst shift path (rst_n (input port)) has 14.16 ns slack and 5.84 ns inside the block
    at the slow corner, so it meets the period up to x 3.42 of that delay, which the kit's delay curve reaches
    at 0.720 V; from 1.14 V at the pins that leaves 420 mV
    PASS worst-cycle drop estimate, functional 45.7 mV against 60.0 mV, shift 327.9 mV against 419.6 mV
    PASS every layer and cut layer of both nets at the workload and the peak case
    em-drop-check: 9 passed, 0 failed

The planted short shift path of ``em-drop-check`` still fails the shift case
with the new reading.

The workload bench
------------------

Verilator turns the locked bench's main ``initial`` block into one coroutine of
233,761 lines in one file, which the compiler took 42 minutes to optimise on
one core. Splitting the output (``--output-split``) left that function whole.
Built without optimisation (``-MAKEFLAGS OPT_FAST=-O0``) the bench compiled
and ran in 1 min 20 s, and its dump was byte for byte the dump of run 045.
Commit 58545b3 builds it so.

Open own checks
---------------

``check-views``, ``trial-top-flat`` and ``equiv-gating`` reported OPEN through
their rows in ``signoff/pending``:

- ``check-views``: 519 of the models' items lie outside the tolerance, all on
  the APB ports, ``presetn``, ``scan_in[8]``, ``scan_out[8]`` and ``scan_en``.
  ``scan_en`` in ``shift`` reads 151.3 ps optimistic at the slow corner. Its
  worst path in the block runs from the input delay that counts from
  ``clk_base`` into the ``pclk`` flops' scan-enable pins under the crossing bound
  (``set_max_delay -ignore_clock_latency``), which sign-off asks of every
  crossing. A timing model folds the clock insertion into its arcs and cannot
  carry a bound that ignores it, so its worst ``scan_en`` arc is the
  ``clk_base`` one. The APB inputs read 12.6 to 13.2 ps optimistic in setup
  and up to 23.7 ps pessimistic in hold (``apb_paddr[2]``), the outputs up to
  10.4 ps optimistic in their early arrival, and the package's constraints
  give the APB ports 2.1 ps of slack away from the project's at the typical
  corner (limit 2.0 ps). The offset is the same for every APB port, which
  places it in the ``pclk`` clock path: 0.588 ns at the slow corner from a root
  about 600 um from the pin, against 0.477 ns in release 1.3, where the
  largest differences were +8.6 and -14.0 ps.
- ``trial-top-flat``: flat timing of both levels reads the model 173.4 ps
  optimistic for ``scan_en`` in ``shift`` at the slow corner; every other port
  lies within 10 ps (largest +9 ps, ``apb_pwdata[31]``).
- ``equiv-gating``: 49 of 149 gates proved in 912 s at eight threads, 99 load
  registers that hold only through the gate, and the order store's gate gave
  no answer in 901 s. The undecided units are capture, horizon, link_queue,
  order, regs, rx_deframer and tx_framer.

Figures
-------

===================================  ==============  ==============
figure                               release 1.3     run 045
===================================  ==============  ==============
setup slack, func, slow              +0.386 ns       +0.435 ns
hold slack, func, fast               +0.101 ns       +0.101 ns
hold slack, func, slow               +0.261 ns       +0.330 ns
setup slack, shift, slow             +13.180 ns      +14.159 ns
hold slack, shift, fast              +0.042 ns       +0.101 ns
synthesized cells                    44,427          44,606
timed endpoints                      66,087          66,211
exceptions (endpoints excepted)      15 (35,334)     15 (35,470)
power, sustained workload            49.85 mW        50.32 mW
wire length                          4.39 m          4.65 m
static IR drop                       0.07%           0.055% (0.67 mV)
``clk_base`` insertion, slow         1.884 ns        1.887 ns
``clk_base`` register skew, slow     202 ps          238 ps
port register skew                   106 ps          168 ps
``pclk`` insertion, slow             0.477 ns        0.588 ns
setup slack with metal fill, slow    +0.230 ns       +0.189 ns
DRC markers, LVS                     0, clean        0, clean
coverage, lines / branches           99.1/98.0%      99.1/98.1%
mutants, all / control               90/95%          90/95%
trial top setup / hold               +1.175/+0.087   +0.744/+0.141
trial top power                      50.21 mW        50.75 mW
===================================  ==============  ==============

Setup in ``shift`` is now the reset tree's recovery (+14.159 ns); ``scan_en``
keeps +15.426 ns of setup and +0.648 ns of hold at the fast corner, so the
block's least hold slack is functional again (+0.101 ns, as in release 1.3).

The trial top's worst setup path is now a link output of the block under its
3.2 ns budget (+0.744 ns at ``link1_rx_credit``, with 4.31 ns from the block's
clock pin to the pin in its model), and the next are link inputs into the
block (+0.794 ns at ``link1_rx_data[16]``).
