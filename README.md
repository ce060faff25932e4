<!-- ----------------------------------------------------------------
     README.md: Sobralia-SIC block overview and status
     ---------------------------------------------------------------- -->

# Sobralia-SIC

Sobralia-SIC is the digital adaptation engine of the frequency-domain self-interference canceller in a single-stream
full-duplex Wi-Fi access point, implemented as one flat block (`sobralia`) in IHP SG13G2 at 137.5 MHz. It receives the
transmit samples over four JESD204B-style 8b/10b lanes, forwards them to the DAC path, transforms the reference, the
residual and the weighted spectrum with one shared 256-point engine every 880-cycle hop, estimates the remaining leakage
per bin, fits it onto the four delay taps of the analog canceller and updates the digital weights. Nine SRAM macros, six
clocks (core_clk, lane_clk0 to lane_clk3, ring_clk) and two sign-off modes (`func`, `shift`).

![Routed layout of run 23: SRAMs in grey, standard cells, TopMetal1 and Metal5 straps](runs/route.png)

The picture is run 23's final database, drawn from its GDS (`runs/place.png` and `runs/clock_tree.png` show its
placement and core clock tree). The block is **not signed off**: the open items, each with its figure, are in
`signoff/pending` and `runs/runs.rst`.

## Status

The RTL was frozen at commit a744192 (`rtl/`, FIT_MACS = 2). Four changes followed, each with its reason from sign-off:
the core reset synchronizer's first stage now feeds one second stage, whose twelve release copies follow it (run 4's
crossings check; commit 3b7133c), so the core reset ends three core cycles after release; the fitter's operand selects
hang on `select_count`, a copy of its step count beside the P registers (run 10's worst path; commit 64992ad); and the
register file executes a ring request two cycles after copying it, so that its read select is a two-cycle path, and the
estimator squares each part of X without inverting it first (run 18's two worst families; commit ea0f5c8). The outline
is fixed in the flow: a core of 2,133.60 by 1,780.38 um and a die of 2,153.76 by 1,803.06 um (doc/plan.rst, section
7.1).

Release 1.1 (below) is run 10, `make signoff` at commit 939408c. Since then the flow maps the datapath's carry
networks as Brent-Kung trees (commit c95a7ef, `runs/runs.rst` section 14), splits the clock gates after global
placement, puts the SRAM inputs' hold delay cells in at placement, and places ref_bins R180 so that X leaves it at the
end nearer the estimator (commits 9ce959e and e81ff99, section 15). Run 23, `make signoff` at commit e81ff99, reads
-0.176 ns of setup (the |X|^2 term), the best of any run, but misses hold by 0.133 ns, the lane 0 elastic buffer's
5.0 ns bound by 0.072 ns and the core clock's skew (0.676 ns), so release 1.1 stays the release. The flow at the head
of `main` is run 23's.

## Targets and measured results

The table gives each target of the Sobralia-SIC requirements against release 1.1, run 10's final database, from
`make signoff` in the clone at commit 939408c (the sign-off command and the project checks), unless the source says
otherwise.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, routed (func and shift) | >= 0 | -0.522 ns on 47 endpoints, TNS -5.33 ns (missed; shift met) | run 10, sign-off `slack` |
| Hold at slow and fast corners, routed | >= 0 | +0.008 ns (fast, both modes); every corner met | run 10, sign-off `slack` |
| core_clk insertion and skew (slow) | 2.7 ns, 0.6 ns | 2.345 ns, 0.573 ns over every sink, SRAM clock pins 0.109 ns ahead to 0.049 ns behind the mean (fast 1.193 ns, 0.351 ns) | run 10, project clock report |
| Lane clock insertion and skew (slow) | 2.7 ns, 0.5 ns | at most 1.164 ns and 0.457 ns (lane_clk0); lane_clk1 0.263 ns | run 10, project clock report |
| Clock-pin slew at the typical corner | 150 ps | 123.7 ps at worst | run 10, sign-off `clocks` |
| Slew, capacitance, fanout | none over | none over; every port has a buffer | run 10, sign-off `electrical` |
| Gray bus bit spread, launch to first synchronizer | 1.0 ns, 5.0 ns | at most 0.21 ns, 0.59 ns (slow); both corners pass | run 10, project Gray-bus report |
| Lane-to-core latency over 20 restarts | within 1 core cycle | 0 cycles (83 cycles every restart) | bench `+test=restart`, project restart report |
| Recursion delay | 3,400 cycles | 2,540 cycles (FIT_MACS = 2) | bench `+test=workload`, sign-off `goals` |
| Hop span | 880 cycles | 863 cycles | bench `+test=workload`, sign-off `goals` |
| Static IR drop per rail | 3% | 0.18% (2.21 mV) on VDD, 2.14 mV on VSS; power 167.0 mW in the workload run | run 10, sign-off `ir`, `power` |
| Outline | 1.2:1 at 53% | die 3,883,359 um2 (goal met); 62.2% of the core placed | run 10, sign-off `goals`, project utilization |
| Timing models against the block | 3% or 10 ps | 76 of 76 rows agree, worst 5 ps | run 10, `make model-check` |
| Cells | about 32,000 (estimate) | 85,917 logic cells without buffers, ties and macros | run 4 synthesis (RTL of release 1.1) |

At FIT_MACS = 1 the flat netlist has 75,975 logic cells (run 4 RTL, synthesis only), nearer the estimate, but a loop's
new weights would come into use only in hop c + 5, about 4,300 cycles after t0 (4,272 + Lw + a, Sobralia-SIC Plan,
section 6.3), over the limit, so FIT_MACS = 2 is used. The
customer's cell estimate is exceeded by the arithmetic that the specification fixes, on a kit without adder cells.

Runs 11 to 14 gave these figures with RTL that is not in `rtl/`: runs 11 and 12 with commits c512cf9 and 6daf210, now
taken back, and runs 13 and 14 with the trial RTL of `runs/run14_rtl.patch` (run 13 without its split dH sum), whose fitter
part is in `rtl/` since commit 64992ad.

| Figure | Run 11 | Run 12 | Run 13 | Run 14 |
|---|---|---|---|---|
| Logic cells, synthesis | 91,825 | 91,645 | 90,012 | 90,390 |
| Setup at placement, ideal clocks | -0.537 ns | +0.051 ns | -0.278 ns | +0.055 ns |
| Setup after the tree | -0.569 ns | -1.304 ns | -0.761 ns | -0.101 ns |
| Global route | -1.389 ns after repair; stopped in antenna repair (fixed by commit dba5266) | stopped with 24 overflows | -1.539 ns after repair | -1.954 ns after antenna repair, no overflow |
| Routed, then after the ECO stage (sign-off slack) | | | | -1.244 ns, then -0.653 ns on 96 endpoints (electrical and clocks pass) |

Runs 15 to 20 (`runs/runs.rst`, section 14) map the carry networks apart; runs 19 and 20 carry changes that were taken
back or kept as a patch (`runs/run19_rtl.patch`, commit 6b07c43).

| Figure | Run 15 | Run 16 | Run 18 | Run 19 | Run 20 |
|---|---|---|---|---|---|
| Commit | 64992ad | c95a7ef (RTL of release 1.1) | 6a95c3b | 2b2a733 | e4dfb2f |
| Cell area at synthesis, starting utilization | 1,330,576 um2, 53.98% | 1,324,888 um2, 53.83% | as run 15 | 1,331,501 um2, 54.004% (over the check) | as run 15 |
| Setup at placement, ideal clocks | +0.033 ns | +0.023 ns | as run 15 | +0.066 ns | as run 15 |
| Setup after the tree | -0.704 ns | -0.600 ns | -0.485 ns | -1.803 ns | -0.884 ns |
| Global route | stopped (DPL-0036) | stopped by hand | -1.392 ns, no overflow | stopped by hand | -1.708 ns, no overflow |
| Routed (ECO stage's first timing) | | | -1.303 ns | | -2.135 ns |
| After the ECO stage | | | -0.824 ns on 41 endpoints, hold -0.357 ns (sign-off slack) | | -2.016 ns, hold -0.151 ns (ECO stage's timing) |
| Sign-off command, project checks | | | SIGNOFF FAIL, 28 passed (DRC, LVS, rtl among them); core_clk 2.660 ns, skew 0.870 ns (missed) | | |


Runs 21 to 24 (`runs/runs.rst`, section 15) carry the register file and squarer changes, then the flow changes. Run 24
repeats run 23's ECO stage with a change that was taken back (commit 9933135).

| Figure | Run 21 | Run 22 | Run 23 | Run 24 |
|---|---|---|---|---|
| Commit | ea0f5c8 | 9ce959e | e81ff99 | f954cf8, ECO stage on run 23's routed database |
| Cell area at synthesis, starting utilization | 1,328,324 um2, 53.9% | as run 21 | as run 21 | as run 23 |
| Setup at placement, ideal clocks | +0.073 ns | +0.046 ns | +0.082 ns | |
| After the tree: setup, hold, core_clk insertion and skew | -1.125 ns, +0.038 ns, 2.424 ns, 0.535 ns | -0.285 ns, -0.020 ns, 2.450 ns, 0.552 ns | +0.045 ns, +0.044 ns, 2.410 ns, 0.502 ns | |
| Global route | stopped (9 overflows after repair) | stopped (GRT-0116, 8 overflows) | -0.988 ns, no overflow | |
| Routed (ECO stage's first timing) | | | -1.641 ns | as run 23 |
| After the ECO stage | | | -0.176 ns on 5 endpoints, hold -0.133 ns (sign-off slack) | -1.018 ns, hold -0.069 ns (ECO stage's timing) |
| Sign-off command, project checks | | | SIGNOFF FAIL, 28 passed (DRC, LVS, rtl, IR 0.131%, power 166.3 mW among them); core_clk 2.467 ns, skew 0.676 ns (missed); lanes, Gray buses, restart, scan shift, reset and utilization (66.0%) pass | |

## Release 1.1

Release 1.1 is the block as run 10 built it: RTL of commit 3b7133c, flow of run 9 with the ECO stage of commit c0ee292,
and the hand-off views that `make views` built there (GDS 125.1 MB, netlists 19.8 MB and 14.7 MB, SPEF 116.3 MB with
max and min copies, LEF 56 kB, four Liberty models of 248 to 256 kB). The committed LEF and Liberty models of commit
939408c are that database's, and sign-off's `rebuilt` check passes on them. Run 10 went on in run 9's clone (a fresh
checkout with an empty build folder) from its stamps, so that every stage before the ECO stage is run 9's. The
integration notes (doc/integration.rst) give the pins, clocks, resets, scan, supply and the views' limits.

It is released **not signed off**. `signoff run signoff/sobralia.toml --release` in the same clone ended SIGNOFF FAIL:
29 checks passed (DRC, LVS, electrical, clocks, rebuilt and record among them), and rtl and slack failed, since the
release bars allow nothing open. These items are open, each with its figure and cause in `signoff/pending`:

- setup: -0.522 ns at the slow corner on 47 endpoints (the fitter's operand select, the estimator's |X|^2 term and the
  stage-3 butterfly); best figure -0.430 ns in run 6;
- rtl: a fault of the sign-off command's register matching on run 10's netlist (equivalence to the synthesized netlist
  stands in). The check passes on run 18's final netlist (6 of 6), so the item is no longer in `signoff/pending`.

Release 1.0 (commit 0c826f4, run 9) also had one internal net over its slew limit, which release 1.1 repairs.

Known limitations: the model's arcs hold for inputs driven like the specification's ports (an `sg13g2_buf_4`), and
`lane_sysref` is the most sensitive to another driver (doc/integration.rst, section 10); the SPEF corners are the kit's
nominal extraction scaled by 1.12 and 0.88; the port slacks in the integration notes are run 8's.

## Layout of the tree

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level bench (Verilator) |
| `model/` | bit-accurate reference model in Python, vector generator and self-test |
| `tests/cases/` | vectors written by `model/vectors.py`; `tests/unit/` the engine's unit bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the block's Tcl scripts, synthesis to GDS, ECO and hand-off views |
| `scripts/` | the project's own checks: scan shift, four-state reset, clock, Gray-bus, utilization and restart reports |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification (`interface.rst`), plan with floorplan and clocking (`plan.rst`), design review, integration notes |
| `runs/` | run table, run records, layout pictures |

## Tools

The project needs the installed `signoff` command (the sign-off; only SIGNOFF PASS is signed off), Yosys with its slang
front end, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout with its Python module, Verilator 5, Icarus
Verilog, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Use

The test command is `make test`: the model's vectors and self-test, the engine's unit bench, and
`signoff run signoff/sobralia.toml --only lock,design,bench,mutants,coverage`. `make ci-flow` runs synthesis, floorplan
and global placement with the flow checks, the floorplan check and `signoff run --early`. The flow continues stage by
stage (`make place`, `cts`, `grt`, `route`, `final`, `eco`, `views`), each stage redone only when the content of its
inputs changed. `make signoff` builds every stage to GDS and the hand-off views, runs the sign-off command in both modes
and then the project's checks (`make checks`; `make checks-selftest` shows each check failing on a broken input). The
ECO stage writes the final database (variant `eco`, which `[files]` names); the routed database before it is judged
with `signoff run signoff/sobralia.toml -D variant=base`. `make pictures` draws the placed, clock-tree and routed
pictures in `runs/`. Build output goes to `build/`.

The block is one level, so its flat timing is the sign-off command's own timing check; no separate flat-timing script
exists.
