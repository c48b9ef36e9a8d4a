# nextpnr script (--run) for tools/near_paths.py: the routed timing graph of a loaded design,
# with the timer's own route delay of every sink, written as JSON to $ROUTED_GRAPH
import json
import os

# cell parameters that choose a timing model or a clock edge
PARAMETERS = ("MODE", "SRMODE", "CLKMUX", "REGMODE_A", "REGMODE_B", "CLKAMUX", "CLKBMUX", "DATA_WIDTH_A")

cells = {}
for name, cell in ctx.cells:
    params = {}
    for item in cell.params:
        if str(item.first) in PARAMETERS:
            params[str(item.first)] = str(item.second).strip()
    cells[name] = [cell.type, cell.bel or "", params]

# a net without bound wires gets an estimate from the timer, so it is marked and never trusted
nets = {}
unrouted = 0
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    routed = False
    for item in net.wires:
        routed = True
        break
    users = []
    for user in net.users:
        users.append([user.cell.name, user.port, round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 4)])
    if users and not routed:
        unrouted += 1
    nets[name] = [net.driver.cell.name, net.driver.port, routed, users]

with open(os.environ["ROUTED_GRAPH"], "w") as out:
    json.dump({"cells": cells, "nets": nets, "unrouted": unrouted}, out)
print(f"routed_graph: {len(cells)} cells, {len(nets)} nets, {unrouted} unrouted nets with sinks")
