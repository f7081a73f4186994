#!/usr/bin/env python3
"""Changed cones between two synthesized netlists, written as a Tcl edit list.

Usage: eco_cones.py RELEASED_NETLIST PATCHED_NETLIST EDITS_TCL [--prior TAG:EDITS_TCL]...
                    [--synchronizers FILE] [--rewire]

Both netlists come from the flow's own synthesis (flow/synth.tcl), which keeps the units under
the top as modules. On a layout that an earlier ECO changed, the released netlist is that
release's synthesis with the earlier edit lists applied (--prior, in order, each with the name
tag its new gates got), so that every name is the layout's. A submodule's input ports take the
values of the nets that drive them in its parent, so a change of connection in the parent
changes the next state of the registers behind the port. New registers whose names fall under
a synchronizer prefix of the patched synthesis (--synchronizers) stay out of the scan chains.
With --rewire, a module whose changed registers differ only in which nets feed their cones
gets pin moves instead of new cones (see rewire_edits). A module whose cells are unchanged is left alone. In a changed module the
registers pair by name, and a register's next state counts as changed when its value over
random vectors of the leaves (ports, registers, macros) differs. ABC maps a module anew when
another one changes, so structure alone would flag cones whose function is the same. For each
changed register the patched cone is walked back from its data pin, and it stops at any net
whose value a released net of the module already has; what lies before that is new. The edit
list names released drivers by instance and pin, so that it holds on the routed database,
where repair buffers sit between a driver and its loads. Sign-off's equivalence check proves
the result.
"""

import glob
import hashlib
import itertools
import os
import pathlib
import random
import re
import sys

