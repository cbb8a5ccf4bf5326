#!/usr/bin/env python3
# usage: eco_cones.py OLD_NETLIST NEW_NETLIST LIBERTY PREFIX > patch.tcl
#
# Finds the registers whose next state differs between two flat netlists of
# the design, by random simulation of both with the registers' outputs
# matched by name, and writes the new netlist's fan-in cones of those
# registers as Tcl lists for flow/eco_lock_lost.tcl. Names of gates and nets
# differ between two syntheses, so only registers, ports and the outputs of
# cells that are not combinational tie the two together. The signoff
# command's equivalence check proves the patched database afterwards.
import random
import re
import sys

old_path, new_path, liberty_path, prefix = sys.argv[1:5]
words = 4096


def read_liberty(path):
    functions = {}
    sequential = set()
    text = open(path).read()
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
        name = match.group(1)
        end = text.find("\n  cell", match.end())
        body = text[match.end():end if end > 0 else len(text)]
        if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body):
            sequential.add(name)
            continue
        outputs = {}
        for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n\s{4}\}", body, re.S):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                outputs[pin.group(1)] = function.group(1)
        if outputs:
            functions[name] = outputs
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() == "1":
        return lambda v: mask
    if expression.strip() == "0":
        return lambda v: 0
    return eval("lambda v: (" + expression + ") & mask", {"mask": mask})


token = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'b[01xz]+")


def parse_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^  (\w+) (\\\S+|\S+)\s+\((.*?)\n  \);", text, re.M | re.S):
        master, name, body = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            nets = [net.lstrip("\\") for net in token.findall(expression)]
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for index, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{index}]"] = net
        cells[name] = (master, pins)
    return cells


def analyse(cells):
    drivers = {}
    for name, (master, pins) in cells.items():
        if master in functions:
            for pin in functions[master]:
                if pin in pins:
                    drivers[pins[pin]] = (name, pin)
        elif master in sequential:
            for pin in ("Q", "Q_N", "GCLK"):
                if pin in pins:
                    drivers[pins[pin]] = (name, pin)
    return drivers


