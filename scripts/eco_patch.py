"""Finds the logic that a functional ECO changes, from the base's and the patched synthesis.

Usage: eco_patch.py BASE.v PATCHED.v PATCH_FILE OUT.tsv LIBERTY...

Only the modules whose source files the RTL patch touches are compared. In each, every
endpoint (an output port bit or a sequential cell's input) is hashed over its fan-in cone down
to input ports, constants and sequential cells' outputs, which keep their names from one
synthesis to the other. Sizes, flavours and buffers are left out of the hash, so a cone that
synthesis only sized or buffered differently is unchanged. An endpoint whose hash differs is
changed, and its new cone is walked back until each net has the hash of a net of the base:
the gates passed are the patch, and the nets reached are its inputs. Synthesis also restructures
logic that did not change, so an endpoint whose hash differs is simulated over every value of
its cone's leaves, with the cells' Liberty functions, and counts as changed only where the two
cones differ. An endpoint with too many leaves to simulate in full counts as changed.
"""

import gzip
import hashlib
import re
import sys

base_path, patched_path, patch_path, out_path = sys.argv[1:5]
liberty_paths = sys.argv[5:]
LEAVES_MAX = 22

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|fakeram|TIE)")
SYMMETRIC = re.compile(r"^(AND|OR|NAND|NOR|XOR|XNOR)\d$")
GROUPED = re.compile(r"^(A|O)[AOI0-9]*$")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


def function_of(master):
    match = re.match(r"^([A-Za-z0-9]+?)x\d", master)
    return match.group(1) if match else master


# NETLIST
def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [item.strip() for item in text[1:-1].split(",")]
    return [text]


def read_modules(path):
    modules = {}
    name = None
    statement = ""
    for line in open(path):
        line = line.strip()
        if line.startswith("(*") or not line:
            continue
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            modules[name] = {"ports": {}, "cells": [], "assigns": []}
            statement = ""
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        if name is None:
            continue
        statement += " " + line
        if not statement.rstrip().endswith(";"):
            continue
        text = statement.strip()
        statement = ""
        module = modules[name]
        declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text)
        if declaration:
            port = declaration.group(5)
            if declaration.group(2):
                high, low = int(declaration.group(3)), int(declaration.group(4))
                step = 1 if high >= low else -1
                bits = [f"{port}[{index}]" for index in range(low, high + step, step)]
            else:
                bits = [port]
            for bit in bits:
                module["ports"][bit] = declaration.group(1)
            continue
        if text.startswith("wire ") or text.startswith("reg "):
            continue
        assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+?)\s*;$", text)
        if assign:
            module["assigns"].append((assign.group(1), assign.group(2)))
            continue
        cell = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)\s*;$", text)
        if cell:
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(((?:\{[^}]*\}|[^()])*)\)", cell.group(3)):
                connections[pin] = split_bits(net)
            module["cells"].append((cell.group(1), cell.group(2), connections))
    return modules


def normal(net):
    net = net.strip()
    if net.startswith("\\"):
        net = net[1:].strip()
    return net


def bus_bits(module, text):
    """A bus expression of an assign, as a list of bit names, most significant first."""
    bits = []
    for item in split_bits(text):
        item = normal(item)
        match = re.match(r"^(\S+)\s*\[(\d+):(\d+)\]$", item)
        if match:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            bits += [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
        elif item in module["ports"] or re.match(r"^\d+'[bh]", item):
            bits.append(item)
        else:
            width = [bit for bit in module["ports"] if bit.startswith(item + "[")]
            bits += sorted(width, key=lambda bit: -int(bit.rsplit("[", 1)[1][:-1])) if width else [item]
    return bits


# CELL FUNCTIONS
functions = {}
for path in liberty_paths:
    text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
    for cell_match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = function_of(cell_match.group(1))
        if name in functions:
            continue
        end = text.find("\n  cell", cell_match.end())
        body = text[cell_match.end():end if end > 0 else len(text)]
        pins = {}
        for pin_match in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
            function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_match.group(2))
            if function:
                pins[pin_match.group(1)] = function.group(1)
        if pins:
            functions[name] = pins
if not functions:
    sys.exit("no cell function read from the Liberty files")


def evaluate(function, values, mask):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return eval(expression, {"__builtins__": {}}, dict(values)) & mask


