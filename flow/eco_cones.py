#!/usr/bin/env python3
"""Changed cones between two synthesized netlists, written as a Tcl edit list.

Usage: eco_cones.py RELEASED_NETLIST PATCHED_NETLIST EDITS_TCL

Both netlists come from the flow's own synthesis (flow/synth.tcl), which keeps the units under
the top as modules. A module whose cells are unchanged is left alone. In a changed module the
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

    Leaves are the module's input ports, register and macro outputs by name (registers without
    the suffix that synthesis gives for the kind of flop), and constants. Two nets with the same
    value over every vector are taken as the same function of the leaves. The vectors are drawn
    with several biases, so that wide ANDs and compares to all ones or all zeros are exercised.
    """

    def __init__(self, netlist, module_name, functions, leaves):
        self.netlist = netlist
        self.module_name = module_name
        self.module = netlist.modules[module_name]
        self.drivers = netlist.drivers[module_name]
        self.functions = functions
        self.leaves = leaves
        self.memo = {}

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
        else:
            key = self.leaf_key(bit)
            if key is not None:
                value = self.leaves.value(key)
            else:
                cell, pin, position = self.drivers[bit]
                master, connections = self.module.cells[cell]
                inputs = {name: self.of(bits[0]) for name, bits in connections.items()
                          if not is_output_pin(master, name)}
                value = self.functions.evaluate(master, pin, inputs)
        self.memo[bit] = value
        return value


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

    def evaluate(self, master, pin, inputs):
        code = self.expressions.get((master, pin))
        if code is None:
            raise SystemExit(f"no Liberty function for {master}/{pin}")
        return eval(code, {}, inputs) & MASK


def compare_module(released, patched, module_name, functions):
    """Edits for one module: the registers whose next state changed get the patched cones."""
    leaves = Leaves()
    old = Simulator(released, module_name, functions, leaves)
    new = Simulator(patched, module_name, functions, leaves)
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

    added = {}

    def reference(bit):
        """The net for one bit of the patched module: a released net of the same value, a
        leaf, or a new gate, whose inputs are found the same way."""
        bit = patched.root(new_module, bit)
        value = new.of(bit)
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
        data_pins = sorted(pin for pin in connections if not is_output_pin(master, pin) and pin != "CLK")
        if key not in old_registers:
            clock = reference_clock(patched, released, module_name, connections["CLK"])
            edits.append(("register", cell, master, clock))
            for pin in data_pins:
                edits.append(("register_input", cell, pin, reference(connections[pin][0])))
            changed_registers += 1
            continue
        old_cell = old_registers[key]
        old_master, old_connections = old_module.cells[old_cell]
        if old_master != master:
            raise SystemExit(f"{module_name}: register {cell} changed from {old_master} to {master}")
        changed = [pin for pin in data_pins if old.of(old_connections[pin][0]) != new.of(connections[pin][0])]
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


def register_name(cell):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell)


def reference_clock(netlist, released, module_name, bits):
    """A released register of the same module and clock net, whose clock pin the new one joins."""
    module = netlist.modules[module_name]
    released_cells = released.modules[module_name].cells
    clock = netlist.root(module, bits[0])
    for cell, (master, connections) in sorted(module.cells.items()):
        if cell not in released_cells:
            continue
        if SEQUENTIAL.match(master) and "CLK" in connections and netlist.root(module, connections["CLK"][0]) == clock:
            return netlist.database_name(module_name, cell)
    raise SystemExit(f"{module_name}: no register shares the clock {clock}")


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
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    released_path, patched_path, output = sys.argv[1:]
    top = "elmira_dsm"
    released = Netlist(released_path, top)
    patched = Netlist(patched_path, top)

    # A module whose cells and assigns are equal is left alone, even where only the
    # connections of its submodules changed: those are followed through the submodule's ports.
    changed = sorted(name for name in patched.modules
                     if name not in released.modules
                     or logic_of(released, name) != logic_of(patched, name))
    missing = sorted(set(released.modules) - set(patched.modules))
    if missing:
        raise SystemExit(f"modules gone in the patched netlist: {missing}")
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    functions = Functions(sorted(glob.glob(os.path.join(library, "asap7sc7p5t_*_LVT_SS_nldm_2*.lib*")) +
                                 glob.glob(os.path.join(library, "asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*"))))
    lines = [f"# Generated by flow/eco_cones.py from {released_path} and {patched_path}; do not edit."]
    total_gates = 0
    total_registers = 0
    for name in changed:
        if name not in released.modules:
            raise SystemExit(f"new module {name} (not supported)")
        if released.paths.get(name) != patched.paths.get(name):
            raise SystemExit(f"module {name} moved in the hierarchy")
        prefix, edits, changed_registers = compare_module(released, patched, name, functions)
        if not changed_registers:
            print(f"module {name} ({prefix or 'top'}): netlist differs, no register's next state changed; left as released")
            continue
        gates = [edit for edit in edits if edit[0] == "gate"]
        registers = [edit for edit in edits if edit[0] == "register"]
        reconnected = [edit for edit in edits if edit[0] == "register_input"]
        total_gates += len(gates)
        total_registers += len(registers)
        print(f"module {name} ({prefix or 'top'}): {changed_registers} registers with a new next state, "
              f"{len(gates)} new gates, {len(registers)} new registers, {len(reconnected)} register inputs "
              f"from new cones")
        lines.append(f"eco_module {tcl_word(prefix)}")
        order = ["rename", "register", "gate", "gate_input", "register_input"]
        for edit in sorted(edits, key=lambda edit: order.index(edit[0])):
            kind = edit[0]
            if kind == "gate":
                lines.append(f"eco_gate {tcl_word(edit[1])} {edit[2]}")
            elif kind == "gate_input":
                lines.append(f"eco_gate_input {tcl_word(edit[1])} {edit[2]} {edit[3]} {tcl_reference(edit[4])}")
            elif kind == "register":
                lines.append(f"eco_register {tcl_word(edit[1])} {edit[2]} {tcl_word(edit[3])}")
            elif kind == "rename":
                lines.append(f"eco_rename {tcl_word(edit[1])} {tcl_word(edit[2])}")
            elif kind == "register_input":
                lines.append(f"eco_register_input {tcl_word(edit[1])} {edit[2]} {tcl_reference(edit[3])}")
    print(f"changed modules: {len(changed)}; {total_gates} new gates and {total_registers} new registers in all")
    with open(output, "w") as channel:
        channel.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
