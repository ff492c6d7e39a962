#!/usr/bin/env python3
"""Timing report of evb_slice"""

import argparse
import concurrent.futures
import csv
import os
import sys

from sessions import Failure, parasitics, require_file, require_tool, run_openroad

MODES = {"func": "constraints/func.sdc", "shift": "constraints/shift.sdc", "capture": "constraints/capture.sdc"}
CORNERS = ["SS", "TT", "FF"]
HOLD_SHARE_LIMIT_PCT = 10.0
SLACK_KEYS = ["clock_trees", "setup_wns", "setup_tns", "setup_endpoints", "hold_wns", "hold_tns", "hold_endpoints"]
CELL_KEYS = ["hold_buffers", "delay_cells", "hold_area", "cell_area"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", default="build/pnr/final.odb")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="a mode and its constraints (default: func, shift and capture)")
    parser.add_argument("--corner", action="append", choices=CORNERS)
    parser.add_argument("--out", default="build/checks")
    parser.add_argument("--jobs", type=int, default=4)
    return parser.parse_args()


def session(odb, spef, mode, sdc, corner, out_dir, count_cells):
    settings = {"CHECK_ODB": odb, "CHECK_CORNER": corner, "CHECK_SDC": sdc}
    if spef:
        settings["CHECK_SPEF"] = spef
    if count_cells:
        settings["CHECK_HOLD_CELLS"] = "1"
    figures = {}
    for result in run_openroad("timing_report.tcl", settings, os.path.join(out_dir, "timing", f"{mode}_{corner}.log")):
        figures.update(result)
    needed = SLACK_KEYS + (CELL_KEYS if count_cells else [])
    missing = [key for key in needed if key not in figures]
    if missing:
        raise Failure(f"{mode} at {corner}: the session gave no {', '.join(missing)}")
    return figures


def main():
    args = arguments()
    if args.mode and not all("=" in item for item in args.mode):
        raise Failure("each --mode takes NAME=SDC")
    modes = dict(item.split("=", 1) for item in args.mode) if args.mode else MODES
    corners = args.corner or CORNERS
    if "TT" not in corners:
        raise Failure("the typical corner is the one judged, so TT must be among the corners")
    require_tool("openroad")
    require_file(args.odb)
    for sdc in modes.values():
        require_file(sdc)
    os.makedirs(args.out, exist_ok=True)

    # Extract once for all sessions
    spef = parasitics(args.odb, args.out, args.jobs)
    source = "extracted" if spef else "estimated from placement"

    # Time each mode and corner in a session of its own
    jobs = [(mode, sdc, corner) for mode, sdc in modes.items() for corner in corners]
    figures = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for index, (mode, sdc, corner) in enumerate(jobs):
            futures[pool.submit(session, args.odb, spef, mode, sdc, corner, args.out, index == 0)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            mode, corner = futures[future]
            slack = future.result()
            figures[mode, corner] = slack
            if "hold_area" in slack:
                cells = slack
            print(f"timed {mode} at {corner}: setup {float(slack['setup_wns']):.1f} ps, "
                  f"hold {float(slack['hold_wns']):.1f} ps", flush=True)

    # Write the table
    if any(slack["clock_trees"] == "0" for slack in figures.values()):
        source += ", ideal clocks"
    table = os.path.join(args.out, "timing.csv")
    with open(table, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "parasitics", "mode", "corner", "setup_wns_ps", "setup_tns_ps",
                         "setup_endpoints", "hold_wns_ps", "hold_tns_ps", "hold_endpoints"])
        for mode, sdc, corner in jobs:
            slack = figures[mode, corner]
            writer.writerow([args.odb, source, mode, corner, slack["setup_wns"], slack["setup_tns"],
                             slack["setup_endpoints"], slack["hold_wns"], slack["hold_tns"], slack["hold_endpoints"]])
    print(f"\nWorst slack in ps on {args.odb}, parasitics {source}")
    print(f"{'mode':<8} {'corner':<6} {'setup':>9} {'hold':>9} {'hold failing':>13}")
    for mode, sdc, corner in jobs:
        slack = figures[mode, corner]
        print(f"{mode:<8} {corner:<6} {float(slack['setup_wns']):>9.1f} {float(slack['hold_wns']):>9.1f} "
              f"{int(slack['hold_endpoints']):>13}")
    print(f"written {table}")

    # Judge hold at the typical corner and the hold-cell share
    # Setup and hold at the slow and fast corners are judged by signoff, so they are only reported here.
    misses = []
    for mode in modes:
        hold = float(figures[mode, "TT"]["hold_wns"])
        if hold < 0:
            misses.append(f"hold {hold:.1f} ps in {mode} at TT")
    share = 100.0 * float(cells["hold_area"]) / float(cells["cell_area"])
    print(f"hold buffers {cells['hold_buffers']}, delay cells {cells['delay_cells']}: "
          f"{float(cells['hold_area']):.1f} of {float(cells['cell_area']):.1f} um2 of standard cells, {share:.2f}%")
    with open(os.path.join(args.out, "hold_cells.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["database", "hold_buffers", "delay_cells", "hold_area_um2", "cell_area_um2", "share_pct"])
        writer.writerow([args.odb, cells["hold_buffers"], cells["delay_cells"], cells["hold_area"],
                         cells["cell_area"], f"{share:.2f}"])
    if share >= HOLD_SHARE_LIMIT_PCT:
        misses.append(f"hold cells {share:.2f}% of cell area (limit {HOLD_SHARE_LIMIT_PCT:g}%)")
    if misses:
        print(f"timing_report: FAIL {'; '.join(misses)} ({args.odb})")
        return 1
    print(f"timing_report: PASS hold met at TT in {', '.join(modes)}, hold cells {share:.2f}% of cell area "
          f"({args.odb}, parasitics {source})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"timing_report: FAIL could not run: {failure}")
        sys.exit(1)
