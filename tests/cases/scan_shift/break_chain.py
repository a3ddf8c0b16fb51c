#!/usr/bin/env python3
"""Copy of the final netlist with one broken scan chain, for the scan shift check."""

import argparse
import pathlib
import re
import sys


def instance_span(text, name):
    match = re.search(r"^\s*\w+\s+\\?" + re.escape(name) + r"\s*\(.*?\);", text, re.M | re.S)
    if not match:
        sys.exit(f"break_chain: instance {name} not found")
    return match.start(), match.end()


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(r"\." + pin + r"\(\s*[^()]*?\s*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    return text[:start] + block + text[end:]


def get_pin(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(\s*([^()]*?)\s*\)", text[start:end])
    if not match:
        sys.exit(f"break_chain: {name} has no pin {pin}")
    return match.group(1) + (" " if match.group(1).startswith("\\") else "")


parser = argparse.ArgumentParser()
parser.add_argument("fault", choices=["swap", "enable"],
                    help="swap: two flops of chains 3 and 9 trade scan inputs; "
                         "enable: one flop of chain 6 has its scan enable tied low")
parser.add_argument("netlist", type=pathlib.Path)
parser.add_argument("chains", type=pathlib.Path)
parser.add_argument("out", type=pathlib.Path)
args = parser.parse_args()

chains = {}
for line in args.chains.read_text().splitlines():
    fields = line.split()
    chains[int(fields[1])] = [re.sub(r"\\([\[\]])", r"\1", name) for name in fields[4:]]
text = args.netlist.read_text()

if args.fault == "swap":
    first, second = chains[3][450], chains[9][450]
    first_input, second_input = get_pin(text, first, "SI"), get_pin(text, second, "SI")
    text = set_pin(text, first, "SI", second_input)
    text = set_pin(text, second, "SI", first_input)
    print(f"break_chain: {first} and {second} trade scan inputs")
else:
    flop = chains[6][300]
    text = set_pin(text, flop, "SE", "1'b0")
    print(f"break_chain: {flop} has its scan enable tied low")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
