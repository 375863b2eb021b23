#!/usr/bin/env python3
"""Scan chain fault for the shift check"""
import argparse
import re
import sys


def say(message):
    print(f"scan_shift_fault: {message}", flush=True)


def stop(message):
    say(f"ERROR: {message}")
    sys.exit(1)


# Escape an instance name the way write_verilog does
def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one flop taken out of a scan chain")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the flop and its predecessor in the chain file
    members = []
    inside = False
    try:
        with open(args.chains) as handle:
            for line in handle:
                header = re.match(r"chain (\d+) ", line)
                if header:
                    inside = int(header.group(1)) == args.chain
                elif inside:
                    members.append(line.strip())
    except OSError as error:
        stop(str(error))
    if not members or not 1 <= args.position < len(members):
        stop(f"chain {args.chain} has no flop at position {args.position}")
    skipped = members[args.position - 1]
    target = members[args.position]

    try:
        with open(args.netlist) as handle:
            text = handle.read()
    except OSError as error:
        stop(str(error))

    # Locate one instance and its scan input connection
    def scan_input(name):
        start = re.search(r"^\s*SDFH\w+\s+" + re.escape(verilog_name(name)) + r"\s*\(", text, re.M)
        if start is None:
            stop(f"flop {name} not found in {args.netlist}")
        end = text.index(";", start.end())
        connection = re.search(r"\.SI\((\\\S+ |[^)\s]+)\s*\)", text[start.end():end])
        if connection is None:
            stop(f"flop {name} has no SI connection")
        return start.end() + connection.start(1), start.end() + connection.end(1), connection.group(1)

    # Feed the target from the skipped flop's source, which takes one flop out of the chain
    _, _, source = scan_input(skipped)
    begin, finish, old = scan_input(target)
    with open(args.out, "w") as handle:
        handle.write(text[:begin] + source + text[finish:])
    say(f"chain {args.chain}: {target} now takes SI from {source.strip()} instead of {old.strip()}, "
        f"so {skipped} leaves the chain")


if __name__ == "__main__":
    main()
