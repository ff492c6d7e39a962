#!/usr/bin/env python3
"""Read-back of the evb_slice hand-off views"""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
from sessions import PLATFORM_DIR, Failure, require_file, require_tool  # noqa: E402

TOP = "evb_slice"
CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "shift", "capture"]
VIEWS = ["gds", "lef", "liberty", "netlist", "spef", "sdc", "scan"]
SIGNAL_LAYERS = [f"M{n}" for n in range(1, 8)]
PORT_DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")
PROBLEM = re.compile(r"warning|error", re.I)
EXCEPTIONS = {"set_case_analysis", "set_disable_timing", "set_false_path", "set_max_delay", "set_min_delay",
              "set_multicycle_path", "set_clock_groups"}


class BadView(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the views")
    parser.add_argument("--only", nargs="+", default=VIEWS, choices=VIEWS, help="views to read")
    parser.add_argument("--lib-modes", nargs="+", default=["func"], choices=MODES, help="modes with timing models")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="read FILE as the constraints of MODE, and read only the modes given so")
    parser.add_argument("--work", help="folder of the sessions' logs, default VIEWS/readback")
    parser.add_argument("--bumps", default="signoff/evb_slice.toml", help="configuration that lists the bumps")
    parser.add_argument("--summary", help="summary file, default VIEWS/readback.txt")
    return parser.parse_args()


def session(tool, part, settings, log):
    """Run one part of views_readback.tcl and return its output lines."""
    require_tool(tool)
    env = dict(os.environ, PLATFORM_DIR=PLATFORM_DIR, READBACK=part, **settings)
    command = [tool, "-no_splash", "-exit", os.path.join(HERE, "views_readback.tcl")]
    with open(log, "w") as handle:
        process = subprocess.run(command, env=env, stdout=handle, stderr=subprocess.STDOUT, timeout=3600)
    with open(log) as handle:
        lines = handle.read().splitlines()
    if process.returncode != 0:
        errors = [line for line in lines if PROBLEM.search(line)] or lines[-3:]
        raise BadView(f"{tool} stopped on {part} ({process.returncode}), see {log}: {' | '.join(errors[-3:])}")
    return lines


def results(lines, key):
    """Return the words after 'result KEY' of each matching line."""
    return [line.split()[2:] for line in lines if line.startswith(f"result {key} ") or line == f"result {key}"]


def ports_of(netlist):
    """Return the netlist's port bits as (name, direction), from its declarations."""
    require_file(netlist)
    ports = []
    with open(netlist) as handle:
        for line in handle:
            if line.startswith("endmodule"):
                break
            match = PORT_DECLARATION.match(line)
            if not match:
                continue
            direction, high, low, name = match.groups()
            if high is None:
                ports.append((name, direction))
            else:
                step = 1 if int(low) <= int(high) else -1
                ports += [(f"{name}[{bit}]", direction) for bit in range(int(low), int(high) + step, step)]
    if not ports:
        raise BadView(f"{netlist} declares no port")
    return ports


def read_gds(views):
    import klayout.db
    path = os.path.join(views, f"{TOP}.gds")
    require_file(path)
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        raise BadView(f"{path} has the top cells {tops}, expected {TOP} alone")
    box = layout.top_cell().dbbox()
    return [f"GDS {TOP}.gds: KLayout reads top cell {tops[0]} of {box.width():.3f} x {box.height():.3f} um, "
            f"{layout.layers()} layers, {layout.cells()} cells"]


