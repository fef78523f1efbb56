"""Compares the total capacitance of each net in two SPEF files of one layout.

Prints the nets of each file, the nets in both, their summed capacitance in pF
in each, the ratio of the sums and the median ratio over the nets with more
than 0.1 fF in the second file. Exits 1 if a file has no net or the two share
none.

    python3 scripts/spef_capacitance.py FIRST.spef SECOND.spef
"""
import statistics
import sys


def net_capacitance(path):
    names, caps, in_map = {}, {}, False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if line.startswith("*") and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip()
                    continue
                if not line.strip():
                    continue
                in_map = False
            if line.startswith("*D_NET"):
                _, net, cap = line.split()[:3]
                caps[names.get(net, net)] = float(cap)
    return caps


def main():
    first, second = (net_capacitance(path) for path in sys.argv[1:3])
    common = set(first) & set(second)
    if not first or not second or not common:
        print(f"spef_capacitance: FAIL nets {len(first)} and {len(second)}, {len(common)} in both")
        return 1
    total_first = sum(first[net] for net in common)
    total_second = sum(second[net] for net in common)
    ratios = [first[net] / second[net] for net in common if second[net] > 1e-4]
    print(f"nets {len(first)} {len(second)}, in both {len(common)}")
    print(f"total pF {total_first:.3f} {total_second:.3f}, ratio {total_first / total_second:.4f}")
    print(f"median ratio {statistics.median(ratios):.4f} over {len(ratios)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