def simulate(cells, drivers, seeds):
    values = {}

    def value(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.fullmatch(r"\d+'b[01]", current):
                values[current] = mask if current.endswith("1") else 0
                stack.pop()
                continue
            driver = drivers.get(current)
            if driver is None or cells[driver[0]][0] not in functions:
                if driver and driver[1] == "Q_N":
                    key = ("cell", driver[0], "Q")
                    values[current] = mask ^ seeds.setdefault(key, random.getrandbits(words))
                else:
                    key = ("cell",) + driver if driver else ("net", current)
                    values[current] = seeds.setdefault(key, random.getrandbits(words))
                stack.pop()
                continue
            master, pins = cells[driver[0]]
            inputs = [pins.get(pin) for pin in pins if pin not in functions[master]]
            missing = [net for net in inputs if net not in values]
            if missing:
                stack.extend(missing)
                continue
            local = {pin: values[pins[pin]] for pin in pins if pin not in functions[master]}
            values[current] = compiled[(master, driver[1])](local)
            stack.pop()
        return values[net]

    observed = {}
    for name, (master, pins) in cells.items():
        if master in functions:
            continue
        for pin, net in pins.items():
            if pin in ("Q", "Q_N", "GCLK") or net in drivers and drivers[net] == (name, pin):
                continue
            if master in sequential and pin in ("CLK", "GATE", "GATE_N"):
                continue
            observed[(name, pin)] = value(net)
    for net in drivers:
        value(net)
    return observed, values


functions, sequential = read_liberty(liberty_path)
mask = (1 << words) - 1
compiled = {}
for master, outputs in functions.items():
    for pin, text in outputs.items():
        compiled[(master, pin)] = compile_function(text)

random.seed(1)
old_cells = parse_netlist(old_path)
new_cells = parse_netlist(new_path)
old_drivers = analyse(old_cells)
new_drivers = analyse(new_cells)
seeds = {}
old_observed, old_values = simulate(old_cells, old_drivers, seeds)
new_observed, new_values = simulate(new_cells, new_drivers, seeds)

# Nets of the old netlist by their simulated values, so that a cone reuses
# any signal that the database already has rather than copying its gates.
# A register's output is taken first, then a gate other than a buffer.
existing = {}
for net, (name, pin) in old_drivers.items():
    signature = old_values[net]
    if signature in (0, mask):
        continue
    master = old_cells[name][0]
    rank = 0 if master in sequential else 2 if master.startswith("sg13g2_buf") else 1
    if signature not in existing or rank < existing[signature][0]:
        existing[signature] = (rank, name, pin)

changed = sorted({name for key, value in new_observed.items()
                  for name in [key[0]] if old_observed.get(key) != value})
removed = sorted({name for name, (master, _) in old_cells.items()
                  if master not in functions and name not in new_cells})
for name in changed:
    master = new_cells[name][0]
    if master not in sequential:
        sys.exit(f"eco_cones: the inputs of {name} ({master}) change, and only registers are patched")
if removed:
    sys.exit(f"eco_cones: registers or macros only in the old netlist: {' '.join(removed[:20])}")

# fan-in cones of the changed registers' data pins in the new netlist
added = {}
boundary = {}
connections = []
net_names = {}


def net_key(net):
    if net in net_names:
        return net_names[net]
    driver = new_drivers.get(net)
    if driver is None:
        sys.exit(f"eco_cones: cone input {net} has no cell driver")
    name, pin = driver
    master = new_cells[name][0]
    signature = new_values[net]
    if master in functions and signature in existing:
        key = f"{prefix}net_{len(net_names)}"
        net_names[net] = key
        boundary[key] = existing[signature][1:]
        return key
    if master in functions:
        key = f"{prefix}net_{len(net_names)}"
        net_names[net] = key
        if name not in added:
            added[name] = f"{prefix}{name.strip('_')}"
            for input_pin, input_net in new_cells[name][1].items():
                connections.append((added[name], input_pin, net_key(input_net)))
        return key
    if name in old_cells:
        key = f"{prefix}net_{len(net_names)}"
        net_names[net] = key
        boundary[key] = (name, pin)
        return key
    key = f"{prefix}net_{len(net_names)}"
    net_names[net] = key
    boundary[key] = (name, pin)
    return key


sys.setrecursionlimit(100000)
peer_lists = []
new_registers = [name for name in changed if name not in old_cells]
for name in changed:
    master, pins = new_cells[name]
    for pin, net in pins.items():
        if pin == "D":
            connections.append((name, pin, net_key(net)))
        elif name not in old_cells and pin in ("CLK", "RESET_B"):
            peers = [other for other, (_, other_pins) in new_cells.items()
                     if other in old_cells and other_pins.get(pin) == net]
            if not peers:
                sys.exit(f"eco_cones: no register of the old netlist shares {pin} of {name}")
            peer_lists.append((name, pin, peers))
        elif name in old_cells and pin not in ("CLK", "Q", "Q_N") and old_observed.get((name, pin)) != new_observed.get((name, pin)):
            sys.exit(f"eco_cones: pin {pin} of {name} changes, and only data pins are patched")

print(f"# generated by flow/eco_cones.py from {new_path} against {old_path}")
print("set eco_registers_changed {" + " ".join(f"{{{name}}}" for name in changed if name in old_cells) + "}")
print("set eco_registers_new {" + " ".join(f"{{{name}}} {new_cells[name][0]}" for name in new_registers) + "}")
print("set eco_cells {" + " ".join(f"{added[name]} {new_cells[name][0]}" for name in sorted(added, key=lambda n: added[n])) + "}")
print("set eco_boundary {" + " ".join(f"{key} {{{name}}} {pin}" for key, (name, pin) in boundary.items()) + "}")
print("set eco_connections {" + " ".join(f"{{{inst}}} {pin} {key}" for inst, pin, key in connections) + "}")
print("set eco_peers {" + " ".join(f"{{{name}}} {pin} {{" + " ".join(f"{{{peer}}}" for peer in peers) + "}"
                                   for name, pin, peers in peer_lists) + "}")
print(f"# {len(changed)} registers changed ({len(new_registers)} new), {len(added)} cells, "
      f"{len(net_names)} nets, {len(boundary)} cone inputs", file=sys.stderr)
