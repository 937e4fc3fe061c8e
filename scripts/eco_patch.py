#!/usr/bin/env python3
# Functional ECO patch from a patched synthesized netlist

import argparse
import json
import os
import shlex
import sys
import time

import numpy as np

from eco_netlist import PatchError, apply_patch, file_hash
from gate_netlist import (Model, NetlistError, Patterns, Prover, evaluate, matches, read_library, read_verilog,
                          single_pin)

RANDOM_WORDS = 64


def fail(message):
    sys.exit(f"eco_patch: FAIL {message}")


def read_arguments():
    parser = argparse.ArgumentParser(description="Write the functional ECO patch of a start database.")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--start-database", required=True, help="start database, named in the patch")
    parser.add_argument("--start-def", required=True, help="DEF of the start database, hashed into the patch")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, once each")
    parser.add_argument("--hold", action="append", default=[], help="input held at a value, as NAME=0")
    parser.add_argument("--ignore-port", action="append", default=[], help="output left out, as a pattern")
    parser.add_argument("--abc", default="yosys-abc", help="ABC command, for the SAT sweep")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("-o", "--output", required=True, help="patch file to write")
    arguments = parser.parse_args()
    hold = {}
    for item in arguments.hold:
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            fail(f"cannot read --hold {item}")
        hold[name] = int(value)
    arguments.hold = hold
    arguments.abc = shlex.split(arguments.abc)
    return arguments


# Pair the cut points of both netlists by name
def pair_cut_points(start, patched):
    problems = []
    start_inputs = set(start.inputs)
    patched_inputs = set(patched.inputs)
    for bit in sorted(start_inputs ^ patched_inputs):
        problems.append(f"input {bit} is in the {'start' if bit in start_inputs else 'patched'} netlist only")
    start_outputs = set(start.outputs)
    patched_outputs = set(patched.outputs)
    for bit in sorted(start_outputs ^ patched_outputs):
        problems.append(f"output {bit} is in the {'start' if bit in start_outputs else 'patched'} netlist only")
    for name in sorted(set(start.hold) - start_inputs):
        problems.append(f"held input {name} is not an input")

    # Match registers by name, then by the name before the cell suffix where that is unique
    renamed = {}
    new_registers = []
    unmatched = set(start.flops) - set(patched.flops)
    by_base = {}
    for name in unmatched:
        by_base.setdefault(name.split("$")[0], []).append(name)
    for name in sorted(set(patched.flops) - set(start.flops)):
        candidates = [other for other in by_base.get(name.split("$")[0], []) if other in unmatched]
        if len(candidates) == 1:
            renamed[name] = candidates[0]
            unmatched.discard(candidates[0])
        else:
            new_registers.append(name)
    for name in sorted(unmatched):
        problems.append(f"register {name} is in the start netlist only")

    for kind, start_cells, patched_cells in (("clock gate", start.gates, patched.gates),
                                              ("macro", start.macros, patched.macros)):
        for name in sorted(set(start_cells) ^ set(patched_cells)):
            where = "start" if name in start_cells else "patched"
            problems.append(f"{kind} {name} is in the {where} netlist only")
        for name in sorted(set(start_cells) & set(patched_cells)):
            if start_cells[name].name != patched_cells[name].name:
                problems.append(f"{kind} {name} is a {start_cells[name].name} and a {patched_cells[name].name}")
    return renamed, new_registers, problems


