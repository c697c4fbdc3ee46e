#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with an output port of the top turned into a wire.")
    parser.add_argument("port")
    parser.add_argument("top")
    parser.add_argument("netlist")
    arguments = parser.parse_args()

    with open(arguments.netlist) as netlist:
        text = netlist.read()

    header = re.compile(r"(module\s+" + re.escape(arguments.top) + r"\s*\()(.*?)(\)\s*;)", re.DOTALL)
    found = header.search(text)
    if not found:
        sys.exit(f"{arguments.netlist}: no module {arguments.top}")
    ports = [port.strip() for port in found.group(2).split(",")]
    if arguments.port not in ports:
        sys.exit(f"{arguments.netlist}: {arguments.top} has no port {arguments.port}")
    ports.remove(arguments.port)

    body_start = found.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?" + re.escape(arguments.port) + r"\s*;)",
                             re.MULTILINE)
    body, count = declaration.subn(r"\1wire\2", body)
    if count != 1:
        sys.exit(f"{arguments.netlist}: found {count} output declarations of {arguments.port}")

    sys.stdout.write(text[:found.start()] + found.group(1) + ", ".join(ports) + found.group(3)
                     + body + text[body_end:])


if __name__ == "__main__":
    main()
