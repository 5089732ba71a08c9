#!/usr/bin/env python3
"""Copy a LEF abstract without one pin, or a Liberty view without one timing group of a pin."""
import re
import sys


def drop_lef_pin(lines, pin):
    kept = []
    inside = False
    dropped = 0
    for line in lines:
        words = line.split()
        if words[:2] == ["PIN", pin]:
            inside = True
            dropped += 1
        if not inside:
            kept.append(line)
        if inside and words[:2] == ["END", pin]:
            inside = False
    return kept, dropped


def drop_lib_arc(lines, pin, timing_type):
    kept = []
    dropped = 0
    in_pin = False
    depth = 0
    group = None
    for line in lines:
        if re.match(r'\s*pin\("%s"\)\s*\{' % re.escape(pin), line):
            in_pin = True
            depth = 0
        if in_pin and group is None and re.match(r"\s*timing\(\)\s*\{", line):
            group = [line]
            group_depth = 0
        elif group is not None:
            group.append(line)
        else:
            kept.append(line)
        if group is not None:
            group_depth += line.count("{") - line.count("}")
            if group_depth == 0:
                if any(re.match(r"\s*timing_type\s*:\s*%s\s*;" % timing_type, part) for part in group):
                    dropped += 1
                else:
                    kept.extend(group)
                group = None
        if in_pin:
            depth += line.count("{") - line.count("}")
            if depth == 0:
                in_pin = False
    return kept, dropped


def main():
    if len(sys.argv) < 5 or sys.argv[1] not in ("lef-pin", "lib-arc"):
        sys.exit("usage: views_damage.py lef-pin IN OUT PIN | lib-arc IN OUT PIN TIMING_TYPE")
    kind, source, target, pin = sys.argv[1:5]
    lines = open(source).read().splitlines(keepends=True)
    if kind == "lef-pin":
        kept, dropped = drop_lef_pin(lines, pin)
        what = f"pin {pin}"
    else:
        kept, dropped = drop_lib_arc(lines, pin, sys.argv[5])
        what = f"{sys.argv[5]} group of pin {pin}"
    if dropped != 1:
        sys.exit(f"views_damage: found {dropped} of the {what} in {source}, expected one")
    open(target, "w").writelines(kept)
    print(f"views_damage: {target} written without the {what}")


if __name__ == "__main__":
    main()
