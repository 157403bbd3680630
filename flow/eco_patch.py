"""Functional ECO by a hand-written patch on the old next state.

A patch module in eco/ gives a bank of changed registers (NAME[0]_reg to
NAME[W-1]_reg) their new next state from the old one:

    input  [W-1:0] next_old   the routed netlist's data pin nets
    input          ...        at most one more input, a routed net
    output [W-1:0] next_new   to the registers' data pins

The extra input is found by proof. Each net in the old data cones, and its
complement, is tried in turn, and the first for which the patched next state
equals the resynthesized netlist's for every bit of the bank is taken. The
proof runs in z3 over the register outputs and ports that both netlists
share, so a patch that isn't exact for every input is refused.
"""

import ast
import json
import os
import random
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

import eco_diff

WORD = 1 << 10
MASK = (1 << WORD) - 1
CANDIDATE_DEPTH = 6


def cell_functions(liberty):
    functions = {}
    cell = pin = None
    with open(liberty) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell:
                functions[(cell, pin)] = match.group(1)
    return functions


def parse_function(text):
    python = text.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return ast.parse(python.strip(), mode="eval").body


def smt_of(tree, inputs):
    if isinstance(tree, ast.BoolOp):
        operator = "and" if isinstance(tree.op, ast.And) else "or"
        return f"({operator} " + " ".join(smt_of(value, inputs) for value in tree.values) + ")"
    if isinstance(tree, ast.UnaryOp):
        return f"(not {smt_of(tree.operand, inputs)})"
    if isinstance(tree, ast.BinOp) and isinstance(tree.op, ast.BitXor):
        return f"(xor {smt_of(tree.left, inputs)} {smt_of(tree.right, inputs)})"
    if isinstance(tree, ast.Name):
        return inputs[tree.id]
    if isinstance(tree, ast.Constant):
        return "true" if tree.value else "false"
    raise ValueError(f"eco_patch: can't read function {ast.dump(tree)}")


def word_of(tree, inputs):
    if isinstance(tree, ast.BoolOp):
        values = [word_of(value, inputs) for value in tree.values]
        result = values[0]
        for value in values[1:]:
            result = result & value if isinstance(tree.op, ast.And) else result | value
        return result
    if isinstance(tree, ast.UnaryOp):
        return ~word_of(tree.operand, inputs) & MASK
    if isinstance(tree, ast.BinOp) and isinstance(tree.op, ast.BitXor):
        return word_of(tree.left, inputs) ^ word_of(tree.right, inputs)
    if isinstance(tree, ast.Name):
        return inputs[tree.id]
    if isinstance(tree, ast.Constant):
        return MASK if tree.value else 0
    raise ValueError(f"eco_patch: can't read function {ast.dump(tree)}")


