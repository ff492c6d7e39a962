#!/usr/bin/env python3
"""Timing note of evb_slice"""

import argparse
import csv
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import textwrap
import tomllib
from pathlib import Path

from clock_report import DOMAINS, INSERTION_LIMIT_PS, SKEW_LIMIT_PS
from sessions import Failure, require_file
from timing_report import CORNERS, HOLD_SHARE_LIMIT_PCT, MODES

LIMITS = "signoff/evb_slice.limits.toml"
LATENCY_GOAL = "bench_max_latency_ns"
LATENCY_FIGURE = "latency_ns"
MEMORIES = ["fakeram_256x128", "fakeregfile_64x64"]
EXCEPTIONS = ["set_false_path", "set_max_delay", "set_min_delay", "set_multicycle_path", "set_case_analysis",
              "set_clock_groups", "set_disable_timing", "set_clock_sense", "set_sense"]
CHECK_NAMES = {"output_setup": "output setup", "output_hold": "output hold", "recovery": "recovery",
               "removal": "removal", "pulse_width": "pulse width", "min_period": "minimum period",
               "gating_setup": "clock gating setup", "gating_hold": "clock gating hold"}
WIDTH = 116

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
SLACK_TEXT = re.compile(rf"(?P<slack>{NUMBER}) ns \(at least (?P<limit>{NUMBER})\), (?P<where>.+?)"
                        rf"(?:; (?P<failing>\d+) of (?P<endpoints>\d+) endpoints miss, "
                        rf"by (?P<total>{NUMBER}) ns in all)?")
PORT_SKEW_TEXT = re.compile(rf"(?P<spread>{NUMBER}) ns \(at most (?P<limit>{NUMBER})\), (?P<pin>\S+) at "
                            rf"(?P<arrival>{NUMBER}), mean (?P<mean>{NUMBER}); (?P<over>\d+) of (?P<registers>\d+) "
                            rf"port registers over")
GATESIM_LOG = re.compile(r"run\.(?P<run>.+)\.(?P<start>seed\d+|ones)\.log")
FIGURE_LINE = re.compile(rf"FIGURE +(?P<name>\w+) +(?P<value>{NUMBER})\s*")


class BadInput(Exception):
    pass


class Missing(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff-report", default="build/signoff/evb_slice/report.json")
    parser.add_argument("--checks", default="build/checks", help="the project's checks output folder")
    parser.add_argument("--run", required=True, help="the run that made the inputs, as the note names it")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--out", default="doc/timing.rst")
    parser.add_argument("--allow-missing", action="store_true",
                        help="write a draft when some sections have no data")
    return parser.parse_args()


# Numbers and text

def number(text, where):
    try:
        value = float(text)
    except (TypeError, ValueError):
        raise BadInput(f"{where}: {text!r} is not a number")
    if value != value or abs(value) == float("inf"):
        raise BadInput(f"{where}: {text!r} is not a finite number")
    return value


def count(text, where):
    if not re.fullmatch(r"\d+", str(text)):
        raise BadInput(f"{where}: {text!r} is not a count")
    return int(text)


def ps(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def escape(text):
    # Backslash the characters that reStructuredText would take as markup in a reason or a label.
    text = re.sub(r"([\\*`|])", r"\\\1", text)
    return re.sub(r"_(?=\W|$)", r"\\_", text)


def literal(text):
    return f"``{text}``"


def paragraph(text):
    return textwrap.fill(text, WIDTH, break_on_hyphens=False, break_long_words=False).split("\n") + [""]


def heading(text, underline):
    return [text, underline * len(text), ""]


def simple_table(title, header, rows):
    cells = [header] + rows
    if any(not row[0] for row in cells):
        raise ValueError(f"table {title!r} has an empty first cell")
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(row):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths))).rstrip()

    return ([f".. table:: {title}", "", border, line(header), border] + [line(row) for row in rows] + [border, ""])


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def words(items):
    items = list(items)
    if len(items) < 3:
        return " and ".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


# Inputs of the run

