#!/usr/bin/env python3
# Scan chains of a netlist

import argparse
import re
import sys

from netlist import Netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--report", required=True, help="the flow's scan_chains.tsv")
parser.add_argument("--plusargs", help="write the bench's chain plusargs here")
parser.add_argument("--cut", help="file naming a chain and a stage whose scan input is left open")
parser.add_argument("--cut-netlist", help="write the netlist with that cut here")
args = parser.parse_args()


def fail(message):
    print("FAIL: " + message)
    sys.exit(1)


# Read the flow's report
chains = []
try:
    lines = open(args.report).read().splitlines()
except OSError as error:
    fail("cannot read the scan report: %s" % error)
if not lines or lines[0].split("\t")[:3] != ["chain", "length", "clock"]:
    fail("%s has no chain/length/clock header" % args.report)
for number, line in enumerate(lines[1:], start=2):
    fields = line.split("\t")
    if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[2] not in ("clk_core", "clk_ring"):
        fail("%s line %d cannot be read: %r" % (args.report, number, line))
    chains.append({"chain": int(fields[0]), "length": int(fields[1]), "clock": fields[2],
                   "first": fields[3].replace("\\", ""), "last": fields[4].replace("\\", "")})
if [chain["chain"] for chain in chains] != list(range(len(chains))) or not chains:
    fail("%s does not number its chains from 0" % args.report)
print("scan report: %d chains, %d flops" % (len(chains), sum(chain["length"] for chain in chains)))

# Read the netlist's instances and assigns
try:
    netlist = Netlist(args.netlist)
except OSError as error:
    fail("cannot read the netlist: %s" % error)
text = netlist.text
instances = netlist.instances
loads = netlist.loads
assigns = netlist.assigns
scan_flops = {name for name, (master, _, _, _) in instances.items() if master.startswith("SDFH")}
# Spare flip-flops stand off the chains with their inputs tied, so they are counted apart.
spare_flops = {name for name in scan_flops if name.startswith("spare_")}
scan_flops -= spare_flops
print("netlist: %d instances, %d scan flops, %d spare flops" % (len(instances), len(scan_flops), len(spare_flops)))


def next_stage(net, chain_number):
    """Follow a net through buffers and inverters to the scan inputs and the scan output it reaches."""
    reached = []
    inversions = {}
    frontier = [(net, 0)]
    for _ in range(16):
        following = []
        for current, parity in frontier:
            if "scan_out[%d]" % chain_number in assigns.get(current, []) or current == "scan_out[%d]" % chain_number:
                reached.append(("port", parity))
            for name, pin in loads.get(current, []):
                master = instances[name][0]
                if master.startswith("SDFH") and pin == "SI":
                    reached.append((name, parity))
                elif re.match(r"(BUF|HB|INV)", master) and pin == "A":
                    output = instances[name][1].get("Y")
                    if output:
                        following.append((output, parity ^ master.startswith("INV")))
        frontier = following
        if not frontier:
            break
    return reached


# Trace each chain from its scan input
problems = 0
for chain in chains:
    number = chain["chain"]
    reached = next_stage("scan_in[%d]" % number, number)
    order = []
    parity = 0
    while True:
        flops = [item for item in reached if item[0] != "port"]
        ports = [item for item in reached if item[0] == "port"]
        if len(flops) + len(ports) != 1:
            names = ", ".join(item[0] for item in reached) or "nothing"
            print("FAIL: chain %d breaks after stage %d: the scan path reaches %s" % (number, len(order), names))
            problems += 1
            break
        if ports:
            parity ^= ports[0][1]
            break
        name, extra = flops[0]
        if name in order:
            print("FAIL: chain %d loops at %s" % (number, name))
            problems += 1
            break
        order.append(name)
        parity ^= extra ^ 1
        reached = next_stage(instances[name][1].get("QN", ""), number)
    chain["order"] = order
    chain["traced_parity"] = parity
    status = "ok"
    if len(order) != chain["length"] or (order and (order[0] != chain["first"] or order[-1] != chain["last"])):
        status = "differs from the scan report"
        problems += 1
    elif parity != chain["length"] % 2:
        status = "inversions do not match the flop count"
        problems += 1
    print("chain %d: %s, report %d flops, netlist trace %d flops, %s output: %s" % (
        number, chain["clock"], chain["length"], len(order), "inverted" if parity else "true", status))

traced = sum(len(chain["order"]) for chain in chains)
on_chains = [name for chain in chains for name in chain["order"] if name in spare_flops]
if on_chains:
    print("FAIL: %d spare flops lie on a chain, first %s" % (len(on_chains), on_chains[0]))
    problems += 1
    traced -= len(on_chains)
if traced != len(scan_flops):
    print("FAIL: the chains hold %d of the netlist's %d scan flops" % (traced, len(scan_flops)))
    problems += 1

# Write the bench's plusargs from the report
if args.plusargs:
    with open(args.plusargs, "w") as handle:
        for chain in chains:
            handle.write("+length%d=%d\n+ring%d=%d\n" % (chain["chain"], chain["length"], chain["chain"],
                                                         chain["clock"] == "clk_ring"))

# Leave one scan input open in a copy of the netlist
if args.cut:
    words = open(args.cut).read().split()
    if len(words) != 2 or not words[0].isdigit() or not words[1].isdigit():
        fail("%s must hold a chain and a stage" % args.cut)
    chain_number, stage = int(words[0]), int(words[1])
    order = chains[chain_number]["order"] if chain_number < len(chains) else []
    if stage >= len(order):
        fail("chain %d has no traced stage %d to cut" % (chain_number, stage))
    name = order[stage]
    _, pins, start, end = instances[name]
    body = text[start:end]
    cut_body = re.sub(r"\.SI\([^()]*\)", ".SI()", body)
    if cut_body == body:
        fail("no scan input found on %s" % name)
    with open(args.cut_netlist, "w") as handle:
        handle.write(text[:start] + cut_body + text[end:])
    print("cut: chain %d stage %d (%s), scan input %s left open, written to %s" % (
        chain_number, stage, name, pins.get("SI"), args.cut_netlist))
    sys.exit(0)

if problems:
    print("FAIL: %d chain faults in the netlist" % problems)
    sys.exit(1)
print("pass: every chain traced from scan_in to scan_out")