sys.setrecursionlimit(100000)

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    """A Verilog identifier without its escape."""
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.aliases = {}
        self.parse()

    def parse(self):
        body = self.text
        for match in re.finditer(r"^\s*(input|output|inout|wire)\s+(?:\[(-?\d+):(-?\d+)\]\s+)?(" + IDENTIFIER + r")\s*;",
                                 body, re.M):
            kind, msb, lsb, name = match.groups()
            name = plain(name)
            if msb is not None:
                self.widths[name] = (int(msb), int(lsb))
            else:
                self.widths.setdefault(name, None)
            if kind != "wire":
                self.directions[name] = kind
        for match in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?)\s*;", body, re.M):
            left = self.bits(match.group(1))
            right = self.bits(match.group(2))
            if len(left) != len(right):
                raise SystemExit(f"{self.name}: assign of unequal widths: {match.group(0)}")
            for target, source in zip(left, right):
                self.aliases[target] = source
        for match in re.finditer(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", body, re.M | re.S):
            master, name, pins = match.groups()
            if master in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", pins, re.S):
                connections[pin.group(1)] = self.bits(pin.group(2))
            self.cells[plain(name)] = (plain(master), connections)

    def bits(self, expression):
        """The bits of an expression, most significant first."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width, base, digits = constant.groups()
            value = bin(int(digits, 16))[2:] if base == "h" else digits
            value = value.zfill(int(width))[-int(width):]
            return [("const", bit) for bit in value]
        select = re.fullmatch(r"(" + IDENTIFIER + r")\s*\[(-?\d+)(?::(-?\d+))?\]", expression)
        if select:
            name, high, low = select.groups()
            name = plain(name)
            high = int(high)
            low = high if low is None else int(low)
            step = -1 if high >= low else 1
            return [(name, index) for index in range(high, low + step, step)]
        name = plain(expression)
        width = self.widths.get(name)
        if width is None:
            return [(name, None)]
        high, low = width
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        current += character
    if current.strip():
        parts.append(current)
    return parts


def tcl_words(text):
    """The words of one Tcl command or list, with one level of braces taken off."""
    words = []
    current = ""
    depth = 0
    started = False
    for character in text.strip():
        if character == "{":
            if depth:
                current += character
            depth += 1
            started = True
        elif character == "}":
            depth -= 1
            if depth:
                current += character
        elif character.isspace() and depth == 0:
            if started:
                words.append(current)
            current = ""
            started = False
        else:
            current += character
            started = True
    if depth:
        raise SystemExit(f"unbalanced braces: {text.strip()}")
    if started:
        words.append(current)
    return words


def read_netlist(path):
    text = open(path).read()
    modules = {}
    for match in re.finditer(r"^module\s+(" + IDENTIFIER + r")\s*\(.*?^endmodule", text, re.M | re.S):
        name = plain(match.group(1))
        modules[name] = Module(name, match.group(0))
    return modules


def instance_paths(modules, top):
    """Database name prefix of each module, from the top down."""
    paths = {top: ""}
    parents = {}
    pending = [top]
    while pending:
        module = modules[pending.pop()]
        for name, (master, connections) in module.cells.items():
            if master in modules:
                prefix = paths[module.name]
                paths[master] = (prefix + "/" if prefix else "") + name
                parents[master] = (module.name, name)
                pending.append(master)
    return paths, parents


class Netlist:
    def __init__(self, path, top):
        self.modules = read_netlist(path)
        if top not in self.modules:
            raise SystemExit(f"{path}: no module {top}")
        self.top = top
        self.paths, self.parents = instance_paths(self.modules, top)
        self.connect()

    def connect(self):
        self.drivers = {}
        self.loads = {}
        for module in self.modules.values():
            drivers = {}
            loads = {}
            for name, (master, connections) in module.cells.items():
                child = self.modules.get(master)
                for pin, bits in connections.items():
                    if child is not None:
                        output = child.directions.get(pin) == "output"
                    else:
                        output = is_output_pin(master, pin)
                    for position, bit in enumerate(bits):
                        if output:
                            drivers[self.root(module, bit)] = (name, pin, position)
                        else:
                            loads.setdefault(self.root(module, bit), []).append((name, pin, position))
            self.drivers[module.name] = drivers
            self.loads[module.name] = loads

    def apply_edits(self, path, tag, output_pins):
        """An earlier ECO's edit list, applied as flow/eco_cones.tcl applied it to the layout:
        renames, new gates named with the tag, reconnected pins, and released gates that are
        left without loads removed."""
        by_path = {prefix: name for name, prefix in self.paths.items()}
        module = None
        swept = []
        for line in open(path):
            words = tcl_words(line)
            if not words or words[0].startswith("#"):
                continue
            command = words[0]
            if command == "eco_module":
                if words[1] not in by_path:
                    raise SystemExit(f"{path}: no module at {words[1]}")
                module = self.modules[by_path[words[1]]]
                self.connect()
                continue
            if module is None:
                raise SystemExit(f"{path}: {command} before eco_module")
            if command == "eco_rename":
                module.cells[words[2]] = module.cells.pop(words[1])
            elif command == "eco_gate":
                name = tag + words[1].rstrip("_")
                module.cells[name] = (words[2], {pin: [(f"{name}_{pin}", None)] for pin in output_pins(words[2])})
            elif command == "eco_register":
                name = words[1]
                module.cells[name] = (words[2], {"QN": [(f"{name}_QN", None)]})
                clock = self.reference_bit(module, ("pin", words[3], "CLK"), tag)
                module.cells[name][1]["CLK"] = [clock]
            elif command in ("eco_gate_input", "eco_register_input"):
                if command == "eco_gate_input":
                    cell, pin, reference = tag + words[1].rstrip("_"), words[3], words[4]
                else:
                    cell, pin, reference = words[1], words[2], words[3]
                connections = module.cells[cell][1]
                if pin in connections:
                    swept.append((module, connections[pin][0]))
                connections[pin] = [self.reference_bit(module, tuple(tcl_words(reference)), tag)]
            else:
                raise SystemExit(f"{path}: {command} is not an edit")
        self.connect()
        self.sweep(swept)

    def reference_bit(self, module, reference, tag):
        """The bit of a module that carries an edit list reference."""
        prefix = self.paths[module.name]
        kind = reference[0]
        if kind == "new":
            return (f"{tag}{reference[1].rstrip('_')}_{reference[2]}", None)
        if kind == "pin":
            local = reference[1][len(prefix) + 1:] if prefix and reference[1].startswith(prefix + "/") else reference[1]
            if local in module.cells:
                return module.cells[local][1][reference[2]][0]
            target = ("pin", reference[1], reference[2])
        elif kind == "port":
            index = None if reference[2] == "None" else int(reference[2])
            if not prefix:
                return (reference[1], index)
            target = ("port", reference[1], index)
        else:
            raise SystemExit(f"reference {reference} is not supported")
        for name, direction in sorted(module.directions.items()):
            if direction != "input":
                continue
            for bit in module.bits(name):
                if self.resolve(module.name, bit) == target:
                    return bit

        # The layout joins the net across the hierarchy, so the model takes a port for it
        if module.name == self.top:
            raise SystemExit(f"{module.name}: no net carries {reference}")
        parent, instance = self.parents[module.name]
        parent_bit = self.reference_bit(self.modules[parent], reference, tag)
        name = f"eco_port_{len(module.directions)}"
        module.directions[name] = "input"
        module.widths[name] = None
        self.modules[parent].cells[instance][1][name] = [parent_bit]
        return (name, None)

    def sweep(self, candidates):
        """Gates left without loads go, and the gates that only fed them."""
        while candidates:
            module, bit = candidates.pop()
            bit = self.root(module, bit)
            driver = self.drivers[module.name].get(bit)
            if driver is None:
                continue
            cell = driver[0]
            if cell not in module.cells:
                continue
            master, connections = module.cells[cell]
            if master in self.modules or SEQUENTIAL.match(master) or master.startswith("fakeram"):
                continue
            outputs = [self.root(module, bits[0]) for pin, bits in connections.items() if is_output_pin(master, pin)]
            if any(self.loads[module.name].get(output) or module.directions.get(output[0]) == "output"
                   for output in outputs):
                continue
            del module.cells[cell]
            for pin, bits in connections.items():
                if not is_output_pin(master, pin):
                    candidates.append((module, bits[0]))
            self.connect()

    def root(self, module, bit):
        seen = set()
        while bit in module.aliases and bit not in seen:
            seen.add(bit)
            bit = module.aliases[bit]
        return bit

    def database_name(self, module_name, cell):
        prefix = self.paths[module_name]
        return (prefix + "/" if prefix else "") + cell

    def resolve(self, module_name, bit):
        """The driver of a bit as (instance, pin), a constant or a top port, across modules."""
        module = self.modules[module_name]
        bit = self.root(module, bit)
        if bit[0] == "const":
            return ("const", bit[1])
        driver = self.drivers[module_name].get(bit)
        if driver is not None:
            cell, pin, position = driver
            master = module.cells[cell][0]
            if master in self.modules:
                child = self.modules[master]
                port_bits = child.bits(pin)
                return self.resolve(master, port_bits[position])
            return ("pin", self.database_name(module_name, cell), pin)
        name, index = bit
        if module.directions.get(name) == "input":
            if module_name == self.top:
                return ("port", name, index)
            parent, instance = self.parents[module_name]
            port_bits = module.bits(name)
            position = port_bits.index(bit)
            connection = self.modules[parent].cells[instance][1].get(name)
            if connection is None:
                return ("open",)
            return self.resolve(parent, connection[position])
        return ("undriven", module_name, name, index)


OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}


def is_output_pin(master, pin):
    return pin in OUTPUT_PINS


class Simulator:
    """Bit-parallel values of a module's nets over random leaf values.

    Leaves are the top's input ports, register and macro outputs by name (registers without
    the suffix that synthesis gives for the kind of flop), submodule outputs, and constants. A
    submodule's input port has the value of its net in the parent. Two nets with the same value
    over every vector are taken as the same function of the leaves. The vectors are drawn with
    several biases, so that wide ANDs and compares to all ones or all zeros are exercised.
    """

    def __init__(self, netlist, module_name, functions, leaves, simulators, moves=None):
        self.netlist = netlist
        self.module_name = module_name
        self.module = netlist.modules[module_name]
        self.drivers = netlist.drivers[module_name]
        self.functions = functions
        self.leaves = leaves
        self.simulators = simulators
        self.moves = moves or {}
        self.memo = {}

    def pin(self, bit):
        """The value on a cell's input pin, after moving pins off the nets of certain values."""
        value = self.of(bit)
        return self.moves.get(value, value)

    def port_value(self, bit):
        """An input port of a submodule: the value of the parent's net on it."""
        parent, instance = self.netlist.parents[self.module_name]
        position = self.module.bits(bit[0]).index(bit)
        connection = self.netlist.modules[parent].cells[instance][1].get(bit[0])
        if connection is None:
            return self.leaves.value(("open", self.module_name) + tuple(bit))
        return self.simulators.of(self.netlist, parent).of(connection[position])

    def leaf_key(self, bit):
        driver = self.drivers.get(bit)
        if driver is None:
            return ("port",) + tuple(bit)
        cell, pin, position = driver
        master = self.module.cells[cell][0]
        if master in self.netlist.modules or SEQUENTIAL.match(master) or master.startswith("fakeram"):
            return ("cell", register_name(cell), pin, position)
        return None

    def of(self, bit):
        bit = self.netlist.root(self.module, bit)
        if bit in self.memo:
            return self.memo[bit]
        if bit[0] == "const":
            value = MASK if bit[1] == "1" else 0
        elif (bit not in self.drivers and self.module_name != self.netlist.top
              and self.module.directions.get(bit[0]) == "input"):
            value = self.port_value(bit)
        else:
            key = self.leaf_key(bit)
            if key is not None:
                value = self.leaves.value(key)
            else:
                cell, pin, position = self.drivers[bit]
                master, connections = self.module.cells[cell]
                inputs = {name: self.pin(bits[0]) for name, bits in connections.items()
                          if not is_output_pin(master, name)}
                value = self.functions.evaluate(master, pin, inputs)
        self.memo[bit] = value
        return value


