#!/usr/bin/env python3
import argparse
import json
import re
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

parser = argparse.ArgumentParser()
parser.add_argument("delays", help="io_delays.json written by flow/io_delays.py after routing")
args = parser.parse_args()

pins = json.load(open(args.delays))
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


# sdram
sdram = interface("sdram_", r"memory_clk", set())
print(f"sdram: {len(sdram)} pins registered in their I/O cells on the memory clock")
if "sdram_clk" in pins and "ODDR" not in pins["sdram_clk"].get("mode", ""):
    failed.append("sdram_clk does not leave through an output DDR cell")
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
    for port in ("TXDATA0", "TSDATA0"):
        arcs = [(pins[name]["arcs"][port]["timer"], name) for name in sdram
                if port in pins[name]["arcs"] and name != "sdram_clk"]
        if arcs:
            print(f"  slowest fabric arc into {port}: {max(arcs)[0]:.3f} ns ({max(arcs)[1]}), timed on the memory clock")

# fifo bridge
bridge = interface("usb_", r"usb_clkout", {"usb_clkout"})
print(f"bridge: {len(bridge)} pins registered in their I/O cells on the FIFO clock")
if bridge:
    pips = spread(bridge, "pips")
    pin_to_pin = pips[1] + REGISTER_TO_PAD[1]
    print(f"  clock pin to I/O registers, pip sum {pips[0]:.3f} to {pips[1]:.3f} ns, clock pin to output pin "
          f"{pin_to_pin:.2f} ns with {REGISTER_TO_PAD[1]} ns register to pad (assumed), budget {BRIDGE_PIN_TO_PIN} ns")
    if pin_to_pin > BRIDGE_PIN_TO_PIN:
        failed.append(f"bridge clock pin to output pin {pin_to_pin:.2f} ns over {BRIDGE_PIN_TO_PIN} ns")

if failed:
    sys.exit("io_budget: " + "; ".join(failed))
print("io_budget: every SDRAM and bridge pin registered in its I/O cell, routed figures within the budgets")
