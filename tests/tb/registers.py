HK_ID = 0x000000
ID_VALUE = 0xE11E5DEC
HK_STATUS = 0x000002
HK_RESET = 0x000003
HK_TS_PRESET_LOW = 0x000004
HK_TS_PRESET_HIGH = 0x000005
RESET_BITS = {"slice0": 1 << 0, "slice1": 1 << 1, "slice2": 1 << 2, "slice3": 1 << 3,
              "memory": 1 << 4, "usb": 1 << 5, "dsp": 1 << 6}

SPI_STATUS = 0x000101
SPI_TRANSFER = 0x000102

# converter registers behind the SPI master, as the converter model decodes them
ADC_TEST_MODE = 0x000D
ADC_TEST_TRAIN = 0x07
ADC_CHIP_ID = 0x0001

CAPTURE_BASE = 0x001000
CAP_CONTROL = 0x00
CAP_COMMAND = 0x01
CAP_STATUS = 0x02
CAP_FAULTS = 0x03
CAP_SYNC = 0x20
CAP_OFFSET_SHIFT = 8
CAP_TRAIN = 1 << 0
CAP_CALIBRATE = 1 << 1
CAP_REALIGN = 1 << 2
CAP_TRAINED = 1 << 0
CAP_TRAIN_FAILED = 1 << 2
CAP_OUT_OF_RESET = 1 << 4
CAP_STREAMING = 1 << 6
CAP_ALIGNED = 1 << 7
CAP_CALIBRATING = 1 << 9
CAP_NUMBERING = 1 << 12
CAP_SYNC_ENABLE = 1 << 0
SYNC_CONTROL_DEFAULT = 0x00020400

CORRECTION = 0x002000
CORR_OFFSET = 0x00
CORR_COEFFICIENTS = 0x01
CORR_SWAP = 0x08

CASCADE_BASE = 0x003000
CASCADE_RATIO = CASCADE_BASE + 0
CASCADE_FLUSH = CASCADE_BASE + 1
CASCADE_FLUSH_COUNT = CASCADE_BASE + 5

SOURCE_SOFTWARE, SOURCE_A, SOURCE_B, SOURCE_A_OR_B, SOURCE_B_AFTER_A, SOURCE_EXTERNAL = range(6)

TRIGGER_A = 0x004000
TRIGGER_B = 0x004100
TRIGGER_MODE = 0x0
TRIGGER_POLARITY = 0x1
TRIGGER_LEVEL = 0x2
TRIGGER_HYST = 0x3
MODE_EDGE = 1

COMBINER = 0x004200
COMBINER_SOURCE = COMBINER + 0x0
COMBINER_HOLDOFF = COMBINER + 0x1
COMBINER_SOFTWARE = COMBINER + 0x2
COMBINER_EXT_OFFSET = COMBINER + 0x3

ACQ = 0x005000
ACQ_COMMAND = ACQ + 0x0
ACQ_PRE = ACQ + 0x1
ACQ_POST = ACQ + 0x2
ACQ_NUM_RECORDS = ACQ + 0x3
ACQ_STATUS = ACQ + 0x4
ACQ_RECORDS_TAKEN = ACQ + 0x5
ACQ_LATE_TRIGGERS = ACQ + 0xC
ACQ_SUSPECT_FIRST = ACQ + 0xD
ACQ_SUSPECT_END = ACQ + 0xE
ACQ_ARM = 1 << 0
ACQ_STOP = 1 << 1
ACQ_SDRAM_READY = 1 << 5
ACQ_SUSPECT_BUSY = 1 << 8
ACQ_SUSPECT_CUT = 1 << 9
# ring full, token staging overflow, unknown write token
ACQ_FAULT_BITS = 1 << 3 | 1 << 4 | 1 << 7
HOST_STATUS = 0x006000