class Simulators:
    """One simulator per netlist and module, over one set of leaves."""

    def __init__(self, functions, leaves):
        self.functions = functions
        self.leaves = leaves
        self.made = {}

    def of(self, netlist, module_name):
        key = (id(netlist), module_name)
        if key not in self.made:
            self.made[key] = Simulator(netlist, module_name, self.functions, self.leaves, self)
        return self.made[key]


WIDTH = 16384
MASK = (1 << WIDTH) - 1


class Leaves:
    """One random vector per leaf, from a fixed seed, so that a run repeats exactly."""

    def __init__(self):
        self.values = {}

    def value(self, key):
        if key not in self.values:
            generator = random.Random(hashlib.sha256(repr(key).encode()).digest())
            value = 0
            chunk = WIDTH // 8
            for index, bias in enumerate((0.5, 0.5, 0.9, 0.1, 0.97, 0.03, 0.995, 0.005)):
                part = 0
                for position in range(chunk):
                    if generator.random() < bias:
                        part |= 1 << position
                value |= part << (index * chunk)
            self.values[key] = value
        return self.values[key]


class Functions:
    """Cell output functions from the Liberty files, as Python expressions on integers."""

    def __init__(self, liberty_paths):
        sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "scripts"))
        import liberty_models
        self.expressions = {}
        for path in liberty_paths:
            text = liberty_models.read_text(path)
            for name, body in liberty_models.groups(text, "cell"):
                for pin_name, pin_body in liberty_models.groups(body, "pin"):
                    pin_top = liberty_models.strip_groups(pin_body)
                    function = liberty_models.attribute(pin_top, "function")
                    if liberty_models.attribute(pin_top, "direction") != "output" or not function:
                        continue
                    expression = liberty_models.verilog(function)
                    expression = expression.replace("1'b0", "0").replace("1'b1", "(-1)")
                    self.expressions[(name, pin_name)] = compile(expression, f"{name}/{pin_name}", "eval")

    def output_pins(self, master):
        return sorted(pin for cell, pin in self.expressions if cell == master)

    def evaluate(self, master, pin, inputs):
        code = self.expressions.get((master, pin))
        if code is None:
            raise SystemExit(f"no Liberty function for {master}/{pin}")
        return eval(code, {}, inputs) & MASK


