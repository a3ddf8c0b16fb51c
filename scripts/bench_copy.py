"""Prints the design description with its bench, bench data and case folders moved into a copy.

The RTL stays where it is. The bench takes the first +cases= that it finds, so a run
that names its own case root gets that root inside the copy, and every other run gets
the copy's tests/cases.
"""

import json
import sys


def with_cases(plusargs, root):
    words = plusargs.split()
    for index, word in enumerate(words):
        if word.startswith("+cases="):
            words[index] = f"+cases={root}/{word[len('+cases='):]}"
            return " ".join(words)
    return " ".join(words + [f"+cases={root}/tests/cases"])


def main(source, root):
    with open(source) as handle:
        design = json.load(handle)
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [f"{root}/{path}" for path in bench.get(key) or []]
    bench["plusargs"] = [with_cases(args, root) for args in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
