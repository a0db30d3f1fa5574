"""Source and reference beat streams"""

import numpy as np

from .pixels import REFERENCE_ORIGIN
from .search import WALK_COLUMNS, WALK_ROWS, regions, vector

LANES = 4
BEAT_PIXELS = 16
REGION_REFERENCE_BEATS = 1054


def source_beats(source, rows, tag):
    """Pixels (1024, 16), tuser (1024,), tlast (1024,)"""
    height = 2 * rows
    pixels = []
    for x0, y0 in regions(rows):
        block = source[y0:y0 + height, x0:x0 + LANES * BEAT_PIXELS]
        pixels.append(block.reshape(height * LANES, BEAT_PIXELS))
    pixels = np.concatenate(pixels)

    count = len(pixels)
    tuser = np.full(count, tag << 1, dtype=np.int64)
    tuser[0] |= 1
    tlast = np.zeros(count, dtype=np.int64)
    tlast[-1] = 1
    return pixels, tuser, tlast


def reference_plan(rows):
    """Beats of one region relative to (x0, y0) as (is_row, x, y, candidate)

    A column beat holds pixel p at (x + 16c, y + p), a row beat at
    (x + 16c + p, y). The candidate is the walk index that the beat
    completes, or -1.
    """
    plan = []

    # Fill columns
    for column in range(16):
        plan.append((False, -32 + column, -8, 0 if column == 15 else -1))

    # Steps and vertical moves
    for row in range(WALK_ROWS):
        for position in range(1, WALK_COLUMNS):
            index = row * WALK_COLUMNS + position
            dx, dy = vector(index)
            x = dx + 15 if row % 2 == 0 else dx
            plan.append((False, x, dy, index))
        if row < WALK_ROWS - 1:
            index = (row + 1) * WALK_COLUMNS
            dx, dy = vector(index)
            plan.append((True, dx, dy + rows - 1, -1))
            plan.append((True, dx, dy + 2 * rows - 1, index))

    assert len(plan) == REGION_REFERENCE_BEATS
    return plan


def reference_beats(reference, rows, tag):
    """Pixels (beats, 4, 16), first (beats,), tag (beats,)

    Pixels p >= 2R of a column beat are unused and driven as 0, because
    they can fall outside the reference at R = 4.
    """
    plan = reference_plan(rows)
    is_row = np.array([beat[0] for beat in plan])[:, None, None]
    base_x = np.array([beat[1] for beat in plan])[:, None, None]
    base_y = np.array([beat[2] for beat in plan])[:, None, None]
    lane = np.arange(LANES)[None, :, None]
    pixel = np.arange(BEAT_PIXELS)[None, None, :]

    x = base_x + BEAT_PIXELS * lane + np.where(is_row, pixel, 0)
    y = base_y + np.where(is_row, 0, pixel)
    used = is_row | (pixel < 2 * rows)
    used = np.broadcast_to(used, x.shape)

    pixels = []
    top, left = REFERENCE_ORIGIN
    for x0, y0 in regions(rows):
        row_index = np.where(used, y + y0 + top, 0)
        column_index = np.where(used, x + x0 + left, 0)

        # Guard against numpy wrapping a negative index
        assert 0 <= row_index.min() and row_index.max() < reference.shape[0]
        assert 0 <= column_index.min() and column_index.max() < reference.shape[1]
        pixels.append(np.where(used, reference[row_index, column_index], 0).astype(np.uint8))
    pixels = np.concatenate(pixels)

    count = len(pixels)
    first = np.zeros(count, dtype=np.int64)
    first[0] = 1
    tags = np.full(count, tag, dtype=np.int64)
    return pixels, first, tags