# Functions of nets and clocks of every compared point of a netlist
def point_functions(model, ignore):
    functions = {}
    clocks = {}
    for name, cell in model.flops.items():
        key_name = model.rename.get(name, name)
        data = cell.test_flop or cell.flop
        data_pin = single_pin(data["next_state_tree"])
        if data_pin is None:
            raise NetlistError(f"{model.label}: flop {cell.name} has no single data pin")
        functions[("register", key_name, "next")] = (name, data_pin,
                                                     model.net_tree(name, cell.flop["next_state_tree"]))
        for state in ("clear", "preset"):
            tree = cell.flop.get(state + "_tree")
            if tree is not None:
                functions[("register", key_name, state)] = (name, single_pin(tree), model.net_tree(name, tree))
        clock_pin = single_pin(cell.flop["clocked_on_tree"])
        clocks[("register", key_name)] = model.clock_of(model.pins[name].get(clock_pin))
    for name, cell in model.gates.items():
        enable = ("or", [("var", pin) for pin in cell.gate_enable + cell.gate_test])
        functions[("gate", name, "enable")] = (name, cell.gate_enable[0], model.net_tree(name, enable))
        clocks[("gate", name)] = model.clock_of(model.pins[name].get(cell.gate_clock))
    for name, cell in model.macros.items():
        for pin in cell.inputs:
            net = model.pins[name].get(pin)
            if pin in cell.clock_pins:
                clocks[("macro", f"{name}/{pin}")] = model.clock_of(net)
            elif net is None:
                raise NetlistError(f"{model.label}: macro pin {name}/{pin} is not connected")
            else:
                functions[("macro", name, pin)] = (name, pin, ("var", net))
    for bit in model.outputs:
        if not matches(bit, ignore):
            if model.source(bit) is None:
                raise NetlistError(f"{model.label}: output {bit} has no driver")
            functions[("port", bit, "out")] = (bit, None, ("var", bit))
    return functions, clocks


def signatures(functions, values):
    return {key: evaluate(tree, values).tobytes() for key, (_, _, tree) in functions.items()}


def point_text(key):
    kind, name, role = key
    if kind == "register":
        return f"register {name} {'data' if role == 'next' else role}"
    if kind == "gate":
        return f"clock gate {name} enable"
    if kind == "macro":
        return f"macro pin {name}/{role}"
    return f"output {name}"


# Patch construction from the patched cones

class PatchBuilder:
    def __init__(self, start, patched, new_registers, equal_nets):
        self.start = start
        self.patched = patched
        self.new_registers = set(new_registers)
        self.equal_nets = equal_nets
        self.mapped = {}
        self.reused = {}
        self.cells = []
        self.nets = []
        self.cell_count = 0
        self.net_count = 0
        self.used_names = set(start.driver) | set(start.loads) | set(start.instances) | set(start.netlist.wires)
        self.buffer_roots = {}

    # Follow non-inverting buffers and delay cells up to the original net
    def buffer_root(self, net):
        path = []
        current = net
        while current not in self.buffer_roots:
            source = self.start.source(current)
            if source is None or source[0] not in self.start.instances:
                break
            cell = self.start.cell(source[0])
            if cell.kind != "logic" or cell.inverting is not False:
                break
            path.append(current)
            current = self.start.pins[source[0]][cell.inputs[0]]
        root, depth = self.buffer_roots.get(current, (current, 0))
        self.buffer_roots[current] = (root, depth)
        for step, member in enumerate(reversed(path), 1):
            self.buffer_roots[member] = (root, depth + step)
        return self.buffer_roots[net]

    # Prefer the original net to its buffered copies, and a register, port or tie cell to logic
    def rank(self, net):
        depth = self.buffer_root(net)[1]
        source = self.start.source(net)
        order = 0
        if source is not None and source[0] in self.start.instances:
            cell = self.start.cell(source[0])
            if cell.kind == "logic":
                order = 2 if cell.inputs else 1
        return (depth, order, net)

    def new_net(self, preferred=None):
        if preferred and preferred not in self.used_names:
            name = preferred
        else:
            self.net_count += 1
            name = f"eco_n{self.net_count}"
            while name in self.used_names:
                self.net_count += 1
                name = f"eco_n{self.net_count}"
        self.used_names.add(name)
        self.nets.append(name)
        return name

    def new_cell_name(self):
        self.cell_count += 1
        name = f"eco_g{self.cell_count}"
        while name in self.used_names:
            self.cell_count += 1
            name = f"eco_g{self.cell_count}"
        self.used_names.add(name)
        return name

    # Give a net of the patched netlist its net in the patched database
    def map_net(self, net):
        net = self.patched.resolve(net)
        if net in self.mapped:
            return self.mapped[net]
        members = self.equal_nets.get(net)
        if members:
            choice = min(members, key=self.rank)
            self.reused[choice] = members
            self.mapped[net] = choice
            return choice
        source = self.patched.source(net)
        if source is None:
            raise PatchError(f"net {net} of the patched netlist has no driver")
        if source[0] == "port":
            self.mapped[net] = source[1]
            return source[1]
        instance = source[0]
        cell = self.patched.cell(instance)
        if cell.kind in ("flop", "gate", "macro"):
            if instance in self.new_registers:
                raise PatchError(f"pin {instance}/{source[1]} of a new register is not named")
            start_name = self.patched.rename.get(instance, instance)
            start_net = self.start.pins[start_name].get(source[1])
            if start_net is None:
                raise PatchError(f"{start_name}/{source[1]} has no net in the start netlist")
            self.mapped[net] = start_net
            return start_net
        if cell.dont_use:
            raise PatchError(f"the cone of {net} needs {cell.name}, which the library does not allow")
        name = self.new_cell_name()
        pins = {}
        for pin in cell.outputs:
            output = self.patched.pins[instance].get(pin)
            if output is not None:
                pins[pin] = self.new_net()
                self.mapped[self.patched.resolve(output)] = pins[pin]
        for pin in cell.inputs:
            pins[pin] = self.map_net(self.patched.pins[instance][pin])
        self.cells.append({"name": name, "master": cell.name, "pins": pins})
        return self.mapped[net]

    def equivalent(self, net):
        return sorted(self.reused[net], key=self.rank)


