.. ----------------------------------------------------------------
.. plan.rst: architecture, floorplan and clocking of Sobralia-SIC
.. ----------------------------------------------------------------

=====================
Sobralia-SIC Plan
=====================

1 Design
========

Sobralia-SIC is the adaptation engine of the frequency-domain self-interference canceller in a single-stream full-duplex
Wi-Fi access point. It receives the transmit samples from the baseband over four 8b/10b lanes, forwards them to the DAC
path, and takes their even samples as a 20 Msps reference. In every hop of 880 core cycles a single 256-point engine
transforms the reference window, the residual window and the weighted reference spectrum, and an adaptation loop fits
the leakage estimate onto the four delay taps of the analog canceller. What is seen at the ports and registers is
specified in the Sobralia-SIC Interface Specification. This plan specifies how the block is built, placed and clocked in
IHP SG13G2.

The block is hardened as one flat level named ``sobralia``. A split into partitions would divide the 2.7 ns core
insertion budget and the 3% IR budget between levels, and the whole design fits one run.

The main figures of the plan are listed below. Estimates are replaced by the figures of the first synthesis and
placement.

=====================  ======================================================================
Item                   Value
=====================  ======================================================================
Core clock             137.5 MHz, 7.272 ns
Hop                    880 core cycles, 128 reference samples, three transforms
FIT_MACS               2 (section 6.3)
Cells                  86,020 logic cells at RTL freeze, 1,289,964 um\ :sup:`2` (section 7.1)
Macros                 nine SRAMs of 256 words, 719,893 um\ :sup:`2`
Core outline           2,133.60 by 1,780.38 um, die 2,153.76 by 1,803.06 um (section 7.1)
Recursion delay        2,512 + Lw + a cycles against the limit of 3,400 (section 6.3)
Scan                   13 chains
=====================  ======================================================================

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The block has six clocks, listed below. They are asynchronous to each other in functional mode. The lane clocks share
the core's reference but have unknown phase, so every lane crossing is treated as asynchronous.

==================  ===========  =======  ==========================================================================
Clock               Functional   Shift    Drives
==================  ===========  =======  ==========================================================================
core_clk            7.272 ns     40 ns    datapath, memories, register file, read sides of the elastic buffers
lane_clk0 to 3      50 ns        40 ns    comma alignment, decoding and the write side of one lane's buffer
ring_clk            100 ns       40 ns    register ring node
==================  ===========  =======  ==========================================================================

Setup uncertainty is 3% of the functional period (0.219 ns, 1.5 ns and 3.0 ns) and 1.2 ns in shift. Hold uncertainty is
50 ps. Timing uses 5% early and late derates on cells and nets.

2.2 Resets
----------

Each domain has its own asynchronous active-low reset, released through a two-stage synchronizer of its own clock. The
core reset reaches its twelve regions through one more register stage: twelve release copies, each placed with the region
that it clears, all take the synchronizer's second stage, so they release together one cycle after it. At
every crossing the receiving side is also cleared by the sending domain's reset, which passes a two-stage synchronizer
of the receiving clock and acts as a synchronous clear. The sending side holds its Gray pointers, request and payload
registers after its reset asserts, so that the receiving side has stopped before they change. A lane or the ring clears
them on the third edge of its own clock after the assertion (two stages of ``clear_sync``, then the clearing edge), so
two to three of its cycles later, and the core after 48 cycles. A two-stage synchronizer passes an edge within three
cycles of its clock.

Two conditions set the minimum lengths. The earliest clear must come after the receiving side's synchronizer has
passed the assertion, so that the receiver has stopped. The receiving side unmasks two of its cycles after the release,
so the latest clear must reach its synchronizer's input, across the crossing's 5.0 ns bound, at least one receiving
cycle before the release, or the receiver unmasks on the values of before the clear. The minimum is the latest clear,
the 5.0 ns bound and one receiving cycle, rounded up.

==============  ===================  ===================  ==========================  ==========  =========
Reset           Earliest clear       Latest clear         Slowest receiver            Sum         Minimum
==============  ===================  ===================  ==========================  ==========  =========
laneN_rst_n     2 lane cycles        3 lane cycles        core, 3 cycles (22 ns)      162.3 ns    200 ns
                (100 ns)             (150 ns)
ring_rst_n      2 ring cycles        3 ring cycles        core, 3 cycles (22 ns)      312.3 ns    400 ns
                (200 ns)             (300 ns)
core_rst_n      48 core cycles       48 core cycles       ring, 3 cycles (300 ns)     454.1 ns    500 ns
                (349 ns)             (349 ns)
==============  ===================  ===================  ==========================  ==========  =========

The sum is the latest clear, 5.0 ns and one cycle of the slowest receiver, and every earliest clear is later than the
slowest receiver's three cycles. The effect of each reset alone is specified in the interface specification, section 7.
After a core reset the weights, spectra and taps are cleared in 256 cycles before the first hop.

2.3 Modes
---------

Sign-off uses two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1 and every clock runs
at 25 MHz. In test mode every reset synchronizer passes its input straight through and every clock gate is enabled
through its test input.

