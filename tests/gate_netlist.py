import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=]")
SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


# pin directions and the kind of each kit cell, read from its verilog models
class Cells:

    def __init__(self, model_dir):
        self.outputs = {}
        self.kind = {}
        files = sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*.v")))
        if not files:
            raise SystemExit(f"no cell models in {model_dir}")
        for path in files:
            text = strip_comments(open(path).read())
            for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\)\s*;(.*?)\bendmodule", text, re.S):
                name, _, body = match.groups()
                base = SUFFIX.sub("", name)
                outputs = set()
                for declaration in re.findall(r"\boutput\s+([^;]+);", body):
                    outputs.update(part.strip() for part in declaration.split(","))
                self.outputs[base] = outputs
                function = body.split("specify")[0]
                gates = re.findall(r"^\s*(\w+)\s*\(([^)]*)\)\s*;", function, re.M)
                if re.search(r"\baltos_dff", function):
                    pins = set(re.findall(r"\binput\s+([^;]+);", body)[0].replace(" ", "").split(","))
                    self.kind[base] = "scan_flop" if {"SI", "SE"} <= pins else "flop"
                elif re.search(r"\baltos_latch", function) and "GCLK" not in outputs:
                    self.kind[base] = "latch"
                elif len(gates) == 1 and gates[0][0] in ("buf", "not") and gates[0][1].replace(" ", "") == "Y,A":
                    self.kind[base] = "buffer" if gates[0][0] == "buf" else "inverter"

    def base(self, master):
        return SUFFIX.sub("", master)

    def kind_of(self, master):
        return self.kind.get(self.base(master))

    def is_output(self, master, pin):
        return pin in self.outputs.get(self.base(master), ())


# a flat gate-level module: instances with their pin nets, ports, and the nets that assign joins
class Netlist:

    def __init__(self, path, top="stonecrop_fts"):
        self.path = path
        self.instances = {}
        self.ports = {}
        self.alias = {}
        tokens = TOKEN.findall(strip_comments(open(path).read()))
        self.position = 0
        self.tokens = tokens
        self.widths = {}
        found = False
        while self.position < len(tokens):
            if tokens[self.position] == "module":
                name = tokens[self.position + 1]
                if name == top:
                    found = True
                    self.parse_module()
                else:
                    self.skip_to("endmodule")
            else:
                self.position += 1
        if not found:
            raise SystemExit(f"{path}: no module {top}")

    def skip_to(self, token):
        while self.tokens[self.position] != token:
            self.position += 1
        self.position += 1

    def statement(self):
        start = self.position
        while self.tokens[self.position] != ";":
            self.position += 1
        self.position += 1
        return self.tokens[start:self.position - 1]

    def parse_module(self):
        self.statement()
        while True:
            token = self.tokens[self.position]
            if token == "endmodule":
                self.position += 1
                return
            words = self.statement()
            if words[0] in ("input", "output", "inout", "wire"):
                self.declare(words)
            elif words[0] == "assign":
                equal = words.index("=")
                left = self.expression(words[1:equal])
                right = self.expression(words[equal + 1:])
                if len(left) != len(right):
                    raise SystemExit(f"{self.path}: assign of unequal widths: {' '.join(words)}")
                for a, b in zip(left, right):
                    self.alias.setdefault(a, []).append(b)
                    self.alias.setdefault(b, []).append(a)
            else:
                self.instance(words)

    def declare(self, words):
        direction = words[0]
        rest = words[1:]
        low = high = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in (word for word in rest if word != ","):
            key = self.key(name)
            if high is None:
                self.widths[key] = None
                bits = [key]
            else:
                self.widths[key] = (high, low)
                step = -1 if high >= low else 1
                bits = [f"{key}[{index}]" for index in range(high, low + step, step)]
            if direction != "wire":
                for bit in bits:
                    self.ports[bit] = direction

    @staticmethod
    def key(name):
        return name[1:] if name.startswith("\\") and not re.search(r"[\[\]]", name) else name

    def expression(self, words):
        bits = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word:
                width = int(word.split("'")[0])
                value = word.split("'")[1].lstrip("sS")
                if value[0] in "bB" and len(value[1:].replace("_", "")) == width:
                    bits.extend(f"1'b{digit}" for digit in value[1:].replace("_", ""))
                else:
                    bits.extend([f"const:{word}"] * width)
                index += 1
                continue
            name = self.key(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{name}[{words[index + 2]}]")
                    index += 4
                continue
            width = self.widths.get(name)
            if width is None:
                bits.append(name)
            else:
                high, low = width
                step = -1 if high >= low else 1
                bits.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            index += 1
        return bits

    def instance(self, words):
        master = words[0]
        name = words[1]
        if name == "#":
            raise SystemExit(f"{self.path}: parameterised instance of {master}")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                start = index + 3
                end = start
                while not (words[end] == ")" and depth == 0):
                    depth += words[end] == "("
                    depth -= words[end] == ")"
                    end += 1
                bits = self.expression(words[start:end])
                pins[pin] = bits[0] if len(bits) == 1 else (bits or None)
                index = end + 1
            else:
                index += 1
        self.instances[name[1:] if name.startswith("\\") else name] = (master, pins)

    def connectivity(self, cells):
        group = {}
        for net in self.alias:
            if net in group:
                continue
            members = []
            stack = [net]
            while stack:
                current = stack.pop()
                if current in group:
                    continue
                group[current] = net
                members.append(current)
                stack.extend(self.alias.get(current, ()))
        self.group = group
        drivers = {}
        loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if not isinstance(net, str):
                    continue
                net = group.get(net, net)
                if cells.is_output(master, pin):
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
        self.drivers = drivers
        self.loads = loads

    def net(self, name):
        return self.group.get(name, name)
