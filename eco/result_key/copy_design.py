#!/usr/bin/env python3
"""Patched source copy of an ECO level"""

import argparse
import filecmp
import json
import pathlib
import shutil
import sys

# design.json entries that hold paths, as (section, key)
PATH_KEYS = (
    (None, "files"),
    (None, "inc"),
    (None, "verilog"),
    (None, "spec"),
    (None, "model"),
    ("bench", "files"),
    ("bench", "inc"),
    ("bench", "data"),
)
LATENCY_LIST = pathlib.Path("tests/latency/files.f")


def fail(message):
    print(f"copy_design: FAIL, {message}")
    sys.exit(1)


def named_paths(design):
    for section, key in PATH_KEYS:
        table = design.get(section) if section else design
        value = (table or {}).get(key)
        if value is None:
            continue
        for path in [value] if isinstance(value, str) else value:
            yield section, key, path


def rewrite(design, prefix):
    for section, key in {(section, key) for section, key, _ in named_paths(design)}:
        table = design[section] if section else design
        value = table[key]
        table[key] = prefix + value if isinstance(value, str) else [prefix + path for path in value]


def fill_in(design, stage, root):
    # Copy what design.json names outside the copied folders (the spec), so
    # that every prefixed path exists
    for _, _, path in named_paths(design):
        if pathlib.PurePath(path).is_absolute() or ".." in pathlib.PurePath(path).parts:
            fail(f"design.json names {path}, which is not below the project root")
        target = stage / path
        if target.exists():
            continue
        source = root / path
        if source.is_dir():
            shutil.copytree(source, target)
        elif source.is_file():
            target.parent.mkdir(parents=True, exist_ok=True)
            shutil.copyfile(source, target)
        else:
            fail(f"design.json names {path}, which is neither in the patched copy nor in the project")


def rewrite_list(stage, prefix):
    path = stage / LATENCY_LIST
    if not path.is_file():
        fail(f"{LATENCY_LIST} is missing from the patched copy")
    lines = []
    for line in path.read_text().splitlines():
        entry = line.strip()
        if entry and not entry.startswith(("+", "-", "//", "#")):
            if not (stage / entry).is_file():
                fail(f"{LATENCY_LIST} names {entry}, which the patched copy lacks")
            entry = prefix + entry
        lines.append(entry)
    path.write_text("\n".join(lines) + "\n")


def files_below(folder):
    return {path.relative_to(folder) for path in folder.rglob("*")
            if path.is_file() and "__pycache__" not in path.parts and path.suffix != ".pyc"}


def sync(stage, out):
    # Replace only files whose text changed, so that the others keep their
    # times and make does not synthesize again after a testbench edit
    out.mkdir(parents=True, exist_ok=True)
    staged = files_below(stage)
    kept = files_below(out)
    changed = 0
    for name in sorted(staged):
        target = out / name
        if name in kept and filecmp.cmp(stage / name, target, shallow=False):
            continue
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(stage / name, target)
        changed += 1
    for name in sorted(kept - staged):
        (out / name).unlink()
    for folder in sorted((path for path in out.rglob("*") if path.is_dir()), reverse=True):
        if not any(folder.iterdir()):
            folder.rmdir()
    return len(staged), changed, len(kept - staged)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stage", type=pathlib.Path, help="patched copy to finish")
    parser.add_argument("--root", type=pathlib.Path, default=pathlib.Path("."), help="project root")
    parser.add_argument("--prefix", help="path of the copy from the project root")
    parser.add_argument("--out", type=pathlib.Path, help="folder that receives the finished copy")
    parser.add_argument("--named", type=pathlib.Path, help="print the paths that this design.json names, and stop")
    args = parser.parse_args()

    # List the named paths for make's prerequisites
    if args.named:
        design = json.loads(args.named.read_text())
        print(" ".join(sorted({path for _, _, path in named_paths(design)})))
        return

    if not (args.stage and args.prefix and args.out):
        fail("--stage, --prefix and --out are needed")
    prefix = args.prefix if args.prefix.endswith("/") else args.prefix + "/"

    # Read the patched design.json
    design_path = args.stage / "design.json"
    if not design_path.is_file():
        fail(f"{design_path} is missing")
    try:
        design = json.loads(design_path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{design_path} does not read as JSON: {error}")

    # Prefix every path with the copy's folder
    fill_in(design, args.stage, args.root)
    rewrite(design, prefix)
    design_path.write_text(json.dumps(design, indent=2) + "\n")
    count = sum(1 for _ in named_paths(design))
    print(f"copy_design: {count} paths in design.json now start with {prefix}")

    # Prefix the latency testbench's file list
    rewrite_list(args.stage, prefix)
    print(f"copy_design: {LATENCY_LIST} now starts with {prefix}")

    # Move the finished copy into place
    files, changed, removed = sync(args.stage, args.out)
    print(f"copy_design: {args.out} holds {files} files, {changed} written, {removed} removed")


if __name__ == "__main__":
    main()
