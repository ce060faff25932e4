.. ----------------------------------------------------------------
.. runs.rst: run table and records of Sobralia-SIC
.. ----------------------------------------------------------------

==================
Sobralia-SIC Runs
==================

1 Run Table
===========

Every run that decided something is listed below. Setup slack is at the slow corner (1.08 V, 125 C) with 5% derates
and 0.219 ns of setup uncertainty, and hold is the worst of the corners that the row's report loads. Logic cells exclude
buffers, ties and macros.

====  ===================  ===============  ========  ==========  ======  ========  =====  ============  ===========
Run   RTL                  Stage            WNS (ns)  TNS (ns)    Hold    Overflow  DRC    Logic cells   Utilization
====  ===================  ===============  ========  ==========  ======  ========  =====  ============  ===========
1     first full RTL       placement        -2.799    -3,285.5    +0.325  n/a       n/a    102,473       61%
2     area rework          placement        -3.695    -3,844.9    +0.337  n/a       n/a    82,727        62%
3     run 2, trial         routed, GDS      -14.062   n/a         -0.564  0         0      82,727        67%
4     timing rework        placement        +0.024    0.0         +0.247  n/a       n/a    85,917        62%
4     timing rework        clock tree       -0.820    -18.4       +0.034  n/a       n/a    85,917        n/a
4     timing rework        global route     -2.946    -783.0      -0.576  0         n/a    85,917        n/a
4     timing rework        routed, GDS      -5.252    -631.3      -0.422  0         0      85,917        67%
5     reset copies         placement        -0.065    -0.1        +0.274  n/a       n/a    85,917        62%
5     reset copies         clock tree       -0.395    -2.3        +0.032  n/a       n/a    85,917        n/a
5     reset copies         global route     -27.659   -488.2      -0.068  0         n/a    85,917        n/a
6     pocket kept free     placement        +0.001    0.0         +0.259  n/a       n/a    85,917        62%
6     pocket kept free     clock tree       -0.379    -3.9        +0.020  n/a       n/a    85,917        n/a
6     pocket kept free     global route     -1.504    -227.0      +0.051  0         n/a    85,917        n/a
6     pocket kept free     routed           -1.040    -54.2       +0.021  0         n/a    85,917        n/a
6     pocket kept free     ECO, GDS         -0.430    -6.6        +0.051  0         0      85,917        n/a
7     out_buf band kept    placement        -0.207    -3.3        +0.244  n/a       n/a    85,917        62%
7     out_buf band kept    clock tree       -0.986    -85.3       +0.040  n/a       n/a    85,917        n/a
7     out_buf band kept    global route     stopped   n/a         n/a     863       n/a    85,917        n/a
====  ===================  ===============  ========  ==========  ======  ========  =====  ============  ===========

Logic cells of runs 5 and 6 are run 4's count; their RTL differs only by one flip-flop in the core
reset. Run 6's routed rows are the sign-off command's timing (variant base before the ECO stage, eco after it), and
its DRC count is the kit's deck on the final GDS. The routed rows' slack, hold and DRC count are the sign-off command's, with extracted parasitics and the kit's DRC deck
(93 minutes on run 4). Run 4's
rows come from the flow's own reports: placement with ideal clocks, the clock tree and global route with propagated clocks
and estimated or global-route parasitics. Overflow and DRC count are n/a where a run stopped short of global or detailed
routing.

2 Run 1: first full-size placement
==================================

The first synthesis of the whole RTL at FIT_MACS = 2 gave 102,473 logic cells (fitter 31,724, engine 25,614, estimator
23,090, bin multiply 5,634, four lane receivers about 2,650 each, register file 2,120), against the sign-off bar of 96,000
(1.5 times the planned 64,000) and the customer's estimate of about 32,000. The placement report gave::

    setup at slow: WNS -2.799 ns, TNS -3285.540 ns, 2685 failing endpoints
    hold at fast, ideal clocks: worst 0.325 ns
    Design area 2555661 um^2 61% utilization.

The worst paths were the ring-to-core crossing through the whole register read multiplexer (15 ns over its 5.0 ns bound in
the detailed-placement report), the fitter's multiply-accumulate units, the engine's butterflies and delay-line writes, and
the estimator. The engine paths were 17-bit ripple-carry adders (chains of o21ai and nand2 cells), because synthesis mapped
adders as ripple carry. The estimator and fitter used full-width products with no time sharing.

The fixes that followed were time sharing of every per-bin product in the estimator and fitter at the one-bin-per-two-cycles
rate, a two-cycle-per-stage divider, and a register stage between the ring request and the register read multiplexer. A
parallel-prefix adder map in the main synthesis is still to be done (only the unit report uses one).

3 Run 2: area rework of the estimator and fitter
================================================

With the estimator and fitter time-shared, synthesis gave 82,727 logic cells (fitter 20,388, estimator 14,178), under the
bar of 96,000. The placement report of this run gave::

    setup at slow: WNS -3.695 ns, TNS -3844.876 ns, 2286 failing endpoints
    hold at fast, ideal clocks: worst 0.337 ns
    Design area 2307337 um^2 62% utilization.

The worst paths are inside the fitter (control registers such as ``phase_count`` and ``op_code`` fanning out to the
multiply-accumulate operands and to the spectra, weights and res_window macro pins), the estimator (``pass`` select to the
pair sum), the register read multiplexer, link_align's lane reset to the DAC registers, and the engine's butterflies. The
placement goal of the trial netlist (WNS no worse than -0.36 ns) is not met. The next fixes are registered operand selects
in the fitter and estimator, a registered copy of the multiframe counter and of the lane reset state where they fan out,
and one more register stage ahead of each second butterfly of the engine.


