# nextpnr post-route script: routed delays at every I/O register, by pin
import json
import os

pads = {}
loads = {}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_IO" and "B" in cell.ports and cell.ports["B"].net is not None:
        pads[cell.bel.replace("PIO", "")] = cell.ports["B"].net.name
        count = 0
        if "O" in cell.ports and cell.ports["O"].net is not None:
            for user in cell.ports["O"].net.users:
                count += 1
        loads[cell.ports["B"].net.name] = count


# the timer's route delay, and the sum of the pip delays along the route,
# which also counts the global network that the timer takes as ideal
def delays(net, user):
    wires = {}
    for item in net.wires:
        wires[str(item.first)] = item.second.pip
    wire = ctx.getBelPinWire(user.cell.bel, user.port)
    pips = 0.0
    hops = 0
    while wire is not None and wires.get(str(wire)) is not None and hops < 1000:
        pip = wires[str(wire)]
        pips += ctx.getPipDelay(pip).maxDelay()
        wire = ctx.getPipSrcWire(pip)
        hops += 1
    return {"timer": ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), "pips": ctx.getDelayNS(int(pips)),
            "hops": hops}


# integer parameters come as binary strings
def taps(value):
    value = str(value).strip()
    if value and set(value) <= {"0", "1"}:
        return int(value, 2)
    return None


pins = {}
for name, cell in ctx.cells:
    if cell.type not in ("IOLOGIC", "SIOLOGIC"):
        continue
    site = cell.bel.replace("SIOLOGIC", "").replace("IOLOGIC", "")
    params = {}
    for item in cell.params:
        params[str(item.first)] = str(item.second)
    arcs = {}
    clock = None
    clock_driver = None
    clock_pin = None
    outputs = {}
    for item in cell.ports:
        port, info = item.first, item.second

        # loads on the input data outputs: INFF of an input register, RXDATA0 and RXDATA1 of an input DDR cell
        if port in ("INFF", "RXDATA0", "RXDATA1") and info.net is not None:
            outputs[port] = 0
            for user in info.net.users:
                outputs[port] += 1
            continue
        # constant nets are not timed
        if info.net is None or info.net.driver.cell is None or info.net.driver.cell.name == name \
                or info.net.driver.cell.type in ("GND", "VCC") or info.net.driver.cell.name.startswith("$PACKER_"):
            continue
        if port not in ("CLK", "PADDI", "TXDATA0", "TXDATA1", "TSDATA0"):
            continue
        for user in info.net.users:
            if user.cell.name == name and user.port == port:
                arcs[port] = delays(info.net, user)
        if port == "CLK":
            clock = info.net.name
            clock_driver = info.net.driver.cell.type

        # a global clock also has its route from the clock pin into the global buffer
        driver = info.net.driver.cell
        if port == "CLK" and driver.type == "DCCA" and "CLKI" in driver.ports and driver.ports["CLKI"].net is not None:
            source = driver.ports["CLKI"].net
            for user in source.users:
                if user.cell.name == driver.name and user.port == "CLKI":
                    arcs["CLKI"] = delays(source, user)
            if source.driver.cell is not None and source.driver.cell.type == "TRELLIS_IO":
                clock_pin = pads.get(source.driver.cell.bel.replace("PIO", ""))
    pin = pads.get(site, site)
    pins[pin] = {"cell": name, "bel": cell.bel, "mode": params.get("MODE", ""), "clock": clock,
                 "clock_driver": clock_driver, "clock_pin": clock_pin,
                 "input_register": params.get("FF.INREGMODE") == "FF" and "CLK" in arcs,
                 "input_ddr": params.get("MODE") == "IDDRX1_ODDRX1" and "RXDATA0" in outputs and "CLK" in arcs,
                 "clock_input_mux": params.get("CLKIMUX", ""), "outputs": outputs,
                 "delay_taps": taps(params.get("DELAY.DEL_VALUE", "0")), "arcs": arcs, "loads": loads.get(pin)}

for site, pin in pads.items():
    pins.setdefault(pin, {"cell": None, "bel": site, "mode": "", "clock": None, "clock_driver": None, "clock_pin": None,
                          "input_register": False, "input_ddr": False, "clock_input_mux": "", "outputs": {},
                          "delay_taps": None, "arcs": {}, "loads": loads[pin]})

with open(os.environ["IO_DELAYS"], "w") as out:
    json.dump(pins, out, indent=1, sort_keys=True)
print(f"io_delays: {len(pins)} pins written to {os.environ['IO_DELAYS']}")