def escaped(name):
    """A name as OpenDB keeps it, with its brackets escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


# CONE HASHES
class Design:
    def __init__(self, module, modules):
        self.module = module
        self.driver = {}
        self.alias = {}
        self.nets = set()
        self.submodule_inputs = []
        for master, name, connections in module["cells"]:
            submodule = modules.get(master) or modules.get("\\" + master)
            for pin, nets in connections.items():
                self.nets.update(normal(net) for net in nets)
                if submodule is not None:
                    # A submodule's outputs are leaves, named by instance and port
                    for index, net in enumerate(nets):
                        bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                        if submodule["ports"].get(bit) == "output":
                            self.driver[normal(net)] = ("SUBMODULE", f"{normal(name)}/{bit}", bit, {})
                        else:
                            self.submodule_inputs.append((f"{normal(name)}/{bit}", net))
                elif pin in OUTPUT_PINS:
                    self.driver[normal(nets[0])] = (master, name, pin, connections)
        for left, right in module["assigns"]:
            for target, source in zip(bus_bits(module, left), bus_bits(module, right)):
                self.alias[target] = source
        self.memo = {}
        self.rename = {}
        self.sequential = {normal(name): (master, connections) for master, name, connections in module["cells"]
                           if SEQUENTIAL.match(function_of(master)) and not function_of(master).startswith("TIE")}

    def signature(self, name):
        master, connections = self.sequential[name]
        inputs = sorted(f"{p}={self.hash(n[0])}" for p, n in connections.items() if p not in OUTPUT_PINS)
        return function_of(master) + "(" + ",".join(inputs) + ")"

    def hash(self, net):
        net = normal(net)
        while net in self.alias:
            net = normal(self.alias[net])
        if net in self.memo:
            return self.memo[net]
        self.memo[net] = "loop:" + net
        if re.match(r"^\d+'[bh]", net):
            value = "const:" + net
        elif net not in self.driver:
            value = "leaf:" + net
        else:
            master, name, pin, connections = self.driver[net]
            kind = function_of(master)
            if master == "SUBMODULE":
                self.memo[net] = "sub:" + name
                return self.memo[net]
            inputs = {p: self.hash(n[0]) for p, n in connections.items() if p not in OUTPUT_PINS}
            if kind == "TIEHI":
                value = "const:1'h1"
            elif kind == "TIELO":
                value = "const:1'h0"
            elif SEQUENTIAL.match(kind):
                value = f"seq:{self.rename.get(normal(name), normal(name))}:{pin}"
            elif kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
                value = inputs["A"]
            elif kind == "INV" and inputs["A"].startswith("inv:"):
                value = inputs["A"][4:]
            elif kind == "INV":
                value = "inv:" + inputs["A"]
            else:
                if SYMMETRIC.match(kind):
                    terms = sorted(inputs.values())
                elif GROUPED.match(kind):
                    groups = {}
                    for pin_name, item in inputs.items():
                        groups.setdefault(pin_name[0], []).append(item)
                    terms = sorted(str(sorted(group)) for group in groups.values())
                else:
                    terms = [f"{p}={inputs[p]}" for p in sorted(inputs)]
                value = hashlib.sha1(f"{kind}({','.join(terms)})".encode()).hexdigest()
        self.memo[net] = value
        return value

    def leaves(self, net, found):
        net = normal(net)
        while net in self.alias:
            net = normal(self.alias[net])
        value = self.hash(net)
        if value.startswith(("seq:", "leaf:", "sub:", "const:")):
            found.add(value)
            return
        master, name, pin, connections = self.driver[net]
        for input_pin, nets in connections.items():
            if input_pin not in OUTPUT_PINS:
                self.leaves(nets[0], found)

    def simulate(self, net, values, mask, memo):
        net = normal(net)
        while net in self.alias:
            net = normal(self.alias[net])
        value = self.hash(net)
        if value in values:
            return values[value]
        if net in memo:
            return memo[net]
        master, name, pin, connections = self.driver[net]
        kind = function_of(master)
        if kind not in functions or pin not in functions[kind]:
            raise KeyError(f"no Liberty function for {master} pin {pin}")
        inputs = {p: self.simulate(n[0], values, mask, memo) for p, n in connections.items() if p not in OUTPUT_PINS}
        memo[net] = evaluate(functions[kind][pin], inputs, mask)
        return memo[net]

    def endpoints(self):
        points = {}
        for bit, direction in self.module["ports"].items():
            if direction == "output":
                points[f"port:{bit}"] = bit
        for master, name, connections in self.module["cells"]:
            if SEQUENTIAL.match(function_of(master)):
                for pin, nets in connections.items():
                    if pin not in OUTPUT_PINS:
                        points[f"pin:{self.rename.get(normal(name), normal(name))}/{pin}"] = nets[0]
        for name, net in self.submodule_inputs:
            points[f"pin:{name}"] = net
        return points


# CHANGED MODULES
changed_sources = set(re.findall(r"^\+\+\+ b/rtl/(\w+)\.sv", open(patch_path).read(), re.M))
base_modules = read_modules(base_path)
patched_modules = read_modules(patched_path)
top_name = "funen_mci"
instances = {}
for name in base_modules:
    match = re.match(r"^\\?(\w+)\$\w+\.(.+)$", name)
    if match and match.group(1) in changed_sources:
        instances[name] = match.group(2)
if not instances:
    sys.exit(f"no synthesized module of {sorted(changed_sources)} found in {base_path}")

rows = []
for module_name, instance in sorted(instances.items()):
    if module_name not in patched_modules:
        sys.exit(f"{module_name} is missing from {patched_path}")
    base = Design(base_modules[module_name], base_modules)

    # Port bits to the top's nets, whose names the flat database keeps
    top_nets = {}
    for master, name, connections in base_modules[top_name]["cells"]:
        if normal(master) == normal(module_name) and normal(name) == instance:
            for pin, nets in connections.items():
                for index, net in enumerate(nets):
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    top_nets[bit] = normal(net)
    if not top_nets:
        sys.exit(f"no instance {instance} of {module_name} in {top_name}")
    patched = Design(patched_modules[module_name], patched_modules)

    # Synthesis names a register after the port that it drives when nothing lies between them,
    # so a register can change its name with the logic after it. Registers left unmatched by
    # name are matched by the hashes of their inputs, as long as each hash is unique.
    for attempt in range(3):
        base_only = sorted(set(base.sequential) - set(patched.sequential))
        patched_only = sorted(set(patched.sequential) - set(base.sequential) - set(patched.rename))
        if not patched_only:
            break
        base_signatures = {}
        for name in base_only:
            base_signatures.setdefault(base.signature(name), []).append(name)
        for name in patched_only:
            match = base_signatures.get(patched.signature(name), [])
            if len(match) == 1:
                patched.rename[name] = match[0]
        patched.memo = {}
    unmatched = sorted(set(patched.sequential) - set(base.sequential) - set(patched.rename))
    if unmatched:
        sys.exit(f"{instance}: {len(unmatched)} registers of the patched synthesis match none of the base, "
                 f"such as {unmatched[0]}")
    print(f"{instance}: {len(patched.rename)} registers matched by their inputs, such as "
          f"{next(iter(patched.rename.items()), ('none', 'none'))}")

    # Nets of the base by cone hash; a port bit's net is named at the top, without the
    # instance path.
    base_nets = {}
    for net in sorted(base.nets | set(base.driver) | set(base.module["ports"])):
        base_nets.setdefault(base.hash(net), []).append(net)

    def database_name(net):
        net = normal(net)
        if net in base.module["ports"]:
            return escaped(top_nets[net])
        return escaped(f"{instance}/{net}")

    patch_cells = {}

    def walk(net):
        net = normal(net)
        while net in patched.alias:
            net = normal(patched.alias[net])
        value = patched.hash(net)
        if value in base_nets:
            return "base:" + ",".join(database_name(item) for item in base_nets[value])
        if value.startswith("const:"):
            return value
        if net not in patched.driver:
            sys.exit(f"{instance}: net {net} of the patched synthesis has no driver and no match")
        master, name, pin, connections = patched.driver[net]
        kind = function_of(master)
        if kind in ("BUF", "HB1", "HB2", "HB3", "HB4"):
            return walk(connections["A"][0])
        if SEQUENTIAL.match(kind):
            sys.exit(f"{instance}: new sequential cell {name} ({master}) needs a spare flop, which this script does not map")
        key = f"{instance}/{normal(name)}"
        if key not in patch_cells:
            patch_cells[key] = None
            inputs = {p: walk(n[0]) for p, n in connections.items() if p not in OUTPUT_PINS}
            patch_cells[key] = (kind, pin, inputs)
        return "new:" + key

    base_points = base.endpoints()
    restructured = 0
    for point, net in sorted(patched.endpoints().items()):
        if point not in base_points:
            sys.exit(f"{instance}: endpoint {point} is new; registers must keep their names")
        if patched.hash(net) == base.hash(base_points[point]):
            continue
        found = set()
        base.leaves(base_points[point], found)
        patched.leaves(net, found)
        if len(found) <= LEAVES_MAX:
            mask = (1 << (1 << len(found))) - 1
            values = {}
            for index, leaf in enumerate(sorted(found)):
                if leaf.startswith("const:"):
                    values[leaf] = mask if leaf.endswith("1") else 0
                    continue
                pattern = 0
                for position in range(1 << len(found)):
                    if position >> index & 1:
                        pattern |= 1 << position
                values[leaf] = pattern
            if base.simulate(base_points[point], values, mask, {}) == patched.simulate(net, values, mask, {}):
                restructured += 1
                continue
        else:
            print(f"{instance}: {point} has {len(found)} leaves, too many to simulate, so it counts as changed")
        source = walk(net)
        if point.startswith("port:"):
            rows.append(("drive", "net:" + escaped(top_nets[point[5:]]), source))
        else:
            rows.append(("drive", "pin:" + escaped(f"{instance}/{point[4:]}"), source))
    print(f"{instance}: {restructured} endpoints restructured by synthesis with the same function")
    for name, (kind, pin, inputs) in patch_cells.items():
        rows.append(("cell", name, kind, pin, " ".join(f"{p}={n}" for p, n in sorted(inputs.items()))))

with open(out_path, "w") as out:
    for row in rows:
        out.write("\t".join(row) + "\n")
cells = sum(1 for row in rows if row[0] == "cell")
drives = sum(1 for row in rows if row[0] == "drive")
print(f"ECO patch: {drives} changed endpoints, {cells} patch cells, modules {', '.join(sorted(instances.values()))}")
