#!/usr/bin/env python3
"""Layout netlist with each clock gate copy folded back into its original, for the equivalence check.

The equivalence check pairs every gate latch of the netlist with one of the RTL, and a copy has no
partner. The clone check holds each copy to its original (the same enable and test enable, a clock
from the same port, registers of the original's group only), so a copy's clock net can be taken as
the original's: the copy is removed and its output net renamed to the original's.
"""

import re
import sys


def verilog_name(name):
    plain = name.replace('\\', '')
    if re.fullmatch(r'[A-Za-z_][A-Za-z0-9_$]*', plain):
        return plain
    return '\\' + plain + ' '


def main():
    if len(sys.argv) != 4:
        sys.exit('usage: merge_clones.py NETLIST CLONE_LIST OUTPUT')
    netlist, clone_list, output = sys.argv[1:]
    text = open(netlist).read()

    clones = []
    for number, line in enumerate(open(clone_list), 1):
        line = line.strip()
        if not line or line.startswith('#'):
            continue
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f'merge-clones: {clone_list} line {number} has {len(fields)} fields')
        instance, original, region = fields
        if instance != original:
            clones.append((verilog_name(instance), verilog_name(original)))
    if not clones:
        sys.exit(f'merge-clones: {clone_list} lists no copy')

    # Gate instances and their output nets
    gate = re.compile(r'\n\s*sky130_fd_sc_hd__sdlclkp_\d+\s+(\\\S+ |[A-Za-z_][\w$]*)\s*\((.*?)\);', re.S)
    gates = {}
    for match in gate.finditer(text):
        pins = dict(re.findall(r'\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)', match.group(2)))
        gates[match.group(1).rstrip() + (' ' if match.group(1).startswith('\\') else '')] = (match.span(), pins)

    renames = {}
    spans = []
    for clone, original in clones:
        if clone not in gates or original not in gates:
            sys.exit(f'merge-clones: gate {clone.strip()} or its original {original.strip()} not in {netlist}')
        span, pins = gates[clone]
        renames[pins['GCLK']] = gates[original][1]['GCLK']
        spans.append(span)

    for start, end in sorted(spans, reverse=True):
        text = text[:start] + text[end:]
    for old, new in renames.items():
        if old.startswith('\\'):
            text = text.replace('(' + old + ')', '(' + new + ')').replace('(' + old.rstrip() + ')', '(' + new + ')')
        else:
            text = re.sub(r'\(\s*' + re.escape(old) + r'\s*\)', '(' + new + ')', text)
    open(output, 'w').write(text)
    print(f'merge-clones: {len(spans)} copies folded into their originals, {len(renames)} clock nets renamed')


main()
