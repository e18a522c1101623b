011 Whole sign-off run: SIGNOFF PASS
====================================

A clean clone of commit 76fbd3a was built from the sources with
``make finish views THREADS=8`` (about three minutes) and checked with
``signoff run signoff/cetu.toml -j 10 --record`` (55 minutes, 54 of them the
DRC deck with its extra rules). The run wrote runs/signoff.csv, the figures
that the record check holds later runs to. The project's own checks ran on
the same build with ``make verify``.

::

    PASS  slack        39 of 39 items passed, 145 s
    PASS  mutants      2 of 2 items passed, 469 s
    PASS  ir           2 of 2 items passed, 625 s
    PASS  lvs          10 of 10 items passed, 661 s
    PASS  drc          3 of 3 items passed, 3214 s
    SIGNOFF PASS cetu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The fixes after run 009 held: the ECO's corner-scaled extraction left
+0.239 ns of setup slack at the slow corner, the crossings and the ignored
address bits are listed, and the sharper bench catches 27 of 30 mutants.

=================================  ==========  ==========
figure                             009         011
=================================  ==========  ==========
setup WNS, func, slow corner       -0.054 ns   +0.239 ns
hold WNS, func, fast corner        +0.096 ns   +0.098 ns
hold WNS, func, slow corner        not read    +0.239 ns
setup WNS, shift, slow corner      not read    +13.825 ns
port register skew                 not read    0.074 ns
clock skew, latency                not read    0.172 ns, 2.93 ns
clock slew at the registers        not read    60 ps
IR drop, worst rail                0.06%       0.06% (0.72 mV)
power, workload                    71.1 mW     71.2 mW
utilization, final                 61.9%       61.9%
DRC markers, router violations     0, 0        0, 0
line and branch coverage           98.5, 97.5  99.0, 98.0
mutants caught, all and control    77%, 75%    90%, 100%
=================================  ==========  ==========

Own checks on the routed netlist (``make verify``, 18 s): the equivalence
checker proved the placed netlist equal to the RTL (2,952 points, 3.5 s);
all nine scan chains shifted a pattern without error (eight of 1,409 to
1,412 flops on clk_base, one of 90 on pclk); no control output was unknown
in 189 samples after reset; the sustained workload gave identical traces on
the sky130 reference netlist and the IHP routed netlist over 4,244 cycles
and 22 output ports (1,065,244 bits); and only cetu_sram_2p and
cetu_clock_gate differ between the two builds, with 11,370 registers on
each side.

Not checked: the kit's density rules (not asked for), and timing with a
typical-only model (the SRAM has all three corners, so none is an estimate).
