#!/usr/bin/env python3
# ----------------------------------------------------------------
# model_check.py: timing models against the block's own timing
# ----------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAMS = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CELL_VIEWS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SRAM_VIEWS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SPEFS = {"slow": "sobralia_max.spef", "fast": "sobralia_min.spef"}

GROUPS = [
    ("lanes",            r"lane\d_data\[\d+\]"),
    ("link reference",   r"lane_sysref"),
    ("residual in",      r"res_(i|q)\[\d+\]|res_valid"),
    ("cancellation out", r"canc_(i|q)\[\d+\]|canc_valid"),
    ("DAC path",         r"dac_(i|q)\[\d+\]|dac_valid"),
    ("analog canceller", r"acan_tap\d\[\d+\]|acan_strobe"),
    ("ring",             r"ring_(in|out)_(data\[\d+\]|frame)"),
    ("scan",             r"scan_(in|out)\[\d+\]"),
]

# A model figure may lie this far from the block's: a share of the
# block's figure, or a floor for figures near zero.
SHARE = 0.03
FLOOR_NS = 0.010


def clock_of(port):
    lane = re.match(r"lane(\d)_data", port)
    if lane:
        return f"lane_clk{lane[1]}"
    if port.startswith("ring_"):
        return "ring_clk"
    chain = re.match(r"scan_(in|out)\[(\d+)\]", port)
    if chain and 8 <= int(chain[2]) <= 11:
        return f"lane_clk{int(chain[2]) - 8}"
    if chain and int(chain[2]) == 12:
        return "ring_clk"
    return "core_clk"


def netlist_ports(netlist):
    """Direction, range and name of each port, from the netlist's declarations."""
    ports = []
    for line in netlist.open():
        found = re.match(r"\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*(\w+)\s*;", line)
        if found:
            ports.append(found.groups())
        elif re.match(r"\s*(wire|sg13g2_|RM_)", line):
            break
    return ports


def bits(ports):
    for direction, width, name in ports:
        if width:
            high, low = map(int, re.findall(r"\d+", width))
            for bit in range(low, high + 1):
                yield direction, f"{name}[{bit}]"
        else:
            yield direction, name


