import collections
import re

CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)\s*;", re.M)
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
BUFFER = re.compile(r"^BUFx")


def verilog_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def database_name(name, bus_bit=False):
    """odb escapes the brackets of a name that is not a bus bit of a port"""
    if bus_bit:
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def family(cell):
    """the function of a kit cell, without drive strength and threshold"""
    base = CELL_SUFFIX.sub("", cell)
    return re.sub(r"x(p)?\d+$", "", base)


class Netlist:
    def __init__(self, path, pins):
        text = open(path).read()
        self.inputs = set()
        self.outputs = set()
        for direction, high, low, name in PORT.findall(text):
            name = verilog_name(name)
            bits = [name] if high == "" else ["%s[%d]" % (name, bit) for bit in range(int(low), int(high) + 1)]
            (self.inputs if direction == "input" else self.outputs).update(bits)
        self.cells = {}
        self.connections = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell, name, body in INSTANCE.findall(text):
            if cell in ("module", "input", "output", "wire"):
                continue
            if cell not in pins:
                raise SystemExit("eco_cones: no pin directions for cell %s in %s" % (cell, path))
            name = verilog_name(name)
            self.cells[name] = cell
            connected = {}
            bits = []
            for pin, net in CONNECTION.findall(body):
                if net.startswith("{"):
                    parts = [verilog_name(part) for part in net[1:-1].split(",")]
                    bits.extend(("%s[%d]" % (pin, len(parts) - 1 - index), part) for index, part in enumerate(parts))
                else:
                    bits.append((pin, verilog_name(net)))
            for pin, net in bits:
                connected[pin] = net
                direction = pins[cell].get(pin)
                if direction is None:
                    raise SystemExit("eco_cones: cell %s has no pin %s" % (cell, pin))
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit("eco_cones: net %s has two drivers in %s" % (net, path))
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            self.connections[name] = connected

    def is_gate(self, name):
        cell = self.cells[name]
        return cell.endswith(("_R", "_L", "_SL")) and not SEQUENTIAL.match(cell)


def read_pins(lef_files):
    pins = {}
    macro = None
    pin = None
    for path in lef_files:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                pins[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins


