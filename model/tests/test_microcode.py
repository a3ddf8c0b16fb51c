"""Tests of the generated microcode: word layout, limits, and the words run against the list."""

import os
import random
import unittest

from model import fixed, frame, isim, solve, ucode
from model.tests.test_solve import random_intrinsics, random_pose, random_tile, special_tiles

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
PACKAGE = os.path.join(ROOT, "rtl", "rpu_solve_ucode_pkg.sv")
ROM = os.path.join(ROOT, "rtl", "rpu_solve_ucode.sv")


def programs():
    return ucode.read_generated(PACKAGE, ROM)


def random_rows(rng, rows, tiles):
    """Row inputs for the simulator and the expected homographies from the operation list."""
    stimulus, expected = [], []
    singular = special_tiles()
    for _ in range(rows):
        pose, intrinsics = random_pose(rng), random_intrinsics(rng)
        row = solve.row_values(pose, intrinsics)
        inputs = solve.narrow_pose(pose) + [fixed.to_signed(v, 24) for v in intrinsics]
        words = []
        for k in range(tiles):
            samples = random_tile(rng) if rng.random() < 0.8 else rng.choice(singular)
            record = frame.moments(samples)
            tx, ty = rng.randrange(256), rng.randrange(256)
            words.append(record + [0, tx, ty])
            expected.append(solve.solve_tile(record, tx, ty, row))
        stimulus.append((inputs, words))
    return stimulus, expected


def run(program, stimulus, rng):
    engine = isim.Engine(program.pipes, program.loop, program.setup, program.ii,
                         program.stages, program.constants)
    return isim.run_rows(engine, stimulus, bubbles=lambda iteration: rng.random() < 0.25)


class Layout(unittest.TestCase):
    def test_word_round_trip(self):
        rng = random.Random(2)
        for _ in range(50):
            value = rng.getrandbits(ucode.WORD_WIDTH)
            self.assertEqual(ucode.Word.decode(value).encode(), value)
        self.assertEqual(ucode.WORD_WIDTH, 146)

    def test_package_declares_the_fields_in_order(self):
        with open(PACKAGE) as handle:
            text = handle.read()
        body = text.split("typedef struct packed {")[1].split("} ucode_word_t;")[0]
        declared = [line.split()[-1].rstrip(";") for line in body.splitlines() if line.strip()]
        self.assertEqual(declared, [name for name, _, _ in ucode.FIELDS])

    def test_limits(self):
        found = programs()
        self.assertEqual(sorted(found), [1, 2, 3])
        for pipes, program in found.items():
            self.assertLessEqual(program.ii + len(program.setup), ucode.UCODE_DEPTH)
            self.assertLessEqual(program.stages, 4)
            if pipes > 1:
                self.assertLessEqual(program.ii, 60)
            for word in program.words():
                self.assertEqual(word["mac_en"][pipes:], [0] * (3 - pipes))
            self.assertEqual(program.constants, solve.CONST_WORDS)


class Execution(unittest.TestCase):
    def test_words_match_the_operation_list(self):
        for pipes, program in sorted(programs().items()):
            rng = random.Random(pipes)
            stimulus, expected = random_rows(rng, 3, 9)
            self.assertEqual(run(program, stimulus, rng), expected, f"{pipes} pipes")

    def test_check_sees_a_wrong_word(self):
        program = programs()[2]
        word = next(w for w in program.loop if w["mac_en"][0] and not w["dyn"][0])
        word["shift"][0] = (word["shift"][0] + 1) % 64
        rng = random.Random(9)
        stimulus, expected = random_rows(rng, 1, 6)
        self.assertNotEqual(run(program, stimulus, rng), expected)

    def test_addend_selects_1_to_3_are_refused(self):
        for pipes, program in sorted(programs().items()):
            for word in program.words():
                for pipe in range(pipes):
                    self.assertNotIn(word["c_sel"][pipe], (1, 2, 3))
        program = programs()[2]
        word = next(w for w in program.loop if w["mac_en"][0])
        word["c_sel"][0] = 1
        rng = random.Random(9)
        stimulus, _ = random_rows(rng, 1, 6)
        with self.assertRaisesRegex(RuntimeError, "no addend source 1"):
            run(program, stimulus, rng)


if __name__ == "__main__":
    unittest.main()
