#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chains.py
# Scan chain lengths and inversions from a netlist
# ----------------------------------------------------------------------

import argparse
import fnmatch
import os
import re
import sys

import design_files

SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
REPEATER = re.compile(r"^(BUF|HB|INV)\w*_ASAP7_75t_\w+$")


class Netlist:
    def __init__(self, path, lef_files):
        modules = design_files.read_verilog(path)
        used = {instance.master for module in modules.values() for instance in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise design_files.FormatError(f"{path}: top module unclear ({', '.join(tops)})")
        self.top = modules[tops[0]]
        if any(instance.master in modules for instance in self.top.instances):
            raise design_files.FormatError(f"{path}: netlist is hierarchical, a flat one is needed")
        self.cells = design_files.read_lef(lef_files)
        self.path = path

        self.drivers = {}
        for port in self.top.ports:
            if self.top.directions.get(port) == "input":
                for bit in design_files.expand_bits(self.top, [port]):
                    self.drivers[bit] = ("port", bit)
        for left, right, line in self.top.assigns:
            targets = design_files.expand_bits(self.top, left)
            sources = design_files.expand_bits(self.top, right)
            if len(targets) != len(sources):
                raise design_files.FormatError(f"{path}: line {line}: assign of unequal widths")
            for target, source in zip(targets, sources):
                self.drive(target, ("assign", source), line)
        for instance in self.top.instances:
            cell = self.cells.get(instance.master)
            for pin, words in instance.pins.items():
                direction = cell.pins.get(pin) if cell else None
                if direction == "OUTPUT" and words:
                    for bit in design_files.expand_bits(self.top, words):
                        self.drive(bit, ("cell", instance, pin), instance.line)

    def drive(self, bit, driver, line):
        if bit in self.drivers:
            raise design_files.FormatError(f"{self.path}: line {line}: net {bit} has two drivers")
        self.drivers[bit] = driver

    def pin_bit(self, instance, pin):
        words = instance.pins.get(pin)
        if not words:
            raise design_files.FormatError(f"{self.path}: line {instance.line}: {instance.name} has no {pin}")
        bits = design_files.expand_bits(self.top, words)
        if len(bits) != 1:
            raise design_files.FormatError(f"{self.path}: line {instance.line}: {instance.name}.{pin} is not one bit")
        return bits[0]

    def source(self, bit, through_gates=False):
        """Follows a net back through repeaters: (driver, inversions)."""
        inversions = 0
        seen = set()
        while True:
            if bit in seen:
                raise design_files.FormatError(f"{self.path}: loop through net {bit}")
            seen.add(bit)
            if bit in ("1'b0", "1'b1"):
                return ("constant", bit), inversions
            driver = self.drivers.get(bit)
            if driver is None:
                raise design_files.FormatError(f"{self.path}: net {bit} has no driver")
            if driver[0] == "assign":
                bit = driver[1]
                continue
            if driver[0] == "port":
                return driver, inversions
            instance = driver[1]
            if REPEATER.match(instance.master):
                inversions += instance.master.startswith("INV")
                bit = self.pin_bit(instance, "A")
            elif through_gates and CLOCK_GATE.match(instance.master):
                bit = self.pin_bit(instance, "CLK")
            else:
                return driver, inversions


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True, help="hex file of the chains for the scan shift bench")
    parser.add_argument("--lef", action="append", default=[], help="LEF files (default: the kit's)")
    options = parser.parse_args()

    try:
        platform_dir = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
        netlist = Netlist(options.netlist, options.lef or design_files.kit_lef_files(platform_dir))
        scan_in = design_files.expand_bits(netlist.top, ["scan_in"])
        scan_out = design_files.expand_bits(netlist.top, ["scan_out"])
        expected = [f"scan_in[{chain}]" for chain in range(len(scan_in))]
        if sorted(scan_in) != sorted(expected) or sorted(scan_out) != sorted(name.replace("in", "out") for name in expected):
            raise design_files.FormatError(f"{options.netlist}: scan_in and scan_out ports do not match")
        # Unused spare flops stand off the chains with QN open.
        scan_flops = {instance.name for instance in netlist.top.instances
                      if SCAN_FLOP.match(instance.master)
                      and not (fnmatch.fnmatchcase(instance.name, "spare_c*") and not instance.pins.get("QN"))}
        if not scan_flops:
            raise design_files.FormatError(f"{options.netlist}: no scan flop")

        # Each chain is read backwards from its output port to its input port.
        chains = []
        placed = set()
        for chain in range(len(scan_in)):
            driver, inversions = netlist.source(f"scan_out[{chain}]")
            flops = []
            while driver[0] == "cell":
                instance = driver[1]
                if not SCAN_FLOP.match(instance.master) or driver[2] != "QN":
                    raise design_files.FormatError(
                        f"{options.netlist}: chain {chain} reaches {instance.master} {instance.name}.{driver[2]}")
                if instance.name in placed:
                    raise design_files.FormatError(f"{options.netlist}: {instance.name} lies on two chains")
                placed.add(instance.name)
                flops.append(instance)
                inversions += 1
                driver, more = netlist.source(netlist.pin_bit(instance, "SI"))
                inversions += more
            if driver[1] != f"scan_in[{chain}]":
                raise design_files.FormatError(f"{options.netlist}: chain {chain} starts at {driver[1]}")
            if not flops:
                raise design_files.FormatError(f"{options.netlist}: chain {chain} holds no flop")

            clocks = set()
            for flop in flops:
                root, _ = netlist.source(netlist.pin_bit(flop, "CLK"), through_gates=True)
                clocks.add(root[1] if root[0] == "port" else f"{root[1].name}.{root[2]}")
            if len(clocks) != 1:
                raise design_files.FormatError(
                    f"{options.netlist}: chain {chain} mixes clocks {', '.join(sorted(clocks))}")
            chains.append((len(flops), inversions, clocks.pop()))

        left_out = scan_flops - placed
        if left_out:
            raise design_files.FormatError(
                f"{options.netlist}: {len(left_out)} scan flops on no chain, such as {sorted(left_out)[0]}")
    except design_files.FormatError as error:
        print(f"scan_chains: FAIL: {error}")
        return 1

    # One word a chain: bit 31 is the parity of the inversions, bits 23:0 the length.
    with open(options.out, "w") as hex_file:
        for length, inversions, _ in chains:
            hex_file.write(f"{(inversions % 2) << 31 | length:08x}\n")
    for chain, (length, inversions, clock) in enumerate(chains):
        print(f"scan_chains: chain {chain}: {length} flops, {inversions} inversions, clock {clock}")
    print(f"scan_chains: {len(chains)} chains, {len(placed)} flops, written to {options.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
