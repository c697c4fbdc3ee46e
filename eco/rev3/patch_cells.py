"""Writes the cells of a mapped patch netlist as a Tcl list for the ECO script."""
import re
import sys


def main():
    netlist, output = sys.argv[1:3]
    text = open(netlist).read()
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if module is None:
        sys.exit("patch_cells: no module in %s" % netlist)
    body = module.group(3)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\s,]+);", body, re.M):
        for name in names.split(","):
            ports[name.strip()] = (direction, width)
    cells = []
    for master, name, pins in re.findall(r"^\s*(\w+)\s+(\S+)\s*\((.*?)\);", body, re.M | re.S):
        if master in ("input", "output", "wire", "assign"):
            continue
        connections = re.findall(r"\.(\w+)\(\s*([^()\s]+)\s*\)", pins)
        if not connections:
            sys.exit("patch_cells: cell %s has no connections" % name)
        for _, net in connections:
            if "'" in net:
                sys.exit("patch_cells: constant %s on cell %s" % (net, name))
        cells.append((name.lstrip("\\"), master, connections))
    statements = [line for line in body.splitlines() if line.strip().startswith("assign")]
    if statements:
        sys.exit("patch_cells: assignments are not handled: %s" % statements[0].strip())
    with open(output, "w") as out:
        out.write("# Written by eco/rev3/patch_cells.py from %s\n" % netlist)
        out.write("set patch_ports {\n")
        for name, (direction, width) in sorted(ports.items()):
            out.write("  {%s %s {%s}}\n" % (name, direction, width))
        out.write("}\nset patch_cells {\n")
        for name, master, connections in cells:
            pins = " ".join("%s {%s}" % (pin, net) for pin, net in connections)
            out.write("  {%s %s {%s}}\n" % (name, master, pins))
        out.write("}\n")
    print("patch_cells: %d cells, %d ports" % (len(cells), len(ports)))


main()
