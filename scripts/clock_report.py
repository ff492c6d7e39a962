#!/usr/bin/env python3
"""Clock tree report of evb_slice"""

import argparse
import concurrent.futures
import csv
import os
import sys

from sessions import Failure, parasitics, require_file, require_tool, run_openroad

DOMAINS = ["clk_core", "clk_rx", "clk_tx", "clk_ring"]
CORNERS = ["SS", "TT", "FF"]
SKEW_LIMIT_PS = 80.0
INSERTION_LIMIT_PS = 350.0


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/pnr/final.odb")
    parser.add_argument("--func", default="constraints/func.sdc")
    parser.add_argument("--shift", default="constraints/shift.sdc")
    parser.add_argument("--extra", help="Tcl sourced after the constraints in every session")
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def session(args, spef, mode, sdc, corner):
    settings = {"CHECK_ODB": args.odb, "CHECK_CORNER": corner, "CHECK_SDC": sdc, "CHECK_DOMAINS": " ".join(DOMAINS),
                "CHECK_MODE": mode}
    if spef:
        settings["CHECK_SPEF"] = spef
    if args.extra:
        settings["CHECK_EXTRA"] = os.path.abspath(args.extra)
    results = run_openroad("clock_report.tcl", settings, os.path.join(args.out, "clocks", f"{mode}_{corner}.log"))
    figures = {}
    for result in results:
        if "domain" in result:
            figures[result["domain"]] = {key: float(value) for key, value in result.items() if key != "domain"}
    missing = [domain for domain in DOMAINS if domain not in figures]
    if missing:
        raise Failure(f"{mode} at {corner}: no figures for {', '.join(missing)}")
    return figures


def main():
    args = arguments()
    require_tool("openroad")
    for path in [args.odb, args.func, args.shift] + ([args.extra] if args.extra else []):
        require_file(path)
    os.makedirs(args.out, exist_ok=True)
    spef = parasitics(args.odb, args.out, args.jobs)
    source = "extracted" if spef else "estimated from placement"

    # Measure the functional trees at every corner and the test clock at the fast one
    jobs = [("func", args.func, corner) for corner in CORNERS] + [("shift", args.shift, "FF")]
    trees = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {pool.submit(session, args, spef, mode, sdc, corner): (mode, corner) for mode, sdc, corner in jobs}
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            trees[mode, corner] = future.result()
            print(f"measured {mode} trees at {corner}", flush=True)

    # Judge skew and insertion of each functional domain
    misses = []
    rows = []
    print(f"\nFunctional clock trees in ps on {args.odb}, parasitics {source}, no derates")
    print(f"{'domain':<9} {'corner':<6} {'pins':>6} {'memory':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for domain in DOMAINS:
        for corner in CORNERS:
            tree = trees["func", corner][domain]
            skew = tree["latest"] - tree["earliest"]
            print(f"{domain:<9} {corner:<6} {tree['sinks']:>6.0f} {tree['memories']:>6.0f} {tree['earliest']:>9.1f} "
                  f"{tree['latest']:>9.1f} {skew:>7.1f}")
            rows.append([args.odb, "func", corner, domain, f"{tree['sinks']:.0f}", f"{tree['memories']:.0f}",
                         tree["earliest"], tree["latest"], tree["mean"], f"{skew:.1f}"])
            if skew > SKEW_LIMIT_PS:
                misses.append(f"{domain} skew {skew:.1f} ps at {corner}")
            if tree["latest"] > INSERTION_LIMIT_PS:
                misses.append(f"{domain} insertion {tree['latest']:.1f} ps at {corner}")
    if sum(trees["func", "TT"][domain]["memories"] for domain in DOMAINS) == 0:
        misses.append("no memory clock pin was measured")

    # Compare the test clock insertion of the four trees
    test = trees["shift", "FF"]
    print(f"\nTest clock at FF in ps")
    print(f"{'domain':<9} {'mean':>9} {'earliest':>9} {'latest':>9}")
    for domain in DOMAINS:
        tree = test[domain]
        print(f"{domain:<9} {tree['mean']:>9.1f} {tree['earliest']:>9.1f} {tree['latest']:>9.1f}")
        rows.append([args.odb, "shift", "FF", domain, f"{tree['sinks']:.0f}", f"{tree['memories']:.0f}",
                     tree["earliest"], tree["latest"], tree["mean"], f"{tree['latest'] - tree['earliest']:.1f}"])
    # Check the test clock order
    # In test mode the read side of each FIFO crossing is clocked before its write side (specification, Floorplan
    # and clocking plan): clk_tx, then clk_core, then clk_rx and clk_ring. Gated pins, which have no arrival in
    # shift mode, are left out of these means.
    means = [test[domain]["mean"] for domain in DOMAINS]
    spread = max(means) - min(means)
    order = " < ".join(f"{domain} {test[domain]['mean']:.1f}" for domain in sorted(DOMAINS, key=lambda d: test[d]["mean"]))
    print(f"test clock order at FF: {order} ps, spread {spread:.1f} ps")
    for earlier, later in [("clk_tx", "clk_core"), ("clk_core", "clk_rx"), ("clk_core", "clk_ring")]:
        if test[earlier]["mean"] >= test[later]["mean"]:
            misses.append(f"test clock at FF: {earlier} ({test[earlier]['mean']:.1f} ps) not before {later} "
                          f"({test[later]['mean']:.1f} ps)")

    table = os.path.join(args.out, "clocks.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "mode", "corner", "domain", "clock_pins", "memory_pins", "earliest_ps",
                         "latest_ps", "mean_ps", "skew_ps"])
        writer.writerows(rows)
    print(f"written {table}")

    if misses:
        print(f"clock_report: FAIL {'; '.join(misses)} ({args.odb})")
        return 1
    worst_skew = max(trees["func", c][d]["latest"] - trees["func", c][d]["earliest"] for c in CORNERS for d in DOMAINS)
    worst_insertion = max(trees["func", c][d]["latest"] for c in CORNERS for d in DOMAINS)
    print(f"clock_report: PASS skew {worst_skew:.1f} ps, insertion {worst_insertion:.1f} ps, "
          f"test clocks in order over {spread:.1f} ps ({args.odb})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"clock_report: FAIL could not run: {failure}")
        sys.exit(1)
