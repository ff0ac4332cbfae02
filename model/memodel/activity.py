# Block activity

import numpy as np

BLOCK = 16


def block_activity(picture):
    height, width = picture.shape
    rows, columns = height // BLOCK, width // BLOCK
    if (rows * BLOCK, columns * BLOCK) != (height, width):
        raise ValueError(f"picture of {width}x{height} does not hold whole 16x16 blocks")

    # gather the 256 pixels of every block as stored, padding lines included
    pixels = picture.astype(np.int64).reshape(rows, BLOCK, columns, BLOCK).transpose(0, 2, 1, 3)
    pixels = pixels.reshape(rows, columns, BLOCK * BLOCK)

    total = pixels.sum(axis=-1)
    mean = (total + 128) >> 8
    activity = np.abs(pixels - mean[..., None]).sum(axis=-1)
    return {"sum": total, "mean": mean, "activity": activity}


def frame_activity(pictures, geometry):
    # the current blocks of the full step (padded top rung) and of the lower-rung steps
    result = {0: block_activity(pictures["top"])}
    for number in geometry.rungs:
        result[number] = block_activity(pictures[number])
    return result
