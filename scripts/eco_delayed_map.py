#!/usr/bin/env python3
"""Maps ECO 2, the delayed-coincidence filter, onto a routed level of release
2.0: finds the nets that the new logic reads by their function, chooses
unused spares beside them, proves the edited cones against the patched
function over every value of their inputs, and writes the edits for the
metal-only ECO stage."""

import argparse
import json
import re
import sys
from pathlib import Path

import numpy as np

from netlist_function import Library, Netlist

SPARE = re.compile(r"^spare_")
FLOP = "sg13g2_sdfrbpq_1"
MASTERS = {"inv": "sg13g2_inv_1", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1",
           "a21oi": "sg13g2_a21oi_1", "o21ai": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1",
           "buf": "sg13g2_buf_8", "flop": FLOP}
OUTPUT = {"inv": "Y", "nand2": "Y", "nor2": "Y", "a21oi": "Y", "o21ai": "Y", "mux2": "X", "buf": "X", "flop": "Q"}
NET_PREFIX = "eco_delayed_"
MAX_FANOUT = 8
CREDIT_REGISTERS = re.compile(r"^u_ingress\.(in_flight\[\d+\]|credit_ok)\$")


def fail(message):
    sys.exit(f"eco_delayed_map: {message}")


def read_places(def_path):
    """Instance -> (master, x, y) in um, from the DEF's components."""
    text = Path(def_path).read_text()
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in pattern.finditer(text[start:end]):
        name = match.group(1).replace("\\", "")
        places[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    pin_section = text[text.index("\nPINS"):text.index("\nEND PINS")]
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET\s+\S+.*?PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pin_section, re.S):
        pins[match.group(1).replace("\\", "")] = (int(match.group(2)) / units, int(match.group(3)) / units)
    return places, pins


def shut_in(def_path, lefs, tech_lef):
    """Spares with an unconnected signal pin (a gate's output) under the Metal2
    wire of a net that has wire on a held layer. Such a net stays as it is
    while the ECO is routed, and Metal2 runs across the cells' Metal1 pins,
    so a pin under it has no via left to reach it."""
    import spare_check
    layout = spare_check.Layout(def_path, spare_check.Library(lefs, tech_lef))
    text = Path(def_path).read_text()
    units = layout.dbu
    half = float(re.search(r"LAYER Metal2\b.*?WIDTH\s+([\d.]+)", Path(tech_lef).read_text(), re.S).group(1)) / 2
    wires = []
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in nets.split("\n    - ")[1:]:
        if not re.search(r"(?:ROUTED|FIXED|NEW) (?:Metal4|Metal5|TopMetal1|TopMetal2)\b|\b(?:Via3|Via4|TopVia)", entry):
            continue
        for statement in re.findall(r"(?:ROUTED|FIXED|NEW) Metal2 ([^\n]*)", entry):
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", statement.split("RECT")[0]):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires.append((min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
    shut = {}
    for instance, component in layout.components.items():
        if not SPARE.match(instance):
            continue
        for pin in layout.library.signal_pins(component["master"]):
            # A pin already on a net was reached by its old route, whose
            # access stays free once that route is taken up
            if (instance, pin) in layout.net_of:
                continue
            box = layout.pin_box(instance, pin)
            if box and any(w[0] < box[2] and box[0] < w[2] and w[1] < box[3] and box[1] < w[3] for w in wires):
                shut.setdefault(instance, []).append(pin)
    return shut


