"""The mark's two surviving mutants on the generated microcode, and the checks failing on altered words."""

import copy
import os
import unittest

from model import slope_mark

ROOT = slope_mark.ROOT
PATCHES = os.path.join(ROOT, "tests", "cases", "slope_mutants")


def read(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def patched(name):
    """read() of the sources with the mutant's patch applied by text replacement."""
    removed, added, path = [], [], None
    for line in read(os.path.join(PATCHES, name + ".patch")).splitlines():
        if line.startswith("+++ b/"):
            path = line[6:]
        elif line.startswith("-") and not line.startswith("---"):
            removed.append(line[1:])
        elif line.startswith("+") and not line.startswith("+++"):
            added.append(line[1:])
    text = read(path)
    old, new = "\n".join(removed), "\n".join(added)
    if old not in text:
        raise AssertionError(f"{name}: the patch does not match {path}")
    changed = text.replace(old, new)
    return lambda other: changed if other == path else read(other)


def moved(program, field, pipe, source, target):
    """A copy of the program with one loop word's field element moved to another word."""
    copied = copy.deepcopy(program)
    value = copied.loop[source][field][pipe]
    if not value or copied.loop[target][field][pipe]:
        raise AssertionError(f"{field}[{pipe}] cannot move from word {source} to {target}")
    copied.loop[source][field][pipe] = 0
    copied.loop[target][field][pipe] = value
    return copied


# (pipes, pipe, from word, to word): a mark-predicated operation moved ahead of the
# first tile's clear, or into the clear's own word
PRED_MOVES = [(1, 0, 65, 44), (2, 0, 15, 10), (3, 0, 18, 16)]

# an overflow check moved to five words after a predicated operation of its pipe
SAT_MOVES = [(1, 0, 57, 70), (2, 1, 43, 20), (3, 1, 43, 23)]


class Mutants(unittest.TestCase):
    def setUp(self):
        self.programs = slope_mark.programs()
        self.assertEqual(sorted(self.programs), [1, 2, 3])

    def test_rtl_matches_the_model(self):
        self.assertEqual(slope_mark.rtl_facts(read), [])

    def test_rtl_facts_fail_on_each_mutant(self):
        for name in slope_mark.MUTANTS:
            self.assertNotEqual(slope_mark.rtl_facts(patched(name)), [], name)

    def test_word_conditions(self):
        for pipes, program in self.programs.items():
            self.assertEqual(slope_mark.word_conditions(program), [], f"{pipes} pipes")

    def test_word_conditions_fail_on_a_moved_check(self):
        for pipes, pipe, source, target in SAT_MOVES:
            program = moved(self.programs[pipes], "sat_en", pipe, source, target)
            self.assertNotEqual(slope_mark.word_conditions(program), [], f"{pipes} pipes")

    def test_mutants_invisible(self):
        for mutant in slope_mark.MUTANTS:
            for pipes, program in self.programs.items():
                with self.subTest(mutant=mutant, pipes=pipes):
                    self.assertGreater(slope_mark.explore(program, mutant), 1)

    def test_stale_mark_visible_with_a_moved_predicate(self):
        for pipes, pipe, source, target in PRED_MOVES:
            program = moved(self.programs[pipes], "pred", pipe, source, target)
            with self.assertRaisesRegex(slope_mark.Visible, "capture of h"):
                slope_mark.explore(program, slope_mark.MARK_WITHOUT_RESET)
            # the same words hide the other mutant, so the failure is the reset's
            slope_mark.explore(program, slope_mark.SATURATION_WITHOUT_EXECUTE)

    def test_ungated_overflow_visible_with_a_moved_check(self):
        for pipes, pipe, source, target in SAT_MOVES:
            program = moved(self.programs[pipes], "sat_en", pipe, source, target)
            with self.assertRaisesRegex(slope_mark.Visible, "capture of h"):
                slope_mark.explore(program, slope_mark.SATURATION_WITHOUT_EXECUTE)


if __name__ == "__main__":
    unittest.main()
