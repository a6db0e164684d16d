#!/usr/bin/env python3
"""Run a flow stage unless its stamp holds the digest of its inputs."""

import hashlib
import os
import pathlib
import subprocess
import sys


def digest(inputs, command):
    hasher = hashlib.sha256()
    for name in inputs:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stamp: input {name} is missing")
        hasher.update(name.encode() + b"\0")
        hasher.update(path.read_bytes())
    hasher.update("\0".join(command).encode())
    return hasher.hexdigest()


def dry_run():
    """make -n (--dry-run, --just-print, --recon) puts n among the single-letter flags of MAKEFLAGS"""
    words = os.environ.get("MAKEFLAGS", "").split()
    return bool(words) and not words[0].startswith("-") and "n" in words[0]


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 3 or arguments[1] != "--inputs" or "--" not in arguments:
        sys.exit("usage: stamp.py STAMP --inputs FILE... -- COMMAND...")
    split = arguments.index("--")
    inputs = arguments[2:split]
    command = arguments[split + 1:]
    if not command:
        sys.exit("stamp: no command given")

    stamp = pathlib.Path(arguments[0])
    wanted = digest(sorted(set(inputs)), command)
    if stamp.is_file() and stamp.read_text().strip() == wanted:
        print(f"{stamp}: inputs unchanged")
        return

    # under make -n the stage's sub-make only prints, so the stamp is left as it is
    if dry_run():
        print(f"{stamp}: inputs changed, would run: {' '.join(command)}")
        return

    # TVE_STAMP_MARK=1 records the inputs as built without running the stage,
    # after a stage was finished by hand from the flow's own saved databases
    if os.environ.get("TVE_STAMP_MARK") == "1":
        stamp.parent.mkdir(parents=True, exist_ok=True)
        stamp.write_text(wanted + "\n")
        print(f"{stamp}: marked as built")
        return

    # a failed run leaves no stamp, so the stage runs again next time
    stamp.unlink(missing_ok=True)
    stamp.parent.mkdir(parents=True, exist_ok=True)
    result = subprocess.run(command)
    if result.returncode:
        sys.exit(result.returncode)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
