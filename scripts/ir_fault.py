#!/usr/bin/env python3
# IR faults for the IR check

import argparse
import csv
import shutil
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_ir import CannotCheck, read_supply  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Copy the IR results of a signoff run with one planted fault.")
    parser.add_argument("fault", choices=("sensor", "rail"),
                        help="sensor: the sensor's VDD pins at a 1.5%% drop; rail: one VSS pin at a 2.5%% drop")
    parser.add_argument("run", type=Path, help="signoff run folder to copy")
    parser.add_argument("out", type=Path, help="folder for the faulty copy, emptied first")
    parser.add_argument("--sensor", default="u_thermal_sensor", help="instance name of the sensor")
    arguments = parser.parse_args()

    # Copy the report, the solver scripts and the voltages
    try:
        supply = read_supply(arguments.run)
    except CannotCheck as error:
        print(f"ir_fault: {error}")
        return 1
    shutil.rmtree(arguments.out, ignore_errors=True)
    (arguments.out / "ir").mkdir(parents=True)
    shutil.copy(arguments.run / "report.json", arguments.out)
    for path in (arguments.run / "ir").glob("*.tcl"):
        shutil.copy(path, arguments.out / "ir")

    # Rewrite the voltages of the chosen pins
    changed = 0
    for rail in ("VDD", "VSS"):
        with open(arguments.run / "ir" / f"{rail}.voltage.csv", newline="") as stream:
            rows = list(csv.reader(stream))
        instance, column = rows[0].index("Instance"), rows[0].index("Voltage")
        for row in rows[1:]:
            if arguments.fault == "sensor" and rail == "VDD" and row[instance].replace("\\", "") == arguments.sensor:
                row[column] = f"{supply * (1 - 0.015):.6f}"
                changed += 1
            elif arguments.fault == "rail" and rail == "VSS" and changed == 0:
                row[column] = f"{supply * 0.025:.6f}"
                changed += 1
        with open(arguments.out / "ir" / f"{rail}.voltage.csv", "w", newline="") as stream:
            csv.writer(stream, lineterminator="\n").writerows(rows)
    if not changed:
        print(f"ir_fault: found no pin to change in {arguments.run}")
        return 1
    print(f"ir_fault: wrote {arguments.out} with {changed} {arguments.fault} pins changed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
