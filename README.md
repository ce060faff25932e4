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

![Routed layout of run 6: SRAMs in grey, standard cells, TopMetal1 and Metal5 straps](runs/route.png)

The picture is run 6's final database, drawn from its GDS (`runs/place.png` and `runs/clock_tree.png` show its
placement and core clock tree). The block is **not signed off**: the open items, each with its figure,
are in `signoff/pending` and `runs/runs.rst`.

## Status

The RTL was frozen at commit a744192 (`rtl/`, FIT_MACS = 2). One change followed, with its reason from sign-off: the
core reset synchronizer's first stage now feeds one second stage, whose twelve release copies follow it (run 4's
crossings check; commit 3b7133c), so the core reset ends three core cycles after release. The outline is fixed in the
flow: a core of 2,133.60 by 1,780.38 um and a die of 2,153.76 by 1,803.06 um (doc/plan.rst, section 7.1).

Run 6 (`runs/runs.rst`, section 7) is the current run. It removes the causes of run 4's 5 ns loss from placement to
routing (logic in the SRAMs' shadows and a dead-end column beside the delay lines, whose nets ran round the macros, and
wire values that gave Metal5 half its capacitance), splits every clock gate into local copies so that the core tree
needs no latency-balancing chain, and repairs at global route again, and its ECO stage repairs the routed database.
On run 6's final database the sign-off command passed every check that was run except three: setup misses by 0.430 ns
on 31 endpoints, 41 clock pins exceed 150 ps of slew at the typical corner, and 3 slew and 1 capacitance misses and 23
ports without a pin buffer remain. Hold, the layout checks, DRC, LVS, power, IR drop, gate simulation, equivalence, the
RTL match, structure, crossings and the rebuilt views passed, and so did every project check. The whole run with
`--record`, and the levels, goals and faults checks, were not made. The figures are in the table below, with the
run that made each.

## Targets and measured results

The table gives each target of the Sobralia-SIC requirements against the latest measurement, with the run or commit that
made it (runs are described in `runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at the slow corner, placed (func) | WNS >= -0.36 ns (placement goal) | +0.001 ns, TNS 0 | run 6, commit 74171a4 |
| Setup at the slow corner, global route (func) | aim about -0.1 ns | -1.504 ns, TNS -227 ns | run 6, commit 74171a4 |
| Setup at the slow corner, routed (func and shift) | >= 0 | -0.430 ns on 31 endpoints, TNS -6.6 ns (before the ECO stage -1.040 ns on 114) | run 6 after the ECO stage, sign-off `slack` |
| Hold at slow and fast corners, routed | >= 0 | +0.051 ns (fast), +0.165 ns (slow), both modes | run 6 after the ECO stage, sign-off `slack` |
| core_clk insertion and skew (slow) | 2.7 ns, 0.6 ns | 2.284 ns, 0.495 ns over every sink, SRAM clock pins within -0.136 to +0.065 ns of the mean (fast 1.150 ns, 0.300 ns) | run 6 after the ECO stage, `make clock-report` |
| Lane clock insertion and skew (slow) | 2.7 ns, 0.5 ns | at most 1.167 ns, 0.359 ns (fast 0.579 ns, 0.214 ns) | run 6 after the ECO stage, `make clock-report` |
| Clock-pin slew at the typical corner | 150 ps | 219 ps on 41 of 12,761 pins | run 6 after the ECO stage, sign-off `clocks` |
| Slew, capacitance, fanout | none over | 3 slew (SRAM data inputs), 1 capacitance (an SRAM output), 23 ports without a buffer | run 6 after the ECO stage, sign-off `electrical` |
| Gray bus bit spread, launch to first synchronizer | 1.0 ns, 5.0 ns | at most 0.19 ns, 0.56 ns (slow); 0.07 ns, 0.23 ns (fast) | run 6 after the ECO stage, `make gray-report` |
| Lane-to-core latency over 20 restarts | within 1 core cycle | 0 cycles (83 cycles every restart) | bench `+test=restart`, commit 3b7133c, `make restart-report` |
| Recursion delay | 3,400 cycles | 2,540 cycles (FIT_MACS = 2) | bench `+test=workload`, commit 3b7133c |
| Hop span | 880 cycles | 863 cycles | bench `+test=workload`, commit 3b7133c |
| Static IR drop per rail | 3% | 0.156% (1.87 mV) on VDD, 0.136% on VSS; power 164.3 mW in the workload run (clock 75.5 mW) | run 6 routed, sign-off `ir`, `power` on variant base |
| Cells | about 32,000 (estimate) | 85,917 logic cells without buffers, ties and macros | run 4 synthesis |

At FIT_MACS = 1 the flat netlist has 75,975 logic cells (run 4 RTL, synthesis only), nearer the estimate, but the
recursion would be 3,418 cycles (unit-bench estimate), over the limit, so FIT_MACS = 2 is used. The
customer's cell estimate is exceeded by the arithmetic that the specification fixes, on a kit without adder cells.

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
