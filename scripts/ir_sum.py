#!/usr/bin/env python3
# =============================================================================
# ir_sum.py  static IR drop of both levels added up
# =============================================================================

import argparse
import csv
import json
import re
import sys
import tomllib

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

PEAK_LIMIT_PCT = 2.4
SCALED_LIMIT_PCT = 3.0

# Static drop is linear in the load current, and at a fixed supply the
# current scales with power, so the drop at 1.25 times peak-workload power is
# 1.25 times the drop measured at peak.
SCALE = 1.25

# Top net and the partition's own net that it feeds. The worst drops of the
# two levels are added wherever they lie, which bounds the drop at any cell of
# the partition.
RAILS = (("VDD_Q", "VDD"), ("VSS", "VSS"))

# Bump pad over which the top's sources are spread
PAD_UM = 16.0

ITEM_TEXT = re.compile(r"^(\S+) % \(at most \S+\), (\S+) mV at (.+)$")


class Missing(Exception):
    pass


def drops(path, top):
    """{net: (percent, millivolts, where)} from the ir check of one level."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Missing(f"{path}: {error}")
    if report.get("top") != top:
        raise Missing(f"{path} is a run of {report.get('top')!r}, not {top}")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise Missing(f"{path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") not in ("pass", "fail") or not match:
            raise Missing(f"{path}: {name} has no measured drop ({item.get('text', '')})")
        found[name[len("drop/"):]] = (float(match[1]), float(match[2]), match[3])
    return found


def check_sources(config, bumps):
    """Every bump of the plan feeds the top at its pad, and no source lies elsewhere."""
    with open(config, "rb") as stream:
        sources = tomllib.load(stream).get("power", {}).get("sources", {})
    with open(bumps) as stream:
        plan = list(csv.DictReader(line for line in stream if not line.startswith("#")))
    faults = []
    used = set()
    for bump in plan:
        net, x, y = bump["net"], float(bump["x"]), float(bump["y"])
        under = [index for index, (_, px, py) in enumerate(sources.get(net, []))
                 if abs(px - x) <= PAD_UM / 2 and abs(py - y) <= PAD_UM / 2]
        if not under:
            faults.append(f"bump {net} at ({x}, {y}) has no source point")
        used |= {(net, index) for index in under}
    for net, points in sources.items():
        faults += [f"source {point} of {net} lies under no bump" for index, point in enumerate(points) if (net, index) not in used]
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="report.json of ferret_drs")
    parser.add_argument("--partition", required=True, help="report.json of ferret_upper")
    parser.add_argument("--config", help="the top's sign-off configuration")
    parser.add_argument("--bumps", help="the bump plan that its sources follow")
    options = parser.parse_args()

    faults = []
    if options.config and options.bumps:
        faults += check_sources(options.config, options.bumps)

    try:
        top = drops(options.top, "ferret_drs")
        partition = drops(options.partition, "ferret_upper")
    except Missing as error:
        print(f"FAIL {error}")
        return 1

    print(f"{'Rail':8}{'Top':>16}{'Partition':>16}{'Sum':>16}{'Sum x1.25':>12}")
    for top_net, own_net in RAILS:
        if top_net not in top or own_net not in partition:
            absent = f"drop/{top_net} in {options.top}" if top_net not in top else f"drop/{own_net} in {options.partition}"
            faults.append(f"missing figure {absent}")
            continue
        pct = top[top_net][0] + partition[own_net][0]
        mv = top[top_net][1] + partition[own_net][1]
        scaled = SCALE * pct
        print(f"{top_net:8}{top[top_net][0]:>9.3f}% {top[top_net][1]:>4.3g}mV"
              f"{partition[own_net][0]:>9.3f}% {partition[own_net][1]:>4.3g}mV"
              f"{pct:>9.3f}% {mv:>4.3g}mV{scaled:>11.3f}%")
        if pct > PEAK_LIMIT_PCT:
            faults.append(f"{top_net} drops {pct:.3f}% at peak power, over {PEAK_LIMIT_PCT}%")
        if scaled > SCALED_LIMIT_PCT:
            faults.append(f"{top_net} drops {scaled:.3f}% at {SCALE} times peak power, over {SCALED_LIMIT_PCT}%")
    print(f"worst top drop at: {', '.join(f'{net} {top[net][2]}' for net, _ in RAILS if net in top)}")
    print(f"worst partition drop at: {', '.join(f'{net} {partition[net][2]}' for _, net in RAILS if net in partition)}")

    for fault in faults:
        print(f"FAIL {fault}")
    if not faults:
        print(f"PASS summed drop within {PEAK_LIMIT_PCT}% at peak and {SCALED_LIMIT_PCT}% at {SCALE} times peak power")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