def read_lef(views, log_dir, bumps_file):
    path = os.path.join(views, f"{TOP}.lef")
    require_file(path)
    lines = session("openroad", "lef", {"VIEW": path}, os.path.join(log_dir, "lef.log"))
    size = results(lines, "size")
    if len(size) != 1:
        raise Failure(f"{path}: no macro size read")
    width, height, kind = float(size[0][0]), float(size[0][1]), size[0][3]
    if kind != "BLOCK":
        raise BadView(f"{path}: {TOP} is of class {kind}, not BLOCK")

    # Pins on their edges and layers
    # The sides are those of the integration notes: receive ports west, transmit ports east, the rest north.
    pins = {}
    for words in results(lines, "pin"):
        name, use, layer, box = words[0], words[2], words[4], [float(value) for value in words[6].split(",")]
        pins.setdefault(name, []).append((use, layer, box))
    ports = {name for name, _ in ports_of(os.path.join(views, f"{TOP}.v"))}
    missing = sorted(ports - set(pins))
    extra = sorted(set(pins) - ports - {"VDD", "VSS"})
    if missing or extra:
        raise BadView(f"{path}: {len(missing)} ports without a pin ({missing[:3]}), {len(extra)} pins without a port "
                      f"({extra[:3]})")
    layers = {}
    for name in sorted(ports):
        for use, layer, (x1, y1, x2, y2) in pins[name]:
            side = "west" if name.startswith("rx_") else "east" if name.startswith("tx_") else "north"
            on_edge = {"west": x1 <= 0.0, "east": x2 >= width, "north": y2 >= height}[side]
            if not on_edge or layer not in SIGNAL_LAYERS:
                raise BadView(f"{path}: pin {name} on {layer} at {x1} {y1} {x2} {y2} is not on the {side} edge "
                              f"on M1 to M7")
            layers[layer] = layers.get(layer, 0) + 1

    # Supply pins on the bump sites
    with open(bumps_file, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net, use in [("VDD", "POWER"), ("VSS", "GROUND")]:
        sites = sorted((layer, round(x, 3), round(y, 3)) for layer, x, y in sources.get(net, []))
        found = sorted((layer, round((box[0] + box[2]) / 2, 3), round((box[1] + box[3]) / 2, 3))
                       for pin_use, layer, box in pins.get(net, []) if pin_use == use)
        if not sites or found != sites:
            raise BadView(f"{path}: {net} has {len(found)} pins of use {use}, {bumps_file} lists {len(sites)} bumps, "
                          f"and they differ")
    supply = sum(len(pins[net]) for net in ["VDD", "VSS"])

    # Obstructions, with the supply pins left open
    obstructions = {}
    for words in results(lines, "obstruction"):
        layer, (x1, y1, x2, y2) = words[0], [float(value) for value in words[2].split(",")]
        obstructions[layer] = obstructions.get(layer, 0) + 1
        for net in ["VDD", "VSS"]:
            for _, pin_layer, (px1, py1, px2, py2) in pins[net]:
                if pin_layer == layer and x1 < px2 and px1 < x2 and y1 < py2 and py1 < y2:
                    raise BadView(f"{path}: an obstruction on {layer} covers the {net} pin at {px1} {py1}")
    unblocked = [layer for layer in SIGNAL_LAYERS if layer not in obstructions]
    if unblocked:
        raise BadView(f"{path}: no obstruction on {', '.join(unblocked)}")
    pin_layers = ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))
    blocked = ", ".join(f"{layer} {count}" for layer, count in sorted(obstructions.items()))
    return [f"LEF {TOP}.lef: OpenROAD reads macro {TOP} of class BLOCK, {width} x {height} um, "
            f"{len(ports)} signal pins on their edges ({pin_layers}), {supply} supply pins on M9 at the "
            f"{supply} bump sites of {bumps_file}, obstructions by layer: {blocked}"]


def budget_constraints(sdc, arrivals, path):
    """Write the mode's port constraints for the model, with each budget moved from the mean clock arrival."""
    require_file(sdc)
    reference = re.compile(r"^(set_(input|output)_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)"
                           r"-reference_pin \[get_pins \{[^}]*\}\] (.*)$")
    kept = 0
    clocks = []
    with open(sdc) as source, open(path, "w") as target:
        for line in source:
            if line.startswith("create_clock "):
                clocks.append(line.split()[2])
            words = line.split()
            if not words or words[0] not in {"create_clock", "set_clock_uncertainty", "set_propagated_clock",
                                              "set_input_delay", "set_output_delay", "set_case_analysis", "set_load",
                                              "set_units"}:
                continue
            if "[get_pins" in line or "[get_cells" in line:
                match = reference.match(line.rstrip("\n"))
                if not match:
                    raise Failure(f"unparsed line in {sdc}: {line.strip()[:120]}")
                command, kind, value, clock, options, ports = match.groups()
                if clock not in arrivals:
                    raise Failure(f"no mean arrival of {clock} was reported")
                shift = arrivals[clock] if kind == "input" else -arrivals[clock]
                line = f"{command} {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] {options}{ports}\n"
            target.write(line)
            kept += 1
        # Time each port against its own clock
        # The clocks are asynchronous, and the paths between them are bounded inside the slice.
        if len(clocks) > 1:
            target.write(f"set_clock_groups -asynchronous {' '.join(f'-group {clock}' for clock in clocks)}\n")
    if not kept:
        raise BadView(f"{sdc} gives no port constraint")


