"""Flat gate netlists and the cell functions of a Liberty library."""

import gzip
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=#]")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, instances with their pin nets, and assigns."""

    def __init__(self, path, top=None):
        with open(path) as source:
            text = strip_comments(source.read())
        self.ports = {}
        self.port_order = []
        self.instances = {}
        self.assigns = []
        self.top = None
        statement = []
        for token in TOKEN.findall(text):
            if token == ";":
                self._statement(statement, top)
                statement = []
            elif token == "endmodule":
                statement = []
                if self.top is not None and (top is None or self.top == top):
                    break
            else:
                statement.append(token)
        if self.top is None:
            raise ValueError(f"{path}: no module {top or ''}")

    def _statement(self, tokens, top):
        if not tokens:
            return
        head = tokens[0]
        if head == "module":
            if self.top is not None:
                return
            name = name_of(tokens[1])
            if top is None or name == top:
                self.top = name
                self.port_order = [name_of(t) for t in tokens[2:] if t not in "(),"]
            return
        if self.top is None:
            return
        if head in ("input", "output", "inout"):
            rest = tokens[1:]
            width = None
            if rest and rest[0] == "wire":
                rest = rest[1:]
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for token in rest:
                if token != ",":
                    self.ports[name_of(token)] = (head, width)
            return
        if head in ("wire", "supply0", "supply1", "tri"):
            return
        if head == "assign":
            split = tokens.index("=")
            self.assigns.append((self._net(tokens[1:split]), self._net(tokens[split + 1:])))
            return
        self._instance(tokens)

    def _net(self, tokens):
        if not tokens:
            return None
        if len(tokens) == 1:
            token = tokens[0]
            if "'" in token:
                return "1'b" + token.split("'")[1][1:].lower()
            return name_of(token)
        if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
            return f"{name_of(tokens[0])}[{tokens[2]}]"
        raise ValueError(f"unsupported connection: {' '.join(tokens)}")

    def _split(self, tokens):
        parts = [[]]
        for token in tokens:
            if token == ",":
                parts.append([])
            else:
                parts[-1].append(token)
        return parts

    def _instance(self, tokens):
        master = tokens[0]
        name = name_of(tokens[1])
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                end = index + 2
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                connection = tokens[index + 3:end]
                if connection and connection[0] == "{":
                    # Split a bus pin into bits, the highest first
                    parts = self._split(connection[1:-1])
                    for bit, part in enumerate(parts):
                        pins[f"{pin}[{len(parts) - 1 - bit}]"] = self._net(part)
                else:
                    pins[pin] = self._net(connection)
                index = end + 1
            else:
                index += 1
        self.instances[name] = (master, pins)

    def port_bits(self, name):
        direction, width = self.ports[name]
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


class Expression:
    """A Liberty function, evaluated in three values: 0, 1 and None for unknown."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&|+^]", text)
        self.position = 0
        self.tree = self._or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot read function {text!r}")
        self.inputs = sorted({t for t in self.tokens if re.match(r"[A-Za-z_]", t)})

    def _peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def _take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def _or(self):
        node = self._xor()
        while self._peek() in ("+", "|"):
            self._take()
            node = ("or", node, self._xor())
        return node

    def _xor(self):
        node = self._and()
        while self._peek() == "^":
            self._take()
            node = ("xor", node, self._and())
        return node

    def _and(self):
        node = self._unary()
        while self._peek() is not None and self._peek() not in ("+", "|", "^", ")"):
            if self._peek() in ("*", "&"):
                self._take()
            node = ("and", node, self._unary())
        return node

    def _unary(self):
        if self._peek() == "!":
            self._take()
            node = ("not", self._unary())
        elif self._peek() == "(":
            self._take()
            node = self._or()
            self._take()
        else:
            token = self._take()
            node = ("const", int(token)) if token in ("0", "1") else ("var", token)
        while self._peek() == "'":
            self._take()
            node = ("not", node)
        return node

    def evaluate(self, values):
        return self._evaluate(self.tree, values)

    def _evaluate(self, node, values):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "var":
            return values.get(node[1])
        if kind == "not":
            value = self._evaluate(node[1], values)
            return None if value is None else 1 - value
        left = self._evaluate(node[1], values)
        right = self._evaluate(node[2], values)
        if kind == "and":
            if left == 0 or right == 0:
                return 0
            return 1 if left == 1 and right == 1 else None
        if kind == "or":
            if left == 1 or right == 1:
                return 1
            return 0 if left == 0 and right == 0 else None
        if left is None or right is None:
            return None
        return left ^ right


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.flop = None
        self.latch = False

    def direction(self, pin):
        return self.directions.get(pin, self.directions.get(pin.split("[")[0]))


def read_liberty(paths, wanted=None):
    """Cells by name, with pin directions, output functions and flip-flop groups."""
    cells = {}
    cell_start = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as source:
            text = source.read()
        starts = [(m.start(), m.group(1)) for m in cell_start.finditer(text)]
        for number, (start, name) in enumerate(starts):
            if wanted is not None and name not in wanted:
                continue
            end = starts[number + 1][0] if number + 1 < len(starts) else len(text)
            cells[name] = _read_cell(name, text[start:end])
    return cells


def _read_cell(name, body):
    cell = Cell(name)
    pin_start = re.compile(r"^\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", re.M)
    group_start = re.compile(r"^\s*(ff|latch|statetable|bus|bundle|test_cell)\s*\(\s*\"?(\w*)", re.M)
    marks = sorted([(m.start(), "pin", m.group(1)) for m in pin_start.finditer(body)] +
                   [(m.start(), m.group(1), m.group(2)) for m in group_start.finditer(body)])
    for number, (start, kind, pin) in enumerate(marks):
        end = marks[number + 1][0] if number + 1 < len(marks) else len(body)
        chunk = body[start:end]
        if kind == "pin":
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            if direction:
                cell.directions[pin] = direction.group(1)
            function = re.search(r"(?<![\w])function\s*:\s*\"([^\"]*)\"", chunk)
            if function:
                cell.functions[pin] = Expression(function.group(1))
        elif kind == "bus":
            # A bus gives the direction of all its bits
            direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", chunk)
            if direction:
                cell.directions[pin] = direction.group(1)
        elif kind == "ff":
            names = re.match(r"\s*ff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?", chunk)
            attributes = {}
            for key in ("clocked_on", "next_state", "clear", "preset"):
                value = re.search(r"\b" + key + r"\s*:\s*\"([^\"]*)\"", chunk)
                if value:
                    attributes[key] = Expression(value.group(1))
            cell.flop = (names.group(1), names.group(2), attributes)
        elif kind == "latch":
            cell.latch = True
    return cell
