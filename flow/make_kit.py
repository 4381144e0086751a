#!/usr/bin/env python3
import argparse
import gzip
import os
import shutil
import sys
from pathlib import Path

WITHDRAWN = "fakeram7_256x256"


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="surrogateescape") as handle:
        return handle.read()


def write_text(path, text):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "wt", errors="surrogateescape") as handle:
        handle.write(text)


def is_binary(path):
    if path.suffix == ".gz":
        return False
    with open(path, "rb") as handle:
        return b"\0" in handle.read(8192)


def strip_lists(kit):
    removed = []
    for path in sorted(kit.rglob("*")):
        if not path.is_file() or path.is_symlink():
            continue
        if is_binary(path):
            with open(path, "rb") as handle:
                if WITHDRAWN.encode() in handle.read():
                    sys.exit(f"make_kit: {path} is binary and names {WITHDRAWN}; it cannot be edited here")
            continue
        text = read_text(path)
        if WITHDRAWN not in text:
            continue
        lines = text.splitlines(keepends=True)
        kept = [line for line in lines if WITHDRAWN not in line]
        write_text(path, "".join(kept))
        removed.append(f"{path.relative_to(kit)}: {len(lines) - len(kept)} line(s)")
    return removed


def main():
    parser = argparse.ArgumentParser(description="copy the ASAP7 platform without the withdrawn SRAM shape")
    parser.add_argument("--source", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dest", default="build/kit/asap7")
    args = parser.parse_args()

    source = Path(args.source).resolve()
    dest = Path(args.dest)
    if not (source / "config.mk").is_file():
        sys.exit(f"make_kit: no ASAP7 platform at {source}")

    # build beside the target and swap it in, so a failed run leaves no half kit
    staging = dest.with_name(dest.name + ".new")
    shutil.rmtree(staging, ignore_errors=True)
    staging.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, staging, symlinks=True)

    views = sorted(path for path in staging.rglob(f"*{WITHDRAWN}*") if path.is_file() or path.is_symlink())
    for path in views:
        path.unlink()
        print(f"removed view {path.relative_to(staging)}")
    for entry in strip_lists(staging):
        print(f"removed from list {entry}")

    if not views:
        shutil.rmtree(staging)
        sys.exit(f"make_kit: found no {WITHDRAWN} view in {source}")

    left = [path for path in staging.rglob("*") if WITHDRAWN in path.name]
    if left:
        sys.exit(f"make_kit: {WITHDRAWN} still present: {left}")

    shutil.rmtree(dest, ignore_errors=True)
    staging.rename(dest)
    print(f"kit ready at {dest}")


if __name__ == "__main__":
    main()