def read_liberty(views, log_dir, modes):
    netlist = os.path.join(views, f"{TOP}.v")
    ports = ports_of(netlist)

    # Wrap the model in a design of its own ports
    wrapper = os.path.join(log_dir, "wrapper.v")
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name, _ in ports})
    with open(netlist) as handle:
        declarations = [line.strip() for line in handle if PORT_DECLARATION.match(line)]
    with open(wrapper, "w") as handle:
        handle.write(f"module {TOP}_wrapper ({', '.join(names)});\n")
        handle.write("".join(f"  {line}\n" for line in declarations))
        handle.write(f"  {TOP} u_slice ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")
    groups = [name for name in names if not name.startswith("clk_") and name not in {"test_mode", "scan_enable"}]

    summary = []
    for mode in modes:
        for corner in CORNERS:
            path = os.path.join(views, f"{TOP}_{mode}_{corner}.lib")
            require_file(path)
            log = os.path.join(views, "logs", f"corner_{mode}_{corner}.log")
            require_file(log)
            with open(log) as handle:
                arrivals = {words[0]: float(words[2]) for words in results(handle.read().splitlines(), "clock")}
            budgets = os.path.join(log_dir, f"budgets_{mode}_{corner}.sdc")
            budget_constraints(os.path.join(views, f"{TOP}_{mode}.sdc"), arrivals, budgets)
            lines = session("sta", "liberty", {"VIEW": path, "WRAPPER": wrapper, "BUDGETS": budgets,
                                               "PORT_GROUPS": " ".join(groups)},
                            os.path.join(log_dir, f"liberty_{mode}_{corner}.log"))
            problems = [line for line in lines if PROBLEM.search(line)]
            if problems:
                raise BadView(f"{path}: {problems[0]}")
            library = results(lines, "library")
            if not library or library[0][0] != f"{TOP}_{mode}_{corner}":
                raise BadView(f"{path}: library {library[0][0] if library else 'none'}, "
                              f"expected {TOP}_{mode}_{corner}")
            yosys = subprocess.run(["yosys", "-q", "-p", f"read_liberty -lib {path}"], capture_output=True, text=True)
            if yosys.returncode != 0:
                raise BadView(f"Yosys does not read {path}: {yosys.stderr.strip()[-200:]}")
            slacks = []
            for words in results(lines, "group"):
                name, setup, hold = words[0], words[2], words[4]
                if setup != "none" or hold != "none":
                    slacks.append(f"{name} {setup}/{hold}")
            clocks = ", ".join(f"{clock} {time:.1f}" for clock, time in arrivals.items() if time > 0)
            summary.append(f"Liberty {TOP}_{mode}_{corner}.lib: OpenSTA and Yosys read library {library[0][0]}, "
                           f"{library[0][2]} pins; timed in a wrapper against the {mode} port budgets, moved by the "
                           f"mean clock arrival ({clocks} ps), worst setup/hold slack in ps: {', '.join(slacks)}")
    return summary


