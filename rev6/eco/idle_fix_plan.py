#!/usr/bin/env python3
"""Plans revision 6's change of the window's early pass enable on revision 5's routed netlist.

pass_possible, the early enable of the slot-state groups, loses its state_ahead term
(specification, "Revision 6 clock gating"):

    released:    head_valid & (state_here != EMPTY | state_ahead != EMPTY | force_here)
    revision 6:  head_valid & (state_here != EMPTY | force_here)

Synthesis builds the released enable from the two banks' slot states at the head, so no net of
revision 5 carries the state_here term alone. The plan finds the cells that start the enable (its
roots) and rewires their inputs: an input that carried both banks takes state_here instead, built
from revision 5's own nets in one or two spare gates. The roots keep their drive strength and
their loads, so the enable's path grows by those gates alone.

The nets that the change reads (head_valid, the slot states at the head and force_here) are
found by their simulated function, taken from revision 6's synthesis, where those signals are kept
by name. The patched netlist is then proved equal to revision 6's synthesis at every compare point
(patch_proof.py check).
"""
import argparse
import itertools
import json
import re
import sys

import patch_proof as fp

PREFIX = "eco6_"
CELL = "%s" + fp.SPARE_SUFFIX
WINDOW = "g_window[%d].u_window"

# SPARE GATES ON OFFER
# Cells of the spare menu that can build one new input of a root cell: (cell, input count, function).
OFFERS = [
    ("INVx2", 1, lambda m, a: a[0] ^ m),
    ("NAND2xp5", 2, lambda m, a: (a[0] & a[1]) ^ m),
    ("NOR2xp33", 2, lambda m, a: (a[0] | a[1]) ^ m),
    ("AND2x2", 2, lambda m, a: a[0] & a[1]),
    ("OR2x2", 2, lambda m, a: a[0] | a[1]),
    ("NAND3xp33", 3, lambda m, a: (a[0] & a[1] & a[2]) ^ m),
    ("NOR3xp33", 3, lambda m, a: (a[0] | a[1] | a[2]) ^ m),
]


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise fp.Failure("name %s cannot stand in a Tcl list" % text)
    return "{%s}" % text


