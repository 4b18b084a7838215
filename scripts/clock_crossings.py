#!/usr/bin/env python3
# Registers at the divided-clock crossings

import argparse
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", required=True, help="TSV of crossing registers and their clk_core partners")
args = parser.parse_args()

sys.setrecursionlimit(200000)
DIVIDER_GATES = {"u_clk.u_half_gate.u_icg": "clk_half", "u_clk.u_qtr_gate.u_icg": "clk_qtr"}
CLOCK_PORTS = {"clk_core", "clk_ring"}


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


try:
    netlist = Netlist(args.netlist)
except OSError as error:
    fail("cannot read the netlist: %s" % error)


def bus_bits(pin, value):
    """Split a concatenation such as {a, b, c} into bit pins, the first net on the highest bit."""
    if not value.startswith("{"):
        return [(pin, value)]
    nets = [net.strip() for net in value.strip("{}").split(",")]
    if not all(re.fullmatch(r"[^\s{},]+", net) for net in nets):
        fail("unreadable bus %s: %s" % (pin, " ".join(value.split())))
    return [("%s[%d]" % (pin, len(nets) - 1 - index), net) for index, net in enumerate(nets)]


# Give each macro output bit its driver
# The reader keeps a macro bus as one concatenation, which matches no net, so the read data would have no driver.
for name, (master, pins, _, _) in netlist.instances.items():
    if master.startswith("fakeram"):
        for bit, net in bus_bits("rd_out", pins.get("rd_out", "")):
            netlist.drivers[net] = (name, bit)


def clock_pin(master):
    if master.startswith(("SDFH", "DFF")):
        return "CLK"
    if master.startswith("fakeram"):
        return "clk"
    return None


def clock_domain(net):
    """Follow a clock net back through buffers and gates to a divider gate or a clock port."""
    for _ in range(64):
        if net in CLOCK_PORTS:
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        if name in DIVIDER_GATES:
            return DIVIDER_GATES[name]
        master, pins, _, _ = netlist.instances[name]
        if re.match(r"(BUF|HB|INV|CKINV)", master):
            net = pins.get("A")
        elif master.startswith("ICG"):
            net = pins.get("CLK")
        else:
            return None
    return None


# Sort the registers by clock
# A spare flip-flop's clock pin is tied low until an ECO takes it into use, so it belongs to no domain.
domain = {}
tied = 0
for name, (master, pins, _, _) in netlist.instances.items():
    pin = clock_pin(master)
    if pin is None:
        continue
    clock = clock_domain(pins.get(pin, ""))
    if clock is None:
        driver = netlist.drivers.get(pins.get(pin, ""))
        if name.startswith("spare_") and driver and netlist.instances.get(driver[0], ("",))[0].startswith("TIELO"):
            tied += 1
            continue
        fail("the clock of %s (%s) traces to no clock port or divider gate" % (name, master))
    domain[name] = clock
if tied:
    print("spare registers with a tied clock: %d" % tied)
counts = {clock: list(domain.values()).count(clock) for clock in ("clk_core", "clk_half", "clk_qtr", "clk_ring")}
print("registers: " + ", ".join("%s %d" % item for item in counts.items()))
if counts["clk_half"] == 0 or counts["clk_qtr"] == 0:
    fail("no register on clk_half or clk_qtr")


def data_pins(master, pins):
    """Functional data inputs by pin: scan inputs are left out, since functional mode holds scan_en at 0."""
    if master.startswith("fakeram"):
        bits = []
        for pin, value in pins.items():
            if pin not in ("clk", "rd_out") and value:
                bits += bus_bits(pin, value)
        return bits
    return [(pin, pins[pin]) for pin in ("D",) if pins.get(pin)]


def source_registers(net, wanted, memo):
    """Registers of the wanted clocks that reach a net through logic alone."""
    if net in memo:
        return memo[net]
    memo[net] = frozenset()
    driver = netlist.drivers.get(net)
    found = frozenset()
    if driver is not None:
        name, pin = driver
        if name == "assign":
            found = source_registers(pin, wanted, memo)
        elif name in domain:
            found = frozenset([name]) if domain[name] in wanted else frozenset()
        else:
            master, pins, _, _ = netlist.instances[name]
            for input_pin, input_net in pins.items():
                if input_pin not in ("Y", "QN", "Q", "CON", "SN", "GCLK") and input_net:
                    found |= source_registers(input_net, wanted, memo)
    memo[net] = found
    return found


# Find core registers behind each divided register, and divided registers behind each core register
# Each pair is kept with the data pin that captures it, so that exceptions can be matched by their endpoints.
core_memo = {}
divided_memo = {}
pairs = set()
for name, clock in domain.items():
    master, pins, _, _ = netlist.instances[name]
    if clock in ("clk_half", "clk_qtr"):
        for pin, net in data_pins(master, pins):
            for partner in source_registers(net, {"clk_core"}, core_memo):
                pairs.add((name, "captures from", partner, "%s/%s" % (name, pin), net))
    elif clock == "clk_core":
        for pin, net in data_pins(master, pins):
            for source in source_registers(net, {"clk_half", "clk_qtr"}, divided_memo):
                pairs.add((source, "launches to", name, "%s/%s" % (name, pin), net))

# Write the pairs
with open(args.out, "w") as handle:
    handle.write("\t".join(["register", "clock", "direction", "partner", "partner_clock", "register_pin", "partner_pin",
                             "endpoint", "endpoint_net"]) + "\n")
    for register, direction, partner, endpoint, net in sorted(pairs):
        handle.write("\t".join([
            register, domain[register], direction, partner, domain[partner],
            clock_pin(netlist.instances[register][0]), clock_pin(netlist.instances[partner][0]),
            endpoint, net.lstrip("\\")]) + "\n")
crossing = {pair[0] for pair in pairs}
print("crossing registers: %d (clk_half %d, clk_qtr %d), %d pairs with clk_core registers at %d endpoints, "
      "written to %s" % (
          len(crossing), sum(domain[name] == "clk_half" for name in crossing),
          sum(domain[name] == "clk_qtr" for name in crossing), len({pair[:3] for pair in pairs}),
          len({pair[3] for pair in pairs}), args.out))
if not pairs:
    fail("no crossing between clk_core and the divided clocks")
