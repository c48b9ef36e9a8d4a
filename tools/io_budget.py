#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys

# assumed figures of the memory and host link sections of the specification
SDRAM_PERIOD = 8.0
SDRAM_SKEW = 0.3
SDRAM_FLIGHT_SPREAD = 0.3
SDRAM_SETUP, SDRAM_HOLD = 1.5, 0.8
OUTPUT_DDR_TO_PAD = (2.5, 3.5)
FLIGHT_BOTH_WAYS = (0.6, 1.2)
READ_WINDOW = (1.8, 6.1)
BRIDGE_PIN_TO_PIN = 6.0
REGISTER_TO_PAD = (2.5, 3.5)

# assumed figures of the board requirements: oscillator, video receivers and bridge inputs
REFERENCE_TOLERANCE = 50e-6
MEMORY_JITTER = 0.2
PIXEL_PERIOD = 1000 / 74.25
PIXEL_DUTY = (0.45, 0.55)
PIXEL_JITTER = 0.2
RECEIVER_OUTPUT = (0.0, 2.5)
BRIDGE_PERIOD = 16.67
BRIDGE_JITTER = 0.2
BRIDGE_OUTPUT = (1.0, 7.15)
TRACE_SPREAD = 0.3
INPUT_SETUP, INPUT_HOLD = 0.5, 3.0
DELAY_TAP = (0.020, 0.030)
BRIDGE_DELAY_TAPS = 127

# the Trellis database next to ecppack
TRELLIS_TIMING = os.path.normpath(os.path.join(os.path.dirname(shutil.which("ecppack") or ""), "..", "share", "trellis",
                                               "database", "ECP5", "timing", "speed_7", "cells.json"))

parser = argparse.ArgumentParser()
parser.add_argument("delays", help="io_delays.json written by flow/io_delays.py after routing")
parser.add_argument("--video-ports", type=int, default=3, help="video ports the design must have")
parser.add_argument("--video-pins", type=int, default=23, help="pins of each port besides its clock")
parser.add_argument("--video-registered", type=int, default=11, help="pins of each port that feed the design")
parser.add_argument("--bridge-inputs", type=int, default=10, help="bridge pins with an input register")
parser.add_argument("--cell-timing", default=TRELLIS_TIMING,
                    help="cell timing of speed grade 7 in the Trellis database, for the input DDR cell")
args = parser.parse_args()

try:
    pins = json.load(open(args.delays))
except (OSError, ValueError) as error:
    sys.exit(f"io_budget: {args.delays} cannot be read: {error}")
failed = []


def interface(prefix, clock_pattern, skip):
    names = sorted(name for name in pins if name.startswith(prefix) and name not in skip)
    if not names:
        sys.exit(f"io_budget: no {prefix} pins in {args.delays}")
    inserted = {}
    for name in names:
        pin = pins[name]
        clock = pin.get("clock") or ""
        if pin.get("cell") is None or "CLK" not in pin.get("arcs", {}):
            failed.append(f"{name} has no register in its I/O cell")
            continue
        if not re.search(clock_pattern, clock):
            failed.append(f"{name} is registered on {clock}, not on {clock_pattern}")
            continue
        inserted[name] = pin["arcs"]["CLK"]
    return inserted


def spread(arcs, key):
    values = [arc[key] for arc in arcs.values()]
    return min(values), max(values)


