#!/usr/bin/env python3
# Start netlist with a functional ECO patch applied

import argparse
import hashlib
import json
import sys

from gate_netlist import (Instance, Netlist, NetlistError, matches, read_library, read_verilog, single_pin,
                          write_verilog)


class PatchError(Exception):
    pass


def file_hash(path):
    digest = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()[:12]


def netlist_nets(netlist):
    nets = set(netlist.wires)
    for bit, _ in netlist.port_bits():
        nets.add(bit)
    for instance in netlist.instances:
        for _, bits in instance.connections:
            nets.update(bits)
    for target, source in netlist.assigns:
        nets.update((target, source))
    return nets


# Apply a patch to a copy of the netlist, sharing the instances that it leaves alone
def apply_patch(netlist, patch, library, remove_ports=()):
    result = Netlist(netlist.path)
    result.top = netlist.top
    result.port_order = list(netlist.port_order)
    result.ports = dict(netlist.ports)
    result.vectors = dict(netlist.vectors)
    result.wires = list(netlist.wires)
    result.assigns = list(netlist.assigns)
    result.instances = list(netlist.instances)
    position = {instance.name: index for index, instance in enumerate(result.instances)}
    nets = netlist_nets(netlist)

    # Check the new names
    new_nets = list(patch["nets"])
    for net in new_nets:
        if net in nets:
            raise PatchError(f"new net {net} is already a net of the start netlist")
    known = nets | set(new_nets)
    for cell in patch["cells"]:
        if cell["name"] in position:
            raise PatchError(f"new cell {cell['name']} is already a cell of the start netlist")
        if cell["master"] not in library:
            raise PatchError(f"new cell {cell['name']} is a {cell['master']}, which no library holds")
        for pin, net in cell["pins"].items():
            if net not in known and not net.startswith("1'b"):
                raise PatchError(f"pin {cell['name']}/{pin} names the unknown net {net}")

    # Move the rewired pins
    for rewire in patch["rewire"]:
        name, pin_bit, net = rewire["inst"], rewire["pin"], rewire["net"]
        if name not in position:
            raise PatchError(f"rewired cell {name} is not in the start netlist")
        if net not in known:
            raise PatchError(f"rewire of {name}/{pin_bit} names the unknown net {net}")
        instance = result.instances[position[name]]
        cell = library[instance.master]
        connections = [(pin, list(bits)) for pin, bits in instance.connections]
        for pin, bits in connections:
            pin_bits = cell.pin_bits(pin)
            if pin_bit in pin_bits and bits:
                index = pin_bits.index(pin_bit)
                if bits[index] != rewire["was"]:
                    raise PatchError(f"{name}/{pin_bit} is on {bits[index]}, not on {rewire['was']}")
                bits[index] = net
                break
        else:
            raise PatchError(f"rewired pin {name}/{pin_bit} is not connected in the start netlist")
        result.instances[position[name]] = Instance(instance.name, instance.master, connections)

    # Add the cells, with a new register's clock and scan enable taken from its like
    for cell in patch["cells"]:
        master = library[cell["master"]]
        pins = dict(cell["pins"])
        if cell.get("register"):
            like_name = cell["clock_like"]
            if like_name not in position:
                raise PatchError(f"register {cell['name']} is clocked like {like_name}, which is not in the netlist")
            like = result.instances[position[like_name]]
            like_cell = library[like.master]
            like_pins = {pin: bits[0] for pin, bits in like.connections if bits}
            like_clock = like_pins.get(single_pin(like_cell.flop["clocked_on_tree"])) if like_cell.flop else None
            like_enable = like_pins.get(like_cell.scan_pins.get("test_scan_enable"))
            if like_clock is None or like_enable is None:
                raise PatchError(f"register {cell['name']} is clocked like {like_name}, which has no clock or "
                                 f"scan enable")
            pins[single_pin(master.flop["clocked_on_tree"])] = like_clock
            enable_pin = master.scan_pins.get("test_scan_enable")
            scan_pin = master.scan_pins.get("test_scan_in")
            if enable_pin:
                pins[enable_pin] = like_enable
            if scan_pin:
                # The chain is stitched in the layout; here the register holds its value in shift
                pins[scan_pin] = pins[master.outputs[0]]
        missing = [pin for pin in master.inputs if pin not in pins]
        if missing:
            raise PatchError(f"new cell {cell['name']} leaves inputs {missing} open")
        order = [pin for pin in master.inputs + master.outputs if pin in pins]
        result.instances.append(Instance(cell["name"], cell["master"], [(pin, [pins[pin]]) for pin in order]))
        position[cell["name"]] = len(result.instances) - 1
    result.wires.extend(new_nets)

    # Take off the ports that the comparison leaves out
    removed = [name for name in result.port_order if matches(name, remove_ports)]
    if remove_ports and not removed:
        raise PatchError(f"no port matches {' '.join(remove_ports)}")
    for name in removed:
        result.port_order.remove(name)
        del result.ports[name]
        result.wires.append(name)
    return result


def main():
    parser = argparse.ArgumentParser(description="Write the start netlist with an ECO patch applied.")
    parser.add_argument("--start", required=True, help="netlist written from the start database")
    parser.add_argument("--patch", required=True, help="patch file")
    parser.add_argument("--liberty", required=True, action="append", help="Liberty file, once each")
    parser.add_argument("--remove-port", action="append", default=[], help="port to take off, as a pattern")
    parser.add_argument("-o", "--output", required=True, help="netlist to write")
    arguments = parser.parse_args()

    try:
        with open(arguments.patch) as source:
            patch = json.load(source)
        recorded = patch.get("start", {}).get("netlist", {}).get("sha256")
        if recorded and recorded != file_hash(arguments.start):
            raise PatchError(f"{arguments.start} is not the start netlist of the patch (sha256 {recorded})")
        library = read_library(arguments.liberty)
        netlist = read_verilog(arguments.start)
        result = apply_patch(netlist, patch, library, arguments.remove_port)
        write_verilog(result, arguments.output,
                      f"ECO netlist written by scripts/eco_netlist.py: {arguments.start} with {arguments.patch}")
    except (NetlistError, PatchError, OSError, KeyError, json.JSONDecodeError) as error:
        sys.exit(f"eco_netlist: FAIL {error}")
    print(f"eco_netlist: wrote {arguments.output}: {len(patch['cells'])} cells and {len(patch['nets'])} nets added, "
          f"{len(patch['rewire'])} pins rewired, {len(netlist.port_order) - len(result.port_order)} ports taken off")


if __name__ == "__main__":
    main()
