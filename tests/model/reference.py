import numpy as np

HALFBAND_SCALE = 1 << 18
CRC_POLYNOMIAL = 0xEDB88320
RATIOS = tuple(1 << k for k in range(3, 13))


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(int(value), low), high)


def round_half_up(value, shift):
    return (int(value) + (1 << (shift - 1))) >> shift


def crc32_bits(values, width):
    register = 0xFFFFFFFF
    for value in values:
        for bit in range(width):
            feedback = (register ^ (int(value) >> bit)) & 1
            register >>= 1
            if feedback:
                register ^= CRC_POLYNOMIAL
    return register ^ 0xFFFFFFFF


def correction_fir(x, t0, coefficients):
    # coefficients indexed by k + 3
    y = []
    for i in range(3, len(x) - 3):
        slice_index = (t0 + i) % 4
        total = sum(int(coefficients[slice_index][k + 3]) * int(x[i + k]) for k in range(-3, 4))
        y.append(saturate(round_half_up(total, 16), 17))
    return t0 + 3, y


def halfband_stage(first, samples, side):
    n = len(side)
    reach = 2 * n - 1
    last = first + len(samples) - 1
    j_first = -((-(first + reach)) // 2)
    j_last = (last - reach) // 2
    outputs = []
    for j in range(j_first, j_last + 1):
        centre = 2 * j - first
        total = (1 << 17) * int(samples[centre])
        for p in range(1, n + 1):
            total += int(side[p - 1]) * (int(samples[centre + 2 * p - 1]) + int(samples[centre - 2 * p + 1]))
        outputs.append(saturate(round_half_up(total, 18), 17))
    return j_first, outputs


def stage_sets(ratio, hba, hbb, hbc):
    levels = ratio.bit_length() - 1
    return [hba] + [hbb] * (levels - 2) + [hbc]


def cascade(y, t0, ratio, hba, hbb, hbc):
    first, samples = t0, list(y)
    for side in stage_sets(ratio, hba, hbb, hbc):
        first, samples = halfband_stage(first, samples, side)
    return first, [saturate(value, 16) for value in samples]


def support_half_width(ratio, hba, hbb, hbc):
    return sum((2 * len(side) - 1) << stage for stage, side in enumerate(stage_sets(ratio, hba, hbb, hbc)))


def halfband_impulse(side):
    n = len(side)
    taps = np.zeros(4 * n - 1)
    taps[2 * n - 1] = 0.5
    for p in range(1, n + 1):
        taps[2 * n - 1 + 2 * p - 1] = side[p - 1] / HALFBAND_SCALE
        taps[2 * n - 1 - 2 * p + 1] = side[p - 1] / HALFBAND_SCALE
    return taps


def cascade_magnitude(ratio, hba, hbb, hbc, points_per_output):
    # equivalent full-rate response
    size = ratio * points_per_output
    magnitude = np.ones(size)
    for stage, side in enumerate(stage_sets(ratio, hba, hbb, hbc)):
        step = 1 << stage
        spectrum = np.abs(np.fft.rfft(halfband_impulse(side), size // step))
        full = np.concatenate([spectrum, spectrum[-2:0:-1]])
        magnitude *= np.tile(full, step)
    return magnitude


def edge_events(t0, y, level, hyst, polarity):
    events = []
    armed = False
    for i, value in enumerate(y):
        value = int(value)
        if polarity == 0:
            if armed and value >= level:
                events.append(t0 + i)
                armed = False
            if value < level - hyst:
                armed = True
        else:
            if armed and value <= level:
                events.append(t0 + i)
                armed = False
            if value > level + hyst:
                armed = True
    return events


def window_events(t0, y, low, high, polarity):
    events = []
    inside = [low <= int(value) <= high for value in y]
    for i in range(1, len(y)):
        if polarity == 0 and inside[i] and not inside[i - 1]:
            events.append(t0 + i)
        if polarity == 1 and inside[i - 1] and not inside[i]:
            events.append(t0 + i)
    return events


def pulse_events(t0, y, level, polarity, width, width_mode):
    meets = [(int(value) >= level) if polarity == 0 else (int(value) <= level) for value in y]
    events = []
    run = None
    for i in range(len(y)):
        if meets[i]:
            if run is not None:
                run += 1
                if width_mode == 0 and run == width + 1:
                    events.append(t0 + i)
        else:
            if width_mode == 1 and run is not None and 1 <= run <= width - 1:
                events.append(t0 + i)
            run = 0
    return events


def earliest_per_clock(timestamps):
    first = {}
    for t in timestamps:
        first.setdefault(t // 8, t)
        first[t // 8] = min(first[t // 8], t)
    return sorted(first.values())


def slice_streams(full_rate_words):
    words = [int(w) for w in full_rate_words]
    return [words[s::4] for s in range(4)]


def segment_outputs(full_rate_words, t0, start, stop, ratio, hba, hbb, hbc,
                    offsets=(0, 0, 0, 0), coefficients=None, tables=None):
    # one segment of x clocks
    if coefficients is None:
        coefficients = [[0, 0, 0, 65536, 0, 0, 0]] * 4
    x_first = t0 + 8 * start
    x = []
    for n in range(8 * start, 8 * stop):
        s = (t0 + n) % 4
        code = int(full_rate_words[n]) & 0x3FFF
        corr = code << 2 if tables is None else int(tables[s][code])
        x.append(corr - 32768 - offsets[s])
    y_first, y = correction_fir(x, x_first, coefficients)
    keep_first = x_first + 8
    keep_last = t0 + 8 * (stop - 1) - 1
    y = y[keep_first - y_first:keep_last - y_first + 1]
    j0, out = cascade(y, keep_first, ratio, hba, hbb, hbc)
    return keep_first, y, j0, out


def paired_words(outputs, j_first, length):
    # unwritten halves are zero
    if length <= 0:
        return []
    words = []
    for p in range(j_first // 2, (j_first + length - 1) // 2 + 1):
        low = outputs.get(2 * p, 0) & 0xFFFF
        high = outputs.get(2 * p + 1, 0) & 0xFFFF
        words.append(low | (high << 16))
    return words
