#!/usr/bin/env python3
"""Floorplan and scan check of the placed evb_slice."""

import argparse
import os
import re
import sys

BANK = "fakeram_256x128"
DESCRIPTOR = "fakeregfile_64x64"
UTILIZATION = (46.0, 52.0)
ASPECT = (1.8, 2.2)
CORE_UM = (346.626, 173.61)
DIE_UM = (350.946, 177.93)
DIE_AREA_LIMIT_UM2 = 62500.0
NORTH_BAND_UM = 40.0
CHANNEL_UM = (10.0, 14.0)
HALO_UM = 2.0
M4_PITCH_UM = 0.048
CHAINS = 24
CHAIN_LIMIT = 1000
TOP_SIGNAL_LAYER = 7
PORT_BITS = 893
DOMAINS = {"clk_core", "clk_rx", "clk_tx", "clk_ring"}


class Failure(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"missing {path}")
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(lines):
    """Join a DEF section's lines into statements that end with ';'."""
    text = []
    for line in lines:
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(text)
            text = []
    if text:
        raise Failure(f"unterminated DEF statement: {' '.join(text)[:80]}")


def read_def(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    design = {"components": {}, "pins": {}, "blockages": [], "rows": [], "nets": {}, "routed_layers": set()}
    sections = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if current is None:
                if words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "NETS", "SPECIALNETS", "VIAS",
                                "NONDEFAULTRULES", "GROUPS", "REGIONS", "FILLS"):
                    current = words[0]
                    sections[current] = []
                elif words[0] == "UNITS":
                    design["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = numbers
                elif words[0] == "ROW":
                    design["rows"].append((int(words[3]), int(words[4]), int(words[7]), float(words[11])))
                elif words[0] in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS",
                                  "GCELLGRID", "END", "PROPERTYDEFINITIONS", "TECHNOLOGY"):
                    pass
                else:
                    raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
            elif words[:2] == ["END", current]:
                current = None
            else:
                sections[current].append(line)
    for name in ("COMPONENTS", "PINS"):
        if name not in sections:
            raise Failure(f"{path}: no {name} section")
    units = design.get("units")
    if not units or "die" not in design:
        raise Failure(f"{path}: no UNITS or DIEAREA")

    for text in statements(sections["COMPONENTS"]):
        match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            if "UNPLACED" in text:
                raise Failure(f"unplaced component: {text[:80]}")
            raise Failure(f"unparsed component: {text[:80]}")
        name, master, _, x, y, orient = match.groups()
        design["components"][name] = (master, int(x) / units, int(y) / units, orient)

    for text in statements(sections["PINS"]):
        if "+ SPECIAL" in text or "+ USE POWER" in text or "+ USE GROUND" in text:
            continue
        match = re.match(r"- (\S+) .*\+ LAYER (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        if not match:
            raise Failure(f"unparsed or unplaced pin: {text[:80]}")
        name, layer, x, y = match.groups()
        design["pins"][name] = (layer, int(x) / units, int(y) / units)

    for text in statements(sections.get("BLOCKAGES", [])):
        match = re.match(r"- PLACEMENT (?:\+ (PARTIAL|SOFT) ?(\S*) )?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            kind, density, *box = match.groups()
            design["blockages"].append((kind or "HARD", [int(v) / units for v in box]))
        elif not text.startswith("- LAYER"):
            raise Failure(f"unparsed blockage: {text[:80]}")

    for text in statements(sections.get("NETS", [])):
        match = re.match(r"- (\S+)", text)
        if not match:
            raise Failure(f"unparsed net: {text[:80]}")
        design["nets"][match.group(1)] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
        for layer in re.findall(r"(?:ROUTED|NEW) (M\d+)", text):
            design["routed_layers"].add(layer)
    design["die"] = [v / units for v in design["die"]]
    return design


def read_chains(path):
    if not os.path.isfile(path):
        raise Failure(f"missing {path}")
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            header = re.fullmatch(r"chain (\d+) clock (\S+) length (\d+) scan_in (\S+) scan_out (\S+)\n?", line)
            member = re.fullmatch(r"  (\d+) (\S+)\n?", line)
            if header:
                index, clock, length, scan_in, scan_out = header.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length),
                               "scan_in": scan_in, "scan_out": scan_out, "flops": []})
            elif member and chains:
                if int(member.group(1)) != len(chains[-1]["flops"]):
                    raise Failure(f"{path}:{number}: flop out of order")
                chains[-1]["flops"].append(member.group(2))
            else:
                raise Failure(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    return chains


def routing_settings(folder):
    found = []
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".tcl"):
            continue
        with open(os.path.join(folder, name)) as handle:
            for line in handle:
                if line.strip().startswith("set_routing_layers") or "-top_routing_layer" in line:
                    found.append((name, line.strip()))
    if not found:
        raise Failure(f"no set_routing_layers in {folder}")
    return found


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--scripts", default="flow/pnr")
    args = parser.parse_args()
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7")
    results = []

    def check(name, problems):
        results.append((name, problems))
        print(f"{'ok  ' if not problems else 'FAIL'} {name}")
        for problem in problems[:10]:
            print(f"       {problem}")
        if len(problems) > 10:
            print(f"       and {len(problems) - 10} more")

    try:
        print("reading cell sizes")
        sizes = read_lef_sizes([f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
                               + [f"{platform}/lef/{BANK}.lef", f"{platform}/lef/{DESCRIPTOR}.lef"])
        print(f"reading {args.def_file}")
        design = read_def(args.def_file)
        print(f"reading {args.chains}")
        chains = read_chains(args.chains)
        print(f"reading {args.scripts}")
        settings = routing_settings(args.scripts)
    except Failure as error:
        print(f"FAIL {error}")
        print("check_floorplan: could not run")
        return 1

    components = design["components"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = design["rows"]
    units = design["units"]

    # Outline
    problems = []
    if not rows:
        problems.append("no rows")
        core = (die_x0, die_y0, die_x1, die_y1)
    else:
        row_height = sizes["TAPCELL_ASAP7_75t_R"][1]
        core = (min(r[0] for r in rows) / units, min(r[1] for r in rows) / units,
                max(r[0] / units + r[2] * r[3] / units for r in rows), max(r[1] for r in rows) / units + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    if not ASPECT[0] <= aspect <= ASPECT[1]:
        problems.append(f"core {width:.1f} x {height:.1f} um, aspect {aspect:.2f}")
    if abs(width - CORE_UM[0]) > 0.001 or abs(height - CORE_UM[1]) > 0.001:
        problems.append(f"core {width:.3f} x {height:.3f} um, fixed at {CORE_UM[0]} x {CORE_UM[1]} um")
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    if abs(die_width - DIE_UM[0]) > 0.001 or abs(die_height - DIE_UM[1]) > 0.001:
        problems.append(f"die {die_width:.3f} x {die_height:.3f} um, fixed at {DIE_UM[0]} x {DIE_UM[1]} um")
    if die_width * die_height > DIE_AREA_LIMIT_UM2:
        problems.append(f"die area {die_width * die_height:.0f} um2 over {DIE_AREA_LIMIT_UM2:.0f}")
    check(f"outline: core {width:.3f} x {height:.3f} um, die {die_width:.3f} x {die_height:.3f} um", problems)

    # Utilization
    problems = []
    used = 0.0
    for name, (master, *_rest) in components.items():
        if master not in sizes:
            problems.append(f"{name}: no size for {master}")
            continue
        if master.startswith(("FILLER", "DECAP")):
            continue
        w, h = sizes[master]
        used += w * h
    utilization = 100.0 * used / (width * height)
    if not UTILIZATION[0] <= utilization <= UTILIZATION[1]:
        problems.append(f"{utilization:.1f}% outside {UTILIZATION[0]} to {UTILIZATION[1]}%")
    check(f"utilization: {utilization:.1f}%", problems)

    # Macros
    problems = []
    boxes = {}
    for name, (master, x, y, orient) in components.items():
        if master in (BANK, DESCRIPTOR):
            w, h = sizes[master]
            boxes[name] = (master, orient, (x, y, x + w, y + h))
            if orient not in ("N", "FN"):
                problems.append(f"{name} is {orient}, only R0 and MY keep its M4 pins on track")
            if abs(round(x * 1000) - x * 1000) > 1e-6 or abs(round(y * 1000) - y * 1000) > 1e-6:
                problems.append(f"{name} is off the manufacturing grid")
            if abs(y / M4_PITCH_UM - round(y / M4_PITCH_UM)) > 1e-6:
                problems.append(f"{name} at y {y} puts its pins off the M4 tracks")
    banks = sorted((b for b in boxes.items() if b[1][0] == BANK), key=lambda b: b[1][2][0])
    descriptors = [b for b in boxes.items() if b[1][0] == DESCRIPTOR]
    if len(banks) != 8 or len(descriptors) != 4:
        problems.append(f"{len(banks)} banks and {len(descriptors)} descriptor memories")
    else:
        if len({b[1][2][1] for b in banks}) != 1:
            problems.append("banks are not in one row")
        for pair in range(4):
            left, right = banks[2 * pair][1], banks[2 * pair + 1][1]
            if (left[1], right[1]) != ("FN", "N"):
                problems.append(f"pair {pair} is {left[1]} {right[1]}, expected MY then R0")
            channel = right[2][0] - left[2][2]
            if not CHANNEL_UM[0] <= channel <= CHANNEL_UM[1]:
                problems.append(f"pair {pair} channel {channel:.2f} um")
        row_top = banks[0][1][2][3]
        row_bottom = banks[0][1][2][1]
        if core[3] - row_top < NORTH_BAND_UM - 0.01:
            problems.append(f"north band {core[3] - row_top:.1f} um")
        middle = (banks[0][1][2][0] + banks[-1][1][2][2]) / 2
        for name, (_, _, box) in descriptors:
            if box[3] > row_bottom or box[0] < middle:
                problems.append(f"{name} is not in the east end of the south band")
    check("macros: row, pairs, orientation, grid", problems)

    # Keep-outs
    problems = []
    hard = [b[1] for b in design["blockages"] if b[0] == "HARD"]
    blocked = [b[1] for b in design["blockages"] if b[0] in ("HARD", "SOFT")]
    if len(banks) == 8:
        for pair in range(4):
            left, right = banks[2 * pair][1][2], banks[2 * pair + 1][1][2]
            channel = (left[2] + HALO_UM, left[1], right[0] - HALO_UM, left[3])
            if any(overlaps(channel, box) for box in hard):
                problems.append(f"pair {pair} channel is blocked")
            if pair < 3:
                gap = (right[2] + 0.1, right[1] + 0.1, banks[2 * pair + 2][1][2][0] - 0.1, right[3] - 0.1)
                if gap[2] > gap[0] and not any(box[0] <= gap[0] and box[2] >= gap[2] for box in blocked):
                    problems.append(f"gap after pair {pair} is not blocked")
    halos = [(b[2][0] - HALO_UM, b[2][1] - HALO_UM, b[2][2] + HALO_UM, b[2][3] + HALO_UM) for b in boxes.values()]
    for name, (master, x, y, _) in components.items():
        if master in (BANK, DESCRIPTOR) or master not in sizes:
            continue
        w, h = sizes[master]
        box = (x + 1e-3, y + 1e-3, x + w - 1e-3, y + h - 1e-3)
        if any(overlaps(box, halo) for halo in halos):
            problems.append(f"{name} lies within {HALO_UM} um of a macro")
    check("keep-outs: open channels, blocked gaps, macro halos", problems)

    # Pins
    problems = []
    lane_height = height / 8
    for name, (layer, x, y) in sorted(design["pins"].items()):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, 0)
        if base.startswith("rx_"):
            side = "west" if abs(x - die_x0) < 0.5 else "other"
            want = "M4"
            lane = {"rx_data": bit // 64, "rx_sync": bit // 2, "rx_valid": bit}.get(base)
            if lane is not None and not core[3] - (lane + 1) * lane_height - 0.5 <= y <= core[3] - lane * lane_height + 0.5:
                problems.append(f"{name} at y {y:.2f} is outside lane {lane}'s band")
            expected = "west"
        elif base.startswith("tx_"):
            side = "east" if abs(x - die_x1) < 0.5 else "other"
            want, expected = "M4", "east"
        else:
            side = "north" if abs(y - die_y1) < 0.5 else "other"
            want, expected = "M5", "north"
        if side != expected:
            problems.append(f"{name} at ({x:.2f}, {y:.2f}) is not on the {expected} edge")
        if layer != want:
            problems.append(f"{name} is on {layer}, expected {want}")
    if len(design["pins"]) != PORT_BITS:
        problems.append(f"{len(design['pins'])} signal pins, expected {PORT_BITS}")
    check("pins: sides, lane bands, layers", problems)

    # Routing layers
    problems = []
    for name, line in settings:
        for layer in re.findall(r"\bM(\d+)\b", line):
            if int(layer) > TOP_SIGNAL_LAYER:
                problems.append(f"{name}: {line}")
    for layer in sorted(design["routed_layers"]):
        if int(layer[1:]) > TOP_SIGNAL_LAYER:
            problems.append(f"a signal net is routed on {layer}")
    check(f"routing layers: signals on M1 to M{TOP_SIGNAL_LAYER}", problems)

    # Scan chains
    problems = []
    if sorted(c["index"] for c in chains) != list(range(CHAINS)):
        problems.append(f"{len(chains)} chains, expected {CHAINS} numbered 0 to {CHAINS - 1}")
    seen = {}
    by_domain = {}
    for chain in chains:
        index = chain["index"]
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {index} says {chain['length']} flops and lists {len(chain['flops'])}")
        if len(chain["flops"]) > CHAIN_LIMIT:
            problems.append(f"chain {index} has {len(chain['flops'])} flops")
        if chain["clock"] not in DOMAINS:
            problems.append(f"chain {index} has clock {chain['clock']}")
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            problems.append(f"chain {index} uses {chain['scan_in']} and {chain['scan_out']}")
        by_domain.setdefault(chain["clock"], []).append(len(chain["flops"]))
        for flop in chain["flops"]:
            if flop in seen:
                problems.append(f"{flop} is in chains {seen[flop][0]} and {index}")
            seen[flop] = (index, chain["clock"])
            master = components.get(flop, ("missing",))[0]
            if not master.startswith("SDF"):
                problems.append(f"chain {index} holds {flop} ({master})")
    for domain, lengths in sorted(by_domain.items()):
        if max(lengths) - min(lengths) > max(2, 0.01 * max(lengths)):
            problems.append(f"{domain} chains are unbalanced: {min(lengths)} to {max(lengths)}")
    # Spare flops stay out of the chains until a metal fix uses them
    for name, (master, *_rest) in components.items():
        if master.startswith("SDF") and name not in seen and not name.startswith("spare_"):
            problems.append(f"scan flop {name} is in no chain")

    # A chain must not end on a synchronizer's first stage
    driver_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "QN":
                driver_of[net] = inst
    d_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin == "D":
                d_net[inst] = net
    for chain in chains:
        if not chain["flops"]:
            continue
        last = chain["flops"][-1]
        source = driver_of.get(d_net.get(last))
        if source in seen and seen[source][1] != chain["clock"]:
            problems.append(f"chain {chain['index']} ends on {last}, fed from {seen[source][1]}")
    summary = ", ".join(f"{d} {len(v)}" for d, v in sorted(by_domain.items()))
    check(f"scan: {len(chains)} chains ({summary})", problems)

    failed = sum(1 for _, p in results if p)
    print(f"check_floorplan: {len(results) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
