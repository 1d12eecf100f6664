#!/usr/bin/env python3
"""Copy a netlist for eqcheck without the named output ports and without physical-only cells."""
import re
import sys

source, target, top = sys.argv[1:4]
ports = sys.argv[4:]
text = open(source).read()

# header of the top module
match = re.search(r'\bmodule\s+' + re.escape(top) + r'\s*\((.*?)\);', text, re.S)
if not match:
    sys.exit(f'strip_netlist: no module {top} in {source}')
header = match.group(1)
names = [name.strip() for name in header.split(',')]
for port in ports:
    if port not in names:
        sys.exit(f'strip_netlist: {top} has no port {port}')
kept = [name for name in names if name not in ports]
text = text[:match.start(1)] + ',\n    '.join(kept) + text[match.end(1):]

# removed outputs become internal nets
for port in ports:
    declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
    text, count = declaration.subn(r'\1wire\2' + port + ';', text)
    if count != 1:
        sys.exit(f'strip_netlist: found {count} output declarations of {port}')

# taps, fill and decap have no function
text, removed = re.subn(r'^\s*(?:TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\([^;]*\);\n', '', text, flags=re.M)

open(target, 'w').write(text)
print(f'strip_netlist: {target}: removed {len(ports)} ports and {removed} physical-only cells')
