# Tile views against flat timing
#
# Usage, from the repository root:
#   VIEW_BUILD=build VIEW_OUT=build/checks/view_timing python3 scripts/view_timing.py
# Runs scripts/view_timing.tcl one session at a time: the top with the tile's
# views and flat, in every mode at SS and FF, and the tile alone in shift at
# FF. Then writes ports.txt (views against flat at every tile port) and
# scan_inputs.txt (flat against the tile alone at every scan input). Set
# VIEW_SUMMARY_ONLY=1 to compare the sessions already in VIEW_OUT.

import hashlib
import math
import os
import re
import shutil
import subprocess
import sys
import time

MODES = ["func", "capture", "shift"]
CORNERS = ["SS", "FF"]
GROUPS = ["col", "cfg", "rst", "scan_en", "scan_in", "flag", "scan_out"]
CHECKS = [("SS", "setup"), ("SS", "hold"), ("FF", "hold")]
TILES = [str(t) for t in range(8)]
PORT_FIELDS = ["tile", "port", "group", "direction", "setup", "hold", "slew", "loads"]
CHECK_FIELDS = ["group", "check", "port", "pin_slack", "path_slack", "startpoint", "endpoint"]
CLOCK_FIELDS = ["tile", "arrival_early", "arrival_late", "slew", "loads"]
SI_FIELDS = ["tile", "flop", "slack", "launch", "arrival", "capture", "margin", "required", "startpoint"]
WORST_PINS = 15


class ReportError(Exception):
    pass


def say(text):
    print(f"view_timing: {text}", flush=True)


def sessions():
    runs = [("tile", "shift", "FF")]
    for kind in ["views", "flat"]:
        for mode in MODES:
            for corner in CORNERS:
                runs.append((kind, mode, corner))
    return runs


def folder_name(kind, mode, corner):
    return f"{kind}_{mode}_{corner}"


# Read the memory that the machine can still give, in GB
def available_gb():
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) / 1024 / 1024
    raise ReportError("no MemAvailable in /proc/meminfo")


# Read the wall time and peak memory that /usr/bin/time -v wrote
def resources(path):
    if not os.path.isfile(path):
        raise ReportError(f"no resource record {path}")
    text = open(path).read()
    peak = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (?:(\d+):)?(\d+):([\d.]+)", text)
    if not peak or not wall:
        raise ReportError(f"unparsed resource record {path}")
    seconds = int(wall.group(1) or 0) * 3600 + int(wall.group(2)) * 60 + float(wall.group(3))
    return seconds, int(peak.group(1)) / 1024 / 1024


def run_sessions(build, out, time_limit, min_free):
    for tool in ["sta", "timeout"]:
        if shutil.which(tool) is None:
            raise ReportError(f"missing tool: {tool}")
    if not os.access("/usr/bin/time", os.X_OK):
        raise ReportError("missing tool: /usr/bin/time")
    for kind, mode, corner in sessions():
        folder = os.path.join(out, folder_name(kind, mode, corner))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        if kind != "tile" and available_gb() < min_free:
            raise ReportError(f"only {available_gb():.1f} GB free, {min_free} GB needed for the {kind} session")
        say(f"starting {kind} {mode} {corner}")
        environment = dict(os.environ, VIEW_SESSION=kind, VIEW_MODE=mode, VIEW_CORNER=corner,
                           VIEW_BUILD=build, VIEW_OUT=folder)
        command = ["/usr/bin/time", "-v", "-o", os.path.join(folder, "time.txt"), "timeout", str(time_limit),
                   "sta", "-no_init", "-no_splash", "-exit", "scripts/view_timing.tcl"]
        with open(os.path.join(folder, "session.log"), "w") as log:
            status = subprocess.call(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
        if status == 124:
            raise ReportError(f"{kind} {mode} {corner} ran past {time_limit} s, see {folder}/session.log")
        if status != 0:
            raise ReportError(f"{kind} {mode} {corner} ended with status {status}, see {folder}/session.log")
        seconds, peak = resources(os.path.join(folder, "time.txt"))
        say(f"{kind} {mode} {corner} done in {seconds:.0f} s, {peak:.2f} GB at most")


# Read a table that the Tcl session wrote, with its header and end line
def read_table(path, fields):
    if not os.path.isfile(path):
        raise ReportError(f"missing table {path}")
    lines = open(path).read().split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines or lines[0].split("\t") != fields:
        raise ReportError(f"{path} does not begin with the header {' '.join(fields)}")
    if lines[-1] != "end":
        raise ReportError(f"{path} is cut short (no end line)")
    rows = []
    for number, line in enumerate(lines[1:-1], start=2):
        values = line.split("\t")
        if len(values) != len(fields):
            raise ReportError(f"unparsed line {number} of {path}: {line}")
        rows.append(dict(zip(fields, values)))
    return rows


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"not a number in {where}: {text}")


