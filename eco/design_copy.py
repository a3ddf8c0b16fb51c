"""Prints the design description of the patched copy, with its paths inside the copy."""

import json
import sys


def inside(path, root):
    return f"{root}/{path}"


def with_cases(plusargs, root):
    """A run's plusargs with its case root moved into the copy.

    The bench takes the first +cases= it finds, so a run that names its own root gets
    that root inside the copy, and every other run gets the copy's tests/cases.
    """
    words = plusargs.split()
    for index, word in enumerate(words):
        if word.startswith("+cases="):
            words[index] = "+cases=" + inside(word[len("+cases="):], root)
            return " ".join(words)
    return " ".join(words + [f"+cases={root}/tests/cases"])


def main(source, root):
    with open(source) as handle:
        design = json.load(handle)
    design["files"] = [inside(p, root) for p in design["files"]]
    design["inc"] = [inside(p, root) for p in design["inc"]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [inside(p, root) for p in bench.get(key, [])]
    # the bench runs from the project's root
    bench["plusargs"] = [with_cases(args, root) for args in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