class Run:
    def __init__(self, args):
        self.name = args.run
        self.report_path = Path(args.signoff_report)
        self.checks = Path(args.checks)
        self.report = self.load_report()
        self.hashes = {}
        self.timing = None

    def load_report(self):
        require_file(str(self.report_path))
        print(f"reading {self.report_path}", flush=True)
        try:
            report = json.loads(self.report_path.read_text())
        except json.JSONDecodeError as error:
            raise BadInput(f"{self.report_path} is not JSON: {error}")
        for key, kind in [("checks", dict), ("inputs", dict), ("not_run", list)]:
            if not isinstance(report.get(key), kind):
                raise BadInput(f"{self.report_path} has no {key} {kind.__name__}")
        print(f"signoff verdict {report.get('verdict')}, groups {', '.join(report['checks']) or 'none'}")
        return report

    def group(self, name):
        group = self.report["checks"].get(name)
        if group is None:
            raise Missing(f"signoff's {name} group did not run in run {self.name}")
        if not isinstance(group.get("items"), list) or not isinstance(group.get("figures", {}), dict):
            raise BadInput(f"{self.report_path}: the {name} group has no list of items")
        return group

    def figure(self, group_name, name):
        entry = self.group(group_name).get("figures", {}).get(name)
        if not isinstance(entry, dict) or "value" not in entry:
            raise BadInput(f"{self.report_path}: the {group_name} group has no figure {name}")
        return number(entry["value"], f"{self.report_path}: figure {name}")

    def items(self, group_name):
        found = {}
        for item in self.group(group_name)["items"]:
            if not isinstance(item, dict) or not all(isinstance(item.get(key), str)
                                                     for key in ("name", "status", "text")):
                raise BadInput(f"{self.report_path}: a {group_name} item lacks its name, status or text: {item!r}")
            found[item["name"]] = item
        return found

    def checks_file(self, name):
        path = self.checks / name
        if not path.is_file():
            raise Missing(f"the project's checks left no {name} in {self.checks}")
        return path

    def database(self, path, source):
        """Fail unless the checks ran on the routed database that signoff judged in this run."""
        judged = [(key, value) for key, value in self.report["inputs"].items() if key.endswith(".odb")]
        if len(judged) != 1:
            raise BadInput(f"{self.report_path} names {len(judged)} databases among its inputs, so {source} cannot "
                           f"be tied to run {self.name}")
        key, expected = judged[0]
        if os.path.basename(path) != os.path.basename(key):
            raise BadInput(f"{source} was made on {path}, not on the final database {key}")
        if path not in self.hashes:
            if not os.path.isfile(path):
                raise BadInput(f"{source} was made on {path}, which no longer exists, so it cannot be tied to "
                               f"run {self.name}")
            print(f"hashing {path}", flush=True)
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 24), b""):
                    digest.update(block)
            self.hashes[path] = digest.hexdigest()
        if self.hashes[path] != expected:
            raise BadInput(f"{source} was made on {path}, which differs from the {key} that signoff judged in run "
                           f"{self.name}")


def read_csv(path, columns):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
        if absent:
            raise BadInput(f"{path} has no column {', '.join(absent)}")
        rows = list(reader)
    if not rows:
        raise BadInput(f"{path} has no rows")
    for line, row in enumerate(rows, 2):
        if None in row or any(row[column] in (None, "") for column in columns):
            raise BadInput(f"{path}, line {line}: unparsed row {row!r}")
    print(f"read {path}: {len(rows)} row{'s' if len(rows) > 1 else ''}", flush=True)
    return rows


# Constraints