class Logic:
    """Combinational functions of netlist bits, over leaves shared by every netlist.

    A leaf is a register or macro pin, a port or an undriven bit, named as
    the netlists name it, so that both netlists read the same variables.
    """

    def __init__(self, functions):
        self.trees = {key: parse_function(text) for key, text in functions.items()
                      if text not in ("IQ", "IQN")}
        self.leaves = {}
        self.words = {}
        self.random = random.Random(1)
        self.definitions = []
        self.count = 0

    def leaf(self, key):
        if key not in self.leaves:
            self.leaves[key] = f"leaf{len(self.leaves)}"
            self.words[key] = self.random.getrandbits(WORD)
        return self.leaves[key]

    def leaf_key(self, netlist, bit, binding):
        """The leaf a bit stands for, or None where a gate drives it."""
        if bit in binding:
            return None
        driver = netlist.driver.get(bit)
        if driver is None:
            return ("undriven", bit)
        if driver[0] == "port":
            return driver
        _, name, pin = driver
        if netlist.kind(name) == "boundary":
            return ("cell", name, pin)
        return None

    def walk(self, netlist, bit, memo, binding, make_leaf, make_const, make_gate):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            if current in binding:
                memo[current] = binding[current]
                stack.pop()
                continue
            if current in ("0", "1"):
                memo[current] = make_const(current == "1")
                stack.pop()
                continue
            key = self.leaf_key(netlist, current, binding)
            if key is not None:
                memo[current] = make_leaf(key)
                stack.pop()
                continue
            _, name, pin = netlist.driver[current]
            cell_type = netlist.cells[name]["type"]
            if netlist.kind(name) == "tie":
                memo[current] = make_const(eco_diff.TIE[cell_type] == "1")
                stack.pop()
                continue
            inputs = {input_pin: netlist.pin_bit(name, input_pin) for input_pin in netlist.inputs(name)}
            pending = [input_bit for input_bit in inputs.values() if input_bit not in memo]
            if pending:
                stack.extend(pending)
                continue
            if (cell_type, pin) not in self.trees:
                raise ValueError(f"eco_patch: no function for {cell_type} {pin}")
            memo[current] = make_gate(self.trees[(cell_type, pin)],
                                      {input_pin: memo[input_bit] for input_pin, input_bit in inputs.items()})
            stack.pop()
        return memo[bit]

    def term(self, netlist, bit, memo, binding=None):
        """An SMT term for a bit; its gates go into self.definitions."""
        def make_gate(tree, inputs):
            name = f"g{self.count}"
            self.count += 1
            self.definitions.append(f"(define-fun {name} () Bool {smt_of(tree, inputs)})")
            return name
        return self.walk(netlist, bit, memo, binding or {}, self.leaf,
                         lambda value: "true" if value else "false", make_gate)

    def word(self, netlist, bit, memo, binding=None):
        """Values of a bit over random leaf values."""
        def make_leaf(key):
            self.leaf(key)
            return self.words[key]
        return self.walk(netlist, bit, memo, binding or {}, make_leaf,
                         lambda value: MASK if value else 0, word_of)

    def unsatisfiable(self, assertion):
        text = "".join(f"(declare-const {name} Bool)\n" for name in self.leaves.values())
        text += "\n".join(self.definitions)
        text += f"\n(assert {assertion})\n(check-sat)\n"
        result = subprocess.run(["z3", "-in"], input=text, capture_output=True, text=True, check=True)
        answer = result.stdout.strip()
        if answer not in ("sat", "unsat"):
            sys.exit(f"eco_patch: z3 answered {answer!r}")
        return answer == "unsat"


def synthesize(path, liberty, invert_extra):
    """The patch mapped to the library, with its extra input inverted if asked."""
    with tempfile.TemporaryDirectory() as scratch:
        output = os.path.join(scratch, "patch.json")
        commands = [f"read_liberty -lib {liberty}", f"read_verilog -sv {path}", "hierarchy -auto-top"]
        commands += ["rename -top patch", f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        with open(output) as handle:
            ports = json.load(handle)["modules"]["patch"]["ports"]
        extra = [name for name, port in ports.items()
                 if port["direction"] == "input" and name != "next_old"]
        if set(ports) - set(extra) != {"next_old", "next_new"} or len(extra) > 1 \
                or any(len(ports[name]["bits"]) != 1 for name in extra):
            sys.exit("eco_patch: a patch has next_old, next_new and at most one more one-bit input")
        width = len(ports["next_old"]["bits"])
        if len(ports["next_new"]["bits"]) != width:
            sys.exit("eco_patch: next_old and next_new differ in width")
        wrapper = os.path.join(scratch, "wrapper.v")
        with open(wrapper, "w") as handle:
            extra_port = f", input {extra[0]}" if extra else ""
            extra_pin = f", .{extra[0]}({'~' if invert_extra else ''}{extra[0]})" if extra else ""
            handle.write(f"module patch_mapped (input [{width - 1}:0] next_old{extra_port}, "
                         f"output [{width - 1}:0] next_new);\n"
                         f"    patch body (.next_old(next_old){extra_pin}, .next_new(next_new));\n"
                         "endmodule\n")
        commands = [f"read_liberty -lib {liberty}", f"read_verilog -sv {path}", "hierarchy -auto-top",
                    "rename -top patch", f"read_verilog {wrapper}", "synth -flatten -top patch_mapped",
                    f"abc -liberty {liberty} -D 1000", "opt_clean -purge", f"write_json {output}"]
        subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], check=True)
        with open(output) as handle:
            netlist = eco_diff.Netlist(json.load(handle)["modules"]["patch_mapped"])
    return netlist, (extra[0] if extra else None), width


def banks_of(registers):
    banks = defaultdict(dict)
    for name in registers:
        match = re.fullmatch(r"(.+)\[(\d+)\]_reg", name)
        if not match:
            sys.exit(f"eco_patch: {name} is not a bit of a register bank")
        banks[match.group(1)][int(match.group(2))] = name
    return {bank: [bits[index] for index in sorted(bits)] for bank, bits in sorted(banks.items())}