class Design:
    """The level's netlist with places, loads and the free spares."""

    def __init__(self, netlist_path, def_path, liberty, shut=None):
        self.netlist = Netlist(netlist_path, Library(liberty))
        self.places, self.port_places = read_places(def_path)
        self.shut = shut or {}
        self.loads = {}
        for instance, pins in self.netlist.pins.items():
            for pin, net in pins.items():
                if self.netlist.driver.get(net) != (instance, pin):
                    self.loads.setdefault(net, []).append((instance, pin))
        self.free = {}
        for instance, cell in self.netlist.cells.items():
            if not SPARE.match(instance) or cell not in MASTERS.values():
                continue
            output = self.netlist.pins[instance].get(OUTPUT[self.kind_of(cell)])
            functional = [load for load in self.loads.get(output, []) if load[1] != "SCD"]
            if not functional and instance not in self.shut:
                self.free.setdefault(cell, set()).add(instance)
        self.used = []

    @staticmethod
    def kind_of(cell):
        return next(kind for kind, master in MASTERS.items() if master == cell)

    def register(self, name):
        matches = [instance for instance in self.netlist.cells
                   if instance.startswith(name + "$") and "Q" in self.netlist.pins[instance]]
        if len(matches) != 1:
            fail(f"register {name}: {len(matches)} instances")
        return matches[0]

    def q(self, name):
        return self.netlist.pins[self.register(name)]["Q"]

    def place(self, instance):
        if instance in self.places:
            return self.places[instance][1:]
        return self.port_places[instance]

    def net_place(self, net):
        """Centre of a net's driver and loads."""
        points = []
        driver = self.netlist.driver.get(net)
        if driver:
            points.append(self.place(driver[0]))
        elif net in self.port_places:
            points.append(self.port_places[net])
        points += [self.place(instance) for instance, _ in self.loads.get(net, []) if instance in self.places]
        if not points:
            fail(f"net {net} has no place")
        return tuple(np.mean(points, axis=0))

    def take(self, kind, near):
        """The free spare of a kind nearest to a point."""
        master = MASTERS[kind]
        candidates = sorted(self.free.get(master, ()),
                            key=lambda name: abs(self.places[name][1] - near[0]) + abs(self.places[name][2] - near[1]))
        if not candidates:
            fail(f"no free {master} left")
        chosen = candidates[0]
        self.free[master].remove(chosen)
        return chosen


def table(count, function):
    index = np.arange(1 << count, dtype=np.uint64)
    bits = [((index >> np.uint64(k)) & np.uint64(1)).astype(np.int64) for k in range(count)]
    return np.packbits(np.asarray(function(bits)).astype(np.uint8) & 1)


def find(design, label, variables, function, polarity="true", required=True):
    """The net equal to a function of register outputs, in the polarity asked
    for; a net driven by logic before one driven by a buffer."""
    netlist = design.netlist
    expected = table(len(variables), function)
    support = [alias for aliases in variables for alias in aliases]
    cone = sorted(netlist.forward_cone(support, levels=8) | set(support))
    values = netlist.evaluate(variables, cone)
    matches = []
    for net, value in values.items():
        if value is None:
            continue
        if polarity == "true" and np.array_equal(value, expected):
            pass
        elif polarity == "complement" and np.array_equal(value ^ np.uint8(0xFF), expected):
            pass
        else:
            continue
        driver = netlist.driver.get(net)
        buffered = driver is not None and netlist.cells[driver[0]].startswith("sg13g2_buf")
        matches.append((buffered, net))
    if not matches:
        if required:
            fail(f"{label}: no net has this function ({polarity})")
        return None
    matches.sort()
    net = matches[0][1]
    print(f"{label}: {net} ({polarity}), proved over all {1 << len(variables)} values of "
          f"{len(variables)} inputs, {len(matches)} nets match")
    return net


