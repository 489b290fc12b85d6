#!/usr/bin/env python3
import re
import sys

# The routed session's entry of each opened net (connections and wires) replaces the patched DEF's, which has no
# wires. Every other line of the patched DEF stays as it is.
ENTRY = re.compile(r"^    - (\S+) .*?;\n", re.M | re.S)


def nets_section(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    return start, end


def entries(text):
    start, end = nets_section(text)
    return {match.group(1): match.group(0) for match in ENTRY.finditer(text, start, end)}


def components(text):
    return text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]


start_path, patched_path, routed_path, opened_path, output_path = sys.argv[1:6]
patched = open(patched_path).read()

# No cell is added, removed, moved, flipped or resized, fill included.
if components(patched) != components(open(start_path).read()):
    sys.exit("eco2_splice.py: the cells differ from the start layout's")
routed = entries(open(routed_path).read())
opened = open(opened_path).read().split()
start, end = nets_section(patched)
section = patched[start:end]
for name in opened:
    if name not in routed:
        sys.exit(f"eco2_splice.py: {name} is not among the routed nets")
    if "+ ROUTED" not in routed[name]:
        sys.exit(f"eco2_splice.py: {name} has no wires after routing")
    pattern = re.compile(r"^    - " + re.escape(name) + r" .*?;\n", re.M | re.S)
    section, count = pattern.subn(lambda match: routed[name], section, count=1)
    if count != 1:
        sys.exit(f"eco2_splice.py: {name} is not in the patched DEF")
open(output_path, "w").write(patched[:start] + section + patched[end:])
print(f"eco2_splice.py: {len(opened)} nets spliced into {output_path}")