4 Run 3: back-end trial on the run-2 placement
==============================================

Run 3 took the run-2 placement through a stock clock tree, global and detailed routing, fill and GDS, to find the tool
faults and run times of the later stages before the RTL changed again. It had no setup repair after the tree, hold repair
only, and no incremental repair at global route. Global routing with the layer adjustments of ``flow/fastroute.tcl`` had
no overflow::

    Metal2          266362        166010           62.32%             0 /  0 /  0
    Metal3          480349        286278           59.60%             0 /  0 /  0
    Total          2224905        808550           36.34%             0 /  0 /  0

Detailed routing on six threads took 77 minutes and ended with no violations after its first antenna repair. The
sign-off command, run with ``--only timing,layout`` and ``--only decks`` on that database, passed placement, macros, grid,
routing, antenna, power, IR drop (0.15% with the supplies on the TopMetal1 pins), corners, parasitics, sdc, constrained,
exceptions, LVS and DRC (87 minutes for DRC alone). It failed slack (setup -14.06 ns at the slow corner, from
``fitter.op_code`` to ``spectra.macro/A_DIN``, as no setup repair ran), hold (-0.56 ns on scan data inputs), electrical
(SRAM outputs driving up to 455 fF against their 64 fF limit) and clock slew at the typical corner (543 ps against 150
ps on 69 register clock pins).

The stock tree missed the core targets: the clock report read an insertion delay of 3.68 ns and a skew of 1.23 ns at the
slow corner, with the SRAM clock pins up to 0.39 ns behind the mean register arrival. The lane trees met theirs (1.23 ns,
0.15 ns), and the Gray-bus report passed at both corners (worst launch to first stage 0.68 ns, worst spread 0.29 ns).

Three fixes followed. The SRAM read-data registers are moved after global placement to just outside each macro's halo,
facing the pin that drives them (``flow/sram_read_flops.tcl``), because the placer had pulled them towards their loads.
The core tree is built by ``flow/cts.tcl`` with a trunk from the southwest corner and the SRAM clock pins on the register
tree (``flow/sram_clocks.tcl``). Setup is repaired at every endpoint after placement, after the tree and at global route.

5 Run 4: timing rework, frozen RTL
==================================

Run 4 is the first run of the frozen RTL. The RTL gives every unit its own synchronized reset copy, registers the fitter's
and estimator's operand selects, keeps the comma offset one-hot and registers the compares in loop_seq and sample
capture. Synthesis gave 85,917 logic cells in the flat netlist (fitter 21,796, engine 25,713, estimator 14,614 by the unit
report), under the bar of 96,000. The same RTL synthesized at FIT_MACS = 1 (``make synth FLOW_WORK=build/fit1
VERILOG_TOP_PARAMS="FIT_MACS 1"``) gave 75,975 logic cells in the flat netlist; that run's per-unit table does not take
the parameter and is not used. FIT_MACS = 1 comes nearer the customer's 32,000 cells, but its recursion of 3,418 cycles
(unit-bench estimate) is over the limit of 3,400, so FIT_MACS = 2 stays. Global placement now weights the nets of failing paths, the SRAM read-data registers
are moved to their pins (342 registers), and setup is repaired at every endpoint once the cells are legal::

    [INFO FLW-0961] before placement repair: setup WNS -1.207 ns TNS -40.7 ns, hold WNS -0.635 ns TNS -90.8 ns
    [INFO FLW-0961] after placement repair: setup WNS 0.024 ns TNS 0.0 ns, hold WNS -0.635 ns TNS -91.1 ns
    setup at slow: WNS 0.000 ns, TNS 0.000 ns, 0 failing endpoints
    hold at fast, ideal clocks: worst 0.247 ns

This meets the placement goal of the trial netlist (WNS no worse than -0.36 ns at the slow corner, with scan flops,
clock gates, 5% derates and 0.219 ns of uncertainty). The placement hold figure of -0.635 ns is at both corners with
ideal clocks and scan paths free, before any hold repair.

The tree of ``flow/cts.tcl`` and the repair after it gave::

    [INFO FLW-0961] after the tree: setup WNS -1.039 ns TNS -78.9 ns, hold WNS -0.864 ns TNS -134.7 ns
    [INFO FLW-0961] after setup repair: setup WNS -0.249 ns TNS -6.9 ns, hold WNS -0.864 ns TNS -134.8 ns
    [INFO RSZ-0032] Inserted 938 hold buffers.
    [INFO FLW-0961] after hold repair: setup WNS -0.820 ns TNS -18.4 ns, hold WNS 0.034 ns TNS 0.0 ns

The core tree missed its targets on this placement, while the lane trees met theirs. The clock report (slow corner,
propagated clocks) read:

=========  =========  ==========  =============  ============  ======================
Stage      Clock      Insertion   Skew           SRAM lead     Verdict
=========  =========  ==========  =============  ============  ======================
tree       core_clk   3.277 ns    0.766 ns       0.168 ns      misses 2.7 and 0.6 ns
tree       lane_clk0  1.279 ns    0.170 ns       n/a           meets 2.7 and 0.5 ns
global     core_clk   3.495 ns    0.824 ns       0.198 ns      misses 2.7 and 0.6 ns
=========  =========  ==========  =============  ============  ======================

