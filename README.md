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

![Routed layout of run 41: SRAMs in grey, standard cells, TopMetal1 and Metal5 straps](runs/route.png)

The picture is run 41's final database, drawn from its GDS (`runs/place.png` and `runs/clock_tree.png` show its
placement and core clock tree). The block is **not signed off**: the sign-off command's register match is open, with
its figure in `signoff/pending` and `runs/runs.rst`. Every other check of the command and every project check passed
on it (`SIGNOFF OPEN`, `CHECKS PASS`).

## Status

The RTL is the frozen RTL of commit a744192 (`rtl/`, FIT_MACS = 2) with the mends that `runs/runs.rst` records in
sections 13 to 16, six faults at the ports among them, whose rules the interface specification states and the bench
checks (`+test=link_stop`, `+test=link_release`, two monitors in every run). The outline is fixed in the flow: a core of
2,133.60 by 1,780.38 um and a die of 2,153.76 by 1,803.06 um (doc/plan.rst, section 7.1), at 54.1% when placement
starts.

Run 41 built every stage from synthesis to the hand-off views from an empty build folder in a fresh clone, at commit
d490c23 up to the clock tree and at commit 141e3f8 from global route on, where each SRAM input without a driver or
diode near its pin gets a diode (`runs/runs.rst` section 20). The clone then took the commits that hold run 41's views
and record, which change no stage's inputs, and `make signoff` ran the sign-off command and the project checks on the
same build. Its views and record are release 1.5 (below).

## Targets and measured results

The table gives each target of the Sobralia-SIC requirements against run 41's final database (release 1.5, `runs/runs.rst`
section 20), run 40's (release 1.4, section 19) and run 10's (release 1.1), unless the source says otherwise.