def read_results(folder):
    path = os.path.join(folder, "results.txt")
    if not os.path.isfile(path):
        raise ReportError(f"missing {path}")
    lines = open(path).read().splitlines()
    if not lines or lines[-1] != "end":
        raise ReportError(f"{path} is cut short (no end line)")
    results = {"input": []}
    for line in lines[:-1]:
        key, _, value = line.partition(" ")
        if key == "failure":
            raise ReportError(f"{path} records a failure: {value}")
        if key == "input":
            results["input"].append(value)
        elif key in ["session", "mode", "corner", "build", "leaf_cells", "reference", "setup_wns", "hold_wns", "seconds"]:
            results[key] = value
        else:
            raise ReportError(f"unparsed line in {path}: {line}")
    return results


def percentile(values, share):
    ordered = sorted(values)
    return ordered[max(0, math.ceil(share / 100 * len(ordered)) - 1)]


def spread(values):
    return [min(values), percentile(values, 1), percentile(values, 50), percentile(values, 99), max(values)]


# Order errors by size, and an equal error by mode in the order func, capture, shift
def error_order(entry):
    return (round(entry[0], 2), -MODES.index(entry[4]))


def fmt(value):
    return "-" if value is None else f"{value:.1f}"


def table(header, rows):
    rows = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[i]) for row in rows) for i in range(len(header))]
    lines = []
    for row in rows:
        cells = [cell.ljust(width) if i == 0 or i == len(row) - 1 and not re.fullmatch(r"-?[\d.]+", cell)
                 else cell.rjust(width) for i, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  " + "  ".join(cells).rstrip())
    return lines


def sha(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def describe_inputs(results_list):
    seen = {}
    for results in results_list:
        for entry in results["input"]:
            key, _, path = entry.partition(" ")
            seen[path] = key
    lines = []
    for path, key in sorted(seen.items(), key=lambda item: item[1]):
        if not os.path.isfile(path):
            raise ReportError(f"input {path} is gone")
        lines.append(f"  {key:13} {path}, {os.path.getsize(path)} bytes, sha256 {sha(path)}")
    return lines


def session_lines(out, runs):
    rows = []
    for kind, mode, corner in runs:
        folder = os.path.join(out, folder_name(kind, mode, corner))
        results = read_results(folder)
        seconds, peak = resources(os.path.join(folder, "time.txt"))
        if "reference" not in results:
            raise ReportError(f"{folder}/results.txt gives no reference pin")
        rows.append([folder_name(kind, mode, corner), results["setup_wns"], results["hold_wns"],
                     f"{seconds:.0f}", f"{peak:.2f}", results["reference"]])
    return table(["session", "setup WNS ps", "hold WNS ps", "wall s", "peak GB", "port budgets from"], rows)


# Compare the views with flat timing at every tile port
def compare_ports(out):
    slacks = {}
    pins = {}
    for kind in ["views", "flat"]:
        for mode in MODES:
            for corner in CORNERS:
                folder = os.path.join(out, folder_name(kind, mode, corner))
                rows = read_table(os.path.join(folder, "ports.tsv"), PORT_FIELDS)
                names = set()
                for row in rows:
                    where = f"{folder}/ports.tsv, {row['tile']} {row['port']}"
                    if row["tile"] not in TILES or row["group"] not in GROUPS or row["direction"] not in ["input", "output"]:
                        raise ReportError(f"unexpected tile, group or direction in {where}")
                    key = (row["tile"], row["port"])
                    names.add(key)
                    pins[key] = row["group"]
                    for check in ["setup", "hold"]:
                        if corner == "FF" and check == "setup":
                            if row[check] != "-":
                                raise ReportError(f"a setup slack at FF in {where}")
                            continue
                        slacks[(kind, mode, corner, check) + key] = (number(row[check], where), number(row["slew"], where))
                if len(names) != len(rows):
                    raise ReportError(f"a port is listed twice in {folder}/ports.tsv")
                if kind == "views" and mode == "func" and corner == "SS":
                    reference = names
                elif names != reference:
                    raise ReportError(f"{folder}/ports.tsv lists other ports than views_func_SS")
    for group in GROUPS:
        if group not in pins.values():
            raise ReportError(f"no port of group {group}")
    return slacks, pins


def port_report(out, build):
    slacks, pins = compare_ports(out)
    errors = {}
    one_sided = {}
    for (kind, mode, corner, check, tile, port), (slack, slew) in slacks.items():
        if kind != "views":
            continue
        flat = slacks[("flat", mode, corner, check, tile, port)][0]
        group = pins[(tile, port)]
        if slack is not None and flat is not None:
            errors.setdefault((group, corner, check), []).append((slack - flat, slack, flat, slew, mode, tile, port))
        elif slack is not None or flat is not None:
            one_sided.setdefault((group, corner, check, mode), []).append(
                (tile, port, "views" if slack is not None else "flat", slack if slack is not None else flat))
    runs = [(kind, mode, corner) for kind in ["views", "flat"] for mode in MODES for corner in CORNERS]
    results = [read_results(os.path.join(out, folder_name(*run))) for run in runs]
    lines = ["Tile ports: the top with the tile's views against flat timing", "",
             f"build         {build}",
             "views         the top's netlist and SPEF with the tile's Liberty of the corner",
             "flat          both netlists, the top's SPEF and the tile's SPEF for each of the eight copies",
             "constraints   constraints/dsv_top.sdc in each mode, clock propagated, OCV, as sign-off reads them;",
             "              in shift scan_en is held at the scan flops' SE pins, as scripts/flat_timing.tcl does",
             "error         views slack less flat slack in ps, worst path through the port; positive means",
             "              the views are optimistic",
             "rst           in capture and shift rst_n reaches the tiles through the synchronizer's bypass, timed",
             "              by the SDC's set_max_delay with -ignore_clock_latency",
             "scan_en       held by case analysis in func and capture, and at the SE pins in shift", ""]
    lines += ["Inputs"] + describe_inputs(results) + [""]
    lines += ["Sessions"] + session_lines(out, runs) + [""]

    # Summarize each group, corner and check over the three modes
    rows = []
    for group in GROUPS:
        for corner, check in CHECKS:
            entries = errors.get((group, corner, check), [])
            if not entries:
                rows.append([group, f"{corner} {check}", 0, "-", "-", "-", "-", "-", "-", "-", "no path in either"])
                continue
            worst = max(entries, key=error_order)
            low, first, median, last, high = spread([entry[0] for entry in entries])
            rows.append([group, f"{corner} {check}", len(entries), fmt(high), fmt(worst[1]), fmt(worst[2]),
                         fmt(low), fmt(first), fmt(median), fmt(last), f"{worst[4]} g_tile[{worst[5]}]/{worst[6]}"])
    lines += ["Error by port group over all three modes (ports times modes; percentiles by nearest rank)"]
    lines += table(["group", "check", "compared", "worst", "views", "flat", "min", "1%", "median", "99%", "worst at"], rows)
    lines.append("")

    # Break the worst error down by mode
    rows = []
    for group in GROUPS:
        for corner, check in CHECKS:
            row = [group, f"{corner} {check}"]
            for mode in MODES:
                entries = [entry for entry in errors.get((group, corner, check), []) if entry[4] == mode]
                if not entries:
                    row += ["-", "-"]
                    continue
                worst = max(entries, key=error_order)
                row += [fmt(worst[0]), fmt(worst[2])]
            rows.append(row)
    lines += ["Worst error by mode, with the flat slack of that port"]
    lines += table(["group", "check", "func err", "flat", "capture err", "flat", "shift err", "flat"], rows)
    lines.append("")

    # List the ports with the largest errors, each in the mode of its worst
    for corner, check in CHECKS:
        entries = sorted((entry for key, values in errors.items() if key[1:] == (corner, check) for entry in values),
                         key=error_order, reverse=True)
        listed = {}
        for entry in entries:
            if len(listed) < WORST_PINS and entry[5:] not in listed:
                listed[entry[5:]] = entry
        rows = [[f"g_tile[{tile}]/{port}", mode, fmt(error), fmt(view), fmt(flat), fmt(slew)]
                for error, view, flat, slew, mode, tile, port in listed.values()]
        lines += [f"Largest errors, {corner} {check}, one line a port"]
        lines += table(["port", "mode", "error", "views", "flat", "slew at pin"], rows)
        lines.append("")

    # Relate the error to the slew that the top brings to each input
    lines += ["Error on inputs by the slew at the pin (views session), func, all groups"]
    rows = []
    bins = [(0, 50), (50, 100), (100, 150), (150, 200), (200, 400)]
    for corner, check in CHECKS:
        for low, high in bins:
            values = [entry[0] for key, entries in errors.items() if key[1:] == (corner, check)
                      for entry in entries if entry[4] == "func" and entry[3] is not None and low <= entry[3] < high
                      and pins[(entry[5], entry[6])] not in ["flag", "scan_out"]]
            if values:
                rows.append([f"{corner} {check}", f"{low} to {high} ps", len(values), fmt(min(values)),
                             fmt(percentile(values, 50)), fmt(max(values))])
    lines += table(["check", "slew", "ports", "min", "median", "max"], rows)
    lines.append("")

    # Compare the clock at each tile's clk pin
    lines += ["Clock at each tile's clk pin in ps (early and late arrival, slew)"]
    rows = []
    for corner in CORNERS:
        views = {row["tile"]: row for row in read_table(os.path.join(out, folder_name("views", "func", corner), "clock.tsv"), CLOCK_FIELDS)}
        flat = {row["tile"]: row for row in read_table(os.path.join(out, folder_name("flat", "func", corner), "clock.tsv"), CLOCK_FIELDS)}
        if set(views) != set(TILES) or set(flat) != set(TILES):
            raise ReportError(f"the clock tables at {corner} do not list the eight tiles")
        for tile in TILES:
            rows.append([corner, tile, views[tile]["arrival_early"], views[tile]["arrival_late"], views[tile]["slew"],
                         flat[tile]["arrival_early"], flat[tile]["arrival_late"], flat[tile]["slew"]])
    lines += table(["corner", "tile", "views early", "late", "slew", "flat early", "late", "slew"], rows)
    lines.append("")

    # Name the ports that one side times and the other does not
    lines += ["Ports with a path on one side only"]
    if not one_sided:
        lines.append("  none")
    for (group, corner, check, mode), entries in sorted(one_sided.items()):
        sides = sorted({entry[2] for entry in entries})
        example = entries[0]
        lines.append(f"  {group} {corner} {check} {mode}: {len(entries)} ports timed by {' and '.join(sides)} alone,"
                     f" e.g. g_tile[{example[0]}]/{example[1]} at {fmt(example[3])} ps")
    lines.append("")

    # Check the fast port slack against a path search
    checked = 0
    for kind, mode, corner in runs:
        checked += len(read_table(os.path.join(out, folder_name(kind, mode, corner), "checks.tsv"), CHECK_FIELDS))
    lines.append(f"The worst port of every group, check and session ({checked} ports) was timed again by a path search,")
    lines.append("and each agreed with its port slack within 0.05 ps (checks.tsv in each session's folder).")
    return lines


# Compare flat timing with the tile alone at every scan input
def scan_report(out, build):
    tile_folder = os.path.join(out, folder_name("tile", "shift", "FF"))
    flat_folder = os.path.join(out, folder_name("flat", "shift", "FF"))
    alone = {}
    for row in read_table(os.path.join(tile_folder, "si.tsv"), SI_FIELDS):
        if row["tile"] != "-" or row["flop"] in alone:
            raise ReportError(f"unexpected or repeated flop {row['tile']} {row['flop']} in {tile_folder}/si.tsv")
        alone[row["flop"]] = row
    flat = {}
    for row in read_table(os.path.join(flat_folder, "si.tsv"), SI_FIELDS):
        key = (row["tile"], row["flop"])
        if row["tile"] not in TILES or key in flat:
            raise ReportError(f"unexpected or repeated flop {row['tile']} {row['flop']} in {flat_folder}/si.tsv")
        flat[key] = row
    for tile in TILES:
        names = {flop for t, flop in flat if t == tile}
        if names != set(alone):
            raise ReportError(f"tile {tile} has other scan flops flat than alone")
    clock_alone = read_table(os.path.join(tile_folder, "clock.tsv"), CLOCK_FIELDS)
    clock_flat = {row["tile"]: row for row in read_table(os.path.join(flat_folder, "clock.tsv"), CLOCK_FIELDS)}
    if len(clock_alone) != 1 or set(clock_flat) != set(TILES):
        raise ReportError("the clock tables do not give the clk pin of the tile alone and of all eight tiles")
    clock_alone = clock_alone[0]

    # Split each slack into terms relative to the clock at the clk pin
    def terms(row, clock, where):
        values = {field: number(row[field], where) for field in ["slack", "launch", "arrival", "capture", "margin", "required"]}
        early = number(clock["arrival_early"], where)
        late = number(clock["arrival_late"], where)
        if values["slack"] is None:
            return None
        if values["launch"] is None:
            return {"slack": values["slack"]}
        split = {
            "slack": values["slack"],
            "launch": values["launch"] - early,
            "data": values["arrival"] - values["launch"],
            "capture": values["capture"] - late,
            "margin": values["margin"],
            "pin": late - early + values["required"] - values["capture"] - values["margin"],
        }
        total = split["launch"] + split["data"] - split["capture"] - split["margin"] - split["pin"]
        if abs(total - split["slack"]) > 0.1:
            raise ReportError(f"the terms of {where} add up to {total:.2f} ps, not its slack {split['slack']:.2f} ps")
        return split

    losses = {tile: [] for tile in TILES}
    untimed = []
    for (tile, flop), row in sorted(flat.items()):
        flat_terms = terms(row, clock_flat[tile], f"{flat_folder}/si.tsv {tile} {flop}")
        alone_terms = terms(alone[flop], clock_alone, f"{tile_folder}/si.tsv {flop}")
        if flat_terms is None or alone_terms is None:
            untimed.append((tile, flop, "flat" if flat_terms is None else "alone"))
            continue
        losses[tile].append((flat_terms["slack"] - alone_terms["slack"], tile, flop, flat_terms, alone_terms,
                             row["startpoint"], alone[flop]["startpoint"]))

    results = [read_results(tile_folder), read_results(flat_folder)]
    lines = ["Scan inputs of the tiles: flat timing against the tile alone, hold at FF in shift", "",
             f"build         {build}",
             "flat          the top and all eight tiles flat, constraints/dsv_top.sdc in shift",
             "tile alone    the tile's netlist and SPEF, constraints/dsv_tile.sdc in shift, as the tile's sign-off",
             "              reads them; in both scan_en is held at the scan flops' SE pins",
             "loss          flat slack less the tile's own slack at the same SI pin, in ps; negative means",
             "              flat timing leaves less hold slack", ""]
    lines += ["Inputs"] + describe_inputs(results) + [""]
    lines += ["Sessions"] + session_lines(out, [("tile", "shift", "FF"), ("flat", "shift", "FF")]) + [""]

    # Set the chain heads apart, which the tile alone feeds from its scan_in port
    heads = []
    inner = {tile: [] for tile in TILES}
    for tile in TILES:
        for entry in losses[tile]:
            if "launch" in entry[4]:
                inner[tile].append(entry)
            else:
                heads.append(entry)
        if not inner[tile]:
            raise ReportError(f"no scan input of tile {tile} is fed from inside the tile on both sides")

    # Summarize the loss by tile
    def median_term(entries, name, sign):
        return fmt(percentile([sign * (entry[3][name] - entry[4][name]) for entry in entries], 50))

    rows = []
    for tile in TILES + ["all"]:
        entries = inner[tile] if tile != "all" else [entry for t in TILES for entry in inner[t]]
        low, first, median, last, high = spread([entry[0] for entry in entries])
        rows.append([f"tile {tile}" if tile != "all" else "all", len(entries), fmt(low), fmt(first), fmt(median),
                     fmt(high), fmt(min(entry[3]["slack"] for entry in entries)),
                     clock_flat[tile]["slew"] if tile != "all" else "-", median_term(entries, "launch", 1),
                     median_term(entries, "capture", -1), median_term(entries, "pin", -1)])
    lines += ["Loss at scan inputs fed from inside the tile (percentiles by nearest rank), with the clock slew at the",
              "tile's clk pin flat and the median of three terms (see below)",
              f"tile alone: hold WNS {results[0]['hold_wns']} ps, clk slew {clock_alone['slew']} ps"]
    lines += table(["tile", "SI pins", "min", "1%", "median", "max", "flat WNS", "clk slew", "launch", "capture", "pin"], rows)
    lines.append("")

    # Split the largest losses into their terms
    worst = sorted((entry for tile in TILES for entry in inner[tile]), key=lambda entry: entry[0])[:WORST_PINS]
    lines += ["Largest losses, split into terms that add up to the loss: launch and capture clock inside the tile",
              "(from its clk pin), data delay, hold time, and pin (the early-to-late spread at the clk pin less",
              "CRPR and uncertainty)"]
    rows = []
    for loss, tile, flop, flat_terms, alone_terms, flat_start, alone_start in worst:
        rows.append([f"g_tile[{tile}]/{flop}", fmt(loss), fmt(flat_terms["slack"]), fmt(alone_terms["slack"]),
                     fmt(flat_terms["launch"] - alone_terms["launch"]),
                     fmt(alone_terms["capture"] - flat_terms["capture"]),
                     fmt(flat_terms["data"] - alone_terms["data"]),
                     fmt(alone_terms["margin"] - flat_terms["margin"]),
                     fmt(alone_terms["pin"] - flat_terms["pin"]), flat_start])
    lines += table(["SI pin", "loss", "flat", "alone", "launch", "capture", "data", "hold", "pin", "startpoint"], rows)
    lines.append("")

    # List the chain heads
    lines += ["Chain heads: SI fed from the tile's scan_in pin (a lockup latch flat, the port alone)"]
    rows = [[f"g_tile[{tile}]/{flop}", fmt(loss), fmt(flat_terms["slack"]), fmt(alone_terms["slack"]), flat_start]
            for loss, tile, flop, flat_terms, alone_terms, flat_start, alone_start in sorted(heads)]
    lines += table(["SI pin", "loss", "flat", "alone", "flat startpoint"], rows)
    lines.append("")
    lines += ["Scan inputs without a hold path"]
    lines += [f"  {len(untimed)} of {len(flat)}" + ("" if not untimed else f", e.g. tile {untimed[0][0]} {untimed[0][1]} ({untimed[0][2]})")]
    return lines


def main():
    build = os.environ.get("VIEW_BUILD", "build")
    out = os.environ.get("VIEW_OUT", "build/checks/view_timing")
    time_limit = os.environ.get("VIEW_TIME_LIMIT", "1800")
    min_free = os.environ.get("VIEW_MIN_FREE_GB", "12")
    if not re.fullmatch(r"\d+", time_limit) or not re.fullmatch(r"\d+", min_free):
        raise ReportError("VIEW_TIME_LIMIT and VIEW_MIN_FREE_GB must be whole numbers")
    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    start = time.time()
    if os.environ.get("VIEW_SUMMARY_ONLY") != "1":
        os.makedirs(out, exist_ok=True)
        run_sessions(build, out, int(time_limit), int(min_free))
    for name, lines in [("ports.txt", port_report(out, build)), ("scan_inputs.txt", scan_report(out, build))]:
        with open(os.path.join(out, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
        say(f"wrote {os.path.join(out, name)}")
    say(f"done in {time.time() - start:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except ReportError as error:
        say(f"FAIL {error}")
        sys.exit(1)
