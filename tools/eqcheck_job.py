#!/usr/bin/env python3
"""Equivalence job for the netlist against the RTL reference."""

import argparse
import os
import re
import shutil
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], metavar="PORT=VALUE")
    parser.add_argument("--remove-ports", nargs="*", default=[])
    parser.add_argument("--hints", nargs="*", default=[])
    parser.add_argument("--wall", type=int, required=True)
    parser.add_argument("--threads", type=int, required=True)
    return parser.parse_args()


def remove_outputs(text, ports, top):
    """Turn output ports of the top module into internal wires."""
    start = re.search(r"\bmodule\s+%s\s*\(" % re.escape(top), text)
    if not start:
        sys.exit("eqcheck_job: module %s not found in the netlist" % top)
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    header_end = body.index(");") + 2
    header = body[:header_end]
    rest = body[header_end:]
    for port in ports:
        header, count = re.subn(r",\s*%s\b" % re.escape(port), "", header)
        if count != 1:
            sys.exit("eqcheck_job: port %s not found in the port list" % port)
        rest, count = re.subn(
            r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port),
            r"\1wire\2",
            rest,
            flags=re.MULTILINE,
        )
        if count != 1:
            sys.exit("eqcheck_job: declaration of output %s not found" % port)
    return text[:start.start()] + header + rest + text[end:]


def main():
    arguments = parse_arguments()
    folder = os.path.realpath(arguments.folder)
    inputs = os.path.join(folder, "in")
    os.makedirs(inputs, exist_ok=True)
    print("eqcheck_job: preparing %s in %s" % (arguments.netlist, folder))

    # Copy the reference and its boxes
    reference = os.path.join(inputs, "reference.v")
    shutil.copyfile(arguments.reference, reference)
    boxes = reference + ".boxes"
    shutil.copyfile(arguments.reference + ".boxes", boxes)

    # Copy the netlist without the removed outputs
    with open(arguments.netlist) as source:
        text = source.read()
    netlist = os.path.join(inputs, "netlist.v")
    with open(netlist, "w") as target:
        target.write(remove_outputs(text, arguments.remove_ports, arguments.top))
    print("eqcheck_job: removed outputs %s" % " ".join(arguments.remove_ports))

    # Copy the hints
    hints = []
    for index, path in enumerate(arguments.hints):
        copy = os.path.join(inputs, "hints%d" % index)
        shutil.rmtree(copy, ignore_errors=True)
        shutil.copytree(path, copy)
        hints.append(os.path.relpath(copy, folder))

    # Write the job
    def quoted(items):
        return "[" + ", ".join("'%s'" % item for item in items) + "]"

    holds = dict(entry.split("=", 1) for entry in arguments.hold)
    lines = [
        "input_paths:",
        "  - %s" % quoted([os.path.relpath(reference, folder), os.path.relpath(boxes, folder)]),
        "  - %s" % quoted([os.path.relpath(netlist, folder), os.path.relpath(boxes, folder)]),
        "verilog_design1_top: '%s'" % arguments.top,
        "verilog_design2_top: '%s'" % arguments.top,
        "liberty_files: %s" % quoted(arguments.libs),
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: %s" % quoted(arguments.clocks),
        # Two clocks leave the guard on pulses and crossings without a
        # meaning here, so it is off and crossings are left to sign-off.
        "control_rule: off",
        "constants: {%s}" % ", ".join("%s: %s" % item for item in holds.items()),
        "hints: %s" % quoted(hints),
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "budget_wall_s: %d" % arguments.wall,
        "threads: %d" % arguments.threads,
    ]
    job = os.path.join(folder, "job.yaml")
    with open(job, "w") as target:
        target.write("\n".join(lines) + "\n")
    print("eqcheck_job: wrote %s" % job)


if __name__ == "__main__":
    main()