| Target | Limit | Release 1.5 (run 41) | Release 1.4 (run 40) | Release 1.1 (run 10) | Source |
|---|---|---|---|---|---|
| Setup at the slow corner, routed (func and shift) | >= 0 | +0.062 ns func, +1.218 ns shift (met) | +0.119 ns func, +1.227 ns shift (met) | -0.522 ns on 47 endpoints (missed) | sign-off `slack` |
| Hold at the slow, typical and fast corners, both modes | >= 0 | +0.195 ns slow, +0.152 ns typical, +0.077 ns fast (met) | +0.261 ns, +0.147 ns, +0.076 ns (met) | +0.008 ns (met) | sign-off `slack` |
| core_clk insertion and skew (slow) | 2.7 ns, 0.6 ns | 2.176 ns, 0.461 ns (met; fast 1.128 ns, 0.330 ns) | 2.196 ns, 0.485 ns (met) | 2.345 ns, 0.573 ns (met) | project clock report |
| Lane clock insertion and skew (slow) | 2.7 ns, 0.5 ns | at most 0.822 ns and 0.182 ns (met) | at most 0.823 ns and 0.182 ns (met) | at most 1.164 ns and 0.457 ns (met) | project clock report |
| Clock-pin slew at the typical corner, port skew | 150 ps, budgets | 116 ps; core port registers within 0.303 ns of their mean (met) | 118 ps; 0.328 ns (met) | met | sign-off `clocks` |
| Slew, capacitance, fanout | none over | none over | none over | none over | sign-off `electrical` |
| Gray bus bit spread, launch to first synchronizer | 1.0 ns, 5.0 ns | at most 0.307 ns (0.347 ns at the stages' clocks), 0.746 ns (slow); both corners pass | at most 0.304 ns, 0.744 ns | at most 0.21 ns, 0.59 ns | project Gray-bus report |
| Lane-to-core latency over 20 restarts | within 1 core cycle | 0 cycles (83 cycles every restart) | 0 cycles | 0 cycles | bench `+test=restart`, project restart report |
| Recursion delay | 3,400 cycles | 2,540 cycles (FIT_MACS = 2) | 2,540 cycles | 2,540 cycles | bench `+test=workload`, sign-off `goals` |
| Hop span | 880 cycles | 863 cycles | 863 cycles | 863 cycles | bench `+test=workload`, sign-off `goals` |
| Static IR drop per rail | 3% | 0.194% (2.32 mV) on VDD, 0.139% on VSS; 143.8 mW in the workload run | 0.195% on VDD, 0.137% on VSS; 143.7 mW | 0.18% on VDD; 167.0 mW | sign-off `ir`, `power` |
| DRC and LVS | clean | both pass (DRC 5,421 s, LVS 1,193 s) | both pass | clean | sign-off `drc`, `lvs` |
| Antenna ratio on the GDS, the stricter deck | 200 per net (220 stands) | no net reported on the final GDS (met) | not measured here; one net at 223 (`spectra.macro/A_ADDR[7]`) reported on the GDS of commit d490c23 | not measured | project antenna check |
| Outline | 1.2:1 at 53% | die 3,883,359 um2 (goal met); 54.1% at the start, 66.7% of the core placed | 66.7% placed | 62.2% placed | sign-off `goals`, project utilization |
| Timing models against the block | 3% or 10 ps | 76 of 76 rows agree, worst 17 ps (1.2%) | 76 of 76 rows agree, worst 18 ps | 76 of 76 rows agree, worst 5 ps | `make model-check` |
| Cells | about 32,000 (estimate) | 89,611 logic cells without buffers, ties and macros | 89,611 | 85,917 | synthesis |

At FIT_MACS = 1 the flat netlist has 75,975 logic cells (run 4 RTL, synthesis only), nearer the estimate, but a loop's
new weights would come into use only in hop c + 5, about 4,300 cycles after t0 (4,272 + Lw + a, Sobralia-SIC Plan,
section 6.3), over the limit, so FIT_MACS = 2 is used. The customer's cell estimate is exceeded by the arithmetic that
the specification fixes, on a kit without adder cells.

The register match of the final netlist with the RTL (sign-off `rtl`) fails on 349 registers that it cannot match and
on six macro enables, while the bench passes on both netlists (`gatesim`) and the two netlists are proved equal
(`equiv`); its cause is open. The trial changes kept as patches apply to the commits that they name in
`runs/runs.rst`: `runs/run14_rtl.patch` to commit 33d7ba5, `runs/run19_rtl.patch` to commit 6a95c3b and
`runs/run27_flow.patch` to commit c27cc52. None of them is part of the build or CI.

## Release 1.5

Release 1.5 is the block as run 41 built it: the head's RTL, the flow of commit 141e3f8 with a diode near every SRAM
input that no driver, tie cell or diode protects, and the hand-off views that `make views` built there (GDS 126.2 MB,
netlists 20.3 MB and 15.1 MB, SPEF 117.1 MB with max and min copies, LEF 56 kB, four Liberty models of 248 to 256 kB).
The committed LEF and Liberty models are that database's, and `runs/signoff.csv` is its record. Its models agree with
the block on all 76 rows of the model check (`runs/run41_model_check.txt`), and the integration notes
(doc/integration.rst) give its pins, port slacks (`runs/run41_port_slacks.txt`), clocks, scan chains and views. It is
released **not signed off**, with the open item above.

Releases 1.4 (run 40, flow commit 0723e73), 1.3 (run 37, flow commit e5cfa16), 1.2 (run 30, flow commit 69c758c) and
1.1 (run 10, commit 939408c) came before it. A GDS built with release 1.4's flow (commit d490c23) was reported to break
the antenna rule on one SRAM input under the stricter deck (ratio 223 against 200, not measured here), release 1.3
missed the core clock's skew, release 1.2 missed setup and hold and had one pin over its capacitance limit, and
release 1.1 missed setup, and its RTL has the six port faults that the head mends.

Known limitations: the model's arcs hold for inputs driven like the specification's ports (an `sg13g2_buf_4`), and
`lane_sysref` is the most sensitive to another driver (doc/integration.rst, section 10); the SPEF corners are the kit's
nominal extraction scaled by 1.12 and 0.88. Of the 2,258 SRAM inputs, 202 have their diode or driver 80 to 182 um away
after legalization, since the rows beyond the halos are full, and 36 of them, mask-bit and clock pins on nets that
already drive eight pins, have only their driver; the stricter antenna deck passes all of them on run 41's GDS, but a
new route can change that (`runs/runs.rst` section 20).

## Layout of the tree

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/files.f` lists them |
| `tb/` | self-checking top-level bench (Verilator) |
| `model/` | bit-accurate reference model in Python, vector generator and self-test |
| `tests/cases/` | vectors written by `model/vectors.py`; `tests/unit/` the engine's unit bench |
| `constraints/` | SDC per mode (`func`, `shift`) |
| `flow/` | ORFS configuration and the block's Tcl scripts, synthesis to GDS, ECO and hand-off views |
| `scripts/` | the project's own checks: scan shift, four-state reset, clock, Gray-bus, utilization, restart and GDS antenna reports |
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
with `signoff run signoff/sobralia.toml -D variant=base`. `make model-check` compares the timing models with the
block, `make port-slacks` lists each port group's slack at its budget, and `make pictures` draws the placed, clock-tree
and routed pictures in `runs/`. Build output goes to `build/`.

The block is one level, so its flat timing is the sign-off command's own timing check; no separate flat-timing script
exists.

The sign-off command's antenna check reads the routed database, which holds neither the metal nor the gates inside the
SRAMs, and the kit's antenna deck counts a diode or driver from the first layer of its net even where only a higher
metal joins it. The project's antenna check (`make antenna-gds`, part of `make checks`) therefore runs a copy of the
kit's deck that counts each one only from the layer that joins it, on the final GDS (Sobralia-SIC Plan, section 11).
It takes about half an hour, and `make signoff` runs it beside the sign-off command.
