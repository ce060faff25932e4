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

The figures below come from run 8's final database, the routed block after its ECO stage (flow commit 66e7515, RTL
commit 3b7133c), unless a section names another run. Run 8 is not signed off. Inside the block it misses setup by
0.701 ns on 52 endpoints at the slow corner, and the skew of ``lane_clk1`` is 0.560 ns at the slow corner against its
0.5 ns target (section 3). The figures will be replaced by those of the signed-off run.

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
the clock pin without derates. The figures of run 8's final database are given below, at the slow and fast corners
with the nominal extraction. The targets are 2.7 ns insertion and 0.6 ns skew for ``core_clk``, and 2.7 ns and 0.5 ns
for the lane clocks. Every clock meets them except ``lane_clk1``, whose skew at the slow corner is 0.560 ns.

==============  =======================  ==========  =======================  ==========
Clock           Slow: min / mean / max   Slow skew   Fast: min / mean / max   Fast skew
==============  =======================  ==========  =======================  ==========
``core_clk``    1.771 / 1.929 / 2.320    0.550       0.842 / 0.929 / 1.194    0.352
``lane_clk0``   0.706 / 0.864 / 1.164    0.457       0.323 / 0.428 / 0.586    0.263
``lane_clk1``   0.672 / 0.812 / 1.233    0.560       0.303 / 0.396 / 0.592    0.290
``lane_clk2``   0.675 / 0.803 / 1.051    0.376       0.314 / 0.382 / 0.479    0.165
``lane_clk3``   0.753 / 0.854 / 1.086    0.333       0.369 / 0.422 / 0.520    0.152
``ring_clk``    0.682 / 0.782 / 0.852    0.169       0.356 / 0.397 / 0.430    0.074
==============  =======================  ==========  =======================  ==========

The latest ``lane_clk1`` registers are in the lane's elastic buffer storage (1.233 ns). The flow's own clock reports
give ``lane_clk1`` a latest arrival of 0.963 ns and a skew of 0.269 ns before the ECO stage, and 1.274 ns and 0.580 ns
after it, so the excess comes from the ECO stage, which added clock buffers and took the non-default rules off 48 clock
nets. The lane 1 slacks of section 2 are timed with this tree.

The nine SRAMs hang on the register tree. Their clock pins arrive between 0.111 ns ahead of (``spectra``) and 0.048 ns
after (``fft_dl0``) the mean register arrival at the slow corner, and between 0.055 ns ahead and 0.069 ns after at the
fast corner.

4 Resets
========

Each domain has its own asynchronous, active-low reset, which must be held for the minimum length below with every clock
running. The release is synchronized inside the block. Resets may be asserted alone or together at any time.

================  ========  =============================  ===================================================
Reset             Minimum   Reset ends after the release   Effect
================  ========  =============================  ===================================================
``core_rst_n``    500 ns    three ``core_clk`` cycles      clears the core. The block then clears weights, spectra
                                                           and taps in 256 cycles, and the link waits for
                                                           ``lane_sysref`` and a new ILAS on every lane.
``laneN_rst_n``   150 ns    two ``lane_clkN`` cycles       returns lane N to comma search, stops the link and
                                                           mutes the DAC path and the reference until a new
                                                           release.
``ring_rst_n``    300 ns    two ``ring_clk`` cycles        loses a ring packet in progress. The registers keep
                                                           their values.
================  ========  =============================  ===================================================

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
multiple of 110 cycles is allowed. A pulse that moves the phase also restarts the hop's multiframe index.

After every core reset a pulse must be sent before the link is enabled. The four elastic buffers are then released
together at the RELEASE phase of the counter, once every lane is active and has buffered a word. A lane that is not
ready at the first RELEASE phase after the first lane became active sets STATUS.late_lane, and the link waits for a new
ILAS. The latency from the transmitter to the DAC path then varies by less than one core cycle (restart report of run
8, RTL simulation of commit 3b7133c: 83 cycles in each of 20 restarts, spread 0).

