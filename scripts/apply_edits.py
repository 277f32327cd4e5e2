#!/usr/bin/env python3
# Metal-only edit list applied to a netlist
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: apply_edits.py NETLIST EDITS OUTPUT")
netlist_path, edits_path, output_path = sys.argv[1:]


def fail(message):
    sys.exit(f"apply_edits: {message}")


# Read the edit list, in the form that the metal-only stage reads
shapes = {"net": 2, "disconnect": 3, "connect": 4}
edits = []
for number, line in enumerate(open(edits_path), 1):
    words = line.split()
    if not words or words[0].startswith("#"):
        continue
    if words[0] not in shapes or len(words) != shapes[words[0]]:
        fail(f"line {number} of {edits_path} is no edit: {line.strip()}")
    edits.append((number, words))
if not edits:
    fail(f"no edits in {edits_path}")

text = open(netlist_path).read()
declared = set(re.findall(r"^\s*wire\s+(?:\[\d+:\d+\]\s+)?(\\\S+|[\w$]+)\s*;", text, re.M))


# Find one instance statement and its pin connections
def instance(name):
    escaped = "\\" + name + " " if re.search(r"[^\w$]", name) else name
    match = re.search(r"^(\s*)(\w+)\s+" + re.escape(escaped) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        fail(f"no instance {name} in {netlist_path}")
    pins = dict(re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)))
    return match, {pin: net.strip() for pin, net in pins.items()}


def rewrite(match, pins):
    global text
    body = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items() if net)
    name_end = match.group(0).index("(")
    statement = match.group(0)[:name_end] + "(" + body + ");"
    text = text[:match.start()] + statement + text[match.end():]


# Apply the edits in order
new_nets = []
for number, words in edits:
    verb = words[0]
    if verb == "net":
        if words[1] in declared or words[1] in new_nets:
            fail(f"line {number} creates net {words[1]}, which exists")
        new_nets.append(words[1])
        continue
    match, pins = instance(words[1])
    pin = words[2]
    if verb == "disconnect":
        if not pins.get(pin):
            fail(f"line {number} takes {words[1]}/{pin} off its net, and it has none")
        pins[pin] = ""
    else:
        if pins.get(pin):
            fail(f"line {number} connects {words[1]}/{pin}, which is still on {pins[pin]}")
        if words[3] not in declared and words[3] not in new_nets:
            fail(f"line {number} names no net {words[3]}")
        pins[pin] = words[3]
    rewrite(match, pins)
    print(f"apply_edits: line {number}: {' '.join(words)}", flush=True)

# Declare the new nets ahead of the first wire
first = re.search(r"^\s*wire\b", text, re.M)
if not first:
    fail(f"no wire declarations in {netlist_path}")
declarations = "".join(f" wire {name};\n" for name in new_nets)
text = text[:first.start()] + "\n" + declarations + text[first.start():].lstrip("\n")
with open(output_path, "w") as handle:
    handle.write(text)
print(f"apply_edits: wrote {output_path} with {len(edits)} edits and {len(new_nets)} new nets", flush=True)
