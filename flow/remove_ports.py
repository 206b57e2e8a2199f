#!/usr/bin/env python3
# ==========================================================================
# remove_ports.py    Turn output ports of a netlist into wires
# ==========================================================================
"""Copies a flat netlist with some output ports made internal wires, for a
proof in test mode that leaves out the pads that carry the scan chains."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('netlist')
    parser.add_argument('out')
    parser.add_argument('--port', action='append', required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as handle:
        text = handle.read()

    header = re.search(r'\bmodule\s+\w+\s*\((.*?)\);', text, re.S)
    if header is None:
        sys.exit(f"FAIL: no module header in {arguments.netlist}")
    ports = [port.strip() for port in header.group(1).split(',')]
    for port in arguments.port:
        if port not in ports:
            sys.exit(f"FAIL: {port} is not a port of {arguments.netlist}")
    kept = [port for port in ports if port not in arguments.port]
    text = text[:header.start(1)] + ', '.join(kept) + text[header.end(1):]

    for port in arguments.port:
        declaration = re.compile(r'^(\s*)output(\s+(?:wire\s+)?(?:\[\d+:\d+\]\s*)?)' + re.escape(port) + r'\s*;',
                                 re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text)
        if count != 1:
            sys.exit(f"FAIL: output {port} is declared {count} times in {arguments.netlist}")

    with open(arguments.out, 'w') as handle:
        handle.write(text)
    print(f"remove_ports: {', '.join(arguments.port)} taken off {arguments.netlist}")


if __name__ == '__main__':
    main()