class Edits:
    """The new logic by role, then the spares that carry it and the standing
    pins that move, in the order the ECO stage applies them."""

    def __init__(self, design):
        self.design = design
        self.roles = {}
        self.moves = []
        self.weights = {}
        self.anchors = {}
        self.assigned = {}

    def use(self, role, kind, inputs, purpose):
        """A gate or flop of a kind with its inputs on the given nets (a new
        gate's output, or '@role' for a flop's Q, which already leads to the
        next flop of its scan chain). Returns the output's name."""
        if role in self.roles:
            fail(f"role {role} twice")
        self.roles[role] = {"kind": kind, "inputs": dict(inputs), "purpose": purpose}
        return "@" + role if kind == "flop" else NET_PREFIX + re.sub(r"\W+", "_", role)

    def connect(self, role, pin, net):
        self.roles[role]["inputs"][pin] = net

    def move(self, instance, pin, net, purpose):
        old = self.design.netlist.pins[instance][pin]
        self.moves.append({"instance": instance, "pin": pin, "from": old, "to": net, "purpose": purpose})

    def output(self, role):
        kind = self.roles[role]["kind"]
        return "@" + role if kind == "flop" else NET_PREFIX + re.sub(r"\W+", "_", role)

    # Placement: each role on a free spare of its kind, so that the touched
    # nets are short, the weighted ones first
    def nets(self):
        """Touched net -> its standing cells and ports, and the roles on it."""
        design = self.design
        nets = {}

        def entry(net):
            if net not in nets:
                fixed = []
                if not net.startswith(NET_PREFIX) and not net.startswith("@"):
                    driver = design.netlist.driver.get(net)
                    if driver:
                        fixed.append(design.place(driver[0]))
                    elif net in design.port_places:
                        fixed.append(design.port_places[net])
                    fixed += [design.place(instance) for instance, _ in design.loads.get(net, [])
                              if instance in design.places and not SPARE.match(instance)]
                nets[net] = {"fixed": fixed, "roles": []}
            return nets[net]

        for role, spec in self.roles.items():
            for net in spec["inputs"].values():
                entry(net)["roles"].append(role)
            entry(self.output(role))["roles"].append(role)
        for move in self.moves:
            entry(move["to"])["fixed"].append(design.place(move["instance"]))
        return nets

    def cost(self, nets, assigned):
        design = self.design
        total = 0.0
        for net, info in nets.items():
            points = list(info["fixed"]) + [design.places[assigned[role]][1:] for role in info["roles"]
                                            if role in assigned]
            if len(points) < 2:
                continue
            xs, ys = zip(*points)
            total += self.weights.get(net, 1.0) * ((max(xs) - min(xs)) + (max(ys) - min(ys)))
        for role, (point, weight) in self.anchors.items():
            if role in assigned:
                place = design.places[assigned[role]][1:]
                total += weight * (abs(place[0] - point[0]) + abs(place[1] - point[1]))
        return total

    def place(self):
        """Roles with an anchor first, then each role beside what it connects
        to, then single moves and swaps while the weighted wire shrinks."""
        design = self.design
        nets = self.nets()
        free = {master: set(names) for master, names in design.free.items()}
        assigned = {}
        pending = list(self.roles)
        while pending:
            def known(role):
                spec = self.roles[role]
                points = [self.anchors[role][0]] if role in self.anchors else []
                for net in list(spec["inputs"].values()) + [self.output(role)]:
                    points += nets[net]["fixed"]
                    points += [design.places[assigned[other]][1:] for other in nets[net]["roles"] if other in assigned]
                return points
            role = max(pending, key=lambda name: (name in self.anchors, len(known(name))))
            pending.remove(role)
            points = known(role) or [p for info in nets.values() for p in info["fixed"]]
            target = tuple(np.mean(points, axis=0))
            master = MASTERS[self.roles[role]["kind"]]
            if not free.get(master):
                fail(f"no free {master} left for {role}")
            choice = min(free[master], key=lambda name: abs(design.places[name][1] - target[0])
                         + abs(design.places[name][2] - target[1]))
            free[master].remove(choice)
            assigned[role] = choice
        best = self.cost(nets, assigned)
        improved = True
        while improved:
            improved = False
            for role, spec in self.roles.items():
                master = MASTERS[spec["kind"]]
                current = assigned[role]
                options = sorted(free[master]) + [assigned[other] for other in self.roles
                                                  if other != role and self.roles[other]["kind"] == spec["kind"]]
                for option in options:
                    trial = dict(assigned)
                    swapped = next((other for other, name in assigned.items() if name == option), None)
                    trial[role] = option
                    if swapped:
                        trial[swapped] = current
                    cost = self.cost(nets, trial)
                    if cost < best - 1e-6:
                        best = cost
                        if not swapped:
                            free[master].remove(option)
                            free[master].add(current)
                        assigned = trial
                        current = option
                        improved = True
        self.assigned = assigned
        for master, names in free.items():
            design.free[master] = names
        design.used = list(assigned.values())
        return best

    def net(self, name):
        """A net's real name once the roles are placed."""
        if name.startswith("@"):
            return self.design.netlist.pins[self.assigned[name[1:]]]["Q"]
        return name

    def overrides(self):
        design = self.design
        pins, gates, driven = {}, {}, {}
        for role, spec in self.roles.items():
            instance = self.assigned[role]
            cell = MASTERS[spec["kind"]]
            connections = {pin: self.net(net) for pin, net in spec["inputs"].items()}
            for pin, net in connections.items():
                pins[(instance, pin)] = net
            if spec["kind"] != "flop":
                arguments = {pin: connections.get(pin, design.netlist.pins[instance].get(pin))
                             for pin in design.netlist.library.inputs[cell]}
                gates[instance] = (design.netlist.library.functions[cell][OUTPUT[spec["kind"]]], arguments)
                driven[self.output(role)] = (instance, cell)
        for move in self.moves:
            pins[(move["instance"], move["pin"])] = self.net(move["to"])
        return {"pins": pins, "gates": gates, "driven": driven}

    def spares(self):
        entries = []
        for role, spec in self.roles.items():
            instance = self.assigned[role]
            entries.append({"role": role, "instance": instance, "master": MASTERS[spec["kind"]],
                            "place": self.design.places[instance][1:],
                            "inputs": {pin: self.net(net) for pin, net in spec["inputs"].items()},
                            "output": self.net(self.output(role)), "purpose": spec["purpose"]})
        return entries


