#!/usr/bin/env python3
"""Deliberate test bug: a copy of a netlist with one scan chain broken.

edge: the middle scan flop (in file order) becomes its falling-edge twin, so the
      chain is intact on paper but shifts one cycle short.
se: the middle scan flop has SE tied low, so in shift it takes D.
swap: the middle two scan flops have their SI pins swapped.
spare: the first spare flop drives its group's first spare inverter, so it is in use
       but on no chain.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("copy")
parser.add_argument("--mode", choices=("edge", "se", "swap", "spare"), default="edge")
args = parser.parse_args()

text = open(args.netlist).read()
statements = list(re.finditer(r"^ (SDFH\w+) (\\\S+ |\S+) \(.*?\);", text, flags=re.M | re.S))
flops = [flop for flop in statements if not flop.group(2).startswith("spare_")]
spares = [flop for flop in statements if flop.group(2).startswith("spare_")]
if len(flops) < 2:
    sys.exit(f"{args.netlist}: fewer than two scan flops")
middle = len(flops) // 2

if args.mode == "edge":
    flop = flops[middle]
    changed = flop.group(0).replace(" SDFH", " SDFL", 1)
    text = text[:flop.start()] + changed + text[flop.end():]
    print(f"{flop.group(2).strip()} made a falling-edge flop")
elif args.mode == "se":
    flop = flops[middle]
    changed = re.sub(r"\.SE\((\\\S+ |[^()]*)\)", ".SE(1'b0)", flop.group(0), count=1)
    text = text[:flop.start()] + changed + text[flop.end():]
    print(f"SE of {flop.group(2).strip()} tied low")
elif args.mode == "spare":
    if not spares:
        sys.exit(f"{args.netlist}: no spare flops")
    flop = spares[0]
    group = re.match(r"(spare_g\d+)_", flop.group(2)).group(1)
    inverter = re.search(rf"^ INV\w+ {group}_inv0 \(.*?\);", text, flags=re.M | re.S)
    if not inverter:
        sys.exit(f"{args.netlist}: no {group}_inv0")
    changed_inverter = re.sub(r"\.A\((\\\S+ |[^()]*)\)", ".A(spare_fault_net)", inverter.group(0), count=1)
    text = text[:inverter.start()] + changed_inverter + text[inverter.end():]
    flop = re.search(rf"^ SDFH\w+ {re.escape(flop.group(2))} \(.*?\);", text, flags=re.M | re.S)
    if ".QN(" in flop.group(0):
        changed = re.sub(r"\.QN\((\\\S+ |[^()]*)\)", ".QN(spare_fault_net)", flop.group(0), count=1)
    else:
        changed = flop.group(0).replace("(", "(.QN(spare_fault_net), ", 1)
    text = text[:flop.start()] + changed + text[flop.end():]
    print(f"{flop.group(0).split()[1]} drives {group}_inv0")
else:
    first, second = flops[middle], flops[middle + 1]
    pin = re.compile(r"\.SI\((\\\S+ |[^()]*)\)")
    first_si = pin.search(first.group(0)).group(1)
    second_si = pin.search(second.group(0)).group(1)
    first_text = pin.sub(lambda match: f".SI({second_si})", first.group(0), count=1)
    second_text = pin.sub(lambda match: f".SI({first_si})", second.group(0), count=1)
    text = text[:first.start()] + first_text + text[first.end():second.start()] + second_text \
        + text[second.end():]
    print(f"SI of {first.group(2).strip()} and {second.group(2).strip()} swapped")

open(args.copy, "w").write(text)
