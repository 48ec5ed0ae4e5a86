#!/usr/bin/env python3
"""Writes a copy of a netlist with the scan inputs of two flops exchanged:
the tenth flop of chain 0 and the tenth flop of chain 1."""
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "../../../scripts"))
import scan_flush  # noqa: E402

POSITION = 9


def scan_input(text, name):
    match = re.search(r"(?<=\s)\\?" + re.escape(name) + r"\s*\(", text)
    if match is None:
        sys.exit(f"scan_flush_swap: {name} not found")
    end = text.index(";", match.end())
    pin = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^)\s]+)\s*\)").search(text, match.end(), end)
    return pin.start(1), pin.end(1), pin.group(1)


source, target = sys.argv[1], sys.argv[2]
cells = scan_flush.read_liberty(scan_flush.LIBERTY)
instances, aliases = scan_flush.read_netlist(source, "istres_utr")
chains, _ = scan_flush.trace_chains(instances, aliases, cells)
if chains is None:
    sys.exit("scan_flush_swap: the source netlist has no complete chains")
first = chains[0]["members"][POSITION]
second = chains[1]["members"][POSITION]

text = open(source).read()
edits = sorted([scan_input(text, first) + (second,), scan_input(text, second) + (first,)], reverse=True)
nets = {edits[0][3]: edits[1][2], edits[1][3]: edits[0][2]}
for start, end, _, name in edits:
    text = text[:start] + nets[name] + text[end:]
open(target, "w").write(text)
print(f"scan_flush_swap: exchanged the scan inputs of {first} (chain 0) and {second} (chain 1)")
