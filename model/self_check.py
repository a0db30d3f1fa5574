"""Reference model self-check"""

import sys
import time

import numpy as np

from .pixels import REFERENCE_ORIGIN, Lfsr, draw_superblock, extreme_superblock
from .search import (
    CANDIDATES, PARTITION_PIECES, SHAPES, partition_sums, region_of, regions,
    result_beats, result_order, search, unpack, vector,
)
from .streams import reference_beats, source_beats

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
        print(f"  FAIL {message}", flush=True)


def check_lfsr():
    lfsr = Lfsr(1)
    period = 0
    while True:
        lfsr.shift()
        period += 1
        if lfsr.state == 1 or period > 0x10000:
            break
    check(period == 0xFFFF, f"LFSR period {period}, expected 65535")

    first = " ".join(f"{value:02x}" for value in Lfsr(1).pixels(8))
    print(f"  period {period}, first pixels of seed 1: {first}")


def check_order(rows):
    order = result_order(rows)
    region_count = len(regions(rows))
    check(len(order) == 3741, f"R={rows}: {len(order)} results, expected 3741")

    # Walk order of the regions
    for index, (x0, y0) in enumerate(regions(rows)):
        check(region_of(x0, y0, rows) == index, f"R={rows}: region {index} out of walk order")
    check([entry[0] for entry in order] == sorted(entry[0] for entry in order), f"R={rows}: regions interleave")

    # Every instance and partition exactly once
    shapes = [(code, x, y) for _, _, code, x, y, kind in order if kind is None]
    partitions = [(code, x, y, kind) for _, _, code, x, y, kind in order if kind is not None]
    expected = sum((128 // width) * (128 // height) for width, height in SHAPES.values())
    check(len(shapes) == len(set(shapes)) == expected == 3401, f"R={rows}: {len(set(shapes))} shape instances")
    check(len(partitions) == len(set(partitions)) == 340, f"R={rows}: {len(set(partitions))} partitions")

    # Group membership and order inside each group
    height = 2 * rows
    previous = None
    for region, group, code, x, y, kind in order:
        width, depth = SHAPES[code]
        x0, y0 = regions(rows)[region]
        right, bottom = x + width - 1, y + depth - 1
        in_slice = x // 16 == right // 16 and y // rows == bottom // rows
        in_region = x // 64 == right // 64 and y // height == bottom // height
        member = {1: in_slice, 2: in_region and not in_slice, 3: not in_region, 4: kind is not None}[group]
        check(member and (kind is not None) == (group == 4), f"R={rows}: shape {code} at ({x}, {y}) in group {group}")
        check(region_of(right, bottom, rows) == region, f"R={rows}: shape {code} at ({x}, {y}) in region {region}")
        tile = 4 * ((y - y0) // rows) + (x - x0) // 16 if group == 1 else 0
        key = (region, group, tile, code, y, x, -1 if kind is None else kind)
        check(previous is None or key > previous, f"R={rows}: shape {code} at ({x}, {y}) out of order")
        previous = key

    # Group sizes per region
    counts = np.zeros((region_count, 5), dtype=int)
    for region, group, *_ in order:
        counts[region, group] += 1
    if rows == 8:
        check((counts[:, 1] == 168).all(), "R=8: group 1 is not 168 in every region")
        check((counts[:, 2] == 35).all(), "R=8: group 2 is not 35 in every region")
        check(counts[:, 3].max() == 25, f"R=8: group 3 peaks at {counts[:, 3].max()}")
        check(counts[:, 4].max() == 32, f"R=8: group 4 peaks at {counts[:, 4].max()}")
    print(f"  R={rows}: groups per region, max {counts[:, 1:].max(axis=0).tolist()}, min {counts[:, 1:].min(axis=0).tolist()}")


def check_extreme(rows):
    source, reference = extreme_superblock()
    beats = result_beats(source, reference, rows, 9)
    widest = 0
    for beat in beats:
        fields = unpack(beat)
        if fields["partition"]:
            size = SHAPES[fields["code"]][0]
            area = size * size
            check((fields["dx"], fields["dy"]) == (0, 0), "partition carries a vector")
        else:
            width, height = SHAPES[fields["code"]]
            area = width * height
            check((fields["dx"], fields["dy"]) == (-32, -8), "tie did not keep walk index 0")
        check(fields["sad"] == 255 * area, f"sum {fields['sad']} for area {area}")
        check(fields["tag"] == 9 and fields["zero"] == 0, "tag or zero field")
        widest = max(widest, fields["sad"])
    check(widest == 4177920, f"widest sum {widest}, expected 4177920")
    print(f"  R={rows}: widest sum {widest}")


def direct_minimum(source, reference, x, y, width, height):
    top, left = REFERENCE_ORIGIN
    block = source[y:y + height, x:x + width].astype(int)
    best, winner, hits = None, None, 0
    for index in range(CANDIDATES):
        dx, dy = vector(index)
        window = reference[y + dy + top:y + dy + top + height, x + dx + left:x + dx + left + width]
        sad = int(np.abs(block - window).sum())
        if best is None or sad < best:
            best, winner, hits = sad, index, 0
        hits += sad == best
    return best, winner, hits


def check_search(seed, mask):
    generator = np.random.default_rng(seed)
    source, reference = draw_superblock(Lfsr(seed), mask)
    minima = search(source, reference)
    direct = {}
    tied = 0
    for code, (width, height) in SHAPES.items():
        picks = {(0, 0), (128 - width, 128 - height)}
        picks.add((width * generator.integers(128 // width), height * generator.integers(128 // height)))
        for x, y in picks:
            sad, winner = minima[code][0][y // height, x // width], minima[code][1][y // height, x // width]
            best, first, hits = direct_minimum(source, reference, x, y, width, height)
            direct[code, x, y] = best
            tied += hits > 1
            check((sad, winner) == (best, first), f"seed {seed} mask {mask:#x}: shape {code} at ({x}, {y})")

    # Partition sums from direct minima
    for code, (quarter, wide, tall) in PARTITION_PIECES.items():
        size = SHAPES[code][0]
        half = size // 2
        piece = {}
        for piece_code, left, top in [
            (quarter, 0, 0), (quarter, half, 0), (quarter, 0, half), (quarter, half, half),
            (wide, 0, 0), (wide, 0, half), (tall, 0, 0), (tall, half, 0),
        ]:
            width, height = SHAPES[piece_code]
            piece[left, top, width, height] = direct_minimum(source, reference, left, top, width, height)[0]
        q, h, v = SHAPES[quarter], SHAPES[wide], SHAPES[tall]
        expected = [
            piece[(0, 0) + q] + piece[(half, 0) + q] + piece[(0, half) + h],
            piece[(0, 0) + h] + piece[(0, half) + q] + piece[(half, half) + q],
            piece[(0, 0) + q] + piece[(0, half) + q] + piece[(half, 0) + v],
            piece[(0, 0) + v] + piece[(half, 0) + q] + piece[(half, half) + q],
        ]
        check(partition_sums(minima, code, 0, 0) == expected, f"seed {seed}: partitions of square {code}")

    # Fields of every result beat
    for rows in (8, 4):
        beats = result_beats(source, reference, rows, 5)
        for beat, (_, _, code, x, y, kind) in zip(beats, result_order(rows)):
            fields = unpack(beat)
            check((fields["code"], fields["x"], fields["y"]) == (code, x, y), f"R={rows}: position of {code}")
            if kind is None:
                width, height = SHAPES[code]
                winner = int(minima[code][1][y // height, x // width])
                check((fields["dx"], fields["dy"]) == vector(winner), f"R={rows}: vector of {code}")
                check(fields["sad"] == minima[code][0][y // height, x // width], f"R={rows}: sum of {code}")
                check(fields["partition"] == 0 and fields["kind"] == 0, f"R={rows}: kind of {code}")
            else:
                check(fields["sad"] == partition_sums(minima, code, x, y)[kind], f"R={rows}: partition {code}")
                check(fields["partition"] == 1 and fields["kind"] == kind, f"R={rows}: kind of partition")

    print(f"  seed {seed} mask {mask:#04x}: {len(direct)} instances against a direct search, {tied} with tied minima")
    return tied


def check_source_stream(source, rows):
    pixels, tuser, tlast = source_beats(source, rows, 6)
    check(len(pixels) == 1024, f"R={rows}: {len(pixels)} source beats")
    rebuilt = np.zeros_like(source)
    beat = 0
    for x0, y0 in regions(rows):
        for row in range(2 * rows):
            for column in range(4):
                rebuilt[y0 + row, x0 + 16 * column:x0 + 16 * column + 16] = pixels[beat]
                beat += 1
    check((rebuilt == source).all(), f"R={rows}: source beats do not rebuild the source")
    check(tuser[0] == 13 and (tuser[1:] == 12).all(), f"R={rows}: src_tuser")
    check(tlast[-1] == 1 and not tlast[:-1].any(), f"R={rows}: src_tlast")


def check_reference_stream(reference, rows):
    """Replay the beats into four lane windows and compare each candidate"""
    pixels, first, tags = reference_beats(reference, rows, 3)
    expected_count = 16864 * 8 // rows
    check(len(pixels) == expected_count, f"R={rows}: {len(pixels)} reference beats, expected {expected_count}")
    check(first[0] == 1 and not first[1:].any() and (tags == 3).all(), f"R={rows}: ref_first or ref_tag")

    top, left = REFERENCE_ORIGIN
    height = 2 * rows
    beats = iter(pixels)
    compared = 0

    def compare(window, x0, y0, index):
        dx, dy = vector(index)
        for lane in range(4):
            x = x0 + 16 * lane + dx + left
            expected = reference[y0 + dy + top:y0 + dy + top + height, x:x + 16]
            if not (window[lane] == expected).all():
                return False
        return True

    for x0, y0 in regions(rows):
        window = np.zeros((4, height, 16), dtype=np.uint8)
        ok = True

        # Fill enters from the east
        for _ in range(16):
            window[:, :, :-1] = window[:, :, 1:]
            window[:, :, -1] = next(beats)[:, :height]
        ok &= compare(window, x0, y0, 0)

        for row in range(16):
            for position in range(1, 64):
                column = next(beats)[:, :height]
                if row % 2 == 0:
                    window[:, :, :-1] = window[:, :, 1:]
                    window[:, :, -1] = column
                else:
                    window[:, :, 1:] = window[:, :, :-1].copy()
                    window[:, :, 0] = column
                ok &= compare(window, x0, y0, row * 64 + position)
            if row < 15:
                for half in (0, 1):
                    rows_of_half = slice(half * rows, (half + 1) * rows)
                    block = window[:, rows_of_half]
                    block[:, :-1] = block[:, 1:].copy()
                    block[:, -1] = next(beats)
                    window[:, rows_of_half] = block
                ok &= compare(window, x0, y0, (row + 1) * 64)
        compared += 1
        check(ok, f"R={rows}: reference window wrong in region at ({x0}, {y0})")

    check(next(beats, None) is None, f"R={rows}: reference beats left over")
    print(f"  R={rows}: {len(pixels)} reference beats replayed over {compared} regions")


def main():
    start = time.monotonic()

    print("LFSR", flush=True)
    check_lfsr()

    print("result order", flush=True)
    for rows in (8, 4):
        check_order(rows)

    print("all-0 source against all-255 reference", flush=True)
    for rows in (8, 4):
        check_extreme(rows)

    print("search against a direct search", flush=True)
    check_search(3, 0xFF)
    check(check_search(4, 0x01) > 0, "no tied minima in the tie case")

    print("streams", flush=True)
    source, reference = draw_superblock(Lfsr(11))
    for rows in (8, 4):
        check_source_stream(source, rows)
        check_reference_stream(reference, rows)

    elapsed = time.monotonic() - start
    if failures:
        print(f"self-check FAILED, {len(failures)} errors in {elapsed:.1f} s")
        return 1
    print(f"self-check passed in {elapsed:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