3 Units
=======

The RTL is divided into the units below, one module per file. SRAMs, clock gates, synchronizers and reset synchronizers
sit behind wrapper modules. The cell counts are estimates for FIT_MACS = 2.

==========================  ==========  ====================================================================  =========
Unit (instances)            Domain      Function                                                              Cells
==========================  ==========  ====================================================================  =========
lane_rx (lane_rx0 to 3)     lane_clkN   comma alignment, 8b/10b decoding, CGS and ILAS, character              4 x 1,000
                                        restoration, buffer write side and Gray write pointer
link_align                  core        buffer read sides, multiframe counter, release, frame assembly,       1,800
                                        DAC path and reference
sample_capture (capture)    core        reference and residual writes, window reads, residual age             400
fft_engine (fft)            core        radix-2\ :sup:`2` delay-feedback FFT and IFFT, 256 points             13,000
bin_mult                    core        Y = W X on the frame-1 bins                                           3,000
estimator                   core        cross- and auto-spectra with forgetting, dH with a reciprocal         4,000
fitter                      core        two multiply-accumulate units with own steering generators,           7,500
                                        projection, step, reconstruction, fold and correction
out_stream                  core        output buffer writes and the cancellation stream                      500
hop_seq, loop_seq           core        hop grid, engine schedule, memory ports, loop control, taps           800
ring_node, regfile          ring, core  ring protocol, four-phase handshake, registers                        2,000
==========================  ==========  ====================================================================  =========

The units total 37,000 cells at FIT_MACS = 2 and 33,500 at 1, against about 32,000 in the requirements. FIT_MACS is set
to 2 because the recursion limit fails at 1 (section 6.3). At 23.4 um\ :sup:`2` per cell (0.75 mm\ :sup:`2` for 32,000
cells, the first estimate) the cells cover 865,800 um\ :sup:`2`. The macros' BIST and DLY inputs take up to 1,142 tie
cells, one for each pin (78 on each 1P 256x32, 142 on each 1P 256x64 and 156 on each 2P 256x32), which add 8,290
um\ :sup:`2`. The synthesis cell report replaces these figures.

4 Memories
==========

The nine SRAMs are kit macros of 256 words. The table gives each memory with the units that use its ports. hop_seq
arbitrates the ports of ref_window, res_window, weights, ref_bins and out_buf, and a bench assertion fails any cycle in
which a single-port macro gets two requests.

=============  ==========================  ============================================================================
Instance       Macro                       Use of the ports
=============  ==========================  ============================================================================
ref_window     RM_IHPSG13_1P_256x32        capture writes each reference sample, fft reads frame 1
res_window     RM_IHPSG13_1P_256x32        capture writes residual samples, fft reads frame 2, E is written in the
                                           residual hop and read by the estimator, the fitter writes and reads dW
weights        RM_IHPSG13_1P_256x32        bin_mult reads with the frame-1 bins, the fitter reads and rewrites in a
                                           reconstruction or an apply and reads in a correction, loop_seq clears
ref_bins       RM_IHPSG13_1P_256x64        bin_mult writes Y (high half) and X (low half, reference hop), fft reads Y
                                           for frame 3, the estimator reads X
spectra        RM_IHPSG13_1P_256x64        the estimator reads and rewrites, the fitter reads for the projection and
                                           rewrites Sxe in the reconstruction, loop_seq clears
fft_dl0 to 2   RM_IHPSG13_2P_256x32        fft writes port A and reads port B on every valid sample (128, 64 and 32
                                           words deep)
out_buf        RM_IHPSG13_2P_256x32        out_stream writes outputs 128 to 255 of frame 3 and reads them at the
                                           output cadence
=============  ==========================  ============================================================================

The macro names are shortened in the table and end in ``_c2_bm_bist``. The kit's slow-corner views give 5.1 to 5.6 ns
from the clock to read data, so the read data is registered in the wrapper next to the pins and used two cycles after
its request. A_DLY is tied high as the kit's datasheet asks, and BIST_EN is tied low.

5 Hop Schedule
==============

A hop is 880 cycles, eight multiframes of the link, and its grid follows the multiframe counter. The schedule is written
with the symbols below, because the pipeline latencies are measured on the RTL. The engine unit bench gives the engine's
latency, and the workload run gives the hop span (FIGURE hop_cycles) and the recursion delay.

=======  ========================================================================================================
Symbol   Meaning
=======  ========================================================================================================
s1       reference writes during frame 1. Reads take 47 of every 55 cycles, so 256 reads need 299.6 cycles and
         s1 is 43 or 44 while the link runs. The write pattern repeats every hop (880 = 16 x 55), so s1 is fixed
         once RELEASE is fixed. It is 0 while the link is stopped.
s2       residual writes during frame 2's reads, 21 or 22 at 20 Msps (149.8 cycles for 128 reads), at most 26 at
         one sample in six cycles, and 0 while capture is paused
