import os
import re
import sys

# regions by interface, in tiles of the 85k device (x 0 to 126, y 0 to 95)

# video pins on the left edge, ports 0 and 1 at y 47 to 92, port 2 at y 11 to 44;
# the SDRAM controller next to its pins on the right edge
bounds = {"ports01": (1, 44, 14, 94), "port2": (1, 8, 14, 47), "memory_control": (100, 40, 125, 93)}
for region, (x0, y0, x1, y1) in bounds.items():
    ctx.createRectangularRegion(region, x0, y0, x1, y1)

# Only the port logic is placed in a region. Carry chains and the distributed
# RAM of the capture FIFOs stay free, because the static placer does not
# legalise regions that hold them. The memory subsystem and the host link have
# no region: every SDRAM and bridge pin is registered in its I/O cell, and a
# region for the SDRAM controller, PHY and arbiter at the pins lengthened the
# paths to the requesters next to the lanes (runs/pnr-5.md).
regions = {"channels[0].port.": "ports01", "channels[1].port.": "ports01", "channels[2].port.": "port2"}

# The controller's reset synchronizer, its drain request synchronizer and its drained flag are
# drawn towards the reset controller in the opposite corner, and were placed up to 108 columns
# from the controller, which the controller reset (8.55 ns net) and the drained flag's enable
# (5.75 ns) then crossed within one memory cycle (runs/pnr-11.md). They are held next to the
# controller, so only the reset controller's own crossings and the memory reset span the die.
regions.update({"memory.controller_reset_sync.": "memory_control", "memory.drain_sync.": "memory_control",
                "memory.controller.drained": "memory_control"})
# Only their flip-flops are held. Synthesis names a LUT after a net it reads, and a controller LUT
# named after the drain synchronizer's output was held in the region while the controller sat
# 40 rows below it, so the issue logic crossed to it and back (0.11 ns of slack on seed 5 of
# the first routed 2.1 netlist, runs/memory-paths-2.1.md).
# The memory domain's reset synchronizer is not held. Its route to the controller's synchronizer
# took 6.68 ns of the 8 ns memory cycle on seed 7 of the third routed 2.1 netlist, and a region
# of 11 x 11 tiles at the middle of the die for its two flip-flops stalled the strict legaliser
# on seeds 1, 2 and 3, where the lanes take every tile (runs/memory-paths-2.1.md).
# Each port's memory reset synchronizer, kept from 6b45286 so that synthesis does not merge it into
# the arbiter's, is held in its port's region with the FIFO read side that it resets. Free, its two
# flip-flops, without a LUT partner and on a reset of their own, were left to the end of strict
# legalisation, which stalled on seed 1 of that netlist (runs/memory-paths-2.1.md); in a region
# the floorplan places them before the placer like the port's other single flip-flops.
regions.update({"channels[0].port_memory_reset_sync.": "ports01", "channels[1].port_memory_reset_sync.": "ports01",
                "channels[2].port_memory_reset_sync.": "port2"})
flops_only = ("memory.controller_reset_sync.", "memory.drain_sync.", "memory.controller.drained",
              "channels[0].port_memory_reset_sync.", "channels[1].port_memory_reset_sync.",
              "channels[2].port_memory_reset_sync.")
# The memory-domain register that holds the popped capture FIFO word feeds the capture writer
# and stays free as well.
excluded = (".capture_fifo.", ".fifo_read_data", ".fifo_head")

# The capture writer's pop decision, one LUT, sits in its port's region, because the pop goes
# from the FIFO's empty flag in the port to the enables of the FIFO's read side in the port.
# Placed beside the writer, the pop of port 2 crossed 40 rows twice and missed the memory clock
# (runs/pnr-11.md). A LUT adds no control set to the region.
pinned = {f"channels[{channel}].port.capture_fifo.pop_LUT4_Z": region
          for channel, region in ((0, "ports01"), (1, "ports01"), (2, "port2"))}


def region_of(name, cell_type="TRELLIS_FF"):
    if name in pinned:
        return pinned[name]
    if name in snapshot:
        return snapshot[name]
    if cell_type != "TRELLIS_FF" and name.startswith(flops_only):
        return None
    if any(part in name for part in excluded):
        return None
    if name in foreign:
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


# the verdict also goes to the file that flow/pnr.sh names, because nextpnr's log does not hold it
def finish(message, status=0):
    print("floorplan: " + message)
    sys.stdout.flush()
    if os.environ.get("FLOORPLAN_REPORT"):
        with open(os.environ["FLOORPLAN_REPORT"], "w") as report_file:
            report_file.write("floorplan: " + message + "\n")
    if status:
        raise SystemExit(status)


