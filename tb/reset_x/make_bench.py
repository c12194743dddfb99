#!/usr/bin/env python3
"""Single-clock reset bench writer"""

import argparse
import re
import sys

PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[(\d+):(\d+)\]\s+)?\\?(\S+?)\s*;")


def read_ports(netlist, top):
    ports = []
    inside = False
    with open(netlist) as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^module\s+\\?{re.escape(top)}\s*[(;]", line):
                    inside = True
                continue
            if line.startswith("endmodule"):
                break
            match = PORT_LINE.match(line)
            if match:
                direction, _, msb, lsb, name = match.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 1
                ports.append((direction, name, width))
    if not inside:
        sys.exit(f"make_bench: module {top} not found in {netlist}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", required=True, help="active-low reset input")
    parser.add_argument("--outputs", required=True, help="control outputs checked, space separated")
    parser.add_argument("--quiet", default="", help="inputs held at 0, space separated")
    parser.add_argument("--reset-cycles", type=int, default=8)
    parser.add_argument("--check-from", type=int, default=4)
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # Read the top's ports
    ports = read_ports(args.netlist, args.top)
    names = {name: (direction, width) for direction, name, width in ports}
    print(f"make_bench: {args.top} has {len(ports)} ports")

    # Check the named ports
    checked = args.outputs.split()
    quiet = args.quiet.split()
    problems = []
    for name, direction in [(args.clock, "input"), (args.reset, "input")]:
        if names.get(name, ("", 0))[0] != direction:
            problems.append(f"{name} is not an input of {args.top}")
    for name in checked:
        if names.get(name, ("", 0))[0] != "output":
            problems.append(f"{name} is not an output of {args.top}")
    for name in quiet:
        if names.get(name, ("", 0))[0] != "input":
            problems.append(f"{name} is not an input of {args.top}")
    if not checked:
        problems.append("no outputs to check")
    if any(direction == "inout" for direction, _, _ in ports):
        problems.append("inout ports are not driven by this bench")
    if problems:
        for problem in problems:
            print(f"make_bench: {problem}")
        sys.exit(1)

    # Write declarations and the instance
    lines = ["// Single-clock reset bench, written by make_bench.py", "", "`timescale 1ns/1ps", "",
             "module reset_x_single_tb;", ""]
    for direction, name, width in ports:
        lines.append(f"  logic [{width - 1}:0] p_{name};")
    lines += ["", f"  {args.top} dut ("]
    connections = [f"    .{name} (p_{name})" for _, name, _ in ports]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    # Drive the clock
    lines += ["  // Clock",
              "  initial begin",
              f"    p_{args.clock} = 1'b0;",
              f"    forever #0.5 p_{args.clock} = ~p_{args.clock};",
              "  end", ""]

    # Drive the other inputs with known random values after each edge
    driven = [(name, width) for direction, name, width in ports
              if direction == "input" and name not in (args.clock, args.reset)]
    lines += ["  // Known random inputs after each edge", f"  always @(posedge p_{args.clock}) begin", "    #0.1;"]
    for name, width in driven:
        if name in quiet:
            lines.append(f"    p_{name} = '0;")
        else:
            words = (width + 31) // 32
            lines.append(f"    p_{name} = {{{', '.join(['$urandom'] * words)}}};")
    lines += ["  end", ""]

    # Check the control outputs mid-cycle
    lines += ["  // Check the control outputs mid-cycle",
              "  int cycle;", "  int errors;", "  int checked;", "  bit checking;", "",
              f"  always @(negedge p_{args.clock}) begin",
              "    cycle++;",
              "    if (checking) begin",
              "      checked++;"]
    for name in checked:
        lines += [f"      if ($isunknown(p_{name})) begin",
                  "        errors++;",
                  f"        if (errors <= 10) $display(\"reset_x: {name} is %b at cycle %0d\", p_{name}, cycle);",
                  "      end"]
    lines += ["    end", "  end", ""]

    # Sequence: reset from the start, release, traffic, then a reset in mid-traffic
    reset = f"p_{args.reset}"
    lines += ["  // Sequence",
              "  initial begin",
              f"    $display(\"reset_x: top {args.top}, {len(checked)} outputs checked, every register starts unknown\");",
              f"    {reset} = 1'b0;"]
    for name, width in driven:
        lines.append(f"    p_{name} = '0;")
    lines += [f"    repeat ({args.check_from}) @(posedge p_{args.clock});",
              "    checking = 1'b1;",
              "    $display(\"reset_x: checking from cycle %0d\", cycle);",
              f"    repeat ({args.reset_cycles - args.check_from}) @(posedge p_{args.clock});",
              f"    #0.1 {reset} = 1'b1;",
              "    $display(\"reset_x: reset released at cycle %0d\", cycle);",
              f"    repeat ({args.cycles}) @(posedge p_{args.clock});",
              f"    #0.1 {reset} = 1'b0;",
              "    $display(\"reset_x: reset again in mid-traffic at cycle %0d\", cycle);",
              f"    repeat ({args.reset_cycles}) @(posedge p_{args.clock});",
              f"    #0.1 {reset} = 1'b1;",
              "    $display(\"reset_x: reset released at cycle %0d\", cycle);",
              f"    repeat ({args.cycles}) @(posedge p_{args.clock});",
              "    $display(\"reset_x: %0d checks of the control outputs\", checked);",
              "    if (errors == 0 && checked > 0) begin",
              "      $display(\"reset_x: PASS\");",
              "      $finish(0);",
              "    end",
              "    $display(\"reset_x: FAIL %0d unknown control outputs\", errors);",
              "    $fatal(1);",
              "  end", "", "endmodule", ""]

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"make_bench: wrote {args.output}")


if __name__ == "__main__":
    main()