def compare_module(released, patched, module_name, simulators, synchronizers, rewire=False):
    """Edits for one module: the registers whose next state changed get the patched cones."""
    old = simulators.of(released, module_name)
    new = simulators.of(patched, module_name)
    old_module = released.modules[module_name]
    new_module = patched.modules[module_name]

    # Registers pair by name, without the suffix that synthesis gives for the kind of flop
    # ($_DFF_P_, or $_SDFF_PN0_ once a synchronous clear is added). A register whose suffix
    # changed takes the patched name in the layout.
    old_registers = {register_name(cell): cell for cell, value in old_module.cells.items()
                     if SEQUENTIAL.match(value[0])}
    new_registers = {register_name(cell): cell for cell, value in new_module.cells.items()
                     if SEQUENTIAL.match(value[0])}
    for key in sorted(set(old_registers) - set(new_registers)):
        raise SystemExit(f"{module_name}: register {old_registers[key]} is gone in the patched netlist (not supported)")
    renamed = {old_registers[key]: new_registers[key] for key in old_registers
               if old_registers[key] != new_registers[key]}

    # Every released net by value, named as the layout will name it after the renames
    old_nets = {}
    for cell, (master, connections) in sorted(old_module.cells.items()):
        for pin, bits in sorted(connections.items()):
            if not is_output_pin(master, pin) or master in released.modules:
                continue
            name = released.database_name(module_name, renamed.get(cell, cell))
            old_nets.setdefault(old.of(bits[0]), ("pin", name, pin))

    # Outputs of the module must not change: their loads lie outside it
    for name, direction in new_module.directions.items():
        if direction != "output":
            continue
        for bit in new_module.bits(name):
            if name not in old_module.directions or old.of(bit) != new.of(bit):
                raise SystemExit(f"{module_name}: output {name} changes (not supported)")

    # Registers whose next state changed
    changed_keys = []
    for key, cell in sorted(new_registers.items()):
        if key not in old_registers:
            continue
        master, connections = new_module.cells[cell]
        old_connections = old_module.cells[old_registers[key]][1]
        if any(old.of(old_connections[pin][0]) != new.of(connections[pin][0]) for pin in data_pins(master, connections)):
            changed_keys.append(key)

    if rewire and changed_keys:
        edits = rewire_edits(released, patched, module_name, simulators, old_registers, new_registers,
                             renamed, changed_keys)
        if edits is not None:
            edits = [("rename", old_cell, cell) for old_cell, cell in sorted(renamed.items())] + edits
            edits += new_register_edits(released, patched, module_name, old_registers, new_registers,
                                        synchronizers, old_nets, new)
            return released.paths[module_name], edits, len(changed_keys) + len(
                [edit for edit in edits if edit[0] == "register"])

    added = {}

    def reference(bit):
        """The net for one bit of the patched module: a released net of the same value, a
        leaf, or a new gate, whose inputs are found the same way."""
        bit = patched.root(new_module, bit)
        value = new.of(bit)
        if value in (0, MASK):
            # the layout's tie cells are not synthesis's, so the stage picks the nearest one
            return ("const", "1" if value == MASK else "0")
        if value in old_nets:
            return old_nets[value]
        if bit[0] == "const":
            raise SystemExit(f"{module_name}: constant {bit} on a new pin (tie cells expected)")
        key = new.leaf_key(bit)
        if key is not None:
            return patched.resolve(module_name, bit)
        cell, pin, position = patched.drivers[module_name][bit]
        if cell not in added:
            master, connections = new_module.cells[cell]
            added[cell] = None
            added[cell] = (master, {name: reference(bits[0]) for name, bits in sorted(connections.items())
                                    if not is_output_pin(master, name)})
        return ("new", cell, pin)

    edits = [("rename", old_cell, cell) for old_cell, cell in sorted(renamed.items())]
    changed_registers = 0
    for key, cell in sorted(new_registers.items()):
        master, connections = new_module.cells[cell]
        pins = data_pins(master, connections)
        if key not in old_registers:
            edits.append(register_edit(released, patched, module_name, cell, synchronizers))
            for pin in pins:
                edits.append(("register_input", cell, pin, reference(connections[pin][0])))
            changed_registers += 1
            continue
        old_cell = old_registers[key]
        old_master, old_connections = old_module.cells[old_cell]
        if old_master != master:
            raise SystemExit(f"{module_name}: register {cell} changed from {old_master} to {master}")
        changed = [pin for pin in pins if old.of(old_connections[pin][0]) != new.of(connections[pin][0])]
        if not changed:
            continue
        changed_registers += 1
        for pin in changed:
            edits.append(("register_input", cell, pin, reference(connections[pin][0])))

    for cell, (master, inputs) in sorted(added.items()):
        edits.append(("gate", cell, master))
        for pin, value in inputs.items():
            edits.append(("gate_input", cell, master, pin, value))
    prefix = released.paths[module_name]
    return prefix, edits, changed_registers