class Constraints:
    def __init__(self, path):
        self.path = path
        self.periods = {}
        self.exceptions = []
        self.budgets = {}
        self.derates = {}
        self.parse()

    def fail(self, line, text, why="unparsed line"):
        raise BadInput(f"{self.path}, line {line}: {why}: {text}")

    def commands(self):
        """(line number, command, comment block above, section label) for every command of the file."""
        lines = Path(self.path).read_text().split("\n")
        block, label, after_blank = [], "", True
        index = 0
        while index < len(lines):
            first = index + 1
            text = lines[index].strip()
            while text.endswith("\\") and index + 1 < len(lines):
                index += 1
                text = text[:-1].rstrip() + " " + lines[index].strip()
            index += 1
            if not text:
                block, after_blank = [], True
                continue
            if text.startswith("#"):
                comment = text.lstrip("#").strip()
                # A label is a few words without a period, and a reason is written in sentences.
                if not block and after_blank and "." not in comment and len(comment.split()) <= 8:
                    label = comment
                    block.append(None)
                else:
                    block.append(comment)
                after_blank = False
                continue
            yield first, text, block, label
            block, after_blank = [], False

    def parse(self):
        print(f"parsing {self.path}", flush=True)
        outside = None
        for line, text, block, label in self.commands():
            command = text.split()[0]

            # Clocks and derates
            if command == "create_clock":
                match = re.fullmatch(rf"create_clock -name (\S+) -period ({NUMBER}) \[get_ports \S+\]", text)
                if not match:
                    self.fail(line, text)
                self.periods[match[1]] = number(match[2], f"{self.path}, line {line}")
            elif command == "set_timing_derate":
                match = re.fullmatch(rf"set_timing_derate -(early|late) ({NUMBER}) -(cell|net)_delay"
                                     rf"(?: \[get_lib_cells \*/(\S+)\])?", text)
                if not match:
                    self.fail(line, text)
                self.derates[match[1], match[3], match[4] or "*"] = number(match[2], f"{self.path}, line {line}")

            # Port budgets
            elif command == "set" and "at_mean_arrival" in text:
                match = re.fullmatch(r"set outside \[at_mean_arrival (\S+)\]", text)
                if not match:
                    self.fail(line, text)
                outside = match[1]
            elif command in ("set_input_delay", "set_output_delay"):
                self.budget(line, text, outside, label)

            # Exceptions
            elif command in EXCEPTIONS:
                reason = " ".join(comment for comment in block if comment)
                if not reason:
                    self.fail(line, text, "exception without a reason in a comment above it")
                self.exceptions.append((label, text, reason))
        if not self.periods:
            raise BadInput(f"{self.path} creates no clock")
        print(f"{self.path}: {len(self.periods)} clocks, {len(self.budgets)} port budgets, "
              f"{len(self.exceptions)} exceptions")

    def budget(self, line, text, outside, label):
        match = re.fullmatch(rf"set_(input|output)_delay (?:\{{\*\}}\$outside|-clock (\S+)) (?:-(max|min) )?"
                             rf"({NUMBER}) \[get_ports (\{{[^}}]*\}}|\S+)\]", text)
        if not match:
            self.fail(line, text)
        direction, clock, bound, delay, ports = match.groups()
        if clock is None:
            if outside is None:
                self.fail(line, text, "$outside is used before it is set")
            clock = outside
        key = (label, ports.strip("{}"), direction, clock)
        entry = self.budgets.setdefault(key, {})
        for side in [bound] if bound else ["min", "max"]:
            entry[side] = number(delay, f"{self.path}, line {line}")

    def derate_percent(self, cells):
        kinds = ["cell", "net"] if cells == "*" else ["cell"]
        shares = set()
        for kind in kinds:
            early = self.derates.get(("early", kind, cells))
            late = self.derates.get(("late", kind, cells))
            if early is None or late is None:
                raise BadInput(f"{self.path} sets no early and late {kind} derate for {cells}")
            shares |= {round(100 * (1 - early), 3), round(100 * (late - 1), 3)}
        if len(shares) != 1:
            raise BadInput(f"{self.path} derates {cells} unevenly ({', '.join(map(str, sorted(shares)))}%)")
        return shares.pop()


def tie_constraints(run, constraints):
    for item in constraints.values():
        expected = run.report["inputs"].get(item.path)
        if expected is None:
            raise BadInput(f"{run.report_path} records no hash of {item.path}, so its exceptions and budgets "
                           f"cannot be tied to run {run.name}")
        if hashlib.sha256(Path(item.path).read_bytes()).hexdigest() != expected:
            raise BadInput(f"{item.path} has changed since run {run.name} read it")


# Sections

def slack_items(run):
    items = run.items("slack")
    checks = {}
    for name, item in items.items():
        if name.startswith("pending"):
            continue
        parts = name.split("/")
        if len(parts) != 3 or parts[1] not in MODES or parts[2] not in CORNERS:
            raise BadInput(f"{run.report_path}: unparsed slack item {name!r}")
        match = SLACK_TEXT.fullmatch(item["text"])
        if not match:
            raise BadInput(f"{run.report_path}: unparsed slack item {name}: {item['text']!r}")
        where = f"{run.report_path}: slack item {name}"
        slack = number(match["slack"], where)
        if match["failing"] is None:
            if slack < 0:
                raise BadInput(f"{where} has negative slack but no count of failing endpoints: {item['text']!r}")
            failing, endpoints, total = 0, None, 0.0
        else:
            failing, endpoints, total = count(match["failing"], where), count(match["endpoints"], where), \
                number(match["total"], where)
            if slack >= 0 or failing == 0:
                raise BadInput(f"{where} counts failing endpoints beside a slack of {slack} ns: {item['text']!r}")
        checks[tuple(parts)] = {"slack": 1000 * slack, "tns": -1000 * total, "failing": failing,
                                "endpoints": endpoints, "where": match["where"], "status": item["status"]}
    for kind in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                if (kind, mode, corner) not in checks:
                    raise BadInput(f"{run.report_path}: the slack group has no item {kind}/{mode}/{corner}")
                figure = run.figure("slack", f"{kind}_slack_{mode}_{corner}_ns") * 1000
                stated = checks[kind, mode, corner]["slack"]
                if abs(figure - stated) > max(0.01, 1e-3 * abs(figure)):
                    raise BadInput(f"{run.report_path}: the item {kind}/{mode}/{corner} gives {stated:.3f} ps and "
                                   f"the figure {figure:.3f} ps")
    print(f"slack: {len(checks)} items, setup and hold in {len(MODES)} modes at {len(CORNERS)} corners", flush=True)
    return checks


