# Luma and pyramid

import numpy as np


def luma(samples):
    samples = np.asarray(samples, dtype=np.int32)
    return np.minimum((samples + 2) >> 2, 255).astype(np.uint8)


def pad_top(active, geometry):
    rows = geometry.top_hp - active.shape[0]
    return np.concatenate([active, np.repeat(active[-1:], rows, axis=0)])


def halve(picture):
    quad = picture.astype(np.int32)
    total = quad[0::2, 0::2] + quad[0::2, 1::2] + quad[1::2, 0::2] + quad[1::2, 1::2]
    return ((total + 2) >> 2).astype(np.uint8)


def pad_rung(active, height):
    rows = height - active.shape[0]
    return np.concatenate([active, np.repeat(active[-1:], rows, axis=0)])


def build_pictures(samples, geometry):
    from .scaler import scale

    active = luma(samples)
    if active.shape != (geometry.top_h, geometry.top_w):
        raise ValueError(f"frame is {active.shape}, expected {(geometry.top_h, geometry.top_w)}")

    top = pad_top(active, geometry)
    l1 = halve(top)
    pictures = {"top": top, "l1": l1, "l2": halve(l1)}
    for number, rung in geometry.rungs.items():
        pictures[number] = pad_rung(scale(active, rung.numerator, rung.denominator), rung.height)
    return pictures
