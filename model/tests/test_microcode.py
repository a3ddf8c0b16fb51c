"""Tests of the generated microcode: word layout, limits, and the words run against the list."""

import itertools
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


class HomographySaturation(unittest.TestCase):
    """The engine's capture of a saturated entry, which sets STATUS.H_SAT, against the
    operation list's saturated entries, at every pipe count."""

    def saturation_rows(self, rng):
        """Rows of the review tile under poses around its own, with random tiles between."""
        from model import cases
        centre = [round(c * 256) for c in cases.E5_CENTRE]
        intrinsics = [frame.RESET[frame.FX], frame.RESET[frame.FY]] + centre
        review = frame.moments(cases.plane_tile(4.0, cases.E5_SLOPES))
        stimulus, expected = [], []
        for scale in (1.0, 0.9, 0.125, 1.1):
            translation = [v * scale for v in cases.E5_TRANSLATION]
            pose = [w for _, _, w in cases.packet((0, 0, 0), translation, True)]
            row = solve.row_values(pose, intrinsics)
            inputs = solve.narrow_pose(pose) + [fixed.to_signed(v, 24) for v in intrinsics]
            words = []
            for k in range(6):
                record = review if k % 2 == 0 else frame.moments(random_tile(rng))
                tx = rng.randrange(4) if k % 2 == 0 else rng.randrange(256)
                entries = []
                solve.solve_tile(record, tx, 0, row, saturated=entries)
                words.append(record + [0, tx, 0])
                expected.append(bool(entries))
            stimulus.append((inputs, words))
        return stimulus, expected

    def test_capture_flags_match_the_operation_list(self):
        for pipes, program in sorted(programs().items()):
            rng = random.Random(20 + pipes)
            stimulus, expected = self.saturation_rows(rng)
            self.assertIn(True, expected)
            self.assertIn(False, expected)
            engine = isim.Engine(program.pipes, program.loop, program.setup, program.ii,
                                 program.stages, program.constants)
            isim.run_rows(engine, stimulus, bubbles=lambda iteration: rng.random() < 0.25)
            self.assertEqual(engine.h_sat, expected, f"{pipes} pipes")

    def test_empty_stage_captures_clipped_values(self):
        """Frame 3 of case h_sat with one bubble behind its first tile: the empty stage's
        captures find saturated results, which must not set the flag."""
        from model import cases
        program = programs()[2]
        centre = [round(c * 256) for c in cases.E5_CENTRE]
        intrinsics = [frame.RESET[frame.FX], frame.RESET[frame.FY]] + centre
        pose = [w for _, _, w in cases.packet((0, 0, 0), cases.PARTIAL_TRANSLATION, True)]
        inputs = solve.narrow_pose(pose) + [fixed.to_signed(v, 24) for v in intrinsics]
        tiles = [frame.moments(cases.plane_tile(4.0, cases.PARTIAL_SLOPES)),
                 frame.moments(cases.plane_tile(1.0, (0.002, -0.001)))]
        stimulus = [(inputs, [record + [0, tx, 0] for tx, record in enumerate(tiles)])]
        for bubble, found in ((None, 0), (1, 1)):
            engine = isim.Engine(program.pipes, program.loop, program.setup, program.ii,
                                 program.stages, program.constants)
            isim.run_rows(engine, stimulus, bubbles=lambda iteration: iteration == bubble)
            self.assertEqual(engine.h_sat, [False, False])
            self.assertEqual(engine.empty_stage_saturations, found, f"bubble {bubble}")

    def test_most_events_of_a_tile(self):
        """With two pipes the entries are captured in the cycles that the change's document
        gives, and a tile raises at most five H_SAT events: h2, h6, h1, h0 and h3 clipped
        with h4 clear."""
        program = programs()[2]
        cycles = {}
        for address, word in enumerate(program.loop):
            if word["out_en"][0]:
                cycles[word["out_idx"][0]] = word["out_stage"][0] * program.ii + address
        self.assertEqual(cycles, {5: 118, 2: 119, 7: 132, 6: 133, 1: 135, 4: 136, 0: 137, 3: 140})

        def events(entries):
            times = sorted(cycles[index] for index in entries)
            return 1 + sum(later - earlier > 1 for earlier, later in zip(times, times[1:]))

        most = max(events(entries) for count in range(1, 9)
                   for entries in itertools.combinations(range(8), count))
        self.assertEqual(most, 5)
        self.assertEqual(events([0, 1, 2, 3, 6]), 5)
        self.assertEqual(events([0, 4]), 1)

    def test_check_sees_captures_into_the_wrong_stage(self):
        program = programs()[2]
        for word in program.loop:
            if word["out_en"][0]:
                word["out_stage"][0] = 1
        rng = random.Random(22)
        stimulus, expected = self.saturation_rows(rng)
        engine = isim.Engine(program.pipes, program.loop, program.setup, program.ii,
                             program.stages, program.constants)
        isim.run_rows(engine, stimulus)
        self.assertNotEqual(engine.h_sat, expected)


if __name__ == "__main__":
    unittest.main()
