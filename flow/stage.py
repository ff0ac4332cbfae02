#!/usr/bin/env python3
"""Content-keyed build stage"""
import hashlib
import subprocess
import sys
import time
from pathlib import Path


def usage():
    sys.exit("usage: stage.py NAME --in FILE... --out FILE... -- COMMAND...")


def main():
    args = sys.argv[1:]
    if len(args) < 2 or "--" not in args:
        usage()
    name = args[0]
    split = args.index("--")
    spec, command = args[1:split], args[split + 1:]
    inputs, outputs, mode = [], [], None
    for item in spec:
        if item in ("--in", "--out"):
            mode = item
        elif mode == "--in":
            inputs.append(item)
        elif mode == "--out":
            outputs.append(item)
        else:
            usage()

    # hash the inputs' content and the command line
    digest = hashlib.sha256(" ".join(command).encode())
    for path in sorted(set(inputs)):
        p = Path(path)
        if not p.is_file():
            sys.exit("stage %s: input %s is missing" % (name, path))
        digest.update(path.encode() + b"\0" + p.read_bytes())
    key = digest.hexdigest()

    # keep the stamp beside the first output, so builds in different folders keep their own
    stamp = Path(outputs[0] + ".stage") if outputs else Path("build/stamps") / (name + ".sha256")
    if stamp.is_file() and stamp.read_text().strip() == key and all(Path(o).exists() for o in outputs):
        print("stage %s: up to date" % name, flush=True)
        return

    print("stage %s: running" % name, flush=True)
    stamp.unlink(missing_ok=True)
    start = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        sys.exit("stage %s: failed with exit code %d" % (name, result.returncode))
    missing = [o for o in outputs if not Path(o).exists()]
    if missing:
        sys.exit("stage %s: outputs missing: %s" % (name, " ".join(missing)))
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(key + "\n")
    print("stage %s: done in %.0f s" % (name, time.time() - start), flush=True)


if __name__ == "__main__":
    main()