HISTOGRAM = 0x020000
HIST_CONTROL = 0x800
HIST_CONFIG = 0x801
HIST_BASE = 0x802
HIST_LIMIT = 0x803
HIST_STATUS = 0x804
HIST_BINS = range(250, 263)

CRC_BASE = 0x000200
CRC_CONTROL = CRC_BASE + 0x00
CRC_START_LOW = CRC_BASE + 0x01
CRC_START_HIGH = CRC_BASE + 0x02
CRC_PERIOD = CRC_BASE + 0x03
CRC_LENGTH = CRC_BASE + 0x08
CRC_RESULT = CRC_BASE + 0x10
CRC_STAGES = ("capture", "lookup", "correction", "cascade", "memory")


def capture(slice_index, offset):
    return CAPTURE_BASE + 0x100 * slice_index + offset


def missing(what):
    raise NotImplementedError(f"register map of the {what} is not known to the testbench")


def spi_write(commands, slice_index, address, value):
    side = slice_index // 2
    commands.poll(SPI_STATUS, 1 << side, 0, 100000)
    commands.write(SPI_TRANSFER, slice_index << 24 | (address & 0x7FFF) << 8 | (value & 0xFF))
    commands.poll(SPI_STATUS, 1 << side, 0, 100000)


def set_ts_preset(commands, value):
    commands.write(HK_TS_PRESET_LOW, value & 0xFFFFF000, value >> 32)


def sync_offsets(commands):
    commands.add("sync_offsets", CAP_OFFSET_SHIFT, *(f"{capture(s, CAP_CONTROL):x}" for s in range(4)))


def set_correction(commands, offsets, coefficients):
    """Next offset and coefficient set of every slice, swapped in at one flush."""
    for s in range(4):
        base = CORRECTION + 0x100 * s
        commands.write(base + CORR_OFFSET, offsets[s] & 0xFFFF)
        commands.write(base + CORR_COEFFICIENTS, *(int(c) & 0x3FFFF for c in coefficients[s]))
        commands.write(base + CORR_SWAP, 1)
    commands.write(CASCADE_FLUSH, 1)


def set_ratio(commands, ratio):
    commands.write(CASCADE_RATIO, ratio.bit_length() - 1)


def set_record(commands, pre, post):
    commands.write(ACQ_PRE, pre, post)


def set_source(commands, source):
    commands.write(COMBINER_SOURCE, source)


def arm(commands, label=None, records=1):
    commands.write(ACQ_NUM_RECORDS, records)
    if label:
        commands.mark(label)
    commands.write(ACQ_COMMAND, ACQ_ARM)


def software_trigger(commands):
    commands.write(COMBINER_SOFTWARE, 1)


def fill_time_ns(ratio, pre):
    """Time for PRE outputs and the cascade's support at a ratio, with margin.

    The support counts once: the first output after arming appears half of it later, and
    the other half and 16 outputs are margin.
    """
    from checks import cascade
    return ((pre + 16) * ratio + cascade.support(ratio)) * 1.25 + 3000.0


def record_time_ns(ratio, post):
    """Trigger to end packet: POST outputs, the cascade's support and readout, with margin."""
    from checks import cascade
    return 2 * ((post + 4) * ratio + cascade.support(ratio)) * 1.25 + 20000.0


def software_records(commands, count, ratio, first=0, wait_for_readout=True, pre=16, post=48):
    """Records on software triggers. Without the wait for readout, each trigger still waits
    for the record before it to end and for the 32 outputs before the next region."""
    arm(commands, records=count)
    for index in range(count):
        commands.wait(fill_time_ns(ratio, pre))
        commands.mark(f"software{first + index}")
        software_trigger(commands)
        commands.mark(f"software{first + index}_done")
        if wait_for_readout:
            commands.add("records", first + index + 1, f"{record_time_ns(ratio, post):.0f}")
        else:
            commands.wait(fill_time_ns(ratio, pre) + (post + 32) * ratio * 1.25)