def cone_support(simulator, module, bits):
    """The leaves and input port bits that a set of nets depends on, by value."""
    support = {}
    pending = list(bits)
    seen = set()
    while pending:
        bit = simulator.netlist.root(module, pending.pop())
        if bit in seen or bit[0] == "const":
            continue
        seen.add(bit)
        driver = simulator.drivers.get(bit)
        if driver is None or simulator.leaf_key(bit) is not None:
            support.setdefault(simulator.of(bit), bit)
            continue
        master, connections = module.cells[driver[0]]
        pending.extend(bits[0] for name, bits in connections.items() if not is_output_pin(master, name))
    return support


def rewire_edits(released, patched, module_name, simulators, old_registers, new_registers, renamed, changed):
    """Pin moves instead of new cones, where they suffice: every released cell pin on a net whose
    value left the changed registers' support goes to a net of a value that joined it. The
    moves stand only if, with them, every register, every submodule input and every output of
    the module has its patched value."""
    old = simulators.of(released, module_name)
    new = simulators.of(patched, module_name)
    old_module = released.modules[module_name]
    new_module = patched.modules[module_name]

    def data_bits(module, cell):
        master, connections = module.cells[cell]
        return [connections[pin][0] for pin in data_pins(master, connections)]

    old_support = cone_support(old, old_module, [bit for key in changed for bit in data_bits(old_module, old_registers[key])])
    new_support = cone_support(new, new_module, [bit for key in changed for bit in data_bits(new_module, new_registers[key])])
    gone = sorted(value for value in old_support if value not in new_support)
    joined = sorted(value for value in new_support if value not in old_support)
    if not gone or len(gone) != len(joined) or len(gone) > 4:
        return None

    for order in itertools.permutations(joined):
        moves = dict(zip(gone, order))
        moved = Simulator(released, module_name, simulators.functions, simulators.leaves, simulators, moves)
        if not moved_matches(moved, new, old_module, new_module, old_registers, new_registers, released, old):
            continue
        edits = []
        for cell, (master, connections) in sorted(old_module.cells.items()):
            if master in released.modules:
                continue
            for pin in data_pins(master, connections):
                value = old.of(connections[pin][0])
                if value in moves:
                    target = patched.resolve(module_name, new_support[moves[value]])
                    edits.append(("input", renamed.get(cell, cell), pin, target))
        print(f"module {module_name}: {len(edits)} pins move to {len(moves)} other nets, no new cone")
        return edits
    return None