The same tree script gave 2.686 ns and 0.488 ns on the run-2 placement, with 10,556 core registers against 10,811 here,
and 159 latency-balancing delay buffers were inserted on this one. The trim of the tree's upper nets
(``flow/tree_trim.tcl``) was not in this run.

Global routing had no overflow, with the same layer use as run 3 (Metal2 62.1%, Metal3 56.6%). With global-route
parasitics the setup slack read -2.946 ns (TNS -783.0 ns) and hold -0.576 ns. The repair at global route was tried twice
and stopped both times in the incremental route that follows it, first with congestion (GRT-0116) and then, with
``-allow_congestion``, because the parasitics had no route (EST-0005). Both attempts cost 26 to 28 minutes. Repair at
global route is therefore switched off (``GRT_REPAIR = 0``), and the routed database is repaired by the ECO stage
(``flow/eco.tcl``).

Detailed routing of run 4 took 49 minutes on eight threads and ended with no violations after its antenna repair (5.84 m
of wire). The final stage wrote the GDS, and the sign-off command ran on that database (``signoff run
signoff/sobralia.toml -D variant=base``, the whole configuration, and a second run with ``--only timing,layout``). It
passed placement, macros, grid, routing, antenna, corners, sdc, constrained, exceptions, size, bench, coverage,
mutants, DRC, LVS, levels, goals and faults, and could not write its record (no run with ``--record`` yet). The cell area after routing is 1,828,800 um\ :sup:`2`, which with the macros fills 67% of the core. These failed:

==========================  ======================================================================================
Check                       Result
==========================  ======================================================================================
slack, setup                -5.252 ns at the slow corner, 663 of 26,319 endpoints, ``hop_seq.weights_busy`` to
                            ``spectra.macro/A_DIN[43]``; -0.059 ns at the typical corner; met at the fast corner
slack, hold                 -0.422 ns at the slow corner, -0.301 ns at the fast corner, 42 to 73 endpoints, all on
                            scan data inputs (SCD) of neighbouring flip-flops
electrical                  287 slew and 141 capacitance misses at the slow corner, the worst on SRAM data inputs
                            (``spectra.macro/A_DIN[43]``, 2.03 ns at the typical corner against 0.48 ns) and on
                            ``bin_mult`` product registers (523 fF against 300 fF); 33 clock nets over a fanout of 8
clocks                      clock-pin slew at the typical corner 447 ps against 150 ps on 37 of 12,760 pins
parasitics, power, IR,      the three trunk buffers ``core_clk_trunk_0`` to ``_2`` carry the names of nets, so the
equiv, rtl, structure,      written netlist stops Yosys ("Cannot add cell ... a signal with the same name") and the
crossings, gatesim (final)  trunk nets get no parasitics; these checks could not run
gatesim (synthesized)       every run failed from every start on "ring frame of 1 bytes" at 87 ns, a bench fault:
                            the ring monitor judged the outputs before the first reset had acted
==========================  ======================================================================================

The setup misses are long nets into the SRAM data inputs and from high-fanout product registers, which no repair after
global route had sized (repair at global route was off), and the core tree's skew of 0.92 ns at the slow corner. The
clock report of the final database read an insertion delay of 3.361 ns and a skew of 0.919 ns for core_clk, and at most
1.254 ns and 0.211 ns for the lanes. The worst recovery path shows where the insertion goes: the tree builder put twelve
``sg13g2_buf_16`` delay buffers (1.2 ns) in line ahead of the register tree to balance it against the clock gates'
branches::

    core_clk_trunk_3/X (sg13g2_buf_16)                 0.439
    delaybuf_147_core_clk/X (sg13g2_buf_16)            0.551
    ...
    delaybuf_158_core_clk/X (sg13g2_buf_16)            1.680
    clkbuf_regs_0_core_clk/X (sg13g2_buf_16)           1.782
    core_reset.copy[3].stage2$_DFF_PN0_/CLK            2.949

The fixes that follow are in the scripts but were not run on a whole design: the trunk buffers are named apart from
their nets (``flow/cts.tcl``, and ``flow/trunk_names.tcl`` for databases built before), the bench's ring and DAC checks
start at the first release of their reset, and the ECO stage repairs setup, hold, slew and capacitance on the
routed database. The ECO stage stopped twice on this database: once when its script changed while it ran (STA-0341),
and once in setup repair, which rebuffers nets that have no global route (GRT-0703). No repaired database exists yet.

The project's checks on the run-4 database gave the following (``make clock-report gray-report restart-report
scan-shift reset-x utilization`` with ``CHECKS_FINAL_ODB`` and ``CHECKS_SCAN_ODB`` pointing at it). The timing reports
read the flow's SPEF, in which the three trunk nets lack parasitics for the naming fault above, so the core insertion
delay is slightly low.

==============  ================================================================================================
Check           Result
==============  ================================================================================================
clock report    fails at the slow corner: core_clk 2.352 to 3.231 ns, skew 0.879 ns; lanes at most 1.215 ns and
                0.205 ns; passes at the fast corner (core_clk 1.644 ns, 0.584 ns)
Gray report     passes at both corners: worst launch to first stage 0.589 ns, worst spread 0.349 ns (lane 2 read)
restart report  passes: 83 cycles in each of the 20 restarts, spread 0
scan shift      passes on the netlist written from the renamed copy: 13 chains, 12,760 flip-flops, every chain's
                simulated length equals the database's (1,352 or 1,347 core, 451 per lane, 145 ring)