def misses(found, kind):
    failing = []
    for mode in MODES:
        corners = [corner for corner in CORNERS if found[kind, mode, corner]["slack"] < 0]
        if corners:
            failing.append(f"in {mode} at {words(corners)}")
    return failing


def setup_hold_rows(found):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            setup, hold = found["setup", mode, corner], found["hold", mode, corner]
            rows.append([mode, corner, ps(setup["slack"]), ps(setup["tns"]), str(setup["failing"]),
                         ps(hold["slack"]), ps(hold["tns"]), str(hold["failing"])])
    return rows


SETUP_HOLD_HEADER = ["mode", "corner", "setup WNS (ps)", "setup TNS (ps)", "setup failing", "hold WNS (ps)",
                     "hold TNS (ps)", "hold failing"]


def section_signoff_slack(run):
    found = slack_items(run)
    lines = paragraph(f"The table below is from signoff's slack group in run {run.name}, which extracts the "
                      f"parasitics of the routed layout and times each mode and corner in a session of its own. WNS "
                      f"is the worst slack, TNS the sum of the negative slacks, and failing the number of endpoints "
                      f"with negative slack.")
    lines += simple_table(f"Setup and hold, signoff's slack group, run {run.name}", SETUP_HOLD_HEADER,
                          setup_hold_rows(found))
    summary = []
    for kind in ("setup", "hold"):
        failing = misses(found, kind)
        summary.append(f"{kind.capitalize()} is missed {words(failing)}." if failing
                       else f"{kind.capitalize()} is met in every mode at every corner.")
    lines += paragraph(" ".join(summary))

    # Worst paths of the misses
    worst = [[kind, mode, corner, ps(item["slack"]), literal(item["where"])]
             for (kind, mode, corner), item in found.items() if kind in ("setup", "hold") and item["slack"] < 0]
    if worst:
        lines += paragraph("These are the worst paths of the missed checks.")
        lines += simple_table(f"Worst missed paths, signoff's slack group, run {run.name}",
                              ["check", "mode", "corner", "slack (ps)", "path"], worst)

    # Other checks of the group
    other = {}
    for (kind, mode, corner), item in found.items():
        if kind not in ("setup", "hold"):
            other.setdefault((kind, mode), {})[corner] = item["slack"]
    if other:
        lines += paragraph("Signoff's slack group also times the output ports, the reset pins (recovery and "
                           "removal) and the clock pins (pulse width and the memories' minimum period). The table "
                           "gives the worst slack of each.")
        order = {mode: index for index, mode in enumerate(MODES)}
        rows = []
        for kind, mode in sorted(other, key=lambda key: (list(CHECK_NAMES).index(key[0]) if key[0] in CHECK_NAMES
                                                          else len(CHECK_NAMES), key[0], order[key[1]])):
            corners = other[kind, mode]
            rows.append([CHECK_NAMES.get(kind, kind.replace("_", " ")), mode]
                        + [ps(corners[corner]) if corner in corners else "not timed" for corner in CORNERS])
        lines += simple_table(f"Other slack checks in ps, signoff's slack group, run {run.name}",
                              ["check", "mode"] + CORNERS, rows)
    return lines


