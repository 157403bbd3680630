"""Functional ECO: the cells that a resynthesized netlist changes in a routed one.

Both netlists are compared through their registers, which keep their names.
Every net gets a structural signature: a register or macro pin, a port, a
constant, or a gate's function (its cell without the drive strength) with the
signatures of its inputs. Buffers and delay cells pass their input's
signature on, so the routed netlist's sizing, buffering and hold repair
don't count as change. A register pin whose signature differs between the
two is changed. Its new fan-in cone is built from gates of the new netlist
until it meets a signature that the routed netlist already has, whose driver
is then reused. Gates of the routed netlist that the change leaves driving
no live pin are removed.

With --patch, the changed registers take a hand-written patch on their old
next state instead of their new cones (flow/eco_patch.py), which is proved
exact against the new netlist before it is listed.

The result is a JSON file of new cells with their connections, register pins
to move to new nets, and cells to remove.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict, deque

BOUNDARY = re.compile(r"^(sg13g2_s?df|sg13g2_dl[hl]|sg13g2_s?lgcp|sg13g2_sighold|RM_IHPSG13_)")
TRANSPARENT = re.compile(r"^sg13g2_(buf|clkbuf|dlygate|dlyb)")
IGNORED = re.compile(r"^sg13g2_(fill|decap|antenna)")
TIE = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
SYMMETRIC = re.compile(r"^sg13g2_(and|nand|or|nor|xor|xnor)[2-4]$")


def function_of(cell_type):
    return re.sub(r"_\d+$", "", cell_type)


def read_netlist(path, libraries, top):
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "netlist.json")
        commands = [f"read_liberty -lib {library}" for library in libraries]
        commands += [f"read_verilog {path}", f"hierarchy -top {top}", f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        with open(output) as handle:
            return Netlist(json.load(handle)["modules"][top])


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        self.loads = defaultdict(list)
        self.index()

    def index(self):
        for name, port in self.ports.items():
            for index, bit in enumerate(port["bits"]):
                if port["direction"] == "input":
                    self.driver[bit] = ("port", name, index)
                else:
                    self.loads[bit].append(("port", name, index))
        for name, cell in self.cells.items():
            if IGNORED.match(cell["type"]):
                continue
            for pin, bits in cell["connections"].items():
                direction = cell["port_directions"][pin]
                for bit in bits:
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads[bit].append(("cell", name, pin))

    def rename(self, names):
        """Gives cells new names, moving any cell that holds a wanted name aside first."""
        wanted = set(names.values())
        cells = {}
        for name, cell in self.cells.items():
            if name in names:
                cells[names[name]] = cell
            elif name in wanted:
                cells[f"{name}_synth"] = cell
            else:
                cells[name] = cell
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.index()

    def kind(self, name):
        cell_type = self.cells[name]["type"]
        if BOUNDARY.match(cell_type):
            return "boundary"
        if TRANSPARENT.match(cell_type):
            return "transparent"
        if cell_type in TIE:
            return "tie"
        if IGNORED.match(cell_type):
            return "ignored"
        return "gate"

    def inputs(self, name):
        cell = self.cells[name]
        return sorted(pin for pin in cell["connections"] if cell["port_directions"][pin] == "input")

    def pin_bit(self, name, pin):
        return self.cells[name]["connections"][pin][0]


class Signatures:
    """Signatures shared by both netlists, interned as small integers."""

    def __init__(self):
        self.ids = {}

    def intern(self, key):
        return self.ids.setdefault(key, len(self.ids))

    def compute(self, netlist):
        memo = {}

        def visit(root):
            stack = [root]
            while stack:
                bit = stack[-1]
                if bit in memo:
                    stack.pop()
                    continue
                if bit in ("0", "1"):
                    memo[bit] = self.intern(("const", bit))
                    stack.pop()
                    continue
                driver = netlist.driver.get(bit)
                if driver is None:
                    memo[bit] = self.intern(("undriven", id(netlist), bit))
                    stack.pop()
                    continue
                if driver[0] == "port":
                    memo[bit] = self.intern(driver)
                    stack.pop()
                    continue
                _, name, pin = driver
                kind = netlist.kind(name)
                if kind == "boundary":
                    memo[bit] = self.intern(("cell", name, pin))
                    stack.pop()
                    continue
                if kind == "tie":
                    memo[bit] = self.intern(("const", TIE[netlist.cells[name]["type"]]))
                    stack.pop()
                    continue
                pending = [netlist.pin_bit(name, p) for p in netlist.inputs(name)
                           if netlist.pin_bit(name, p) not in memo]
                if pending:
                    stack.extend(pending)
                    continue
                inputs = [memo[netlist.pin_bit(name, p)] for p in netlist.inputs(name)]
                if kind == "transparent":
                    memo[bit] = inputs[0]
                else:
                    function = function_of(netlist.cells[name]["type"])
                    if SYMMETRIC.match(function):
                        inputs = sorted(inputs)
                    memo[bit] = self.intern((function, pin, tuple(inputs)))
                stack.pop()
            return memo[root]

        for bit in list(netlist.driver):
            visit(bit)
        for bit in list(netlist.loads):
            visit(bit)
        return memo


def source_of(netlist, bit):
    """The first driver at or before a bit that is not a buffer."""
    while True:
        driver = netlist.driver.get(bit)
        if driver is None or driver[0] == "port":
            return driver
        _, name, pin = driver
        if netlist.kind(name) != "transparent":
            return driver
        bit = netlist.pin_bit(name, netlist.inputs(name)[0])


def reference(netlist, bit):
    """How the change list names the driver of a routed netlist's bit."""
    driver = netlist.driver.get(bit)
    if driver is None:
        sys.exit(f"eco_diff: routed bit {bit} has no driver")
    if driver[0] == "port":
        return {"port": driver[1], "index": driver[2]}
    return {"inst": driver[1], "pin": driver[2]}