reset X         passes on run 4's synthesized netlist (Icarus, four-state): no control output unknown after reset
utilization     run 4 placed: 62.3% of the core (cells 43.3%, macros 19.0%); lane band 63.0%, port band 63.7%,
                west column 57.7%, engine 62.0%, centre 62.5%
==============  ================================================================================================

Because the ECO stage had not completed, ``flow/trunk_names.tcl`` was run by hand on a copy of run 4's final database
(variant ``renamed``, the same cells and wires with the three trunk buffers renamed), and the checks that read the
written netlist were run on it (``signoff run signoff/sobralia.toml -D variant=renamed --only
design,gatesim,equiv,rtl,structure,crossings,power,ir,parasitics``). Gate simulation of every run on the synthesized and
the final netlists from every start, equivalence of the RTL, synthesized and final netlists (with ``scan_en`` at 0), the
structure checks, parasitics, power (136.9 mW in the workload run) and IR drop (0.27%, 3.2 mV) passed. Crossings
failed on two items:

* The core reset synchronizer's first stage feeds the twelve second-stage copies of the reset tree that the timing
  rework added. Each copy can resolve a metastable first stage differently, so units could leave reset one cycle apart.
  This is a fault of the frozen RTL, found by this check. The fix is one second stage with the copies registered after
  it, which adds a cycle to the reset release stated in the specification's section 7, or a buffered tree from a single
  second stage. It is not made yet.
* The top bit of each lane's Gray-coded error count is kept by synthesis in the flip-flop of the binary count's equal
  bit (``lane_rx*.error_step[15]``), which no crossing entry named. The configuration now names it.

The worst setup path of run 4 at the slow corner (sign-off report, clock tree lines left out) runs into the spectra
macro's data input through cells that drive long wires unbuffered, because no repair ran after the tree on routed
parasitics::

    hop_seq.weights_busy$_DFFE_PN0P_/CLK                          2.984
    _183963_/Y (sg13g2_nand2_1)       430.1 fF  slew 3.986  delay 2.997   9.286
    place35798/X (sg13g2_buf_1)       395.0 fF  slew 2.492  delay 1.820  12.515
    spectra.macro/A_DIN[43]                                      12.831   slack -5.252

The worst hold path at the slow corner is a scan data input between neighbouring flip-flops whose clocks come through
different branches: the launch register sits behind a clock gate of the divider and is clocked at 2.517 ns, while the
capture register's clock arrives about 0.7 ns later, through the delay buffers on the register branch::

    estimator.dh.divider[0].carry_sxe[7]$_DFF_P_/CLK                 2.517
    estimator.dh.divider[0].carry_sxe[7]$_DFF_P_/Q    delay 0.330    2.847
    estimator.kept_part[9]$_DFF_P_/SCD                               2.847   slack -0.422

6 Run 5: reset copies, macro shadows, wire values and gate copies
=================================================================

Run 5 takes the RTL with the core reset's single second stage (the crossings item of run 4) through the flow with the
causes of run 4's losses removed. A study of run 4's databases found that its routed netlist still timed at -0.793 ns
with placement parasitics, so the fall to -5.252 ns came from the parasitics, in two parts:

* 836 nets had a driver and a load on opposite sides of an SRAM. The SRAMs block Metal1 to Metal4 and all their pins lie
  on one Metal2 edge, so these nets were routed round the macros' ends on Metal5, at 2.25 times their HPWL (868 mm for
  350 mm), against 1.04 for every other net. 165 of the 200 worst paths and 198 of the 222 nets with sign-off slew or
  capacitance misses held one. The crossings were mostly fft_dl2 (243: the stage logic lay on both sides of the macro,
  whose pins faced up), spectra (224) and ref_bins (77), where 5,405 cells sat in the port band under the memories.
* The platform's layer values give Metal5 0.086 fF/um against 0.172 fF/um extracted, and the vias 2 ohm against 20. No
  flow step applied the 1.12 capacitance scaling with which sign-off reads the slow corner. With values fitted to run
  4's extraction, run 4's global-route database reads -5.164 ns against the -5.252 ns signed off.

The fixes were a placement keep-out in the port band under ref_bins and spectra (58.3 um high), fft_dl2 turned to face
down into the channel that holds its stage logic, and the fitted layer values, scaled per corner, in every stage
(``flow/layer_rc.tcl``). The outline is the frozen one, now written into the flow. Synthesis gave 1,290,013 um\ :sup:`2`
of cells (52.9% starting utilization). Placement and its repair gave::

    [INFO FLW-0961] before placement repair: setup WNS -1.283 ns TNS -125.2 ns, hold WNS -0.621 ns TNS -91.1 ns
    [INFO FLW-0961] after placement repair: setup WNS -0.065 ns TNS -0.1 ns, hold WNS -0.621 ns TNS -91.3 ns
    setup at slow: WNS -0.065 ns, TNS -0.065 ns, 1 failing endpoints
    hold at fast, ideal clocks: worst 0.274 ns

The floorplan and flow checks passed on the placed database (62.08% utilization).

6.1 Clock tree
--------------

The run-4 tree delayed the ungated registers by twelve buffers to match its latest gated branch. The clock report's
new gate table showed the gates that set it: several drove 32 to 88 registers spread over up to 700 by 300 um
(``regfile.fit[*].p_register``, ``fitter.unit[1].mac.tap[*].acc_gate``), each through a subtree of its own. Tree
variants were built on run 4's placement, four threads each, with the same repair after the tree (slow corner,
placement parasitics, clock report of the CTS stage):