6 Firmware Settings
===================

Firmware reaches the registers over the ring (Interface Specification, section 8). The settings below have rules that
the block cannot check.

===============  ====================================================================================================
Register         Rule
===============  ====================================================================================================
RELEASE          The multiframe phase (0 to 109) at which the four elastic buffers are released. It must come after the
                 first ILAS word of the latest lane is visible to the core, about three cycles after that word is
                 written, and no later than 12 words (82 cycles) after the first word of the earliest lane, so that four
                 of the 16 words stay free. With lanes four words (28 cycles) apart the window is still about 50 cycles
                 wide, and RELEASE goes in its middle. The arrival phases follow from the transmitter's latency after
                 ``lane_sysref`` and the board's lane delays. STATUS.late_lane set means RELEASE is too early.
LOOP.D           The hop offset from a loop's reference hop to its residual hop, chosen together with CANC_OFFSET by the
                 rule below.
CANC_OFFSET      The hop cycle (400 to 879) at which an output block starts. A reference sample's cancellation sample
                 leaves 1,760 + CANC_OFFSET cycles after its ``dac_valid``, plus an offset of less than one sample
                 period that RELEASE sets. The receive front end must delay its samples by the same amount.
COMMIT           Written after all loop settings (LOOP, MU, SXX_FLOOR, ENERGY_MIN, DELTA, THETA0 to THETA3 and P). The
                 next loop start takes the committed set and clears COMMIT[0]. A setting must not be written while
                 COMMIT[0] reads 1, because that write is not part of the committed set. The first COMMIT after a core
                 reset is needed before any loop runs.
P                P = (A\ :sup:`H` A + delta I)\ :sup:`-1` for the THETA and DELTA of the same commit, with the steering
                 values of the Interface Specification, section 5.3, at unit magnitude over all 256 bins, so the
                 diagonal of A\ :sup:`H` A is 256. Entry (r, c) is at 0x10 + 4r + c, real part in [31:16] and imaginary
                 part in [15:0], both Q18. No entry exceeds 1/delta in magnitude, and Q18 in 16 bits holds less than
                 0.125, so DELTA above 8.0 (0x0801 or more) keeps every entry representable.
===============  ====================================================================================================

The residual window of a loop must hold the residuals of the newest half of its reference window. The residual made from
the last reference sample written before frame 1 of hop h must therefore be accepted just before the snapshot of frame 2
in hop h + D, at hop cycle 384 + s1 (s1 is 43 or 44, fixed by RELEASE). With Lr the receive path's latency from a
``canc_valid`` to the ``res_valid`` of the residual made with that sample, this gives CANC_OFFSET + Lr = 880
(D - 2) + 384 + s1 to within about one sample period, so D = 1 never matches. At D = 2 this matches a receive latency Lr
of up to about 28 cycles. Because CANC_OFFSET covers only 480 of the 880 cycles of a hop, latencies between about 28 and
428 cycles cannot be matched, and the receive front end must then add delay to reach 429 to 908 cycles with D = 3. The
workload runs of the testbench check the setting at both ends of the receive-latency range.

THETA\ :sub:`t` is the delay of tap t in units of 12.5 ns, since one step is 1/1024 turn per bin of 78.125 kHz. A change
of THETA makes the next loop start with a fold and a correction, and a change of P or DELTA with a correction, so new
settings take effect over a few hops.

7 Supply
========

The supply pins VDD and VSS are 28 vertical TopMetal1 straps each, 4.0 um wide and the full height of the block. VSS
straps start at x = 28.08 um and VDD straps at x = 40.08 um, both at a pitch of 75.6 um. The block has no other
TopMetal1 shape and leaves TopMetal2 free, so the chip's TopMetal2 grid should connect to every strap wherever it
crosses one.

