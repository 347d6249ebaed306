#!/usr/bin/env python3
"""Scan chains of the final netlists, traced and judged after a shift simulation."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_?]+)|(\d+)"
                   r"|(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
REPORT = re.compile(r"^scan: chain scan_in\[(\d+)\] to scan_out\[(\d+)\], (\d+) flops of (\S+)", re.M)
MARGIN = 16


class Unreadable(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.loads = defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Parser:
    """Structural Verilog as the layout flow writes it."""

    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.at = 0
        self.path = path

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else (None, None)

    def take(self, kind=None, value=None):
        item = self.peek()
        if item[0] is None or (kind and item[0] != kind) or (value is not None and item[1] != value):
            raise Unreadable(f"{self.path}: expected {value or kind} at token {self.at}, found {item[1]!r}")
        self.at += 1
        return item[1]

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            self.take("name", "module")
            module = Module(self.take("name"))
            self.skip_to(";")
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("name", "endmodule")
            found[module.name] = module
        return found

    def skip_to(self, symbol):
        while self.take() != symbol:
            pass

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take()
        msb = self.take("number")
        self.take("symbol", ":")
        lsb = self.take("number")
        self.take("symbol", "]")
        return msb, lsb

    def statement(self, module):
        keyword = self.take("name")
        if keyword in ("input", "output", "inout", "wire"):
            span = self.range()
            while True:
                name = self.take("name")
                if span:
                    module.ranges[name] = span
                if keyword != "wire":
                    module.directions[name] = keyword
                if self.take("symbol") == ";":
                    return
        if keyword == "assign":
            raise Unreadable(f"{self.path}: assign statements are not expected in a layout netlist")
        instance = Instance(keyword, self.take("name"), {})
        self.take("symbol", "(")
        while self.peek()[1] != ")":
            self.take("symbol", ".")
            pin = self.take("name")
            self.take("symbol", "(")
            instance.pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take("symbol", ")")
            if self.peek()[1] == ",":
                self.take()
        self.take("symbol", ")")
        self.take("symbol", ";")
        module.instances.append(instance)

    def expression(self, module):
        if self.peek()[1] == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take("symbol") == "}":
                    return bits
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return [f"'{value}"]
        name = self.take("name")
        if self.peek()[1] == "[":
            self.take()
            index = self.take("number")
            self.take("symbol", "]")
            return [f"{name}[{index}]"]
        return module.bits(name)


def read_netlist(path):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise Unreadable(str(error))
    return Parser(text, path).modules()


def index_loads(module, children):
    """Inputs on each net bit, with the bit's place in a child's bus pin."""
    for instance in module.instances:
        child = children.get(instance.cell)
        for pin, bits in instance.pins.items():
            if child is not None:
                if child.directions.get(pin) != "input":
                    continue
                indices = [int(re.search(r"\[(\d+)\]$", bit).group(1)) for bit in child.bits(pin)] \
                    if pin in child.ranges else [None]
                if len(indices) != len(bits):
                    raise Unreadable(f"{instance.name}.{pin}: {len(bits)} bits for a pin of {len(indices)}")
                for bit, index in zip(bits, indices):
                    module.loads[bit].append((instance, pin, index))
            elif pin not in ("Q", "X", "Y") and len(bits) == 1:
                module.loads[bits[0]].append((instance, pin, None))


def successors(module, net, parity, child_pin):
    """Chain elements that a net reaches through buffers and inverters."""
    found = []
    waiting = [(net, parity)]
    seen = set()
    while waiting:
        net, parity = waiting.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net) and module.directions.get("scan_out") == "output":
            found.append(("port", net, parity))
        for instance, pin, index in module.loads.get(net, ()):
            if BUFFER.match(instance.cell) and pin == "A":
                waiting.append((instance.pins["X"][0], parity))
            elif INVERTER.match(instance.cell) and pin == "A":
                waiting.append((instance.pins["Y"][0], parity ^ 1))
            elif SCAN_FLOP.match(instance.cell) and pin == "SCD":
                found.append(("flop", instance, parity))
            elif pin == child_pin and index is not None:
                found.append(("child", instance, index, parity))
    return found


def trace(module, start, child, child_chains):
    """Flops from one scan input to a scan output, through the children's chains."""
    net = start
    parity = 0
    flops = []
    while True:
        found = successors(module, net, parity, "scan_in")
        if len(found) != 1:
            what = "ends" if not found else f"forks to {len(found)} places"
            return {"traced": len(flops), "parity": parity, "end": None, "flops": flops,
                    "problem": f"the chain {what} at net {net} after {len(flops)} flops"}
        step = found[0]
        if step[0] == "port":
            return {"traced": len(flops), "parity": step[2], "end": int(step[1][9:-1]), "flops": flops,
                    "problem": None}
        if step[0] == "flop":
            instance, parity = step[1], step[2]
            if instance.name in flops:
                return {"traced": len(flops), "parity": parity, "end": None, "flops": flops,
                        "problem": f"the chain loops at {instance.name}"}
            flops.append(instance.name)
            net = instance.pins["Q"][0]
            continue
        instance, index, parity = step[1], step[2], step[3]
        inner = child_chains[index]
        if inner["problem"]:
            return {"traced": len(flops), "parity": parity, "end": None, "flops": flops,
                    "problem": f"{instance.name} chain {index}: {inner['problem']}"}
        flops += [f"{instance.name}/{name}" for name in inner["flops"]]
        parity ^= inner["parity"]
        net = instance.pins["scan_out"][child.bits("scan_out").index(f"scan_out[{inner['end']}]")]


