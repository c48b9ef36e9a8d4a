# regions by interface, in tiles of the 85k device (x 0 to 126, y 0 to 95)

# video pins on the left edge, ports 0 and 1 at y 47 to 92, port 2 at y 11 to 44
ctx.createRectangularRegion("ports01", 1, 44, 14, 94)
ctx.createRectangularRegion("port2", 1, 8, 14, 47)

# Only the port logic is placed in a region. Carry chains and the distributed
# RAM of the capture FIFOs stay free, because the static placer does not
# legalise regions that hold them. The memory subsystem and the host link have
# no region: every SDRAM and bridge pin is registered in its I/O cell, and a
# region for the SDRAM controller, PHY and arbiter at the pins lengthened the
# paths to the requesters next to the lanes (runs/pnr-5.md).
regions = {"channels[0].port.": "ports01", "channels[1].port.": "ports01", "channels[2].port.": "port2"}
# The memory-domain register that holds the popped capture FIFO word feeds the capture writer
# and stays free as well.
excluded = (".capture_fifo.", ".fifo_read_data", ".fifo_head")


def region_of(name):
    if any(part in name for part in excluded):
        return None
    for prefix, region in regions.items():
        if name.startswith(prefix):
            return region
    return None


counts = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" and cell.type != "TRELLIS_COMB":
        continue
    if cell.type == "TRELLIS_COMB":
        connected = [port for port in ("FCI", "FCO", "WAD0", "WDI0")
                     if port in cell.ports and cell.ports[port].net is not None]
        if connected:
            continue
    region = region_of(name)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
print("floorplan: " + ", ".join(f"{region} {count} cells" for region, count in sorted(counts.items())))
