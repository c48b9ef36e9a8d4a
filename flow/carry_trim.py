#!/usr/bin/env python3
"""Cut carry outputs that nothing reads from a synthesised netlist.

The ECP5 packer of nextpnr ends every carry chain whose last CCU2C has a
connected COUT with a feed-out CCU2C, whether or not the net has a reader.
synth_ecp5 leaves the COUT of the last cell of every adder connected to an
unread net, so each adder costs one CCU2C (two LUT positions) more than its
width after packing. This script sets such COUT ports to an unconnected bit,
which the packer takes as no net. Nothing else in the netlist changes.

Usage: carry_trim.py IN.json OUT.json
It prints the number of CCU2C cells seen and trimmed, and fails when the
netlist has no module, no CCU2C or a CCU2C without a COUT port.
"""
import json
import sys


def trim(netlist):
    seen = 0
    trimmed = 0
    modules = netlist.get("modules", {})
    if not modules:
        raise SystemExit("carry_trim: no module in the netlist")
    for module in modules.values():
        read = set()
        for cell in module.get("cells", {}).values():
            directions = cell.get("port_directions", {})
            for port, bits in cell["connections"].items():
                if directions.get(port, "input") != "output":
                    read.update(b for b in bits if isinstance(b, int))
        for port in module.get("ports", {}).values():
            if port["direction"] != "input":
                read.update(b for b in port["bits"] if isinstance(b, int))
        for name, net in module.get("netnames", {}).items():
            attributes = net.get("attributes", {})
            if "keep" in attributes:
                read.update(b for b in net["bits"] if isinstance(b, int))
        for name, cell in module.get("cells", {}).items():
            if cell["type"] != "CCU2C":
                continue
            seen += 1
            if "COUT" not in cell["connections"]:
                raise SystemExit(f"carry_trim: CCU2C {name} has no COUT port")
            bits = cell["connections"]["COUT"]
            if all(isinstance(b, int) and b not in read for b in bits):
                cell["connections"]["COUT"] = ["x"]
                trimmed += 1
    return seen, trimmed


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: carry_trim.py IN.json OUT.json")
    with open(sys.argv[1]) as handle:
        netlist = json.load(handle)
    seen, trimmed = trim(netlist)
    if seen == 0:
        raise SystemExit("carry_trim: no CCU2C in the netlist")
    with open(sys.argv[2], "w") as handle:
        json.dump(netlist, handle)
    print(f"carry_trim: {seen} CCU2C, {trimmed} unread COUT cut")


if __name__ == "__main__":
    main()