Lx       cycles from frame 2's last read to the last Y write (read latency, engine pipeline, bin multiply)
Lw       cycles from frame 2's first input to the first output-path weights read
Le       cycles from frame 3's last read to the last E write
a        cycles from the last accepted residual sample to frame 2's snapshot, 1 to 7
=======  ========================================================================================================

Every engine input follows its memory read by the same two-cycle latency, so the table counts read cycles. The cycles
are hop cycles of one hop.

=====================================================  ====================================================
Step                                                   Hop cycles
=====================================================  ====================================================
frame 1 reads ref_window                               0 to 255 + s1
frame 2 enters 128 zeros                               256 + s1 to 383 + s1
frame 2 reads res_window (snapshot at the first read)  384 + s1 to 511 + s1 + s2
output-path weights reads and Y writes                 256 + s2 cycles from 256 + s1 + Lw, the last Y
                                                       write at 511 + s1 + s2 + Lx
frame 3 reads ref_bins                                 512 + s1 + s2 + Lx to 767 + s1 + s2 + Lx
last E write (residual hop only)                       767 + s1 + s2 + Lx + Le
idle                                                   768 + s1 + s2 + Lx to 879
=====================================================  ====================================================

The hop span is 768 + s1 + s2 + Lx cycles, so the limit of 880 holds while Lx is at most 112 - s1 - s2. With s1 = 44 and
the densest residual stream (s2 = 26) that is 42 cycles. The IFFT's outputs leave during the next hop's frame 1 and are
complete in out_buf by about hop cycle 300 + Lp (Lp the engine pipeline), well before the earliest CANC_OFFSET of 400.

Two free windows follow from the table. The output path reads the weights for 256 + s2 cycles per hop, which leaves
624 - s2 cycles for the loop. The Y writes and frame 3 keep ref_bins busy for about 512 + s2 cycles, which leaves about
368 - s2 cycles per hop in which the estimator can read X.

6 Adaptation Loop
=================

6.1 Regular loop
----------------

A loop captures X\ :sub:`h` in its reference hop h and transforms the aligned residual window in hop c = h + D, as the
interface specification, section 5.2, states. The estimator updates the spectra at one bin per two cycles, because each
bin is a read and a write of the single-port spectra macro, and it reads X only in the free ref_bins cycles. At
FIT_MACS = 2 the projection follows the estimator bin by bin, since four complex products per bin on two units also take
two cycles. The step takes 16 products and strobes the new taps. The reconstruction rewrites the weights in place at two
cycles per bin and pauses while the output path reads them, so the weights, the spectra port and the two units are all
busy in its 512 cycles. The new weights are in use at the first output-path read after the last weight write.

The taps change about one hop before the weights are in use. A regular step is small, so the taps are not held back.

6.2 Fold and correction
-----------------------

A fold or a correction changes the taps' whole share of the leakage, so it is applied to the output at once. It is
computed into res_window with residual capture paused, which takes 512 cycles for g and 512 for dW at FIT_MACS = 2. The
taps are strobed in the cycle after the ``dac_valid`` of the first reference sample written after frame 1's snapshot in
hop m, and every weight is rewritten in the gap after hop m's output-path reads. Capture is paused, so s2 is 0 and the gap is 624 cycles.
The update needs 512 weight accesses (a read and a write per bin), which leaves 112 cycles less the update's pipeline
latency. The first block made with the new taps is frame 1 of hop m + 1, and it is also the first to read the new
weights. A fold or a correction runs between loops and is not part of the recursion delay.

6.3 Recursion budget
--------------------

The recursion delay R runs from t0, the last residual sample of the window, to the later of the tap strobe and the first
output-path read of the new weights. That read always opens the output-path reads of some hop, so R can take one value
per hop. With t0 at hop cycle 384 + s1 - a of hop c and the read at hop cycle 256 + s1 + Lw of hop c + k, R = 880
k - 128 + Lw + a. For k = 3 this is 2,512 + Lw + a, and for k = 4 it is 3,392 + Lw + a, which is over the limit of 3,400
whenever Lw + a exceeds 8. Lw holds the engine's pipeline latency, which with three pipelined twiddle multipliers is
longer than that. The loop must therefore finish its last weight write before the output reads of hop c + 3.

The schedule at FIT_MACS = 2 is listed below, in cycles from the start of hop c. Lf is the latency of the estimator and
projection after their last bin, Ls that of the step and Lr that of the reconstruction.

=====================================================  ====================================================
Step                                                   Ends at
=====================================================  ====================================================
last residual sample of the window (t0)                384 + s1 - a
last E write                                           767 + s1 + s2 + Lx + Le
estimator and projection (1,024 + s2 cycles, one wait  1,791 + s1 + 2 s2 + Lx + Le + Lf
for the busy ref_bins)
step and tap strobe                                    1,799 + s1 + 2 s2 + Lx + Le + Lf + Ls
reconstruction (512 cycles around the output reads     before 2,896 + s1 + Lw
of hop c + 2)
new weights in use                                     2,896 + s1 + Lw, so R = 2,512 + Lw + a
=====================================================  ====================================================

