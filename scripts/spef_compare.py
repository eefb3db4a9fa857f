"""Compare the resistance and capacitance of some nets in two SPEF files.

Run as: python3 scripts/spef_compare.py ESTIMATE.spef EXTRACTION.spef NETS.txt

For each net listed in NETS.txt (one name a line) it sums the total
capacitance (the D_NET line) and the resistors of the net in each file, and
prints the totals over the nets, the ratio of extraction to estimate and its
spread over the nets. A listed net that is missing from either file, or a
file with no net at all, is an error.
"""

import statistics
import sys


def read_spef(path):
    names = {}
    nets = {}
    cap_unit = res_unit = None
    section = None
    current = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "*C_UNIT":
                cap_unit = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2].upper()]
            elif key == "*R_UNIT":
                res_unit = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2].upper()]
            elif key == "*NAME_MAP":
                section = "map"
            elif key == "*D_NET":
                section = None
                name = names.get(words[1], words[1])
                current = nets.setdefault(name, [float(words[2]), 0.0])
            elif key == "*RES":
                section = "res"
            elif key in ("*CONN", "*CAP"):
                section = key
            elif key == "*END":
                section = None
                current = None
            elif section == "map" and key[1:].isdigit():
                if len(words) != 2:
                    raise SystemExit(f"spef_compare: {path}: name map line '{line.strip()}' unread")
                names[key] = words[1]
            elif key.startswith("*") and key[1:2].isalpha():
                # Another header or section (*PORTS, *POWER_NETS, ...)
                section = None
            elif section == "res" and current is not None:
                current[1] += float(words[3])
    if cap_unit is None or res_unit is None:
        raise SystemExit(f"spef_compare: {path} has no C_UNIT or R_UNIT")
    if not nets:
        raise SystemExit(f"spef_compare: {path} has no net")
    return {name: (c * cap_unit, r * res_unit) for name, (c, r) in nets.items()}


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    estimate = {plain(k): v for k, v in read_spef(sys.argv[1]).items()}
    extraction = {plain(k): v for k, v in read_spef(sys.argv[2]).items()}
    listed = [line.strip() for line in open(sys.argv[3]) if line.strip()]
    missing = [name for name in listed if plain(name) not in estimate or plain(name) not in extraction]
    if missing:
        raise SystemExit(f"spef_compare: {len(missing)} listed nets missing, for example {missing[:3]}")
    rows = [(estimate[plain(n)], extraction[plain(n)]) for n in listed]
    for index, label, unit in ((0, "capacitance", "fF"), (1, "resistance", "ohm")):
        before = sum(a[index] for a, b in rows)
        after = sum(b[index] for a, b in rows)
        ratios = [b[index] / a[index] for a, b in rows if a[index] > 0]
        print(f"{label:12s} estimate {before:12.1f} {unit}  extraction {after:12.1f} {unit}  ratio {after / before:.3f}"
              f"  per net: median {statistics.median(ratios):.3f}, 10% {sorted(ratios)[len(ratios) // 10]:.3f},"
              f" 90% {sorted(ratios)[9 * len(ratios) // 10]:.3f} over {len(ratios)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
