#!/usr/bin/env python3
"""Scan chain tables for the shift testbench"""

import argparse
import pathlib
import re
import sys

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def verilog_name(name):
    # Undo the layout database's escapes, then escape for Verilog where needed
    plain = name.replace("\\", "")
    return plain if SIMPLE_NAME.match(plain) else f"\\{plain} "


def read_chains(path):
    chains = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 4 or fields[2] not in ("flop", "lockup"):
            sys.exit(f"chains: {path}:{number}: expected 'chain position kind instance'")
        chain, position, kind, instance = int(fields[0]), int(fields[1]), fields[2], fields[3]
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            sys.exit(f"chains: {path}:{number}: chain {chain} position {position} out of order")
        elements.append((kind, instance))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--count", type=int, default=8, help="scan ports of the top")
    parser.add_argument("--instance", default="tka_scan_tb.dut", help="path of the netlist in the testbench")
    parser.add_argument("--package", required=True, type=pathlib.Path)
    parser.add_argument("--state", required=True, type=pathlib.Path)
    args = parser.parse_args()

    chains = read_chains(args.chains)
    if sorted(chains) != list(range(args.count)):
        sys.exit(f"chains: expected chains 0 to {args.count - 1}, found {sorted(chains)}")

    # Count flops and latches of each chain
    # A lockup latch passes its input through in the low phase of the clock,
    # so it adds no shift cycle and no inversion. Every SDFH flop inverts.
    flops = []
    latches = []
    for chain in range(args.count):
        kinds = [kind for kind, _ in chains[chain]]
        flops.append(kinds.count("flop"))
        latches.append(kinds.count("lockup"))
        polarity = "inverting" if flops[-1] % 2 else "non-inverting"
        print(f"chains: chain {chain}: {flops[-1]} flops, {latches[-1]} lockup latches, {polarity}")
    longest = max(flops)

    # Write the package of lengths and polarities
    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    args.package.parent.mkdir(parents=True, exist_ok=True)
    args.package.write_text(
        "// Scan chains of the layout\n\n"
        "package tka_scan_chains;\n\n"
        f"  localparam int CHAIN_COUNT = {args.count};\n"
        f"  localparam int LONGEST_CHAIN = {longest};\n"
        f"  localparam int CHAIN_FLOPS [CHAIN_COUNT] = {array(flops)};\n"
        f"  localparam int CHAIN_LATCHES [CHAIN_COUNT] = {array(latches)};\n"
        f"  localparam bit CHAIN_INVERTS [CHAIN_COUNT] = {array(count % 2 for count in flops)};\n\n"
        "endpackage\n")

    # Write the view of every chain flop's output, by chain and flop position
    lines = [
        "// Scan flop outputs in chain order\n",
        "module tka_scan_state (",
        f"  output wire state [{args.count}][{longest}]",
        ");\n",
    ]
    for chain in range(args.count):
        position = 0
        for kind, instance in chains[chain]:
            if kind != "flop":
                continue
            lines.append(f"  assign state[{chain}][{position}] = {args.instance}.{verilog_name(instance)}.QN;")
            position += 1
    lines.append("\nendmodule")
    args.state.write_text("\n".join(lines) + "\n")
    print(f"chains: {sum(flops)} flops in {args.count} chains, longest {longest}, "
          f"written to {args.package.parent}")


if __name__ == "__main__":
    main()
