#!/usr/bin/env python3
# ============================================================
# scan_shift_fault.py  partition netlist with two broken chains
# ============================================================

import re
import sys
from pathlib import Path


def chain_flops(listing, chain):
    flops = []
    elements = []
    inside = False
    for line in Path(listing).read_text().splitlines():
        if not line.startswith(" "):
            inside = re.match(rf"^chain {chain} \d+ \d ok$", line) is not None
            continue
        if inside:
            kind, name = line.split(None, 1)
            elements.append((kind, name))
    for position, (kind, name) in enumerate(elements):
        if kind == "flop":
            flops.append((position, name))
    return elements, flops


def instance_block(text, name):
    pattern = re.compile(r"^(\s*SDFH\w+\s+" + re.escape(name) + r"\s*\()(.*?)(\);)", re.MULTILINE | re.DOTALL)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        sys.exit(f"FAIL  fault: instance {name} found {len(matches)} times")
    return matches[0]


def replace_pin(text, name, pin, value):
    block = instance_block(text, name)
    body, count = re.subn(r"\." + pin + r"\((.*?)\)", f".{pin}({value})", block.group(2), flags=re.DOTALL)
    if count != 1:
        sys.exit(f"FAIL  fault: {name} has {count} {pin} pins")
    return text[:block.start(2)] + body + text[block.end(2):]


def pin_value(text, name, pin):
    block = instance_block(text, name)
    match = re.search(r"\." + pin + r"\((.*?)\)", block.group(2), flags=re.DOTALL)
    if match is None:
        sys.exit(f"FAIL  fault: {name} has no {pin} pin")
    return match.group(1)


def main():
    source, listing, target = sys.argv[1:4]
    text = Path(source).read_text()

    # chain 1: one flop loses its scan enable, so it captures its functional input during shift
    _, flops = chain_flops(listing, 1)
    if len(flops) < 1000:
        sys.exit("FAIL  fault: chain 1 is not in the listing")
    _, victim = flops[len(flops) // 2]
    text = replace_pin(text, victim, "SE", "1'b0")
    print(f"chain 1: scan enable of {victim} tied low")

    # chain 2: a flop takes its predecessor's scan input, so the predecessor drops out of the chain
    elements, flops = chain_flops(listing, 2)
    if len(flops) < 1000:
        sys.exit("FAIL  fault: chain 2 is not in the listing")
    middle = len(flops) // 2
    while elements[flops[middle][0] + 1][0] != "flop":
        middle += 1
    position, skipped = flops[middle]
    follower = elements[position + 1][1]
    text = replace_pin(text, follower, "SI", pin_value(text, skipped, "SI"))
    print(f"chain 2: {follower} takes the scan input of {skipped}")

    Path(target).write_text(text)


if __name__ == "__main__":
    main()
