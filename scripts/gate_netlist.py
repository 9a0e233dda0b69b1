"""Reader for the flat structural Verilog that the layout flow writes, and the scan chain trace."""
import re

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name -> (direction, width or None)
        self.wires = {}        # name -> width or None
        self.instances = {}    # name -> (master, {pin: [bit nets]})
        self.assigns = []      # (target bit, source bit)
        self.loads = None

    def port_bits(self, direction=None):
        bits = []
        for name, (way, width) in self.ports.items():
            if direction and way != direction:
                continue
            bits += [name] if width is None else [f"{name}[{i}]" for i in range(width)]
        return bits

    def index(self):
        """Map every net to the (instance, pin) pairs that it reaches."""
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                for position, net in enumerate(nets):
                    self.loads.setdefault(net, []).append((name, pin, position))
        for target, source in self.assigns:
            self.loads.setdefault(source, []).append((None, target, 0))


def _name(token):
    token = token.strip()
    return token if not token.startswith("\\") else token.rstrip()


def _bits(text, widths):
    """Bit nets of a connection, most significant first as written, then reversed to [0..]."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        parts = _split_top(text[1:-1])
        bits = []
        for part in parts:
            bits += list(reversed(_bits(part, widths)))
        return list(reversed(bits))
    if re.match(r"^\d+'[bh]", text):
        size, value = re.match(r"^(\d+)'([bh][0-9a-fA-FxXzZ]+)", text).groups()
        value = bin(int(value[1:], 16))[2:] if value[0] == "h" else value[1:]
        value = value.zfill(int(size))[-int(size):]
        return [f"1'b{bit}" for bit in reversed(value)]
    name = _name(text)
    width = widths.get(name)
    if width is None:
        return [name]
    return [f"{name}[{i}]" for i in range(width)]


def _split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    parts.append(current)
    return [part for part in parts if part.strip()]


def read(paths):
    modules = {}
    for path in paths:
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        module = None
        for statement in text.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            if statement.startswith("endmodule"):
                statement = statement[len("endmodule"):].strip()
                module = None
                if not statement:
                    continue
            head = re.match(r"^module (\S+)", statement)
            if head:
                module = Module(head.group(1))
                modules[module.name] = module
                continue
            if module is None:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, _, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else None
                for name in names.split(","):
                    name = _name(name)
                    if kind == "wire":
                        module.wires[name] = width
                    else:
                        module.ports[name] = (kind, width)
                continue
            assign = re.match(r"^assign (.+?) = (.+)$", statement)
            if assign:
                module.assigns.append((_name(assign.group(1)), _name(assign.group(2))))
                continue
            instance = re.match(r"^(\S+) (\\\S+ |\S+) ?\((.*)\)$", statement)
            if instance:
                master, name, body = instance.groups()
                module.instances[_name(name)] = (master, body)
    for module in modules.values():
        widths = {name: width for name, (_, width) in module.ports.items()}
        widths.update(module.wires)
        for name, (master, body) in list(module.instances.items()):
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = _bits(value, widths)
            module.instances[name] = (master, pins)
        module.index()
    return modules


def trace(modules, module_name, start, reached=None):
    """Follow a scan path from a net to the next output port: (flops, inversions, port) or an error.

    The flops passed are added to reached[module name], where reached is given."""
    module = modules[module_name]
    outputs = {bit for bit in module.port_bits("output") if bit.startswith("scan_out")}
    flops = 0
    inversions = 0
    net = start
    seen = set()
    while True:
        stops = []
        queue = [(net, 0)]
        visited = set()
        while queue:
            current, parity = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            if current in outputs and current != start:
                stops.append(("port", current, parity))
            for instance, pin, position in module.loads.get(current, []):
                if instance is None:
                    queue.append((pin, parity))
                    continue
                master, pins = module.instances[instance]
                if SCAN_FLOP.match(master) and pin == "SI":
                    stops.append(("flop", instance, parity))
                elif BUFFER.match(master) and pin == "A":
                    queue += [(bit, parity) for bit in pins.get("Y", [])]
                elif INVERTER.match(master) and pin == "A":
                    queue += [(bit, parity ^ 1) for bit in pins.get("Y", [])]
                elif master in modules and pin == "scan_in":
                    inner = trace(modules, master, f"scan_in[{position}]", reached)
                    if isinstance(inner, str):
                        return f"{instance}: {inner}"
                    count, flips, port = inner
                    bit = int(re.search(r"\[(\d+)\]$", port).group(1))
                    stops.append(("block", (instance, count, flips, pins["scan_out"][bit]), parity))
        if len(stops) != 1:
            where = "nothing" if not stops else ", ".join(str(stop[1]) for stop in stops[:3])
            return f"after {flops} flops, {net} reaches {where}"
        kind, stop, parity = stops[0]
        inversions += parity
        if kind == "port":
            return flops, inversions % 2, stop
        if kind == "block":
            instance, count, flips, net = stop
            flops += count
            inversions += flips
            continue
        if stop in seen:
            return f"{stop} is met twice"
        seen.add(stop)
        if reached is not None:
            reached.setdefault(module_name, set()).add(stop)
        flops += 1
        inversions += 1
        net = module.instances[stop][1]["QN"][0]