# input registers on a clock from a pin: each one's input delay and routed figures
def input_registers(names, clock_pin, delay_taps, register=True):
    registered = {}
    for name in names:
        pin = pins[name]
        arcs = pin.get("arcs", {})
        if register and not pin.get("input_register") or "PADDI" not in arcs:
            failed.append(f"{name} has no input register in its I/O cell")
        elif pin.get("clock_pin") != clock_pin or pin.get("clock_driver") != "DCCA" or "CLKI" not in arcs:
            failed.append(f"{name} is not clocked from {clock_pin} through a global buffer "
                          f"(clock {pin.get('clock')}, from {pin.get('clock_pin')} by {pin.get('clock_driver')})")
        elif pin.get("delay_taps") != delay_taps:
            failed.append(f"{name} has an input delay of {pin.get('delay_taps')} taps, not {delay_taps}")
        else:
            registered[name] = {"buffer": arcs["CLKI"]["timer"], "global": arcs["CLK"]["pips"],
                                "clock": arcs["CLKI"]["pips"] + arcs["CLK"]["pips"], "data": arcs["PADDI"]["timer"]}
    return registered


def routed(registered, interface_name):
    low = {key: min(pin[key] for pin in registered.values()) for key in ("buffer", "global", "data", "clock")}
    high = {key: max(pin[key] for pin in registered.values()) for key in ("buffer", "global", "data", "clock")}
    skew = high["clock"] - low["clock"] + high["data"] - low["data"]
    print(f"  clock pin to global buffer {low['buffer']:.3f} to {high['buffer']:.3f} ns, global buffer to I/O registers "
          f"{low['global']:.3f} to {high['global']:.3f} ns, pin to register {low['data']:.3f} to {high['data']:.3f} ns, "
          f"skew {skew:.3f} ns ({interface_name}, routed)")
    return skew


def margin(name, value):
    if value <= 0:
        failed.append(f"{name} {value:.2f} ns")
    return value


# sdram
sdram = interface("sdram_", r"memory_clk", set())
print(f"sdram: {len(sdram)} pins registered in their I/O cells on the memory clock")
if "sdram_clk" in pins and "ODDR" not in pins["sdram_clk"].get("mode", ""):
    failed.append("sdram_clk does not leave through an output DDR cell")
smallest = None
if sdram:
    timer = spread(sdram, "timer")
    pips = spread(sdram, "pips")
    skew = pips[1] - pips[0]
    print("  the timer and the pip delays take the global clock network as ideal, so the skew budget stays assumed")
    print(f"  clock to I/O registers, timer {timer[0]:.3f} to {timer[1]:.3f} ns, "
          f"pip sum {pips[0]:.3f} to {pips[1]:.3f} ns, skew {skew:.3f} ns (budget {SDRAM_SKEW} ns, assumed)")
    if skew > SDRAM_SKEW:
        failed.append(f"sdram clock skew {skew:.3f} ns over {SDRAM_SKEW} ns")
    setup = SDRAM_PERIOD / 2 - max(skew, SDRAM_SKEW) - SDRAM_FLIGHT_SPREAD - SDRAM_SETUP
    hold = SDRAM_PERIOD / 2 - max(skew, SDRAM_SKEW) - SDRAM_FLIGHT_SPREAD - SDRAM_HOLD
    print(f"  setup margin at the SDRAM {setup:.2f} ns, hold margin {hold:.2f} ns")
    smallest = min(setup, hold)
    if "sdram_clk" not in sdram:
        failed.append("no forwarded sdram_clk register")
    elif not any(name.startswith("sdram_dq") for name in sdram):
        failed.append("no registered sdram_dq input")
    else:
        data = {name: arc for name, arc in sdram.items() if name.startswith("sdram_dq")}
        lead = sdram["sdram_clk"]["pips"] - min(arc["pips"] for arc in data.values())
        lag = sdram["sdram_clk"]["pips"] - max(arc["pips"] for arc in data.values())
        low = lag + OUTPUT_DDR_TO_PAD[0] + FLIGHT_BOTH_WAYS[0]
        high = lead + OUTPUT_DDR_TO_PAD[1] + FLIGHT_BOTH_WAYS[1]
        print(f"  read delay y {low:.2f} to {high:.2f} ns (window {READ_WINDOW[0]} to {READ_WINDOW[1]} ns)")
        if low < READ_WINDOW[0] or high > READ_WINDOW[1]:
            failed.append(f"sdram read delay {low:.2f} to {high:.2f} ns outside the capture window")
        smallest = min(smallest, low - READ_WINDOW[0], READ_WINDOW[1] - high)
    for port in ("TXDATA0", "TSDATA0"):
        arcs = [(pins[name]["arcs"][port]["timer"], name) for name in sdram
                if port in pins[name]["arcs"] and name != "sdram_clk"]
        if arcs:
            print(f"  slowest fabric arc into {port}: {max(arcs)[0]:.3f} ns ({max(arcs)[1]}), timed on the memory clock")

# reference oscillator, through the PLL into the memory clock
if smallest is not None:
    slow = SDRAM_PERIOD * (1 + REFERENCE_TOLERANCE)
    print(f"reference: memory clock period {SDRAM_PERIOD * (1 - REFERENCE_TOLERANCE):.4f} to {slow:.4f} ns at "
          f"{REFERENCE_TOLERANCE * 1e6:.0f} ppm, jitter {MEMORY_JITTER} ns against the smallest SDRAM margin "
          f"{smallest:.2f} ns (assumed figures)")
    margin("memory clock jitter margin", smallest - MEMORY_JITTER)

# fifo bridge
bridge = interface("usb_", r"usb_clkout", {"usb_clkout"})
print(f"bridge: {len(bridge)} pins registered in their I/O cells on the FIFO clock")
if bridge:
    pips = spread(bridge, "pips")
    clock_pin = [pins[name]["arcs"]["CLKI"]["pips"] + pins[name]["arcs"]["CLK"]["pips"] for name in bridge
                 if "CLKI" in pins[name]["arcs"]]
    if len(clock_pin) != len(bridge):
        failed.append("a bridge register's clock does not come from a global buffer")
    else:
        pips = (min(clock_pin), max(clock_pin))
    pin_to_pin = pips[1] + REGISTER_TO_PAD[1]
    print(f"  clock pin to I/O registers, pip sum {pips[0]:.3f} to {pips[1]:.3f} ns, clock pin to output pin "
          f"{pin_to_pin:.2f} ns with {REGISTER_TO_PAD[1]} ns register to pad (assumed), budget {BRIDGE_PIN_TO_PIN} ns")
    if pin_to_pin > BRIDGE_PIN_TO_PIN:
        failed.append(f"bridge clock pin to output pin {pin_to_pin:.2f} ns over {BRIDGE_PIN_TO_PIN} ns")
    output = BRIDGE_PERIOD - BRIDGE_JITTER - 8.0 - 0.5 - BRIDGE_PIN_TO_PIN - 0.5
    margin("bridge output setup margin", output)

    names = sorted(name for name in pins if re.fullmatch(r"usb_(d(\[\d+\])?|rxf_n|txe_n)", name))
    if len(names) != args.bridge_inputs:
        failed.append(f"{len(names)} bridge inputs, not {args.bridge_inputs}")
    inputs = input_registers(names, "usb_clkout", BRIDGE_DELAY_TAPS)
    if inputs:
        skew = routed(inputs, "bridge inputs")
        delay = (BRIDGE_DELAY_TAPS * DELAY_TAP[0], BRIDGE_DELAY_TAPS * DELAY_TAP[1])
        setup = BRIDGE_PERIOD - BRIDGE_JITTER - BRIDGE_OUTPUT[1] - TRACE_SPREAD - skew - INPUT_SETUP - delay[1]
        hold = BRIDGE_OUTPUT[0] - TRACE_SPREAD - skew - INPUT_HOLD + delay[0]
        print(f"  {len(inputs)} inputs through {BRIDGE_DELAY_TAPS} delay taps ({delay[0]:.2f} to {delay[1]:.2f} ns), "
              f"input setup {setup:.2f} ns and hold {hold:.2f} ns of margin, output setup {output:.2f} ns")
        margin("bridge input setup margin", setup)
        margin("bridge input hold margin", hold)