The reconstruction finishes before hop c + 3 if it starts no later than 368 - Lr cycles after the first output read of
hop c + 2. With s2 = 22 that leaves about 541 - (Lx - Lw) - Le - Lf - Ls - Lr cycles of slack. The margin to the limit
is 888 - Lw - a cycles. Without a fold or correction a loop repeats every 4 + SETTLE + D hops, seven at the reset
values.

At FIT_MACS = 1 the projection reads every updated bin of the spectra again, at most one bin every four cycles and only
in the read slots that the update leaves free, so it ends well after the estimator. The step follows it, and the
reconstruction's 1,024 weight cycles (four per bin on one unit) then run around the output reads of hops c + 3 and
c + 4. Both of those hops read a mix of old and new weights, and the new set is in use from hop c + 5, so R =
4,272 + Lw + a, about 4,300 cycles, which misses the limit by about 900. The requirements' figure of
1,350 + 2,048 / FIT_MACS (3,398 at 1) counts neither the wait for the free spectra slots nor the wait for the first read
of a hop.

7 Floorplan
===========

7.1 Outline
-----------

The core holds the cells and macros at 53% utilization and is 1.2 times as wide as high, with the width rounded up to
whole sites (0.48 um) and the height to whole rows (3.78 um). The macros cover 719,893 um\ :sup:`2`: three 1P 256x32 of
416.64 x 118.78 um, two 1P 256x64 of 784.48 x 118.78 um and four 2P 256x32 of 702.83 x 136.97 um.

The outline is fixed at RTL freeze from the synthesized area of the frozen RTL, measured by ``flow/setup.tcl`` at the
floorplan of run 4 after ABC's buffers are removed. The table gives the figures.

===========================  ==================================================
Item                         Value
===========================  ==================================================
Standard-cell area           1,289,964 um\ :sup:`2` (scan flops not yet swapped in)
Macro area                   719,893 um\ :sup:`2`
Core area                    3,798,619 um\ :sup:`2`, 52.9% starting utilization
Core outline                 2,133.60 by 1,780.38 um (471 rows), aspect 1.198
Core margin                  10.08 um in x, 11.34 um in y (whole sites and rows)
Die outline                  2,153.76 by 1,803.06 um, 3,883,359 um\ :sup:`2`
===========================  ==================================================

The outline has stayed as fixed since then. Later RTL changes raised the synthesized cell area to 1,335,101 um\ :sup:`2`
(54.1% starting utilization), and the floorplan check allows 1.5 points around the 53% of the freeze.

7.2 Macros
----------

Every SRAM has its pins on one long edge on Metal2, at the bottom in R0, with bit 0 at the west end. Each macro is
therefore placed R0 (pins south) or MX (pins north), facing the logic that uses it. ref_bins is placed R180 (pins north,
bit 0 at the east end), so that X, the low half, leaves at the end nearer the estimator and Y at the end nearer the
engine. Every macro keeps a 40 um halo, and every channel that macro pins
face holds at least 60 um of rows (16 whole rows after snapping). The script finds the macros by instance name and snaps
them to whole sites and rows. The positions below are those of the fixed outline, as the lower-left corner of each
macro in die coordinates.

=============  ======  ==========  ==========  ===========================================================
Instance       Orient  x (um)      y (um)      Rule
=============  ======  ==========  ==========  ===========================================================
ref_window     R0      293.28      1,480.16    top 40 um below the lane band, over fft_dl0's pin channel
out_buf        R0      1,440.48    1,461.97    top 40 um below the lane band, flush with the east edge
res_window     R0      1,727.04    1,198.26    flush east, one channel below out_buf
weights        R0      1,727.04    933.66      flush east, one channel below res_window
ref_bins       R180    49.92       109.62      40 um above the port band, at the west edge
spectra        MX      1,358.88    109.62      flush with the east edge
fft_dl2        R0      150.24      555.66      one channel above the south row, pins down into it
fft_dl1        R0      150.24      1,016.82    one channel above fft_dl2, pins down into it
fft_dl0        MX      150.24      1,194.48    back to back with fft_dl1, pins up to ref_window's channel
=============  ======  ==========  ==========  ===========================================================

The channel between the south row and fft_dl2 is faced by the pins of ref_bins, spectra and fft_dl2. It holds the
engine's last stage, its flop stages and the bin multiplier, so the transform output reaches the bin memories without
crossing a macro. fft_dl2 faced up in run 4, and its stage logic then lay on both sides of it, with 243 nets routed round
its ends. The port band under ref_bins and spectra is a placement keep-out (58.3 um high). In run 4 the placer filled it
with 5,405 cells of the engine, estimator and regfile, whose nets reached the memories' pins and the logic north of
them only round the macros' ends on Metal5, because the SRAMs block Metal1 to Metal4. Those nets carried most of the
worst routed paths. The south ports are driven from the channel between ref_bins and spectra, and their wires run under
the memories.