def write_wrapper(ports, path):
    names = [name for _, _, name in ports]
    lines = [f"module sobralia_top ({', '.join(names)});"]
    lines += [f"  {direction} {width or ''} {name};" for direction, width, name in ports]
    lines.append(f"  sobralia block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_constraints(sdc, checked, path):
    """Clocks and case values as the mode sets them, the spec's driver and load, and zero port delays."""
    kept = [line.strip() for line in sdc.read_text().splitlines()
            if re.match(r"\s*(create_clock|set_case_analysis)\b", line)]
    if not any(line.startswith("create_clock") for line in kept):
        sys.exit(f"FAIL no create_clock in {sdc}")
    lines = kept + ["set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]",
                    "set_load 0.020 [all_outputs]"]
    for direction, name, clock in checked:
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        lines.append(f"{command} 0.0 -clock {clock} [get_ports {{{name}}}]")
    path.write_text("\n".join(lines) + "\n")


def run_side(side, corner, mode, args, work, environment):
    out = work / f"{side}_{mode}_{corner}.txt"
    log = work / f"{side}_{mode}_{corner}.log"
    flow = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref"
    libs = [flow / f"lib/sg13g2_stdcell_{CELL_VIEWS[corner]}.lib"]
    if side == "block":
        libs += [kit / f"sg13g2_sram/lib/{sram}_{SRAM_VIEWS[corner]}.lib" for sram in SRAMS]
    environment = dict(environment, CHECK_SIDE=side, CHECK_LIBS=" ".join(map(str, libs)), CHECK_OUT=str(out),
                       CHECK_ODB=str(args.odb), CHECK_SPEF=str(args.views / SPEFS[corner]),
                       CHECK_TECH_LEF=str(flow / "lef/sg13g2_tech.lef"), CHECK_CELL_LEF=str(flow / "lef/sg13g2_stdcell.lef"),
                       CHECK_LEF=str(args.views / "sobralia.lef"),
                       CHECK_MODEL=str(args.views / f"sobralia_{mode}_{corner}.lib"),
                       CHECK_CONSTRAINTS=str(work / f"constraints_{mode}.sdc"))
    command = ["openroad", "-exit", "-no_splash", "-threads", str(args.threads), str(ROOT / "scripts/model_check.tcl")]
    out.unlink(missing_ok=True)
    with log.open("w") as file:
        status = subprocess.run(command, env=environment, stdout=file, stderr=subprocess.STDOUT).returncode
    if status or not out.exists():
        print(f"FAIL the {side} session of {mode} at {corner} stopped (exit {status}), see {log}")
        return None
    figures = {}
    for line in out.read_text().splitlines():
        name, period, setup, hold = line.split()
        figures[name] = (float(period), None if setup == "none" else float(setup), None if hold == "none" else float(hold))
    return figures


def port_figures(direction, period, setup, hold):
    """(first, second) in ns: setup and hold time of an input, latest and earliest clock-to-output of an output."""
    if direction == "input":
        return (None if setup is None else period - setup, None if hold is None else -hold)
    return (None if setup is None else period - setup, hold)


def compare(names, direction, index, sides):
    """Ports with both figures, each as (share of its allowance apart, name, block, model), and ports with one."""
    rows, missing = [], []
    for name in names:
        block, model = (port_figures(direction, *sides[side][name])[index] for side in ("block", "model"))
        if block is None and model is None:
            continue
        if block is None or model is None:
            missing.append(name)
            continue
        allowed = max(SHARE * abs(block), FLOOR_NS)
        rows.append((abs(model - block) / allowed, name, block, model))
    return rows, missing


def main():
    parser = argparse.ArgumentParser(description="Compare the Liberty models with the block's timing, port group by port group.")
    parser.add_argument("--odb", type=Path, required=True, help="final database of the block")
    parser.add_argument("--views", type=Path, required=True, help="folder of the hand-off views")
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)

    # Ports and constraints
    ports = netlist_ports(args.views / "sobralia_logic.v")
    checked = []
    for direction, name in bits(ports):
        group = next((label for label, pattern in GROUPS if re.fullmatch(pattern, name)), None)
        if group:
            checked.append((direction, name, clock_of(name), group))
    if not checked:
        sys.exit(f"FAIL no port of {args.views / 'sobralia_logic.v'} is in a port group")
    write_wrapper(ports, args.work / "wrapper.v")
    (args.work / "ports.txt").write_text("".join(f"{name} {clock}\n" for _, name, clock, _ in checked))
    for mode in args.modes:
        write_constraints(ROOT / f"constraints/sobralia_{mode}.sdc", [row[:3] for row in checked],
                          args.work / f"constraints_{mode}.sdc")
    environment = dict(os.environ, CHECK_PORTS=str(args.work / "ports.txt"), CHECK_WRAPPER=str(args.work / "wrapper.v"))

    # Both sides at every corner and mode
    failed = []
    worst = None
    print(f"model against block, worst port of each group, in ns; a port fails beyond {SHARE:.0%} or {FLOOR_NS * 1000:.0f} ps")
    print(f"{'mode':5} {'corner':6} {'group':17} {'figure':8} {'block':>8} {'model':>8} {'worst port apart':>17}  verdict")
    for mode in args.modes:
        for corner in args.corners:
            sides = {side: run_side(side, corner, mode, args, args.work, environment) for side in ("block", "model")}
            if None in sides.values():
                failed.append(f"{mode} {corner}: a session stopped")
                continue
            for label, _ in GROUPS:
                for direction in ("input", "output"):
                    names = [name for way, name, _, group in checked if group == label and way == direction]
                    if not names:
                        continue
                    titles = ("setup", "hold") if direction == "input" else ("c2q max", "c2q min")
                    picks = (max, max) if direction == "input" else (max, min)
                    for index, (title, pick) in enumerate(zip(titles, picks)):
                        rows, missing = compare(names, direction, index, sides)
                        if not rows and not missing:
                            continue
                        verdict = "ok"
                        shown = "-"
                        if rows:
                            ratio, name, block, model = max(rows)
                            share = abs(model - block) / abs(block) if block else float("inf")
                            shown = f"{(model - block) * 1000:+.0f} ps {share:6.1%}"
                            if worst is None or ratio > worst[0]:
                                worst = (ratio, f"{mode} {corner} {label} {title} at {name}: block {block:.3f} ns, "
                                                f"model {model:.3f} ns, {(model - block) * 1000:+.0f} ps ({share:.1%})")
                            if ratio > 1.0:
                                verdict = "FAIL"
                                failed.append(f"{mode} {corner} {label} {title}: {name} {(model - block) * 1000:+.0f} ps")
                        if missing:
                            verdict = "FAIL"
                            failed.append(f"{mode} {corner} {label} {title}: no path on one side for {', '.join(missing[:4])}")
                        block_worst = pick(row[2] for row in rows) if rows else float("nan")
                        model_worst = pick(row[3] for row in rows) if rows else float("nan")
                        print(f"{mode:5} {corner:6} {label:17} {title:8} {block_worst:8.3f} {model_worst:8.3f} {shown:>17}  {verdict}")
    if worst:
        print(f"worst disagreement: {worst[1]}")
    if failed:
        for line in failed:
            print(f"FAIL {line}")
        print("MODEL CHECK FAIL")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
