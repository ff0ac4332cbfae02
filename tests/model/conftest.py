# Model test setup

import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))


def pytest_configure(config):
    config.addinivalue_line("markers", "full: full-size frozen-set check, run by make quality")


@pytest.fixture
def root():
    return ROOT


def ten_bit(picture):
    return np.asarray(picture, dtype=np.int32) * 4


def texture(height, width, seed):
    return np.random.default_rng(seed).integers(0, 256, (height, width)).astype(np.uint8)


def smooth_texture(height, width, seed, radius=4):
    picture = np.random.default_rng(seed).integers(0, 256, (height + 8 * radius, width + 8 * radius))

    # blur twice with a box filter and stretch back to 8 bits
    for axis in (0, 1, 0, 1):
        total = np.cumsum(picture, axis=axis)
        size = 2 * radius + 1
        picture = (np.take(total, range(size, total.shape[axis]), axis=axis)
                   - np.take(total, range(0, total.shape[axis] - size), axis=axis))
    picture = picture[:height, :width].astype(float)
    picture = (picture - picture.min()) * 255 / (picture.max() - picture.min())
    return picture.astype(np.uint8)


def pytest_collection_modifyitems(config, items):
    if "full" in (config.option.markexpr or ""):
        return

    # leave the full-size check to make quality, and say so in the summary
    full = [item for item in items if item.get_closest_marker("full")]
    if full:
        config.hook.pytest_deselected(items=full)
        items[:] = [item for item in items if not item.get_closest_marker("full")]