def candidates(routed, roots):
    """Nets in the fan-in of the roots, nearest first."""
    order = []
    seen = set(roots)
    front = sorted(roots)
    for _ in range(CANDIDATE_DEPTH):
        following = set()
        for bit in front:
            driver = routed.driver.get(bit)
            if driver is None or driver[0] != "cell" or routed.kind(driver[1]) not in ("gate", "transparent"):
                continue
            for pin in routed.inputs(driver[1]):
                following.add(routed.pin_bit(driver[1], pin))
        front = sorted(bit for bit in following if bit not in seen and bit not in ("0", "1"))
        seen.update(front)
        order.extend(front)
    return order


def apply(routed, synth, registers, patch_path, liberty):
    """Patch cells for every changed register, proved exact; returns (cells, moves, log lines)."""
    logic = Logic(cell_functions(liberty))
    mapped = {invert: synthesize(patch_path, liberty, invert) for invert in (False, True)}
    width = mapped[False][2]
    extra = mapped[False][1]
    routed_words, synth_words = {}, {}
    routed_terms, synth_terms = {}, {}
    result = []
    lines = []
    for bank, names in banks_of(registers).items():
        if len(names) != width or any(not name.endswith(f"[{index}]_reg") for index, name in enumerate(names)):
            sys.exit(f"eco_patch: bank {bank} has {len(names)} bits, the patch {width}")
        old_next = [routed.pin_bit(name, "D") for name in names]
        new_next = [synth.pin_bit(name, "D") for name in names]
        old_words = [logic.word(routed, bit, routed_words) for bit in old_next]
        new_words = [logic.word(synth, bit, synth_words) for bit in new_next]
        old_terms = [logic.term(routed, bit, routed_terms) for bit in old_next]
        new_terms = [logic.term(synth, bit, synth_terms) for bit in new_next]
        choices = [(None, False)] if extra is None else \
            [(bit, invert) for bit in candidates(routed, old_next) for invert in (False, True)]
        chosen = None
        tried = 0
        for bit, invert in choices:
            netlist = mapped[invert][0]
            inputs = {}
            for index, port_bit in enumerate(netlist.ports["next_old"]["bits"]):
                inputs[port_bit] = index
            binding_words = {port_bit: old_words[index] for port_bit, index in inputs.items()}
            binding_terms = {port_bit: old_terms[index] for port_bit, index in inputs.items()}
            if bit is not None:
                extra_bit = netlist.ports[extra]["bits"][0]
                binding_words[extra_bit] = logic.word(routed, bit, routed_words)
                binding_terms[extra_bit] = logic.term(routed, bit, routed_terms)
            patched_words = [logic.word(netlist, port_bit, {}, binding_words)
                             for port_bit in netlist.ports["next_new"]["bits"]]
            if patched_words != new_words:
                continue
            tried += 1
            patched_terms = [logic.term(netlist, port_bit, {}, binding_terms)
                             for port_bit in netlist.ports["next_new"]["bits"]]
            differ = " ".join(f"(xor {a} {b})" for a, b in zip(patched_terms, new_terms))
            if logic.unsatisfiable(f"(or false {differ})"):
                chosen = (bit, invert)
                break
        if chosen is None:
            sys.exit(f"eco_patch: no net makes {patch_path} exact for bank {bank} ({tried} proofs tried)")
        bit, invert = chosen
        netlist = mapped[invert][0]
        refs = {}
        for index, port_bit in enumerate(netlist.ports["next_old"]["bits"]):
            refs[port_bit] = ("routed", old_next[index])
        if bit is not None:
            refs[netlist.ports[extra]["bits"][0]] = ("routed", bit)
        result.append((bank, names, netlist, refs))
        if bit is None:
            lines.append(f"ECO patch: {bank} takes {patch_path}, proved exact on all {width} bits")
        else:
            driver = routed.driver.get(bit)
            source = f"{driver[1]}/{driver[2]}" if driver and driver[0] == "cell" else str(driver)
            lines.append(f"ECO patch: {bank} takes {patch_path} with {extra} = "
                         f"{'the complement of ' if invert else ''}{source}, proved exact on all {width} bits "
                         f"({tried} proofs)")
    return result, lines