def timing_rows(run):
    if run.timing is not None:
        return run.timing
    path = run.checks_file("timing.csv")
    rows = read_csv(path, ["database", "parasitics", "mode", "corner", "setup_wns_ps", "setup_tns_ps",
                           "setup_endpoints", "hold_wns_ps", "hold_tns_ps", "hold_endpoints"])
    found = {}
    for line, row in enumerate(rows, 2):
        where = f"{path}, line {line}"
        if row["mode"] not in MODES or row["corner"] not in CORNERS:
            raise BadInput(f"{where}: unparsed mode or corner {row['mode']!r} {row['corner']!r}")
        for kind in ("setup", "hold"):
            found[kind, row["mode"], row["corner"]] = {
                "slack": number(row[f"{kind}_wns_ps"], where), "tns": number(row[f"{kind}_tns_ps"], where),
                "failing": count(row[f"{kind}_endpoints"], where)}
    absent = [f"{mode} at {corner}" for mode in MODES for corner in CORNERS if ("hold", mode, corner) not in found]
    if absent:
        raise BadInput(f"{path} has no row for {', '.join(absent)}")
    databases = {row["database"] for row in rows}
    sources = {row["parasitics"] for row in rows}
    if len(databases) != 1 or sources != {"extracted"}:
        raise BadInput(f"{path} was not made on one routed database with extracted parasitics "
                       f"({', '.join(sorted(databases))}; parasitics {', '.join(sorted(sources))})")
    database = databases.pop()
    run.database(database, str(path))
    run.timing = found, database
    return run.timing


def section_project_timing(run):
    found, database = timing_rows(run)
    lines = paragraph(f"The next table is from the project's timing report on {literal(database)}, the routed "
                      f"database of run {run.name}, with the parasitics extracted from it. Its sessions read the "
                      f"same constraints as signoff's. The report judges hold at TT in every mode.")
    lines += simple_table(f"Setup and hold, the project's timing report, run {run.name}", SETUP_HOLD_HEADER,
                          setup_hold_rows(found))
    typical = [f"{mode} ({ps(found['hold', mode, 'TT']['slack'])} ps)" for mode in MODES
               if found["hold", mode, "TT"]["slack"] < 0]
    lines += paragraph(f"Hold at TT is missed in {words(typical)}." if typical
                       else "Hold at TT is met in every mode.")
    return lines


def section_hold_cells(run):
    path = run.checks_file("hold_cells.csv")
    rows = read_csv(path, ["database", "hold_buffers", "delay_cells", "hold_area_um2", "cell_area_um2", "share_pct"])
    if len(rows) != 1:
        raise BadInput(f"{path} has {len(rows)} rows, not one")
    row = rows[0]
    where = str(path)
    buffers, delays = count(row["hold_buffers"], where), count(row["delay_cells"], where)
    area, cells = number(row["hold_area_um2"], where), number(row["cell_area_um2"], where)
    share = number(row["share_pct"], where)
    if cells <= 0 or abs(100 * area / cells - share) > 0.01:
        raise BadInput(f"{path}: {share}% is not {area} of {cells} um2")
    run.database(row["database"], where)
    timing = run.checks / "timing.csv"
    if timing.is_file():
        _, database = timing_rows(run)
        if database != row["database"]:
            raise BadInput(f"{path} and {timing} were made on different databases")

    lines = paragraph(f"The project's timing report counts the hold buffers and delay cells on "
                      f"{literal(row['database'])}, the routed database that signoff judged in run {run.name}. Hold "
                      f"buffers are the instances that hold repair inserted, delay cells are the DLY and HB cells "
                      f"wherever they were placed, and the standard-cell area leaves out fillers, taps and decaps.")
    lines += simple_table(f"Hold buffers and delay cells, the project's timing report, run {run.name}",
                          ["hold buffers", "delay cells", "their area (um2)", "standard cells (um2)", "share",
                           "limit"],
                          [[str(buffers), str(delays), f"{area:,.1f}", f"{cells:,.1f}", f"{share:.2f}%",
                            f"under {HOLD_SHARE_LIMIT_PCT:g}%"]])
    lines += paragraph(f"The share is {share:.2f}%, " + ("within the limit." if share < HOLD_SHARE_LIMIT_PCT
                                                          else "over the limit."))
    return lines


