"""Pixel generator"""

import numpy as np

SOURCE_SHAPE = (128, 128)
REFERENCE_SHAPE = (143, 191)
REFERENCE_ORIGIN = (8, 32)


class Lfsr:
    # Fibonacci LFSR on x^16 + x^14 + x^13 + x^11 + 1, a primitive polynomial
    # listed in "Optimal Design of VLSI Structures with BIST and Reduced
    # Pseudo-Exhaustive Testing", section 2.2.1 Primitive Polynomials.
    def __init__(self, seed):
        if not 1 <= seed <= 0xFFFF:
            raise ValueError(f"seed {seed} outside 1..65535")
        self.state = seed

    def shift(self):
        state = self.state
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        self.state = (state >> 1) | (feedback << 15)

    def pixel(self):
        for _ in range(8):
            self.shift()
        return self.state & 0xFF

    def pixels(self, count, mask=0xFF):
        values = bytearray(count)
        for index in range(count):
            values[index] = self.pixel() & mask
        return np.frombuffer(bytes(values), dtype=np.uint8)


def draw_superblock(lfsr, mask=0xFF):
    # Source raster first, then reference raster, both row by row
    source = lfsr.pixels(SOURCE_SHAPE[0] * SOURCE_SHAPE[1], mask)
    reference = lfsr.pixels(REFERENCE_SHAPE[0] * REFERENCE_SHAPE[1], mask)
    return source.reshape(SOURCE_SHAPE), reference.reshape(REFERENCE_SHAPE)


def extreme_superblock():
    source = np.zeros(SOURCE_SHAPE, dtype=np.uint8)
    reference = np.full(REFERENCE_SHAPE, 255, dtype=np.uint8)
    return source, reference
