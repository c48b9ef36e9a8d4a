# regions by interface, in tiles of the 85k device (x 0 to 126, y 0 to 95)

# sdram pins on the right edge, y 11 to 89
ctx.createRectangularRegion("memory", 80, 4, 125, 93)

# video pins on the left edge, ports 0 and 1 at y 47 to 92, port 2 at y 11 to 44
ctx.createRectangularRegion("ports01", 1, 44, 22, 94)
ctx.createRectangularRegion("port2", 1, 8, 22, 47)

# bridge pins on the top edge, x 69 to 98
ctx.createRectangularRegion("host", 60, 1, 105, 16)

regions = {"memory.": "memory", "channels[0].port.": "ports01", "channels[1].port.": "ports01",
           "channels[2].port.": "port2", "host.phy.": "host", "host.receiver.": "host", "host.framer.": "host"}


def region_of(name):
    for prefix, region in regions.items():
        if name.startswith(prefix):
            return region
    return None


# carry chains move as one cluster, and their feed-in cells carry no hierarchical name,
# so a chain takes the region of its named cells
chain_next = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or "FCO" not in cell.ports or cell.ports["FCO"].net is None:
        continue
    for user in cell.ports["FCO"].net.users:
        if user.port == "FCI":
            chain_next[name] = user.cell.name

chain_of = {}
for start in set(chain_next) - set(chain_next.values()):
    member = start
    while member is not None:
        chain_of[member] = start
        member = chain_next.get(member)

chain_region = {}
for member, start in chain_of.items():
    region = region_of(member)
    if region is not None:
        chain_region.setdefault(start, region)

counts = {}
for name, cell in ctx.cells:
    if cell.type in ("TRELLIS_IO", "EHXPLLL", "DCCA"):
        continue
    region = chain_region.get(chain_of[name]) if name in chain_of else region_of(name)
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        counts[region] = counts.get(region, 0) + 1
print("floorplan: " + ", ".join(f"{region} {count} cells" for region, count in sorted(counts.items())))
