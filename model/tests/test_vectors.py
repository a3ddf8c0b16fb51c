"""The committed unit vectors must be what the model writes today."""

import filecmp
import os
import tempfile
import unittest

from model import vectors

FOLDERS = ["solve_unit", "warp_unit"]


class Vectors(unittest.TestCase):
    def test_committed_vectors_match_the_model(self):
        committed = vectors.CASES
        with tempfile.TemporaryDirectory() as scratch:
            vectors.CASES = scratch
            try:
                vectors.main()
            finally:
                vectors.CASES = committed
            for folder in FOLDERS:
                names = sorted(os.listdir(os.path.join(scratch, folder)))
                self.assertIn("README", names)
                match, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(scratch, folder), os.path.join(committed, folder), names,
                    shallow=False)
                self.assertEqual(mismatch + errors, [], folder)
                self.assertEqual(len(match), len(names))


if __name__ == "__main__":
    unittest.main()
