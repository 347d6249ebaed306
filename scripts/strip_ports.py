#!/usr/bin/env python3
"""Copy a flat netlist without the named output ports, for an equivalence
check against a reference that lacks them."""

import re
import sys


def strip(text, name):
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("no module header found")
    ports = [port.strip() for port in header.group(1).split(",")]
    if name not in ports:
        sys.exit(f"no port {name} in the module header")
    kept = ",\n    ".join(port for port in ports if port != name)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # The port becomes an inner net, so the buffers or ties that drove it
    # stay and drive nothing that the check compares.
    text, declarations = re.subn(rf"^(\s*)output(\s+(\[[^\]]*\]\s*)?{name}\s*;)", r"\1wire\2", text, flags=re.M)
    if declarations != 1:
        sys.exit(f"expected one declaration of {name}, found {declarations}")
    return text


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: strip_ports.py PORT NETLIST OUTPUT")
    name, source, target = sys.argv[1:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as output:
        output.write(strip(text, name))


if __name__ == "__main__":
    main()