The static IR drop of run 8 is 0.18% (2.21 mV) on the worse rail (VDD) and 2.14 mV on VSS, at 167.0 mW, the power of
the testbench's workload run at the typical corner. This figure is an estimate in one respect: the analysis holds every
TopMetal1 strap at the supply along its whole length. The drop of the chip's own grid down to the straps adds to it, and
the two together must stay within the specification's 3% limit.

8 Scan
======

Every register is a scan flip-flop on one of 13 chains, and no chain crosses a clock domain. In test mode
(``test_mode`` = 1, static) the reset synchronizers pass the reset pins straight to the flip-flops and every clock gate
is open. With ``scan_en`` = 1 all six clocks shift at 25 MHz (40 ns), and the tester holds every reset released. Each
``scan_in`` and ``scan_out`` has 12 ns each way against its chain's clock, counted from the mean register arrival. In
functional mode (``test_mode`` = 0, ``scan_en`` = 0) ``scan_out`` is 0. The chains of run 8's final netlist are listed
below (12,761 flip-flops). Every chain was shifted in simulation, and its simulated length equals the database's.

=========  ==============  =================================
Chains     Clock           Length (flip-flops)
=========  ==============  =================================
0 to 7     ``core_clk``    1,352 each, except chain 7: 1,348
8 to 11    ``lane_clk0``   451 each
           to 3
12         ``ring_clk``    145
=========  ==============  =================================

9 Hand-off Views
================

``make views`` builds the views below from the final database into the flow's work folder (``views``). The LEF and the
four Liberty models are also committed in ``views/`` at the top of the project, and sign-off compares them with the ones
just built. Sizes are those of run 8.

=======================  ========  ====================================================================================
View                     Size      Content, and what it leaves out
=======================  ========  ====================================================================================
``sobralia.gds``         125.2 MB  The routed block with fill cells, merged with the kit's cell and SRAM layouts. It
                                   has no metal density fill and no seal ring.
``sobralia.v``           19.8 MB   Gate-level netlist of every instance, fill cells (``sg13g2_fill_1``,
                                   ``sg13g2_fill_2``) and antenna diodes (``sg13g2_antennanp``) included. It has no
                                   supply connections.
``sobralia_logic.v``     14.7 MB   The same netlist without those physical-only cells (147,160 fill cells and 257
                                   diodes in run 8). The kit has no tap or end cells, and the flow places no decap.
``sobralia.lef``         56 kB     Outline, signal pins on their edges and layers, VDD and VSS on TopMetal1, and
                                   obstructions over the whole block on Metal1 to Metal5. TopMetal1 is open between the
                                   straps and TopMetal2 is free. It has no antenna data, so the chip must put an
                                   ``sg13g2_antennanp`` beside each block input and each gate that a block output
                                   drives.
``sobralia_func_slow``,  0.25 MB   Timing model of one mode at one corner (slow: 1.08 V, 125 C, maximum RC; fast:
``_func_fast``,          each      1.32 V, -40 C with the SRAMs at -55 C, minimum RC), each written with that corner
``_shift_slow``,                   alone. It holds pin capacitances, setup and hold at each input, clock-to-output
``_shift_fast`` (.lib)             tables against load, and the insertion delay of each clock pin. It leaves out OCV
                                   derates, clock uncertainty, the drivers of the inputs, internal paths, and power.
                                   Its setup and hold are single values that ignore the input slew, and one
                                   clock-to-output table serves both the earliest and the latest arrival.
``sobralia.spef``        116.4 MB  Parasitics of every net, extracted with the kit's rules. The kit calibrates one
                                   extraction corner, nominal, and the flow's rule file is the same one, so the slow,
                                   typical and fast corners share this extraction. The typical corner uses it as it
                                   is.
``sobralia_max.spef``,   116.4 MB  The same extraction with every capacitance scaled by 1.12 and 0.88, as sign-off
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

