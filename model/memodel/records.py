# Host records

import numpy as np

TYPE_VECTOR = 0x1
TYPE_ACTIVITY = 0x2
TYPE_CLOSING = 0xF

FLAG_LOSS = 1
FLAG_PARITY = 2
FLAG_NO_REFERENCE = 4
FLAG_BROKEN = 8

ERROR_PARITY = 1
ERROR_NO_DATA = 2

# reserved bits of an activity record (57:55 and 40:24)
ACTIVITY_ZERO_BITS = (0x7 << 55) | (0x1FFFF << 24)


def pack_vectors(rung, size, quadrant, row, column, vx, vy, sad, errors=0):
    fields = [np.asarray(value).astype(np.int64).astype(np.uint64)
              for value in (rung, size, quadrant, row, column, vx, vy, sad, errors)]
    rung, size, quadrant, row, column, vx, vy, sad, errors = fields
    mask9 = np.uint64(0x1FF)
    return ((np.uint64(TYPE_VECTOR) << np.uint64(60))
            | (rung << np.uint64(58)) | (size << np.uint64(57)) | (quadrant << np.uint64(55))
            | (row << np.uint64(48)) | (column << np.uint64(41))
            | ((vx & mask9) << np.uint64(32)) | ((vy & mask9) << np.uint64(23))
            | ((errors & np.uint64(3)) << np.uint64(16)) | sad)


def pack_activity(rung, row, column, mean, activity):
    fields = [np.asarray(value).astype(np.int64).astype(np.uint64) for value in (rung, row, column, mean, activity)]
    rung, row, column, mean, activity = fields
    return ((np.uint64(TYPE_ACTIVITY) << np.uint64(60)) | (rung << np.uint64(58))
            | (row << np.uint64(48)) | (column << np.uint64(41))
            | ((mean & np.uint64(0xFF)) << np.uint64(16)) | (activity & np.uint64(0xFFFF)))


def pack_closing(flags, rows, count, latency=0, overwrite=False, no_data=False):
    return ((TYPE_CLOSING << 60) | (flags << 56) | (rows << 49) | (int(overwrite) << 48)
            | (int(no_data) << 47) | (count << 24) | min(latency, 0xFFFFFF))


def signed9(value):
    return value - 512 if value & 0x100 else value


def unpack(word):
    word = int(word)
    kind = word >> 60
    if kind == TYPE_CLOSING:
        return {"type": kind, "flags": (word >> 56) & 0xF, "rows": (word >> 49) & 0x7F,
                "overwrite": (word >> 48) & 1, "no_data": (word >> 47) & 1,
                "count": (word >> 24) & 0x7FFFFF, "latency": word & 0xFFFFFF}
    if kind == TYPE_ACTIVITY:
        return {"type": kind, "rung": (word >> 58) & 3, "row": (word >> 48) & 0x7F,
                "column": (word >> 41) & 0x7F, "zero": word & ACTIVITY_ZERO_BITS,
                "mean": (word >> 16) & 0xFF, "activity": word & 0xFFFF}
    return {"type": kind, "rung": (word >> 58) & 3, "size": (word >> 57) & 1,
            "quadrant": (word >> 55) & 3, "row": (word >> 48) & 0x7F,
            "column": (word >> 41) & 0x7F, "vx": signed9((word >> 32) & 0x1FF),
            "vy": signed9((word >> 23) & 0x1FF), "zero": (word >> 18) & 0x1F,
            "errors": (word >> 16) & 3, "sad": word & 0xFFFF}


def format_words(words):
    return "".join(f"{int(word):016x}\n" for word in words)


def parse_words(text):
    return [int(line, 16) for line in text.split()]
