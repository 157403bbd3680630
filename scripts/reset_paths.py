#!/usr/bin/env python3
"""Reset paths between the clock domains, checked on the flattened RTL with test_mode and scan_en at 0."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

CLOCKS = {"core_clk": "core_rst_n", "tx_clk": "tx_rst_n", "apb_clk": "apb_rst_n"}
STATIC_PORTS = ("test_mode", "scan_en")

# Kit cells and macros as black boxes, with the pins that carry a clock through
BLACK_BOXES = """
(* blackbox *)
module RM_IHPSG13_2P_512x32_c2_bm_bist (A_CLK, A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_DOUT, A_BM,
    A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM,
    B_CLK, B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_DLY, B_DOUT, B_BM,
    B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM);
    input A_CLK, A_MEN, A_WEN, A_REN, A_DLY, A_BIST_CLK, A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN;
    input [8:0] A_ADDR, A_BIST_ADDR;
    input [31:0] A_DIN, A_BM, A_BIST_DIN, A_BIST_BM;
    output [31:0] A_DOUT;
    input B_CLK, B_MEN, B_WEN, B_REN, B_DLY, B_BIST_CLK, B_BIST_EN, B_BIST_MEN, B_BIST_WEN, B_BIST_REN;
    input [8:0] B_ADDR, B_BIST_ADDR;
    input [31:0] B_DIN, B_BM, B_BIST_DIN, B_BIST_BM;
    output [31:0] B_DOUT;
endmodule

(* blackbox *)
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
    input CLK, GATE, SCE;
    output GCLK;
