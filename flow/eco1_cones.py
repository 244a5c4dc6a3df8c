#!/usr/bin/env python3
"""Lists what ECO 1 copies from the patched netlist into release 1.0's database.

Reads the patched netlist as Yosys JSON, the registers of 1.0's netlist and the changed registers
of flow/settings/eco1.tcl, and writes a JSON plan for flow/eco1.tcl: the cells of each changed or
new register's fan-in cone with their connections, the register pins that the cones drive, and the
new registers and clock gates with the existing registers whose clock and reset they share.
"""
import argparse
import fnmatch
import json
import re
import sys

FLOP_PREFIX = "sg13g2_dfrbpq"
GATE_CELL = "sg13g2_slgcp_1"
TIE_CELLS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}
BUFFER_PREFIX = "sg13g2_buf_"


def fail(message):
    print(f"eco1 cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_settings(path):
    # eco1_changed_registers is a Tcl list of glob patterns, one register name each
    text = open(path).read()
    match = re.search(r"set eco1_changed_registers \{(.*?)\}", text, re.S)
    if not match:
        fail(f"{path}: no eco1_changed_registers")
    patterns = []
    for line in match.group(1).splitlines():
        line = line.split("#")[0].strip()
        patterns.extend(line.split())
    return patterns


class Netlist:
    def __init__(self, path):
        data = json.load(open(path))
        modules = data["modules"]
        top = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
        if len(top) != 1:
            fail(f"{path}: {len(top)} top modules")
        module = modules[top[0]]
        self.cells = module["cells"]
        self.driver = {}
        self.loads = {}
        self.port_bit = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.driver[bit] = ("port", label)
                self.port_bit[bit] = label
        for name, cell in self.cells.items():
            directions = cell.get("port_directions")
            if directions is None:
                fail(f"cell {name} of {cell['type']} has no pin directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if directions[pin] == "output":
                        self.driver[bit] = ("cell", name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.bit_name = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and (bit not in self.bit_name or not name.startswith("$")):
                    self.bit_name[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def flops(self):
        return {name for name, cell in self.cells.items() if cell["type"].startswith(FLOP_PREFIX)}

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if len(bits) != 1:
            fail(f"{cell}/{pin}: {len(bits)} bits")
        return bits[0]


def is_boundary(netlist, cell):
    kind = netlist.cells[cell]["type"]
    return kind.startswith(FLOP_PREFIX) or kind == GATE_CELL or kind.startswith("RM_IHPSG13")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("patched", help="patched netlist, Yosys JSON")
    parser.add_argument("base_registers", help="register names of 1.0's netlist, one a line")
    parser.add_argument("settings", help="flow/settings/eco1.tcl")
    parser.add_argument("out", help="plan, JSON")
    args = parser.parse_args()

    netlist = Netlist(args.patched)
    base = set(line.strip() for line in open(args.base_registers) if line.strip())
    flops = netlist.flops()
    new_flops = sorted(flops - base)
    missing = sorted(base - flops)
    if missing:
        fail(f"{len(missing)} registers of 1.0 are not in the patched netlist, first {missing[0]}")

    patterns = read_settings(args.settings)
    changed = set()
    for pattern in patterns:
        matches = [name for name in flops if fnmatch.fnmatchcase(name, pattern)]
        if not matches:
            fail(f"changed register pattern {pattern} matches nothing")
        changed.update(matches)
    changed -= set(new_flops)

    # CLOCK GATES
    # A gate of the patched netlist is new when it clocks only new registers. A gate whose
    # registers are all changed or new gets its enable cone copied too, onto every copy in 1.0.
    gate_of = {}
    gate_members = {}
    for flop in flops:
        bit = netlist.pin_bit(flop, "CLK")
        driver = netlist.driver.get(bit)
        if driver and driver[0] == "cell" and netlist.cells[driver[1]]["type"] == GATE_CELL:
            gate_of[flop] = driver[1]
            gate_members.setdefault(driver[1], set()).add(flop)
    new_gates = sorted(gate for gate, members in gate_members.items() if members <= set(new_flops))
    changed_gates = sorted(gate for gate, members in gate_members.items()
                           if gate not in new_gates and members <= (changed | set(new_flops))
                           and members & changed)

    # CONES
    # Each target pin's cone is walked back to registers, gates, macros, ports and constants.
    copied = {}
    nets = {}

    # Synthesis buffers are left out, as the floorplan stage of 1.0 removed them, and the
    # repairs buffer the copied cones again where they need it.
    def through_buffers(bit):
        while True:
            driver = netlist.driver.get(bit)
            if not (driver and driver[0] == "cell"
                    and netlist.cells[driver[1]]["type"].startswith(BUFFER_PREFIX)):
                return bit
            bit = netlist.pin_bit(driver[1], "A")

    def reference(bit):
        bit = through_buffers(bit)
        if bit in ("0", "1"):
            return ["const", bit]
        driver = netlist.driver.get(bit)
        if driver is None:
            fail(f"net {netlist.bit_name.get(bit, bit)} has no driver")
        if driver[0] == "port":
            return ["port", driver[1]]
        cell = driver[1]
        kind = netlist.cells[cell]["type"]
        if kind in TIE_CELLS:
            return ["const", TIE_CELLS[kind]]
        if kind.startswith(FLOP_PREFIX):
            return ["q", cell]
        if kind.startswith("RM_IHPSG13"):
            return ["macro", cell, driver[2]]
        if kind == GATE_CELL:
            fail(f"clock gate output {cell} feeds a data cone")
        walk(cell)
        return ["new", f"eco1_net_{bit}"]

    def walk(start):
        stack = [start]
        while stack:
            cell = stack.pop()
            if cell in copied:
                continue
            pins = {}
            copied[cell] = pins
            directions = netlist.cells[cell]["port_directions"]
            for pin, bits in netlist.cells[cell]["connections"].items():
                bit = bits[0]
                if directions[pin] == "output":
                    pins[pin] = ["new", f"eco1_net_{bit}"]
                    continue
                bit = through_buffers(bit)
                if bit in ("0", "1"):
                    pins[pin] = ["const", bit]
                    continue
                driver = netlist.driver.get(bit)
                if driver is None:
                    fail(f"{cell}/{pin} is undriven")
                if driver[0] == "cell" and netlist.cells[driver[1]]["type"] not in TIE_CELLS \
                        and not is_boundary(netlist, driver[1]):
                    stack.append(driver[1])
                    pins[pin] = ["new", f"eco1_net_{bit}"]
                else:
                    pins[pin] = reference(bit)

    targets = []
    for flop in sorted(changed) + new_flops:
        targets.append({"register": flop, "pin": "D", "net": reference(netlist.pin_bit(flop, "D"))})
    for gate in changed_gates + new_gates:
        members = sorted(gate_members[gate])
        targets.append({"gate": gate, "registers": members, "pin": "GATE",
                        "net": reference(netlist.pin_bit(gate, "GATE"))})

    # SHARED CLOCKS AND RESETS
    # A new register or gate takes the clock and reset nets of an existing register of the patched
    # netlist on the same net, or, behind a new gate, that gate's output.
    def siblings(cell, pin):
        bit = netlist.pin_bit(cell, pin)
        return sorted(load for load, load_pin in netlist.loads.get(bit, [])
                      if load_pin == pin and load in base)

    new_registers = []
    for flop in new_flops:
        entry = {"register": flop, "reset_siblings": siblings(flop, "RESET_B")}
        if flop in gate_of and gate_of[flop] in new_gates:
            entry["gate"] = gate_of[flop]
        else:
            entry["clock_siblings"] = siblings(flop, "CLK")
            if gate_of.get(flop):
                entry["gate_of_siblings"] = gate_of[flop]
        if not entry["reset_siblings"] or ("gate" not in entry and not entry["clock_siblings"]):
            fail(f"new register {flop} shares no clock or reset with a register of 1.0")
        new_registers.append(entry)
    gates = []
    for gate in new_gates:
        clock_bit = netlist.pin_bit(gate, "CLK")
        test_bit = netlist.pin_bit(gate, "SCE")
        entry = {"gate": gate,
                 "clock_siblings": sorted(load for load, pin in netlist.loads.get(clock_bit, [])
                                          if pin == "CLK" and load in base),
                 "test_enable": reference(test_bit) if test_bit not in ("0", "1") else ["const", test_bit]}
        if not entry["clock_siblings"]:
            fail(f"new gate {gate} shares no clock with a register of 1.0")
        gates.append(entry)

    cells = [{"name": cell, "master": netlist.cells[cell]["type"], "pins": pins}
             for cell, pins in sorted(copied.items())]
    plan = {"changed_registers": sorted(changed), "new_registers": new_registers, "new_gates": gates,
            "changed_gates": changed_gates, "targets": targets, "cells": cells}
    json.dump(plan, open(args.out, "w"), indent=1)
    print(f"eco1 cones: {len(changed)} changed and {len(new_flops)} new registers, "
          f"{len(new_gates)} new and {len(changed_gates)} changed clock gates, {len(cells)} cone cells")


if __name__ == "__main__":
    main()