def moved_matches(moved, new, old_module, new_module, old_registers, new_registers, released, released_values):
    for key, old_cell in old_registers.items():
        old_master, old_connections = old_module.cells[old_cell]
        master, connections = new_module.cells[new_registers[key]]
        for pin in data_pins(old_master, old_connections):
            if pin not in connections or moved.pin(old_connections[pin][0]) != new.of(connections[pin][0]):
                return False
    for cell, (master, connections) in old_module.cells.items():
        if master not in released.modules:
            continue
        child = released.modules[master]
        for pin, bits in connections.items():
            if child.directions.get(pin) != "input":
                continue
            for position, bit in enumerate(bits):
                # The moves must leave every submodule input as it was. A submodule whose
                # connection changes in the patched netlist is compared on its own.
                if moved.of(bit) != released_values.of(bit):
                    return False
    for name, direction in old_module.directions.items():
        if direction == "output":
            for bit in old_module.bits(name):
                if moved.of(bit) != new.of(bit):
                    return False
    return True


def new_register_edits(released, patched, module_name, old_registers, new_registers, synchronizers, old_nets, new):
    """New registers whose inputs are released nets, as the rewire leaves no new cone for them."""
    edits = []
    new_module = patched.modules[module_name]
    for key, cell in sorted(new_registers.items()):
        if key in old_registers:
            continue
        master, connections = new_module.cells[cell]
        edits.append(register_edit(released, patched, module_name, cell, synchronizers))
        for pin in data_pins(master, connections):
            value = new.of(connections[pin][0])
            if value not in old_nets:
                raise SystemExit(f"{module_name}: new register {cell} takes {pin} from a new cone (not supported with --rewire)")
            edits.append(("register_input", cell, pin, old_nets[value]))
    return edits