def tcl_pairs(pairs):
    return " ".join("%s %s" % (key, tcl_word(value)) for key, value in pairs.items())


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--old", required=True, help="revision 5's routed netlist")
    parser.add_argument("--new", required=True, help="revision 6's synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True, help="plan to write, as JSON")
    parser.add_argument("--tcl", required=True, help="the same plan as a Tcl dictionary")
    parser.add_argument("--windows", type=int, default=2)
    parser.add_argument("--patterns", type=int, default=4096)
    options = parser.parse_args()
    try:
        return plan(options)
    except fp.Failure as failure:
        print("idle_fix_plan: %s" % failure, file=sys.stderr)
        return 1


def plan(options):
    masters = fp.read_liberty(options.liberty)
    old_netlist = fp.read_netlist(options.old, masters)
    new_netlist = fp.read_netlist(options.new, masters)
    old = fp.Design(old_netlist, masters, {"SI", "SE"}, {"scan_out"})
    new = fp.Design(new_netlist, masters, {"SI", "SE"}, {"scan_out"})
    fp.match_check(old, new)
    simulator = fp.Simulator(masters)
    patterns = fp.Patterns([1, 2], options.patterns, ["scan_en"])
    mask = patterns.mask()
    sources = patterns.values(sorted(new.sources))
    old_values = simulator.run(old, sources, mask)
    new_values = simulator.run(new, sources, mask)
    names = old_netlist.net_names
    gates = []
    moves = []
    report = []

    def new_value(name):
        net = new_netlist.net_id.get(name)
        if net is None or net not in new.cone_nets:
            raise fp.Failure("revision 6's netlist has no net %s in the logic of its compare points" % name)
        return new_values[net]

    def old_net(target, what):
        """The old net, the window's own first, that carries the target or its complement."""
        found = [(net, False) for net in old.cone_nets if old_values[net] == target]
        found += [(net, True) for net in old.cone_nets if old_values[net] == target ^ mask]
        if not found:
            raise fp.Failure("no net of revision 5 carries %s" % what)
        net, inverted = min(found, key=lambda item: (not names[item[0]].startswith(unit + "."), names[item[0]]))
        report.append("%-36s %s%s" % (what, "!" if inverted else "", names[net]))
        return net

    for window in range(options.windows):
        unit = WINDOW % window
        label = "w%d" % window

        # SIGNALS OF THE HEAD
        valid_key = [key for key in old.sources if key.startswith(unit + ".head_valid") and key.endswith("/QN")]
        if len(valid_key) != 1:
            raise fp.Failure("%s: %d register outputs of head_valid" % (unit, len(valid_key)))
        head_valid = new_values[new.sources[valid_key[0]]] ^ mask
        here = [new_value("%s.state_here[%d]" % (unit, bit)) for bit in (0, 1)]
        ahead = [new_value("%s.state_ahead[%d]" % (unit, bit)) for bit in (0, 1)]
        force = new_value("%s.force_here" % unit)
        released = head_valid & (here[0] | here[1] | ahead[0] | ahead[1] | force)
        revised = head_valid & (here[0] | here[1] | force)
        literals = [old_net(here[0], "%s state_here[0]" % label), old_net(here[1], "%s state_here[1]" % label),
                    old_net(force, "%s force_here" % label), old.sources[valid_key[0]]]

        # ROOTS OF THE RELEASED ENABLE
        # A net that carries the enable, or its complement, and is driven from no other such net.
        carriers = {net: False for net in old.cone_nets if old_values[net] == released}
        carriers.update({net: True for net in old.cone_nets if old_values[net] == released ^ mask})
        roots = sorted((net for net in carriers if net in old.driver and not any(
            other in carriers for _, other in old.inputs[old.driver[net][0]])), key=lambda net: names[net])
        if not roots:
            raise fp.Failure("%s: no net carries the released pass_possible" % unit)

        # NEW INPUTS ON OFFER
        # The root's own inputs and the head's nets cost nothing; one spare gate over the head's
        # nets costs one.
        offers = {}

        def offer(value, cost, recipe):
            if value not in offers or cost < offers[value][0]:
                offers[value] = (cost, recipe)

        for net in literals:
            offer(old_values[net], 0, ("net", net))
        for cell, count, function in OFFERS:
            for operands in itertools.combinations(literals, count):
                offer(function(mask, [old_values[net] for net in operands]), 1, ("gate", cell, operands))

        built = {}

        def realize(recipe):
            if recipe[0] == "net":
                return names[recipe[1]]
            if recipe not in built:
                _, cell, operands = recipe
                output = "%s%s_n%d" % (PREFIX, label, len(built) + 1)
                pins = ["A"] if len(operands) == 1 else ["A", "B", "C"][:len(operands)]
                gates.append({"name": "%s%s_c%d" % (PREFIX, label, len(built) + 1), "cell": CELL % cell,
                              "inputs": {pin: names[net] for pin, net in zip(pins, operands)}, "outputs": {"Y": output}})
                built[recipe] = output
            return built[recipe]

        # REWIRING
        # Each root cell takes the fewest new inputs, then the fewest spare gates, that make it
        # compute the revised enable in the root's polarity.
        for root in roots:
            index = old.driver[root][0]
            instance, master_name, _ = old_netlist.instances[index]
            inputs, functions = simulator.cell_function(master_name)
            connected = dict(old.inputs[index])
            output_pin = old.driver[root][1]
            function = dict(functions)[output_pin]
            target = revised ^ (mask if carriers[root] else 0)
            current = [old_values[connected[pin]] for pin in inputs]
            best = None
            for count in range(1, len(inputs) + 1):
                for chosen in itertools.combinations(range(len(inputs)), count):
                    for choice in itertools.product(sorted(offers.items(), key=lambda item: item[1]), repeat=count):
                        operands = list(current)
                        for place, (value, _) in zip(chosen, choice):
                            operands[place] = value
                        if function(mask, operands) != target:
                            continue
                        cost = sum(recipe_cost for _, (recipe_cost, _) in choice)
                        if best is None or cost < best[0]:
                            best = (cost, chosen, [recipe for _, (_, recipe) in choice])
                if best is not None:
                    break
            if best is None:
                raise fp.Failure("%s: no rewiring of %s makes it the revised pass_possible" % (unit, instance))
            _, chosen, recipes = best
            for place, recipe in zip(chosen, recipes):
                pin = inputs[place]
                moves.append({"instance": instance, "pin": pin, "from": names[connected[pin]], "to": realize(recipe)})
            report.append("%-36s %s%s, %s, %d loads: %s" % (
                "%s root" % label, "!" if carriers[root] else "", names[root], master_name, len(old.loads[root]),
                ", ".join("%s from %s" % (inputs[place], names[connected[inputs[place]]]) for place in chosen)))
        report.append("%s: %d spare gates" % (unit, len(built)))

    with open(options.plan, "w") as stream:
        json.dump({"old": options.old, "new": options.new, "gates": gates, "moves": moves, "report": report},
                  stream, indent=2)
        stream.write("\n")
    # The router reads the same plan as a Tcl dictionary.
    with open(options.tcl, "w") as stream:
        stream.write("gates {\n")
        for gate in gates:
            stream.write("  {name %s cell %s inputs {%s} outputs {%s}}\n" % (
                tcl_word(gate["name"]), tcl_word(gate["cell"]), tcl_pairs(gate["inputs"]), tcl_pairs(gate["outputs"])))
        stream.write("}\nmoves {\n")
        for move in moves:
            stream.write("  {%s}\n" % tcl_pairs(move))
        stream.write("}\n")
    for line in report:
        print(line)
    print("PLAN %d gates, %d input pins rewired" % (len(gates), len(moves)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