=====================================================  =========  =====  ==================  =================
Variant                                                Insertion  Skew   Clock-pin slew      Setup after repair
=====================================================  =========  =====  ==================  =================
run-4 script with the tree trim and gate moves         2.571      0.626  0.114               -0.159
gates split to 8 registers, gated nets given trees     2.762      0.641  0.114               -0.685
gates split within 100 um, gated nets given trees      2.897      0.821  0.241               -3.054
gates split to 8 within 100 um, tree from roots only   2.156      0.496  0.401               -0.299
gates split to 6 within 60 um, tree from roots only    2.262      0.549  0.268               -0.355
gates split to 4 within 40 um, tree from roots only    2.170      0.455  0.232 (0.143 typ)   -0.211
=====================================================  =========  =====  ==================  =================

``-delay_buffer_derate 0`` changed nothing. The last variant became the flow's: every gate is copied per group of at
most four registers within 40 um, and the tree is built from the clock roots only, so each copy is a sink of the same
tree as the ungated registers. On run 5's placement it gave 2.404 ns and 0.740 ns: the ungated registers came 0.2 ns
ahead of the gated ones, and the macro pins ahead of both. Buffers in front of the drivers of the early leaves
(``flow/tree_balance.tcl``, three rounds, 1,200 buffers) and a macro clock lead of 0.05 ns in place of 0.15 ns then gave:

=========  =========  =========  =====  =========  ==============================
Corner     Clock      Insertion  Skew   SRAM lead  Verdict
=========  =========  =========  =====  =========  ==============================
slow       core_clk   2.448      0.543  0.071      meets 2.7 and 0.6 ns
slow       lane_clk0  1.212      0.305  n/a        meets 2.7 and 0.5 ns
fast       core_clk   1.215      0.307  0.019
=========  =========  =========  =====  =========  ==============================

Buffers placed in front of the early leaves' registers instead of their drivers added up to 0.9 ns on heavy leaves and
were dropped. Setup after the tree and its repair was -0.395 ns (TNS -2.3 ns), and hold +0.032 ns.

6.2 Global route
----------------

Global routing of run 5 had no overflow (Metal2 62.8%, Metal3 57.7%, Metal4 29.8%, Metal5 23.2%), and the repair of
``flow/post_grt.tcl`` ran through without a router error, but the slack read with the fitted layer values was far worse
than at the tree::

    [INFO FLW-0961] at global route: setup WNS -20.427 ns TNS -1006.2 ns, hold WNS -0.324 ns TNS -15.5 ns
    [INFO FLW-0961] after design repair at global route: setup WNS -9.078 ns TNS -954.4 ns, hold WNS -0.295 ns TNS -8.2 ns
    [INFO FLW-0961] after timing repair at global route: setup WNS -27.659 ns TNS -488.2 ns, hold WNS -0.068 ns TNS -0.1 ns

The worst paths all ran through lane 0's elastic buffer, from its storage to ``link_align.ebuf_read0.word``, through
cells such as ``_232154_`` (a221oi_1) driving 754 fF. Those cells sat in the west column beside fft_dl1 and fft_dl0
(x = 12 to 75 um, y = 960 to 1,340 um), and their nets' route guides ran 5.4 mm for 300 um of HPWL. A count over every
net found 316 nets with guides longer than three times their HPWL plus 200 um, nearly all with both ends in that part
of the west column, tie-cell nets among them (``net9088``: 6.6 mm for 298 um). The column is a pocket between the core's
edge and the delay-line stack, 100 um wide, and every net that crosses the stack west of its east end runs upright
through it, so the router found no capacity there and went round the stack. The placer had filled it with lane 0's
buffer storage and read logic. The core tree also read 3.182 ns and 1.076 ns there, with clock-pin slews of 0.83 ns.

The pocket (x up to 110 um, y = 976.8 to 1,371.5 um) is now a placement keep-out, and run 6 repeats the run from the
floorplan with it.

7 Run 6: the west-column pocket kept free
=========================================

Run 6 is run 5 with the pocket beside fft_dl1 and fft_dl0 kept free of cells (same RTL, commit 74171a4 for the flow). A
global route of the placed database, before the tree, found no signal net among the 41 most detoured nets (all were
unbuilt clock nets), against 316 detoured signal nets in run 5. The stages gave:

=================  ==============================================================================================
Stage              Result
=================  ==============================================================================================
placement          setup WNS +0.001 ns, TNS 0 after placement repair (-1.372 ns before); hold at fast with ideal
                   clocks +0.259 ns
clock tree         core_clk 2.411 ns insertion, 0.501 ns skew, SRAM lead 0.094 ns (slow); lanes at most 1.204 ns
                   and 0.386 ns; 1,078 balance buffers, 693 hold buffers; setup -0.379 ns (TNS -3.9 ns), hold
                   +0.020 ns after repair
global route       no overflow; setup -3.073 ns (TNS -740.8 ns) before repair, -1.504 ns (TNS -227.0 ns) after
                   20 minutes of setup repair (294 buffers); hold +0.051 ns after 84 hold buffers; 260 diodes.
                   core_clk 2.684 ns and 0.556 ns (slow), 1.207 ns and 0.281 ns (fast); lanes at most 1.399 ns
                   and 0.434 ns
