#!/usr/bin/env python3
# ---------------------------------------------------------------------
# eco_points.py  Netlist edits of a functional ECO at named points
# ---------------------------------------------------------------------
"""Edits that patch the routed netlist at the nets where a change enters.

A points script (--points) names each point: the routed nets whose loads
move to a new net, and the register inputs that take a new function. A
new net is a port of a module that the changed netlist (--new) keeps
apart, or a cell that the script gives. Only the logic in front of each
new net is built, from the changed netlist's cells, and it stops at
routed nets of the same or the inverse function, as eco_netlist.py
proves them. The logic behind the points is the routed netlist's own.

The script works in rounds. The nets behind the points moved in one
round take their new function from the next round on, where they may be
reused. Exits 1 when a point cannot be found or built, and 2 on an
unreadable input."""

import argparse
import re
import runpy
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from eco_netlist import (MASK, Eco, Netlist, Proof, Simulation, Structure, Unreadable,  # noqa: E402
                         Unsupported, base_name, is_leaf, is_output, liberty_functions,
                         output_pins, split_bits)

# Pins of a scan flop that the chain uses, which no point moves
SCAN_PINS = ("SI", "SE")
PORT_MAP = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
MODULE_INSTANCE = re.compile(r"^\s*(lane_\w+|\w+)(?:\$\d+)?\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)


def scan_only(netlist, outputs, instance, depth=0):
    """A buffer or inverter whose output reaches scan pins alone, such as
    a hold buffer between two flops of a chain."""
    cell, pins = netlist.cells[instance]
    if not cell.startswith(("BUF", "INV", "HB")) or depth > 8:
        return False
    loads = [load for pin, net in pins.items() if is_output(outputs, cell, pin)
             for load in netlist.loads.get(net, [])]
    if not loads:
        return False
    for load, pin in loads:
        load_cell = netlist.cells[load][0]
        if pin in SCAN_PINS and load_cell.startswith("SDF"):
            continue
        if not scan_only(netlist, outputs, load, depth + 1):
            return False
    return True


def module_ports(path, pattern):
    """Port nets of the kept module instances, least significant bit
    first, by instance and port."""
    if not path.is_file():
        raise Unreadable(f"missing netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    ports = {}
    for statement in text.split(";"):
        match = MODULE_INSTANCE.match(statement)
        if not match or not re.fullmatch(pattern, match.group(1)):
            continue
        instance = match.group(2).lstrip("\\").strip()
        ports[instance] = {}
        for port, expression in PORT_MAP.findall(match.group(3)):
            expression = expression.strip()
            bits = split_bits(expression, 0) if expression.startswith("{") else split_bits(expression, 1)
            ports[instance][port] = bits
    return ports


class Target:
    """A net that a point takes: a net of the changed netlist to build,
    maybe inverted, a routed net, or a new cell of the script."""

    def __init__(self, kind, value, inverted=False, pins=None, group=None):
        self.kind, self.value, self.inverted, self.pins = kind, value, inverted, pins or {}
        # Outputs of one cell share a group, and so one instance
        self.group = group


class Round:
    """One round of points on the routed netlist as edited so far."""

    def __init__(self, session, eco):
        self.session = session
        self.eco = eco
        self.moves = []
        self.rewires = []
        self.builds = []
        self.deferred = set()
        self.label = "unnamed part"

    def build(self, target):
        """Builds a new net ahead of the points that read it, so that its
        cells count toward the part named now."""
        self.builds.append((target, self.label))

    def later(self, name):
        """A new register made in this round whose data input a later
        round gives with rewire_data, because its cone reads nets that
        change in this one."""
        self.deferred.add(name)

    def part(self, label):
        """Names the part that the points after it belong to, for the
        count of new cells by part."""
        self.label = label

    # -- Queries ------------------------------------------------------
    def port(self, instance, port):
        """A kept module's port in the changed netlist, bit by bit."""
        try:
            return self.session.ports[instance][port]
        except KeyError:
            raise Unsupported(f"no port {port} of a kept instance {instance}")

    def flop(self, name):
        """The routed register of a base name."""
        found = self.session.leaf_names.get(name)
        if found is None:
            raise Unsupported(f"no register {name} in the routed netlist")
        return found

    def output(self, name, pin="QN"):
        """A routed register's output net."""
        return Target("routed", self.session.netlist.cells[self.flop(name)][1][pin])

    def fanin(self, net, *pins):
        """The routed net reached from a net back through the given input
        pins of the cells that drive it, one pin a cell."""
        current = net.value
        for pin in pins:
            driver = self.session.netlist.drivers.get(current)
            if driver is None:
                raise Unsupported(f"net {current} has no driver to follow to pin {pin}")
            cell, connections = self.session.netlist.cells[driver[0]]
            if pin not in connections:
                raise Unsupported(f"{driver[0]} ({cell}) has no pin {pin}")
            current = connections[pin]
        return Target("routed", current)

    def pin(self, instance, pin):
        """The routed net at a pin of a routed cell."""
        net = self.session.netlist.cells.get(instance, (None, {}))[1].get(pin)
        if net is None:
            raise Unsupported(f"no routed cell {instance} with pin {pin}")
        return Target("routed", net)

    def driver(self, net):
        """The routed cell that drives a net."""
        driver = self.session.netlist.drivers.get(net.value)
        if driver is None:
            raise Unsupported(f"net {net.value} has no driver")
        return driver[0]

    def new(self, net, inverted=False):
        return Target("new", net, inverted)

    def data(self, name):
        """A routed register's data net."""
        return Target("routed", self.session.netlist.cells[self.flop(name)][1]["D"])

    def new_output(self, name, pin="QN"):
        """A register's output in the changed netlist, new or not."""
        return Target("new", self.new_leaf_pins(name)[pin])

    def new_leaf_pins(self, name):
        for instance, (cell, pins) in self.session.new.cells.items():
            if base_name(instance) == name and is_leaf(cell):
                return pins
        raise Unsupported(f"no register {name} in the changed netlist")

    def locate(self, net):
        """The routed net of the function of a net of the changed netlist,
        or of its complement, as (net, inverted)."""
        return self.session.match(self.eco, net)

    def locate_all(self, net):
        """Every routed net of the function of a net of the changed
        netlist, or of its complement, as (Target, inverted)."""
        eco, found = self.eco, []
        value = eco.new_simulation.value(net)
        for inverted in (False, True):
            for candidate in eco.functional.get(value ^ MASK if inverted else value, ()):
                if eco.same(net, candidate, inverted):
                    found.append((Target("routed", candidate), inverted))
        if not found:
            raise Unsupported(f"no routed net has the function of {net} or of its complement")
        return found

    def cone(self, nets):
        """The routed cells in the combinational fan-in of the nets."""
        cells, todo, seen = set(), [net.value for net in nets], set()
        netlist = self.session.netlist
        while todo:
            net = todo.pop()
            if net in seen or net not in netlist.drivers:
                continue
            seen.add(net)
            name, _ = netlist.drivers[net]
            cell, pins = netlist.cells[name]
            if is_leaf(cell):
                continue
            cells.add(name)
            todo += [input_net for pin, input_net in pins.items() if not is_output(self.session.outputs, cell, pin)]
        return cells

    def new_data(self, name):
        """A register's data net in the changed netlist."""
        return Target("new", self.new_leaf_pins(name)["D"])

    def cell(self, master, output="Y", **pins):
        return Target("cell", (master, output), pins=pins)

    def cell_outputs(self, master, outputs, **pins):
        """The outputs of one new cell, such as a full adder's carry and
        sum, as targets that share the cell."""
        group = object()
        return tuple(Target("cell", (master, output), pins=pins, group=group) for output in outputs)

    # -- Points -------------------------------------------------------
    def move(self, source, target, keep=()):
        """Every load of a routed net, but scan pins and the given cells,
        moves to the target."""
        self.moves.append((source, target, set(keep), self.label))

    def rewire(self, name, pin, target):
        self.rewires.append((self.flop(name), pin, target, self.label))

    def rewire_cell(self, instance, pin, target):
        """An input of a routed cell, by instance name, takes the target."""
        if pin not in self.session.netlist.cells.get(instance, (None, {}))[1]:
            raise Unsupported(f"no routed cell {instance} with pin {pin}")
        self.rewires.append((instance, pin, target, self.label))

    def rewire_data(self, name):
        """A register's data input takes its function in the changed
        netlist."""
        self.rewire(name, "D", self.new_data(name))


class Session:
    def __init__(self, arguments):
        self.arguments = arguments
        self.outputs = output_pins(arguments.lef)
        self.functions = liberty_functions(arguments.liberty)
        self.new = Netlist(arguments.new, self.outputs)
        self.netlist = Netlist(arguments.layout, self.outputs)
        self.ports = module_ports(arguments.modules, arguments.module_pattern)
        self.proof = Proof(arguments.z3, arguments.proof_seconds)
        self.lines = []
        self.counts = {"cells": 0, "flops": 0, "moved pins": 0, "rewired pins": 0}
        self.origins = {}
        self.part_counts = {}
        self.serial = 0
        self.flop_serial = 0
        self.index()

    def index(self):
        self.leaf_names = {}
        for name, (cell, _) in self.netlist.cells.items():
            if is_leaf(cell):
                self.leaf_names[base_name(name)] = name

    # -- The routed netlist as edited ----------------------------------
    def apply(self, lines):
        """Adds the cells, flops and rewires of a round's lines to the
        netlist in memory, so that the next round reads them."""
        cells = self.netlist.cells
        for line in lines:
            words = line.split()
            kind = words[0]
            if kind == "eco_cell":
                cells[words[1]] = (words[2], {})
            elif kind == "eco_connect":
                cells[words[1]][1][words[2]] = words[3].strip("{}")
            elif kind == "eco_rewire":
                cells[words[1].strip("{}")][1][words[2]] = words[3].strip("{}")
            elif kind == "eco_flop":
                name = words[1].strip("{}").replace("\\[", "[").replace("\\]", "]")
                cells[name] = (words[2], {"D": words[3].strip("{}"), "QN": words[4]})
        self.netlist.drivers, self.netlist.loads = {}, {}
        for name, (cell, pins) in cells.items():
            for pin, net in pins.items():
                if is_output(self.outputs, cell, pin):
                    self.netlist.drivers[net] = (name, pin)
                else:
                    self.netlist.loads.setdefault(net, []).append((name, pin))
        self.index()

    def run(self, script):
        rounds = runpy.run_path(str(script))["ROUNDS"]
        for number, round_function in enumerate(rounds, 1):
            # A fresh prefix a round keeps cell names apart, and a fresh z3
            # its symbols
            self.proof.close()
            self.proof = Proof(self.arguments.z3, self.arguments.proof_seconds)
            eco = Eco(self.netlist, self.new, self.netlist, self.outputs, f"{self.arguments.prefix}{number}",
                      self.functions, self.proof)
            eco.cells = 0
            eco.use_simulation(Simulation(self.netlist, eco.base_structure, self.functions),
                               Simulation(self.new, eco.new_structure, self.functions))
            points = Round(self, eco)
            round_function(points)
            self.round(number, points, eco)

    def round(self, number, points, eco):
        netlist = self.netlist
        # Nets behind the moved loads change their function in this round
        # and may not stand for their old one.
        moved = []
        for source, _, keep, _ in points.moves:
            net = self.resolve_source(eco, source)
            for load, pin in netlist.loads.get(net, []):
                if pin in SCAN_PINS and netlist.cells[load][0].startswith("SDF"):
                    continue
                if scan_only(netlist, self.outputs, load):
                    continue
                if load in keep:
                    continue
                moved.append((net, load, pin))
        eco.unsafe |= eco.forward_cone({load for _, load, _ in moved if not is_leaf(netlist.cells[load][0])})
        eco.unsafe |= {net for net, _, _ in moved}
        eco.unsafe |= eco.forward_cone({instance for instance, _, _, _ in points.rewires
                                        if not is_leaf(netlist.cells[instance][0])})

        lines = []
        built = {}
        for target, label in points.builds:
            self.counted(label, eco, lambda: self.build(eco, target, built))
        for source, target, keep, label in points.moves:
            net = self.resolve_source(eco, source)
            new_net = self.counted(label, eco, lambda: self.build(eco, target, built))
            for moved_net, load, pin in moved:
                if moved_net == net:
                    lines.append(f"eco_rewire {{{load}}} {pin} {{{new_net}}}")
                    self.counts["moved pins"] += 1
        for instance, pin, target, label in points.rewires:
            new_net = self.counted(label, eco, lambda: self.build(eco, target, built))
            if netlist.cells[instance][1].get(pin) != new_net:
                lines.append(f"eco_rewire {{{instance}}} {pin} {{{new_net}}}")
                self.counts["rewired pins"] += 1

        # New flops last, so that their data cones are built like any other
        added = 0
        while added < len(eco.flops):
            name, master, pins, output = eco.flops[added]
            register = re.sub(r"\[\d+\]$", "", base_name(name))
            if base_name(name) in points.deferred:
                # Its own output stands in until the later round rewires it
                data = output
            else:
                data = self.counted(f"data of the new register {register}", eco, lambda: eco.build(pins["D"]))
            self.part_counts[f"new register {register}"] = self.part_counts.get(f"new register {register}", 0) + 1
            clock = eco.clock_root(pins["CLK"])
            escaped = name.replace("[", "\\[").replace("]", "\\]")
            eco.lines.append(f"eco_flop {{{escaped}}} {master} {{{data}}} {output} {clock}")
            added += 1
        round_lines = eco.lines + lines
        self.origins.update(eco.origins)
        self.counts["cells"] += eco.cells
        self.counts["flops"] += len(eco.flops)
        by_signature, proved, different, open_claims = eco.claims()
        self.lines.append(f"# Round {number}: {eco.cells} new cells, {len(eco.flops)} new flops, "
                          f"{len(lines)} pins rewired; claims of equal function: {by_signature} by signature, "
                          f"{proved} proved, {different + open_claims} refused")
        self.lines += round_lines
        print(f"eco_points: round {number}: {eco.cells} new cells, {len(eco.flops)} new flops, "
              f"{len(lines)} pins rewired")
        self.apply(round_lines)

    def parts(self):
        """New cells by the kept module instance or the register whose
        logic they copy, and those that the points script gives."""
        counts = {}
        for line in self.lines:
            words = line.split()
            if words[0] != "eco_cell":
                continue
            origin = self.origins.get(words[1])
            if origin is None:
                part = "given by the points script"
            else:
                kept = [instance for instance in self.ports if origin.startswith(instance + ".")]
                part = kept[0] if kept else "base logic of the changed netlist"
            counts[part] = counts.get(part, 0) + 1
        return sorted(counts.items(), key=lambda item: -item[1])

    def check(self):
        """Registers whose data input differs from the changed netlist's
        on the random patterns, in the edited netlist: a self-check of
        the points, which the equivalence check then settles."""
        edited = Structure(self.netlist, self.outputs, self.functions)
        new = Structure(self.new, self.outputs, self.functions)
        edited_values = Simulation(self.netlist, edited, self.functions)
        new_values = Simulation(self.new, new, self.functions)
        differ = []
        for instance, (cell, pins) in sorted(self.new.cells.items()):
            if not is_leaf(cell) or "D" not in pins:
                continue
            routed = self.leaf_names.get(base_name(instance))
            if routed is None:
                differ.append(f"{instance} (missing)")
                continue
            if edited_values.value(self.netlist.cells[routed][1]["D"]) != new_values.value(pins["D"]):
                differ.append(base_name(instance))
        return differ

    def counted(self, label, eco, build):
        """Runs a build and counts the new cells it made toward a part."""
        before = eco.cells
        result = build()
        self.part_counts[label] = self.part_counts.get(label, 0) + eco.cells - before
        return result

    def resolve_source(self, eco, source):
        if source.kind == "routed":
            return source.value
        raise Unsupported(f"a moved net must be a routed net, not {source.kind}")

    def match(self, eco, net):
        """Nets of moved loads are matched by their function before the
        move, so the round's unsafe nets do not count here."""
        value = eco.new_simulation.value(net)
        for inverted in (False, True):
            for candidate in eco.functional.get(value ^ MASK if inverted else value, ())[:eco.TRIES * 4]:
                if eco.same(net, candidate, inverted):
                    return candidate, inverted
        raise Unsupported(f"no routed net has the function of {net} or of its complement")

    def build(self, eco, target, built):
        key = (target.kind, repr(target.value), target.inverted, repr(sorted(target.pins.items(), key=str)),
               id(target.group))
        if key in built:
            return built[key]
        if target.kind == "routed":
            result = target.value
        elif target.kind == "new":
            result = eco.build(target.value)
            if target.inverted:
                result = self.inverse(eco, target.value, result)
        elif target.kind == "cell":
            master, output = target.value
            instance = built.get(("instance", id(target.group))) if target.group is not None else None
            if instance is None:
                eco.cells += 1
                instance = f"{eco.prefix}_{eco.cells}"
                eco.lines.append(f"eco_cell {instance} {master}")
                for pin, pin_target in sorted(target.pins.items()):
                    eco.lines.append(f"eco_connect {instance} {pin} {{{self.build(eco, pin_target, built)}}}")
                if target.group is not None:
                    built[("instance", id(target.group))] = instance
            result = f"{instance}_{output}"
            eco.lines.append(f"eco_net {result}")
            eco.lines.append(f"eco_connect {instance} {output} {result}")
        else:
            raise Unsupported(f"unknown target kind {target.kind}")
        built[key] = result
        return result

    def inverse(self, eco, new_net, routed_net):
        """The complement of a built net: a net of the changed netlist
        that is its complement, built, or a new inverter."""
        if not hasattr(eco, "new_by_key"):
            eco.new_by_key = {}
            for net in self.new.drivers:
                eco.new_by_key.setdefault(eco.new_structure.of(net), net)
        key = eco.new_structure.complement(eco.new_structure.of(new_net))
        if key in eco.new_by_key:
            return eco.build(eco.new_by_key[key])
        eco.cells += 1
        instance = f"{eco.prefix}_{eco.cells}"
        output = f"{instance}_Y"
        eco.lines.append(f"eco_cell {instance} INVx1_ASAP7_75t_R")
        eco.lines.append(f"eco_net {output}")
        eco.lines.append(f"eco_connect {instance} Y {output}")
        eco.lines.append(f"eco_connect {instance} A {{{routed_net}}}")
        return output


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--new", type=Path, required=True, help="flat netlist of the changed RTL")
    parser.add_argument("--modules", type=Path, required=True, help="the same netlist with the kept modules apart")
    parser.add_argument("--module-pattern", default=r"lane_align_\w+", help="names of the kept modules")
    parser.add_argument("--layout", type=Path, required=True, help="netlist of the routed base layout")
    parser.add_argument("--points", type=Path, required=True, help="Python script of the points, with ROUNDS")
    parser.add_argument("--lef", type=Path, nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--liberty", type=Path, nargs="+", required=True, help="cell Liberty files")
    parser.add_argument("--prefix", default="eco", help="name prefix of new cells and nets")
    parser.add_argument("--out", type=Path, required=True, help="Tcl file of edits")
    parser.add_argument("--z3", default="/usr/bin/z3", help="z3 binary for the proofs")
    parser.add_argument("--proof-seconds", type=float, default=30.0,
                        help="time limit of one proof, past which the two nets count as different")
    arguments = parser.parse_args()
    session = None
    differ = []
    try:
        if not arguments.points.is_file():
            raise Unreadable(f"missing points script {arguments.points}")
        session = Session(arguments)
        session.run(arguments.points)
        differ = session.check()
        for name in differ:
            print(f"eco_points: data input differs on random patterns: {name}")
    except Unreadable as error:
        print(f"eco_points: {error}")
        return 2
    except Unsupported as error:
        print(f"eco_points: {error}")
        return 1
    finally:
        if session is not None:
            session.proof.close()
    counts = session.counts
    header = [f"# Generated by flow/common/eco_points.py from {arguments.points.name}, "
              f"{arguments.new.name} and {arguments.layout.name}",
              f"# {counts['cells']} new cells, {counts['flops']} new flops, {counts['moved pins']} pins moved, "
              f"{counts['rewired pins']} register inputs rewired"]
    header += ["# New cells and flops by part of the points script:"]
    header += [f"#   {count:4d} {part}" for part, count in session.part_counts.items() if count]
    header += ["# New cells by where they come from:"]
    header += [f"#   {count:4d} {part}" for part, count in session.parts()]
    # A register behind a clock gate may differ where its gate is shut,
    # which the equivalence check takes as free: these only guide it.
    header += [f"# Data input differs on random patterns: {name}" for name in differ]
    arguments.out.write_text("\n".join(header + session.lines + ["eco_sweep"]) + "\n")
    print(f"eco_points: {counts['cells']} new cells, {counts['flops']} new flops, "
          f"{counts['moved pins']} pins moved, {counts['rewired pins']} register inputs rewired")
    return 0


if __name__ == "__main__":
    sys.exit(main())
