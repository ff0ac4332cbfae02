# Picture geometry

from dataclasses import dataclass

RUNG_RATIOS = {1: (2, 3), 2: (1, 2), 3: (1, 3)}
RUNG_NAMES = {0: "1080p", 1: "720p", 2: "540p", 3: "360p"}

FULL_SIZE = (1920, 1080)
SHORT_SIZE = (192, 108)


def ceil16(value):
    return (value + 15) // 16 * 16


@dataclass(frozen=True)
class Rung:
    number: int
    numerator: int
    denominator: int
    width: int
    active_height: int
    height: int

    @property
    def block_columns(self):
        return self.width // 16

    @property
    def block_rows(self):
        return self.height // 16


class Geometry:
    def __init__(self, top_w, top_h):
        if top_h % 6:
            raise ValueError(f"TOP_H {top_h} is not a multiple of 6")

        # Every rung width must hold whole 16-pixel blocks, which needs a multiple of 96.
        if top_w % 96:
            raise ValueError(f"TOP_W {top_w} is not a multiple of 96")

        self.top_w = top_w
        self.top_h = top_h
        self.top_hp = ceil16(top_h)
        self.block_columns = top_w // 16
        self.block_rows = self.top_hp // 16
        self.l1_w, self.l1_h = top_w // 2, self.top_hp // 2
        self.l2_w, self.l2_h = top_w // 4, self.top_hp // 4

        self.rungs = {}
        for number, (numerator, denominator) in RUNG_RATIOS.items():
            active = top_h * numerator // denominator
            self.rungs[number] = Rung(number, numerator, denominator,
                                      top_w * numerator // denominator,
                                      active, ceil16(active))

    @property
    def vector_blocks(self):
        return self.block_columns * self.block_rows + sum(
            rung.block_columns * rung.block_rows for rung in self.rungs.values())

    def __repr__(self):
        return f"Geometry({self.top_w}, {self.top_h})"