def clock_rows(run):
    path = run.checks_file("clocks.csv")
    rows = read_csv(path, ["database", "mode", "corner", "domain", "clock_pins", "memory_pins", "earliest_ps",
                           "latest_ps", "mean_ps", "skew_ps"])
    found = {}
    for line, row in enumerate(rows, 2):
        where = f"{path}, line {line}"
        key = (row["mode"], row["corner"], row["domain"])
        if row["domain"] not in DOMAINS or key in found:
            raise BadInput(f"{where}: unparsed or repeated row {row!r}")
        found[key] = {"pins": count(row["clock_pins"], where), "memories": count(row["memory_pins"], where),
                      **{name: number(row[f"{name}_ps"], where) for name in ("earliest", "latest", "mean", "skew")}}
    needed = [("func", corner) for corner in CORNERS] + [("shift", "FF")]
    absent = [f"{domain} in {mode} at {corner}" for mode, corner in needed for domain in DOMAINS
              if (mode, corner, domain) not in found]
    if absent:
        raise BadInput(f"{path} has no row for {', '.join(absent)}")
    if not sum(found["func", "TT", domain]["memories"] for domain in DOMAINS):
        raise BadInput(f"{path} counts no memory clock pin")
    databases = {row["database"] for row in rows}
    if len(databases) != 1:
        raise BadInput(f"{path} was made on more than one database")
    database = databases.pop()
    run.database(database, str(path))
    return found, database


def section_clock_trees(run):
    found, database = clock_rows(run)
    lines = paragraph(f"The project's clock report measures each functional tree on {literal(database)} at every "
                      f"corner, on the parasitics extracted from it and without the on-chip variation derates. It "
                      f"takes the arrival at every register and memory clock pin of the domain, counted from the "
                      f"clock port. Skew is the spread of these arrivals, and insertion is the latest. The limits "
                      f"are {SKEW_LIMIT_PS:g} ps of skew and {INSERTION_LIMIT_PS:g} ps of insertion.")
    rows = []
    over = []
    for domain in DOMAINS:
        trees = [found["func", corner, domain] for corner in CORNERS]
        rows.append([domain, str(trees[1]["pins"]), str(trees[1]["memories"])]
                    + [ps(tree["skew"]) for tree in trees] + [ps(tree["latest"]) for tree in trees])
        for name, key, limit in (("skew", "skew", SKEW_LIMIT_PS), ("insertion", "latest", INSERTION_LIMIT_PS)):
            corners = [corner for corner, tree in zip(CORNERS, trees) if tree[key] > limit]
            if corners:
                worst = max(tree[key] for tree in trees)
                over.append(f"the {name} of {domain} at {words(corners)} (up to {ps(worst)} ps)")
    lines += simple_table(f"Functional clock trees in ps, the project's clock report, run {run.name}",
                          ["domain", "clock pins", "memory pins"] + [f"skew {corner}" for corner in CORNERS]
                          + [f"insertion {corner}" for corner in CORNERS], rows)
    lines += paragraph(f"Over the limits are {words(over)}." if over
                       else "Every functional tree is within both limits at every corner.")

    lines += heading("Test mode", "~")
    test = [found["shift", "FF", domain] for domain in DOMAINS]
    spread = max(tree["mean"] for tree in test) - min(tree["mean"] for tree in test)
    lines += paragraph("In shift and capture every domain runs on clk_test through its clock multiplexer. The table "
                       "gives the insertion of clk_test into each domain's tree at FF, where hold is tightest.")
    lines += simple_table(f"Test clock insertion in ps at FF, the project's clock report, run {run.name}",
                          ["domain", "mean", "earliest", "latest"],
                          [[domain, ps(tree["mean"]), ps(tree["earliest"]), ps(tree["latest"])]
                           for domain, tree in zip(DOMAINS, test)])
    lines += paragraph(f"The mean insertions differ by {ps(spread)} ps. The specification orders them by crossing "
                       f"direction instead of matching them (section \"Floorplan and clocking plan\").")
    return lines


def section_port_budgets(run, constraints):
    lines = paragraph("Each input and output delay below is the time that the chip may take outside the slice. It "
                      "counts from the mean arrival of the clock at the slice's port registers, so you budget the "
                      "outside paths against that arrival and not against the clock pin. The values come from the "
                      "constraints of each mode.")
    rows = []
    for mode, item in constraints.items():
        for (label, ports, direction, clock), bounds in item.budgets.items():
            for side in {"min", "max"} - set(bounds):
                raise BadInput(f"{item.path}: the {direction} delay of {ports} has no -{side}")
            period = item.periods.get(clock)
            if period is None:
                raise BadInput(f"{item.path}: {direction} delay of {ports} names the clock {clock}, which it does "
                               f"not create")
            rows.append([mode, escape(label), literal(ports), direction, clock, f"{bounds['min']:g}",
                         f"{bounds['max']:g}", f"{100 * bounds['max'] / period:.0f}%"])
    lines += simple_table(f"Port budgets in ps, from the constraints read in run {run.name}",
                          ["mode", "interface", "ports", "delay", "clock", "min", "max", "of period"], rows)
    return lines