=================  ==============================================================================================

The global-route repair used ``flow/post_grt.tcl`` with the resizer inside an incremental route that allows congestion,
overflow judged after legalization, which ended with no overflow. Setup at global route was still 1.5 ns short when
detailed routing started, against the aim of about 0.1 ns, because the session's time allowed no second round. The
worst paths run through long adder chains of the engine's butterflies (``fft.bf2i_3.out_data[29]`` to
``fft.bf2ii_3.out_data[25]``, 5 ns of logic after a flop that drives 315 fF with 1.66 ns of clock-to-output); by unit,
the failing endpoints were fft (255), estimator (247), fitter (172), ref_bins to estimator (14) and bin_mult (7).

7.1 Detailed route and sign-off of the routed database
------------------------------------------------------

Detailed routing took 66 minutes on ten threads, five antenna rounds included, and ended with no violations and no
antenna violations (5.78 m of wire). The flow's final report, on its own extraction at nominal capacitance, read setup
-0.748 ns (TNS -28.5 ns) at the slow corner, hold +0.070 ns slow and +0.018 ns fast, and core_clk 2.381 ns and 0.518 ns
(slow), 1.191 ns and 0.310 ns (fast), lanes at most 1.206 ns and 0.375 ns.

The sign-off command's timing group on this database (``signoff run signoff/sobralia.toml -D variant=base --only
timing``) gave::

    fail setup/func/slow_1p08V_125C: -1.0399 ns (at least 0), fft.bf2i_3.out_data[29]$_DFF_P_/Q to
         fft.delay_7.line[0][9]$_DFF_P_/D; 114 of 29388 endpoints miss, by 54.25 ns in all
    fail slew/func/slow_1p08V_125C: 12 pins over; worst out_buf.macro/A_DIN[30] 1.041 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 3 pins over; worst fft.bf2i_3.out_data[29]$_DFF_P_/Q 330.8 fF
    fail fanout/func/slow_1p08V_125C: 1 pins over; worst core_rst_n 20 (at most 8)
    fail port_buffers: 25 ports meet logic with no buffer or pad between: core_rst_n, lane0_rst_n, ...
    fail slew/func/typ_1p20V_25C (clocks): 218.67 ps (at most 150), fft.link_data[363]$_SDFF_PN0_/CLK; 41 of 12761 pins over

Hold passed in both modes at every corner (worst +0.021 ns). Against run 4 the setup miss fell from -5.252 ns on 663
endpoints to -1.040 ns on 114, the slew and capacitance misses from 287 and 141 to 12 and 3, and the clock-pin slews
over 150 ps at the typical corner from 37 pins at up to 447 ps to 41 pins at up to 219 ps. The port-buffer and reset
fanout items are what ``flow/port_buffers.tcl`` adds at placement, after this run.

7.2 ECO stage
-------------

The ECO stage (``flow/eco.tcl``) read run 6's routed database with its extracted parasitics, scaled per corner as
sign-off scales them, and repaired it::

    [INFO FLW-0970] routed, slow: setup WNS -1.040 ns TNS -54.2 ns, hold WNS 0.101 ns TNS 0.0 ns
    [INFO FLW-0974] routed: 12 slew, 3 capacitance and 8 fanout violations
    [INFO FLW-0970] after drive buffers, slow: setup WNS -0.540 ns TNS -14.3 ns, hold WNS 0.101 ns TNS 0.0 ns
    [INFO FLW-0970] after setup repair, slow: setup WNS -0.100 ns TNS -0.5 ns, hold WNS 0.101 ns TNS 0.0 ns
    [INFO FLW-0970] after hold repair, fast: setup WNS 2.588 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.0 ns
    [INFO FLW-0973] 427 nets changed or moved and are routed again
    [INFO FLW-0979] after the ECO route: 0 router violations, 0 antenna violations
    [INFO FLW-0970] after the ECO, extracted, slow: setup WNS -2.295 ns TNS -10.0 ns, hold WNS 0.187 ns TNS 0.0 ns
    [INFO FLW-0970] after the ECO, extracted, fast: setup WNS 2.588 ns TNS 0.0 ns, hold WNS 0.035 ns TNS 0.0 ns
    [INFO FLW-0974] after the ECO, extracted: 0 slew, 1 capacitance and 0 fanout violations

The repair and the ECO route worked: total negative slack fell from -54.2 ns to -10.0 ns, the slew and capacitance misses
from 15 to 1, and the route ended clean. The worst path got worse, from -1.040 ns to -2.295 ns, because the setup repair
strung fifteen ``sg13g2_buf_1`` rebuffer cells in series (``rebuffer47697`` to ``rebuffer47710``, about 0.13 ns each) on
a path into ``estimator.dh.divider[11].remainder[10]``; buffer removal is off on the routed database, so the
rebuffer-chain clean-up of the earlier stages did not run. The stage then stopped in its final report, which appended
with ``>>`` (fixed: one report file per check), after its results were written; the GDS and report were made from those
results with ``do-6_report do-gds`` of the flow variant eco. The flow's own IR analysis in that report, fed from every
strap, is not sign-off's; sign-off's ``ir`` check was not run on this database. A second ECO round and the sign-off
command on the eco variant were not run in this session.

The crossings and structure checks of the sign-off command passed on run 6's routed netlist (``--only
crossings,structure`` on variant base): the core reset's release copies now take one second stage, so the crossings
item of run 4 is closed.