Each model was compared, port by port, with OpenSTA on the block itself at the same corner, with the same SPEF (``make
model-check``). Both sides had every port driven by an ``sg13g2_buf_4``, a 20 fF load, zero port delays, no uncertainty
and no derates. A port fails when the model lies more than 3% of the block's figure, or 10 ps where that is larger, from
the block. The worst figure of each group in run 8 is given below in ns (block / model), with the worst port's
difference over both corners and modes. The shift models agree with the func models on the functional ports, and the
scan outputs are timed in shift only.

=================  ==========  =================  =================  ===============  =======
Group              Figure      Slow               Fast               Worst port       Result
=================  ==========  =================  =================  ===============  =======
lanes              setup       0.045 / 0.051      -0.037 / -0.035    +17 ps           fails
lanes              hold        0.457 / 0.442      0.234 / 0.230      -17 ps           fails
link reference     setup       0.142 / 0.128      -0.089 / -0.081    -13 ps           fails
link reference     hold        1.308 / 1.338      0.644 / 0.641      +30 ps           passes
residual in        setup       -0.527 / -0.501    -0.346 / -0.341    +27 ps           fails
residual in        hold        1.190 / 1.169      0.591 / 0.585      -27 ps           fails
cancellation out   c2q max     3.797 / 3.781      1.579 / 1.581      +44 ps           passes
cancellation out   c2q min     2.553 / 2.587      1.140 / 1.163      +34 ps           passes
DAC path           c2q max     5.616 / 5.580      2.255 / 2.251      -36 ps           passes
DAC path           c2q min     2.929 / 2.891      1.310 / 1.303      -38 ps           passes
analog canceller   c2q max     4.450 / 4.489      1.740 / 1.766      +40 ps           passes
analog canceller   c2q min     3.164 / 3.140      1.319 / 1.318      +27 ps           passes
ring               setup       0.469 / 0.482      0.060 / 0.064      +13 ps           fails
ring               hold        0.038 / 0.023      0.094 / 0.089      -17 ps           fails
ring               c2q max     2.606 / 2.603      0.996 / 0.999      +66 ps           fails
ring               c2q min     1.735 / 1.776      0.735 / 0.742      +55 ps           fails
scan               setup       0.435 / 0.446      0.066 / 0.069      +28 ps           fails
scan               hold        1.170 / 1.138      0.622 / 0.616      -32 ps           fails
scan (shift)       c2q max     4.452 / 4.440      1.779 / 1.782      -21 ps           passes
scan (shift)       c2q min     1.980 / 1.974      0.853 / 0.856      -23 ps           passes
=================  ==========  =================  =================  ===============  =======

The model check fails on 26 of its 76 rows. The worst disagreement is at ``scan_in[3]``, slow corner: the block has a
setup time of -0.374 ns and the model -0.346 ns, 28 ps or 7.5% apart. The largest in absolute terms is the
clock-to-output time of ``ring_out_frame`` at the slow corner, 66 ps (3.7%), while the other ring outputs agree within
6 ps. Against run 6, whose inputs reached their first cells over long wires, the input disagreements have fallen from
up to 63 ps to at most 32 ps, and every input group now agrees at the fast corner (within 7 ps).

The input groups that fail (lanes, link reference, residual in, ring and scan) fail at the slow corner only. There 92
of the 128 data inputs lie 10 to 32 ps from the block, just over the 10 ps floor or 3% of their figure. Within a group
every bit is off by nearly the same amount, and setup and hold are off by the same amount in opposite directions (lane
2: -15 ps setup and +16 ps hold on all 20 bits). Such an offset points to the clock side of the model, the insertion
delay of the clock pin as the model carries it at the slow corner, and not to the data wires, which the port buffers
have shortened. The cause has not been traced further. Among the outputs only ``ring_out_frame`` fails, and the other
output groups agree within 2.4%. Until these rows pass, the chip times the ports of the failing groups flat with the
netlist and SPEF, or adds the table's worst differences (32 ps at the inputs, 66 ps at ``ring_out_frame``) as margin.
