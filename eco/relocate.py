"""Point a copied design file at the patched copy of the sources."""

import argparse
import json
import shlex

PREFIXES = ("rtl/", "tb/", "tests/", "model/")


def relocate(path, root, keep=()):
    if path.startswith(PREFIXES) and not path.startswith(tuple(keep)):
        return f"{root}/{path}"
    return path


# a run's plusarg that names a file of the copy, such as +vectors=tests/cases/two_snapshots, is pointed at it too
def relocate_plusargs(entry, root, keep=()):
    words = []
    for word in shlex.split(entry):
        name, equals, value = word.partition("=")
        words.append(f"{name}={relocate(value, root, keep)}" if equals else word)
    return " ".join(words)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    # --keep rtl/ leaves those paths on the frozen sources, for a copy that runs the patched bench on release 1.0
    parser.add_argument("--keep", action="append", default=[], help="a prefix that stays on the project's sources")
    parser.add_argument("design")
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)
    keep = args.keep
    design["files"] = [relocate(path, args.into, keep) for path in design["files"]]
    bench = design["bench"]
    for key in ("files", "data"):
        bench[key] = [relocate(path, args.into, keep) for path in bench.get(key, [])]
    bench["plusargs"] = [relocate_plusargs(entry, args.into, keep) for entry in bench.get("plusargs", [])]
    design["model"] = relocate(design["model"], args.into, keep)
    with open(args.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
