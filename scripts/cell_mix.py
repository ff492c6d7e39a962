#!/usr/bin/env python3
"""Cell mix of evb_slice"""

import argparse
import os
import sys

from sessions import Failure, require_file, require_tool, run_openroad

SLVT_LIMIT_PCT = 32.0
PLANNED_UTILIZATION_PCT = 48.0
KEYS = ["cells", "slvt", "flops", "latches", "macros", "taps", "spares", "placed_area", "core_area"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", nargs="?", default="build/pnr/final.odb",
                        help="an .odb, or a .def read with the platform's LEFs")
    parser.add_argument("--out", default="build/checks")
    args = parser.parse_args()
    require_tool("openroad")
    require_file(args.design)

    # Count in one session
    print(f"counting cells of {args.design}", flush=True)
    setting = "CHECK_DEF" if args.design.endswith(".def") else "CHECK_ODB"
    name = os.path.splitext(os.path.basename(args.design))[0]
    results = run_openroad("cell_mix.tcl", {setting: args.design}, os.path.join(args.out, f"cell_mix_{name}.log"))
    if len(results) != 1 or sorted(results[0]) != sorted(KEYS):
        raise Failure("the session gave no cell counts")
    counts = {key: float(value) for key, value in results[0].items()}
    if counts["cells"] == 0 or counts["core_area"] <= 0:
        raise Failure(f"{args.design} has no standard cells or no core rows")

    slvt_pct = 100.0 * counts["slvt"] / counts["cells"]
    utilization_pct = 100.0 * counts["placed_area"] / counts["core_area"]
    print(f"standard cells {counts['cells']:.0f}, flops {counts['flops']:.0f}, latches {counts['latches']:.0f}, "
          f"macros {counts['macros']:.0f}, taps {counts['taps']:.0f}, spare cells {counts['spares']:.0f}")
    print(f"SLVT {counts['slvt']:.0f} of {counts['cells']:.0f} cells, {slvt_pct:.2f}% (limit {SLVT_LIMIT_PCT:g}%)")
    print(f"utilization {utilization_pct:.2f}%: {counts['placed_area']:.1f} um2 of cells, taps and macros in "
          f"{counts['core_area']:.1f} um2 of core ({PLANNED_UTILIZATION_PCT:g}% planned at placement)")

    if slvt_pct > SLVT_LIMIT_PCT:
        print(f"cell_mix: FAIL SLVT {slvt_pct:.2f}% of cells, over {SLVT_LIMIT_PCT:g}% ({args.design})")
        return 1
    print(f"cell_mix: PASS SLVT {slvt_pct:.2f}%, utilization {utilization_pct:.2f}%, {counts['cells']:.0f} cells, "
          f"{counts['flops']:.0f} flops ({args.design})")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"cell_mix: FAIL could not run: {failure}")
        sys.exit(1)