def chain_ports(module):
    if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
        raise Unreadable(f"{module.name} has no scan_in and scan_out buses")
    return sorted(int(bit[8:-1]) for bit in module.bits("scan_in"))


def read_report(path):
    try:
        with open(path) as log:
            text = log.read()
    except OSError as error:
        raise Unreadable(str(error))
    lengths = {int(first): int(length) for first, last, length, _ in REPORT.findall(text) if first == last}
    if not lengths:
        raise Unreadable(f"{path}: no chain report of the stitching")
    return lengths


def expect(arguments):
    lane_modules = read_netlist(arguments.lane)
    top_modules = read_netlist(arguments.top)
    lane = lane_modules.get("hib_lane")
    top = top_modules.get("hib")
    if lane is None or top is None:
        raise Unreadable("the netlists hold no hib_lane or no hib module")
    index_loads(lane, {})
    index_loads(top, {"hib_lane": lane})
    lane_report = read_report(arguments.lane_report)
    top_report = read_report(arguments.top_report)

    # The top's chains 4n to 4n+3 run through the chains of lane n
    result = {}
    lane_chains = {}
    for chain in chain_ports(lane):
        found = trace(lane, f"scan_in[{chain}]", None, {})
        found.update(chain=chain, through=None, stitched=lane_report.get(chain))
        lane_chains[chain] = found
    result["hib_lane"] = lane_chains

    top_chains = {}
    per_lane = len(lane_chains)
    for chain in chain_ports(top):
        found = trace(top, f"scan_in[{chain}]", lane, lane_chains)
        through = sorted({name.split("/")[0] for name in found["flops"] if "/" in name})
        if chain < 4 * per_lane:
            planned = f"u_lane{chain // per_lane}"
            inner = lane_report.get(chain % per_lane)
            stitched = None if inner is None else inner + top_report.get(chain, 0)
            if through != [planned] and not found["problem"]:
                found["problem"] = f"the chain runs through {', '.join(through) or 'no lane'}, not {planned}"
        else:
            planned = None
            stitched = top_report.get(chain)
            if through and not found["problem"]:
                found["problem"] = f"the chain runs through {', '.join(through)}"
        found.update(chain=chain, through=planned, stitched=stitched)
        top_chains[chain] = found
    result["hib"] = top_chains

    # Every scan flop of a level lies on exactly one chain
    counts = {}
    for level, module, chains in (("hib_lane", lane, lane_chains), ("hib", top, top_chains)):
        flops = {instance.name for instance in module.instances if SCAN_FLOP.match(instance.cell)}
        on_chains = [name for found in chains.values() for name in found["flops"] if "/" not in name]
        counts[level] = {"scan flops": len(flops), "on chains": len(on_chains),
                         "distinct": len(set(on_chains) & flops)}
    for found in list(lane_chains.values()) + list(top_chains.values()):
        del found["flops"]
    with open(arguments.out, "w") as output:
        json.dump({"chains": result, "counts": counts}, output, indent=1)
    for level, chains in result.items():
        for chain, found in sorted(chains.items()):
            print(f"{level} chain {chain}: stitched {found['stitched']}, traced {found['traced']}"
                  + (f" through {found['through']}" if found["through"] else "")
                  + (f", {found['problem']}" if found["problem"] else ""))
    return 0