The checks that read the written netlist ran on the flow's own database of run 6, with no renamed copy
(``--only equiv,rtl,power,ir,parasitics`` on variant base): equivalence (with ``scan_en`` at 0), the RTL match,
parasitics, power (164.3 mW in the workload run, of which 75.5 mW in the clock network) and static IR drop (VDD 0.156%,
1.87 mV; VSS 0.136%) passed. The clock power is larger than run 4's 136.9 mW in all, from the 3,200 gate copies and
the 1,078 balance buffers; no power recovery was tried.

A second ECO round with setup repair limited to sizing, pin swaps and cloning (``-skip_buffering``, since buffer removal
must stay off on the routed database) gave::

    [INFO FLW-0970] after setup repair, slow: setup WNS -0.231 ns TNS -0.8 ns, hold WNS 0.101 ns TNS 0.0 ns
    [INFO FLW-0973] 404 nets changed or moved and are routed again
    [INFO FLW-0970] after the ECO, extracted, slow: setup WNS -0.430 ns TNS -6.6 ns, hold WNS 0.165 ns TNS 0.0 ns
    [INFO FLW-0970] after the ECO, extracted, fast: setup WNS 2.589 ns TNS 0.0 ns, hold WNS 0.051 ns TNS 0.0 ns
    [INFO FLW-0974] after the ECO, extracted: 3 slew, 1 capacitance and 0 fanout violations

The flow's report of the ECO result (nominal capacitance) read setup -0.200 ns at the slow corner, hold +0.123 ns slow
and +0.048 ns fast, and core_clk 2.375 ns and 0.518 ns (slow), 1.188 ns and 0.310 ns (fast). The scan shift check passed
on the ECO netlist: 13 chains, 12,761 flip-flops, each chain's simulated length equal to the database's.

7.3 Sign-off of the final database and the project checks
----------------------------------------------------------

The sign-off command's timing and layout groups on run 6's final database (variant eco, ``--only timing,layout``)
passed placement, macros, grid, routing, antenna, power, IR, corners, parasitics, sdc, constrained and exceptions, and
left three classes open::

    fail setup/func/slow_1p08V_125C: -0.4299 ns (at least 0), fft.bf2i_3.out_data[14]$_DFF_P_/Q to
         fft.delay_7.line[0][9]$_DFF_P_/D; 31 of 29391 endpoints miss, by 6.604 ns in all
    fail slew/func/slow_1p08V_125C: 3 pins over; worst out_buf.macro/A_DIN[30] 1.041 ns (at most 0.5952)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst ref_bins.macro/A_DOUT[1] 72.11 fF (at most 64)
    fail port_buffers: 23 ports meet logic with no buffer or pad between: lane0_rst_n, ...
    fail slew/func/typ_1p20V_25C (clocks): 218.73 ps (at most 150), fft.link_data[363]$_SDFF_PN0_/CLK; 41 of 12761 pins over

Hold passed in both modes at every corner, the worst +0.051 ns at the fast corner. The routed cell area is
1,889,200 um2 with a wire length of 5.78 m. The worst setup path is a ripple carry of 16 o21ai and nand2 pairs
(3.5 ns) behind a butterfly output flop that drives 336 fF; the worst paths are excerpted in ``runs/run6_paths.txt``.
DRC and LVS on its GDS passed (below); the project-level checks levels, goals, faults and record need a whole run, which
was not made in this session.

The project's checks on the same database (``make checks`` with the eco results, and the restart report on the bench
log of commit 3b7133c) passed:

==============  ================================================================================================
Check           Result
==============  ================================================================================================
clock report    slow: core_clk 1.789 to 2.284 ns over 10,812 registers and 13 SRAM clock pins, skew 0.495 ns, SRAM
                pins -0.136 to +0.065 ns from the mean register arrival; lanes at most 1.167 ns and 0.359 ns. Fast:
                core_clk 1.150 ns and 0.300 ns, lanes at most 0.579 ns and 0.214 ns
Gray report     slow: launch to first stage at most 0.555 ns, spread at most 0.191 ns; fast: 0.228 ns and 0.074 ns
restart report  83 cycles in each of the 20 restarts, spread 0
scan shift      13 chains, 12,761 flip-flops, each chain's simulated length equal to the database's
reset X         no control output unknown after reset (synthesized netlist)
utilization     run 6 placed: 62.1% of the core (cells 43.1%, macros 19.0%); port band 15.0%, west column 46.7%
==============  ================================================================================================

The hand-off views were built from the final database (``make views-update model-check``): GDS 124.7 MB, netlist
19.8 MB and 14.6 MB without fill and diodes, SPEF 115.8 MB (one nominal extraction, with max and min copies scaled by
1.12 and 0.88), LEF 56,000 bytes, Liberty models of 248 to 256 kB. The committed LEF and models in ``views/`` are now
run 6's. The model check fails on 25 of 96 rows (``runs/run6_model_check.txt``): the lanes (up to 58 ps), ring (63 ps),
scan (58 ps) and residual-in setup (32 ps, 3.4%) disagree, because those inputs reach logic far from their pins, as on
run 4. The output groups agree within 2.4%.

DRC (the kit's deck, 69 minutes, density not checked by the deck run) and LVS (SRAMs as black boxes, the kit's) passed on
run 6's final GDS (``--only drc,lvs``).

7.4 Cell area from synthesis to the final database
--------------------------------------------------

