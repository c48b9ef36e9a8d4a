import os
import sys

# regions by interface, in tiles of the 85k device (x 0 to 126, y 0 to 95)

# video pins on the left edge, ports 0 and 1 at y 47 to 92, port 2 at y 11 to 44
bounds = {"ports01": (1, 44, 9, 94), "port2": (1, 8, 9, 47)}
for region, (x0, y0, x1, y1) in bounds.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Only the port logic is placed in a region. Carry chains and the distributed
# RAM of the capture FIFOs stay free, because the static placer does not
# legalise regions that hold them. The memory subsystem and the host link have
# no region: every SDRAM and bridge pin is registered in its I/O cell, and a
# region for the SDRAM controller, PHY and arbiter at the pins lengthened the
# paths to the requesters next to the lanes (runs/pnr-5.md).
regions = {"channels[0].port.": "ports01", "channels[1].port.": "ports01", "channels[2].port.": "port2"}
# The memory-domain register that holds the popped capture FIFO word feeds the capture writer
# and stays out of the regions as well.
excluded = (".capture_fifo.", ".fifo_read_data", ".fifo_head")


def region_of(name):
    if any(part in name for part in excluded):
        return None
    for prefix, region in regions.items():
        if name.startswith(prefix):
            return region
    return None


def inside(region, x, y):
    x0, y0, x1, y1 = bounds[region]
    return x0 <= x <= x1 and y0 <= y <= y1


def param(cell, key, default):
    for item in cell.params:
        if item.first == key:
            return str(item.second)
    return default


def net(cell, port):
    if port in cell.ports and cell.ports[port].net is not None:
        return cell.ports[port].net.name
    return None


# The packer clusters each FF with the LUT, carry chain or distributed RAM
# that drives its data input, and a cluster whose cells are held to two
# regions has no legal place. Carry chains and distributed RAM stay free with
# the FFs behind them, and a LUT takes the region of the FFs it feeds.
def driver(cell):
    data = cell.ports["DI"].net if "DI" in cell.ports else None
    return data.driver.cell if data is not None and data.driver.cell is not None else None


def in_cluster(cell):
    if cell.type == "TRELLIS_FF":
        cell = driver(cell)
        if cell is None or cell.type != "TRELLIS_COMB":
            return False
    return any(port in cell.ports and cell.ports[port].net is not None for port in ("FCI", "FCO", "WAD0", "WDI0"))


# the verdict also goes to the file that flow/pnr.sh names, because nextpnr's log does not hold it
def finish(message, status=0):
    print("floorplan: " + message)
    sys.stdout.flush()
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as report_file:
            report_file.write("floorplan: " + message + "\n")
    if status:
        raise SystemExit(status)


# The eight FFs of a tile share one clock and one LSR, and the two of a slice
# one clock enable. The static placer's strict legaliser moves one cell at a
# time, so a port FF whose control set finds no compatible tile left in its
# region is searched for without end (runs/pnr-9.md). The FF bels of the port
# regions are therefore kept for the port's own FFs, and every other FF is
# placed in the fabric region around them.
flops = []
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        flops.append((bel, ctx.getBelLocation(bel)))
fabric_left = max(x1 for _, _, x1, _ in bounds.values()) + 1
ctx.createRectangularRegion("fabric", fabric_left, 0, max(loc.x for _, loc in flops), max(loc.y for _, loc in flops))
tiles = {region: set() for region in bounds}
for bel, loc in flops:
    owners = [region for region in bounds if inside(region, loc.x, loc.y)]
    for region in owners:
        tiles[region].add((loc.x, loc.y))
    if not owners and loc.x < fabric_left:
        ctx.addBelToRegion("fabric", bel)

# regions of the FFs, then of the LUTs
targets = {}
fed = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and not in_cluster(cell):
        targets[name] = region_of(name) or "fabric"
        source = driver(cell)
        if source is not None and source.type == "TRELLIS_COMB":
            fed.setdefault(source.name, set()).add(targets[name])
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB" and not in_cluster(cell):
        if name in fed:
            region = next(iter(fed[name])) if len(fed[name]) == 1 else None
        else:
            region = region_of(name)
        if region is not None and region != "fabric":
            targets[name] = region

# constraints, and the control sets of each region
counts = {}
control_sets = {region: {} for region in bounds}
matched = {pattern: 0 for pattern in list(regions) + list(excluded)}
for name, cell in ctx.cells:
    for pattern in matched:
        if pattern in name:
            matched[pattern] += 1
    region = targets.get(name)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1
    if cell.type == "TRELLIS_FF" and region != "fabric":
        tile_set = (net(cell, "CLK"), net(cell, "LSR"), param(cell, "CLKMUX", "CLK"), param(cell, "LSRMUX", "LSR"),
                    param(cell, "SRMODE", "LSR_OVER_CE"))
        slice_set = (net(cell, "CE"), param(cell, "CEMUX", "CE"), param(cell, "GSR", "ENABLED"))
        slices = control_sets[region].setdefault(tile_set, {})
        slices[slice_set] = slices.get(slice_set, 0) + 1

# a name that matches no cell means the RTL was renamed under the floorplan
for pattern, count in matched.items():
    if count == 0:
        finish(f"no cell matches '{pattern}'", 1)

# Each region must hold twice the tiles that its control sets take when packed
# tightly, because the legaliser spreads the FFs of one control set over more
# tiles than it needs.
report = []
for region in sorted(bounds):
    needed = 0
    for slices in control_sets[region].values():
        needed += (sum((count + 1) // 2 for count in slices.values()) + 3) // 4
    total = sum(sum(slices.values()) for slices in control_sets[region].values())
    report.append(f"{region} {counts.get(region, 0)} cells, {total} FFs in {len(control_sets[region])} control sets "
                  f"need {needed} of {len(tiles[region])} tiles")
    if 2 * needed > len(tiles[region]):
        finish("; ".join(report) + f", so {region} is too small", 1)
finish("; ".join(report) + f"; {counts.get('fabric', 0)} other FFs kept out of the port regions")
