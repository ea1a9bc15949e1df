"""Keep the cell delays of an OpenSTA SDF file in a form that Icarus reads."""

import re
import sys
from pathlib import Path

# Icarus takes no COND expression with ~ or &, ignores every COND and
# TIMINGCHECK entry, and applies INTERCONNECT only to nets it was built for.
# OpenSTA writes each arc also without a condition, at the worst of its
# conditions, and the interconnect delays are zero without parasitics.
DROPPED = {"COND", "INTERCONNECT", "TIMINGCHECK"}

source, netlist, target = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
text = source.read_text()

# Icarus builds none of the paths from SETN in the kit's model of
# DFFASRHQNx1, so their delays are left out where SETN is tied high
netlist_text = netlist.read_text()
tied_high = set(re.findall(r"TIEHIx\d+_ASAP7_75t_R\s+\S+\s*\(\s*\.H\((\S+?)\)", netlist_text))
set_tied = set()
for instance, pins in re.findall(r"DFFASRHQNx\d+_ASAP7_75t_R\s+(\S+)\s*\((.*?)\);", netlist_text, re.S):
    setn = re.search(r"\.SETN\((\S+?)\)", pins)
    if not setn or setn.group(1) not in tied_high:
        sys.exit(f"{netlist}: SETN of {instance} is not tied high")
    set_tied.add(instance)
tokens = re.findall(r'"[^"]*"|\(|\)|[^\s()]+', text)


def parse(position):
    items = []
    while position < len(tokens):
        token = tokens[position]
        if token == "(":
            child, position = parse(position + 1)
            items.append(child)
        elif token == ")":
            return items, position + 1
        else:
            items.append(token)
            position += 1
    return items, position


def keep(node, instance=None):
    if not isinstance(node, list):
        return node
    if node and node[0] in DROPPED:
        return None
    if node and node[0] == "IOPATH" and node[1] == "SETN" and instance in set_tied:
        return None
    if node and node[0] == "CELL":
        instance = next((child[1] for child in node if isinstance(child, list) and child[0] == "INSTANCE"
                         and len(child) > 1), None)
    children = [keep(child, instance) for child in node]
    children = [child for child in children if child is not None]
    if children and children[0] in ("DELAY", "ABSOLUTE") and len(children) == 1:
        return None
    if children and children[0] == "CELL" and not any(isinstance(child, list) and child[0] == "DELAY"
                                                      for child in children):
        return None
    return children


def write(node, depth, lines):
    if all(not isinstance(child, list) for child in node):
        lines.append(" " * depth + "(" + " ".join(node) + ")")
        return
    head = [child for child in node if not isinstance(child, list)]
    lines.append(" " * depth + "(" + " ".join(head))
    for child in node:
        if isinstance(child, list):
            if child and child[0] == "IOPATH":
                lines.append(" " * (depth + 1) + "(" + " ".join(
                    part if not isinstance(part, list) else "(" + " ".join(part) + ")" for part in child) + ")")
            else:
                write(child, depth + 1, lines)
    lines.append(" " * depth + ")")


tree, end = parse(0)
if end != len(tokens) or len(tree) != 1 or tree[0][0] != "DELAYFILE":
    sys.exit(f"{source}: not one DELAYFILE")
delayfile = keep(tree[0])
paths = sum(1 for line in text.splitlines() if line.strip().startswith("(IOPATH"))
lines = []
write(delayfile, 0, lines)
kept = sum(1 for line in lines if line.strip().startswith("(IOPATH"))
if kept == 0:
    sys.exit(f"{source}: no IOPATH kept")
target.write_text("\n".join(lines) + "\n")
print(f"{target}: {kept} of {paths} IOPATH entries kept")