# Scan twin of a plain flop: the same flop with scan data and scan enable
def scan_twin(library, plain):
    candidates = []
    for cell in library.values():
        if cell.kind != "flop" or not cell.test_flop or "test_scan_in" not in cell.scan_pins:
            continue
        same_flop = all(cell.test_flop.get(state) == plain.flop.get(state)
                        for state in ("next_state", "clear", "preset", "clocked_on"))
        same_pins = set(cell.outputs) == set(plain.outputs) and set(plain.inputs) <= set(cell.inputs)
        if same_flop and same_pins and not cell.dont_use:
            candidates.append(cell.name)
    preferred = plain.name.replace("sg13g2_d", "sg13g2_sd", 1)
    if preferred in candidates:
        return preferred
    if len(candidates) == 1:
        return candidates[0]
    raise PatchError(f"no single scan twin of {plain.name} among {candidates}")


def common_prefix(first, second):
    length = 0
    for one, other in zip(first, second):
        if one != other:
            break
        length += 1
    return length


# Nets that a cone may stop at: driven, and not following a held input
def candidate_nets(model, values):
    held = model.held_nets()
    return [net for net in values if not net.startswith("1'b") and net in model.driver and net not in held]


# Both netlists with their compared points
class Comparison:
    def __init__(self, arguments, library, start_netlist, start, patched, new_registers):
        self.arguments = arguments
        self.library = library
        self.start_netlist = start_netlist
        self.start = start
        self.patched = patched
        self.new_registers = sorted(new_registers)
        self.new_keys = {("register", name) for name in new_registers}
        self.start_functions, self.start_clocks = point_functions(start, arguments.ignore_port)
        self.patched_functions, self.patched_clocks = point_functions(patched, arguments.ignore_port)
        self.check_points()

    def is_new(self, key):
        return key[0] == "register" and ("register", key[1]) in self.new_keys

    # Check that every point has its match and keeps its clock
    def check_points(self):
        for key in sorted(self.patched_functions):
            if not self.is_new(key) and key not in self.start_functions:
                raise PatchError(f"{point_text(key)} has no match in the start netlist")
        for key in sorted(self.start_functions):
            if key not in self.patched_functions:
                raise PatchError(f"{point_text(key)} is gone from the patched netlist, which is not handled")
        for key, clock in sorted(self.patched_clocks.items()):
            if key in self.new_keys:
                continue
            if clock is None:
                raise PatchError(f"the clock of {key[0]} {key[1]} cannot be traced in the patched netlist")
            if self.start_clocks.get(key) != clock:
                raise PatchError(f"the clock of {key[0]} {key[1]} is {clock} in the patched netlist and "
                                 f"{self.start_clocks.get(key)} in the start netlist, which is not handled")

    # Find the changed points, and the nets of the patched netlist that the start database holds
    #
    # Points whose values differ on the patterns have changed. The other points, and every pair of nets
    # whose values agree, are candidates that the sweep proves or leaves apart.
    def find_changes(self, start_values, patched_values):
        start_signatures = signatures(self.start_functions, start_values)
        patched_signatures = signatures(self.patched_functions, patched_values)
        prover = Prover(self.arguments.abc)
        by_value = set()
        point_outputs = {}
        for key, (_, _, tree) in sorted(self.patched_functions.items()):
            if self.is_new(key):
                continue
            if start_signatures[key] != patched_signatures[key]:
                by_value.add(key)
            else:
                point_outputs[key] = prover.pair(prover.output(self.start, self.start_functions[key][2]),
                                                 prover.output(self.patched, tree))

        start_nets = candidate_nets(self.start, start_values)
        patched_nets = candidate_nets(self.patched, patched_values)
        start_keys = {start_values[net].tobytes() for net in start_nets}
        patched_keys = {patched_values[net].tobytes() for net in patched_nets}
        start_outputs = {net: prover.output(self.start, ("var", net)) for net in start_nets
                         if start_values[net].tobytes() in patched_keys}
        patched_outputs = {net: prover.output(self.patched, ("var", net)) for net in patched_nets
                           if patched_values[net].tobytes() in start_keys}
        classes, proofs = prover.run()

        unproved = [key for key, index in point_outputs.items() if not proofs[index]]
        members = {}
        for net, index in start_outputs.items():
            members.setdefault(classes[index], []).append(net)
        equal_nets = {net: members[classes[index]] for net, index in patched_outputs.items()
                      if classes[index] in members}
        self.sweep = {"points": len(point_outputs), "candidates": len(start_outputs) + len(patched_outputs),
                      "equal": len(equal_nets), "report": prover.report}
        return sorted(by_value | set(unproved)), len(by_value), unproved, equal_nets

    def build_patch(self, start_values, builder, changed):
        start, patched = self.start, self.patched
        rewires = []
        register_cells = []

        # Name the Q nets of new registers first, so that their readers find them
        for name in self.new_registers:
            if name in start.instances:
                raise PatchError(f"new register {name} has the name of a cell of the start netlist")
            for pin in patched.flops[name].outputs:
                net = patched.pins[name].get(pin)
                if net is not None:
                    preferred = net if not net.startswith("_") and net not in patched.outputs else None
                    builder.mapped[net] = builder.new_net(preferred)

        # Rewire each changed point to its new cone
        for key in changed:
            kind, name, role = key
            patched_instance, patched_pin, _ = self.patched_functions[key]
            start_instance, start_pin, _ = self.start_functions[key]
            if kind == "port":
                source = start.source(name)
                if source is None or source[0] not in start.instances or start.cell(source[0]).inverting is not False:
                    raise PatchError(f"output {name} is not driven by a buffer in the start netlist, "
                                     f"which is not handled")
                buffer = source[0]
                input_pin = start.cell(buffer).inputs[0]
                rewires.append({"inst": buffer, "pin": input_pin, "net": builder.map_net(name),
                                "was": start.pins[buffer][input_pin]})
                continue
            if kind == "register" and role != "next":
                start_tree = start.flops[start_instance].flop[role + "_tree"]
                patched_tree = patched.flops[patched_instance].flop[role + "_tree"]
                start_form = repr(start_tree).replace(repr(start_pin), "PIN")
                if start_form != repr(patched_tree).replace(repr(patched_pin), "PIN"):
                    raise PatchError(f"{point_text(key)} has another form in the two cells, which is not handled")
            if kind == "gate":
                for pin in start.gates[name].gate_test:
                    if np.any(start_values[start.pins[name][pin]]):
                        raise PatchError(f"test pin {name}/{pin} is not held low")
            rewires.append({"inst": start_instance, "pin": start_pin,
                            "net": builder.map_net(patched.pins[patched_instance][patched_pin]),
                            "was": start.pins[start_instance][start_pin]})

        # Make every new register as the scan twin of its synthesized cell
        start_registers = {}
        for register, clock in self.start_clocks.items():
            if register[0] == "register" and clock is not None:
                start_registers.setdefault(clock, []).append(register[1])
        for name in self.new_registers:
            cell = patched.flops[name]
            clock = self.patched_clocks[("register", name)]
            if clock is None or clock not in start_registers:
                raise PatchError(f"the clock of new register {name} ({clock}) cannot be traced to registers "
                                 f"of the start netlist")
            clock_like = min(start_registers[clock], key=lambda other: (-common_prefix(other, name), other))
            pins = {}
            data_pin = single_pin(cell.flop["next_state_tree"])
            pins[data_pin] = builder.map_net(patched.pins[name][data_pin])
            for state in ("clear", "preset"):
                tree = cell.flop.get(state + "_tree")
                if tree is None:
                    continue
                pin = single_pin(tree)
                net = builder.map_net(patched.pins[name][pin])
                if net not in start.driver:
                    raise PatchError(f"the {state} of new register {name} cannot be traced to a net of the "
                                     f"start netlist")
                pins[pin] = net
            for pin in cell.outputs:
                net = patched.pins[name].get(pin)
                if net is not None:
                    pins[pin] = builder.mapped[net]
            register_cells.append({"name": name, "master": scan_twin(self.library, cell), "register": True,
                                   "pins": pins, "clock_like": clock_like})

        equivalent = {}
        for net in sorted(builder.reused):
            members = builder.equivalent(net)
            if len(members) > 1:
                equivalent[net] = members
        arguments = self.arguments
        return {
            "start": {"database": arguments.start_database, "sha256": file_hash(arguments.start_def),
                      "netlist": {"path": arguments.start, "sha256": file_hash(arguments.start)}},
            "patched_netlist": {"path": arguments.patched, "sha256": file_hash(arguments.patched)},
            "hold": arguments.hold,
            "nets": builder.nets,
            "cells": builder.cells + register_cells,
            "rewire": rewires,
            "equivalent": equivalent,
        }

    # Compare the patched database with the patched netlist at every point, on fresh patterns and by proof
    def verify_patch(self, patch, seed):
        eco = Model(apply_patch(self.start_netlist, patch, self.library), self.library, self.arguments.hold,
                    "patched database")
        eco_functions, eco_clocks = point_functions(eco, self.arguments.ignore_port)
        for key, clock in self.patched_clocks.items():
            if eco_clocks.get(key) != clock:
                raise PatchError(f"the patched database clocks {key[0]} {key[1]} by {eco_clocks.get(key)}, "
                                 f"not by {clock}")
        patterns = Patterns(seed, RANDOM_WORDS)
        eco_signatures = signatures(eco_functions, eco.simulate(patterns))
        patched_signatures = signatures(self.patched_functions, self.patched.simulate(patterns))
        differences = {key for key, value in patched_signatures.items() if eco_signatures.get(key) != value}
        prover = Prover(self.arguments.abc)
        queries = {}
        for key, (_, _, tree) in sorted(self.patched_functions.items()):
            if key in eco_functions and key not in differences:
                queries[key] = prover.pair(prover.output(eco, eco_functions[key][2]),
                                           prover.output(self.patched, tree))
        _, proofs = prover.run()
        differences.update(key for key, index in queries.items() if not proofs[index])
        return sorted(differences), len(queries), prover.report