def section_port_arrival(run):
    items = run.items("clocks")
    rows = []
    for name, item in items.items():
        parts = name.split("/")
        if parts[0] != "port_skew":
            continue
        if len(parts) != 4 or parts[1] not in MODES or parts[2] not in CORNERS:
            raise BadInput(f"{run.report_path}: unparsed clocks item {name!r}")
        match = PORT_SKEW_TEXT.fullmatch(item["text"])
        if not match:
            raise BadInput(f"{run.report_path}: unparsed clocks item {name}: {item['text']!r}")
        where = f"{run.report_path}: clocks item {name}"
        rows.append([parts[3], parts[1], parts[2], str(count(match["registers"], where)),
                     ps(1000 * number(match["mean"], where)), ps(1000 * number(match["spread"], where)),
                     ps(1000 * number(match["limit"], where))])
    if not rows:
        raise BadInput(f"{run.report_path}: the clocks group has no port_skew item")
    print(f"clocks: {len(rows)} port register groups", flush=True)
    lines = paragraph(f"Signoff's clocks group gives the mean clock arrival at the port registers, from which the "
                      f"budgets count, and the largest distance of a port register's clock from that mean.")
    lines += simple_table(f"Clock arrival at the port registers in ps, signoff's clocks group, run {run.name}",
                          ["clock", "mode", "corner", "registers", "mean", "largest distance", "limit"], rows)
    return lines


def section_exceptions(run, constraints):
    lines = paragraph("Every exception of the three modes is listed below with the comment that stands above it in "
                      "the constraints, which gives its reason. The group is the heading of its part of the "
                      "constraints.")
    for mode, item in constraints.items():
        if not item.exceptions:
            lines += paragraph(f"The {mode} constraints have no exception.")
            continue
        rows = [[escape(label), literal(text), escape(reason)] for label, text, reason in item.exceptions]
        lines += list_table(f"Exceptions in {mode} mode", ["group", "exception", "reason"], rows, [18, 42, 40])
    return lines


def section_latency(run):
    require_file(LIMITS)
    limits = tomllib.loads(Path(LIMITS).read_text())
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == LATENCY_GOAL]
    if len(goals) != 1 or "max" not in goals[0]:
        raise BadInput(f"{LIMITS} has no single goal on {LATENCY_GOAL} with a max")
    bound = number(goals[0]["max"], f"{LIMITS}: goal {LATENCY_GOAL}")
    rows = []
    absent = []

    # RTL
    try:
        rtl = run.figure("bench", f"bench_{LATENCY_FIGURE}")
        state = "met" if rtl <= bound else "missed"
        rows.append(["RTL", "Verilator, signoff's bench group", f"{rtl:.3f}", f"{bound:g}", state])
        print(f"latency on the RTL {rtl:.3f} ns", flush=True)
    except Missing as missing:
        absent.append(str(missing))

    # Routed netlist
    try:
        items = run.items("gatesim")
        folder = run.report_path.parent / "gatesim" / "final"
        if not folder.is_dir():
            raise BadInput(f"signoff's gatesim group ran, but its folder {folder} is missing")
        values = {}
        for log in sorted(folder.glob("run.*.log")):
            match = GATESIM_LOG.fullmatch(log.name)
            if not match:
                continue
            for line in log.read_text(errors="replace").split("\n"):
                if line.startswith("FIGURE"):
                    figure = FIGURE_LINE.fullmatch(line)
                    if not figure:
                        raise BadInput(f"{log}: unparsed line {line!r}")
                    if figure["name"] == LATENCY_FIGURE:
                        values[match["run"], match["start"]] = number(figure["value"], str(log))
        if not values:
            raise BadInput(f"no gate simulation log in {folder} prints FIGURE {LATENCY_FIGURE}")
        names = sorted({name for name, _ in values})
        failed = [name for name in names if items.get(f"final/{name}", {}).get("status") != "pass"]
        worst = max(values.values())
        state = "met" if worst <= bound and not failed else "missed"
        starts = words(sorted(start for _, start in values))
        rows.append(["routed netlist", f"Verilator, signoff's gatesim group, worst of {starts}", f"{worst:.3f}",
                     f"{bound:g}", state])
        print(f"latency on the routed netlist {worst:.3f} ns over {len(values)} starts", flush=True)
    except Missing as missing:
        absent.append(str(missing))

    if not rows:
        raise Missing(" and ".join(absent))
    lines = paragraph(f"The latency bound is {bound:g} ns from the last word of an event at the west pins to its "
                      f"header at the east pins, without other traffic (specification, section \"Latency\"). The "
                      f"bench's latency run measures it on the RTL and, in the gate simulation, on the routed "
                      f"netlist. The gate simulation has no cell delays, so it shows the netlist's cycles and not "
                      f"its timing.")
    lines += simple_table(f"Latency without contention in ns, run {run.name}",
                          ["design", "simulation", "latency", "bound", "state"], rows)
    if absent:
        lines += paragraph(f"Run {run.name} has no figure for the rest, because {' and '.join(absent)}.")
    return lines, absent


