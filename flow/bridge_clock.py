# nextpnr-ecp5 --post-route script: the routed delays that set the phase of clk_usb at the
# bridge I/O registers against the usb_clk pin, written to $BRIDGE_CLOCK_OUT as JSON.
import json
import os

out_path = os.environ["BRIDGE_CLOCK_OUT"]
database = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")

cells = {}
for name, cell in ctx.cells:
    cells[name] = cell


def port_net(cell, wanted):
    for name, port in cell.ports:
        if name == wanted:
            return port.net
    return None


def route_ns(net, cell_name, port_name):
    for user in net.users:
        if user.cell.name == cell_name and str(user.port) == port_name:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise RuntimeError(f"bridge_clock: {net.name} does not reach {cell_name}.{port_name}")


pll = cells["usb_pll"]
pin_net = port_net(pll, "CLKI")
feedback_net = port_net(pll, "CLKFB")
if pin_net is None or feedback_net is None or feedback_net.driver.cell is None:
    raise RuntimeError("bridge_clock: usb_pll has no CLKI or CLKFB net")

# LUT delays from the Trellis timing database of this speed grade, slowest corner
with open(os.path.join(database, "ECP5", "timing", "speed_7", "cells.json")) as handle:
    arcs = json.load(handle)["SLOGICB"]


def lut_ns(pin):
    return max(max(arc["rising"] + arc["falling"]) for arc in arcs
               if arc.get("type") == "IOPath" and arc["from_pin"] in (pin + "0", pin + "1")
               and arc["to_pin"] in ("F0", "F1")) / 1000.0


# walk the feedback LUTs back to the global buffer, with each clock on whichever input
# the router left it
luts = []
feedback = 0.0
net = feedback_net
sink = (pll.name, "CLKFB")
while net.driver.cell is not None and net.driver.cell.type != "DCCA":
    lut = net.driver.cell
    if lut.type != "TRELLIS_COMB" or len(luts) > 8:
        raise RuntimeError(f"bridge_clock: feedback passes {lut.name} of type {lut.type}")
    feedback += route_ns(net, *sink)
    inputs = []
    for name, port in lut.ports:
        if name in ("A", "B", "C", "D") and port.net is not None and port.net.driver.cell is not None:
            inputs.append((name, port.net))
    if len(inputs) != 1:
        raise RuntimeError(f"bridge_clock: feedback LUT {lut.name} has {len(inputs)} driven inputs")
    pin, net = inputs[0]
    feedback += lut_ns(pin)
    luts.append(f"{lut.name}.{pin}")
    sink = (lut.name, pin)
if net.driver.cell is None or not luts:
    raise RuntimeError("bridge_clock: CLKFB is not fed from a global buffer through LUTs")
clock_net = net
feedback += route_ns(clock_net, *sink)

# I/O registers on the clock, counted by kind
io_clock = []
io_kinds = {"input": 0, "output": 0, "release": 0}
for user in clock_net.users:
    if user.cell.type in ("IOLOGIC", "SIOLOGIC") and str(user.port) == "CLK":
        io_clock.append(ctx.getDelayNS(ctx.getNetinfoRouteDelay(clock_net, user)))
        settings = set()
        for key, value in user.cell.params:
            settings.add(key)
        io_kinds["input"] += "FF.INREGMODE" in settings
        io_kinds["output"] += "OUTREG.OUTREGMODE" in settings
        io_kinds["release"] += "TSREG.OUTREGMODE" in settings
if not io_clock:
    raise RuntimeError(f"bridge_clock: {clock_net.name} clocks no I/O register")

pin_to_pll = route_ns(pin_net, pll.name, "CLKI")

# The loop puts the feedback edge at CLKFB on the pin edge at CLKI. The global network is
# taken to reach the feedback LUT and the I/O cells at the same time.
result = {
    "clock_net": clock_net.name,
    "feedback_luts": luts,
    "pin_to_pll_ns": pin_to_pll,
    "feedback_ns": feedback,
    "io_cells": len(io_clock),
    "io_registers": io_kinds,
    "io_clock_ns": [min(io_clock), max(io_clock)],
    "phase_ns": [pin_to_pll - feedback + min(io_clock), pin_to_pll - feedback + max(io_clock)],
}
with open(out_path, "w") as handle:
    json.dump(result, handle, indent=1)
print("bridge_clock: " + json.dumps(result))
