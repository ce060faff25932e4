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

The figures below come from run 41's final database, the routed block after its ECO stage, built from an empty build
folder in a fresh clone, at commit d490c23 up to the clock tree and commit 141e3f8 from global route on (RTL commit
57ebf01), unless a section names another run. Its views are release 1.5, and they replace the committed LEF and Liberty
models. Run 41 meets setup and hold at every corner in both
modes, every slew, capacitance and fanout limit and the clock targets of section 3, and its models agree with the block
on all 76 rows of the model check. It is not signed off, because the sign-off command's register match is open
(README).

2 Pins
======

All signal pins are 0.30 by 1.00 um rectangles that touch the block edge. North and south pins are on Metal2, east and
west pins on Metal3, and bit 0 of every bus has the lowest coordinate. The tables below give the pins of each edge with
the position of their centres along it (x for north and south, y for east and west). The budget is the delay outside the
block that the constraints allow. The slack is the block's margin at that budget in run 41's final database (``make
port-slacks``, whose figures equalled the sign-off command's endpoint slacks to 0.05 ps on run 30), given as setup at
the slow corner and hold at the worse of the slow and fast corners, in functional mode unless stated. A reset's slack is
that of its 5.0 ns bound to the synchronizers (setup and recovery), since its hold is not timed.

The north edge holds the four lanes, west to east.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``lane0_rst_n``          in   M2     216.48                async      5.0 ns to synchronizers    4.249
``lane_clk0``            in   M2     221.28
``lane0_data[19:0]``     in   M2     226.08 to 317.28      lane_clk0  changes 2.0 to 22.0 ns     26.574 / 1.550
                                                                      after the clock's edge
lane 1, same order       in   M2     755.04 to 855.84      lane_clk1  as lane 0                  26.636 / 1.582
lane 2, same order       in   M2     1,293.12 to 1,393.92  lane_clk2  as lane 0                  26.605 / 1.581
lane 3, same order       in   M2     1,831.68 to 1,932.48  lane_clk3  as lane 0                  26.639 / 1.582
=======================  ===  =====  ====================  =========  =========================  ==============

The east edge faces the receive front end.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``res_valid``            in   M3     1,093.68              core_clk   input 3.6 ns               2.006 / 0.185
``res_i[11:0]``          in   M3     1,096.20 to 1,123.92  core_clk   input 3.6 ns
``res_q[11:0]``          in   M3     1,126.44 to 1,154.16  core_clk   input 3.6 ns
``canc_valid``           out  M3     1,347.78              core_clk   output 3.3 ns              2.800 / 0.179
``canc_i[15:0]``         out  M3     1,350.30 to 1,388.10  core_clk   output 3.3 ns
``canc_q[15:0]``         out  M3     1,390.62 to 1,428.42  core_clk   output 3.3 ns
=======================  ===  =====  ====================  =========  =========================  ==============

The south edge holds the core clock corner, the DAC path and the analog canceller.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``core_clk``             in   M2     20.16
``core_rst_n``           in   M2     24.96                 async      5.0 ns to synchronizers    1.738
``lane_sysref``          in   M2     29.76                 core_clk   input 3.6 ns               0.392 / 0.186
``dac_valid``            out  M2     120.00                core_clk   output 2.9 ns              1.197 / 0.387
``dac_i[15:0]``          out  M2     129.60 to 273.60      core_clk   output 2.9 ns
``dac_q[15:0]``          out  M2     283.20 to 427.20      core_clk   output 2.9 ns
``acan_strobe``          out  M2     436.80                core_clk   output 2.6 ns              2.357 / 0.234
``acan_tap0[19:0]`` to   out  M2     446.40 to 1,204.80    core_clk   output 2.6 ns
``acan_tap3[19:0]``
=======================  ===  =====  ====================  =========  =========================  ==============

The west edge holds the register ring and the test pins.

=======================  ===  =====  ====================  =========  =========================  ==============
Ports                    Dir  Layer  Position (um)         Clock      Budget                     Slack (ns)
=======================  ===  =====  ====================  =========  =========================  ==============
``ring_clk``             in   M3     800.94
``ring_rst_n``           in   M3     805.14                async      5.0 ns to synchronizers    3.664
``ring_in_frame``,       in   M3     809.34 to 842.94      ring_clk   input 50 ns, 20 ns in      46.019 / 0.175
``ring_in_data[7:0]``                                                 shift
``ring_out_frame``,      out  M3     847.14 to 880.74      ring_clk   output 50 ns, 20 ns in     45.339 / 0.194
``ring_out_data[7:0]``                                                shift
``test_mode``            in   M3     884.94                           static in a test
``scan_en``              in   M3     889.14                           held by the tester
``scan_in[12:0]``        in   M3     893.34 to 943.74      chain's    12 ns in shift, 3.6 ns     shift: 24.916
                                                           clock      otherwise                  / 0.185
``scan_out[12:0]``       out  M3     947.94 to 998.34      chain's    12 ns in shift             shift: 24.642
                                                           clock                                 / 0.294
=======================  ===  =====  ====================  =========  =========================  ==============

The resets of lanes 1 to 3 have 4.335, 4.372 and 4.168 ns of slack. The lane pins of each lane run in the order
``laneN_rst_n``, ``lane_clkN``, ``laneN_data[0]`` to ``[19]`` at a pitch of 4.80 um. South pins of the DAC path and the
taps have a pitch of 9.60 um, east pins 2.52 um and west pins 4.20 um.

Every port is constrained with an ``sg13g2_buf_4`` driver and a 20 fF load, so a weaker driver or a heavier load must be
checked at chip level. The core-clock budgets count from the mean arrival of ``core_clk`` at the block's registers, not
from the pin, and the chip therefore balances the receive front end against the mean insertion delay of section 3. The
lane data is timed at the pins against its own clock, so the lane trees are inside the block's budget. The lanes may
arrive up to four words apart.

Every input except ``core_clk`` and ``lane_sysref`` drives a port buffer of its own, so most inputs present a short
wire and one buffer input (3 to 30 fF, most of them below 7 fF). ``core_clk`` drives the first buffer of its trunk, and
``lane_sysref`` reaches a repair buffer over a long wire. The largest input capacitances of run 41 in the slow-corner
models (maximum RC) are ``lane_sysref`` (125 fF), ``core_clk`` (44 fF), ``core_rst_n`` (29 fF), ``res_i[9]`` (29 fF)
and ``res_i[7]`` (28 fF). The fast-corner models (minimum RC) give up to 20% less. The Liberty models give each pin's
capacitance.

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
the clock pin without derates. The figures of run 41's final database (release 1.5) are given below, at the slow and
fast corners with the nominal extraction, as the project's clock report measured them. The targets are 2.7 ns insertion
and 0.6 ns skew for ``core_clk``, and 2.7 ns and 0.5 ns for the lane clocks. Every clock meets them at both corners.

==============  =======================  ==========  =======================  ==========
Clock           Slow: min / mean / max   Slow skew   Fast: min / mean / max   Fast skew
==============  =======================  ==========  =======================  ==========
``core_clk``    1.714 / 1.854 / 2.176    0.461       0.798 / 0.899 / 1.128    0.330
``lane_clk0``   0.666 / 0.739 / 0.822    0.156       0.301 / 0.340 / 0.376    0.075
``lane_clk1``   0.654 / 0.734 / 0.821    0.167       0.296 / 0.338 / 0.377    0.081
``lane_clk2``   0.639 / 0.733 / 0.821    0.182       0.295 / 0.337 / 0.376    0.082
``lane_clk3``   0.665 / 0.736 / 0.811    0.146       0.301 / 0.336 / 0.370    0.069
``ring_clk``    0.618 / 0.744 / 0.834    0.216       0.311 / 0.372 / 0.415    0.103
==============  =======================  ==========  =======================  ==========

The earliest core sink is a hop counter register of the link (``link_align.hop_cycle[0]``, 1.714 ns) and the latest a
register of the engine's first delay line (``fft.delay_0``, 2.176 ns), beside the fft_dl0 macro in the west half. The
chip's receive front end balances against the mean arrival of 1.854 ns. The port registers lie within 0.303 ns of the
mean at the slow corner in the sign-off command's timing (``clocks``), which reads a mean of 1.885 ns.

The nine SRAMs hang on the register tree. Their clock pins lie between 0.059 ns ahead of (``ref_bins``) and 0.037 ns
after (``fft_dl0`` port A) the mean register arrival at the slow corner, and between 0.034 ns ahead and 0.031 ns after
it at the fast corner.

4 Resets
========

Each domain has its own asynchronous, active-low reset, which must be held for the minimum length below with every clock
running. The release is synchronized inside the block. Resets may be asserted alone or together at any time.

================  ========  =============================  ========================================================
Reset             Minimum   Reset ends after the release   Effect
================  ========  =============================  ========================================================
``core_rst_n``    500 ns    three ``core_clk`` cycles      clears the core and the lanes' error counts (LANE_ERRn).
                                                           The block then clears weights, spectra and taps in 256
                                                           cycles, and the link waits for ``lane_sysref`` and a new
                                                           ILAS on every lane. A ring request for the block whose
                                                           response has not begun when the reset asserts gets no
                                                           response.
``laneN_rst_n``   200 ns    two ``lane_clkN`` cycles       returns lane N to comma search and clears its error
                                                           count. It stops the link and mutes the DAC path and the
                                                           reference until a new release.
``ring_rst_n``    400 ns    two ``ring_clk`` cycles        loses a ring packet in progress. A request already
                                                           passed to the core is either executed whole or not at
                                                           all. The registers keep their values.
================  ========  =============================  ========================================================

No port accepts a transfer while the logic behind it is in reset. The first access after a reset has ended is accepted,
for example a residual sample in the fourth ``core_clk`` cycle after ``core_rst_n`` rises. The third cycle is the
register stage that copies the core reset to the regions of the block (Interface Specification, section 7).

The usual order after power-up is as follows.

1. Hold every reset for its minimum length with every clock running, then release them.
2. Send ``lane_sysref`` to the block and to the transmitter.
3. Write RELEASE, CANC_OFFSET, LOOP, the other loop settings and P, then COMMIT.
4. Set CONTROL.link_enable, let the transmitter send CGS and ILAS, and wait for STATUS.link_running.
5. Set CONTROL.canc_enable and CONTROL.adapt_enable.

5 Link Phase Reference
======================

``lane_sysref`` is a one-cycle pulse in the ``core_clk`` domain, with the 3.6 ns input budget of the residual inputs. A
pulse sets the block's multiframe counter (0 to 109, one multiframe of 110 cycles) so that it reads 0 in the next cycle.
The baseband's transmitter must take its multiframe phase from the same signal, because the fixed link latency rests on
both ends sharing it. A pulse that agrees with the running count changes nothing, so a periodic ``lane_sysref`` at a
multiple of 110 cycles is allowed. A pulse that moves the phase also restarts the hop's multiframe index, and the
cancellation strobes and samples of the two hops after it are not defined.

After every core reset a pulse must be sent before the link is enabled. The four elastic buffers are then released
together at the first RELEASE phase of the counter after the first lane became active, provided that CONTROL.link_enable
is 1 and every lane is active and has buffered a word. The latency from the transmitter to the DAC path then varies by
less than one core cycle (restart report of run 41's RTL simulation, ``+test=restart``: 83 cycles in each of 20
restarts, spread 0). A lane that is not ready at that phase sets STATUS.late_lane. A RELEASE phase that passes without a
release, whatever the cause, makes the link wait for a new ILAS on every lane, and so does a stop of the link (Interface
Specification, section 3.4). The block has no SYNC~ output, so firmware has the transmitter send CGS and a new ILAS
whenever STATUS shows that the link is not running.

After a release the cancellation samples stay 0 until the output block of the first hop whose frame 1 snapshot comes
after the 256th reference sample since the release, and no loop takes an earlier hop as its reference (Interface
Specification, section 3.5).

6 Firmware Settings
===================

Firmware reaches the registers over the ring (Interface Specification, section 8). The settings below have rules that
the block cannot check.

===============  ====================================================================================================
Register         Rule
===============  ====================================================================================================
RELEASE          The multiframe phase (0 to 109) at which the four elastic buffers are released. A larger value acts
                 as 109. It must come after the first ILAS word of the latest lane is visible to the core, about
                 three cycles after that word is written, and no later than 12 words (82 cycles) after the first word
                 of the earliest lane, so that four of the 16 words stay free. With lanes four words (28 cycles)
                 apart the window is still about 50 cycles wide, and RELEASE goes in its middle. The arrival phases
                 follow from the transmitter's latency after ``lane_sysref`` and the board's lane delays.
                 STATUS.late_lane set means that RELEASE lies outside this window.
LOOP.D           The hop offset from a loop's reference hop to its residual hop, chosen together with CANC_OFFSET by
                 the rule below.
CANC_OFFSET      The hop cycle (400 to 879) at which an output block starts, with its first sample at the first
                 cadence strobe at or after that cycle. A smaller value acts as 400 and a larger one as 879. A
                 reference sample's cancellation sample leaves 1,760 + CANC_OFFSET cycles after its ``dac_valid``,
                 plus a small offset that RELEASE and CANC_OFFSET fix (Interface Specification, section 4.6). The
                 receive front end must delay its samples by the same amount. After a write the output is not
                 defined until the second block start.
COMMIT           Written after all loop settings (LOOP, MU, SXX_FLOOR, ENERGY_MIN, DELTA, THETA0 to THETA3 and P).
                 The next loop start takes the committed set and clears COMMIT[0]. While COMMIT[0] reads 1 the block
                 refuses writes to these settings, so firmware waits until it reads 0 before it writes the next set.
                 A loop starts only while the link runs and CONTROL.adapt_enable is 1, so a commit made while the
                 link is stopped is taken after the link runs again. The first COMMIT after a core reset is needed
                 before any loop runs.
P                P = (A\ :sup:`H` A + delta I)\ :sup:`-1` for the THETA and DELTA of the same commit, with the
                 steering values of the Interface Specification, section 5.3, at unit magnitude over all 256 bins, so
                 the diagonal of A\ :sup:`H` A is 256. Entry (r, c) is at 0x10 + 4r + c, real part in [31:16] and
                 imaginary part in [15:0], both Q18. Every entry is smaller than 1/delta in magnitude, and Q18 in 16
                 bits holds plus and minus 0.125, so a DELTA of at least 8.0 (0x0800) keeps every entry
                 representable.
===============  ====================================================================================================

The residual window of a loop must hold the residuals of the newest half of its reference window. The residual made from
the last reference sample written before frame 1 of hop h must therefore be accepted just before the snapshot of frame 2
in hop h + D, at hop cycle 384 + s1 (s1 is 43 or 44, fixed by RELEASE). With Lr the receive path's latency from a
``canc_valid`` to the ``res_valid`` of the residual made with that sample, this gives CANC_OFFSET + Lr = 880 (D - 2) +
384 + s1 to within about one sample period, so D = 1 never matches. At D = 2 this matches a receive latency Lr of up to
about 28 cycles. Because CANC_OFFSET covers only 480 of the 880 cycles of a hop, latencies between about 28 and 428
cycles cannot be matched, and the receive front end must then add delay to reach 429 to 908 cycles with D = 3. The
testbench's workload runs check the setting at both ends of the range, at D = 2 with CANC_OFFSET 400 and at D = 15 with
CANC_OFFSET at 879.

THETA\ :sub:`t` is the delay of tap t in units of 12.5 ns, since one step is 1/1024 turn per bin of 78.125 kHz, so the
analog taps must lie at least one step apart. A change of THETA makes the next loop start with a fold and a correction,
and a change of P or DELTA with a correction, so new settings take effect over a few hops.

7 Supply
========

The supply pins VDD and VSS are 28 vertical TopMetal1 straps each, 4.0 um wide and the full height of the block. VSS
straps start at x = 28.08 um and VDD straps at x = 40.08 um, both at a pitch of 75.6 um. Each net is one pin of 84
shapes, because every strap is given both at its full length and as a 4.0 by 1.64 um piece at each end, on the north and
south edges. The block has no other TopMetal1 shape and leaves TopMetal2 free, so the chip's TopMetal2 grid should
connect to every strap wherever it crosses one.

The static IR drop of run 41 is 0.194% (2.32 mV) on the worse rail (VDD) and 1.67 mV on VSS, at 143.8 mW, the power of
the testbench's workload run at the typical corner. This figure is an estimate in one respect: the analysis holds every
TopMetal1 strap at the supply along its whole length. The drop of the chip's own grid down to the straps adds to it, and
the two together must stay within the specification's 3% limit.

8 Scan
======

Every register is a scan flip-flop on one of 13 chains, and no chain crosses a clock domain. In test mode
(``test_mode`` = 1, static) the reset synchronizers pass the reset pins straight to the flip-flops and every clock gate
is open. With ``scan_en`` = 1 all six clocks shift at 25 MHz (40 ns), and the tester holds every reset released. Each
``scan_in`` and ``scan_out`` has 12 ns each way against its chain's clock, counted from the mean register arrival. In
functional mode (``test_mode`` = 0, ``scan_en`` = 0) ``scan_out`` is 0. The chains of run 41's final netlist are listed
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
just built. Sizes are those of run 41.

=======================  ========  ====================================================================================
View                     Size      Content, and what it leaves out
=======================  ========  ====================================================================================
``sobralia.gds``         126.2 MB  The routed block with fill cells, merged with the kit's cell and SRAM layouts. It
                                   has no metal density fill and no seal ring.
``sobralia.v``           20.3 MB   Gate-level netlist of every instance, fill cells (``sg13g2_fill_1``,
                                   ``sg13g2_fill_2``) and antenna diodes (``sg13g2_antennanp``) included. It has no
                                   supply connections.
``sobralia_logic.v``     15.1 MB   The same netlist without those physical-only cells (149,306 fill cells and 801
                                   diodes in run 41). The kit has no tap or end cells, and the flow places no decap.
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
``sobralia.spef``        117.1 MB  Parasitics of every net, extracted with the kit's rules. The kit calibrates one
                                   extraction corner, nominal, and the flow's rule file is the same one, so the slow,
                                   typical and fast corners share this extraction. The typical corner uses it as it
                                   is.
``sobralia_max.spef``,   117.1 MB  The same extraction with every capacitance scaled by 1.12 and 0.88, as sign-off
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
pins are listed below in ps (20% to 80%, rise / fall), as measured on run 8's final database. They were not measured
again on run 41, whose input pins are lighter (section 2).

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

A stronger or weaker driver shifts the arcs most at ``lane_sysref``, which has no buffer of its own at the pin and the
longest input wire (125 fF in run 41). The model carries the specification driver's extra delay into that wire (19 ps
at slow and 14 ps at fast on run 8's 162 fF).

Each model was compared, port by port, with OpenSTA on the block itself at the same corner, with the same SPEF (``make
model-check``). Both sides had every port driven by an ``sg13g2_buf_4``, a 20 fF load, zero port delays, no uncertainty
and no derates. A port fails when the model lies more than 3% of the block's figure, or 10 ps where that is larger, from
the block. The worst figure of each group in run 41 is given below in ns (block / model), with the worst port's
difference over both corners and modes (``runs/run41_model_check.txt``). The shift models agree with the func models
on the functional ports, and the scan outputs are timed in shift only.

=================  ==========  =================  =================  ===============  =======
Group              Figure      Slow               Fast               Worst port       Result
=================  ==========  =================  =================  ===============  =======
lanes              setup       -0.117 / -0.116    -0.092 / -0.092    +1 ps            passes
lanes              hold        0.351 / 0.350      0.184 / 0.183      -1 ps            passes
link reference     setup       0.882 / 0.878      0.199 / 0.198      -4 ps            passes
link reference     hold        1.052 / 1.057      0.524 / 0.525      +5 ps            passes
residual in        setup       -0.668 / -0.667    -0.387 / -0.386    +3 ps            passes
residual in        hold        1.051 / 1.049      0.531 / 0.530      -2 ps            passes
cancellation out   c2q max     2.792 / 2.789      1.265 / 1.263      -3 ps            passes
cancellation out   c2q min     2.453 / 2.450      1.098 / 1.096      -3 ps            passes
DAC path           c2q max     4.700 / 4.692      1.983 / 1.979      -17 ps           passes
DAC path           c2q min     2.957 / 2.953      1.316 / 1.313      -17 ps           passes
analog canceller   c2q max     3.881 / 3.873      1.564 / 1.558      -10 ps           passes
analog canceller   c2q min     2.662 / 2.654      1.155 / 1.149      -9 ps            passes
ring               setup       0.129 / 0.130      -0.027 / -0.027    +1 ps            passes
ring               hold        0.086 / 0.085      0.096 / 0.096      -1 ps            passes
ring               c2q max     2.347 / 2.345      0.901 / 0.900      -2 ps            passes
ring               c2q min     1.473 / 1.472      0.616 / 0.615      -2 ps            passes
scan               setup       0.754 / 0.755      0.227 / 0.227      +3 ps            passes
scan               hold        0.991 / 0.988      0.523 / 0.522      -3 ps            passes
scan (shift)       c2q max     3.940 / 3.936      1.626 / 1.625      -3 ps            passes
scan (shift)       c2q min     1.795 / 1.794      0.721 / 0.720      -3 ps            passes
=================  ==========  =================  =================  ===============  =======

All 76 rows pass. The worst disagreement is the clock-to-output delay of the DAC path at the fast corner (``dac_q[3]``,
1.485 ns in the block and 1.468 ns in the model, 17 ps or 1.2% apart). The DAC path and tap outputs are modelled up to
17 ps early. In run 9 this was traced to repair buffers that drive 90 to 110 fF of wire to those pins, which a Liberty
model can only take as a lumped load.
The check does not compare the clock insertion arcs.
