#!/usr/bin/env python3
"""Split the hold slack of every scan hop at FF in shift mode.

Reads what scripts/scan_hold.tcl wrote for one level (PREFIX.hops.tsv,
PREFIX.derated.json, PREFIX.nominal.json) and writes PREFIX.split.tsv, one
row per hop, and a summary on standard output. For each hop, from the run
with every derate at 1.0:

  slack = launch clock + clock to QN + wire - (capture clock + hold + uncertainty) + CRPR

so the skew is the capture clock's arrival less the launch clock's and less
the common path's pessimism that the check gives back (min and max slews
differ on the shared part of the tree even with no derate), and the
derates' share is the slack with the SDC's derates less this nominal slack.
What the flow's hold margin asks of a hop is the margin less the derated
slack, where that is positive. It judges nothing, and stops with an error on
a hop without a path, a path that does not end on its hop, or figures that
do not add up.
"""
import argparse
import json
import statistics
import sys


def fail(message):
    sys.exit(f"scan_hold: {message}")


def load_checks(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    checks = {}
    decoder = json.JSONDecoder()
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        try:
            data, position = decoder.raw_decode(text, position)
        except ValueError as error:
            fail(f"cannot parse {path} at character {position}: {error}")
        for check in data.get("checks", []):
            checks[check["endpoint"]] = check
    return checks


def split(check, hop):
    """Figures of one path in ps."""
    launch_clock = check["source_clock_path"][-1]
    capture_clock = check["target_clock_path"][-1]
    data = check["source_path"]
    if not launch_clock["pin"].endswith("/CLK") or not capture_clock["pin"].endswith("/CLK"):
        fail(f"clock path of {check['endpoint']} does not end on CLK")
    if data[0]["pin"] != hop["launch"] + "/QN" or data[-1]["pin"] != hop["capture"] + "/SI":
        fail(f"path into {check['endpoint']} is not the hop from {hop['launch']}")
    ps = 1e12
    figures = {
        "launch": launch_clock["arrival"] * ps,
        "capture": capture_clock["arrival"] * ps,
        "clock_to_q": (data[0]["arrival"] - launch_clock["arrival"]) * ps,
        "wire": (data[-1]["arrival"] - data[0]["arrival"]) * ps,
        "hold": check["margin"] * ps,
        "crpr": check.get("crpr", 0.0) * ps,
        "slack": check["slack"] * ps,
    }
    figures["uncertainty"] = (check["required_time"] - capture_clock["arrival"] - check["margin"]
                              - check.get("crpr", 0.0)) * ps
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("prefix")
    parser.add_argument("--margin", type=float, required=True, help="the flow's hold margin in ps")
    args = parser.parse_args()

    hops = []
    try:
        with open(args.prefix + ".hops.tsv") as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header != ["launch", "capture", "launch_clock_net", "capture_clock_net"]:
                fail(f"unexpected header in {args.prefix}.hops.tsv")
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 4:
                    fail(f"cannot parse line of {args.prefix}.hops.tsv: {line!r}")
                # odb's names escape brackets, timing reports do not
                hops.append(dict(zip(header, (f.replace("\\", "") for f in fields))))
    except OSError as error:
        fail(str(error))
    if not hops:
        fail("no hop")
    derated = load_checks(args.prefix + ".derated.json")
    nominal = load_checks(args.prefix + ".nominal.json")

    rows = []
    for hop in hops:
        endpoint = hop["capture"] + "/SI"
        if endpoint not in derated or endpoint not in nominal:
            fail(f"no hold path into {endpoint}")
        d = split(derated[endpoint], hop)
        n = split(nominal[endpoint], hop)
        total = n["launch"] + n["clock_to_q"] + n["wire"] - (n["capture"] + n["hold"] + n["uncertainty"]) - n["crpr"]
        if abs(total - n["slack"]) > 0.5:  # the reports give four digits
            fail(f"figures of {endpoint} do not add up: {total:.2f} against {n['slack']:.2f} ps")
        rows.append({
            "capture": hop["capture"],
            "launch": hop["launch"],
            "same_leaf": hop["launch_clock_net"] == hop["capture_clock_net"],
            "slack": d["slack"],
            "nominal_slack": n["slack"],
            "skew": n["capture"] - n["launch"] + n["crpr"],
            "clock_to_q": n["clock_to_q"],
            "wire": n["wire"],
            "hold": n["hold"],
            "uncertainty": n["uncertainty"],
            "derates": d["slack"] - n["slack"],
            "asked": max(0.0, args.margin - d["slack"]),
        })

    columns = ["capture", "launch", "same_leaf", "slack", "nominal_slack", "skew", "clock_to_q",
               "wire", "hold", "uncertainty", "derates", "asked"]
    with open(args.prefix + ".split.tsv", "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(f"{row[c]:.2f}" if isinstance(row[c], float) else str(row[c])
                                   for c in columns) + "\n")

    count = len(rows)
    def share(selected):
        return f"{len(selected)} ({100.0 * len(selected) / count:.1f}%)"
    def figures(name, values):
        values = sorted(values)
        return (f"  {name:<26} mean {statistics.mean(values):6.1f}, min {values[0]:6.1f}, "
                f"median {values[len(values) // 2]:6.1f}, max {values[-1]:6.1f} ps")
    print(f"scan_hold: {count} hops, hold at FF in shift mode before repair, flow margin {args.margin:g} ps")
    print(f"  sharing one clock leaf     {share([r for r in rows if r['same_leaf']])}")
    for name in ("slack", "nominal_slack", "skew", "clock_to_q", "wire", "hold", "uncertainty", "derates"):
        print(figures(name, [r[name] for r in rows]))
    for limit in (0.0, 4.0, 6.0, 8.0, 10.0, args.margin):
        print(f"  slack below {limit:4.1f} ps       {share([r for r in rows if r['slack'] < limit])}")
    asked = [r for r in rows if r["asked"] > 0]
    total_asked = sum(r["asked"] for r in asked)
    below_zero = sum(max(0.0, -r["slack"]) for r in rows)
    print(f"  asked by the margin        {share(asked)}, {total_asked:.0f} ps in all, "
          f"{below_zero:.0f} ps of it below 0 ps")
    for leaf in (True, False):
        group = [r for r in rows if r["same_leaf"] == leaf]
        if group:
            label = "one leaf" if leaf else "two leaves"
            print(f"  {label:<10} {len(group):6d} hops, skew mean {statistics.mean(r['skew'] for r in group):5.1f} ps, "
                  f"slack mean {statistics.mean(r['slack'] for r in group):5.1f} ps, "
                  f"asked {sum(1 for r in group if r['asked'] > 0)}")


if __name__ == "__main__":
    main()
