#!/usr/bin/env python3
"""Copy RTL files into a folder and plant one mutant from a recipe."""
import argparse
import pathlib
import shutil
import sys


def read_recipe(path, name):
    edits = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split("|")]
        if len(fields) != 5:
            sys.exit(f"{path}:{number}: expected five fields")
        if fields[0] == name:
            edits.append((fields[1], int(fields[2]), fields[3], fields[4]))
    if not edits:
        sys.exit(f"{path}: no mutant named {name}")
    return edits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--recipe", type=pathlib.Path, required=True)
    parser.add_argument("--mutant", required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    edits = read_recipe(args.recipe, args.mutant)
    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.files:
        target = args.out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(name, target)

    # A recipe line that no longer matches its RTL line stops the run, so that an
    # edit of the RTL cannot leave the copy unmutated.
    for name, line, text, replacement in edits:
        if name not in args.files:
            sys.exit(f"{name} is not among the copied files")
        target = args.out / name
        lines = target.read_text().split("\n")
        if lines[line - 1].count(text) != 1:
            sys.exit(f"{name}:{line}: '{text}' not found once")
        lines[line - 1] = lines[line - 1].replace(text, replacement)
        target.write_text("\n".join(lines))
        print(f"{args.mutant}: {name}:{line}: {lines[line - 1].strip()}")


if __name__ == "__main__":
    main()
