#!/usr/bin/env python3
# Static IR at the sensor pins and across the levels

import argparse
import csv
import json
import re
import sys
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}
SENSOR_LIMIT_PCT = 1.0
RAIL_LIMIT_PCT = 2.0
COLUMNS = ("Instance", "Voltage", "X location", "Y location")


class CannotCheck(Exception):
    pass


def say(text):
    print(f"check_ir: {text}", flush=True)


def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise CannotCheck(f"{path} is missing")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CannotCheck(f"{path} does not parse: {error}")
    figures = report.get("figures", {})
    missing = [name for name in ("ir_drop_pct", "ir_drop_mv") if name not in figures]
    if "name" not in report or "ir" not in report.get("checks", {}) or missing:
        raise CannotCheck(f"{path} holds no level name or no IR figures ({', '.join(missing)}), so its ir check did not finish")
    return report


def read_supply(run):
    # Take the supply that the run gave the solver, which is its power corner's.
    path = run / "ir" / "VDD.tcl"
    if not path.is_file():
        raise CannotCheck(f"{path} is missing, so the supply of the run is not known")
    found = re.search(r'^set ::so::volts "?([0-9.eE+-]+)"?$', path.read_text(), re.M)
    if not found:
        raise CannotCheck(f"{path} sets no supply voltage")
    return float(found[1])


def read_voltages(run, rail):
    path = run / "ir" / f"{rail}.voltage.csv"
    if not path.is_file():
        raise CannotCheck(f"{path} is missing, so the run has no voltages of {rail}")
    pins = []
    with open(path, newline="") as stream:
        lines = csv.reader(stream)
        header = next(lines, [])
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise CannotCheck(f"{path} has no column {', '.join(missing)}")
        where = {column: header.index(column) for column in COLUMNS}
        for row in lines:
            try:
                if len(row) != len(header):
                    raise ValueError(f"{len(row)} fields")
                pins.append({
                    "instance": row[where["Instance"]].replace("\\", ""),
                    "volts": float(row[where["Voltage"]]),
                    "x": float(row[where["X location"]]),
                    "y": float(row[where["Y location"]]),
                })
            except ValueError as error:
                raise CannotCheck(f"{path} line {lines.line_num} does not parse ({error}): {','.join(row)}")
    if not pins:
        raise CannotCheck(f"{path} holds no pin of {rail}")
    return pins


def drop(pin, rail, supply):
    return supply - pin["volts"] if RAILS[rail] == "power" else pin["volts"]


def check(runs, sensor):
    results = []
    levels = {}
    holders = []
    for run in runs:
        say(f"reading {run}")
        report = read_report(run)
        name = report["name"]
        if name in levels:
            raise CannotCheck(f"{run} and {levels[name]['run']} are both runs of {name}")
        supply = read_supply(run)
        figures = report["figures"]
        say(f"{name}: supply {supply:g} V, ir check {report['checks']['ir']['status']} "
            f"with {figures['ir_drop_pct']:.3f}% ({figures['ir_drop_mv']:.3f} mV) at worst")
        level = {"run": run, "supply": supply, "worst": {}, "sensor": {}}
        for rail in RAILS:
            pins = read_voltages(run, rail)
            worst = max(pins, key=lambda pin: drop(pin, rail, supply))
            level["worst"][rail] = (drop(worst, rail, supply), worst)
            own = [pin for pin in pins if pin["instance"] == sensor]
            if own:
                level["sensor"][rail] = max(drop(pin, rail, supply) for pin in own)
            say(f"{name}: {len(pins)} pins of {rail}, worst {1e3 * level['worst'][rail][0]:.3f} mV at {worst['instance']} "
                f"({worst['x']:g}, {worst['y']:g})")
        if level["sensor"]:
            holders.append(name)
        levels[name] = level

    # Check the drop at the sensor pins
    if len(holders) != 1:
        raise CannotCheck(f"{sensor} has supply pins in {len(holders)} of the runs, expected in exactly one")
    level = levels[holders[0]]
    for rail in RAILS:
        if rail not in level["sensor"]:
            raise CannotCheck(f"{sensor} has no pin in {level['run']}/ir/{rail}.voltage.csv")
        share = 100 * level["sensor"][rail] / level["supply"]
        results.append((share <= SENSOR_LIMIT_PCT,
                        f"{sensor} {rail} pins {1e3 * level['sensor'][rail]:.3f} mV, {share:.3f}% of {level['supply']:g} V, "
                        f"limit {SENSOR_LIMIT_PCT:g}%"))

    # Check the sum of the levels' worst drops on each rail
    if len(levels) < 2:
        raise CannotCheck("the drops of the levels add up, so a run of each level is needed")
    for rail in RAILS:
        shares = {name: 100 * level["worst"][rail][0] / level["supply"] for name, level in levels.items()}
        total = sum(shares.values())
        parts = ", ".join(f"{name} {share:.3f}%" for name, share in shares.items())
        results.append((total <= RAIL_LIMIT_PCT, f"{rail} drops of the levels add to {total:.3f}% ({parts}), limit {RAIL_LIMIT_PCT:g}%"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Check signoff's static IR of each level against the sensor and rail limits.")
    parser.add_argument("runs", nargs="+", type=Path, help="signoff run folders, one for each level")
    parser.add_argument("--sensor", default="u_thermal_sensor", help="instance name of the sensor")
    arguments = parser.parse_args()
    try:
        results = check(arguments.runs, arguments.sensor)
    except CannotCheck as error:
        say(f"FAIL  cannot check: {error}")
        return 1
    for passed, text in results:
        say(f"{'pass' if passed else 'FAIL'}  {text}")
    failures = sum(not passed for passed, _ in results)
    say(f"{len(results) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
