.. ----------------------------------------------------------------
.. integration.rst: notes for placing Sobralia-SIC in the chip
.. ----------------------------------------------------------------

=================================
Sobralia-SIC Integration Notes
=================================

1 Design
========

Sobralia-SIC is a flat hard block (top module ``sobralia``) in IHP SG13G2, 2,153.76 by 1,803.06 um. It receives the
transmit samples over four lanes from the baseband, forwards them to the DAC path, and drives the cancellation samples
to the receive front end and the tap words to the analog canceller. Ports, registers and behaviour are specified in the
Sobralia-SIC Interface Specification, and the floorplan and clocking in the Sobralia-SIC Plan. These notes give what the
chip team needs at the boundary.

The figures below come from run 9's final database, the routed block after its ECO stage, built by ``make signoff``
in a clean checkout (flow commit 0c826f4 with the ECO stage of commit 5432cf4, RTL commit 3b7133c), unless a section
names another run. The port slacks of section 2 are run 8's, whose port paths run 9 shares up to its ECO stage. Run 9
is not signed off. Inside the block it misses setup by 0.520 ns on 50 endpoints at the slow corner, and one internal
net exceeds its slew limit. Run 10 (release 1.1, commit 939408c) differs from run 9 only in its ECO stage: its clock,
IR and port figures are the same, every slew, capacitance and fanout item passes, setup misses by 0.522 ns on 47
endpoints, and its models agree with the block on all 76 rows of the model check (worst 5 ps). Release 1.2 (run 30,
flow commit 69c758c with the head's RTL, which mends six faults at the ports) replaces the committed views; its clock
and scan figures are in sections 3 and 8, and its other figures are in the README's table and the run records
(section 17). Its port slacks, view sizes and model check are not measured yet, so sections 2, 9 and 10 still give
those of runs 8 to 10. The figures will be replaced by those of the signed-off run.

2 Pins
======

All signal pins are 0.30 by 1.00 um rectangles that touch the block edge. North and south pins are on Metal2, east and
west pins on Metal3, and bit 0 of every bus has the lowest coordinate. The tables below give the pins of each edge with
the position of their centres along it (x for north and south, y for east and west). The budget is the delay outside the
block that the constraints allow. The slack is the block's margin at that budget in the sign-off command's timing of
run 8, given as setup at the slow corner and hold at the worse of the slow and fast corners, in functional mode unless
stated. A reset's slack is that of its 5.0 ns bound to the synchronizers (setup and recovery), since its hold is not
timed.

The north edge holds the four lanes, west to east.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``lane0_rst_n``          in   M2     216.48                async      5.0 ns to synchronizers    4.157
``lane_clk0``            in   M2     221.28
``lane0_data[19:0]``     in   M2     226.08 to 317.28      lane_clk0  changes 2.0 to 22.0 ns     26.399 / 1.582
                                                                      after the clock's edge
lane 1, same order       in   M2     755.04 to 855.84      lane_clk1  as lane 0                  26.476 / 1.589
lane 2, same order       in   M2     1,293.12 to 1,393.92  lane_clk2  as lane 0                  26.494 / 1.553
lane 3, same order       in   M2     1,831.68 to 1,932.48  lane_clk3  as lane 0                  26.638 / 1.438
=======================  ===  =====  ====================  =========  =========================  ==============

The east edge faces the receive front end.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``res_valid``            in   M3     1,093.68              core_clk   input 3.6 ns               1.766 / 0.135
``res_i[11:0]``          in   M3     1,096.20 to 1,123.92  core_clk   input 3.6 ns
``res_q[11:0]``          in   M3     1,126.44 to 1,154.16  core_clk   input 3.6 ns
``canc_valid``           out  M3     1,347.78              core_clk   output 3.3 ns              1.826 / 0.192
``canc_i[15:0]``         out  M3     1,350.30 to 1,388.10  core_clk   output 3.3 ns
``canc_q[15:0]``         out  M3     1,390.62 to 1,428.42  core_clk   output 3.3 ns
=======================  ===  =====  ====================  =========  =========================  ==============

The south edge holds the core clock corner, the DAC path and the analog canceller.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``core_clk``             in   M2     20.16
``core_rst_n``           in   M2     24.96                 async      5.0 ns to synchronizers    2.096
``lane_sysref``          in   M2     29.76                 core_clk   input 3.6 ns               1.068 / 0.086
``dac_valid``            out  M2     120.00                core_clk   output 2.9 ns              0.316 / 0.353
``dac_i[15:0]``          out  M2     129.60 to 273.60      core_clk   output 2.9 ns
``dac_q[15:0]``          out  M2     283.20 to 427.20      core_clk   output 2.9 ns
``acan_strobe``          out  M2     436.80                core_clk   output 2.6 ns              1.840 / 0.361
``acan_tap0[19:0]`` to   out  M2     446.40 to 1,204.80    core_clk   output 2.6 ns
``acan_tap3[19:0]``
=======================  ===  =====  ====================  =========  =========================  ==============

The west edge holds the register ring and the test pins.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``ring_clk``             in   M3     800.94
``ring_rst_n``           in   M3     805.14                async      5.0 ns to synchronizers    3.550
``ring_in_frame``,       in   M3     809.34 to 842.94      ring_clk   input 50 ns, 20 ns in      45.631 / 0.190
``ring_in_data[7:0]``                                                 shift
``ring_out_frame``,      out  M3     847.14 to 880.74      ring_clk   output 50 ns, 20 ns in     45.098 / 0.290
``ring_out_data[7:0]``                                                shift
``test_mode``            in   M3     884.94                           static in a test
``scan_en``              in   M3     889.14                           held by the tester
``scan_in[12:0]``        in   M3     893.34 to 943.74      chain's    12 ns in shift, 3.6 ns     shift: 24.972
                                                           clock      otherwise                  / 0.088
``scan_out[12:0]``       out  M3     947.94 to 998.34      chain's    12 ns in shift             shift: 24.185
                                                           clock                                 / 0.308
=======================  ===  =====  ====================  =========  =========================  ==============

The resets of lanes 1 to 3 have 4.380, 4.228 and 3.895 ns of slack. The lane pins of each lane run in the order
``laneN_rst_n``, ``lane_clkN``, ``laneN_data[0]`` to ``[19]`` at a pitch of 4.80 um. South pins of the DAC path and the
taps have a pitch of 9.60 um, east pins 2.52 um and west pins 4.20 um.

Every port is constrained with an ``sg13g2_buf_4`` driver and a 20 fF load, so a weaker driver or a heavier load must be
checked at chip level. The core-clock budgets count from the mean arrival of ``core_clk`` at the block's registers, not
from the pin, and the chip therefore balances the receive front end against the mean insertion delay of section 3. The
lane data is timed at the pins against its own clock, so the lane trees are inside the block's budget. The lanes may
arrive up to four words apart.

Every input except ``core_clk`` and ``lane_sysref`` drives a port buffer of its own, so most inputs present a short
wire and one buffer input (3 to 40 fF, half of them below 7 fF). ``core_clk`` drives the first buffer of its trunk, and
``lane_sysref`` reaches a repair buffer over a long wire. The largest input capacitances of run 8 in the slow-corner
models (maximum RC) are ``lane_sysref`` (162 fF), ``core_clk`` (45 fF), ``lane0_data[6]`` (40 fF), ``lane0_data[5]``
(39 fF), ``lane1_data[12]`` (38 fF) and ``res_q[6]`` (32 fF). The fast-corner models (minimum RC) give up to 20% less.
The Liberty models give each pin's capacitance.

3 Clocks
========

All six clocks are asynchronous to each other in functional mode. Setup uncertainty is 3% of the functional period and
1.2 ns in shift, and hold uncertainty is 50 ps. The periods are listed below.

==================  ==========  =======  ===========
Clock               Functional  Shift    Setup
                                         uncertainty
==================  ==========  =======  ===========
``core_clk``        7.272 ns    40 ns    0.219 ns
``lane_clk0`` to 3  50 ns       40 ns    1.5 ns
``ring_clk``        100 ns      40 ns    3.0 ns
==================  ==========  =======  ===========

The insertion delay of each clock is the arrival of its rising edge at the registers and SRAM clock pins, measured from
the clock pin without derates. The figures of run 30's final database (release 1.2) are given below, at the slow and
fast corners with the nominal extraction, as the project's clock report measured them. The targets are 2.7 ns insertion
and 0.6 ns skew for ``core_clk``, and 2.7 ns and 0.5 ns for the lane clocks. Every clock meets them except the core
clock's skew at the slow corner (0.745 ns); run 9 met it with 0.573 ns (``runs/run9_clocks.txt``).

==============  =======================  ==========  =======================  ==========
Clock           Slow: min / mean / max   Slow skew   Fast: min / mean / max   Fast skew
==============  =======================  ==========  =======================  ==========
``core_clk``    1.818 / 2.003 / 2.563    0.745       0.883 / 0.972 / 1.400    0.517
``lane_clk0``   0.663 / 0.756 / 0.855    0.192       0.299 / 0.347 / 0.392    0.093
``lane_clk1``   0.658 / 0.752 / 0.875    0.218       0.296 / 0.349 / 0.406    0.110
``lane_clk2``   0.658 / 0.764 / 1.130    0.471       0.293 / 0.351 / 0.511    0.218
``lane_clk3``   0.665 / 0.754 / 0.907    0.242       0.300 / 0.345 / 0.418    0.118
``ring_clk``    0.684 / 0.786 / 0.863    0.179       0.355 / 0.404 / 0.445    0.091
==============  =======================  ==========  =======================  ==========

The skew of ``core_clk`` at the slow corner, 0.573 ns, leaves 27 ps of the 0.6 ns target. Run 8's ECO stage had put
clock buffers 80 to 130 um from three gates of lane 1's storage and raised ``lane_clk1``'s skew to 0.560 ns; the ECO
stage of run 9 leaves clock nets whose registers lie within 60 um of their driver.

The nine SRAMs hang on the register tree. Their clock pins arrive between 0.109 ns ahead of (``spectra``) and 0.049 ns
after (``fft_dl0``) the mean register arrival at the slow corner, and between 0.054 ns ahead and 0.070 ns after at the
fast corner.

TopMetal1 shape and leaves TopMetal2 free, so the chip's TopMetal2 grid should connect to every strap wherever it
crosses one.

The static IR drop of run 9 is 0.18% (2.21 mV) on the worse rail (VDD) and 2.14 mV on VSS, at 167.0 mW, the power of
the testbench's workload run at the typical corner. This figure is an estimate in one respect: the analysis holds every
TopMetal1 strap at the supply along its whole length. The drop of the chip's own grid down to the straps adds to it, and
the two together must stay within the specification's 3% limit.

8 Scan
======

Every register is a scan flip-flop on one of 13 chains, and no chain crosses a clock domain. In test mode
(``test_mode`` = 1, static) the reset synchronizers pass the reset pins straight to the flip-flops and every clock gate
is open. With ``scan_en`` = 1 all six clocks shift at 25 MHz (40 ns), and the tester holds every reset released. Each
``scan_in`` and ``scan_out`` has 12 ns each way against its chain's clock, counted from the mean register arrival. In
functional mode (``test_mode`` = 0, ``scan_en`` = 0) ``scan_out`` is 0. The chains of run 30's final netlist are listed
below (12,815 flip-flops). Every chain was shifted in simulation, and its simulated length equals the database's.

=========  ==============  =================================
Chains     Clock           Length (flip-flops)
=========  ==============  =================================
0 to 7     ``core_clk``    1,359 each, except chain 7: 1,353
8 to 11    ``lane_clk0``   451 each
           to 3
12         ``ring_clk``    145
=========  ==============  =================================

9 Hand-off Views
================

``make views`` builds the views below from the final database into the flow's work folder (``views``). The LEF and the
four Liberty models are also committed in ``views/`` at the top of the project, and sign-off compares them with the ones
just built. Sizes are those of run 9.

=======================  ========  ====================================================================================
View                     Size      Content, and what it leaves out
=======================  ========  ====================================================================================
``sobralia.gds``         125.1 MB  The routed block with fill cells, merged with the kit's cell and SRAM layouts. It
                                   has no metal density fill and no seal ring.
``sobralia.v``           19.8 MB   Gate-level netlist of every instance, fill cells (``sg13g2_fill_1``,
                                   ``sg13g2_fill_2``) and antenna diodes (``sg13g2_antennanp``) included. It has no
                                   supply connections.
``sobralia_logic.v``     14.7 MB   The same netlist without those physical-only cells (147,282 fill cells and 246
                                   diodes in run 9). The kit has no tap or end cells, and the flow places no decap.
``sobralia.lef``         56 kB     Outline, signal pins on their edges and layers, VDD and VSS on TopMetal1, and
                                   obstructions over the whole block on Metal1 to Metal5. TopMetal1 is open between the
                                   straps and TopMetal2 is free. It has no antenna data, so the chip must put an
                                   ``sg13g2_antennanp`` beside each block input and each gate that a block output
                                   drives.
``sobralia_func_slow``,  0.25 MB   Timing model of one mode at one corner (slow: 1.08 V, 125 C, maximum RC; fast:
``_func_fast``,          each      1.32 V, -40 C with the SRAMs at -55 C, minimum RC), each written with that corner
``_shift_slow``,                   alone. It holds pin capacitances, setup and hold at each input, clock-to-output
``_shift_fast`` (.lib)             tables against load, and the insertion delay of each clock pin. It leaves out OCV
                                   derates, clock uncertainty, internal paths, and power. Its setup and hold are
                                   single values, timed with an ``sg13g2_buf_4`` at every input (section 10), and one
                                   clock-to-output table serves both the earliest and the latest arrival.
``sobralia.spef``        116.3 MB  Parasitics of every net, extracted with the kit's rules. The kit calibrates one
                                   extraction corner, nominal, and the flow's rule file is the same one, so the slow,
                                   typical and fast corners share this extraction. The typical corner uses it as it
                                   is.
``sobralia_max.spef``,   116.3 MB  The same extraction with every capacitance scaled by 1.12 and 0.88, as sign-off
``sobralia_min.spef``    each      derives maximum and minimum RC from it. The slow and fast corners use them. They are
                                   estimates, since the kit's own corner rules are uncalibrated.
``sobralia_func.sdc``,   10 kB     The block's constraints as signed off. They source the sign-off command's
``sobralia_shift.sdc``   each      ``sdc.tcl`` for the mean clock arrival and name cells inside the block, so they
                                   serve flat timing with the netlist and SPEF, under the block instance's path.
=======================  ========  ====================================================================================

At the top, where the block is timed by its Liberty model, the chip applies the clocks and periods of section 3, the
case values of each mode (``scan_en`` and ``test_mode`` at 0 in func and 1 in shift, and every reset at 1 in shift) and
the budgets of section 2. The block's own exceptions are already inside the model.

10 Timing Model Accuracy
========================

Each model is written with the constraints' ``sg13g2_buf_4`` on every input, clock inputs included, so that every
slew inside the block is the one that it was signed off with, and without the constraints' output loads, which the
model's load tables add. The delay of that driver into the pin's capacitance, taken as one lumped load, is then taken
out of every setup, hold, clock-to-output and insertion arc, because a timer at the top adds it in front of the model.
The arcs therefore hold for inputs driven as the specification's ports are. The transitions that this gives at the
pins are listed below in ps (20% to 80%, rise / fall), as measured on run 8's final database, whose port nets run 9
shares.

==============================  =====================  =====================
Pins                            Slow, maximum RC       Fast, minimum RC
==============================  =====================  =====================
``core_clk``                    92 / 77                37 / 30
``lane_clk0`` to 3, ring_clk    54 to 55 / 44 to 45    24 / 19
lane data                       33 to 85 / 28 to 71    14 to 31 / 11 to 25
``lane_sysref``                 269 / 224              89 / 73
residual in                     34 to 73 / 29 to 61    14 to 27 / 12 to 22
ring in, ``scan_in``            33 to 35 / 28 to 29    14 / 11 to 12
resets                          34 to 69 / 28 to 58    14 to 26 / 12 to 21
==============================  =====================  =====================

A stronger or weaker driver shifts the arcs most at ``lane_sysref``, which has no buffer of its own at the pin and a
162 fF wire: the model carries the specification driver's extra delay into that wire (19 ps at slow, 14 ps at fast).

Each model was compared, port by port, with OpenSTA on the block itself at the same corner, with the same SPEF (``make
model-check``). Both sides had every port driven by an ``sg13g2_buf_4``, a 20 fF load, zero port delays, no uncertainty
and no derates. A port fails when the model lies more than 3% of the block's figure, or 10 ps where that is larger, from
the block. The worst figure of each group in run 9 is given below in ns (block / model), with the worst port's
difference over both corners and modes (``runs/run9_model_check.txt``). The shift models agree with the func models
on the functional ports, and the scan outputs are timed in shift only.

=================  ==========  =================  =================  ===============  =======
Group              Figure      Slow               Fast               Worst port       Result
=================  ==========  =================  =================  ===============  =======
lanes              setup       0.045 / 0.045      -0.037 / -0.037    -1 ps            passes
lanes              hold        0.457 / 0.456      0.234 / 0.234      -1 ps            passes
link reference     setup       0.142 / 0.136      -0.089 / -0.090    -5 ps            passes
link reference     hold        1.308 / 1.315      0.644 / 0.646      +7 ps            passes
residual in        setup       -0.527 / -0.525    -0.346 / -0.345    +2 ps            passes
residual in        hold        1.190 / 1.188      0.591 / 0.590      -2 ps            passes
cancellation out   c2q max     3.797 / 3.793      1.579 / 1.577      -4 ps            passes
cancellation out   c2q min     2.546 / 2.543      1.137 / 1.136      -4 ps            passes
DAC path           c2q max     5.559 / 5.551      2.235 / 2.226      -21 ps           passes
DAC path           c2q min     2.932 / 2.922      1.311 / 1.300      -22 ps           passes
analog canceller   c2q max     4.449 / 4.442      1.740 / 1.735      -10 ps           passes
analog canceller   c2q min     3.163 / 3.159      1.319 / 1.317      -8 ps            passes
ring               setup       0.469 / 0.470      0.060 / 0.060      +1 ps            passes
ring               hold        0.038 / 0.037      0.094 / 0.093      -1 ps            passes
ring               c2q max     2.605 / 2.603      0.996 / 0.995      -2 ps            passes
ring               c2q min     1.734 / 1.733      0.735 / 0.734      -2 ps            passes
scan               setup       0.435 / 0.436      0.066 / 0.066      +3 ps            passes
scan               hold        1.170 / 1.168      0.622 / 0.621      -3 ps            passes
scan (shift)       c2q max     4.452 / 4.448      1.779 / 1.777      -3 ps            passes
scan (shift)       c2q min     1.980 / 1.980      0.853 / 0.853      -3 ps            passes
=================  ==========  =================  =================  ===============  =======

All 76 rows pass. The worst disagreement is the setup time of ``lane_sysref`` at the slow corner, 0.142 ns in the
block and 0.136 ns in the model, 5 ps or 3.8% apart, within the 10 ps floor. The DAC path outputs are modelled up to
22 ps early (1.4%): they are driven over 90 to 110 fF of wire by repair buffers, which a Liberty model can only take as
a lumped load. The check does not compare the clock insertion arcs.
