#!/usr/bin/env python3
"""Scan shift simulation of evb_slice"""

import argparse
import csv
import os
import random
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.dirname(HERE))
from sessions import PLATFORM_DIR, Failure, require_file, require_tool, run_openroad  # noqa: E402

CHAIN = re.compile(r"^chain (\d+) clock (\S+) length (\d+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\]$")
FLOP = re.compile(r"^\s+(\d+) (\S+)$")
INVERSION = "scan_out inverts once for every flop of its chain"
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLUSH_MARGIN = 256
SEED = 20240


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database whose netlist is written and simulated")
    source.add_argument("--netlist", help="gate-level Verilog")
    parser.add_argument("--chains", default="build/pnr/scan_chains.txt",
                        help="chain description: the flow's text file or the hand-off table (.csv)")
    parser.add_argument("--top", default="evb_slice")
    parser.add_argument("--out", default="build/checks/scan")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if not args.odb and not args.netlist:
        args.odb = "build/pnr/final.odb"
    return args


def read_chain_table(path):
    """Return the chains of a hand-off description table as dictionaries, in file order."""
    chains = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                index = int(row["chain"])
                scan_in = int(re.fullmatch(r"scan_in\[(\d+)\]", row["scan_in"]).group(1))
                scan_out = int(re.fullmatch(r"scan_out\[(\d+)\]", row["scan_out"]).group(1))
                fields = (row["clock"], int(row["length"]), scan_in, scan_out, int(row["scan_out_inverted"]))
                position = int(row["position"])
            except (KeyError, TypeError, ValueError, AttributeError):
                raise Failure(f"unparsed line {reader.line_num} of {path}")
            chain = chains.setdefault(index, {"index": index, "clock": fields[0], "length": fields[1],
                                              "in": fields[2], "out": fields[3], "invert": fields[4], "flops": []})
            if fields != (chain["clock"], chain["length"], chain["in"], chain["out"], chain["invert"]) \
                    or position != len(chain["flops"]) or chain["invert"] not in (0, 1):
                raise Failure(f"line {reader.line_num} of {path} does not continue chain {index}")
            chain["flops"].append(row["flop"])
    return list(chains.values())


def read_chains(path):
    """Return the chains of a description as dictionaries, in file order."""
    require_file(path)
    if path.endswith(".csv"):
        chains = read_chain_table(path)
        check_chains(chains, path)
        return chains
    chains = []
    header = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("#"):
                header.append(line.lstrip("# "))
                continue
            match = CHAIN.match(line)
            if match:
                index, clock, length, scan_in, scan_out = match.groups()
                chains.append({"index": int(index), "clock": clock, "length": int(length), "in": int(scan_in),
                               "out": int(scan_out), "flops": []})
                continue
            match = FLOP.match(line)
            if match and chains and int(match.group(1)) == len(chains[-1]["flops"]):
                chains[-1]["flops"].append(match.group(2).replace("\\", ""))
                continue
            raise Failure(f"unparsed line {number} of {path}: {line}")
    if INVERSION not in " ".join(" ".join(header).split()):
        raise Failure(f"{path} does not say how its chains invert")
    for chain in chains:
        chain["invert"] = chain["length"] % 2
    check_chains(chains, path)
    return chains


def check_chains(chains, path):
    if not chains:
        raise Failure(f"{path} describes no chain")
    for port in ["in", "out"]:
        if len({chain[port] for chain in chains}) != len(chains):
            raise Failure(f"two chains of {path} share a scan_{port} port")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            raise Failure(f"chain {chain['index']} gives length {chain['length']} "
                          f"and lists {len(chain['flops'])} flops")


def read_netlist(path, top):
    """Return the masters of the top module's instances by instance name."""
    require_file(path)
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("module "):
                inside = line.split()[1].split("(")[0] == top
                continue
            match = INSTANCE.match(line) if inside else None
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(2).lstrip("\\").replace("\\", "")] = match.group(1)
    if not masters:
        raise Failure(f"{path} has no module {top} with instances")
    return masters


def cell_models(masters, out_dir):
    """Write Verilog models of the used cells from Liberty; memories come from the bench's models."""
    lib_dir = os.path.join(PLATFORM_DIR, "lib", "NLDM")
    libraries = []
    for vt in ["RVT", "LVT", "SLVT"]:
        for group in ["AO", "INVBUF", "OA", "SIMPLE"]:
            date = "220122" if group == "INVBUF" else "211120"
            libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_TT_nldm_{date}.lib.gz"))
        libraries.append(os.path.join(lib_dir, f"asap7sc7p5t_SEQ_{vt}_TT_nldm_220123.lib"))
    for library in libraries:
        require_file(library)
    models = os.path.join(out_dir, "cells.v")
    script = "".join(f"read_liberty -ignore_miss_func -ignore_miss_dir {library}; " for library in libraries)
    log = os.path.join(out_dir, "cells.log")
    with open(log, "w") as handle:
        if subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {models}"],
                          stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            raise Failure(f"yosys could not write the cell models, see {log}")
    with open(models) as handle:
        defined = set(re.findall(r"^module (\S+)\(", handle.read(), re.M))

    # Add what Liberty does not give
    # Clock gates are described by a state table, which Yosys skips.
    extra = []
    files = [models]
    for master in sorted(set(masters.values()) - defined):
        bench_model = os.path.join(ROOT, "tb", "models", f"{master}.sv")
        if os.path.isfile(bench_model):
            files.append(bench_model)
        elif PHYSICAL.match(master):
            extra.append(f"module {master};\nendmodule\n")
        elif master.startswith("ICG"):
            extra.append(f"module {master}(input ENA, input SE, input CLK, output GCLK);\n"
                         "  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n"
                         "  assign GCLK = CLK & enable;\n"
                         "endmodule\n")
        else:
            raise Failure(f"no simulation model of {master}")
    if extra:
        path = os.path.join(out_dir, "cells_extra.v")
        with open(path, "w") as handle:
            handle.write("".join(extra))
        files.append(path)
    return files


