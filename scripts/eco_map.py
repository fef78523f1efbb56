#!/usr/bin/env python3
"""Map a gate-level patch onto the spare cells of a placed layout.

usage: eco_map.py PATCH DEF OUTPUT

Each gate of the patch takes the free spare of its function nearest to the
pins that it joins, in two rounds: first in order of the patch with the pins
known so far, then again with every pin placed.
"""
import re
import sys

# A spare's function is read from its master, whatever its drive or threshold.
SPARE_FUNCTIONS = re.compile(r"^(NAND2|NAND3|NOR2|AOI21|OAI21|AOI22|AO22|INV|BUF|HB1|SDFH)x")
FUNCTION_NAMES = {"HB1": "DELAY", "SDFH": "FLOP"}
CLOCK_GROUPS = {"clk": re.compile(r"^spare_g\d+_\d+_"), "ctl_clk": re.compile(r"^spare_control\d+_")}


def fail(message):
    sys.exit(f"eco_map: {message}")


def read_patch(path):
    aliases, flops, gates, cuts = {}, [], [], []
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "net" and len(words) == 4 and words[2] == "=":
            aliases[words[1]] = words[3]
        elif words[0] == "flop" and len(words) in (4, 5):
            pins = dict(word.split("=") for word in words[3:])
            spare = pins.pop("spare", None)
            if list(pins) != ["D"]:
                fail(f"{path}:{number}: a flip-flop takes D= and at most spare=")
            flops.append({"name": words[1], "clock": words[2], "pins": pins, "fixed": spare})
        elif words[0] == "gate" and len(words) >= 4:
            pins = dict(word.split("=") for word in words[3:])
            if "Y" not in pins:
                fail(f"{path}:{number}: gate without output")
            near = pins.pop("near", None)
            spare = pins.pop("spare", None)
            new = pins.pop("new", None)
            gates.append({"name": words[1], "function": words[2], "pins": pins, "near": near, "fixed": spare,
                          "new": new})
        elif words[0] == "cut" and len(words) == 4 and words[2] == "=":
            cuts.append({"pin": words[1], "net": words[3]})
        else:
            fail(f"{path}:{number}: cannot read '{line}'")
    return aliases, flops, gates, cuts