def read_netlists(views, log_dir, with_spef):
    netlist = os.path.join(views, f"{TOP}.v")
    require_file(netlist)
    summary = []
    for corner in CORNERS if with_spef else ["TT"]:
        spef = os.path.join(views, f"{TOP}_{corner}.spef")
        settings = {"CORNER": corner, "NETLIST": netlist, "VIEW": spef}
        require_file(spef)
        lines = session("sta", "netlist", settings, os.path.join(log_dir, f"netlist_{corner}.log"))
        counts = results(lines, "instances")[0]
        missing = results(lines, "unannotated")[0]
        if int(missing[0]):
            raise BadView(f"{spef}: {missing[0]} drivers with loads have no parasitics, see "
                          f"{os.path.join(log_dir, f'netlist_{corner}.log')}")
        if corner == "SS" or not with_spef:
            summary.append(f"netlist {TOP}.v: OpenSTA links it on the {corner} Liberty, {counts[0]} instances, "
                           f"{counts[2]} nets, {counts[4]} ports")
        if with_spef:
            summary.append(f"SPEF {TOP}_{corner}.spef: OpenSTA annotates every driver with loads, "
                           f"{missing[2]} drivers without loads have no wire")

    # Read the netlist with supplies
    # Yosys reads it without the cell definitions, which leaves every cell a black box that it can count.
    physical = os.path.join(views, f"{TOP}_pg.v")
    require_file(physical)
    stat = os.path.join(log_dir, "netlist_pg.txt")
    yosys = subprocess.run(["yosys", "-q", "-p", f"read_verilog {physical}; hierarchy -top {TOP}; tee -q -o {stat} stat"],
                           capture_output=True, text=True)
    if yosys.returncode != 0:
        raise BadView(f"Yosys does not read {physical}: {yosys.stderr.strip()[-200:]}")
    with open(stat) as handle:
        text = handle.read()
    cells = re.search(r"^\s*(\d+)\s+cells$", text, re.M)
    ports = re.search(r"^\s*(\d+)\s+port bits$", text, re.M)
    if not cells or not ports:
        raise Failure(f"unparsed statistics in {stat}")
    kinds = {}
    for count, master in re.findall(r"^\s*(\d+)\s+(FILLER\w*|TAPCELL\w*|DECAP\w*)$", text, re.M):
        kind = re.match(r"[A-Z]+", master).group(0)
        kinds[kind] = kinds.get(kind, 0) + int(count)
    if "TAPCELL" not in kinds or "FILLER" not in kinds:
        raise BadView(f"{physical} has no taps or no fillers")
    physical_only = ", ".join(f"{count} {kind.lower()}" for kind, count in sorted(kinds.items()))
    summary.append(f"netlist {TOP}_pg.v: Yosys reads {cells.group(1)} instances ({physical_only}) and "
                   f"{ports.group(1)} port bits, VDD and VSS included")
    return summary


def read_sdc(views, log_dir, overrides):
    netlist = os.path.join(views, f"{TOP}.v")
    require_file(netlist)
    summary = []
    for mode in overrides or MODES:
        path = overrides.get(mode, os.path.join(views, f"{TOP}_{mode}.sdc"))
        require_file(path)
        with open(path) as handle:
            text = handle.read()

        # Hold each exception to a reason
        # A comment opens a reason, and a run of exceptions under it shares it until another command comes.
        reasoned = False
        exceptions = 0
        for command in re.sub(r"\\\n", " ", text).splitlines():
            words = command.split()
            if not words:
                continue
            if words[0].startswith("#"):
                reasoned = not words[0].startswith("###")
            elif words[0] == "source":
                raise BadView(f"{path} sources {words[1:]}")
            elif words[0] in EXCEPTIONS:
                exceptions += 1
                if not reasoned:
                    raise BadView(f"{path}: {command[:100]} has no reason above it")
            else:
                reasoned = False
        log = os.path.join(log_dir, f"sdc_{mode}.log")
        lines = session("sta", "sdc", {"NETLIST": netlist, "VIEW": path}, log)
        start = lines.index(f"views_readback: reading {path}")
        end = lines.index("views_readback: read") if "views_readback: read" in lines else len(lines)
        problems = [line for line in lines[start + 1:end] if PROBLEM.search(line)]
        if problems:
            raise BadView(f"{path}: {len(problems)} warnings or errors on reading, the first: {problems[0]}")
        clocks = results(lines, "clocks")
        if not clocks:
            raise Failure(f"no clock count in {log}")
        summary.append(f"SDC {os.path.basename(path)}: OpenSTA reads it on {TOP}.v without a warning or error, "
                       f"{clocks[0][0]} clocks, {exceptions} exceptions, each under its reason")
    return summary