def patch_cells(routed, synth, changed, args, new_cells, new_nets):
    """The patch's cells for the changed registers, with the register pins that move to them."""
    import eco_patch
    liberty = next((path for path in args.liberty if "sg13g2_stdcell" in path), None)
    if liberty is None:
        sys.exit("eco_diff: a patch needs the cell library's Liberty")
    if any(pin != "D" or kind != "cell" for (kind, name, pin), _ in changed):
        sys.exit("eco_diff: a patch serves register data pins only")
    banks, log = eco_patch.apply(routed, synth, [name for (_, name, _), _ in changed], args.patch, liberty)
    moves = []
    for bank, names, netlist, refs in banks:
        nets = {}

        def pin_ref(bit):
            if bit in refs:
                return reference(routed, refs[bit][1])
            if bit in ("0", "1"):
                sys.exit(f"eco_diff: the patch of {bank} ties a pin to a constant")
            if bit not in nets:
                nets[bit] = f"{args.prefix}_net{len(new_nets)}"
                new_nets[(bank, bit)] = nets[bit]
            return {"net": nets[bit]}

        for name in sorted(netlist.cells, key=lambda cell: (len(cell), cell)):
            cell = netlist.cells[name]
            pins = {pin: pin_ref(bits[0]) for pin, bits in cell["connections"].items()}
            new_cells[(bank, name)] = {"name": f"{args.prefix}_{len(new_cells)}", "master": cell["type"], "pins": pins}
        for index, bit in enumerate(netlist.ports["next_new"]["bits"]):
            moves.append({"kind": "cell", "name": names[index], "pin": "D", "to": pin_ref(bit)})
    return moves, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", required=True, help="name prefix of new cells and nets")
    parser.add_argument("--out", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one a line")
    parser.add_argument("--patch", help="patch module that gives the changed registers their next state "
                        "from the old one (flow/eco_patch.py), in place of their new cones")
    args = parser.parse_args()

    routed = read_netlist(args.routed, args.liberty, args.top)
    synth = read_netlist(args.synth, args.liberty, args.top)

    # Registers without a name of their own (FSM encoding gives a few)
    # are paired in the order of their numbers, which both netlists keep.
    def unnamed(netlist):
        names = [name for name in netlist.cells
                 if netlist.kind(name) == "boundary" and re.fullmatch(r"_\d+_", name)]
        return sorted(names, key=lambda name: int(name.strip("_")))

    pairs = list(zip(unnamed(synth), unnamed(routed)))
    if len(unnamed(synth)) != len(unnamed(routed)):
        sys.exit("eco_diff: the netlists have different counts of unnamed registers")
    synth.rename({new: old for new, old in pairs})
    signatures = Signatures()
    routed_sig = signatures.compute(routed)
    synth_sig = signatures.compute(synth)

    # Sources in the routed netlist, by signature
    available = {}
    for bit, sig in routed_sig.items():
        driver = source_of(routed, bit)
        if driver is not None and sig not in available:
            available[sig] = driver

    # Registers and macros must be the same cells
    problems = []
    for name, cell in synth.cells.items():
        if synth.kind(name) != "boundary":
            continue
        if name not in routed.cells:
            problems.append(f"register {name} is not in the routed netlist")
        elif routed.kind(name) != "boundary":
            problems.append(f"{name} is not a register in the routed netlist")
    for name in routed.cells:
        if routed.kind(name) == "boundary" and BOUNDARY.match(routed.cells[name]["type"]) \
                and not routed.cells[name]["type"].startswith("sg13g2_dl") and name not in synth.cells:
            problems.append(f"register {name} is not in the synthesized netlist")
    if problems:
        sys.exit("eco_diff: " + "\n".join(problems[:20]))

    # Changed registers
    # The list comes from an equivalence check of the two RTL versions, since
    # synthesis maps unchanged logic differently from run to run, so that
    # structure alone can't tell a change. Each listed register's data pin
    # takes the new cone.
    changed = []
    with open(args.changed) as handle:
        for line in handle:
            name = line.strip()
            if not name or name.startswith("#"):
                continue
            if name not in synth.cells or synth.kind(name) != "boundary":
                sys.exit(f"eco_diff: changed register {name} is not a register of the synthesized netlist")
            changed.append((("cell", name, "D"), synth.pin_bit(name, "D")))
    if not changed:
        sys.exit("eco_diff: no changed register listed")

    # New cone, down to signatures the routed netlist has
    new_cells = {}
    new_nets = {}

    def net_for(bit):
        sig = synth_sig[bit]
        if sig in available:
            kind, name, pin = available[sig]
            if kind == "port":
                return {"port": name, "index": pin}
            return {"inst": name, "pin": pin}
        if bit in ("0", "1"):
            return {"const": bit}
        while synth.driver[bit][0] == "cell" and synth.kind(synth.driver[bit][1]) == "transparent":
            name = synth.driver[bit][1]
            bit = synth.pin_bit(name, synth.inputs(name)[0])
        if bit not in new_nets:
            new_nets[bit] = f"{args.prefix}_net{len(new_nets)}"
            queue.append(bit)
        return {"net": new_nets[bit]}

    queue = deque()
    moves = []
    if args.patch:
        patch_moves, patch_log = patch_cells(routed, synth, changed, args, new_cells, new_nets)
        moves.extend(patch_moves)
        print("\n".join(patch_log))
    else:
        for (kind, name, pin), bit in changed:
            moves.append({"kind": kind, "name": name, "pin": pin, "to": net_for(bit)})
    while queue:
        bit = queue.popleft()
        kind, name, pin = synth.driver[bit]
        if kind != "cell" or synth.kind(name) in ("boundary", "ignored"):
            sys.exit(f"eco_diff: new signal {bit} comes from {kind} {name}, which the routed netlist lacks")
        if name in new_cells:
            continue
        cell = synth.cells[name]
        pins = {}
        for cell_pin, bits in cell["connections"].items():
            if cell["port_directions"][cell_pin] == "output":
                if bits[0] not in new_nets:
                    new_nets[bits[0]] = f"{args.prefix}_net{len(new_nets)}"
                pins[cell_pin] = {"net": new_nets[bits[0]]}
            else:
                pins[cell_pin] = net_for(bits[0])
        new_cells[name] = {"name": f"{args.prefix}_{len(new_cells)}", "master": cell["type"], "pins": pins}

    # Cells that the change leaves dead
    # Only cells that were live before count: the clock tree's dummy loads
    # drive nothing by design and stay.
    def live_cells(moved, extra_roots):
        live = set()
        roots = list(extra_roots)
        for name, cell in routed.cells.items():
            if routed.kind(name) != "boundary":
                continue
            for pin in routed.inputs(name):
                if ("cell", name, pin) not in moved:
                    roots.extend(routed.cells[name]["connections"][pin])
        for name, port in routed.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    if ("port", name, index) not in moved:
                        roots.append(bit)
        while roots:
            bit = roots.pop()
            driver = routed.driver.get(bit)
            if driver is None or driver[0] == "port":
                continue
            name = driver[1]
            if name in live or routed.kind(name) == "boundary":
                continue
            live.add(name)
            roots.extend(routed.pin_bit(name, pin) for pin in routed.inputs(name))
        return live

    new_roots = [routed.pin_bit(pin["inst"], pin["pin"])
                 for cell in new_cells.values() for pin in cell["pins"].values() if "inst" in pin]
    new_roots += [routed.pin_bit(move["to"]["inst"], move["to"]["pin"]) for move in moves if "inst" in move["to"]]
    live_after = live_cells({(kind, name, pin) for (kind, name, pin), _ in changed}, new_roots)
    removed = sorted(live_cells(set(), []) - live_after)

    # Diodes on removed nets go with them
    removed_bits = set()
    for name in removed:
        for pin, bits in routed.cells[name]["connections"].items():
            if routed.cells[name]["port_directions"][pin] == "output":
                removed_bits.update(bits)
    for name, cell in routed.cells.items():
        if cell["type"].startswith("sg13g2_antenna"):
            if any(bit in removed_bits for bits in cell["connections"].values() for bit in bits):
                removed.append(name)

    result = {
        "moves": moves,
        "cells": sorted(new_cells.values(), key=lambda cell: int(cell["name"].rsplit("_", 1)[1])),
        "removed": sorted(removed),
    }
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    masters = defaultdict(int)
    for cell in new_cells.values():
        masters[cell["master"]] += 1
    print(f"ECO diff: {len(moves)} register pins or outputs changed, {len(new_cells)} cells added, "
          f"{len(removed)} cells removed")
    print("ECO diff: added " + ", ".join(f"{count} {master}" for master, count in sorted(masters.items())))


if __name__ == "__main__":
    main()