def read_components(path):
    places, masters = {}, {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            found = pattern.match(line)
            if found:
                name = found.group(1).replace("\\", "")
                masters[name] = found.group(2)
                places[name] = (int(found.group(4)), int(found.group(5)))
    if not places:
        fail(f"no placed components in {path}")
    return places, masters


def main():
    if len(sys.argv) != 4:
        fail("usage: eco_map.py PATCH DEF OUTPUT")
    aliases, flops, gates, cuts = read_patch(sys.argv[1])
    places, masters = read_components(sys.argv[2])

    # PLACES OF KNOWN PINS
    def instance_of(reference):
        instance = reference.rsplit("/", 1)[0]
        if instance not in places:
            fail(f"instance {instance} is not in the layout")
        return instance

    for reference in list(aliases.values()) + [cut["pin"] for cut in cuts]:
        instance_of(reference)
    net_places = {name: [places[instance_of(reference)]] for name, reference in aliases.items()}
    load_places = {}
    for cut in cuts:
        load_places.setdefault(cut["net"], []).append(places[instance_of(cut["pin"])])

    # FREE SPARES
    free = {}
    for name, master in masters.items():
        found = SPARE_FUNCTIONS.match(master)
        if name.startswith("spare_") and found:
            function = FUNCTION_NAMES.get(found.group(1), found.group(1))
            free.setdefault(function, []).append(name)
    cells = [dict(flop, function="FLOP", output=flop["name"] + "_n") for flop in flops]
    cells += [dict(gate, output=gate["pins"]["Y"]) for gate in gates]
    produced = {cell["output"] for cell in cells}
    for cell in cells:
        for pin, net in cell["pins"].items():
            if pin != "Y" and net not in aliases and net not in produced:
                fail(f"{cell['name']}/{pin}: net {net} is neither a start net nor made by the patch")

    def anchor(cell, with_loads):
        if cell.get("near"):
            points = [net_places[net][0] for net in cell["near"].split(",")]
            return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        points = []
        for pin, net in cell["pins"].items():
            if pin != "Y":
                points += net_places.get(net, [])
        if with_loads or not points:
            points += load_places.get(cell["output"], [])
            for other in cells:
                if other is not cell and cell["output"] in [net for pin, net in other["pins"].items() if pin != "Y"]:
                    if other.get("place"):
                        points.append(other["place"])
        if not points:
            return None
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    def choose(cell, point):
        function = cell["function"]
        if cell.get("fixed"):
            if cell["fixed"] not in free.get(function, []):
                fail(f"spare {cell['fixed']} for {cell['name']} is not a free {function}")
            return cell["fixed"]
        candidates = [name for name in free.get(function, [])
                      if cell["function"] != "FLOP" or CLOCK_GROUPS[cell["clock"]].match(name)]
        if not candidates:
            fail(f"no free spare {function} for {cell['name']}")
        return min(candidates, key=lambda name: (abs(places[name][0] - point[0]) + abs(places[name][1] - point[1]), name))

    # FIRST ROUND, IN PATCH ORDER
    pending = list(cells)
    for _ in range(len(cells)):
        waiting = []
        for cell in pending:
            point = anchor(cell, False)
            if point is None:
                waiting.append(cell)
                continue
            if cell.get("new"):
                cell["place"] = point
            else:
                spare = choose(cell, point)
                free[cell["function"]].remove(spare)
                cell["spare"] = spare
                cell["place"] = places[spare]
            net_places.setdefault(cell["output"], []).append(cell["place"])
        pending = waiting
        if not pending:
            break
    if pending:
        fail("no place to start from for " + ", ".join(cell["name"] for cell in pending))

    # SECOND ROUND, WITH EVERY PIN PLACED
    for cell in cells:
        net_places[cell["output"]] = [point for point in net_places[cell["output"]] if point != cell["place"]]
        if cell.get("new"):
            cell["place"] = anchor(cell, True)
        else:
            free[cell["function"]].append(cell["spare"])
            spare = choose(cell, anchor(cell, True))
            free[cell["function"]].remove(spare)
            cell["spare"] = spare
            cell["place"] = places[spare]
        net_places[cell["output"]].append(cell["place"])

    # MAP
    with open(sys.argv[3], "w") as out:
        out.write("# Generated by scripts/eco_map.py from %s and the start layout; do not edit.\n" % sys.argv[1])
        out.write("# kind\tname\tfunction\tspare\tmaster\tx_um\ty_um\tconnections\n")
        for name, reference in aliases.items():
            out.write(f"net\t{name}\t-\t{reference}\t-\t-\t-\t-\n")
        for cell in cells:
            x, y = cell["place"]
            if cell.get("new"):
                connections = " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
                out.write(f"new\t{cell['name']}\t{cell['function']}\teco_cell_{cell['name']}\t{cell['new']}\t"
                          f"{x / 1000:.3f}\t{y / 1000:.3f}\t{connections}\n")
                continue
            if cell["function"] == "FLOP":
                connections = f"D={cell['pins']['D']} CLK={cell['clock']} QN={cell['output']}"
            else:
                connections = " ".join(f"{pin}={net}" for pin, net in cell["pins"].items())
            out.write(f"{'flop' if cell['function'] == 'FLOP' else 'gate'}\t{cell['name']}\t{cell['function']}\t"
                      f"{cell['spare']}\t{masters[cell['spare']]}\t{x / 1000:.3f}\t{y / 1000:.3f}\t{connections}\n")
        for cut in cuts:
            out.write(f"cut\t-\t-\t{cut['pin']}\t-\t-\t-\t{cut['net']}\n")
    added = sum(1 for cell in cells if cell.get("new"))
    print(f"eco_map: {len(cells) - added} spares and {added} new cells for {len(gates)} gates and {len(flops)} "
          f"flip-flops, {len(cuts)} cuts")


if __name__ == "__main__":
    main()
