"""Prints the design description of the patched copy, with its paths inside the copy."""

import json
import sys


def inside(path, root):
    return f"{root}/{path}"


def main(source, root):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [inside(p, root) for p in design["files"]]
    design["inc"] = [inside(p, root) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(p, root) for p in bench.get(key, [])]
    # the bench runs from the project's root, so it is told where the copy's cases are
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases" for args in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