# Synthesis names a cell after any net it touches, so cells of other blocks can carry a port's
# name. On the netlist of e9ba8e5, 403 flip-flops of the host link's result mover were named after
# port 0's lock crossing (after port 2's in that of a9f6f00), and the region of ports 0 and 1 held
# them, with 2,345 cells where the netlist of a9f6f00 had put 1,484; seed 6 of that netlist stayed
# in the strict legaliser. A cell with a port's name whose source lines are all outside the
# port's sources stays free. A LUT carries only the mapping library's source and keeps its name's
# region.
port_sources = ("rtl/port/", "cell_fifo_async.sv", "cell_handshake.sv", "cell_sync_bit.sv",
                "cell_sync_pulse.sv", "cell_reset_sync.sv", "cell_io_in.sv", "cell_io_in_ddr.sv",
                "cell_ram_dp.sv")
foreign = set()
own = 0
for name, cell in ctx.cells:
    if not name.startswith(tuple(regions)):
        continue
    sources = []
    for item in cell.attrs:
        if str(item.first) == "src":
            sources = [part.split(":")[0] for part in str(item.second).split("|")]
    design_sources = [source for source in sources if source.startswith("rtl/")]
    if any(source.startswith("rtl/port/") or source.endswith(port_sources) for source in design_sources):
        own += 1
    elif design_sources:
        foreign.add(name)
if own < 1000:
    finish(f"only {own} cells with a port's name come from the port's sources: the source attributes were not read", 1)


# The port registers that hold the fields of the FIFO's write word take their names from the FIFO's
# write data, so the exclusion above left them free, and on a routed seed those of port 0 sat with
# the FIFO's block RAM 30 rows below the port, where the port's enable logic reached them with a
# 3.72 ns route at the end of nine LUTs (pixel 0 missed by 0.98 ns). The ones that the packer left
# without a LUT partner, fed from another register, are held in their port's region; the few
# paired with a LUT stay free with their LUT.
snapshot = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and ".capture_fifo.prefetched.storage.block.write_bits" in name:
        if param(cell, "SD", "1").strip() == "0":
            for prefix, region in (("channels[0].port.", "ports01"), ("channels[1].port.", "ports01"),
                                   ("channels[2].port.", "port2")):
                if name.startswith(prefix):
                    snapshot[name] = region
if len(snapshot) == 0:
    finish("no unpaired register of a port's FIFO write word", 1)


# The SDRAM controller's registers are held next to its pins. Free, the controller was placed
# below them on some seeds, as far as 60 rows from the arbiter and the capture writers, and its
# paths to them missed the memory clock however its flags were split (runs/memory-paths-2.1.md).
# They are found by their source file, because synthesis names a register after any net it
# touches. The registers that feed the arbiter and the writers stay free: the queue's copy of the
# input valid flag, the write sequence's copies and the pops by requester. The input register's
# fields and their valid flag are held, so that the die is crossed between the arbiter's queue
# and the input register. Free, they followed slot B to the pins, the queue's entries followed
# them, and the queue's load enable ran from the arbiter through four LUTs across the die
# (8.23 ns, 6.73 ns of routing, on a routed seed). The write word's register stays free as well,
# because the I/O cell registers the word again: held at the pins, it took the word from a capture
# writer's staging memory through the arbiter's multiplexer across the die in one cycle (0.57 ns
# of slack on seed 2 of the fourteenth routing of the 2.1 netlist, runs/memory-paths-2.1.md).
controller_source = "rtl/mem/paff_sdram_controller.sv"
free_registers = ("accepted_write_sequence", "quiet_write_sequence_held", "go_write_sequence", "write_sequence_pops",
                "write_sequence_tag", "pop_tag_hot", "write_pop_hot", "phy_dq_out")
queue_copy = "memory.controller.in_valid_queue_TRELLIS_FF_Q"
with open(controller_source) as source_file:
    source_lines = source_file.read().split("\n")
free_blocks = set()
for number, line in enumerate(source_lines, 1):
    if line.strip().startswith("always_ff"):
        block = []
        for following in source_lines[number - 1:]:
            if not following.strip():
                break
            block.append(following)
        if any(re.search(rf"\b{register}(\[\w+\])* <=", " ".join(block)) for register in free_registers):
            free_blocks.add(number)
if len(free_blocks) != len(free_registers):
    finish(f"{len(free_blocks)} blocks of the controller stay free, not {len(free_registers)}", 1)
