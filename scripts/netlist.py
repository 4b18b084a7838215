# Flat gate netlist reader

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.text = text
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}
        instance_pattern = re.compile(r"^\s+(\w+) (\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
        for match in instance_pattern.finditer(text):
            master, name, body = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
            self.instances[name] = (master, pins, match.start(3), match.end(3))
            for pin, net in pins.items():
                if not net:
                    continue
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.assigns = defaultdict(list)
        for target, source in re.findall(r"^\s+assign (\S+) = (\S+);", text, re.M):
            self.assigns[source].append(target)
            self.drivers.setdefault(target, ("assign", source))
