014 Hand-off package and the check of its timing models
=======================================================

``make handoff`` now builds the package that the chip top receives, and
``make check-views`` holds its timing models and constraints to the routed
block. Both ran on the layout that the whole sign-off run of the current
netlist timed (its GDS has the sha256 ``158daae4`` that the run's report
names), with that run's parasitics, and once on the layout of run 012 while
the new one was built.

Package
-------

==================  ==========================================================
folder              contents
==================  ==========================================================
``gds``             merged layout
``lef``             abstract, held to the pin order by ``check_abstract.py``
``lib``             ``cetu_MODE_CORNER.lib`` for func and shift at slow, typ
                    and fast, each from its corner's sign-off parasitics
``netlist``         routed netlist without and with supply pins
``spef``            ``cetu_CORNER.spef`` as sign-off extracted them
``sdc``             ``func.sdc`` and ``shift.sdc``, which read in plain OpenSTA
``sky130``          RTL with the sky130 wrappers, synthesis script, reference
                    constraints, the reference cell count and a Makefile
``pin_order.cfg``   committed pin order
``MANIFEST``        sha256 of every file and the commit, with a note of a
                    dirty work tree
==================  ==========================================================

The abstract needed no change: all 506 signal pins sit on their edges
(Metal3 on the sides, Metal2 at top and bottom), VDD and VSS are supply pins
on the TopMetal1 straps, and Metal1 to TopMetal1 are obstructed. The old
views target is gone, and ``make views`` now stops at the abstract, netlists
and GDS. The layout stage no longer writes the nominal SPEF or its own SDC.

The project's constraints place their port budgets with the sign-off helper,
which a chip top does not have. The generator sources them in one OpenROAD
session with all three corners loaded, where the helper picks the register
nearest the mean clock arrival at every corner, and writes that register out
by name::

    set base [list -clock clk_base -reference_pin [get_pins {g_link[0].u_framer.g_entry[4].entry_q[56]$_DFF_P_/CLK}]]
    set apb [list -clock pclk -reference_pin [get_pins {u_bridge.bus_addr[9]$_DFFE_PP_/CLK}]]

Sign-off picks a register at each corner alone, so one file a mode cannot
match its budgets exactly. On the run 012 layout the shared register lay
within 0.9 ps of each corner's mean, and sign-off's own within 0.1 ps.

Method
------

Three timing sessions run for each mode and corner. The project session
reads the layout with the project's constraints and the helper, as sign-off
does. The block session reads the routed netlist, the corner's SPEF and the
package's constraints in plain OpenSTA. The model session puts the model in
a wrapper with the block's port names and reads the package's constraints,
with each reference register replaced by its early and late arrival from the
block session. Every port gets its worst setup and hold slack as an input and
its worst late and early slack as an output.

The package's constraints pass where every port slack is within 2 ps of the
project's. A model passes where its port slack lies within the larger of 2%
of the arc (the setup or hold value, or the clock-to-output) and 10 ps above
the block's, or 20 ps below it. A model that promises more slack hides a miss
at the top, so that floor is a fifth of the 50 ps hold uncertainty. A model
that promises less only costs margin, and the model writer's hold values at
the APB inputs sit up to 13 ps on that side. The share covers the
interpolation in the model's tables on arcs of several nanoseconds. The reset
pins are bounded by a set_max_delay without clock latency, so their block
slack is compared after adding the capture latency that the model's recovery
arcs hold.

The model writer leaves the derates out of the model's delays, and the top's
own ``set_timing_derate`` applies them. Without it the clock-to-output came
out 250 ps short.

Results
-------

Largest difference of port slack (model or package less block), in ps::

    mode    corner            checks  sdc ps   setup ps                    hold ps                     output late ps              output early ps
    func    slow_1p08V_125C   998     +1.0     -132.9 link1_rx_data[14]    +103.5 link1_rx_data[14]    -7.9 link0_tx_data[6]       +5.2 scan_out[8]
    func    typ_1p20V_25C     998     -0.6     -80.3 link1_rx_data[14]     +58.8 link1_rx_data[14]     -4.8 scan_out[8]            +3.8 scan_out[8]
    func    fast_1p32V_m40C   998     +0.9     -48.6 link1_rx_data[14]     +36.6 link1_rx_data[14]     -3.8 apb_prdata[1]          +2.8 apb_prdata[31]
    shift   slow_1p08V_125C   998     +1.0     -132.9 link1_rx_data[14]    +103.5 link1_rx_data[14]    -7.9 link0_tx_data[6]       +5.2 scan_out[8]
    shift   typ_1p20V_25C     998     -0.6     -80.3 link1_rx_data[14]     +58.8 link1_rx_data[14]     -4.8 scan_out[8]            +3.8 scan_out[8]
    shift   fast_1p32V_m40C   998     -0.9     -48.6 link1_rx_data[14]     +36.6 link1_rx_data[14]     -3.8 apb_prdata[1]          +2.8 apb_prdata[31]
    152 port checks out of tolerance

