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

![Routed layout of run 30: SRAMs in grey, standard cells, TopMetal1 and Metal5 straps](runs/route.png)

The picture is run 30's final database, drawn from its GDS (`runs/place.png` and `runs/clock_tree.png` show its
placement and core clock tree). The block is **not signed off**: the open items, each with its figure, are in
`signoff/pending` and `runs/runs.rst`.

## Status

The RTL was frozen at commit a744192 (`rtl/`, FIT_MACS = 2). The changes since then, each with its reason, are the core
reset synchronizer's single second stage (commit 3b7133c), the fitter's operand selects on `select_count` (64992ad), the
register file's two-cycle read and the estimator's squarer without sign inversion (ea0f5c8), and the mends of six faults
at the ports (commits 9752e51 to 57ebf01, `runs/runs.rst` section 16): no loop starts while the link is stopped, no
cancellation sample after a release is computed from reference samples of before it, `canc_valid` starts with the first
block, RELEASE above 109 acts as 109, a RELEASE phase without a release sends every lane to wait for a new ILAS without
overflow, and a character skipped by the /R/ realignment still moves the running disparity. The interface
specification states each rule, and the bench checks each one (`+test=link_stop`, `+test=link_release`, two monitors in
every run). The outline is fixed in the flow: a core of 2,133.60 by 1,780.38 um and a die of 2,153.76 by 1,803.06 um
(doc/plan.rst, section 7.1); the mends raised the starting utilization to 54.1%.

Run 30 is the layout of the head's RTL with the flow of commit 69c758c, which holds each lane's receiver to its quarter
of the lane band and splits the clock gates before global placement, so that the placer leaves room for every copy
beside its registers (`runs/runs.rst` section 17). It was judged by the sign-off command in the run's clone at that
commit, in three parts side by side (DRC, LVS and every other check), and by the project checks. Its views and record
are release 1.2 (below).

## Targets and measured results

The table gives each target of the Sobralia-SIC requirements against run 30's final database (release 1.2, `runs/runs.rst`
section 17) and against release 1.1, run 10's final database (`make signoff` in its clone at commit 939408c), unless the
source says otherwise.

| Target | Limit | Release 1.2 (run 30) | Release 1.1 (run 10) | Source |
|---|---|---|---|---|
| Setup at the slow corner, routed (func and shift) | >= 0 | -0.269 ns on 5 endpoints, TNS -0.38 ns (missed; shift met) | -0.522 ns on 47 endpoints (missed) | sign-off `slack` |
| Hold at slow and fast corners, routed | >= 0 | -0.168 ns slow, -0.057 ns fast, both modes, 7 endpoints (missed) | +0.008 ns (met) | sign-off `slack` |
| core_clk insertion and skew (slow) | 2.7 ns, 0.6 ns | 2.563 ns, 0.745 ns (skew missed; fast 1.400 ns, 0.517 ns) | 2.345 ns, 0.573 ns (met) | project clock report |
| Lane clock insertion and skew (slow) | 2.7 ns, 0.5 ns | at most 1.130 ns and 0.471 ns (met) | at most 1.164 ns and 0.457 ns (met) | project clock report |
| Clock-pin slew at the typical corner, port skew | 150 ps, budgets | met | met | sign-off `clocks` |
| Slew, capacitance, fanout | none over | 1 pin over its capacitance limit (300.8 fF against 300 fF) | none over | sign-off `electrical` |
| Gray bus bit spread, launch to first synchronizer | 1.0 ns, 5.0 ns | at most 0.336 ns (0.540 ns at the stages' clocks), 0.770 ns (slow); both corners pass | at most 0.21 ns, 0.59 ns | project Gray-bus report |
| Lane-to-core latency over 20 restarts | within 1 core cycle | 0 cycles (83 cycles every restart) | 0 cycles | bench `+test=restart`, project restart report |
| Recursion delay | 3,400 cycles | 2,540 cycles (FIT_MACS = 2) | 2,540 cycles | bench `+test=workload`, sign-off `goals` |
| Hop span | 880 cycles | 863 cycles | 863 cycles | bench `+test=workload`, sign-off `goals` |
| Static IR drop per rail | 3% | 0.288% (3.45 mV) on VDD, 0.134% on VSS; 182.0 mW in the workload run | 0.18% on VDD; 167.0 mW | sign-off `ir`, `power` |
| DRC and LVS | clean | both pass (DRC 5,364 s) | clean | sign-off `drc`, `lvs` |
| Outline | 1.2:1 at 53% | die 3,883,359 um2 (goal met); 54.1% at the start, 66.7% of the core placed | 62.2% placed | sign-off `goals`, project utilization |
| Timing models against the block | 3% or 10 ps | not run | 76 of 76 rows agree, worst 5 ps | `make model-check` |
| Cells | about 32,000 (estimate) | 89,611 logic cells without buffers, ties and macros | 85,917 | synthesis |

At FIT_MACS = 1 the flat netlist has 75,975 logic cells (run 4 RTL, synthesis only), nearer the estimate, but a loop's
new weights would come into use only in hop c + 5, about 4,300 cycles after t0 (4,272 + Lw + a, Sobralia-SIC Plan,
section 6.3), over the limit, so FIT_MACS = 2 is used. The customer's cell estimate is exceeded by the arithmetic that
the specification fixes, on a kit without adder cells.

The register match of the final netlist with the RTL (sign-off `rtl`) fails on 354 registers that it cannot match,
while the bench passes on both netlists (`gatesim`) and the two netlists are proved equal (`equiv`); the cause is open
(`signoff/pending`). The figures of each run since run 4 are in `runs/runs.rst`, and the trial changes kept as patches
apply to the commits that they name there: `runs/run14_rtl.patch` to commit 33d7ba5, `runs/run19_rtl.patch` to commit
6a95c3b and `runs/run27_flow.patch` to commit c27cc52. None of them is part of the build or CI.

## Release 1.2

Release 1.2 is the block as run 30 built it: the head's RTL (the six port mends), the flow of commit 69c758c, and the
hand-off views that `make views` built there. The committed LEF and Liberty models are that database's, and
`runs/signoff.csv` is its record. Run 30 went on from run 29's synthesis and floorplan (the same RTL and scripts),
copied into a fresh clone of commit 69c758c, stage by stage. It is released **not signed off**, with the open items of
`signoff/pending`: setup -0.269 ns (a 32-bit counter's carry), hold -0.168 ns on 7 dH divider scan inputs, the core
clock's skew, one pin over its capacitance limit, and the register match.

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

Release 1.0 (commit 0c826f4, run 9) also had one internal net over its slew limit, which release 1.1 repairs. The RTL of
both releases has the six port faults that the head mends (Status above), so neither follows the interface
specification's link-stop, release and output rules.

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