# video ports, each on its own pixel clock, without an input delay, every used pin in an input DDR cell
def cell_width(path):
    try:
        cells = json.load(open(path))
        checks = cells["IOLOGIC:MODE=IDDRX1F"]
        widths = [max(check["width"]) / 1000 for check in checks if check.get("type") == "Width"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit(f"io_budget: no IDDRX1F pulse width in {path}: {error}")
    if len(widths) != 2:
        sys.exit(f"io_budget: {path} gives {len(widths)} IDDRX1F pulse widths, not one for each clock edge")
    return max(widths)


met = 0
ddr_width = None
for port in range(args.video_ports):
    clock_pin = f"video{port}_pclk"
    names = sorted(name for name in pins if name.startswith(f"video{port}_") and name != clock_pin)
    if clock_pin not in pins:
        failed.append(f"no {clock_pin} pin")
        continue
    if len(names) != args.video_pins:
        failed.append(f"port {port} has {len(names)} pins besides its clock, not {args.video_pins}")

    # a pin that the design does not read has no register and no load
    unused = [name for name in names if pins[name].get("cell") is None and pins[name].get("loads") == 0]
    used = [name for name in names if name not in unused]
    if len(used) != args.video_registered:
        failed.append(f"port {port} has {len(used)} pins that feed the design, not {args.video_registered}")
    registered = {}
    for name in used:
        pin = pins[name]
        outputs = pin.get("outputs", {})
        if not pin.get("input_ddr"):
            failed.append(f"{name} has no input DDR cell in its I/O cell (mode '{pin.get('mode', '')}')")
        elif not outputs.get("RXDATA0") or not outputs.get("RXDATA1"):
            failed.append(f"{name} feeds the design from only one sample of its input DDR cell "
                          f"(loads {outputs.get('RXDATA0', 0)} and {outputs.get('RXDATA1', 0)})")
        elif pin.get("clock_input_mux") != "CLK":
            failed.append(f"{name} has its input DDR cell on clock mux '{pin.get('clock_input_mux')}', not CLK")
        else:
            registered.update(input_registers([name], clock_pin, 0, register=False))
    print(f"video: port {port}, {len(registered)} pins in input DDR cells on {clock_pin}, {len(unused)} without a load")
    if not registered:
        continue
    skew = routed(registered, f"port {port}")

    # A receiver that launches at one edge is taken at the other, one phase later,
    # and changes again one phase after that.
    phase = PIXEL_PERIOD * PIXEL_DUTY[0]
    setup = phase - RECEIVER_OUTPUT[1] - TRACE_SPREAD - PIXEL_JITTER - skew - INPUT_SETUP
    hold = phase + RECEIVER_OUTPUT[0] - TRACE_SPREAD - PIXEL_JITTER - skew - INPUT_HOLD
    print(f"  falling-edge launch, EDGE 0, rising-edge sample: setup {setup:.2f} ns and hold {hold:.2f} ns of margin")
    print(f"  rising-edge launch, EDGE 1, falling-edge sample: setup {setup:.2f} ns and hold {hold:.2f} ns of margin")

    # the falling sample moves to the rising edge inside the cell, in the low phase
    if ddr_width is None:
        ddr_width = cell_width(args.cell_timing)
    handoff = phase - PIXEL_JITTER
    print(f"  falling-to-rising hand-off in the cell: {handoff:.2f} ns of low phase against the cell's "
          f"{ddr_width:.2f} ns minimum pulse width ({args.cell_timing})")
    ok = [margin(f"port {port} setup margin", setup) > 0, margin(f"port {port} hold margin", hold) > 0,
          margin(f"port {port} hand-off margin", handoff - ddr_width) > 0]
    if all(ok):
        met += 1
if args.video_ports:
    print(f"video: {met} of {args.video_ports} ports within the budgets of both receivers")

if failed:
    sys.exit("io_budget: " + "; ".join(failed))
print("io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets")