The west column beside fft_dl1 and fft_dl0 (x up to 110 um, y = 976.8 to 1,371.5 um) is a placement keep-out as well,
because every net that crosses the delay-line stack west of its east end runs upright through it (run 5 routed 316 nets
4 to 6 mm round the stack). The lane band above out_buf is a similar dead end, since out_buf is flush with the east
edge: run 6 placed the engine's last stages there, and the worst routed path started at a butterfly flop there whose
net ran round out_buf's west end (336 fF). A soft keep-out over that part of the band (run 7) moved those stages into
out_buf's pin channel, but it pushed lane 3's logic west and the lane band's west end to 87% density, and global
routing there did not converge. The band is therefore left open, and the paths from it are repaired after routing.

The routed database holds neither the metal nor the gates inside an SRAM, so the flow's antenna check and repair cannot
see that the macro's own wire takes up to 41% of the antenna limit at each input. After the repair at global route,
every SRAM input whose net has no driver, tie cell or diode within 80 um of the pin (the 40 um halo and 40 um along the
edge) gets an ``sg13g2_antennanp`` on the first rows beyond the halo, and the ECO stage adds one again where its
buffers separate a pin from its diode. A net that already drives eight pins gets none, because a diode would break the
fanout limit. These are the mask-bit groups of ref_bins and spectra, whose pins stand side by side on one short net.

7.3 Regions
-----------

The regions follow the data flow from the lanes on the north edge through the engine to the outputs on the east and
south edges. The table gives each region's rows outside the macros and halos at the estimated outline, and the density
that the estimated cells give.

===================  ====================================  =============================  ==========  ==========  =======
Region               Place                                 Units                          Cells       Rows        Density
                                                                                          (um2)       (um2)
===================  ====================================  =============================  ==========  ==========  =======
lane band            north edge, 150 um deep, lanes 0 to   lane_rx, core-side buffer      93,600      284,976     33%
                     3 west to east in 475 um quarters     registers and synchronizers
west column          west edge, 100 um wide                ring_node, regfile, reset      46,800      137,382     34%
                                                           synchronizers, test ports
port band            south edge, 60 um deep                keep-out under the bin         0           0           -
                                                           memories
engine               delay-line stack at x = 100 to 883,   fft                            304,200     490,645     62%
                     and rows east of it to x = 1,130
centre               the rest, between the engine, the     link_align, capture,           422,300     687,261     61%
                     east column and the north row         bin_mult, estimator, fitter,
                                                           hop_seq, loop_seq, out_stream
===================  ====================================  =============================  ==========  ==========  =======

The core holds 1,714,254 um\ :sup:`2` of rows, and the estimated cells fill 51% of them. The three fixed bands are about
a third full while the engine and the centre run at the placement density of 62%, so rows are taken from the bands first
once the first synthesis gives the real areas. The delay-line stack alone gives the engine 251,000 um\ :sup:`2` of rows,
half of what it needs, and the engine's remaining cells take the rows east of the stack. bin_mult sits by ref_bins' pins
and the engine output, the estimator and fitter by spectra, weights and res_window, and out_stream in out_buf's pin
channel. The core-side registers of each elastic buffer sit at the south edge of the lane band below their lane.

Each lane's receiver (its registers and the logic that feeds them) is held to its quarter of the lane band during global
placement, and the rest of the design is kept out of the band. Without the four regions the placer drew the receivers
west, towards the link's read side, and mixed them, and global routing overflowed where two lanes met (run 29). The
regions are removed after global placement, so that the clock trees and the repairs place their buffers freely. Each
region is as tall as the largest lane needs at 0.78, the density that global placement sets for the rest of the design,
with a tenth added for gate copies and buffers: 132.3 um at the head's netlist. A band held at the lanes' own 0.65 left
the rest of the design denser, and global routing could not clear the channel above ref_bins (trial 31).

The SRAM hold (section 8.2) needs delay cells on about 520 macro inputs. A reserve of 900 cells of 16.33 um\ :sup:`2`
(``sg13g2_dlygate4sd3_1``), 14,700 um\ :sup:`2`, is 1.7% of the 840,000 um\ :sup:`2` of free rows, and it is placed in
the pin channels next to the macros.

7.4 Pins
--------

Pins are placed by script by edge and order. North and south pins are on Metal2, east and west pins on Metal3. The north
edge holds lanes 0 to 3 from west to east, each group with its reset, clock and 20 data bits centred on its quarter. The
east edge holds the residual inputs and cancellation outputs in one group. The south edge holds ``core_clk``,
``core_rst_n`` and ``lane_sysref`` at the southwest corner, then the DAC path and the tap words. The west edge holds the
ring, ``test_mode``, ``scan_en`` and the scan ports.

8 Clock Trees
=============

8.1 Core tree
-------------

``core_clk`` enters at the southwest corner. A buffered trunk with double width and double spacing runs north on Metal4
in the west column, where no macro blocks Metal4, to mid-height (y = 792 um), and then east on Metal5 to the core's
centre at x = 950 um, 1,742 um in all. A tree built by the flow takes the clock from the centre to every sink.