def read_shift(path):
    """Scan inputs and outputs of each cycle, as bit strings with the chain 0 bit last."""
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except OSError as error:
        raise Unreadable(str(error))
    rows = []
    done = False
    for line in lines:
        if line.startswith("SHIFT "):
            words = line.split()
            if len(words) != 4 or int(words[1]) != len(rows):
                raise Unreadable(f"{path}: unparsed line {line!r}")
            rows.append((words[2], words[3]))
        elif line.startswith("SHIFT-DONE"):
            done = True
    if not done or not rows:
        raise Unreadable(f"{path}: the shift simulation did not finish")
    return rows


def judge_chain(rows, chain, expected, parity):
    """Bits that arrive as sent, and the delay that the pattern shows."""
    sent = [row[0][-1 - chain] for row in rows]
    seen = [row[1][-1 - chain] for row in rows]

    def as_sent(cycle, delay):
        bit = sent[cycle - delay]
        return bit in "01" and seen[cycle] == str(int(bit) ^ parity)

    def arrives(delay):
        return all(as_sent(cycle, delay) for cycle in range(delay, len(rows)))

    compared = max(0, len(rows) - expected)
    misses = sum(not as_sent(cycle, expected) for cycle in range(expected, len(rows)))
    shown = next((delay for delay in range(len(rows) // 2) if arrives(delay)), None)
    return compared, misses, shown


def judge(arguments):
    with open(arguments.chains) as source:
        expected = json.load(source)
    failed = False
    tally = {False: 0, True: 0}
    counts = expected["counts"]
    for level in ("hib_lane", "hib"):
        count = counts[level]
        good = count["scan flops"] == count["on chains"] == count["distinct"]
        failed |= not good
        print(f"{'PASS' if good else 'FAIL'}  {level}: {count['on chains']} flops on chains, "
              f"{count['distinct']} distinct, of {count['scan flops']} scan flops")

    for level, log in (("hib_lane", arguments.lane_log), ("hib", arguments.top_log)):
        rows = read_shift(log)
        chains = expected["chains"][level]
        if len(rows[0][0]) != len(chains):
            raise Unreadable(f"{log}: {len(rows[0][0])} scan inputs for {len(chains)} chains")
        for key in sorted(chains, key=int):
            found = chains[key]
            chain = int(key)
            problems = []
            if found["problem"]:
                problems.append(found["problem"])
            if found["stitched"] is None:
                problems.append("no length in the stitching report")
            elif found["traced"] != found["stitched"]:
                problems.append("traced length differs from the stitched one")
            length = found["stitched"] or found["traced"]
            if len(rows) < 2 * length + MARGIN:
                problems.append(f"{len(rows)} cycles are too few")
            compared, misses, shown = judge_chain(rows, chain, length, found["parity"])
            if misses:
                problems.append(f"{misses} bits differ")
            if shown != length:
                problems.append(f"the pattern arrives after {shown} flops" if shown is not None
                                else "the pattern arrives after no delay")
            failed |= bool(problems)
            tally[bool(problems)] += 1
            place = f" ({found['through']})" if found["through"] else ""
            print(f"{'FAIL' if problems else 'PASS'}  {level} chain {chain}{place}: stitched {found['stitched']}, "
                  f"traced {found['traced']}, shifted {'none' if shown is None else shown}, "
                  f"{compared - misses} of {compared} bits as sent"
                  + ("" if not problems else ": " + "; ".join(problems)))
    print(f"chains: {tally[False]} passed, {tally[True]} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("expect", help="trace the chains of both netlists")
    first.add_argument("--lane", required=True, help="the lane's final netlist")
    first.add_argument("--top", required=True, help="the top's final netlist")
    first.add_argument("--lane-report", required=True, help="the lane's log of the stitching stage")
    first.add_argument("--top-report", required=True, help="the top's log of the stitching stage")
    first.add_argument("--out", required=True, help="the chains, as JSON")
    second = steps.add_parser("judge", help="compare the shifted patterns with the chains")
    second.add_argument("--chains", required=True)
    second.add_argument("--lane-log", required=True, help="log of the lane's shift simulation")
    second.add_argument("--top-log", required=True, help="log of the top's shift simulation")
    arguments = parser.parse_args()
    try:
        return expect(arguments) if arguments.step == "expect" else judge(arguments)
    except (Unreadable, KeyError, ValueError) as error:
        print(f"FAIL  {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
