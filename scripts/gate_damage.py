#!/usr/bin/env python3
"""Damaged copies of netlist simulation inputs"""

import argparse
import csv
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        return reader.fieldnames, list(reader)


def write_rows(path, fields, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def chain_rows(rows, chain):
    return sorted((row for row in rows if int(row["chain"]) == chain), key=lambda row: int(row["position"]))


# List a chain one flop shorter than it is, dropping the flop before its lockup latch
def shorten(rows, chain):
    entries = chain_rows(rows, chain)
    dropped = entries[-2]
    kept = [row for row in rows if row is not dropped]
    entries[-1]["position"] = dropped["position"]
    print(f"gate_damage: chain {chain} listed without {dropped['instance']}, {len(entries) - 2} flops")
    return kept


# List the flop before a chain's lockup latch at the end of the next chain instead
def move(rows, chain):
    entries = chain_rows(rows, chain)
    following = chain_rows(rows, chain + 1)
    moved = entries[-2]
    entries[-1]["position"] = moved["position"]
    moved["chain"] = str(chain + 1)
    moved["position"] = following[-1]["position"]
    following[-1]["position"] = str(int(following[-1]["position"]) + 1)
    print(f"gate_damage: {moved['instance']} listed at the end of chain {chain + 1} instead of chain {chain}")
    return rows


# Reverse 16 neighbouring flops of a chain in the list, which a random pattern shows unless the 16 bits it
# leaves there read the same both ways (one chance in 256)
def reverse(rows, chain, position, count=16):
    entries = chain_rows(rows, chain)
    segment = entries[position:position + count]
    names = [(entry["instance"], entry["master"]) for entry in segment]
    for entry, (instance, master) in zip(segment, reversed(names)):
        entry["instance"], entry["master"] = instance, master
    print(f"gate_damage: chain {chain} positions {position} to {position + count - 1} reversed")
    return rows


# Cut every input of the cell that drives an output port, so that the port reads X
def open_driver(text, port):
    pattern = re.compile(r"\.(" + "|".join(OUTPUT_PINS) + r")\(" + re.escape(port) + r"\s*\)")
    statements = text.split(";")
    for index, statement in enumerate(statements):
        if not pattern.search(statement):
            continue
        def cut(match):
            if match.group(1) in OUTPUT_PINS:
                return match.group(0)
            return f".{match.group(1)}(gate_damage_open)"
        damaged = re.sub(r"\.([A-Za-z_][A-Za-z0-9_]*)\(([^()]*)\)", cut, statement)
        head = re.match(r"(\s*)", damaged).group(1)
        statements[index] = f"{head}wire gate_damage_open;{damaged}"
        cell = re.match(r"\s*(\S+)\s+(\S+)", statement)
        print(f"gate_damage: inputs of {cell.group(2)} ({cell.group(1)}), which drives {port}, left open")
        return ";".join(statements)
    sys.exit(f"gate_damage: no cell drives {port}")


# Drive a macro's functional memory enable from its BIST enable, so that an access meets each change of it
def enable_from_bist(text, master):
    statements = text.split(";")
    for index, statement in enumerate(statements):
        if not re.match(r"\s*" + re.escape(master) + r"\s", statement):
            continue
        found = re.search(r"\.A_BIST_EN\(([^()]*)\)", statement)
        if not found or not re.search(r"\.A_MEN\(([^()]*)\)", statement):
            sys.exit(f"gate_damage: {master} has no A_BIST_EN or A_MEN connection")
        statements[index] = re.sub(r"\.A_MEN\(([^()]*)\)", lambda match: f".A_MEN({found.group(1)})", statement)
        cell = re.match(r"\s*(\S+)\s+(\S+)", statement)
        print(f"gate_damage: A_MEN of {cell.group(2)} ({master}) driven from its A_BIST_EN ({found.group(1).strip()})")
        return ";".join(statements)
    sys.exit(f"gate_damage: no instance of {master}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    chains = commands.add_parser("chains", help="damage a chain list")
    chains.add_argument("source")
    chains.add_argument("target")
    chains.add_argument("--shorten", type=int, metavar="CHAIN")
    chains.add_argument("--move", type=int, metavar="CHAIN")
    chains.add_argument("--reverse", metavar="CHAIN:POSITION")
    netlist = commands.add_parser("netlist", help="damage a flat netlist")
    netlist.add_argument("source")
    netlist.add_argument("target")
    damage = netlist.add_mutually_exclusive_group(required=True)
    damage.add_argument("--open", metavar="PORT")
    damage.add_argument("--enable-from-bist", metavar="MASTER")
    args = parser.parse_args()

    if args.command == "chains":
        fields, rows = read_rows(args.source)
        if args.shorten is not None:
            rows = shorten(rows, args.shorten)
        if args.move is not None:
            rows = move(rows, args.move)
        if args.reverse:
            chain, position = (int(part) for part in args.reverse.split(":"))
            rows = reverse(rows, chain, position)
        write_rows(args.target, fields, rows)
    else:
        with open(args.source) as handle:
            text = handle.read()
        with open(args.target, "w") as handle:
            if args.open:
                handle.write(open_driver(text, args.open))
            else:
                handle.write(enable_from_bist(text, args.enable_from_bist))
    return 0


if __name__ == "__main__":
    sys.exit(main())