held = 0
queue_copy_found = False
for name, cell in ctx.cells:
    if name == queue_copy:
        queue_copy_found = True
    if cell.type != "TRELLIS_FF" or name == queue_copy:
        continue
    source = ""
    for item in cell.attrs:
        if str(item.first) == "src":
            source = str(item.second).split("|")[0]
    if not source.startswith(controller_source + ":"):
        continue
    line = int(source.split(":")[1].split(".")[0])
    if not source_lines[line - 1].strip().startswith("always_ff"):
        finish(f"{name} comes from line {line} of the controller, which is no always_ff: the netlist is not "
               f"from this RTL", 1)
    if line in free_blocks:
        continue
    snapshot[name] = "memory_control"
    held += 1
if not queue_copy_found:
    finish(f"no cell is named {queue_copy}", 1)
if held < 400:
    finish(f"only {held} registers of the controller found by their source", 1)


# FF tiles of each region
tiles = {region: set() for region in bounds}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        for region in bounds:
            if inside(region, loc.x, loc.y):
                tiles[region].add((loc.x, loc.y))

# constraints, and the control sets of each region
counts = {}
control_sets = {region: {} for region in bounds}
unpaired = []
matched = {pattern: 0 for pattern in list(regions) + list(excluded) + list(pinned)}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF" and cell.type != "TRELLIS_COMB":
        continue
    for pattern in matched:
        if name == pattern if pattern in pinned else pattern in name:
            matched[pattern] += 1
    if cell.type == "TRELLIS_COMB":
        connected = [port for port in ("FCI", "FCO", "WAD0", "WDI0")
                     if port in cell.ports and cell.ports[port].net is not None]
        if connected:
            continue
    region = region_of(name, cell.type)
    if region is None:
        continue
    ctx.constrainCellToRegion(name, region)
    counts[region] = counts.get(region, 0) + 1
    if cell.type == "TRELLIS_FF":
        tile_set = (net(cell, "CLK"), net(cell, "LSR"), param(cell, "CLKMUX", "CLK"), param(cell, "LSRMUX", "LSR"),
                    param(cell, "SRMODE", "LSR_OVER_CE"))
        slice_set = (net(cell, "CE"), param(cell, "CEMUX", "CE"), param(cell, "GSR", "ENABLED"))
        slices = control_sets[region].setdefault(tile_set, {})
        slices[slice_set] = slices.get(slice_set, 0) + 1
        if param(cell, "SD", "1").strip() == "0":
            unpaired.append((region, tile_set, slice_set, name))

# a name that matches no cell means the RTL was renamed under the floorplan
for pattern, count in matched.items():
    if count == 0:
        finish(f"no cell matches '{pattern}'", 1)

# The eight FFs of a tile share one clock and one LSR, and the two of a slice
# one clock enable. Each region must hold twice the tiles that its control
# sets take when packed tightly, because the legaliser spreads the FFs of one
# control set over more tiles than it needs. Unconstrained logic shares the
# regions' tiles, so the check cannot rule out the strict legaliser's stall
# (runs/pnr-9.md), and the time limit of flow/pnr.sh ends such a seed.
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

# The static placer legalises single FFs last, after every LUT and FF pair, and by then the
# pairs of other clocks and resets held FF bels in every tile of a port region, where its
# legaliser, which rips up one cell at a time, could not place a port FF and ran on without end
# (runs/pnr-9.md, runs/pnr-12.md). So the port FFs that the packer left without a LUT partner
# are placed here, before the placer, in tiles of their own control set next to the cells they
# connect to. The placer takes them as fixed until its refinement, which may still move them
# within their regions.
positions = {}
for name, cell in ctx.cells:
    for item in cell.attrs:
        if str(item.first) == "BEL":
            parts = str(item.second).split("/")
            positions[name] = (float(parts[0][1:]), float(parts[1][1:]))

# the port cells settle at the mean of their neighbours, the I/O cells held at their pins
neighbours = {}
for name, cell in ctx.cells:
    if region_of(name) is None:
        continue
    linked = []
    for item in cell.ports:
        wire = item.second.net
        if wire is None or wire.driver.cell is None:
            continue
        ends = [wire.driver.cell.name]
        for user in wire.users:
            ends.append(user.cell.name)
        if len(ends) > 17:
            continue
        linked += [end for end in ends if end != name and (end in positions or region_of(end) is not None)]
    neighbours[name] = linked
