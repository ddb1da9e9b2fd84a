#!/usr/bin/env python3
"""Builds the testbench of a scratch copy of the design and bench, changed by sed scripts, with sign-off's bench check."""

import argparse
import hashlib
import os
import shutil
import subprocess
import sys
import tempfile

# what sign-off's bench check reads from the project
FOLDERS = ["designs", "signoff", "rtl", "tb", "constraints", "doc/specification.rst"]
CONFIG = "signoff/hekat_sfe.toml"


def write_file(path, text):
    handle, part = tempfile.mkstemp(dir=os.path.dirname(path) or ".", prefix=".part-")
    with os.fdopen(handle, "w") as out:
        out.write(text)
    os.replace(part, path)


def tracked(root):
    listing = subprocess.run(["git", "ls-files", "--"] + FOLDERS, cwd=root, capture_output=True, text=True, check=True)
    return [line for line in listing.stdout.splitlines() if line]


def digest(tree):
    total = hashlib.sha256()
    for folder, _, names in sorted(os.walk(tree)):
        for name in sorted(names):
            path = os.path.join(folder, name)
            total.update(os.path.relpath(path, tree).encode() + b"\0")
            with open(path, "rb") as source:
                total.update(hashlib.sha256(source.read()).digest())
    return total.hexdigest()


def make_tree(root, tree, edits, extras):
    if os.path.exists(tree):
        shutil.rmtree(tree)
    for name in tracked(root):
        os.makedirs(os.path.join(tree, os.path.dirname(name)), exist_ok=True)
        shutil.copy2(os.path.join(root, name), os.path.join(tree, name))

    # an edit that changes nothing has lost its anchor, and the scratch copy would be the design as written
    for edit in edits:
        target, _, script = edit.partition("=")
        path = os.path.join(tree, target)
        with open(path) as before_file:
            before = before_file.read()
        after = subprocess.run(["sed", "-f", os.path.join(root, script), path], capture_output=True, text=True, check=True).stdout
        if after == before:
            raise SystemExit(f"FAIL {script} changes nothing in {target}")
        write_file(path, after)
    for extra in extras:
        source, _, target = extra.partition("=")
        shutil.copy2(os.path.join(root, source), os.path.join(tree, target))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the scratch copy: src/ for the files, bench/ for sign-off's output")
    parser.add_argument("--edit", action="append", default=[], help="FILE=SED: FILE of the copy changed by the sed script SED")
    parser.add_argument("--add", action="append", default=[], help="SOURCE=FILE: a file of the project placed in the copy")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    folder = os.path.abspath(args.dir)
    tree = os.path.join(folder, "src")
    bench_out = os.path.join(folder, "bench")
    binary = os.path.join(bench_out, "bench", "obj", "bench")
    stamp = os.path.join(folder, "src.sha256")
    os.makedirs(folder, exist_ok=True)

    fresh = os.path.join(folder, "src.next")
    make_tree(root, fresh, args.edit, args.add)
    wanted = digest(fresh)
    built = ""
    if os.path.exists(stamp):
        with open(stamp) as stamp_file:
            built = stamp_file.read().strip()
    if os.access(binary, os.X_OK) and built == wanted:
        shutil.rmtree(fresh)
        print(binary)
        return 0
    if os.path.exists(tree):
        shutil.rmtree(tree)
    os.replace(fresh, tree)
    if os.path.exists(stamp):
        os.remove(stamp)

    # sign-off's check builds the binary and then runs its own list, which a spoiled copy may
    # fail; only the binary is used here
    shutil.rmtree(bench_out, ignore_errors=True)
    with open(os.path.join(folder, "build.log"), "w") as log:
        subprocess.run(["signoff", "run", CONFIG, "-j", str(args.jobs), "--only", "bench", "--out", bench_out],
                       cwd=tree, stdout=log, stderr=subprocess.STDOUT)
    if not os.access(binary, os.X_OK):
        print(f"FAIL no bench binary from sign-off's bench check; see {folder}/build.log", file=sys.stderr)
        return 1
    write_file(stamp, wanted + "\n")
    print(binary)
    return 0


if __name__ == "__main__":
    sys.exit(main())