Each clock gate is split in the flow into copies that clock at most four registers within 40 um, each copy at the centre
of its group and sharing the gate's clock, enable and test enable. The split is made on a first placement without
timing, before global placement, so that the placer leaves room for every copy beside its registers. Split after global
placement, the copies of the dH dividers found the rows beside their registers 95% full and were legalized up to 250 um
away (run 26). A gate whose registers moved apart in global placement is split again after it, and again at the tree
stage. The copies are sinks of the same tree as the ungated registers, so a gated register is one gate below the tree's
leaves and an ungated one directly on them, and no gated branch has a subtree of its own for the rest of the tree to
wait for. A copy's output then stays under 150 ps of slew at
the typical corner. A buf_8 drives each cluster of up to eight sinks within 50 um and buf_16 cells the levels above, so
that the tree's cells leave room in the rows beside dense registers. A leaf whose sinks spread over more than 120 um is
cut into groups, and each group but the nearest hangs on a copy of the leaf's driver, fed from the same input, so that
every sink keeps its depth in the tree. The same is done one level up. Where the H-tree's last buffer stands on one
side of a macro and some of its leaf drivers on the other, leaf drivers more than 300 um apart are cut into groups and
the far group hangs on a copy of that buffer. The long wire across the macro then feeds one buffer input instead of
the leaf drivers. The leaves that still arrive more than 0.25 ns ahead of the latest ones get up
to three buf_2 cells in front of their drivers. The
farthest sinks are the core-side registers of lane 3 in the north-east, about 3.1 mm from the entry and up to 3.3 mm at
the corner. The targets at the slow corner are at most 2.7 ns of insertion delay and 0.6 ns of skew, which allows about
0.8 ns per mm of route including the leaf levels.

8.2 Macro clock pins and SRAM hold
----------------------------------

The nine macros have 13 clock pins (A_CLK on each single-port macro, A_CLK and B_CLK on each two-port macro), all near
the middle of the pin edge. They hang on the register tree and are part of the same 0.6 ns skew window. The skew window
holds the spread of the register sinks and the advance of the macro pins together, so with the registers kept within 0.3
ns the macro clocks may arrive at most about 0.3 ns ahead of the registers. The advance also gives the read path the
same time. The flow hangs each macro clock pin on the nearest ungated branch that leads the mean register arrival by
about 0.05 ns, because the macro pins are the earliest sinks and set the skew.

The kit's slow-corner views require up to 1.08 to 1.20 ns of hold on the data and mask inputs and up to 1.38 ns on the
address at the slowest input slew. The advance covers only part of that, and delay cells from the reserve of section 7.3
cover the rest. These delay cells go in at placement, where these inputs are the only hold misses with ideal clocks and
the rows still have room, and the tree stage repairs what the tree's skew adds. Hold is signed off at both corners, and
the hold-buffer count is kept in the run records.

8.3 Lane trees
--------------

Each lane clock enters in its lane's pin group and gets a local tree in its quarter of the lane band, which reaches
every sink within about 440 um. The targets are at most 2.7 ns of insertion delay and 0.5 ns of skew. Lane data can
change as early as 2.0 ns after the clock edge at the pins, so the input registers sit next to their pins, and the
tree's insertion at those registers plus their hold time must stay below 2.0 ns plus the input path delay. Hold repair
adds delay to the data inputs where it does not. The latest change at 22.0 ns leaves about 28 ns of setup.

8.4 Ring tree
-------------

``ring_clk`` gets a local tree in the west column. The requirements set no insertion or skew target for it, and its
interface has 50 ns each way of its 100 ns period.

8.5 Gray pointer buses
----------------------

Each lane's elastic buffer has two Gray pointer buses, the write pointer into the core and the read pointer into the
lane, eight in all. Both ends of each bus are placed in the same quarter at the south edge of the lane band. Each bus is
bounded by ``set_max_delay -ignore_clock_latency 5.0`` from the pointer flops to the first synchronizer stage, with the
hold check removed, and a project script measures the bit spread (at most 1.0 ns) on the final layout at both corners.

9 Power Grid and IR Drop
========================

Metal1 rails of 0.44 um run along every row. Vertical TopMetal1 straps of 4.0 um, a VDD and VSS pair every 75.6 um,
cross the whole core, reach every rail through a via stack, and are the block's supply pins. Horizontal Metal5 straps
tie the TopMetal1 straps to the macros' supply pins on Metal4, where VDD! and VDDARRAY! both join VDD and VSS! joins
VSS. Signals route on Metal2 to Metal5, and TopMetal2 is left to the chip.

The limit is a static drop of 3% of the supply on each rail, 32.4 mV at the slow corner's 1.08 V. The block is one
level, so the whole limit is counted from its TopMetal1 straps, and the chip's drop down to them is the chip's own
budget. A rail with a sheet resistance of 0.135 ohm per square and 0.44 um width has 0.31 ohm per um. Fed from straps
p = 75.6 um apart, and serving two rows of height h = 3.78 um at a current density J, it drops J h R p\ :sup:`2` / 4 at
the midpoint, which is 1.7 mV for every A/mm\ :sup:`2` of cell current, so the rails alone would reach the limit only at
about 19 A/mm\ :sup:`2`. The rest of the drop is in the via stacks and in the Metal5 straps that feed the macros.
Sign-off's static IR analysis on the routed database, with the activity of the workload run, is the measurement.

