# =============================================================================
# netlist.py
# Reader of flat gate-level Verilog netlists
# =============================================================================

"""Instances, ports and assigns of a flat netlist as layout writes it."""

import re
from collections import defaultdict

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


class Instance:
    def __init__(self, cell, name, pins, span):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.span = span


class Netlist:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        for match in DECLARATION.finditer(self.text):
            direction, high, low, name = match.groups()
            if high is None:
                self.ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        self.instances = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, body = match.groups()
            if cell in KEYWORDS:
                continue
            pins = {pin: value.strip() for pin, value in PIN.findall(body)}
            self.instances[name.strip()] = Instance(cell, name.strip(), pins, match.span())
        self.aliases = {}
        for left, right in ASSIGN.findall(self.text):
            self.aliases[left.strip()] = right.strip()
        self._loads = None
        self._drivers = None

    def net(self, name):
        """Net name after following assigns."""
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name

    def loads(self):
        if self._loads is None:
            self._loads = defaultdict(list)
            for instance in self.instances.values():
                for pin, value in instance.pins.items():
                    if pin not in OUTPUT_PINS:
                        self._loads[self.net(value)].append((instance, pin))
        return self._loads

    def drivers(self):
        if self._drivers is None:
            self._drivers = {}
            for instance in self.instances.values():
                for pin, value in instance.pins.items():
                    if pin in OUTPUT_PINS:
                        self._drivers[self.net(value)] = (instance, pin)
        return self._drivers

    def cells(self, pattern):
        expression = re.compile(pattern)
        return [instance for instance in self.instances.values() if expression.match(instance.cell)]


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_clock_cell(cell):
    return re.match(r"(BUF|HB|INV|CKINV|ICG)", cell) is not None


def is_clock_gate(cell):
    return re.match(r"ICG\w*_ASAP7_75t_", cell) is not None


BUFFER = re.compile(r"(BUF|HB\d)x\w+_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"(INV|CKINVDC)x\w+_ASAP7_75t_(R|L|SL)$")


def source(netlist, net):
    """The net that a net repeats through buffers and inverters, and the count
    of inverters on the way."""
    drivers = netlist.drivers()
    net = netlist.net(net)
    inverters = 0
    seen = set()
    while net in drivers and net not in seen:
        seen.add(net)
        instance, pin = drivers[net]
        if pin != "Y" or "A" not in instance.pins:
            break
        if INVERTER.match(instance.cell):
            inverters += 1
        elif not BUFFER.match(instance.cell):
            break
        net = netlist.net(instance.pins["A"])
    return net, inverters


def clock_sinks(netlist, port):
    """Scan flops that a clock port reaches through buffers, inverters and clock gates."""
    loads = netlist.loads()
    sinks = []
    seen = set()
    pending = [netlist.net(port)]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if is_scan_flop(instance.cell) and pin == "CLK":
                sinks.append(instance)
            elif is_clock_cell(instance.cell) and pin in ("A", "CLK"):
                output = instance.pins.get("GCLK", instance.pins.get("Y"))
                if output:
                    pending.append(netlist.net(output))
    return sinks


def chain(netlist, port):
    """Scan flops in order from a scan input port. Links may pass buffers and
    inverters, and the second item is the count of inverters on the way."""
    loads = netlist.loads()
    flops = []
    inverters = 0
    seen = set()
    pending = [(netlist.net(port), 0)]
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            if is_scan_flop(instance.cell) and pin == "SI":
                flops.append(instance)
                inverters += parity
                pending = [(netlist.net(instance.pins["QN"]), 0)]
                break
            if re.match(r"(BUF|HB|INV)", instance.cell) and pin == "A":
                step = 1 if instance.cell.startswith("INV") else 0
                pending.append((netlist.net(instance.pins["Y"]), parity + step))
    return flops, inverters