Standard-cell area was counted by class on run 6's synthesized database and its final one (fill left out; the
synthesized figure is without the buffers that the floorplan stage removes). It grew from 1,290,013 um\ :sup:`2` to
1,889,157 um\ :sup:`2` (+46.4%):

======================================  =========  ===================  ================
Class                                   Cells      Area (um2)           Share of base
======================================  =========  ===================  ================
scan flip-flops (swap at the floorplan) 12,761     +185,421             14.4%
clock tree buffers and dummy loads      2,388      +98,139              7.6%
clock gate copies                       3,077      +94,909              7.4%
repair and port buffers                 11,690     +94,325              7.3%
tie cells                               11,204     +81,314              6.3%
clock balance buffers                   1,078      +25,427              2.0%
hold and delay cells                    800        +13,064              1.0%
resizing of the logic                   n/a        +4,936               0.4%
antenna diodes                          301        +1,638               0.1%
======================================  =========  ===================  ================

Scan and ties follow from the RTL and the kit (every flip-flop has a reset pin, and the SRAMs' unused pins are tied).
The clock network is the largest class that the flow chose: every tree buffer is ``sg13g2_buf_16`` (no smaller clock
buffer is offered to the tree builder), and the gate copies cost 94,909 um\ :sup:`2` in exchange for removing run 4's
latency chain. No rebuffer chain is left: the stages before routing remove runs of four or more, and the ECO stage now
adds no buffers on setup paths.

The checks that read the final netlist passed on the ECO stage's own database (``--only
gatesim,size,equiv,rtl,structure,crossings``): gate simulation of every bench run from every start (18 items), size,
structure, equivalence with the synthesized netlist, the RTL match and crossings. The committed views equal the rebuilt
ones (``--only rebuilt``). The goals check needs the figures of a whole run and could not be judged alone; the figures
that it holds are within their bounds where measured (die area 3,883,400 um\ :sup:`2`, recursion 2,540 cycles, hop 863
cycles, restart spread 0).

After run 6, ``flow/post_grt.tcl`` was changed to legalize only the new and resized cells with every other cell locked,
to move changed cells out of any gcell left over capacity (up to three rounds), and to call hold repair again while it
improves. On run 4's database it ended with no overflow, setup -5.475 to -2.112 ns and hold -1.124 to +0.050 ns after
repair (887 cells added, two identical runs), but the antenna repair after it took back 0.6 ns of setup and 0.4 ns of
hold, dropping the non-default rules of two gated clock nets; that loss is open. This version has not been run on run 6.

The ECO stage was also run whole on run 4's routed database (``make eco FLOW_CHAIN=0``, four threads, 60 minutes, of
which two antenna rounds took 31). Checked by the sign-off command's slack, electrical, clocks, routing and antenna
checks, it took setup from -5.252 ns on 663 endpoints to -2.654 ns on 357, hold from -0.422 and -0.301 ns to -0.098 and
-0.080 ns, and slew and capacitance misses from 287 and 141 to 116 and 19, with a clean route. Its estimates on rerouted
nets that cross macros were optimistic (-0.646 ns estimated, -2.654 ns extracted), which is why the placement
keep-outs of run 6 came first.

8 Run 7: the lane band above out_buf kept free
==============================================

Run 6's worst routed paths started at ``fft.bf2i_3.out_data[14]``, a butterfly output flop that the placer had put in
the lane band above out_buf (2,016 um, 1,644 um), with its loads below the macro (2,004 um, 1,406 um). out_buf is flush
with the east edge, so the net routed round its west end, about 1.2 mm for 240 um, and carried 336 fF. A count of run
6's placement found 5,223 cells in that part of the band (x from 1,440 um, y from 1,639 um), among them 626 flip-flops
of the engine's last stages (twiddle_2, bf2i_3, delay_6) and only 147 of lane 3.

Run 7 made that part of the band a soft placement blockage (commit bf8af8d). Global placement then left 20 cells there,
and the engine's last stages moved into out_buf's pin channel, but lane 3's logic moved west with the rest of the lane
band. The stages gave::

    [INFO FLW-0961] after placement repair: setup WNS -0.207 ns TNS -3.3 ns
    [INFO FLW-0961] after hold repair: setup WNS -0.986 ns TNS -85.3 ns, hold WNS 0.040 ns TNS 0.0 ns
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_port_net_lane_clk0_regs

Global routing held 863 overflowing edges after 15 of its 30 rounds, 848 of them at the lane band's west end and the
top of the west column (x 0 to 200 um, y 1,400 to 1,800 um), and after 30 rounds it began to drop the non-default rules
of the lane clock trees one net at a time (six nets in 40 minutes). The cell area there had risen from 61% and 46% of
the rows to 87% in both 100 um bins at the top of the band. The run was stopped at global route, and the blockage was
withdrawn (commit 5d6682c). Run 7 also showed that placement alone did not lose the butterfly paths (-0.207 ns, the
same bf2i_3 to bf2ii_3 adders), so those paths are left to the repairs after routing.

A related finding, not acted on in the flow: after the tree stage of run 6, 61 clock gate copies sit more than 40 um
from the centre of their registers, the farthest 200 um, because the legalization that follows their creation (run 6:
up to 273 um of displacement, run 7: 257 um) finds the rows near them full. Fixing every copy at its registers' centre
(tried on run 6's tree database) pushed the registers away instead and still left 23 to 34 copies more than 40 um from
their registers. Those copies drive the clock pins over 150 ps at the typical corner, and the ECO stage now gives each
such group of pins a buffer at its centre.