def main():
    arguments = read_arguments()
    began = time.time()
    try:
        library = read_library(arguments.liberty)
        print(f"eco_patch: read {len(library)} cells from {len(arguments.liberty)} Liberty files")
        start_netlist = read_verilog(arguments.start)
        start = Model(start_netlist, library, arguments.hold, "start netlist")
        print(f"eco_patch: start netlist {arguments.start}: {len(start.logic)} logic cells, "
              f"{len(start.flops)} registers, {len(start.gates)} clock gates, {len(start.macros)} macros")
        patched_netlist = read_verilog(arguments.patched)
        patched = Model(patched_netlist, library, arguments.hold, "patched netlist")
        print(f"eco_patch: patched netlist {arguments.patched}: {len(patched.logic)} logic cells, "
              f"{len(patched.flops)} registers, {len(patched.gates)} clock gates, {len(patched.macros)} macros")
        held = ", ".join(f"{name}={value}" for name, value in sorted(arguments.hold.items())) or "none"
        print(f"eco_patch: inputs held: {held}; outputs left out: {', '.join(arguments.ignore_port) or 'none'}")

        # Pair the cut points
        renamed, new_registers, problems = pair_cut_points(start, patched)
        for problem in problems[:20]:
            print(f"eco_patch: {problem}")
        if problems:
            fail(f"{len(problems)} cut points cannot be paired")
        for name, start_name in sorted(renamed.items()):
            print(f"eco_patch: register {name} is paired with {start_name} by its name before the suffix")
        if renamed:
            patched = Model(patched_netlist, library, arguments.hold, "patched netlist", renamed)
        comparison = Comparison(arguments, library, start_netlist, start, patched, new_registers)

        # Find the changed points
        patterns = Patterns(arguments.seed, RANDOM_WORDS)
        start_values = start.simulate(patterns)
        patched_values = patched.simulate(patterns)
        changed, by_value, unproved, equal_nets = comparison.find_changes(start_values, patched_values)
        sweep = comparison.sweep
        print(f"eco_patch: {patterns.words * 64} patterns: {by_value} points differ; the sweep of the other "
              f"{sweep['points']} and of {sweep['candidates']} candidate nets ({sweep['report']}) leaves "
              f"{len(unproved)} points apart and proves {sweep['equal']} patched nets in the start database")
        for key in unproved:
            print(f"eco_patch:   differs in the sweep: {point_text(key)}")

        # Build the patch
        builder = PatchBuilder(start, patched, new_registers, equal_nets)
        patch = comparison.build_patch(start_values, builder, changed)

        # Check the patched database
        differences, proved, report = comparison.verify_patch(patch, arguments.seed + 7919)
        print(f"eco_patch: check: the patched database against the patched netlist, {RANDOM_WORDS * 64} fresh "
              f"patterns and a sweep of {proved} points ({report}): {len(differences)} differ")
        for key in differences[:20]:
            print(f"eco_patch:   differs: {point_text(key)}")
        if differences:
            fail(f"the patched database differs from the patched netlist at {len(differences)} points")
    except (NetlistError, PatchError) as error:
        fail(str(error))

    # Report what was found
    print(f"eco_patch: {len(comparison.patched_functions)} points compared, {len(changed)} changed:")
    for key in changed:
        print(f"eco_patch:   changed {point_text(key)}")
    print(f"eco_patch: {len(new_registers)} new registers:")
    for cell in patch["cells"]:
        if cell.get("register"):
            print(f"eco_patch:   new {cell['name']} as {cell['master']}, clocked like {cell['clock_like']}")
    masters = {}
    for cell in patch["cells"]:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print(f"eco_patch: {len(patch['cells'])} cells added: "
          + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))
    print(f"eco_patch: {len(patch['nets'])} nets added, {len(patch['rewire'])} pins rewired, "
          f"{len(builder.reused)} nets of the start database reused:")
    for net in sorted(builder.reused):
        copies = len(patch["equivalent"].get(net, [net])) - 1
        print(f"eco_patch:   reuse {net}" + (f" ({copies} equal copies)" if copies else ""))

    os.makedirs(os.path.dirname(os.path.abspath(arguments.output)), exist_ok=True)
    with open(arguments.output, "w") as out:
        json.dump(patch, out, indent=1)
        out.write("\n")
    print(f"eco_patch: wrote {arguments.output} in {time.time() - began:.1f} s")


if __name__ == "__main__":
    sys.setrecursionlimit(100000)
    sys.stdout.reconfigure(line_buffering=True)
    main()