def data_pins(master, connections):
    """A cell's input pins other than its clock, in order."""
    return sorted(pin for pin in connections if not is_output_pin(master, pin) and pin != "CLK")


def register_edit(released, patched, module_name, cell, synchronizers):
    """The edit that adds a register: its cell, the released flop whose clock it joins, and
    whether it stays out of the chains (under a synchronizer prefix)."""
    master, connections = patched.modules[module_name].cells[cell]
    clock = reference_clock(patched, released, module_name, connections["CLK"], cell)
    name = patched.database_name(module_name, cell)
    chain = "none" if any(name.startswith(prefix) for prefix in synchronizers) else None
    return ("register", cell, master, clock, chain)


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def reference_clock(netlist, released, module_name, bits, cell_name):
    """A released flop of the same module and clock net, whose clock pin the new one joins. The
    one whose name shares the longest start with the new register's is taken, so that a flop
    added to a wrapper joins the wrapper's own flops."""
    module = netlist.modules[module_name]
    released_cells = released.modules[module_name].cells
    clock = netlist.root(module, bits[0])
    candidates = []
    for cell, (master, connections) in sorted(module.cells.items()):
        if cell not in released_cells or cell == cell_name or master.startswith("ICG"):
            continue
        if SEQUENTIAL.match(master) and "CLK" in connections and netlist.root(module, connections["CLK"][0]) == clock:
            candidates.append((-len(os.path.commonprefix([cell, cell_name])), cell))
    if not candidates:
        raise SystemExit(f"{module_name}: no register shares the clock {clock}")
    return netlist.database_name(module_name, min(candidates)[1])


def logic_of(netlist, module_name):
    module = netlist.modules[module_name]
    cells = sorted((name, master, sorted(connections.items())) for name, (master, connections) in module.cells.items()
                   if master not in netlist.modules)
    return cells, sorted(module.aliases.items())


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(value):
    return "{" + " ".join(tcl_word(str(part)) for part in value) + "}"


