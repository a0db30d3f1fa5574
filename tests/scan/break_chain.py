#!/usr/bin/env python3
"""Write a bad copy of a routed netlist, to see the scan flush fail.

  break_chain.py NETLIST CHAINS OUT OPERATION...

Operations, with flops named by chain and place in the chain file (0 is the
flop next to scan_in):
  --swap C1:P1 C2:P2   swap the scan inputs (SI) of two flops, so that the
                       two chains cross
  --cut C:P            leave the SI of one flop unconnected
  --skip C:P           feed flop P+1 from the SI net of flop P: one flop
                       less in the chain
  --swap-pins I1/P1 I2/P2
                       swap the nets of two single-bit pins of any instances
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_flush  # noqa: E402


def place(text, instance, pin):
    """Start and end of the net expression of instance/pin in the text."""
    found = re.compile(r"\s(?:\\" + re.escape(instance) + r"\s|" + re.escape(instance) + r")\s*\(").search(text)
    if not found:
        raise SystemExit(f"no instance {instance}")
    start = found.start()
    end = text.index(";", start)
    match = re.compile(r"\." + re.escape(pin) + r"\(").search(text, start, end)
    if not match:
        raise SystemExit(f"{instance} has no pin {pin}")
    close = text.index(")", match.end())
    return match.end(), close


def get(text, instance, pin):
    start, end = place(text, instance, pin)
    return text[start:end]


def put(text, instance, pin, net):
    start, end = place(text, instance, pin)
    return text[:start] + net + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("out")
    parser.add_argument("--swap", nargs=2, action="append", default=[])
    parser.add_argument("--cut", action="append", default=[])
    parser.add_argument("--skip", action="append", default=[])
    parser.add_argument("--swap-pins", nargs=2, action="append", default=[])
    args = parser.parse_args()
    chains = scan_flush.read_chains(args.chains)
    text = open(args.netlist).read()

    def flop(spec):
        chain, position = (int(x) for x in spec.split(":"))
        return chains[chain]["flops"][position]

    for first, second in args.swap:
        a, b = flop(first), flop(second)
        net_a, net_b = get(text, a, "SI"), get(text, b, "SI")
        text = put(put(text, a, "SI", net_b), b, "SI", net_a)
        print(f"swapped SI of {a} ({net_a}) and {b} ({net_b})")
    for spec in args.cut:
        a = flop(spec)
        print(f"cut SI of {a} (was {get(text, a, 'SI')})")
        text = put(text, a, "SI", "")
    for spec in args.skip:
        chain, position = (int(x) for x in spec.split(":"))
        a, b = chains[chain]["flops"][position], chains[chain]["flops"][position + 1]
        net = get(text, a, "SI")
        print(f"SI of {b} now {net}, the SI of {a}: {a} left out of chain {chain}")
        text = put(text, b, "SI", net)
    for first, second in args.swap_pins:
        (ia, pa), (ib, pb) = first.rsplit("/", 1), second.rsplit("/", 1)
        net_a, net_b = get(text, ia, pa), get(text, ib, pb)
        text = put(put(text, ia, pa, net_b), ib, pb, net_a)
        print(f"swapped {first} ({net_a}) and {second} ({net_b})")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