def prove(label, design, edits, variables, net, function):
    """The edited net equals the function over every value of its inputs."""
    values = design.netlist.evaluate(variables, [net], edits.overrides())
    expected = table(len(variables), function)
    if values[net] is None:
        fail(f"{label}: {net} depends on more than its {len(variables)} inputs")
    if not np.array_equal(values[net], expected):
        fail(f"{label}: the edited net {net} does not have the patched function")
    print(f"proved {label}: {net} over all {1 << len(variables)} values of {len(variables)} inputs")


def reached(design, net, levels=40):
    """Instances without a combinational output (registers, clock gates,
    macros) that a net reaches through logic."""
    netlist = design.netlist
    found = set()
    frontier = {net}
    seen = set()
    for _ in range(levels):
        following = set()
        for current in frontier:
            for instance, _ in design.loads.get(current, []):
                cell = netlist.cells[instance]
                outputs = [netlist.pins[instance].get(pin) for pin in netlist.library.functions.get(cell, {})
                           if netlist.library.combinational(cell, pin)]
                outputs = [output for output in outputs if output]
                if not outputs:
                    found.add(instance)
                for output in outputs:
                    if output not in seen:
                        seen.add(output)
                        following.add(output)
        frontier = following
    return found


def output_of(design, instance):
    netlist = design.netlist
    cell = netlist.cells[instance]
    return [netlist.pins[instance][pin] for pin in netlist.library.functions.get(cell, {})
            if pin in netlist.pins[instance] and netlist.library.combinational(cell, pin)]


