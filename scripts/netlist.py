"""Reader of flat gate-level Verilog netlists and of the cells' Liberty."""

import re
from collections import defaultdict
from pathlib import Path

from simulation import CheckError

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.next_state = None
        self.clocked_on = None
        self.clear_or_preset = False

    @property
    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    @property
    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    @property
    def is_buffer(self):
        """A cell whose only output copies its only input."""
        if self.next_state or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = self.functions.get(self.outputs[0], "").replace(" ", "").strip("()")
        return function == self.inputs[0]

    @property
    def is_inverter(self):
        if self.next_state or len(self.inputs) != 1 or len(self.outputs) != 1:
            return False
        function = re.sub(r"[\s()]", "", self.functions.get(self.outputs[0], ""))
        return function == f"!{self.inputs[0]}"


def read_liberty(paths):
    """Pin directions, output functions and flop groups of every cell."""
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"missing Liberty {path}")
        cell = pin = None
        in_ff = False
        for line in Path(path).read_text(errors="replace").splitlines():
            line = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                pin = None
                continue
            if cell is None:
                continue
            match = re.match(r'(pin|bus)\s*\(\s*"?([\w$]+)', line)
            if match:
                pin = match.group(2)
                continue
            if re.match(r"(ff|latch)\s*\(", line):
                in_ff = line.startswith("ff")
                pin = None
                continue
            match = re.match(r'(\w+)\s*:\s*"?([^";]*)"?\s*;', line)
            if not match:
                if line.startswith("}"):
                    in_ff = False
                continue
            key, value = match.groups()
            if in_ff:
                if key == "next_state":
                    cell.next_state = value
                elif key == "clocked_on":
                    cell.clocked_on = value
                elif key in ("clear", "preset"):
                    cell.clear_or_preset = True
            elif pin and key == "direction":
                cell.directions.setdefault(pin, value)
            elif pin and key == "function":
                cell.functions.setdefault(pin, value)
    return cells


class Netlist:
    """One flat module: ports, instances and the driver and loads of each net bit."""

    def __init__(self, path, cells):
        self.path = Path(path)
        if not self.path.is_file():
            raise CheckError(f"missing netlist {self.path}")
        self.cells = cells
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.aliases = []
        self._parse()
        self._connect()

    # Parsing
    def _parse(self):
        text = self.path.read_text(errors="replace")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = [token for token in TOKEN.findall(text)]
        statements = []
        current = []
        for token in tokens:
            if token == ";":
                statements.append(current)
                current = []
            elif token == "endmodule":
                current = []
                statements.append(["endmodule"])
            else:
                current.append(token)
        modules = [statement for statement in statements if statement and statement[0] == "module"]
        if len(modules) != 1:
            raise CheckError(f"{self.path}: {len(modules)} modules, a flat netlist has one")
        self.name = modules[0][1]
        for statement in statements:
            if not statement or statement[0] in ("module", "endmodule", "wire", "supply0", "supply1"):
                continue
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self._declare(keyword, statement[1:])
            elif keyword == "assign":
                equal = statement.index("=")
                self.aliases += zip(self._bits(statement[1:equal]), self._bits(statement[equal + 1:]))
            else:
                self._instance(statement)

    def _declare(self, direction, tokens):
        width = None
        if tokens and tokens[0] == "[":
            close = tokens.index("]")
            high, low = int(tokens[1]), int(tokens[3])
            width = (high, low)
            tokens = tokens[close + 1:]
        for name in tokens:
            if name == ",":
                continue
            name = name.lstrip("\\")
            self.widths[name] = width
            if width is None:
                self.ports[name] = direction
            else:
                step = 1 if width[1] >= width[0] else -1
                for bit in range(width[0], width[1] + step, step):
                    self.ports[f"{name}[{bit}]"] = direction

    def _bits(self, tokens):
        """Net bits of an expression, most significant first."""
        bits = []
        for token in tokens:
            if token in ("{", "}", ","):
                continue
            if re.match(r"\d*'", token):
                size, value = token.split("'")
                radix = value[0].lower()
                digits = value[1:].replace("_", "")
                if radix == "b":
                    bits += [f"1'b{digit}" for digit in digits.rjust(int(size or len(digits)), "0")]
                else:
                    number = int(digits, {"h": 16, "d": 10, "o": 8}[radix])
                    bits += [f"1'b{digit}" for digit in format(number, f"0{int(size)}b")]
                continue
            name = re.sub(r"\s+", "", token.lstrip("\\"))
            if token.startswith("\\"):
                bits.append(name)
            elif name in self.widths and self.widths[name] is not None:
                high, low = self.widths[name]
                step = -1 if high >= low else 1
                bits += [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            else:
                bits.append(name)
        return bits

    def _instance(self, statement):
        cell, name = statement[0], statement[1].lstrip("\\")
        if len(statement) < 3 or statement[2] != "(":
            raise CheckError(f"{self.path}: cannot read the statement '{' '.join(statement[:6])} ...'")
        pins = {}
        index = 3
        while index < len(statement):
            if statement[index] == ".":
                pin = statement[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if statement[end] == "(":
                        depth += 1
                    elif statement[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                bits = self._bits(statement[start + 1:end])
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)

    # Connectivity
    def direction(self, cell, pin):
        library = self.cells.get(cell)
        if library is None:
            raise CheckError(f"{self.path}: cell {cell} is in no Liberty given")
        base = pin.split("[")[0]
        if base not in library.directions:
            raise CheckError(f"{self.path}: cell {cell} has no pin {pin}")
        return library.directions[base]

    def _connect(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.direction(cell, pin) == "output":
                    if net in self.driver:
                        raise CheckError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in self.aliases:
            self.loads[source].append(("assign", target))
            self.driver[target] = ("assign", source)

    def cell_of(self, instance):
        return self.cells[self.instances[instance][0]]

    def pin_net(self, instance, pin):
        return self.instances[instance][1].get(pin)

    def is_buffer(self, instance):
        return instance not in ("port", "assign") and self.cell_of(instance).is_buffer

    def is_inverter(self, instance):
        return instance not in ("port", "assign") and self.cell_of(instance).is_inverter

    def sinks(self, net, through_inverters=False):
        """Loads of a net seen through buffers, assignments and, if asked, inverters.

        Each load comes with the number of inverters in front of it, and the
        cells passed are returned as well."""
        found, passed = [], []
        pending = [(net, 0)]
        while pending:
            current, inversions = pending.pop()
            for instance, pin in self.loads.get(current, []):
                if instance == "assign":
                    pending.append((pin, inversions))
                elif self.is_buffer(instance) or (through_inverters and self.is_inverter(instance)):
                    passed.append(instance)
                    output = self.pin_net(instance, self.cell_of(instance).outputs[0])
                    pending.append((output, inversions + self.is_inverter(instance)))
                else:
                    found.append((instance, pin, inversions))
        return found, passed

    def source(self, net, through_inverters=False):
        """Driver of a net seen back through buffers, assignments and, if asked,
        inverters, with the cells passed and the number of inverters among them."""
        passed = []
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return None, passed, inversions
            instance, pin = driver
            if instance == "assign":
                net = pin
            elif self.is_buffer(instance) or (through_inverters and self.is_inverter(instance)):
                passed.append(instance)
                inversions += self.is_inverter(instance)
                net = self.pin_net(instance, self.cell_of(instance).inputs[0])
            else:
                return driver, passed, inversions
        raise CheckError(f"{self.path}: a loop of buffers at {net}")
