import zlib

import numpy as np

POLYNOMIAL = 0xEDB88320
LANES = 8
WIDTHS = {"capture": 16, "lookup": 16, "correction": 17, "cascade": 16, "memory": 32}
FULL_RATE = ("capture", "lookup", "correction")


def crc32_register(bits, register=0xFFFFFFFF):
    """Bit-serial register update, data bit 0 first; returns the register (not inverted)."""
    for bit in bits:
        feedback = (register ^ int(bit)) & 1
        register >>= 1
        if feedback:
            register ^= POLYNOMIAL
    return register


def bit_stream(values, width):
    values = (np.asarray(values, dtype=np.int64).reshape(-1) & ((1 << width) - 1)).astype(np.uint64)
    shifts = np.arange(width, dtype=np.uint64)
    return ((values[:, None] >> shifts[None, :]) & np.uint64(1)).astype(np.uint8).reshape(-1)


def crc32_samples(values, width, register=0xFFFFFFFF):
    """CRC-32 of samples in order, each sample's width bits LSB first. Returns the final (inverted) CRC."""
    bits = bit_stream(values, width)
    whole = len(bits) // 8 * 8
    packed = np.packbits(bits[:whole], bitorder="little").tobytes()
    register = zlib.crc32(packed, register ^ 0xFFFFFFFF) ^ 0xFFFFFFFF
    register = crc32_register(bits[whole:], register)
    return register ^ 0xFFFFFFFF


def windows(timestamps, values, width, start, length, period=0, full_rate=False):
    """Latched CRCs of a stage: [(first timestamp, crc)] per window.

    Window k opens at the first sample with timestamp >= start + k * period that comes
    after the stage is free again, and closes after length samples (at least 1). A
    full-rate stage is free from the eighth DSP clock after the one holding the window's
    last sample, the other stages from the sample after it. With period 0 only window 0
    is taken. A window still open at the end of the data is not reported.
    """
    timestamps = np.asarray(timestamps, dtype=np.int64)
    values = np.asarray(values)
    length = max(int(length), 1)
    result = []
    position = 0
    free = None
    k = 0
    while True:
        target = start + k * period
        if free is not None:
            target = max(target, free)
        index = position + int(np.searchsorted(timestamps[position:], target, side="left"))
        if index + length > len(values):
            break
        opened, last = int(timestamps[index]), int(timestamps[index + length - 1])
        result.append((opened, crc32_samples(values[index:index + length], width)))
        position = index + length
        if period <= 0 or position >= len(timestamps):
            break
        k += 1
        free = (last // LANES + 8) * LANES if full_rate else last + 1
    return result
