#!/usr/bin/env python3
# Line edits for mutant copies

import sys

source, target, edits = sys.argv[1], sys.argv[2], sys.argv[3:]
if not edits or len(edits) % 2:
    sys.exit("usage: edit_lines.py SOURCE TARGET OLD NEW [OLD NEW ...]")
lines = open(source).read().split("\n")

# Apply every edit to the source lines
# Each old line must occur exactly once, since a missed edit would leave the
# original module in place of the mutant and the proof would hold trivially.
result = list(lines)
for old, new in zip(edits[0::2], edits[1::2]):
    found = [index for index, line in enumerate(lines) if line.strip() == old]
    if len(found) != 1:
        sys.exit(f"{source}: '{old}' found {len(found)} times, expected once")
    index = found[0]
    indent = lines[index][:len(lines[index]) - len(lines[index].lstrip())]
    result[index] = None if new == "" else "\n".join(indent + part for part in new.split("\n"))
    shown = new.replace("\n", " / ")
    print(f"{source}:{index + 1}: '{old}' -> '{shown}'")

open(target, "w").write("\n".join(line for line in result if line is not None))