centre = {region: ((x0 + x1) / 2, (y0 + y1) / 2) for region, (x0, y0, x1, y1) in bounds.items()}
settled = {name: centre[region_of(name)] for name in neighbours if name not in positions}
for step in range(40):
    for name in settled:
        known = [positions.get(end) or settled.get(end) for end in neighbours[name]]
        known = [point for point in known if point is not None]
        if known:
            settled[name] = (sum(x for x, _ in known) / len(known), sum(y for _, y in known) / len(known))

ff_bels = {}
for bel in ctx.getBels():
    if ctx.getBelType(bel) == "TRELLIS_FF":
        loc = ctx.getBelLocation(bel)
        ff_bels.setdefault((loc.x, loc.y), []).append((loc.z, bel))

seeded = 0
taken = set()
for region in ("ports01", "port2", "memory_control"):
    groups = {}
    for cell_region, tile_set, slice_set, name in unpaired:
        if cell_region == region:
            groups.setdefault(tile_set, []).append((slice_set, name))
    for tile_set, members in sorted(groups.items(), key=lambda entry: (-len(entry[1]), str(entry[0]))):
        gx = sum(settled[name][0] for _, name in members) / len(members)
        gy = sum(settled[name][1] for _, name in members) / len(members)
        free = sorted((tile for tile in tiles[region] if tile not in taken),
                      key=lambda tile: (abs(tile[0] - gx) + abs(tile[1] - gy), tile))
        count = (len(members) + 5) // 6 + 2
        chosen = sorted(free[:count], key=lambda tile: (tile[1], tile[0])) + free[count:]
        waiting = sorted(members, key=lambda member: (settled[member[1]][1], settled[member[1]][0], member[1]))
        for tile in chosen:
            if not waiting:
                break
            taken.add(tile)
            batch, waiting = waiting[:8], waiting[8:]
            batch.sort(key=lambda member: (str(member[0]), member[1]))
            bels = [bel for _, bel in sorted(ff_bels[tile])]
            index = 0
            left = []
            for slice_set, name in batch:
                # the two FFs of a slice share one clock enable
                while index < len(bels):
                    bel = bels[index]
                    index += 1
                    ctx.bindBel(bel, ctx.cells[name], STRENGTH_WEAK)
                    if ctx.isBelLocationValid(bel, False):
                        seeded += 1
                        break
                    ctx.unbindBel(bel)
                else:
                    left.append((slice_set, name))
            waiting = left + waiting
        if waiting:
            finish("; ".join(report) + f", and {len(waiting)} FFs of {region} found no tile of their own control set", 1)
report.append(f"{seeded} FFs without a LUT partner placed before the placer")
report.append(f"{len(foreign)} cells with a port's name from other blocks' sources left free")

# The memory domain's reset synchronizer drives the kept synchronizers at both edges of the die,
# the controller's next to the SDRAM pins and each port's in its region, and the clock monitors.
# Its net spans the die whatever the placer does, and the placer left the source at either end,
# from where the route to the other end took 6.75 ns of the 8 ns memory cycle into a reset
# input (runs/memory-paths-2.1.md). Its two flip-flops are placed at the middle between the
# regions and held there.
reset_cells = []
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_FF" and name.startswith("clock_reset.memory_reset_sync."):
        reset_cells.append(name)
reset_cells.sort()
if len(reset_cells) != 2:
    finish(f"{len(reset_cells)} flip-flops of the memory reset synchronizer, not 2", 1)
middle_x = (centre["memory_control"][0] + (centre["ports01"][0] + centre["port2"][0]) / 2) / 2
middle_y = (centre["memory_control"][1] + (centre["ports01"][1] + centre["port2"][1]) / 2) / 2
reset_tile = None
for tile in sorted((tile for tile in ff_bels if tile not in taken),
                   key=lambda tile: (abs(tile[0] - middle_x) + abs(tile[1] - middle_y), tile)):
    bels = [bel for _, bel in sorted(ff_bels[tile])]
    if any(not ctx.checkBelAvail(bel) for bel in bels[:2]):
        continue
    for bel, name in zip(bels[:2], reset_cells):
        ctx.bindBel(bel, ctx.cells[name], STRENGTH_STRONG)
    if all(ctx.isBelLocationValid(bel, False) for bel in bels[:2]):
        reset_tile = tile
        break
    for bel in bels[:2]:
        ctx.unbindBel(bel)
if reset_tile is None:
    finish("no tile for the memory reset synchronizer", 1)
report.append(f"memory reset synchronizer at ({reset_tile[0]}, {reset_tile[1]})")
finish("; ".join(report))
