#!/usr/bin/env python3
# =============================================================================
# ir_distributed.py  the top's static drop on VDD_Q and VSS with the
#                    partition's current spread along its supply straps
# =============================================================================
#
# Runs scripts/ir_distributed.tcl once for each net and writes the figures in
# the form of a sign-off report's ir check, which scripts/ir_sum.py then adds
# to the partition's own drop. Inputs come from the two levels' sign-off runs
# (the top's power per instance, the partition's power) and the top's
# configuration (the feed points). A missing input, a solver that stops or an
# unparsed result fails the run.

import argparse
import json
import os
import subprocess
import sys
import tomllib

NETS = ("VDD_Q", "VSS")
VOLTS = 0.7
TOP_SHARE_PCT = 2.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True, help="the top's final database")
    parser.add_argument("--top-run", required=True, help="the top's sign-off folder")
    parser.add_argument("--partition-report", required=True, help="report.json of ferret_upper")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--step", required=True, type=float, help="piece length in um, 0 for whole straps")
    parser.add_argument("--out", required=True, help="folder for the results")
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    try:
        with open(options.partition_report) as stream:
            partition = json.load(stream)
        if partition.get("top") != "ferret_upper":
            raise ValueError(f"a run of {partition.get('top')!r}, not ferret_upper")
        upper_w = float(partition["figures"]["power_mw"]) / 1000.0
        with open(options.config, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL inputs: {error}")
        return 1

    items = []
    failed = False
    for net in NETS:
        points = sources.get(net)
        if not points:
            print(f"FAIL {net}: no feed points in {options.config}")
            return 1
        source_file = os.path.join(options.out, f"{net}.sources")
        with open(source_file, "w") as stream:
            for layer, x, y in points:
                stream.write(f"{layer} {x} {y}\n")
        result = os.path.join(options.out, f"{net}.result")
        if os.path.exists(result):
            os.remove(result)
        env = dict(os.environ, ODB=options.odb, NET=net,
                   POWER_TSV=os.path.join(options.top_run, "power", "instances.tsv"),
                   UPPER_W=repr(upper_w), SOURCES=source_file, STEP_UM=repr(options.step),
                   VOLTS=repr(VOLTS), LIMIT_PCT=repr(TOP_SHARE_PCT), OUT=result)
        log = os.path.join(options.out, f"{net}.log")
        with open(log, "w") as stream:
            status = subprocess.run([options.openroad, "-no_init", "-no_splash", "-exit",
                                     "scripts/ir_distributed.tcl"],
                                    env=env, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0 or not os.path.exists(result):
            print(f"FAIL {net}: the analysis stopped (status {status}), see {log}")
            return 1
        with open(result) as stream:
            fields = stream.read().split()
        try:
            name, pct, mv, x, y = fields[0], float(fields[1]), float(fields[2]), fields[3], fields[4]
        except (IndexError, ValueError):
            print(f"FAIL {net}: unparsed result {fields}")
            return 1
        if name != net:
            print(f"FAIL {net}: result names {name}")
            return 1
        status = "pass" if pct <= TOP_SHARE_PCT else "fail"
        failed |= status == "fail"
        text = f"{pct} % (at most {TOP_SHARE_PCT:g}), {mv} mV at top ({x}, {y})"
        items.append({"name": f"drop/{net}", "status": status, "text": text})
        print(f"{status.upper()} {net}: {text}")

    report = {"top": "ferret_drs", "checks": {"ir": {"items": items}},
              "note": f"own analysis, partition supply straps in pieces of {options.step} um"}
    with open(os.path.join(options.out, "top.json"), "w") as stream:
        json.dump(report, stream, indent=1)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