``make check-views`` fails. Every failure is on one of 14 link 1 inputs
(``link1_rx_data`` 14, 19 to 22 and 24 to 31, and ``link1_rx_valid``), where
a repair has replaced the port buffer with a ``sg13g2_buf_1`` or
``sg13g2_buf_2`` 0.6 to 1.4 mm inside the block. ``link1_rx_data[14]`` enters at x = 0.5 um and first reaches
``rebuffer11056`` at (1130.4, 914.76), over 0.27 pF of wire. The model can
only give that wire as a pin capacitance, so the top's driver sees a lumped
load where the block sees a distributed one. Its hold is then optimistic by
up to 104 ps and its setup pessimistic by up to 133 ps at the slow corner.
Every other input reaches its first cell within 26 um of the pin.

Without these 14 ports the models stay within +5.2 ps and -12.6 ps of the
block at every mode and corner, and the package's constraints are within
1.0 ps of the project's everywhere.

===========================================  ==============  ==============
figure                                       run 012 layout  current layout
===========================================  ==============  ==============
link inputs without a buffer at the pin      6               14
largest port wire before the first cell      0.19 pF         0.28 pF
model setup error, slow                      -70.1 ps        -132.9 ps
model hold error, slow                       +58.3 ps        +103.5 ps
other ports, most optimistic                 +6.1 ps         +5.2 ps
other ports, most pessimistic                -11.7 ps        -12.6 ps
package constraints against the project's    0.9 ps          1.0 ps
port checks out of tolerance                 60              152
===========================================  ==============  ==============

The repair has to keep the port buffers at the pins before the models can
pass. This run does not change the layout.

The check seen to fail
----------------------

- A slow model written from the nominal SPEF of the layout stage (run 012
  layout, func) failed 847 of 998 port checks, with clock-to-output off by up
  to 383 ps.
- Package constraints with the ``clk_base`` reference moved to another
  register, 13 ps from the mean, failed 832 port checks against the
  project's.
- A model written with the ``set_driving_cell`` lines left in came out byte
  for byte equal to the one without them, so this writer cannot show that
  fault.
- The run 012 netlist with the current SPEF stopped the block session::

    Error: port_timing.tcl, 141 191318 drivers of loaded nets have no parasitics in
    build/h_handoff/layout_new/parasitics/slow_1p08V_125C.spef, such as _4438_/Y

- The abstract check failed on a copy with one pin moved to Metal4 and on one
  with the supply pins and the TopMetal1 obstruction moved to Metal5.

sky130 reference
----------------

``make`` in a copy of the package's ``sky130`` folder outside the repository
synthesized 33,260 cells, equal by unit to ``make synth-sky130``, in 5 s. The
netlists at one and three threads were identical. With one unit's reference
count changed it stopped at the comparison.

Not checked
-----------

The package was built from a copy of the layout and parasitics, not by
``make handoff`` after ``make signoff`` in a clean checkout. The sign-off run
that made the parasitics ended FAIL on checks that this run does not judge.
``scan_en`` and ``test_mode`` have no arcs in either model, since both modes
hold them by case analysis, as sign-off does. The models' clock-tree
latencies were not compared with the block's, and the sky130 synthesis was
not run at four threads.

After the port buffer fix
-------------------------

Timing-driven placement had left a buffer on 86 port nets next to the loads,
so ``buffer_ports`` saw a port already buffered and gave it none. The
placement stage now takes those buffers out ahead of ``buffer_ports`` and
keeps every port buffer and port net from later repair (commit fc9dd99).
Every port now reaches its buffer within 100 um of the pin. The layout was
rebuilt and timed with ``--only slack,electrical,clocks,corners,parasitics``,
and ``make handoff check-views`` ran on it with those parasitics::

    mode    corner            checks  sdc ps   setup ps                    hold ps                     output late ps              output early ps
    func    slow_1p08V_125C   998     -1.0     +5.4 scan_in[8]             -13.7 apb_paddr[3]          -7.0 apb_prdata[22]         +5.5 apb_prdata[22]
    func    typ_1p20V_25C     998     +0.9     +4.4 apb_pwdata[9]          -9.0 apb_pwdata[4]          -5.6 scan_out[8]            +4.1 apb_prdata[30]
    func    fast_1p32V_m40C   998     +0.9     +3.5 apb_pwrite             -5.7 apb_pwdata[3]          -4.3 apb_pready             +3.5 apb_prdata[2]
    shift   slow_1p08V_125C   998     -1.0     +5.4 scan_in[8]             -13.7 apb_paddr[3]          -7.0 apb_prdata[22]         +5.4 apb_prdata[22]
    shift   typ_1p20V_25C     998     -0.9     +4.4 apb_pwdata[9]          -9.0 apb_pwdata[4]          -5.6 scan_out[8]            +4.1 apb_prdata[30]
    shift   fast_1p32V_m40C   998     -0.9     +3.4 apb_pwrite             -5.7 apb_pwdata[3]          -4.3 apb_pready             +3.5 apb_prdata[2]
    every port check within tolerance

The most optimistic model error is now +5.5 ps and the most pessimistic
-13.7 ps, both on APB pins, so ``make check-views`` passes. The sign-off
slack of the rebuilt layout is +0.608 ns setup and +0.098 ns hold, with a port
register skew of 39 ps.
