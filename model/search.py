"""Motion search and result order"""

from functools import lru_cache

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

# code: (width, height)
SHAPES = {
    0: (4, 4), 1: (4, 8), 2: (8, 4), 3: (8, 8), 4: (16, 4), 5: (16, 8),
    6: (4, 16), 7: (8, 16), 8: (16, 16), 9: (32, 8), 10: (32, 16),
    11: (64, 16), 12: (8, 32), 13: (16, 32), 14: (32, 32), 15: (64, 32),
    16: (16, 64), 17: (32, 64), 18: (64, 64), 19: (128, 64), 20: (64, 128),
    21: (128, 128),
}
CODES = {size: code for code, size in SHAPES.items()}

# square code: (quarter, top or bottom half, left or right half)
PARTITION_PIECES = {
    8: (3, 5, 7),
    14: (8, 10, 13),
    18: (14, 15, 17),
    21: (18, 19, 20),
}

CANDIDATES = 1024
WALK_ROWS = 16
WALK_COLUMNS = 64
SUPERBLOCK = 128


def vector(index):
    row, position = divmod(index, WALK_COLUMNS)
    dx = position - 32 if row % 2 == 0 else 31 - position
    return dx, row - 8


def regions(rows):
    if rows == 8:
        return [(64 * (region % 2), 16 * (region // 2)) for region in range(16)]
    if rows == 4:
        return [(64 * (region // 16), 8 * (region % 16)) for region in range(32)]
    raise ValueError(f"SOURCE_ROWS {rows} is not supported")


def region_of(x, y, rows):
    if rows == 8:
        return 2 * (y // 16) + x // 64
    return 16 * (x // 64) + y // 8


def atom_sums(source, reference):
    """4x4 SADs in walk order, shape (1024, 32, 32)"""
    source = source.astype(np.int16)
    atoms = np.empty((WALK_ROWS, WALK_COLUMNS, 32, 32), dtype=np.int32)
    for row in range(WALK_ROWS):
        # Window column j is the vector dx = j - 32 at dy = row - 8
        band = reference[row:row + SUPERBLOCK].astype(np.int16)
        windows = sliding_window_view(band, SUPERBLOCK, axis=1)
        difference = np.abs(windows - source[:, None, :])
        blocks = difference.reshape(32, 4, WALK_COLUMNS, 32, 4).sum(axis=(1, 4))
        atoms[row] = blocks.transpose(1, 0, 2)

    # Reverse the odd rows to follow the serpentine walk
    atoms[1::2] = atoms[1::2, ::-1]
    return atoms.reshape(CANDIDATES, 32, 32)


def search(source, reference):
    """Per shape code: minimum SAD and winning walk index, indexed [y / h, x / w]"""
    atoms = atom_sums(source, reference)
    minima = {}
    for code, (width, height) in SHAPES.items():
        across, down = width // 4, height // 4
        sums = atoms.reshape(CANDIDATES, 32 // down, down, 32 // across, across).sum(axis=(2, 4))

        # argmin returns the first minimum, which is the earliest walk index
        winner = np.argmin(sums, axis=0)
        sad = np.take_along_axis(sums, winner[None], axis=0)[0]
        minima[code] = (sad, winner)
    return minima


def partition_sums(minima, code, x, y):
    quarter, wide, tall = PARTITION_PIECES[code]
    size = SHAPES[code][0]
    half = size // 2

    def piece(piece_code, left, top):
        width, height = SHAPES[piece_code]
        return int(minima[piece_code][0][top // height, left // width])

    return [
        piece(quarter, x, y) + piece(quarter, x + half, y) + piece(wide, x, y + half),
        piece(wide, x, y) + piece(quarter, x, y + half) + piece(quarter, x + half, y + half),
        piece(quarter, x, y) + piece(quarter, x, y + half) + piece(tall, x + half, y),
        piece(tall, x, y) + piece(quarter, x + half, y) + piece(quarter, x + half, y + half),
    ]


@lru_cache
def result_order(rows):
    """Entries (region, group, code, x, y, kind), kind None for a shape"""
    height = 2 * rows
    region_count = len(regions(rows))
    keyed = []
    for code, (width, depth) in SHAPES.items():
        for y in range(0, SUPERBLOCK, depth):
            for x in range(0, SUPERBLOCK, width):
                right, bottom = x + width - 1, y + depth - 1

                # Complete in the last overlapped region in walk order
                last = max(
                    region_of(column, row, rows)
                    for column in range(x - x % 64, right + 1, 64)
                    for row in range(y - y % height, bottom + 1, height)
                )

                # Classify by slice, region or span
                x0, y0 = regions(rows)[last]
                if x // 16 == right // 16 and y // rows == bottom // rows:
                    tile = 4 * ((y - y0) // rows) + (x - x0) // 16
                    keyed.append(((last, 1, tile, code, y, x), (last, 1, code, x, y, None)))
                elif x // 64 == right // 64 and y // height == bottom // height:
                    keyed.append(((last, 2, 0, code, y, x), (last, 2, code, x, y, None)))
                else:
                    keyed.append(((last, 3, 0, code, y, x), (last, 3, code, x, y, None)))

                if code in PARTITION_PIECES:
                    for kind in range(4):
                        keyed.append(((last, 4, 0, code, y, x, kind), (last, 4, code, x, y, kind)))

    keyed.sort(key=lambda item: item[0])
    order = [entry for _, entry in keyed]
    assert order[-1][0] == region_count - 1
    return order


def pack(sad, dx, dy, x, y, code, kind, partition, tag):
    return (
        sad
        | (dx & 0x3F) << 22
        | (dy & 0x1F) << 28
        | (x // 4) << 33
        | (y // 4) << 38
        | code << 43
        | kind << 48
        | partition << 50
        | tag << 51
    )


def unpack(beat):
    def signed(value, bits):
        return value - (1 << bits) if value >> (bits - 1) else value

    return {
        "sad": beat & 0x3FFFFF,
        "dx": signed(beat >> 22 & 0x3F, 6),
        "dy": signed(beat >> 28 & 0x1F, 5),
        "x": (beat >> 33 & 0x1F) * 4,
        "y": (beat >> 38 & 0x1F) * 4,
        "code": beat >> 43 & 0x1F,
        "kind": beat >> 48 & 0x3,
        "partition": beat >> 50 & 0x1,
        "tag": beat >> 51 & 0xF,
        "zero": beat >> 55,
    }


def result_beats(source, reference, rows, tag):
    minima = search(source, reference)
    beats = []
    for _, _, code, x, y, kind in result_order(rows):
        if kind is None:
            width, height = SHAPES[code]
            sad, winner = minima[code]
            dx, dy = vector(int(winner[y // height, x // width]))
            beats.append(pack(int(sad[y // height, x // width]), dx, dy, x, y, code, 0, 0, tag))
        else:
            total = partition_sums(minima, code, x, y)[kind]
            beats.append(pack(total, 0, 0, x, y, code, kind, 1, tag))
    return beats