10 Scan
=======

Every register is a scan flop, and the chains are stitched by location within a clock domain. The chains are assigned as
follows.

==============================  ===========================
Chain (scan_in and scan_out)    Domain
==============================  ===========================
0 to 7                          core_clk
8 to 11                         lane_clk0 to lane_clk3
12                              ring_clk
==============================  ===========================

The eight core chains are balanced to within one flop, and no chain ends on the first stage of a synchronizer. In shift
mode every clock runs at 25 MHz and the scan ports have 12 ns each way. In functional mode ``scan_out`` is held at 0. A
project script simulates a shift through every chain.

11 Verification
===============

The reference model and the interface specification come before the RTL. The self-checking top-level testbench is
written from the specification by an engineer who did not write the RTL. Its runs are listed below.

==================  ========================================================================  =========================
Run                 Covers                                                                    Figures
==================  ========================================================================  =========================
+test=workload      sustained adaptation with a Wi-Fi-like reference over 20 loops, falling   recursion_cycles,
                    residual power, taps approaching the fit, activity for power              hop_cycles
+test=workload_far  the same at the other end of the receive-path latency range, with         recursion_cycles
                    matching D and CANC_OFFSET
+test=restart       20 link restarts with random lane phase and up to four words of skew,     restart_spread_cycles
                    a late lane, a core reset with lane_sysref realigning the counter
+test=resets        each reset alone in mid-traffic at its minimum length, swept over a ring
                    request and a lane word, an access in the first cycle after each reset,
                    all resets together from a random state
+test=lane_errors   code and disparity errors, comma loss, buffer overflow of one lane and
                    underflow, RELEASE phases passed without a release (no overflow), a
                    transmitter restart inside the buffered part of an ILAS
+test=settings      P and THETA changed mid-traffic with COMMIT, taps against the model's
                    fit, P written during adaptation
+test=idle_gap      an idle transmitter and a reference with 47 empty bins, weights and
                    taps holding
+test=ring          reads, writes, forwarding, colliding requests, overrun, W1C status
+test=exact         the first loop after a core reset against the model bit for bit, and
                    14 output blocks sample by sample, the last six with a reference whose
                    real parts take the rotated difference of the 64-point stage to -32752
+test=exact_edge    the same first loop with three times the leakage under a smaller
                    reference, then 17 blocks, of which five come from windows found from
                    the weights that take that difference to -32752 in the inverse
                    transform
+test=link_stop     link stops in the hop after a reference hop and before one, loops and
                    taps held while stopped, the reference hop pinned to the first fresh
                    hop after a release, three restarts that put the 256th reference
                    sample one cycle before, at and after a frame 1 snapshot
+test=link_release  RELEASE 109 to 127, RELEASE phases passed with a late lane, with
                    link_enable 0 and with no lane_sysref, a lane_sysref that delays
                    the phase until the earliest lane overflows, /R/ realignment from
                    lock offsets 0 to 9 with D20.0 after /R/
==================  ========================================================================  =========================

Every run checks the DAC path sample by sample against the transmitted stream, with character replacement applied by the
bench lanes, and carries the single-port conflict assertion. Two monitors also run in every run: ``canc_valid`` must stay
low until the first strobe of the first output block after each core reset, and every sample of a block whose frame 1
window was not fresh, or after whose snapshot the link stopped, must be 0 (interface specification, sections 2.2 and
3.5).

The workload run's tap fit check is weak against other seeds. Over seeds 1 to 8 at 20 loops, its largest tap error stays
at 0.04 to 0.065 while the tolerance narrows with the residual, and it fails on seeds 3 and 7 (taps 1 and 2 by up to
0.062). The run's own seed passes. The cause (closely spaced taps at DELTA 8, or band-edge bins) is not found. The goals are 3,400 cycles for recursion_cycles, 880 for
hop_cycles and 1 for restart_spread_cycles. The sign-off command runs the bench on the RTL and on the netlists, with
coverage and mutants.

Of the survivors of the sign-off command's default draw of mutants, those listed below change nothing at the ports or
registers that the specification fixes, so no run can catch them. Mutants 29, 31, 90, 96, 97 and 106 change nothing at
the ports with ``test_mode`` at 0 or 1, and 104 changes only the cycle in which dW completes, which the specification
leaves free. The reasons come from reading the RTL, and mutant 104 was also simulated with every run but
+test=exact_edge. The command sets mutant 92 aside by its own rule. Mutant 103 (ebuf_read.sv:182, lane 3), which keeps
an armed lane armed when its buffer overflows before a release, is caught by +test=link_release: a lane_sysref pulse
delays the RELEASE phase until lane 3, four words ahead, has overflowed, and the phase must then pass without a release
and set STATUS.late_lane.