endmodule
"""
GATE_CELL = "sg13g2_slgcp_1"
MACRO_CELL = "RM_IHPSG13_2P_512x32_c2_bm_bist"

FLOP_TYPES = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
              "$dffsr", "$dffsre"}
ASYNC_PINS = ("ARST", "SET", "CLR", "ALOAD", "AD")
DATA_PINS = ("D", "EN", "SRST")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux"}


def netlist(source, top, folder):
    rtl = sorted(str(path) for part in ("common", "pair", "top") for path in (source / "rtl" / part).glob("*.v"))
    stubs = folder / "black_boxes.v"
    stubs.write_text(BLACK_BOXES)
    output = folder / f"{top}.json"
    script = [
        f"read_verilog {stubs}",
        "read_verilog " + " ".join(rtl),
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory",
        "delete -port " + " ".join(f"{top}/{port}" for port in STATIC_PORTS),
        *(f"connect -set {port} 1'b0" for port in STATIC_PORTS),
        "opt_expr",
        "opt_clean",
        f"write_json {output}",
    ]
    done = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if done.returncode:
        raise RuntimeError(f"yosys failed on {top}: {(done.stderr or done.stdout).strip()[-600:]}")
    return json.loads(output.read_text())["modules"][top]


class Design:
    def __init__(self, module):
        self.module = module
        self.names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.names or name[0] != "$"):
                    self.names[bit] = f"{name}[{index}]" if len(net["bits"]) > 1 else name
        self.ports = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.ports[bit] = name

        # Drivers of every bit
        self.driver = {}
        self.flops = {}
        for name, cell in module["cells"].items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction != "output":
                    continue
                for index, bit in enumerate(cell["connections"][pin]):
                    if isinstance(bit, int):
                        self.driver[bit] = (name, pin, index)
            if cell["type"] in FLOP_TYPES:
                self.flops[name] = cell
        self.cells = module["cells"]
        self.labels = {}
        for name, cell in self.cells.items():
            label = name
            if cell["type"] in FLOP_TYPES:
                label = re.sub(r"\[\d+\]$", "", self.bit_name(cell["connections"]["Q"][0]))
            self.labels[name] = label.replace("$flatten", "").replace("\\", "")
        self.clock_memo = {}
        self.cone_memo = {}

    def bit_name(self, bit):
        return self.names.get(bit, f"bit {bit}")

    def cell_inputs(self, name, pin, index):
        """Input bits on which one output bit of a combinational cell depends."""
        cell = self.cells[name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind in BITWISE:
            bits = []
            for input_pin in ("A", "B"):
                if input_pin in connections:
                    source = connections[input_pin]
                    bits.append(source[index] if index < len(source) else source[-1])
            if "S" in connections:
                bits.extend(connections["S"])
            return bits
        if kind == "$pmux":
            width = len(connections["A"])
            bits = [connections["A"][index], *connections["S"]]
            bits.extend(connections["B"][index::width])
            return bits
        return [bit for input_pin, direction in directions.items() if direction == "input"
                for bit in connections[input_pin]]

    def clock_of(self, bit):
        """Clock port behind a clock pin, through clock gates."""
        if bit in self.clock_memo:
            return self.clock_memo[bit]
        result = None
        if bit in self.ports:
            result = self.ports[bit]
        elif bit in self.driver:
            name, pin, _ = self.driver[bit]
            if self.cells[name]["type"] == GATE_CELL:
                result = self.clock_of(self.cells[name]["connections"]["CLK"][0])
            elif self.cells[name]["type"] in ("$buf", "$pos"):
                result = self.clock_of(self.cells[name]["connections"]["A"][0])
        self.clock_memo[bit] = result
        return result

    def source_clock(self, name, pin):
        """Clock of a sequential output: a flop's Q or a macro port's data out."""
        cell = self.cells[name]
        if cell["type"] == MACRO_CELL:
            return self.clock_of(cell["connections"][pin[0] + "_CLK"][0])
        return self.clock_of(cell["connections"]["CLK"][0])

    def cone(self, bit):
        """Sources of a bit through combinational logic: input ports and sequential cells."""
        if bit in self.cone_memo:
            return self.cone_memo[bit]
        found = set()
        stack = [bit]
        seen = set()
        while stack:
            current = stack.pop()
            if not isinstance(current, int) or current in seen:
                continue
            seen.add(current)
            if current in self.cone_memo:
                found |= self.cone_memo[current]
                continue
            if current in self.ports:
                found.add(("port", self.ports[current]))
                continue
            if current not in self.driver:
                continue
            name, pin, index = self.driver[current]
            kind = self.cells[name]["type"]
            if kind in FLOP_TYPES or kind == MACRO_CELL or kind == GATE_CELL:
                found.add(("cell", name, pin))
                continue
            stack.extend(self.cell_inputs(name, pin, index))
        result = frozenset(found)
        self.cone_memo[bit] = result
        return result


def check(design):
    problems = []
    flops = design.flops
    label = design.labels
    clock = {name: design.source_clock(name, "Q") for name in flops}
    for name, flop_clock in clock.items():
        if flop_clock not in CLOCKS:
            problems.append(f"{label[name]}: clock from {flop_clock or 'logic'}, not a clock port")

    # Reset ports that can clear each flop without an edge of its clock
    asserts = {}

    def reset_sources(name):
        cell = flops[name]
        sources = set()
        for pin in ASYNC_PINS:
            for bit in cell["connections"].get(pin, []):
                sources |= design.cone(bit)
        return sources

    def assert_ports(name, trail=()):
        if name in asserts:
            return asserts[name]
        if name in trail:
            return set()
        ports = set()
        for source in reset_sources(name):
            if source[0] == "port":
                ports.add((source[1], None))
            elif source[1] in flops:
                for port, _ in assert_ports(source[1], trail + (name,)):
                    ports.add((port, source[1]))
        asserts[name] = ports
        return ports

    # Asynchronous resets come from reset ports and from flops of the flop's own clock,
    # and assert asynchronously only from its own domain's reset port. A synchronizer's
    # first stage may be cleared directly by another domain's reset port.
    foreign = {}
    for name in sorted(flops):
        own = CLOCKS.get(clock[name])
        for source in sorted(reset_sources(name), key=str):
            if source[0] == "port" and source[1] not in CLOCKS.values():
                problems.append(f"{label[name]}: asynchronous reset from port {source[1]}, not a reset")
            elif source[0] == "cell" and source[1] in flops and clock[source[1]] != clock[name]:
                problems.append(f"{label[name]} ({clock[name]}): asynchronous reset from {label[source[1]]} of {clock[source[1]]}")
            elif source[0] == "cell" and source[1] not in flops:
                problems.append(f"{label[name]}: asynchronous reset from {label[source[1]]}")
        for port, through in sorted(assert_ports(name), key=str):
            if port == own:
                continue
            foreign.setdefault(name, set()).add(port)
            if through is not None:
                problems.append(f"{label[name]} ({clock[name]}): reset asserts asynchronously from {port} through {label[through]}")

    # A flop that another domain's reset clears feeds only the data input of a flop of
    # its own clock, wire to wire, so the logic behind sees that reset only through the
    # receiving clock's synchronizer
    def check_sink(sink, sink_clock, bits, data):
        for bit in bits:
            for source in design.cone(bit):
                if source[0] != "cell" or source[1] not in foreign:
                    continue
                if data and sink_clock == clock[source[1]] and design.driver.get(bit, ("",))[0] == source[1]:
                    continue
                ports = ", ".join(sorted(foreign[source[1]]))
                problems.append(f"{sink}: fed by {label[source[1]]} ({clock[source[1]]}), which {ports} clears asynchronously")

    for name, cell in sorted(flops.items()):
        check_sink(label[name], clock[name], cell["connections"].get("D", []), True)
        for pin in ("EN", "SRST"):
            check_sink(f"{label[name]} {pin}", clock[name], cell["connections"].get(pin, []), False)
        for pin in ASYNC_PINS:
            check_sink(f"{label[name]} {pin}", clock[name], cell["connections"].get(pin, []), False)
    for name, cell in sorted(design.cells.items()):
        if cell["type"] == MACRO_CELL:
            for pin, direction in cell["port_directions"].items():
                if direction == "input" and not pin.endswith("_CLK"):
                    check_sink(f"{label[name]} {pin}", design.clock_of(cell["connections"][pin[0] + "_CLK"][0]),
                               cell["connections"][pin], False)
    for port_name, port in design.module["ports"].items():
        if port["direction"] == "output":
            check_sink(f"output {port_name}", None, port["bits"], False)

    unique = list(dict.fromkeys(problems))
    cleared = sum(1 for name in flops if foreign.get(name))
    return unique, len(flops), cleared


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=os.environ.get("SRC", Path(__file__).resolve().parent.parent),
                        help="source root, default the repository")
    parser.add_argument("--build", default=None, help="folder for the netlists")
    parser.add_argument("--top", action="append", help="module to check, default galium_gmp and client_pair")
    arguments = parser.parse_args()
    source = Path(arguments.source).resolve()
    tops = arguments.top or ["client_pair", "galium_gmp"]
    folder = Path(arguments.build) if arguments.build else Path(tempfile.mkdtemp(prefix="reset_paths."))
    folder.mkdir(parents=True, exist_ok=True)

    failed = False
    for top in tops:
        try:
            design = Design(netlist(source, top, folder))
            problems, flop_count, cleared = check(design)
        except (RuntimeError, OSError, KeyError, ValueError) as error:
            print(f"RESET PATHS {top} FAIL: no result, {error}")
            failed = True
            continue
        if flop_count == 0:
            print(f"RESET PATHS {top} FAIL: no flops found")
            failed = True
            continue
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  ... {len(problems) - 20} more")
        verdict = "PASS" if not problems else "FAIL"
        print(f"RESET PATHS {top} {verdict}: {flop_count} flops, {cleared} cleared from another domain, "
              f"{len(problems)} violations")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
