#!/usr/bin/env python3
# Derives a bad netlist from a good one: a chain of buffers on one net, for the checks' failing cases

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Put a chain of buffers on a net of a flat Verilog netlist")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--net", required=True, help="a net of the module, for example sclk")
    parser.add_argument("--side", required=True, choices=["loads", "driver"],
                        help="loads: every load moves behind the chain; driver: the driver moves in front of it")
    parser.add_argument("--driver-pin", default="Y", help="output pin name of the cell that drives the net")
    parser.add_argument("--count", type=int, default=20)
    parser.add_argument("--cell", default="BUFx2_ASAP7_75t_R")
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()
    net = re.escape(arguments.net)
    connection = re.compile(rf"\.(\w+)\(\s*{net}\s*\)")
    found = connection.findall(text)
    if not found:
        print(f"insert_buffers: net {arguments.net} is on no instance pin", file=sys.stderr)
        return 1

    head = f"{arguments.net}_chain_in" if arguments.side == "driver" else arguments.net
    tail = f"{arguments.net}_chain_out" if arguments.side == "loads" else arguments.net
    if arguments.side == "loads":
        text = connection.sub(lambda m: f".{m.group(1)}({tail})" if m.group(1) != arguments.driver_pin
                              else m.group(0), text)
    else:
        text = connection.sub(lambda m: f".{m.group(1)}({head})" if m.group(1) == arguments.driver_pin
                              else m.group(0), text)

    # The chain goes in front of the first module's endmodule
    nets = [head] + [f"{arguments.net}_chain_{index}" for index in range(1, arguments.count)] + [tail]
    lines = [f" wire {name};" for name in nets if name != arguments.net]
    for index in range(arguments.count):
        lines.append(f" {arguments.cell} {arguments.net}_chain_buffer_{index} (.A({nets[index]}), .Y({nets[index + 1]}));")
    position = text.find("endmodule")
    if position < 0:
        print("insert_buffers: no endmodule", file=sys.stderr)
        return 1
    text = text[:position] + "\n".join(lines) + "\n" + text[position:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"insert_buffers: {arguments.count} x {arguments.cell} on {arguments.net} ({arguments.side}), "
          f"{len(found)} connections, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