def main():
    args = arguments()
    for tool in ["verilator", "yosys"] + (["openroad"] if args.odb else []):
        require_tool(tool)
    os.makedirs(args.out, exist_ok=True)
    chains = read_chains(args.chains)
    print(f"read {len(chains)} chains of {sum(c['length'] for c in chains)} flops from {args.chains}", flush=True)

    # Write the netlist of the database
    netlist = args.netlist
    if args.odb:
        require_file(args.odb)
        netlist = os.path.join(args.out, os.path.splitext(os.path.basename(args.odb))[0] + ".v")
        print(f"writing the netlist of {args.odb}", flush=True)
        run_openroad("write_netlist.tcl", {"CHECK_ODB": args.odb, "CHECK_NETLIST": netlist},
                     os.path.join(args.out, "write_netlist.log"))
    masters = read_netlist(netlist, args.top)

    # Hold the description to the netlist
    chained = set()
    for chain in chains:
        for flop in chain["flops"]:
            if flop not in masters:
                raise Failure(f"chain {chain['index']} lists {flop}, which {netlist} does not contain")
            if not masters[flop].startswith("SDF"):
                raise Failure(f"chain {chain['index']} lists {flop}, a {masters[flop]} without scan")
            if flop in chained:
                raise Failure(f"{flop} is on two chains")
            chained.add(flop)
    # Spare flops stay off the chains until a metal fix uses them
    unchained = [name for name, master in masters.items()
                 if master.startswith("SDF") and name not in chained and not name.startswith("spare_")]
    if unchained:
        raise Failure(f"{len(unchained)} scan flops are on no chain, for example {unchained[0]}")
    print(f"netlist {netlist}: {len(masters)} instances, {len(chained)} scan flops, all on the chains", flush=True)

    # Build the simulation
    files = cell_models(masters, args.out)
    build_dir = os.path.join(args.out, "obj")
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--prefix", "Vchip",
               "--top-module", args.top, "--Mdir", build_dir, "-o", "scan_shift_sim", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-CFLAGS", "-O1",
               netlist, *files, os.path.join(HERE, "harness.cpp")]
    log = os.path.join(args.out, "verilator.log")
    print(f"building the simulation with Verilator, see {log}", flush=True)
    with open(log, "w") as handle:
        if subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200).returncode != 0:
            raise Failure(f"Verilator could not build the simulation, see {log}")

    # Shift a random pattern through every chain
    cycles = max(chain["length"] for chain in chains) + FLUSH_MARGIN
    generator = random.Random(SEED)
    pattern = {chain["index"]: [generator.getrandbits(1) for _ in range(cycles)] for chain in chains}
    stimulus = os.path.join(args.out, "stimulus.txt")
    response = os.path.join(args.out, "response.txt")
    with open(stimulus, "w") as handle:
        for cycle in range(cycles):
            word = sum(pattern[chain["index"]][cycle] << chain["in"] for chain in chains)
            handle.write(f"{word:x}\n")
    print(f"shifting {cycles} cycles with test_mode and scan_enable high", flush=True)
    run = subprocess.run([os.path.join(build_dir, "scan_shift_sim"), stimulus, response],
                         capture_output=True, text=True, timeout=3600)
    if run.returncode != 0:
        raise Failure(f"the simulation stopped ({run.returncode}): {run.stderr.strip()[-200:]}")
    with open(response) as handle:
        words = [int(line, 16) for line in handle.read().split()]
    if len(words) != cycles:
        raise Failure(f"the simulation gave {len(words)} of {cycles} cycles")

    # Compare each chain's output with its input, delayed by its length and inverted as described
    failures = []
    for chain in chains:
        sent = pattern[chain["index"]]
        seen = [(word >> chain["out"]) & 1 for word in words]
        length = chain["length"]
        if all(seen[t] == sent[t - length] ^ chain["invert"] for t in range(length, cycles)):
            print(f"chain {chain['index']:2d} {chain['clock']:<8} {length:4d} flops: pattern intact")
            continue
        found = [f"{delay} flops{' inverted' if invert else ''}"
                 for delay in range(cycles - 64) for invert in (0, 1)
                 if all(seen[t] == sent[t - delay] ^ invert for t in range(delay, cycles))]
        shifted = f"shifts as {found[0]}" if found else "does not carry the pattern"
        print(f"chain {chain['index']:2d} {chain['clock']:<8} {length:4d} flops: {shifted}, "
              f"expected {length} flops{' inverted' if chain['invert'] else ''}")
        failures.append(f"chain {chain['index']} {shifted}")

    design = args.odb or netlist
    if failures:
        print(f"scan_shift: FAIL {'; '.join(failures)} ({design}, chains of {args.chains})")
        return 1
    print(f"scan_shift: PASS {len(chains)} chains, {len(chained)} flops shifted intact "
          f"({design}, chains of {args.chains})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"scan_shift: FAIL could not run: {failure}")
        sys.exit(1)
    except subprocess.TimeoutExpired as timeout:
        print(f"scan_shift: FAIL could not run: {timeout.cmd[0]} timed out")
        sys.exit(1)
