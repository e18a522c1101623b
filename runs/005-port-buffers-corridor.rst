005 Port buffers, port entries and a wider corridor
===================================================

Two sign-off failures of run 004 were mended, and the first of them moved the
congestion into the corridor.

Fixes and what followed
-----------------------

- ``buffer_ports`` runs at the start of the repair stage (235 input and 260
  output buffers). Sign-off's sdc check got ``[[timing.port]]`` entries in
  ``signoff/cetu.toml``: the scan ports in func with the SDC's 2.0 ns, every
  interface in shift with the shift SDC's budgets, and a ``*`` entry in each
  mode for the drivers and loads of the clock, reset and test pins. All take
  the locked limits' ``sg13g2_buf_4`` and 20 fF.
- With the port buffers in, global routing overflowed by 470 tracks, all of it
  vertical and in the 80 um corridor beside the four tiles. Every gcell column
  of the corridor was over capacity (19 tracks, 8 to 14 under the TopMetal1
  rail stacks) with the write-data and queue nets that run from the channels'
  inner mouths to the band. The corridor went to 110 um. The east region
  loses 30 um and had no overflow there.

::

    Vertical capacity:8 usage:12 congestion:4 835.2000 223.2000   (80 um corridor)
    Total  2096051  627449  29.93%  0 / 1 / 3                     (110 um corridor)
    fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_in[0], scan_out[2], scan_out[3]
    PASS  sdc          21 of 21 items passed

The three ports left are scan ports stitched onto read registers, which are
dont_touch by the time ``buffer_ports`` ran.

==============================  ==========  ==========
figure                          004         005
==============================  ==========  ==========
ports without a buffer          184         3
sdc items passed                13 of 21    21 of 21
global route overflow           7           3
setup WNS, sign-off, slow       +0.335 ns   +0.173 ns
hold WNS, sign-off, fast        +0.035 ns   +0.017 ns
port skew, sign-off             not read    0.069 ns
==============================  ==========  ==========

Not checked: IR drop, power and the decks.
