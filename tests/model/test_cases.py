# Frozen test sets

import json
import os
import shutil
import subprocess
import sys

import pytest

from conftest import ROOT
from memodel.records import FLAG_NO_REFERENCE, TYPE_ACTIVITY, TYPE_VECTOR, unpack
from memodel.sequence import frame_name, verify_hashes

SHORT = ROOT / "tests" / "cases" / "short"
FULL_MANIFEST = ROOT / "tests" / "cases" / "full" / "manifest.json"
FULL_CASES = ROOT / "build" / "quality" / "full"
TOOLS = ROOT / "model" / "tools"


def manifest(path):
    if not path.exists():
        pytest.fail(f"{path} is missing")
    return json.loads(path.read_text())


def short_sequences():
    return manifest(SHORT / "manifest.json")["sequences"]


def test_short_set_is_frozen():
    sequences = short_sequences()
    assert len(sequences) >= 6
    for entry in sequences:
        print(f"checking {entry['name']}")
        assert verify_hashes(SHORT / entry["name"], entry["sha256"]) == []
    assert any(json.loads((SHORT / entry["name"] / "sequence.json").read_text())["broken"]
               for entry in sequences)


def test_hash_check_catches_a_changed_sample(tmp_path):
    entry = short_sequences()[0]
    copy = tmp_path / entry["name"]
    shutil.copytree(SHORT / entry["name"], copy)
    path = copy / frame_name(1)
    data = bytearray(path.read_bytes())
    data[0:3] = b"3ff" if data[0:3] != b"3ff" else b"000"
    path.write_bytes(bytes(data))
    assert verify_hashes(copy, entry["sha256"]) == [f"{frame_name(1)} changed"]
    path.unlink()
    assert verify_hashes(copy, entry["sha256"]) == [f"{frame_name(1)} missing"]


def test_generator_reproduces_the_short_set(tmp_path):
    result = subprocess.run([sys.executable, str(TOOLS / "gen_sequences.py"),
                             "--from-manifest", str(SHORT / "manifest.json"), "--out", str(tmp_path)],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


def test_expected_records_match_the_model():
    result = subprocess.run([sys.executable, str(TOOLS / "gen_expected.py"), "--cases", str(SHORT), "--check"],
                            capture_output=True, text=True, timeout=300)
    print(result.stdout)
    assert result.returncode == 0, result.stdout + result.stderr


def test_expected_files_close_every_frame():
    for entry in short_sequences():
        description = json.loads((SHORT / entry["name"] / "sequence.json").read_text())
        for variant in "AB":
            words = (SHORT / entry["name"] / f"expected_{variant}.hex").read_text().split()
            records = [unpack(int(word, 16)) for word in words]
            closing = [index for index, record in enumerate(records) if record["type"] == 0xF]
            assert len(closing) == description["frames"] and closing[-1] == len(records) - 1
            start = 0
            for index in closing:
                assert records[index]["count"] == index - start
                assert_blocks(records[start:index], variant, records[index]["flags"] & FLAG_NO_REFERENCE)
                start = index + 1


def assert_blocks(records, variant, standalone):
    # a frame without a reference holds activity records only, any other whole blocks
    if standalone:
        assert all(record["type"] == TYPE_ACTIVITY for record in records)
        return
    size = 2 if variant == "A" else 6
    assert len(records) % size == 0
    for start in range(0, len(records), size):
        block = records[start:start + size]
        assert [record["type"] for record in block] == [TYPE_VECTOR] * (size - 1) + [TYPE_ACTIVITY]
        assert [record["size"] for record in block[:-1]] == [0] + [1] * (size - 2)
        assert len({(record["rung"], record["row"], record["column"]) for record in block}) == 1


def test_command_line_run(tmp_path):
    entry = short_sequences()[0]
    output = tmp_path / "records.hex"
    environment = dict(os.environ, PYTHONPATH=str(ROOT / "model"))
    result = subprocess.run([sys.executable, "-m", "memodel", "run", "--seq", str(SHORT / entry["name"]),
                             "--variant", "B", "--out", str(output)],
                            capture_output=True, text=True, timeout=300, env=environment)
    print(result.stderr)
    assert result.returncode == 0, result.stderr
    assert output.read_text() == (SHORT / entry["name"] / "expected_B.hex").read_text()


@pytest.mark.full
def test_full_set_is_frozen():
    sequences = manifest(FULL_MANIFEST)["sequences"]
    assert len(sequences) >= 8
    folder = os.environ.get("ME_FULL_CASES", str(FULL_CASES))
    for entry in sequences:
        print(f"checking {entry['name']}", flush=True)
        assert verify_hashes(os.path.join(folder, entry["name"]), entry["sha256"]) == []