def lane(design, plant):
    netlist = design.netlist
    edits = Edits(design)

    # Registers that the new logic reads
    q = {key: design.q(name) for key, name in {
        "head_valid": "u_ingress.head_valid", "skid_valid": "u_ingress.skid_valid",
        "admit_enable": "u_ingress.admit_enable", "hold": "u_ingress.hold", "credit_ok": "u_ingress.credit_ok",
        "marker": "u_ingress.head_word[44]", "state0": "u_regs.state[0]", "state1": "u_regs.state[1]",
        "table_addr": "u_regs.request_addr[10]", "write": "u_regs.request_write",
        "wdata0": "u_regs.request_wdata[0]"}.items()}
    address = [design.q(f"u_regs.request_addr[{bit}]") for bit in range(5)]

    # Admission, with the table slot as state SERVE (1) and address bit 10
    admit_variables = [[q[key]] for key in ("head_valid", "admit_enable", "hold", "credit_ok", "state0",
                                             "state1", "table_addr")]

    def admit_of(bits):
        hv, enable, hold, credit_ok, s0, s1, table_addr = bits[:7]
        return hv & enable & (1 - hold) & credit_ok & (1 - (s0 & (1 - s1) & table_addr))

    admit = find(design, "admit", admit_variables, admit_of)
    not_admit = find(design, "not admit", admit_variables, admit_of, polarity="complement")
    head_free = find(design, "head free", admit_variables, lambda b: (1 - b[0]) | admit_of(b))
    event_variables = admit_variables + [[q["marker"]]]
    admit_event = find(design, "admit event", event_variables, lambda b: admit_of(b) & (1 - b[7]))

    # Request decode: serve a register write, address bits, data state
    request_variables = [[q["state0"]], [q["state1"]], [q["table_addr"]], [q["write"]]]
    not_serve_write = find(design, "not a register write", request_variables,
                           lambda b: b[0] & (1 - b[1]) & (1 - b[2]) & b[3], polarity="complement")
    not_data = find(design, "not the data state", request_variables[:2], lambda b: b[0] & b[1],
                    polarity="complement")

    # Flags of the head and skid words, stored raw
    # Bit 45 of the link, buffered beside its port like the word's other bits
    flag_in = edits.use("flag in", "buf", {"A": "evt_data[45]"}, "bit 45 of the link, port buffer")
    head_flag = edits.use("head flag", "flop", {}, "bit 45 of the head word")
    skid_flag = edits.use("skid flag", "flop", {}, "bit 45 of the skid word")
    head_load = edits.use("head flag load", "a21oi", {"A1": q["head_valid"], "A2": not_admit, "B1": q["skid_valid"]},
                          "head free and skid empty")
    head_keep = edits.use("head flag keep", "mux2", {"A0": head_flag, "A1": skid_flag, "S": head_free},
                          "head flag held, or the skid flag when the head is free")
    head_next = edits.use("head flag next", "mux2", {"A0": head_keep, "A1": flag_in, "S": head_load}, "head flag D")
    edits.connect("head flag", "D", head_next)
    skid_load = edits.use("skid flag load", "nor2", {"A": head_free, "B": q["skid_valid"]},
                          "head blocked and skid empty")
    skid_next = edits.use("skid flag next", "mux2", {"A0": skid_flag, "A1": flag_in, "S": skid_load}, "skid flag D")
    edits.connect("skid flag", "D", skid_next)

    # EVENT_FILTER, index 9
    discard = edits.use("DISCARD_DELAYED", "flop", {}, "EVENT_FILTER[0]")
    index_low = edits.use("index 9 low bits", "nand2", {"A": address[0], "B": address[3]}, "not (a0 and a3)")
    index_one = edits.use("index 9 bit 1", "nor2", {"A": index_low, "B": address[1]}, "a0 and not a1 and a3")
    index_high = edits.use("index 9 high bits", "nor2", {"A": address[2], "B": address[4]}, "not a2 and not a4")
    not_index_one = edits.use("not index 9 bits 0 to 3", "inv", {"A": index_one}, "not (a0 and not a1 and a3)")
    write_low = edits.use("index 9 write", "nor2", {"A": not_serve_write, "B": not_index_one},
                          "register write with a0, a3 and not a1")
    not_write = edits.use("not index 9 write", "nand2", {"A": write_low, "B": index_high},
                          "not a write of index 9")
    filter_next = edits.use("DISCARD_DELAYED next", "mux2", {"A0": q["wdata0"], "A1": discard, "S": not_write},
                            "EVENT_FILTER[0] D")
    edits.connect("DISCARD_DELAYED", "D", filter_next)

    # Read multiplexer input of index 9
    read_register = design.register("u_regs.csr_rdata[0]")
    old_read = netlist.pins[read_register]["D"]
    read_high = edits.use("index 9 read high", "nand2", {"A": index_high, "B": not_data},
                          "not (not a2, not a4, not the data state)")
    read_select = edits.use("index 9 read", "nor2", {"A": read_high, "B": not_index_one},
                            "index 9 read outside the data state")
    read_next = edits.use("read data 0", "mux2", {"A0": old_read, "A1": discard, "S": read_select}, "csr_rdata[0] D")
    edits.move(read_register, "D", read_next, "csr_rdata[0] takes EVENT_FILTER at index 9")

    # Discard at admission: the event enable and the credit
    discard_head = edits.use("discard head", "nand2", {"A": discard, "B": head_flag}, "not (filter and head flag)")
    discarded = edits.use("discarded", "nor2", {"A": discard_head, "B": q["marker"]}, "an event word to discard")
    kept = edits.use("not discarded", "inv", {"A": discarded}, "not discarded")
    credit_taken = edits.use("credit", "nor2", {"A": not_admit, "B": discarded}, "admit and not discarded")
    no_credit = edits.use("no credit", "nand2", {"A": admit, "B": kept}, "not (admit and not discarded)")
    not_event = edits.use("not event", "a21oi", {"A1": discard, "A2": head_flag, "B1": q["marker"]},
                          "neither marker nor discard")
    event_blocked = edits.use("event blocked", "inv", {"A": not_event}, "marker or discard")

    # The gate that forms admit_event takes the blocked term in place of the marker bit
    gate, _ = netlist.driver[admit_event]
    marker_pins = [pin for pin, net in netlist.pins[gate].items() if net == q["marker"]]
    if len(marker_pins) != 1:
        fail(f"admit event: {gate} has {len(marker_pins)} pins on the marker bit")
    edits.move(gate, marker_pins[0], event_blocked, "admit_event is blocked by a discard too")

    # Credit: the loads of admit and its complement that reach the credit count alone
    credit_pins = []
    for net, replacement in ((admit, credit_taken), (not_admit, no_credit)):
        for instance, pin in list(design.loads.get(net, [])):
            if instance == gate or SPARE.match(instance):
                continue
            ends = set()
            for output in output_of(design, instance):
                ends |= reached(design, output)
            if ends and all(CREDIT_REGISTERS.match(end) or end.startswith("u_ingress.csr_idle$") for end in ends):
                credit_pins.append((instance, pin))
                edits.move(instance, pin, replacement, "the credit counts admitted words that are not discarded")
    if not credit_pins:
        fail("credit: no load of admit reaches the credit count alone")

    # The flags sit among the word's flops, so that bit 45 meets the setup and
    # hold margins of the word's other bits; the filter sits beside the
    # configuration registers
    word_flop = design.place(design.register("u_ingress.head_word[44]"))
    edits.anchors["flag in"] = (design.port_places["evt_data[45]"], 4.0)
    for role in ("head flag", "skid flag", "head flag next", "skid flag next"):
        edits.anchors[role] = (word_flop, 4.0)
    edits.anchors["DISCARD_DELAYED"] = (design.place(design.register("u_regs.u_ring_pitch.value[0]")), 2.0)
    print(f"placement: {edits.place():.0f} um of weighted wire over the touched nets")

    # The filter flop takes the reset of its nearest configuration register
    filter_flop = edits.assigned["DISCARD_DELAYED"]
    filter_place = design.places[filter_flop][1:]
    configs = [instance for instance in netlist.cells if re.match(r"u_regs\..*value\[\d+\]\$", instance)
               and len(design.loads.get(netlist.pins[instance]["RESET_B"], [])) < MAX_FANOUT]
    if not configs:
        fail(f"no configuration register's reset net has room for another load (fanout {MAX_FANOUT})")
    nearest = min(configs, key=lambda name: abs(design.places[name][1] - filter_place[0])
                  + abs(design.places[name][2] - filter_place[1]))
    config_reset = netlist.pins[nearest]["RESET_B"]
    edits.connect("DISCARD_DELAYED", "RESET_B", config_reset)
    head_flag, skid_flag, discard = (edits.net(name) for name in (head_flag, skid_flag, discard))

    # A planted fault: the head flag keeps the skid flag's value when the head
    # is blocked, which the proofs must catch
    if plant:
        keep = edits.roles["head flag keep"]["inputs"]
        keep["A0"], keep["A1"] = keep["A1"], keep["A0"]

    # Proofs over every input value
    flag_variables = admit_variables + [[q["skid_valid"]], [head_flag], [skid_flag], ["evt_data[45]"]]

    def head_free_of(b):
        return (1 - b[0]) | admit_of(b)

    prove("head flag", design, edits, flag_variables, head_next,
          lambda b: np.where(head_free_of(b), np.where(b[7], b[9], b[10]), b[8]))
    prove("skid flag", design, edits, flag_variables, skid_next,
          lambda b: np.where((1 - head_free_of(b)) & (1 - b[7]), b[10], b[9]))
    filter_variables = request_variables + [[net] for net in address] + [[q["wdata0"]], [discard]]

    def index_9(b):
        a0, a1, a2, a3, a4 = b[4:9]
        return a0 & (1 - a1) & (1 - a2) & a3 & (1 - a4)

    prove("EVENT_FILTER write", design, edits, filter_variables, filter_next,
          lambda b: np.where(b[0] & (1 - b[1]) & (1 - b[2]) & b[3] & index_9(b), b[9], b[10]))
    read_variables = request_variables + [[net] for net in address] + [[old_read], [discard]]
    prove("EVENT_FILTER read", design, edits, read_variables, read_next,
          lambda b: np.where(index_9(b) & (1 - (b[0] & b[1])), b[10], b[9]))
    discard_variables = event_variables + [[discard], [head_flag]]
    prove("admit event", design, edits, discard_variables, admit_event,
          lambda b: admit_of(b) & (1 - b[7]) & (1 - (b[8] & b[9])))

    # The credit count: its next state with admit replaced by a kept admission
    credit_registers = sorted(instance for instance in netlist.cells if CREDIT_REGISTERS.match(instance))
    credit_nets = [netlist.pins[instance]["D"] for instance in credit_registers]
    leaves = sorted(net for net in netlist.fan_in(credit_nets, {admit, not_admit})
                    if netlist.function_of(net) is None or net in (admit, not_admit))
    old_variables = [[net] for net in leaves]
    old = netlist.evaluate(old_variables, credit_nets)
    extra = [[discard], [head_flag], [q["marker"]]] if q["marker"] not in leaves else [[discard], [head_flag]]
    new = netlist.evaluate(old_variables + extra, credit_nets, edits.overrides())
    count = len(leaves)
    index = np.arange(1 << (count + len(extra)), dtype=np.int64)
    bits = lambda k: (index >> k) & 1
    marker_bit = bits(count + 2) if len(extra) == 3 else bits(leaves.index(q["marker"]))
    dropped = bits(count) & bits(count + 1) & (1 - marker_bit)
    a_bit, n_bit = leaves.index(admit), leaves.index(not_admit)
    consistent = bits(a_bit) != bits(n_bit)
    kept_admit = bits(a_bit) & (1 - dropped)
    old_index = index & ((1 << count) - 1)
    old_index = (old_index & ~(1 << a_bit) & ~(1 << n_bit)) | (kept_admit << a_bit) | ((1 - kept_admit) << n_bit)
    for register, net in zip(credit_registers, credit_nets):
        if old[net] is None or new[net] is None:
            fail(f"credit: {register} depends on more than {leaves}")
        old_bits = np.unpackbits(old[net])[:1 << count]
        new_bits = np.unpackbits(new[net])[:1 << (count + len(extra))]
        if not np.array_equal(new_bits[consistent], old_bits[old_index][consistent]):
            fail(f"credit: {register} does not count a discard as no admission")
    print(f"proved credit: {len(credit_registers)} registers over all {1 << (count + len(extra))} values "
          f"of {count + len(extra)} inputs, admit replaced by admit and not discarded")
    return edits, {"config_reset": config_reset, "config_reset_of": nearest,
                   "credit_pins": [f"{instance}/{pin}" for instance, pin in credit_pins]}


