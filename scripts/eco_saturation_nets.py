#!/usr/bin/env python3
"""Finds the nets of release 1.0's routed top at which the saturation ECO
cuts its cones: each view's carry out of a bank's add stage, the last-beat
term and the register block's accept term. Each net is proved equal to its
function over every value of its inputs, and written out for the ECO script."""

import argparse
import sys
from pathlib import Path

import numpy as np

from netlist_function import Library, Netlist, truth_table

BANKS = 8
COUNT_BITS = 16
INCREMENT_BITS = 5


def register(netlist, name):
    """The net on the Q pin of a register, by the register's name."""
    matches = [instance for instance in netlist.cells
               if instance.startswith(name + "$") and "Q" in netlist.pins[instance]]
    if len(matches) != 1:
        sys.exit(f"register {name}: {len(matches)} instances")
    return netlist.pins[matches[0]]["Q"]


def find(netlist, label, support, function):
    """The nets equal to the function or to its complement. A net driven by
    logic is taken before one driven by a buffer, and the true polarity
    before the complement."""
    expected = truth_table(support, function)
    values = netlist.evaluate(support, sorted(netlist.forward_cone(support)))
    matches = []
    for net, value in values.items():
        if value is None:
            continue
        if np.array_equal(value, expected):
            polarity = "true"
        elif np.array_equal(value ^ np.uint8(0xFF), expected):
            polarity = "complement"
        else:
            continue
        cell = netlist.cells[netlist.driver[net][0]]
        buffered = cell.startswith("sg13g2_buf")
        matches.append((buffered, polarity != "true", net, polarity, cell))
    if not matches:
        sys.exit(f"{label}: no net of release 1.0 has this function")
    matches.sort()
    _, _, net, polarity, cell = matches[0]
    print(f"{label}: {net} ({polarity}, driven by {cell}), "
          f"proved over all {1 << len(support)} values of {len(support)} inputs, "
          f"{len(matches)} nets match")
    return net, polarity


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib", required=True, action="append")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    netlist = Netlist(args.netlist, Library(args.lib))
    lines = ["# Cut nets of the saturation ECO, written by scripts/eco_saturation_nets.py", ""]

    # Carry out of each view's add stage
    for bank in range(BANKS):
        prefix = f"u_bin.gen_bank[{bank}].u_bank."
        for view in range(2):
            counts = [register(netlist, f"{prefix}read_data[{COUNT_BITS * view + bit}]")
                      for bit in range(COUNT_BITS)]
            increments = [register(netlist, f"{prefix}adding_increment[{INCREMENT_BITS * view + bit}]")
                          for bit in range(INCREMENT_BITS)]

            def carry(bits):
                count = sum(bits[bit] << bit for bit in range(COUNT_BITS))
                increment = sum(bits[COUNT_BITS + bit] << bit for bit in range(INCREMENT_BITS))
                return (count + increment) >> COUNT_BITS

            net, polarity = find(netlist, f"bank {bank} view {view} carry", counts + increments, carry)
            lines.append(f"dict set ::cut_nets carry,{bank},{view} {{{net} {polarity}}}")

    # Last beat taken
    ro_valid = register(netlist, "u_bin.u_readout.ro_valid")
    ro_last = register(netlist, "u_bin.u_readout.ro_last")
    net, polarity = find(netlist, "last beat", [ro_valid, "ro_ready", ro_last],
                         lambda bits: bits[0] & bits[1] & bits[2])
    lines.append(f"dict set ::cut_nets last_beat {{{net} {polarity}}}")

    # Request accepted in IDLE
    state = [register(netlist, f"u_regs.state[{bit}]") for bit in range(2)]
    seen = register(netlist, "u_regs.u_request_sync.q")
    net, polarity = find(netlist, "accept", state + [seen],
                         lambda bits: (1 - bits[0]) & (1 - bits[1]) & bits[2])
    lines.append(f"dict set ::cut_nets accept {{{net} {polarity}}}")

    args.out.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