def main():
    arguments = sys.argv[1:]
    positional = []
    priors = []
    synchronizers = []
    rewire = False
    while arguments:
        word = arguments.pop(0)
        if word == "--prior" and arguments:
            tag, _, path = arguments.pop(0).partition(":")
            priors.append((tag, path))
        elif word == "--rewire":
            rewire = True
        elif word == "--synchronizers" and arguments:
            synchronizers = [line.strip() for line in open(arguments.pop(0)) if line.strip()]
        elif word.startswith("--"):
            raise SystemExit(__doc__)
        else:
            positional.append(word)
    if len(positional) != 3:
        raise SystemExit(__doc__)
    released_path, patched_path, output = positional
    top = "elmira_dsm"
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    functions = Functions(sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")) +
                                 glob.glob(os.path.join(library, "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"))))
    released = Netlist(released_path, top)
    for tag, path in priors:
        released.apply_edits(path, tag, functions.output_pins)
        print(f"released netlist with the edits of {path} (new gates named {tag}_*)")
    patched = Netlist(patched_path, top)
    simulators = Simulators(functions, Leaves())

    # A module whose cells, assigns and input values are equal is left alone. Its inputs are
    # valued through the parent, so a change of connection there counts.
    missing = sorted(set(released.modules) - set(patched.modules))
    if missing:
        raise SystemExit(f"modules gone in the patched netlist: {missing}")
    changed = []
    for name in sorted(patched.modules):
        if name not in released.modules or logic_of(released, name) != logic_of(patched, name):
            changed.append(name)
            continue
        if name == top:
            continue
        module = patched.modules[name]
        for port, direction in sorted(module.directions.items()):
            if direction == "input" and port in released.modules[name].directions and any(
                    simulators.of(released, name).of(bit) != simulators.of(patched, name).of(bit)
                    for bit in module.bits(port)):
                print(f"module {name}: input {port} is driven by another function")
                changed.append(name)
                break

    # The top comes first, so that the registers it adds exist when a submodule's pins join them
    changed.sort(key=lambda name: (name != top, name))
    sources = " and ".join([released_path] + [path for tag, path in priors] + [patched_path])
    lines = [f"# Generated by flow/eco_cones.py from {sources}; do not edit."]
    total_gates = 0
    total_registers = 0
    for name in changed:
        if name not in released.modules:
            raise SystemExit(f"new module {name} (not supported)")
        if released.paths.get(name) != patched.paths.get(name):
            raise SystemExit(f"module {name} moved in the hierarchy")
        prefix, edits, changed_registers = compare_module(released, patched, name, simulators, synchronizers, rewire)
        if not changed_registers:
            print(f"module {name} ({prefix or 'top'}): netlist differs, no register's next state changed; left as released")
            continue
        gates = [edit for edit in edits if edit[0] == "gate"]
        registers = [edit for edit in edits if edit[0] == "register"]
        reconnected = [edit for edit in edits if edit[0] in ("register_input", "input")]
        total_gates += len(gates)
        total_registers += len(registers)
        print(f"module {name} ({prefix or 'top'}): {changed_registers} registers with a new next state, "
              f"{len(gates)} new gates, {len(registers)} new registers, {len(reconnected)} pins joined "
              f"to other nets")
        lines.append(f"eco_module {tcl_word(prefix)}")
        order = ["rename", "register", "gate", "gate_input", "register_input", "input"]
        for edit in sorted(edits, key=lambda edit: order.index(edit[0])):
            kind = edit[0]
            if kind == "gate":
                lines.append(f"eco_gate {tcl_word(edit[1])} {edit[2]}")
            elif kind == "gate_input":
                lines.append(f"eco_gate_input {tcl_word(edit[1])} {edit[2]} {edit[3]} {tcl_reference(edit[4])}")
            elif kind == "register":
                chain = f" {edit[4]}" if edit[4] else ""
                lines.append(f"eco_register {tcl_word(edit[1])} {edit[2]} {tcl_word(edit[3])}{chain}")
            elif kind == "rename":
                lines.append(f"eco_rename {tcl_word(edit[1])} {tcl_word(edit[2])}")
            elif kind == "register_input":
                lines.append(f"eco_register_input {tcl_word(edit[1])} {edit[2]} {tcl_reference(edit[3])}")
            elif kind == "input":
                lines.append(f"eco_input {tcl_word(edit[1])} {edit[2]} {tcl_reference(edit[3])}")
    print(f"changed modules: {len(changed)}; {total_gates} new gates and {total_registers} new registers in all")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
