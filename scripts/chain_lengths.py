#!/usr/bin/env python3
"""Print the scan chains of the block as reStructuredText list rows.

Reads the chain files that the layout flow writes (one line a chain:
"INDEX CLOCK EDGE LENGTH: flops...") for the tile and the top, and prints
each chain's block index, clock, length and whether it inverts. A chain
inverts when its length is odd, because each link joins a flop's inverted
output to the next scan input through buffers only. The tile's chain j is
chain 20n + j of tile n in the block.

  scripts/chain_lengths.py TILE_CHAINS TOP_CHAINS
"""
import re
import sys

LINE = re.compile(r"^(\d+)\s+(\S+)\s+(rise|fall)\s+(\d+):")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        for number, text in enumerate(handle, 1):
            if text.startswith("#") or not text.strip():
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"{path}:{number}: not a chain line")
            index, clock, edge, length = match.groups()
            flops = len(re.findall(r"\{[^}]*\}|\S+", text.split(":", 1)[1]))
            if flops != int(length):
                sys.exit(f"{path}:{number}: chain {index} says {length} flops and lists {flops}")
            chains[int(index)] = (clock, edge, int(length))
    if not chains:
        sys.exit(f"{path}: no chains")
    return chains


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    tile = read_chains(sys.argv[1])
    top = read_chains(sys.argv[2])
    print("   * - Chain\n     - Clock\n     - Length (flops)\n     - Inverts")
    for index, (clock, edge, length) in sorted(tile.items()):
        print(f"   * - ``20n + {index}``\n     - ``{clock}`` ({edge})\n     - {length}\n"
              f"     - {'yes' if length % 2 else 'no'}")
    for index, (clock, edge, length) in sorted(top.items()):
        print(f"   * - {index}\n     - ``{clock}`` ({edge})\n     - {length}\n"
              f"     - {'yes' if length % 2 else 'no'}")
    flops = 8 * sum(c[2] for c in tile.values()) + sum(c[2] for c in top.values())
    print(f"\n{len(tile)} chains a tile with {sum(c[2] for c in tile.values())} flops, "
          f"{len(top)} top chains with {sum(c[2] for c in top.values())}, "
          f"{flops} in the block; longest {max(c[2] for c in list(tile.values()) + list(top.values()))}",
          file=sys.stderr)


if __name__ == "__main__":
    main()