# Document

def introduction(run, constraints):
    general = {item.derate_percent("*") for item in constraints.values()}
    memory = {item.derate_percent(name) for item in constraints.values() for name in MEMORIES}
    if len(general) != 1 or len(memory) != 1:
        raise BadInput("the modes derate cells or memories differently")
    lines = paragraph(f"evb_slice runs on four functional clocks and a test clock, all asynchronous to one another. "
                      f"It is timed flat in three modes ({words(MODES)}), each with constraints of its own, at the "
                      f"SS, TT and FF corners on the parasitics extracted from the routed layout. Setup must be met "
                      f"at SS and hold at every corner. Cells and nets are derated by {general.pop():g}% early and "
                      f"late for on-chip variation, and the memories by {memory.pop():g}%.")
    lines += paragraph(f"Every timing figure in this note is an estimate, because the memories ({words(MEMORIES)}) "
                       f"have a typical Liberty view only, which stands in for them at every corner.")
    return lines


def verify_commit(commit):
    if shutil.which("git") is None:
        raise Failure("git is not installed")
    result = subprocess.run(["git", "rev-parse", "--verify", "--quiet", f"{commit}^{{commit}}"],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise BadInput(f"--commit {commit} is not a commit of this repository")


def read_constraints(run):
    for path in MODES.values():
        require_file(path)
    constraints = {mode: Constraints(path) for mode, path in MODES.items()}
    tie_constraints(run, constraints)
    return constraints


def main():
    args = arguments()
    verify_commit(args.commit)
    run = Run(args)
    body = []
    absent = []

    def section(title, builder, level="-"):
        nonlocal body
        print(f"section: {title}", flush=True)
        body += heading(title, level)
        try:
            body += builder()
        except Missing as missing:
            absent.append((title, str(missing)))
            print(f"no data: {title}: {missing}", flush=True)
            body += paragraph(f"No data: {missing}.")

    def latency():
        lines, partial = section_latency(run)
        absent.extend(("Latency", reason) for reason in partial)
        return lines

    # Results of the run
    section("Setup and hold", lambda: section_signoff_slack(run))
    section("The project's timing report", lambda: section_project_timing(run), "~")
    section("Hold buffers and delay cells", lambda: section_hold_cells(run))
    section("Clock trees", lambda: section_clock_trees(run))

    # Constraints that the run read
    constraints = read_constraints(run)
    section("Port budgets", lambda: section_port_budgets(run, constraints))
    section("Clock arrival at the port registers", lambda: section_port_arrival(run), "~")
    section("Timing exceptions", lambda: section_exceptions(run, constraints))
    section("Latency", latency)

    document = heading("evb_slice timing note", "=")
    document += paragraph(f"This note is generated by scripts/timing_note.py from run {run.name} at commit "
                          f"{args.commit}. Generate it again rather than editing it.")
    document += introduction(run, constraints) + body
    if absent:
        document += heading("Sections without data", "-")
        document += paragraph(f"Run {run.name} gave no data for the sections below, so this note is a draft.")
        document += [f"- {title}: {reason}." for title, reason in absent] + [""]
    text = "\n".join(document).rstrip() + "\n"

    missing = "; ".join(f"{title} ({reason})" for title, reason in absent)
    if absent and not args.allow_missing:
        print(f"timing_note: FAIL no data for {missing}; {args.out} not written (--allow-missing writes a draft)")
        return 1
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    Path(args.out).write_text(text)
    print(f"written {args.out}")
    if absent:
        print(f"timing_note: DRAFT {args.out} from run {run.name} at {args.commit}, no data for {missing}")
        return 0
    print(f"timing_note: PASS {args.out} from run {run.name} at {args.commit}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except BadInput as bad:
        print(f"timing_note: FAIL {bad}")
        sys.exit(1)
    except Failure as failure:
        print(f"timing_note: FAIL could not run: {failure}")
        sys.exit(1)