def read_scan(views, log_dir):
    table = os.path.join(views, f"{TOP}_scan_chains.csv")
    scandef = os.path.join(views, f"{TOP}_scan.def")
    require_file(table)
    require_file(scandef)

    # Read the table
    chains = {}
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle)
        expected = ["chain", "clock", "scan_in", "scan_out", "length", "scan_out_inverted", "position", "flop",
                    "inverted"]
        if reader.fieldnames != expected:
            raise BadView(f"{table} has the columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            chain = chains.setdefault(int(row["chain"]), {"clock": row["clock"], "scan_in": row["scan_in"],
                                                          "scan_out": row["scan_out"], "length": int(row["length"]),
                                                          "flops": []})
            if int(row["position"]) != len(chain["flops"]) or row["clock"] != chain["clock"]:
                raise BadView(f"{table}: row {reader.line_num} is out of order")
            chain["flops"].append(row["flop"])
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]) or chain["length"] > 1000:
            raise BadView(f"{table}: chain {index} gives length {chain['length']} and lists {len(chain['flops'])}")

    # Read the DEF on the netlist and compare
    with open(scandef) as handle:
        text = handle.read()
    ends = {int(index): (start, stop) for index, start, stop in
            re.findall(r"- chain_(\d+)\n.*?\+ START PIN (\S+)\n.*?\+ STOP PIN (\S+) ;", text, re.S)}
    lines = session("openroad", "scan", {"NETLIST": os.path.join(views, f"{TOP}.v"), "VIEW": scandef},
                    os.path.join(log_dir, "scan.log"))
    read = {}
    for words in results(lines, "scan"):
        index = int(words[0].removeprefix("chain_"))
        read.setdefault(index, {"clock": words[2], "flops": []})["flops"].append(words[4].replace("\\", ""))
    if sorted(read) != sorted(chains) or sorted(ends) != sorted(chains):
        raise BadView(f"{scandef} gives the chains {sorted(read)}, {table} {sorted(chains)}")
    for index, chain in chains.items():
        if read[index] != {"clock": chain["clock"], "flops": chain["flops"]}:
            raise BadView(f"chain {index} differs between {scandef} and {table}")
        if ends[index] != (chain["scan_in"], chain["scan_out"]):
            raise BadView(f"chain {index} has the ends {ends[index]} in {scandef}")
    flops = sum(len(chain["flops"]) for chain in chains.values())
    longest = max(len(chain["flops"]) for chain in chains.values())
    return [f"scan {TOP}_scan.def: OpenROAD reads {len(read)} chains on {TOP}.v, the same as {TOP}_scan_chains.csv, "
            f"{flops} flops, the longest chain {longest}"]


def main():
    args = arguments()
    log_dir = args.work or os.path.join(args.views, "readback")
    os.makedirs(log_dir, exist_ok=True)
    overrides = {}
    for item in args.sdc:
        mode, _, path = item.partition("=")
        if mode not in MODES or not path:
            raise Failure(f"--sdc {item} is not MODE=FILE")
        overrides[mode] = path

    summary = []
    steps = [("gds", lambda: read_gds(args.views)),
             ("lef", lambda: read_lef(args.views, log_dir, args.bumps)),
             ("liberty", lambda: read_liberty(args.views, log_dir, args.lib_modes)),
             ("netlist", lambda: read_netlists(args.views, log_dir, "spef" in args.only)),
             ("sdc", lambda: read_sdc(args.views, log_dir, overrides)),
             ("scan", lambda: read_scan(args.views, log_dir))]
    for name, step in steps:
        if name not in args.only and not (name == "netlist" and "spef" in args.only):
            continue
        print(f"views_readback: reading the {name} view", flush=True)
        for line in step():
            print(f"  {line}", flush=True)
            summary.append(line)

    # Say what was not written and what the figures leave out
    skipped = [mode for mode in MODES if mode not in args.lib_modes]
    notes = []
    if skipped:
        notes.append(f"Timing models of the {' and '.join(skipped)} modes were not written, because each mode adds "
                     f"three sessions of about two minutes (VIEWS_LIB_MODES selects the modes). The netlist, the "
                     f"SPEF files and the mode's SDC time those modes flat.")
    if "liberty" in args.only:
        notes.append("The timing models carry no derates for on-chip variation, so their slacks above are larger "
                     "than those of the flat sign-off timing. They are timed with propagated clocks, which makes "
                     "OpenSTA count the insertion that the models' clock-tree arcs give.")
    if "spef" in args.only:
        notes.append("The kit has one set of extraction rules, so the SPEF files of the three corners hold the same "
                     "values.")
    path = args.summary or os.path.join(args.views, "readback.txt")
    with open(path, "w") as handle:
        handle.write(f"{TOP} hand-off views, read back\n\n")
        handle.write("".join(f"- {line}\n" for line in summary))
        if notes:
            handle.write("\nNot written, and left out\n\n" + "".join(f"- {line}\n" for line in notes))
    print(f"views_readback: PASS {len(summary)} views read back, see {path}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadView as problem:
        print(f"views_readback: FAIL {problem}")
        sys.exit(1)
    except Failure as failure:
        print(f"views_readback: FAIL could not run: {failure}")
        sys.exit(1)
    except (subprocess.TimeoutExpired, OSError, ImportError) as problem:
        print(f"views_readback: FAIL could not run: {problem}")
        sys.exit(1)
