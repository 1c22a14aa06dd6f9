# ==============================================================================
# netlist.py : reader of the flat gate-level netlist
# ==============================================================================

import re
from dataclasses import dataclass, field

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(rf"^\s*([A-Za-z_]\w*)\s+({IDENTIFIER})\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(rf"^\s*assign\s+({IDENTIFIER})\s*=\s*({IDENTIFIER}|\d+'[bh][0-9a-fA-F]+)\s*$", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\b")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


@dataclass
class Cell:
    master: str
    pins: dict = field(default_factory=dict)


class Netlist:
    def __init__(self):
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        self.alias = {}
        self.output_ports = {}

    def find(self, net):
        while net in self.alias and self.alias[net] != net:
            net = self.alias[net]
        return net

    def port_net(self, port):
        return self.find(port)


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    body = text[text.index(";") + 1:text.rindex("endmodule")]
    netlist = Netlist()
    statements = body.split(";")

    # Aliases first, so that every pin lands on the net that drives it
    assigns = []
    for statement in statements:
        match = ASSIGN.match(statement)
        if match:
            assigns.append((plain(match.group(1)), plain(match.group(2))))
    for target, source in assigns:
        netlist.alias[netlist.find(target)] = netlist.find(source)

    for statement in statements:
        if DECLARATION.match(statement) or ASSIGN.match(statement) or not statement.strip():
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: unparsed statement: {statement.strip()[:120]}")
        cell = Cell(match.group(1))
        name = plain(match.group(2))
        for pin, net in CONNECTION.findall(match.group(3)):
            if not net or net.startswith("{"):
                continue
            net = netlist.find(plain(net))
            cell.pins[pin] = net
            if pin in OUTPUT_PINS:
                netlist.drivers[net] = (name, pin)
            else:
                netlist.loads.setdefault(net, []).append((name, pin))
        netlist.cells[name] = cell

    for target, _ in assigns:
        netlist.output_ports.setdefault(netlist.find(target), []).append(target)
    for declaration in re.finditer(r"\boutput\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", text):
        high, low, name = declaration.groups()
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        for bit in bits:
            net = netlist.find(bit)
            if bit not in netlist.output_ports.get(net, []):
                netlist.output_ports.setdefault(net, []).append(bit)
    return netlist
