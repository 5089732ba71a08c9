#!/usr/bin/env python3
"""Summary of the scan chains and the memory BIST"""

import argparse
import csv
import json
import os
import re
import sys

SCRIPT = "chain_summary"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# The specification's scan targets
BALANCE_PCT = 2.0
MAX_FLOPS = 1100

# Operations per word of each march that an engine may name
MARCH_OPERATIONS = {"C-": 10}


class SummaryError(Exception):
    pass


def say(text):
    print(f"{SCRIPT}: {text}", flush=True)


def need(path, what):
    if not path or not os.path.isfile(path):
        raise SummaryError(f"{what} {path or '(not given)'} is missing")
    if os.path.getsize(path) == 0:
        raise SummaryError(f"{what} {path} is empty")
    return path


def shown(path):
    """A path as the page gives it, from the repository or from the build folder."""
    path = os.path.normpath(path)
    if "/build/" in path:
        return "build/" + path.split("/build/", 1)[1]
    relative = os.path.relpath(os.path.abspath(path), ROOT)
    return path if relative.startswith("..") else relative


# Chain lists

def read_table(path, what, columns):
    with open(need(path, what), newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise SummaryError(f"{what} {path} has no column {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise SummaryError(f"{what} {path} lists no chain")
    chains = {}
    for number, row in enumerate(rows, start=2):
        try:
            chain = int(row["chain"])
            row["position"] = int(row["position"])
        except (TypeError, ValueError):
            raise SummaryError(f"{what} {path} line {number} is not a chain entry: {row}")
        chains.setdefault(chain, []).append(row)
    for chain, entries in chains.items():
        entries.sort(key=lambda row: row["position"])
        if [row["position"] for row in entries] != list(range(len(entries))):
            raise SummaryError(f"{what} {path}: chain {chain} has gaps or repeats in its positions")
    if sorted(chains) != list(range(len(chains))):
        raise SummaryError(f"{what} {path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def is_lockup(row, lockup_master):
    return row["master"] == lockup_master


def partition_chains(path, lockup_master):
    chains = read_table(path, "partition chain list", ["chain", "position", "instance", "master"])
    summary = {}
    for chain, entries in chains.items():
        flops = [row for row in entries if not is_lockup(row, lockup_master)]
        lockups = [row for row in entries if is_lockup(row, lockup_master)]
        if not lockups or not is_lockup(entries[-1], lockup_master):
            raise SummaryError(f"partition chain {chain} does not end in a lockup latch")
        summary[chain] = {"flops": len(flops), "lockups": [row["instance"] for row in lockups],
                          "first": flops[0]["instance"], "last": flops[-1]["instance"]}
    return summary


def top_chains(path, lockup_master, quad_master, partition):
    chains = read_table(path, "top chain list", ["chain", "position", "instance", "master", "clock", "flops"])
    per_partition = len(partition)
    summary = {}
    for chain, entries in chains.items():
        head = entries[0]
        if head["master"] != quad_master:
            raise SummaryError(f"top chain {chain} does not start in a partition")
        quad_chain = chain % per_partition
        quad_flops = int(head["flops"])
        if quad_flops != partition[quad_chain]["flops"]:
            raise SummaryError(f"top chain {chain} counts {quad_flops} flops in {head['instance']} chain "
                               f"{quad_chain}, whose list has {partition[quad_chain]['flops']}")
        lockups = [f"{quad_chain_latch(head, partition[quad_chain])} (clk)"]
        for row in entries[1:]:
            if is_lockup(row, lockup_master):
                lockups.append(f"{row['instance']} ({row['clock']})")
        if not is_lockup(entries[-1], lockup_master):
            raise SummaryError(f"top chain {chain} does not end in a lockup latch")
        clocks = []
        for row in entries:
            if not is_lockup(row, lockup_master) and (not clocks or clocks[-1] != row["clock"]):
                clocks.append(row["clock"])
        summary[chain] = {"flops": sum(int(row["flops"]) for row in entries),
                          "top_flops": sum(int(row["flops"]) for row in entries[1:]),
                          "partition": head["instance"], "quad_chain": quad_chain, "quad_flops": quad_flops,
                          "start_clock": head["clock"], "end_clock": entries[-1]["clock"],
                          "clocks": clocks, "lockups": lockups}
    return summary


def quad_chain_latch(head, chain):
    return f"{head['instance']}/{chain['lockups'][-1]}"


def balance(lengths):
    mean = sum(lengths) / len(lengths)
    deviation = max(abs(length - mean) for length in lengths) / mean * 100.0
    return {"count": len(lengths), "min": min(lengths), "max": max(lengths), "mean": mean,
            "deviation": deviation, "balanced": deviation <= BALANCE_PCT, "short": max(lengths) <= MAX_FLOPS}


# Netlist simulation logs

def read_log(path, what):
    with open(need(path, what), errors="replace") as handle:
        return handle.read()


def scan_run(path, level, chains):
    text = read_log(path, f"{level} scan run log")
    verdicts = re.findall(r"^GATE (PASS|FAIL) (.*)$", text, re.M)
    if not verdicts:
        raise SummaryError(f"{level} scan run log {path} gives no verdict")
    found = {}
    for chain, flops, shifts, differ, bits, misplaced in re.findall(
            r"^scan: chain (\d+) lists (\d+) flops, scan_out repeats scan_in after (\S+) shifts, (\d+) of (\d+) "
            r"bits differ, (\d+) flops misplaced", text, re.M):
        found[int(chain)] = {"flops": int(flops), "shifts": shifts, "differ": int(differ), "bits": int(bits),
                             "misplaced": int(misplaced)}
    for chain, entry in chains.items():
        if chain not in found:
            raise SummaryError(f"{level} scan run log {path} has no line for chain {chain}")
        if found[chain]["flops"] != entry["flops"]:
            raise SummaryError(f"{level} scan run log {path} shifted {found[chain]['flops']} flops in chain "
                               f"{chain}, whose list has {entry['flops']}: the run is not of this stitching")
    extra = sorted(set(found) - set(chains))
    if extra:
        raise SummaryError(f"{level} scan run log {path} has chains {extra} that the chain list lacks")
    mode = re.search(r"^scan: (SCAN_MODE through the TAP|test_mode held high)", text, re.M)
    shifts = re.search(r"^scan: \d+ chains of \d+ to \d+ flops, (\d+) shifts at (\S+) ns", text, re.M)
    if not mode or not shifts:
        raise SummaryError(f"{level} scan run log {path} does not say how test mode was set or how it shifted")
    verdict, detail = verdicts[-1]
    return {"verdict": verdict, "detail": detail, "chains": found, "mode": mode.group(1),
            "shifts": int(shifts.group(1)), "period": shifts.group(2)}


def netlists_of(filelist):
    names = []
    with open(need(filelist, "simulation file list")) as handle:
        for line in handle:
            line = line.strip()
            if line.endswith(".v") and "/libs.ref/" not in line:
                names.append(shown(line))
    if not names:
        raise SummaryError(f"simulation file list {filelist} names no netlist")
    return names


def bist_run(folder, label, target):
    log = os.path.join(folder, "sim.log")
    text = read_log(log, f"BIST run log of {target}")
    verdict = re.search(r"^GATE (PASS|FAIL) (.*)$", text, re.M)
    done = re.search(r"^bist: done read (\d+) cycles after BIST_START, BIST_STATUS ([0-9a-fA-F]+)$", text, re.M)
    expect = re.search(r"^bist: expecting (.*)$", text, re.M)
    idcode = re.search(r"^bist: IDCODE and BIST_STATUS before the session$", text, re.M)
    if not verdict or not done or not expect or not idcode:
        raise SummaryError(f"BIST run log {log} lacks its verdict, its done line, its expectation or its TAP reads")
    fault = re.search(r"^bist: (bit \d+ of word \d+ of macro (\d+) \(([^)]*)\) stuck at [01])$", text, re.M)
    closed = re.search(r"^bist: ports closed for (\d+) cycles", text, re.M)
    enables = re.search(r"^bist: (\d+) changes of the memories' BIST enables, (\d+) with a read or write beside them",
                        text, re.M)
    status = int(done.group(2), 16)
    return {"label": label, "target": target, "log": shown(log), "verdict": verdict.group(1),
            "detail": verdict.group(2), "cycles": int(done.group(1)), "status": status,
            "expect": expect.group(1), "fault": fault.group(1) if fault else None,
            "fault_macro": int(fault.group(2)) if fault else None,
            "closed": int(closed.group(1)) if closed else None,
            "enables": (int(enables.group(1)), int(enables.group(2))) if enables else None,
            "netlists": netlists_of(os.path.join(folder, "files.f")),
            "flat": "SWP_FLAT_TOP" in open(os.path.join(folder, "files.f")).read()}


# RTL

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def balanced(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SummaryError("unbalanced parentheses in the RTL")


def split_top(text, separator=","):
    parts, depth, current = [], 0, ""
    for char in text:
        if char in "({[":
            depth += 1
        elif char in ")}]":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current.strip())
    return parts


def connections(text):
    found = {}
    for part in split_top(text):
        match = re.fullmatch(r"\.(\w+)\s*\((.*)\)", part.strip(), re.S)
        if match:
            found[match.group(1)] = " ".join(match.group(2).split())
    return found


class Module:
    def __init__(self, name, title, body, header):
        self.name = name
        self.title = title
        self.params = {}
        self.param_widths = {}
        self.ports = {}
        self.widths = {}
        self.assigns = {}
        self.registers = {}
        self.instances = {}
        self.body = body
        for match in re.finditer(r"\b(?:parameter|localparam)\s+(\[[^\]]*\]\s*)?(?:integer\s+|int\s+)?(\w+)\s*=\s*"
                                 r"([^,;)]+)", header + body):
            self.params.setdefault(match.group(2), match.group(3).strip())
            self.param_widths.setdefault(match.group(2), match.group(1))
        for match in re.finditer(r"\b(input|output|inout)\s+(?:wire|reg|logic)?\s*(?:signed\s*)?(\[[^\]]+\])?\s*(\w+)",
                                 header):
            self.ports[match.group(3)] = match.group(1)
            self.widths[match.group(3)] = match.group(2)
        for match in re.finditer(r"^\s*(?:wire|reg|logic)\s+(?:signed\s+)?(\[[^\]]+\])?\s*([^;]+);", body, re.M):
            for item in split_top(match.group(2)):
                declared = re.match(r"(\w+)\s*(?:=\s*(.+))?$", item, re.S)
                if declared:
                    self.widths.setdefault(declared.group(1), match.group(1))
                    if declared.group(2):
                        self.assigns[declared.group(1)] = " ".join(declared.group(2).split())
        for match in re.finditer(r"\bassign\s+(\w+)\s*=\s*([^;]+);", body):
            self.assigns[match.group(1)] = " ".join(match.group(2).split())
        for match in re.finditer(r"^\s*(\w+)\s*<=\s*([^;]+);", body, re.M):
            self.registers.setdefault(match.group(1), []).append(" ".join(match.group(2).split()))

    def find_instances(self, known):
        for match in re.finditer(r"(?<![\w.])(\w+)\s*(#\s*\()?", self.body):
            kind = match.group(1)
            if kind not in known and not kind.startswith("RM_"):
                continue
            index = match.end()
            overrides = {}
            if match.group(2):
                close = balanced(self.body, match.end() - 1)
                overrides = connections(self.body[match.end():close - 1])
                index = close
            named = re.match(r"\s*(\w+)\s*\(", self.body[index:])
            if not named:
                continue
            open_at = index + named.end() - 1
            close = balanced(self.body, open_at)
            self.instances[named.group(1)] = {"module": kind, "params": overrides,
                                              "pins": connections(self.body[open_at + 1:close - 1])}

    def value(self, expression, overrides=None):
        names = dict(self.params)
        names.update(overrides or {})
        text = expression
        for _ in range(8):
            text = literals(text)
            replaced = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: f"({names[match.group(0)]})"
                              if match.group(0) in names else match.group(0), text)
            if replaced == text:
                break
            text = replaced
        try:
            return int(eval(text, {"__builtins__": {}}))
        except Exception:
            raise SummaryError(f"cannot evaluate '{expression}' in {self.name}")

    def width(self, signal, overrides=None):
        if signal not in self.widths:
            raise SummaryError(f"{self.name} declares no {signal}")
        declared = self.widths[signal]
        if not declared:
            return 1
        high, low = declared.strip("[]").split(":")
        return abs(self.value(high, overrides) - self.value(low, overrides)) + 1


def literals(text):
    """Verilog's sized numbers as plain decimal numbers."""
    bases = {"b": 2, "d": 10, "h": 16, "o": 8}
    return re.sub(r"(?:\d+)?'([bdhoBDHO])([0-9a-fA-F_]+)",
                  lambda match: str(int(match.group(2).replace("_", ""), bases[match.group(1).lower()])), text)


def read_rtl(files):
    modules = {}
    for path in files:
        text = strip_comments(open(need(path, "RTL file")).read())
        raw = open(path).read()
        title = raw.splitlines()[0].lstrip("/ ").strip() if raw else ""
        for match in re.finditer(r"\bmodule\s+(\w+)", text):
            start = match.end()
            index = start
            params = re.match(r"\s*#\s*\(", text[start:])
            if params:
                index = balanced(text, start + params.end() - 1)
            ports = re.match(r"\s*\(", text[index:])
            if not ports:
                raise SummaryError(f"module {match.group(1)} in {path} has no port list")
            close = balanced(text, index + ports.end() - 1)
            end = text.index("endmodule", close)
            modules[match.group(1)] = Module(match.group(1), title, text[close:end], text[start:close])
    for module in modules.values():
        module.find_instances(modules)
    return modules


class Tracer:
    """Follow one bit back to the engine that drives it, through wires, registers and ports. A stack holds one
    (module, instance, parameters) entry a level, the top first."""

    def __init__(self, modules):
        self.modules = modules

    def part_width(self, level, part):
        module, overrides = self.modules[level[0]], level[2]
        part = part.strip()
        literal = re.fullmatch(r"(\d+)'[bdhoBDHO][0-9a-fA-FxXzZ_]+", part)
        if literal:
            return int(literal.group(1))
        repeat = re.fullmatch(r"\{\s*(\w+)\s*\{(.*)\}\s*\}", part, re.S)
        if repeat:
            return module.value(repeat.group(1), overrides) * self.part_width(level, repeat.group(2))
        if part.startswith("{"):
            return sum(self.part_width(level, item) for item in split_top(part[1:-1]))
        sliced = re.fullmatch(r"(\w+)\s*\[(.+)\]", part)
        if sliced:
            index = sliced.group(2)
            if "+:" in index:
                return module.value(index.split("+:")[1], overrides)
            if ":" in index:
                high, low = index.split(":")
                return abs(module.value(high, overrides) - module.value(low, overrides)) + 1
            return 1
        if re.fullmatch(r"[|&^!]\s*\w+", part):
            return 1
        if re.fullmatch(r"\w+", part):
            return module.width(part, overrides)
        raise SummaryError(f"cannot size '{part}' in {module.name}")

    def resolve(self, level, expression, bit):
        """(signal, bit), ('constant', None) or ('reduction', expression) for one bit of an expression."""
        module, overrides = self.modules[level[0]], level[2]
        text = expression.strip()
        while text.startswith("(") and balanced(text, 0) == len(text):
            text = text[1:-1].strip()
        if re.fullmatch(r"(\d+)?'?[bdhoBDHO]?[0-9a-fA-FxXzZ_]+", text) and not re.fullmatch(r"[A-Za-z_]\w*", text):
            return "constant", None
        if re.fullmatch(r"[|&^]\s*\w+", text):
            return "reduction", text
        operands = split_top(text, "&")
        if len(operands) == 2:
            vectors = [item for item in operands if not item.startswith("{")]
            if len(vectors) != 1:
                raise SummaryError(f"cannot follow '{expression}' in {module.name}")
            return self.resolve(level, vectors[0], bit)
        repeat = re.fullmatch(r"\{\s*(\w+)\s*\{(.*)\}\s*\}", text, re.S)
        if repeat:
            inner = repeat.group(2)
            return self.resolve(level, inner, bit % self.part_width(level, inner))
        if text.startswith("{") and text.endswith("}"):
            offset = 0
            for part in reversed(split_top(text[1:-1])):
                size = self.part_width(level, part)
                if bit < offset + size:
                    return self.resolve(level, part, bit - offset)
                offset += size
            raise SummaryError(f"bit {bit} lies beyond '{expression}' in {module.name}")
        sliced = re.fullmatch(r"(\w+)\s*\[(.+)\]", text)
        if sliced:
            index = sliced.group(2)
            if "+:" in index:
                return sliced.group(1), module.value(index.split("+:")[0], overrides) + bit
            if ":" in index:
                high, low = index.split(":")
                return sliced.group(1), min(module.value(high, overrides), module.value(low, overrides)) + bit
            return sliced.group(1), module.value(index, overrides)
        if re.fullmatch(r"[A-Za-z_]\w*", text):
            return text, bit
        raise SummaryError(f"cannot follow '{expression}' in {module.name}")

    def enter(self, stack, name):
        """The stack one level down, into instance name of the innermost module."""
        level = stack[-1]
        instance = self.modules[level[0]].instances[name]
        parent = self.modules[level[0]]
        overrides = {key: str(parent.value(value, level[2])) for key, value in instance["params"].items()}
        return stack + [(instance["module"], name, overrides)]

    def trace(self, stack, signal, bit, depth=0):
        if depth > 200:
            raise SummaryError(f"the trace of {signal}[{bit}] does not end")
        level = stack[-1]
        module = self.modules[level[0]]
        if signal in module.assigns:
            return self.step(stack, module.assigns[signal], bit, depth)
        values = module.registers.get(signal, [])
        drivers = sorted({value for value in values if self.resolve(level, value, 0)[0] != "constant"})
        if len(drivers) > 1:
            raise SummaryError(f"{self.path(stack)}: {signal} has several drivers")
        if drivers:
            return self.step(stack, drivers[0], bit, depth)
        if values:
            return {"kind": "state", "path": self.path(stack), "signal": signal}
        # An instance in a generate loop names its pins by the loop's index, which this reading can't follow, so
        # such an instance can only end the search with a failure
        unfollowed = []
        for name, instance in module.instances.items():
            child = self.modules.get(instance["module"])
            if not child:
                continue
            for port, expression in instance["pins"].items():
                if child.ports.get(port) != "output" or not re.search(rf"\b{signal}\b", expression):
                    continue
                try:
                    inner = self.enter(stack, name)
                    indexes = [index for index in range(self.part_width(inner[-1], port))
                               if self.resolve(level, expression, index) == (signal, bit)]
                except SummaryError as error:
                    unfollowed.append(f"{name}.{port}: {error}")
                    continue
                if not indexes:
                    continue
                if instance["module"] == "swp_mbist":
                    return {"kind": "engine", "path": self.path(inner), "port": port, "stack": inner}
                return self.trace(inner, port, indexes[0], depth + 1)
        if unfollowed:
            raise SummaryError(f"{self.path(stack) or module.name}: {signal}[{bit}] may come from "
                               f"{unfollowed[0]}")
        if module.ports.get(signal) == "input" and len(stack) > 1:
            parent = self.modules[stack[-2][0]]
            expression = parent.instances[level[1]]["pins"].get(signal)
            if expression is None:
                raise SummaryError(f"{self.path(stack)}: input {signal} is not connected")
            return self.step(stack[:-1], expression, bit, depth)
        raise SummaryError(f"{self.path(stack) or module.name}: nothing drives {signal}[{bit}]")

    def step(self, stack, expression, bit, depth):
        found, index = self.resolve(stack[-1], expression, bit)
        if found == "constant":
            return {"kind": "constant", "path": self.path(stack), "signal": expression}
        if found == "reduction":
            return {"kind": "reduction", "path": self.path(stack), "signal": index}
        return self.trace(stack, found, index, depth + 1)

    @staticmethod
    def path(stack):
        return "/".join(name for _, name, _ in stack[1:])


def concatenated(module, name):
    """The value of a parameter that is a concatenation of sized numbers and other parameters."""
    match = re.search(rf"\blocalparam\s+\[[^\]]+\]\s*{name}\s*=\s*\{{([^;]*)\}}\s*;", module.body)
    if not match:
        raise SummaryError(f"{module.name} gives no {name} as a concatenation")
    value = 0
    for part in split_top(match.group(1)):
        literal = re.fullmatch(r"(\d+)'([bdhoBDHO][0-9a-fA-F_]+)", part)
        if literal:
            width = int(literal.group(1))
        elif module.param_widths.get(part):
            high, low = module.param_widths[part].strip("[] ").split(":")
            width = module.value(high) - module.value(low) + 1
        else:
            raise SummaryError(f"cannot size '{part}' of {name} in {module.name}")
        value = (value << width) | module.value(part)
    return value


def stripe_count(width):
    count = 0
    while (2 << count) <= width:
        count += 1
    return count


def bist_map(modules, top):
    if top not in modules or "swp_tap" not in modules or "swp_mbist" not in modules:
        raise SummaryError(f"the RTL lacks {top}, swp_tap or swp_mbist")
    taps = [name for name, instance in modules[top].instances.items() if instance["module"] == "swp_tap"]
    if len(taps) != 1:
        raise SummaryError(f"{top} holds {len(taps)} TAPs")
    tap = modules["swp_tap"]
    codes = {name: tap.value(value) for name, value in tap.params.items()
             if name in ("IDCODE", "SCAN_MODE", "BIST_START", "BIST_STATUS")}
    if len(codes) != 4:
        raise SummaryError("swp_tap does not give the codes of IDCODE, SCAN_MODE, BIST_START and BIST_STATUS")
    march = re.match(r"March (\S+)", modules["swp_mbist"].title)
    if not march or march.group(1) not in MARCH_OPERATIONS:
        raise SummaryError(f"the engine's title '{modules['swp_mbist'].title}' names no march that this script counts")
    operations = MARCH_OPERATIONS[march.group(1)]
    tracer = Tracer(modules)
    stack = tracer.enter([(top, None, {})], taps[0])
    width = tap.width("status_value", stack[-1][2])
    bits = []
    for bit in range(width):
        bits.append(tracer.trace(stack, "status_value", bit))
    engine_module = modules["swp_mbist"]
    macros = []
    for bit, found in enumerate(bits):
        if found["kind"] != "engine":
            continue
        if found["port"] != "fail":
            raise SummaryError(f"status bit {bit} comes from the {found['port']} output of {found['path']}")
        engine = found["stack"][-1]
        address_bits = engine_module.value("ADDR_W", engine[2])
        data_bits = engine_module.value("DATA_W", engine[2])
        two_port = engine_module.value("TWO_PORT", engine[2]) != 0
        holder = modules[found["stack"][-2][0]]
        wrappers = [(name, instance) for name, instance in holder.instances.items()
                    if instance["module"].startswith("swp_sram_")]
        if len(wrappers) != 1:
            raise SummaryError(f"{found['path']} has {len(wrappers)} memory wrappers beside it, not one")
        wrapper_name, wrapper = wrappers[0]
        cells = [instance["module"] for instance in modules[wrapper["module"]].instances.values()
                 if instance["module"].startswith("RM_")]
        if len(cells) != 1:
            raise SummaryError(f"wrapper {wrapper['module']} holds {len(cells)} macros, not one")
        size = re.search(r"_(\d+)x(\d+)_", cells[0])
        words = 1 << address_bits
        if not size or (int(size.group(1)), int(size.group(2))) != (words, data_bits):
            raise SummaryError(f"{found['path']} tests {words}x{data_bits}, but its wrapper holds {cells[0]}")
        backgrounds = stripe_count(data_bits) + 1
        memory = found["path"].rsplit("/", 1)[0]
        memory = f"{memory}/{wrapper_name}" if memory != found["path"] else wrapper_name
        macros.append({"bit": bit, "flag": len(macros), "engine": found["path"], "memory": memory,
                       "cell": cells[0], "words": words, "width": data_bits, "two_port": two_port,
                       "backgrounds": backgrounds, "march": march.group(1),
                       "cycles": operations * words * backgrounds})
    others = [(bit, found) for bit, found in enumerate(bits) if found["kind"] != "engine"]
    return {"codes": codes, "width": width, "macros": macros, "others": others, "operations": operations,
            "idcode": concatenated(tap, "ID_VALUE")}


# Page

def table(headers, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def flags(status, count):
    return [macro for macro in range(count) if status >> (2 + macro) & 1]


def write_page(path, inputs, partition, top, quad_scan, top_scan, bist, runs):
    quad_balance = balance([chain["flops"] for chain in partition.values()])
    top_balance = balance([chain["flops"] for chain in top.values()])
    count = len(bist["macros"])
    longest = max(bist["macros"], key=lambda macro: macro["cycles"])
    shortest = min(bist["macros"], key=lambda macro: macro["cycles"])
    codes = bist["codes"]
    lines = ["Scan chains and memory BIST", "===========================", "",
             "This page is generated by ``scripts/chain_summary.py`` (``make chains-summary``) from the chain lists "
             "that the layout flows wrote, the RTL and the logs of the netlist simulations, as they stood in the "
             "build. Change the script or its inputs, not the page. It read these files:", ""]
    lines += [f"- ``{shown(item)}``" for item in inputs] + [""]

    # Chains
    lines += ["Scan chains", "-----------", "",
              f"Each partition has {quad_balance['count']} chains and the top has {top_balance['count']}. A top "
              "chain enters its partition at the partition's scan input, runs through one partition chain and "
              "that chain's lockup latch, and then through its share of the top's flops. Where it passes from "
              "``clk`` to ``reg_clk`` flops a lockup latch sits between them, and a lockup latch on the last "
              "flop's clock drives the scan output. Each latch is open while its clock is low.", ""]
    rows = []
    for name, figures in (("``swp_quad``", quad_balance), ("``swp_top``", top_balance)):
        rows.append([name, figures["count"], f"{figures['min']:,}", f"{figures['max']:,}", f"{figures['mean']:.1f}",
                     f"{figures['deviation']:.2f}% ({'met' if figures['balanced'] else 'missed'})",
                     f"{figures['max']:,} ({'met' if figures['short'] else 'missed'})"])
    lines += table(["Level", "Chains", "Shortest", "Longest", "Mean",
                    f"Largest deviation from the mean, target {BALANCE_PCT:g}%",
                    f"Longest chain, target {MAX_FLOPS:,}"], rows)

    lines += ["Partition chains", "~~~~~~~~~~~~~~~~", "",
              "Every partition chain runs on ``clk`` from its scan input to its scan output.", ""]
    rows = []
    for chain, entry in sorted(partition.items()):
        result = quad_scan["chains"][chain]
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", f"{entry['flops']:,}",
                     ", ".join(f"``{name}``" for name in entry["lockups"]),
                     f"{result['differ']} of {result['bits']} bits differ"])
    lines += table(["Chain", "Scan input", "Scan output", "Flops", "Lockup latch", "Shift run"], rows)

    lines += ["Top chains", "~~~~~~~~~~", "",
              "The lockup latches are listed in chain order, each with the clock that opens it.", ""]
    rows = []
    for chain, entry in sorted(top.items()):
        result = top_scan["chains"][chain]
        rows.append([chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``",
                     f"``{entry['partition']}`` chain {entry['quad_chain']}, {entry['quad_flops']:,}",
                     f"{entry['top_flops']:,}", f"{entry['flops']:,}", f"``{entry['start_clock']}``",
                     f"``{entry['end_clock']}``",
                     ", ".join(f"``{name.split(' ')[0]}`` {name.split(' ')[1]}" for name in entry["lockups"]),
                     f"{result['differ']} of {result['bits']} bits differ"])
    lines += table(["Chain", "Scan input", "Scan output", "Partition part, flops", "Top flops", "Flops",
                    "Clock at the input", "Clock at the output", "Lockup latches", "Shift run"], rows)

    # BIST
    lines += ["Memory BIST", "-----------", "",
              f"Each of the {count} macros has its own march {longest['march']} engine, which makes "
              f"{bist['operations']} accesses to every word for each data background: a solid one and one "
              "stripe pattern for each power of two below the width. All engines start together, so a session "
              f"lasts as long as the longest march, {longest['cycles']:,} cycles of ``clk`` "
              f"(``{longest['memory']}``). The shortest takes {shortest['cycles']:,} "
              f"(``{shortest['memory']}``). The macro number is the one that the netlist BIST runs use.", ""]
    rows = []
    for macro in bist["macros"]:
        rows.append([macro["flag"], macro["bit"], f"``{macro['memory']}``", f"``{macro['cell']}``",
                     f"{macro['words']} x {macro['width']}, {'two ports' if macro['two_port'] else 'one port'}",
                     f"``{macro['engine']}``", macro["backgrounds"], f"{macro['cycles']:,}"])
    lines += table(["Macro", "Status bit", "Memory", "Cell", "Words x bits", "Engine", "Backgrounds",
                    "March cycles"], rows)

    described = []
    for bit, found in bist["others"]:
        if found["kind"] == "reduction":
            described.append(f"bit {bit} is the OR of the fail flags (``{found['signal']}`` in ``{found['path']}``)")
        elif found["kind"] == "state":
            described.append(f"bit {bit} comes from ``{found['signal']}`` of ``{found['path']}``")
        else:
            described.append(f"bit {bit} is tied to ``{found['signal']}`` in ``{found['path']}``")
    first, last = bist["macros"][0]["bit"], bist["macros"][-1]["bit"]
    if [macro["bit"] for macro in bist["macros"]] != list(range(first, last + 1)):
        raise SummaryError("the fail flags do not stand in consecutive bits of BIST_STATUS")
    lines += [f"The TAP instruction ``BIST_START`` (0x{codes['BIST_START']:X}) starts a session each time the TAP "
              f"passes through Run-Test/Idle with it. ``BIST_STATUS`` (0x{codes['BIST_STATUS']:X}) captures "
              f"{bist['width']} bits, in which {', '.join(described)}, and bits {last} to {first} are the fail "
              f"flags in the table. ``IDCODE`` (0x{codes['IDCODE']:X}) reads 0x{bist['idcode']:08X} and "
              f"``SCAN_MODE`` is 0x{codes['SCAN_MODE']:X}.", ""]

    # Simulations
    lines += ["Netlist simulations", "-------------------", "",
              "The scan runs shift a random pattern through every chain and compare each scan output with its "
              "input one chain length later. The BIST runs read ``IDCODE`` and ``BIST_STATUS`` through the TAP, "
              "start a session with ``BIST_START`` under traffic and read ``BIST_STATUS`` until done is set.", ""]
    rows = []
    for level, result in (("``swp_quad``", quad_scan), ("``swp_top``", top_scan)):
        rows.append([level, len(result["chains"]), f"{sum(chain['flops'] for chain in result['chains'].values()):,}",
                     result["mode"], f"{result['shifts']:,} at {result['period']} ns",
                     sum(chain["misplaced"] for chain in result["chains"].values()),
                     f"{result['verdict']}: {result['detail']}"])
    lines += table(["Scan run", "Chains", "Flops", "Test mode", "Shifts", "Flops misplaced", "Result"], rows)
    rows = []
    for run in runs:
        status = run["status"]
        set_flags = flags(status, count)
        reading = f"0x{status:05X}: done" if status & 1 else f"0x{status:05X}: not done"
        if set_flags:
            reading += ", any fail, macro " + ", ".join(str(flag) for flag in set_flags)
        elif status & 2:
            reading += ", any fail without a flag"
        netlist = "final, flat" if run["flat"] else "synthesized"
        enables = "not watched" if not run["enables"] else f"{run['enables'][0]}, {run['enables'][1]} beside an access"
        rows.append([f"``make {run['target']}``", f"{netlist} (``{run['netlists'][0]}``)", run["fault"] or "none",
                     f"{run['cycles']:,}", reading, enables, run["verdict"]])
    lines += table(["BIST run", "Top netlist", "Fault", "Cycles from BIST_START to done", "BIST_STATUS",
                    "BIST enable changes", "Result"], rows)
    for run in [run for run in runs if run["fault"]]:
        alone = flags(run["status"], count) == [run["fault_macro"]]
        lines += [f"With {run['fault']}, ``make {run['target']}`` read the fail flag of macro {run['fault_macro']} "
                  f"{'alone' if alone else 'among others'}, and the bench "
                  f"{'passed' if run['verdict'] == 'PASS' else 'failed'}.", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--quad-chains", required=True)
    parser.add_argument("--top-chains", required=True)
    parser.add_argument("--design", required=True, help="the top's design description, which lists its RTL")
    parser.add_argument("--quad-scan", required=True, help="log of the partition's scan run")
    parser.add_argument("--top-scan", required=True, help="log of the top's scan run")
    parser.add_argument("--bist", action="append", required=True, metavar="TARGET=FOLDER",
                        help="a BIST run's make target and folder, in the order the page lists them")
    parser.add_argument("--lockup", default="sg13g2_dllrq_1", help="the lockup latch's cell")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        say(f"reading the chain lists {args.quad_chains} and {args.top_chains}")
        partition = partition_chains(args.quad_chains, args.lockup)
        design = json.load(open(need(args.design, "design description")))
        top = top_chains(args.top_chains, args.lockup, "swp_quad", partition)
        say(f"{len(partition)} partition chains and {len(top)} top chains")
        say(f"reading the scan runs {args.quad_scan} and {args.top_scan}")
        quad_scan = scan_run(args.quad_scan, "partition", partition)
        top_scan = scan_run(args.top_scan, "top", top)
        files = [os.path.join(ROOT, name) for name in design["files"]]
        say(f"tracing BIST_STATUS to the engines through {len(files)} RTL files")
        bist = bist_map(read_rtl(files), design["top"])
        say(f"{len(bist['macros'])} macros, longest march {max(m['cycles'] for m in bist['macros'])} cycles")
        runs = []
        for item in args.bist:
            if "=" not in item:
                raise SummaryError(f"--bist {item} is not TARGET=FOLDER")
            target, folder = item.split("=", 1)
            runs.append(bist_run(folder, target, target))
            say(f"{target}: {runs[-1]['verdict']}, done after {runs[-1]['cycles']} cycles, "
                f"BIST_STATUS {runs[-1]['status']:05X}")
        inputs = [args.quad_chains, args.top_chains, args.design, args.quad_scan, args.top_scan]
        inputs += [os.path.join(item.split("=", 1)[1], "sim.log") for item in args.bist]
        write_page(args.out, inputs, partition, top, quad_scan, top_scan, bist, runs)
    except (SummaryError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"FAIL {SCRIPT}: {error}", flush=True)
        return 1
    print(f"PASS {SCRIPT}: wrote {args.out}", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
