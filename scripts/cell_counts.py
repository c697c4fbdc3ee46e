#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOURS = (("_ASAP7_75t_SL", "SLVT"), ("_ASAP7_75t_L", "LVT"), ("_ASAP7_75t_R", "RVT"))


def verilog_instances(path):
    with open(path) as netlist:
        text = re.sub(r"/\*.*?\*/|//[^\n]*", "", netlist.read(), flags=re.DOTALL)
    for statement in text.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] not in KEYWORDS and "(" in statement:
            yield words[1].lstrip("\\"), words[0]


def def_instances(path):
    inside = False
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                return
            elif inside and words[:1] == ["-"]:
                yield words[1].replace("\\", ""), words[2]
    if not inside:
        raise ValueError(f"{path}: no COMPONENTS section")


def classify(cell):
    if cell.startswith("fakeregfile"):
        return "macro"
    if PHYSICAL.match(cell):
        return "physical"
    for suffix, flavour in FLAVOURS:
        if cell.endswith(suffix):
            return flavour
    return "other"


def unit_of(name):
    parts = re.split(r"[./]", name, maxsplit=1)
    return parts[0] if len(parts) == 2 else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="flat Verilog netlist or DEF")
    parser.add_argument("--max-slvt-percent", type=float)
    arguments = parser.parse_args()

    if not os.path.isfile(arguments.design):
        sys.exit(f"missing {arguments.design}")
    reader = def_instances if arguments.design.endswith(".def") else verilog_instances
    rows = collections.defaultdict(collections.Counter)
    for name, cell in reader(arguments.design):
        row = rows[unit_of(name)]
        kind = classify(cell)
        row[kind] += 1
        if kind in ("RVT", "LVT", "SLVT", "other"):
            row["cells"] += 1
            row["flip-flops"] += cell.startswith(("DFF", "SDF"))
            row["clock gates"] += cell.startswith("ICG")

    total = collections.Counter()
    for row in rows.values():
        total.update(row)
    if total["cells"] == 0:
        sys.exit(f"{arguments.design}: no standard cells found")

    columns = ("cells", "flip-flops", "clock gates", "macro", "RVT", "LVT", "SLVT", "other")
    print(f"{'unit':<16}" + "".join(f"{column:>13}" for column in columns))
    for unit in sorted(rows, key=lambda key: -rows[key]["cells"]):
        print(f"{unit:<16}" + "".join(f"{rows[unit][column]:>13}" for column in columns))
    print(f"{'total':<16}" + "".join(f"{total[column]:>13}" for column in columns))

    slvt = 100.0 * total["SLVT"] / total["cells"]
    print(f"\nSLVT {slvt:.1f}% and LVT {100.0 * total['LVT'] / total['cells']:.1f}% of {total['cells']} cells")
    if total["other"]:
        print(f"{total['other']} cells of no known flavour")
    if arguments.max_slvt_percent is not None and slvt > arguments.max_slvt_percent:
        sys.exit(f"SLVT share {slvt:.1f}% exceeds {arguments.max_slvt_percent:.1f}%")


if __name__ == "__main__":
    main()
