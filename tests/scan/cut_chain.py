#!/usr/bin/env python3
import re
import sys


def chain_members(record, chain):
    members, current = [], None
    for line in open(record):
        head = re.match(r"chain (\d+) length", line)
        if head:
            current = int(head.group(1))
        elif current == chain and line.startswith("  "):
            members.append(line.split()[0])
    return members


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: cut_chain.py NETLIST SCAN_RECORD CHAIN > CUT_NETLIST")
    netlist, record, chain = sys.argv[1], sys.argv[2], int(sys.argv[3])
    # The middle flop of the chain loses its scan input.
    members = chain_members(record, chain)
    if not members:
        sys.exit(f"chain {chain} not in {record}")
    target = members[len(members) // 2]
    text = open(netlist).read()

    # Instance names are escaped in the netlist (\g_link[3].u_rx.state_reg ).
    plain = re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", target)
    start = text.find(" " + ("" if plain else "\\") + target + " ")
    if start < 0:
        sys.exit(f"flop {target} not found in {netlist}")
    end = text.find(");", start)
    cell = text[start:end]
    cut, count = re.subn(r"\.SI\([^)]*\)", ".SI()", cell)
    if count != 1:
        sys.exit(f"flop {target} has {count} SI pins")
    sys.stderr.write(f"cut the scan input of {target} in chain {chain}\n")
    sys.stdout.write(text[:start] + cut + text[end:])


main()
