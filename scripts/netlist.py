"""Flat structural Verilog as the layout writes it, read into instances and nets."""

import re

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
MODULE = re.compile(r"^module\s+(\w+)", re.M)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        modules = MODULE.findall(self.text)
        if len(modules) != 1:
            raise ValueError(f"{path}: expected one flat module, found {len(modules)}")
        self.top = modules[0]
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        self.loads = {}
        for match in INSTANCE.finditer(self.text):
            cell, name = match.group(1), clean(match.group(2))
            if cell in ("module", "input", "output", "wire", "inout", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in PIN.findall(match.group(3))}
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                if pin in ("Y", "QN", "GCLK"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.cells:
            raise ValueError(f"{path}: no cell instances found")

    def is_flop(self, name):
        return self.cells[name].startswith(("SDFH", "DFFH"))
