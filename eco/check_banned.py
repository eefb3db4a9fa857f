"""Count the instances of banned cells in a database or netlist of the kit-update ECO.

Run as: openroad -python -no_splash -exit eco/check_banned.py DESIGN.odb [--banned LIST]
    or: python3 eco/check_banned.py DESIGN.v [--banned LIST]
Exits 1 on any banned instance and 2 when the check cannot run.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_LIST = os.path.join(ROOT, "build/kit/banned_cells.txt")
EXAMPLES = 3

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1", "assign",
                "parameter", "localparam", "defparam", "specify", "genvar"}
VERILOG_TOKEN = re.compile(r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
                           r"|[0-9]+|\"[^\"]*\"|\S", re.S)
NAME = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*")


class CheckError(Exception):
    pass


def read_banned(path):
    if not os.path.isfile(path):
        raise CheckError(f"no banned cell list at {path}: run make kit first")
    banned = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            if not re.fullmatch(r"[A-Za-z0-9_]+", text):
                raise CheckError(f"{path}:{number} is not a cell name: {text}")
            banned.add(text)
    if not banned:
        raise CheckError(f"{path} names no cell")
    return banned


def database_instances(path):
    try:
        import openroad
    except ImportError:
        raise CheckError("a database is read under openroad -python -no_splash -exit") from None
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(path)
    block = design.getBlock()
    if block is None:
        raise CheckError(f"{path} holds no block")
    instances = defaultdict(list)
    for inst in block.getInsts():
        instances[inst.getMaster().getName()].append(inst.getName())
    return instances


def statements(tokens, path):
    """Tokens split at top-level semicolons, with endmodule on its own."""
    statement = []
    depth = 0
    for token in tokens:
        if token == "endmodule" and depth == 0:
            if statement:
                raise CheckError(f"{path}: statement without a semicolon before endmodule: {' '.join(statement[:6])}")
            yield ["endmodule"]
            continue
        if token in "([{":
            depth += 1
        elif token in ")]}":
            depth -= 1
        if token == ";" and depth == 0:
            yield statement
            statement = []
        else:
            statement.append(token)
    if statement or depth:
        raise CheckError(f"{path}: ends inside a statement")


def skip_group(statement, index, path):
    """Index just past the bracketed group that opens at index."""
    opening = statement[index]
    closing = {"(": ")", "[": "]"}[opening]
    depth = 0
    for position in range(index, len(statement)):
        if statement[position] == opening:
            depth += 1
        elif statement[position] == closing:
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError(f"{path}: unclosed {opening} in {' '.join(statement[:6])}")


def instance_names(statement, path):
    """Master and instance names of one instantiation: CELL [#(...)] name [range] (...) [, name (...)]."""
    index = 1
    if index < len(statement) and statement[index] == "#":
        index = skip_group(statement, index + 1, path)
    names = []
    while True:
        if index >= len(statement) or not NAME.fullmatch(statement[index]):
            raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        names.append(statement[index])
        index += 1
        if index < len(statement) and statement[index] == "[":
            index = skip_group(statement, index, path)
        if index >= len(statement) or statement[index] != "(":
            raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        index = skip_group(statement, index, path)
        if index == len(statement):
            return names
        if statement[index] != ",":
            raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
        index += 1


def netlist_instances(path):
    """Leaf instances of a structural netlist, through its hierarchy from the one top module."""
    with open(path) as stream:
        text = "".join(line for line in stream if not line.lstrip().startswith("`"))
    tokens = [token for token in VERILOG_TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    modules = {}
    module = None
    for statement in statements(tokens, path):
        if not statement:
            continue
        head = statement[0]
        if head in ("module", "macromodule"):
            if module is not None or len(statement) < 2:
                raise CheckError(f"{path}: unparsed module header: {' '.join(statement[:4])}")
            module = modules.setdefault(statement[1], defaultdict(list))
        elif head == "endmodule":
            if module is None:
                raise CheckError(f"{path}: endmodule without a module")
            module = None
        elif module is None:
            raise CheckError(f"{path}: statement outside a module: {' '.join(statement[:6])}")
        elif head in DECLARATIONS:
            continue
        elif NAME.fullmatch(head):
            for name in instance_names(statement, path):
                module[head].append(name)
        else:
            raise CheckError(f"{path}: unparsed statement: {' '.join(statement[:8])}")
    if module is not None:
        raise CheckError(f"{path}: ends inside a module")
    used = {master for body in modules.values() for master in body if master in modules}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise CheckError(f"{path}: {len(tops)} top modules ({', '.join(tops)}), not one")

    instances = defaultdict(list)

    def flatten(name, prefix, stack):
        if name in stack:
            raise CheckError(f"{path}: module {name} instantiates itself")
        for master, names in modules[name].items():
            for instance in names:
                if master in modules:
                    flatten(master, f"{prefix}{instance}/", stack + (name,))
                else:
                    instances[master].append(prefix + instance)

    flatten(tops[0], "", ())
    return instances


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="final database (.odb) or netlist (.v)")
    parser.add_argument("--banned", default=DEFAULT_LIST, help="banned cell list (build/kit/banned_cells.txt)")
    args = parser.parse_args()
    banned = read_banned(args.banned)
    if not os.path.isfile(args.design):
        raise CheckError(f"no design at {args.design}")
    if args.design.endswith(".odb"):
        instances = database_instances(args.design)
    elif args.design.endswith((".v", ".vg")):
        instances = netlist_instances(args.design)
    else:
        raise CheckError(f"{args.design} is neither a database (.odb) nor a netlist (.v)")
    total = sum(len(names) for names in instances.values())
    if total == 0:
        raise CheckError(f"{args.design} has no instances")

    print(f"check_banned: {args.design}, {total} instances, {len(banned)} banned cells in {args.banned}")
    found = Counter({master: len(names) for master, names in instances.items() if master in banned})
    for master, count in sorted(found.items(), key=lambda item: (-item[1], item[0])):
        examples = ", ".join(sorted(instances[master])[:EXAMPLES])
        print(f"  {master:<30} {count:>6}  {examples}{', ...' if count > EXAMPLES else ''}")
    if found:
        print(f"check_banned: {sum(found.values())} banned instances of {len(found)} cells in {args.design}")
        return 1
    print(f"check_banned: no banned instance in {args.design}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except CheckError as error:
        print(f"check_banned: cannot run: {error}")
        status = 2
    except Exception as error:
        print(f"check_banned: cannot run: {type(error).__name__}: {error}")
        status = 2
    sys.exit(status)
