#!/usr/bin/env python3
# Gated flops to enable flops

import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Find the clock gates
# A flop on GCLK loads at a CLK edge exactly when ENA was 1 before that edge,
# so it becomes an enable flop on CLK. This holds only with SE tied low.
gates = {}
for match in re.finditer(r"\n(\s*)cell \\ICGx2_ASAP7_75t_R (\S+)\n(.*?)\n\1end", text, re.S):
    body = match.group(3)
    ports = dict(re.findall(r"connect \\(\w+) (.+)", body))
    if ports.get("SE", "").strip() != "1'0":
        sys.exit(f"gate {match.group(2)}: SE is {ports.get('SE')}, not tied low")
    gates[ports["GCLK"].strip()] = (ports["CLK"].strip(), ports["ENA"].strip())
    text = text.replace(match.group(0), "\n")
print(f"{len(gates)} gates: {gates}")

# Move gated flops onto enables
count = 0


def rewrite(match):
    global count
    indent, name, body = match.group(1), match.group(2), match.group(3)
    clock = re.search(r"connect \\CLK (.+)", body).group(1).strip()
    if clock not in gates:
        return match.group(0)
    base, enable = gates[clock]
    count += 1
    body = body.replace(f"connect \\CLK {clock}", f"connect \\CLK {base}")
    body = body.replace("parameter \\CLK_POLARITY", "parameter \\EN_POLARITY 1'1\n" + indent + "  parameter \\CLK_POLARITY", 1)
    body += f"\n{indent}  connect \\EN {enable}"
    return f"\n{indent}cell $dffe {name}\n{body}\n{indent}end"


text = re.sub(r"\n(\s*)cell \$dff (\S+)\n(.*?)\n\1end", rewrite, text, flags=re.S)

# Refuse other flop kinds
leftover = [line for line in text.splitlines() if "cell $" in line and ("dlatch" in line or "adff" in line or "sdff" in line)]
if leftover:
    sys.exit(f"unexpected flop kinds: {leftover[:5]}")

open(target, "w").write(text)
print(f"{count} flops moved onto an enable")
