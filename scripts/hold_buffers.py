"""Count a grimma_tc database's hold buffers by the kind of endpoint that they serve.

Run as: openroad -python -no_splash -exit scripts/hold_buffers.py DATABASE
"""

import collections
import sys

import odb

# Endpoint kinds, most specific first: a buffer that serves several is
# counted once, under the first kind that it serves
KINDS = ("macro", "scan_in", "register_d", "port", "scan_enable", "clock_gate",
         "via_logic:macro", "via_logic:scan_in", "via_logic:register_d", "via_logic:port")
LOGIC_DEPTH = 12


def is_hold_buffer(inst):
    return inst.getName().startswith("hold")


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.getIoType() == "OUTPUT" and iterm.getNet() is not None:
            return iterm.getNet()
    return None


def pin_kind(iterm):
    master = iterm.getInst().getMaster()
    pin = iterm.getMTerm().getName()
    if master.isBlock():
        return "macro"
    if master.getName().startswith("SDFH"):
        return {"D": "register_d", "SI": "scan_in", "SE": "scan_enable"}.get(pin, "register_other")
    if master.getName().startswith("ICG"):
        return "clock_gate"
    return None


def logic_endpoints(inst):
    """Kinds of endpoint that a logic cell's outputs reach within a few levels."""
    kinds = set()
    frontier = [inst]
    seen = set()
    for _ in range(LOGIC_DEPTH):
        following = []
        for cell in frontier:
            if cell.getName() in seen:
                continue
            seen.add(cell.getName())
            net = output_net(cell)
            if net is None:
                continue
            if net.getBTerms():
                kinds.add("port")
            for load in net.getITerms():
                if load.getIoType() != "INPUT":
                    continue
                kind = pin_kind(load)
                if kind:
                    kinds.add(kind)
                else:
                    following.append(load.getInst())
        frontier = following
    return kinds


def endpoints(net, seen):
    kinds = set()
    if net.getBTerms():
        kinds.add("port")
    for load in net.getITerms():
        if load.getIoType() != "INPUT":
            continue
        inst = load.getInst()
        if is_hold_buffer(inst):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                following = output_net(inst)
                if following is not None:
                    kinds |= endpoints(following, seen)
            continue
        kind = pin_kind(load)
        if kind:
            kinds.add(kind)
        else:
            kinds |= {f"via_logic:{end}" for end in logic_endpoints(inst)}
    return kinds


def main():
    if len(sys.argv) != 2:
        print("usage: hold_buffers.py DATABASE")
        return 2
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()
    counts = collections.Counter()
    for inst in block.getInsts():
        if not is_hold_buffer(inst):
            continue
        net = output_net(inst)
        kinds = endpoints(net, set()) if net is not None else set()
        counts[next((kind for kind in KINDS if kind in kinds), "other")] += 1
    print(f"hold buffers in {sys.argv[1]}: {sum(counts.values())}")
    for kind, count in counts.most_common():
        print(f"  {kind:24s} {count:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