def edge_records(commands, count, level, hysteresis, ratio, pre, post, period_ns):
    """Records on rising edges of trigger A, one edge of the input at least every period_ns."""
    commands.write(TRIGGER_A + TRIGGER_LEVEL, level & 0x1FFFF, hysteresis)
    commands.write(TRIGGER_A + TRIGGER_POLARITY, 0)
    commands.write(TRIGGER_A + TRIGGER_MODE, MODE_EDGE)
    set_source(commands, SOURCE_A)
    for index in range(count):
        arm(commands, f"arm{index}")
        wait = fill_time_ns(ratio, pre) + period_ns + record_time_ns(ratio, post)
        commands.add("records", index + 1, f"{wait:.0f}")


def host_status(commands):
    commands.read(HOST_STATUS, 8)


def reset_domain(commands, domain):
    if domain in ("dsp", "usb"):
        commands.add("post", f"{HK_RESET:x}", f"{RESET_BITS[domain]:x}")
    else:
        commands.write(HK_RESET, RESET_BITS[domain])


def set_crc_windows(commands, start, length, period):
    commands.write(CRC_START_LOW, start & 0xFFFFFFFF, start >> 32, period)
    commands.write(CRC_LENGTH, *([length] * len(CRC_STAGES)))
    commands.write(CRC_CONTROL, 1)


def read_crcs(commands):
    for stage in CRC_STAGES:
        commands.read(crc_status_address(stage))
        commands.read(crc_result_address(stage))


def crc_status_address(stage):
    return CRC_BASE + 0x18 + CRC_STAGES.index(stage)


def crc_result_address(stage):
    return CRC_RESULT + CRC_STAGES.index(stage)


def is_crc_address(address):
    return CRC_BASE <= address < CRC_BASE + 0x100


def histogram(slice_index, offset):
    return HISTOGRAM + 0x1000 * slice_index + offset


def histogram_run(commands, slice_index, base, samples, source=0, shift=0, presets=(), label="histogram_start",
                  bins=HIST_BINS):
    """Count LIMIT samples of each lane and read the bins back.

    presets are (lane, bin, value) set in the bin RAM by the testbench after the clear.
    """
    commands.write(histogram(slice_index, HIST_CONFIG), source | 1 << 4 | shift << 8)
    commands.write(histogram(slice_index, HIST_BASE), base, samples)
    commands.write(histogram(slice_index, HIST_CONTROL), 1 << 2)
    commands.poll(histogram(slice_index, HIST_STATUS), 1 << 2, 0, 20000)
    for lane, bin_index, value in presets:
        commands.add("histogram_preset", slice_index, lane, bin_index, f"{value >> 32:x}", f"{value & 0xFFFFFFFF:x}")
    commands.mark(label)
    commands.write(histogram(slice_index, HIST_CONTROL), 1 << 0)
    commands.expect_error(histogram(slice_index, 2 * bins.start))
    commands.poll(histogram(slice_index, HIST_STATUS), 1 << 1, 1 << 1, samples * 10.0 + 20000)
    for lane in range(2):
        for first in range(bins.start, bins.stop, 4):
            count = min(4, bins.stop - first)
            commands.read(histogram(slice_index, 0x400 * lane + 2 * first), 2 * count)


def histogram_bins(reads, slice_index):
    """Bins of both lanes from the logged reads, zero outside the bins read."""
    import numpy as np
    bins = np.zeros((2, 512), dtype=np.int64)
    seen = 0
    for fields in reads:
        address = int(fields[2], 16)
        offset = address - histogram(slice_index, 0)
        if not 0 <= offset < 0x800 or int(fields[3], 16) != 0:
            continue
        lane, word = offset // 0x400, offset % 0x400
        values = [int(v, 16) for v in fields[4:]]
        for position in range(0, len(values), 2):
            b = (word + position) // 2
            bins[lane][b] = values[position] | (values[position + 1] & 0xF) << 32
            seen += 1
    return bins if seen >= 2 * len(HIST_BINS) else None