def top(design):
    """The configuration range grows from index 8 to 9: is_config, found by its
    function of the request address, is mended by moving one standing pin
    onto a net that already carries the term it then needs."""
    netlist = design.netlist
    edits = Edits(design)
    aliases = {}
    for instance, pins in netlist.pins.items():
        match = re.match(r"u_apb_slave\.request_address\[(\d+)\]\$", instance)
        if match and "Q" in pins:
            aliases.setdefault(int(match.group(1)), []).append(pins["Q"])
    if sorted(aliases) != list(range(10)):
        fail(f"request address registers: {sorted(aliases)}")
    variables = [aliases[bit] for bit in range(10)]

    def is_config(last):
        def function(b):
            word = sum(b[bit] << bit for bit in range(6))
            page = sum(b[6 + bit] << bit for bit in range(4))
            return ((page == 1) & (word <= last)).astype(np.int64)
        return function

    # The net that carries release 2.0's configuration range
    target = find(design, "configuration range to 8", variables, is_config(8), required=False)
    polarity = "true"
    if target is None:
        target = find(design, "configuration range to 8", variables, is_config(8), polarity="complement")
        polarity = "complement"
    expected = table(10, is_config(9))
    if polarity == "complement":
        expected = expected ^ np.uint8(0xFF)

    # Gates of its cone, and nets that a moved pin could take
    support = [net for group in variables for net in group]
    cone = netlist.fan_in([target], set(support))
    gates = sorted({netlist.driver[net][0] for net in cone if net in netlist.driver and net not in support})
    candidates = sorted(netlist.forward_cone(support, levels=8) | set(support))
    values = netlist.evaluate(variables, candidates)
    candidates = [net for net in candidates if values[net] is not None]
    solutions = []
    for gate in gates:
        cell = netlist.cells[gate]
        output = output_of(design, gate)
        downstream = netlist.forward_cone(output, levels=20) | set(output)
        for pin in netlist.library.inputs[cell]:
            current = netlist.pins[gate].get(pin)
            for net in candidates:
                if net == current or net in downstream:
                    continue
                overrides = {"pins": {(gate, pin): net}, "gates": {}, "driven": {}}
                new = netlist.evaluate(variables, sorted(cone | set(output)), overrides)
                if new[target] is None or not np.array_equal(new[target], expected):
                    continue
                changed = [n for n in cone | set(output) if n != target and new.get(n) is not None
                           and values.get(n) is not None and not np.array_equal(new[n], values[n])]
                # A changed net must lead nowhere but towards the range term
                leaks = [load for n in changed for load, _ in design.loads.get(n, [])
                         if not set(output_of(design, load)) & (cone | {target})]
                if leaks:
                    continue
                # The wire that the move adds: from the gate to the nearest pin of the net
                here = design.place(gate)
                pins = [netlist.driver[net][0]] if net in netlist.driver else []
                pins += [load for load, _ in design.loads.get(net, []) if load in design.places]
                distance = min(abs(design.place(other)[0] - here[0]) + abs(design.place(other)[1] - here[1])
                               for other in pins)
                solutions.append((distance, gate, pin, net))
    if not solutions:
        fail("configuration range: no single standing pin can be moved to widen it")
    solutions.sort()
    for distance, gate, pin, net in solutions[:8]:
        print(f"candidate: {gate}/{pin} ({netlist.cells[gate]}) from {netlist.pins[gate][pin]} to {net}, "
              f"{distance:.0f} um")
    distance, gate, pin, net = solutions[0]
    edits.move(gate, pin, net, "the configuration range takes index 9, so 0x124 is served")
    edits.assigned = {}
    prove("configuration range to 9", design, edits, variables, target,
          lambda b: (1 - is_config(9)(b)) if polarity == "complement" else is_config(9)(b))
    return edits, {"range_net": target, "range_polarity": polarity, "solutions": len(solutions)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("hib_lane", "hib"))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--lef", required=True, action="append", help="cell and macro LEFs")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--plant", action="store_true", help="swap the head flag's hold inputs, which must fail")
    parser.add_argument("--edits", required=True, type=Path)
    parser.add_argument("--record", required=True, type=Path)
    args = parser.parse_args()

    shut = shut_in(args.def_path, args.lef, args.tech_lef)
    print(f"{len(shut)} spares have a pin under held Metal2 wire and are not used: "
          + " ".join(f"{name}/{','.join(pins)}" for name, pins in sorted(shut.items())))
    design = Design(args.netlist, args.def_path, args.lib, shut)
    if args.level == "hib_lane":
        edits, notes = lane(design, args.plant)
    else:
        edits, notes = top(design)

    spares = edits.spares()

    # No net may pass the library's fanout limit with its new loads
    loads = {net: len(pins) for net, pins in design.loads.items()}
    for entry in spares:
        for net in entry["inputs"].values():
            loads[net] = loads.get(net, 0) + 1
    for move in edits.moves:
        loads[move["from"]] -= 1
        target = edits.net(move["to"])
        loads[target] = loads.get(target, 0) + 1
    over = sorted(net for net, count in loads.items() if count > MAX_FANOUT and count > len(design.loads.get(net, [])))
    if over:
        fail(f"fanout over {MAX_FANOUT} after the edits: " + ", ".join(f"{net} ({loads[net]})" for net in over))
    record = {"level": args.level, "netlist": args.netlist, "spares": spares, "moves": edits.moves, "notes": notes}
    args.record.write_text(json.dumps(record, indent=1) + "\n")
    lines = [f"# ECO 2 on {args.level}, written by scripts/eco_delayed_map.py from {args.netlist}", "",
             "# Spares put to use, each gate's output on a net of its own"]
    for entry in spares:
        lines.append(f"use_spare {{{entry['instance']}}}")
        if entry["master"] != FLOP:
            lines.append(f"connect_new_net {{{entry['instance']}/{OUTPUT[design.kind_of(entry['master'])]}}} "
                         f"{{{entry['output']}}}")
    for entry in spares:
        lines += ["", f"# {entry['role']}: {entry['purpose']}"]
        for pin, net in entry["inputs"].items():
            lines.append(f"connect_pin {{{entry['instance']}/{pin}}} {{{net}}}")
    for move in edits.moves:
        lines += ["", f"# {move['purpose']}"]
        lines.append(f"connect_pin {{{move['instance']}/{move['pin']}}} {{{edits.net(move['to'])}}}")
    args.edits.write_text("\n".join(lines) + "\n")
    print(f"{len(spares)} spares used, {len(edits.moves)} standing pins moved")


if __name__ == "__main__":
    main()
