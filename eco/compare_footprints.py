#!/usr/bin/env python3
"""Compare the LVT and SLVT LEF macros of every cell family that a threshold swap may use.

A threshold swap keeps the wires of a routed database only if both macros have the
same size, site and symmetry, the same pins with the same direction, use and shapes,
and the same obstructions on every routing and cut layer. The threshold implant
layers (LVTN, LVTP, SLVTN, SLVTP and the like) are expected to differ and are left out.

    compare_footprints.py LVT.lef SLVT.lef [--cells NAME ...]

With --cells, only those families are compared (a name may carry either suffix),
and each must be in both files. The script prints one line a macro that differs and
a summary, and exits 1 if any macro differs, a named cell is missing, or a line of
a macro cannot be read.
"""
import argparse
import re
import sys

SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
IMPLANT = re.compile(r"^(S?LVT[NP]|RVT[NP]|S?VT[NP]|HVT[NP])$")


def read_macros(path):
    """Macro name -> dict of size, site, symmetry, class, pins and obstructions."""
    macros = {}
    current = None
    pin = None
    section = None  # 'pin-port', 'obs' or None
    layer = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line or line.startswith("#"):
                continue
            words = line.rstrip(";").split()
            head = words[0]
            if current is None:
                if head == "MACRO":
                    current = {"name": words[1], "pins": {}, "obs": [], "class": None,
                               "size": None, "site": None, "symmetry": None}
                continue
            if head == "END" and len(words) == 2 and words[1] == current["name"]:
                macros[current["name"]] = current
                current = None
                continue
            if pin is not None:
                if head == "END" and len(words) == 2 and words[1] == pin["name"]:
                    pin = None
                    section = None
                elif head == "PORT":
                    section = "pin-port"
                elif head == "END" and len(words) == 1:
                    section = None
                elif head == "LAYER":
                    layer = words[1]
                elif head in ("RECT", "POLYGON") and section == "pin-port":
                    pin["shapes"].append((layer, head, tuple(words[1:])))
                elif head in ("DIRECTION", "USE", "SHAPE"):
                    pin[head.lower()] = " ".join(words[1:])
                elif head in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA"):
                    pin.setdefault("antenna", []).append(" ".join(words))
                else:
                    raise ValueError(f"{path}:{number}: unread line in pin {pin['name']}: {line}")
                continue
            if section == "obs":
                if head == "END" and len(words) == 1:
                    section = None
                elif head == "LAYER":
                    layer = words[1]
                elif head in ("RECT", "POLYGON"):
                    current["obs"].append((layer, head, tuple(words[1:])))
                else:
                    raise ValueError(f"{path}:{number}: unread line in the obstructions of {current['name']}: {line}")
                continue
            if head == "PIN":
                pin = {"name": words[1], "shapes": []}
                current["pins"][words[1]] = pin
            elif head == "OBS":
                section = "obs"
            elif head == "CLASS":
                current["class"] = " ".join(words[1:])
            elif head == "SIZE":
                current["size"] = (words[1], words[3])
            elif head == "SITE":
                current["site"] = words[1]
            elif head == "SYMMETRY":
                current["symmetry"] = " ".join(words[1:])
            elif head in ("ORIGIN", "FOREIGN"):
                if head == "ORIGIN":
                    current["origin"] = tuple(words[1:])
            else:
                raise ValueError(f"{path}:{number}: unread line in macro {current['name']}: {line}")
    if current is not None:
        raise ValueError(f"{path}: macro {current['name']} has no END")
    return macros


def footprint(macro):
    """What a routed database sees of a macro: all but the implant layers."""
    pins = {}
    for name, pin in macro["pins"].items():
        pins[name] = (pin.get("direction"), pin.get("use"), pin.get("shape"), sorted(pin["shapes"]))
    obs = sorted(shape for shape in macro["obs"] if not IMPLANT.match(shape[0]))
    return {"class": macro["class"], "size": macro["size"], "site": macro["site"],
            "symmetry": macro["symmetry"], "origin": macro.get("origin"), "pins": pins, "obs": obs}


def by_family(macros):
    families = {}
    for name, macro in macros.items():
        base = SUFFIX.sub("", name)
        if base == name:
            raise ValueError(f"macro {name} has no threshold suffix")
        families[base] = macro
    return families


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("lvt")
    parser.add_argument("slvt")
    parser.add_argument("--cells", nargs="*", help="families or cells to compare (default: all in both)")
    args = parser.parse_args()
    try:
        lvt = by_family(read_macros(args.lvt))
        slvt = by_family(read_macros(args.slvt))
    except (OSError, ValueError) as error:
        print(f"compare_footprints: {error}")
        return 1
    if not lvt or not slvt:
        print("compare_footprints: no macro read")
        return 1
    failed = False
    if args.cells is not None:
        names = sorted({SUFFIX.sub("", cell) for cell in args.cells})
        if not names:
            print("compare_footprints: --cells names no cell")
            return 1
        for name in names:
            for label, table in (("LVT", lvt), ("SLVT", slvt)):
                if name not in table:
                    print(f"compare_footprints: {name} is not in the {label} LEF")
                    failed = True
        names = [name for name in names if name in lvt and name in slvt]
    else:
        names = sorted(set(lvt) & set(slvt))
        for name in sorted(set(lvt) ^ set(slvt)):
            print(f"compare_footprints: {name} is in one LEF only, not compared")
    differ = 0
    for name in names:
        a = footprint(lvt[name])
        b = footprint(slvt[name])
        if a != b:
            differ += 1
            what = [key for key in a if a[key] != b[key]]
            print(f"compare_footprints: {name} differs between thresholds in {', '.join(what)}")
    print(f"compare_footprints: {len(names) - differ} of {len(names)} families have the same footprint, "
          f"pins and obstructions in LVT and SLVT")
    return 1 if failed or differ or not names else 0


if __name__ == "__main__":
    sys.exit(main())
