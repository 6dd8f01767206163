WRITE, READ, WRITE_SAME, READ_SAME = 0x01, 0x02, 0x03, 0x04
WRITE_REPLY, READ_REPLY, PROTOCOL_ERROR = 0x81, 0x82, 0xEE


def header(opcode, tag, count):
    return (opcode & 0xFF) << 24 | (tag & 0xFF) << 16 | (count & 0xFFFF)


def request(opcode, tag, address, data=(), count=None):
    """Host-to-image words: header, address, then data for writes."""
    if count is None:
        count = len(data) if opcode in (WRITE, WRITE_SAME) else 0
    words = [header(opcode, tag, count), address & 0xFFFFFFFF]
    if opcode in (WRITE, WRITE_SAME):
        words += [int(v) & 0xFFFFFFFF for v in data]
    return words


def status(error_index=None):
    """Reply status word: 0 ok, else bit 0 set and the first failing index in bits 31:16."""
    return 0 if error_index is None else 1 | (error_index & 0xFFFF) << 16


def write_reply(tag, error_index=None):
    return [header(WRITE_REPLY, tag, 1), status(error_index)]


def read_reply(tag, data, error_index=None):
    return [header(READ_REPLY, tag, len(data) + 1)] + [int(v) & 0xFFFFFFFF for v in data] + [status(error_index)]


def protocol_error(offending):
    return [header(PROTOCOL_ERROR, (offending >> 16) & 0xFF, 1), offending & 0xFFFFFFFF]