======  ==========================  ==========================================================================
Mutant  Place                       Reason
======  ==========================  ==========================================================================
29      sram_1p_256x32.sv:44,       The macro output changes only on a read, so a read register that loads in
        weights                     every cycle holds the same value as one that loads after each read.
31      reset_sync.sv:54, the       This copy releases the output stream three cycles before the rest of the
        output stream's copy        core. In those cycles every input of the output stream still has its reset
                                    value (no hop start, multiframe counter at 0, canc_enable 0), so none of
                                    its registers moves.
90      sram_1p_256x32.sv:25,       A read enable during a write makes the macro write through to its output,
        ref_window                  but the read register loads only in the cycle after a read.
96      lane_rx.sv:283, lane 2      The /A/ count is 0 in SEARCH and CGS, because every way into those states
                                    clears it, so the count alone decides the write.
97      fft_bf2ii.sv:87,            The live flag is 1 in every stage once the first frame after a reset has
        second butterfly over 4     passed. Before that, the extra outputs that the early flag lets through
                                    carry tag 0 from the stage's cleared tag register, and every consumer
                                    takes only tags 1 to 3.
104     hop_seq.sv:451              A claim of res_window for a fold or correction waits for the end of the
                                    next frame 1 instead of being granted at once. On a steady hop grid dW
                                    still completes before the same hop start (a claim in frame 1 completes at
                                    hop cycle 827 against 821, a later one within the next hop either way),
                                    so hop m is unchanged. A lane_sysref pulse that makes a hop be skipped
                                    while a claim waits delays hop m by one hop (the apply strobe 880 cycles
                                    later in a trial of +test=settings). The specification does not fix the
                                    cycle in which dW completes, so either hop is allowed and no check can
                                    tell them apart.
106     fitter.sv:877               The held sum is used in the first advancing cycle after its load, and it
                                    loads only in advancing cycles, so the extra loads come after each use.
======  ==========================  ==========================================================================

Mutant 6 (fft_bf2ii.sv:123) is not equivalent. It moves the saturation test of the real part of the rotated difference
in the 64-point stage from -32768 to -32752. Only an inverse transform uses that part, so only frame 3 can show it, one
LSB at one position, and only if Y = rs(W X, 13) carries about 16,384 in each of eight bins. The weights of a first loop
at the usual leakage are too small for that, so +test=exact_edge triples the leakage. Its windows repeat every 128
samples, so that they hold only even bins, and each is tuned so that the difference reaches -32752. The last two stage
pairs halve the error and can round it away, so five windows with different bins or tuned halves are sent, one hop
each. The same fault in the imaginary part, which the forward transform uses, is caught by the edge reference of
+test=exact.

The Python model in ``model/`` is bit-accurate to the interface specification. ``make model`` writes the test vectors
into ``tests/cases/`` and runs its self-test against floating-point references. ``make unit`` runs the engine unit bench
(``tests/unit/fft_engine_tb.sv``), which checks every output of ``fft_engine`` against the model's vectors with random
gaps. Project scripts cover the scan shift through every chain, a four-state simulation in which no control output is
unknown after reset, the flat clock insertion and skew of every tree, the Gray-bus report, and the antenna ratios of
the final GDS. The last runs a copy of the kit's antenna deck in which a diode or driver protects a net only from the
layer that joins it, and it reads the metal and gates inside the SRAMs, which the sign-off command's antenna check does
not. Because the copy is stricter than the kit's deck, a metal ratio up to 220 against the limit of 200 stands, and any
other item fails. In CI,
``make flow-check`` fails on an unconstrained endpoint, an unmatched constraint, an illegal macro or an unconnected
supply, ``make floorplan-check`` holds the placed design to the floorplan and scan rules of this plan, and
``make early`` runs the sign-off command's early checks on the placed database.

12 Risks
========

The open risks and the plan for each are listed below.

==================================  ====================================================================================
Risk                                Plan
==================================  ====================================================================================
core insertion of 2.7 ns over       trunk to the centre, no separate macro tree, core-side lane registers at the south
about 3.3 mm                        edge of the lane band. The design review estimated 2.3 to 3.2 ns without showing
                                    it, and the first clock tree run gives the figure.
hop span                            Lx must stay at or below 42 cycles (section 5). The engine unit bench gives the
                                    engine latency before the first hop runs.
cell count at FIT_MACS = 2          37,000 estimated against about 32,000. The first synthesis counts it, and the
                                    outline follows at 53%.
engine and centre density           both at about 62% of their rows with the estimate. Rows come from the three fixed
                                    bands, which are a third full.
two-port delay lines read every     read data registered next to each macro, useful skew on those registers if needed
cycle
complex multiplier on the           three pipeline stages, multiplier rows between the engine and ref_bins
transform output
SRAMs in shift mode                 not yet reviewed. The macro inputs toggle with the chains, and the shift constraints
                                    time the macro pins at 40 ns.
not reviewed                        scan stitching at the synchronizers, elastic buffer depth, the bit widths of the
                                    spectra word and the total cancellation latency
==================================  ====================================================================================
