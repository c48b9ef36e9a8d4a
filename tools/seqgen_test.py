#!/usr/bin/env python3
import pathlib
import sys
import tempfile
import unittest

import numpy as np

# keep the source tree free of bytecode caches
sys.dont_write_bytecode = True
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import seqgen  # noqa: E402


SCRATCH = tempfile.TemporaryDirectory()


def case_from(text, name="test"):
    path = pathlib.Path(SCRATCH.name) / f"{name}.case"
    path.write_text(text)
    return seqgen.read_case(path)


HEAD = "size 256 64\npictures 10\nscene static\n"


class RecordedPictures(unittest.TestCase):
    def test_no_events(self):
        self.assertEqual(seqgen.analyzed_pictures(case_from(HEAD)), [(k, k, 0) for k in range(10)])

    def test_committed_source_cases(self):
        clock = seqgen.read_case(seqgen.CASES / "source_clock_256x64.case")
        self.assertEqual(seqgen.analyzed_pictures(clock),
                         [(0, 0, 0), (1, 1, 0), (5, 3, 1), (6, 4, 0), (7, 5, 0), (8, 6, 0), (9, 7, 0)])
        sync = seqgen.read_case(seqgen.CASES / "source_sync_384x96.case")
        self.assertEqual(seqgen.analyzed_pictures(sync),
                         [(0, 0, 0), (1, 1, 0), (2, 2, 0), (5, 4, 1), (6, 5, 0), (8, 7, 1), (9, 8, 0)])

    def test_stop_between_pictures_loses_nothing(self):
        for mode in ("clock", "sync"):
            case = case_from(HEAD + f"loss 3 2 32 {mode}\nreturn 4 start\n")
            self.assertEqual(seqgen.analyzed_pictures(case), [(k, k, 0) for k in range(10)])

    def test_sync_return_at_start_keeps_the_picture(self):
        case = case_from(HEAD + "loss 3 1 5 sync\nreturn 4 start\n")
        self.assertEqual(seqgen.analyzed_pictures(case)[3:5], [(4, 4, 1), (5, 5, 0)])

    def test_clock_loss_and_return_in_the_same_line(self):
        case = case_from(HEAD + "loss 3 1 5 clock\nreturn 3 1 5\n")
        self.assertEqual(seqgen.analyzed_pictures(case)[3], (4, 4, 1))

    def test_mid_picture_return_after_vsync_is_not_a_start(self):
        case = case_from(HEAD + "loss 3 1 5 clock\nreturn 5 1 0\n")
        self.assertEqual(seqgen.analyzed_pictures(case)[3], (6, 4, 1))

    def test_mixed_content_is_rejected(self):
        case = case_from(HEAD + "loss 3 2 20 sync\nreturn 6 2 20\n")
        with self.assertRaises(seqgen.CaseError):
            seqgen.analyzed_pictures(case)

    def test_bad_case_files(self):
        for text in ("size 320 64\npictures 2\nscene static\n",
                     "size 256 64\npictures 2\n",
                     HEAD + "colour red\n",
                     HEAD + "scene spin 3\n",
                     HEAD + "scene vertical\n",
                     HEAD + "return 3 start\n",
                     HEAD + "loss 5 1 3 clock\nreturn 4 start\n",
                     HEAD + "loss 5 1 33 clock\n",
                     HEAD + "loss 5 1 3 power\n"):
            with self.assertRaises(seqgen.CaseError, msg=text):
                case_from(text)


class RangeKeys(unittest.TestCase):
    def test_keys_are_read(self):
        case = case_from("size 256 64\npictures 4\nscene fields 22 3\nrange R2\ndecision R1 frame\n"
                         "decision R2 field\nclamp first\nclamp last\n")
        self.assertEqual(case["range"], "R2")
        self.assertEqual(case["decisions"], {"R1": "frame", "R2": "field"})
        self.assertEqual(case["clamps"], {"first", "last"})
        self.assertIsNone(case_from(HEAD)["range"])

    def test_r2_motion_limits(self):
        for scene in ("vertical 9", "vertical -12", "edges 10", "diagonal -11 8", "fields 18 3", "fields -24 1"):
            case_from(f"size 256 64\npictures 4\nscene {scene}\nrange R2\n")
        for scene in ("vertical 8", "vertical -13", "edges 4", "diagonal 10 9", "diagonal 3 8", "fields 17 3",
                      "fields 25 0", "static", "pan 8", "cut 1 2"):
            with self.assertRaises(seqgen.CaseError, msg=scene):
                case_from(f"size 256 64\npictures 4\nscene {scene}\nrange R2\n")

    def test_bad_keys(self):
        vertical = "size 256 64\npictures 4\nscene vertical 10\n"
        for text in (vertical + "range R1\n",
                     vertical + "range\n",
                     HEAD + "decision R3 field\n",
                     HEAD + "decision R2 pair\n",
                     HEAD + "decision R2\n",
                     HEAD + "clamp middle\n",
                     HEAD + "clamp\n",
                     vertical + "clamp first\n"):
            with self.assertRaises(seqgen.CaseError, msg=text):
                case_from(text)

    def test_model_copy_drops_the_testbench_keys(self):
        path = seqgen.CASES / "r2_fields_256x64.case"
        out = pathlib.Path(SCRATCH.name) / "copy"
        out.mkdir(exist_ok=True)
        copy = seqgen.model_copy(path, out)
        original, kept = path.read_text().splitlines(), copy.read_text().splitlines()
        self.assertEqual(len(kept), len(original))
        self.assertEqual([line.split()[0] for line in kept if line and not line.startswith("#")],
                         ["size", "pictures", "scene", "seed"])
        self.assertEqual(copy.name, path.name)

    def test_committed_r2_cases(self):
        paths = sorted(seqgen.CASES.glob("r2_*.case"))
        self.assertGreaterEqual(len(paths), 10)
        scenes = set()
        for path in paths:
            case = seqgen.read_case(path)
            self.assertEqual(case["range"], "R2", msg=path.name)
            if case["width"] * case["height"] > seqgen.SHORT_PIXELS:
                self.assertEqual((case["width"], case["height"]), (1920, 1080), msg=path.name)
            scenes.add(case["scene"][0])
            if case["scene"][0] == "fields":
                self.assertEqual(case["decisions"], {"R1": "frame", "R2": "field"}, msg=path.name)
            if case["scene"][0] == "edges":
                self.assertTrue(case["clamps"], msg=path.name)
        self.assertEqual(scenes, {"vertical", "diagonal", "fields", "edges"})


class Rendering(unittest.TestCase):
    def frames(self, scene, pictures=3):
        case = case_from(f"size 256 64\npictures {pictures}\nscene {scene}\nseed 5\n")
        return [frame.astype(int) for frame in seqgen.render(case)]

    def test_static(self):
        frames = self.frames("static")
        self.assertTrue(all((frame == frames[0]).all() for frame in frames))
        self.assertGreater(frames[0].std(), 40)

    def test_vertical_moves_once_per_field(self):
        first, second = self.frames("vertical 3", 2)
        # field 2 is one field time (3 rows) after field 1, the next picture two (6 rows)
        self.assertTrue((first[3::2] == first[0:-3:2]).all())
        self.assertTrue((second[6:] == first[:-6]).all())
        self.assertFalse((second == first).all())

    def test_pan_with_acceleration(self):
        frames = self.frames("pan 2 1", 3)
        # offsets at field times 0, 2 and 4 are 0, 5 and 14 columns
        self.assertTrue((frames[1][0::2, 5:] == frames[0][0::2, :-5]).all())
        self.assertTrue((frames[2][0::2, 14:] == frames[0][0::2, :-14]).all())

    def test_cut_between_fields(self):
        frames = self.frames("cut 1 2", 3)
        self.assertTrue((frames[1][0::2] == frames[0][0::2]).all())
        self.assertFalse((frames[1][1::2] == frames[0][1::2]).all())
        self.assertTrue((frames[2] != frames[0]).any())

    def test_diagonal_moves_both_ways_once_per_field(self):
        first, second = self.frames("diagonal 11 -6", 2)
        # field 2 is 11 rows down and 6 columns left of field 1, the next picture twice that
        self.assertTrue((first[11::2, :-6] == first[0:-11:2, 6:]).all())
        self.assertTrue((second[22:, :-12] == first[:-22, 12:]).all())
        self.assertFalse((second == first).all())

    def test_fields_move_once_per_picture(self):
        first, second = self.frames("fields 22 3", 2)
        self.assertTrue((second[22:] == first[:-22]).all())
        # field 2 shows the row 3 lines above its own, field 1 its own row
        (offset,) = self.frames("fields 0 3", 1)
        (still,) = self.frames("static", 1)
        self.assertTrue((offset[0::2] == still[0::2]).all())
        self.assertTrue((offset[5::2] == still[2:-3:2]).all())
        self.assertFalse((offset[1::2] == still[1::2]).all())

    def test_edges_rows_differ(self):
        (frame,) = self.frames("edges 3", 1)
        self.assertGreater(np.abs(frame[0] - frame[1]).mean(), 40)
        self.assertGreater(np.abs(frame[-1] - frame[-2]).mean(), 40)

    def test_written_files(self):
        out = pathlib.Path(SCRATCH.name) / "out"
        seqgen.generate(seqgen.CASES / "source_clock_256x64.case", out)
        directory = out / "source_clock_256x64"
        self.assertEqual((directory / "pictures.raw").stat().st_size, 10 * 256 * 64)
        lines = [line for line in (directory / "analyzed.txt").read_text().splitlines() if not line.startswith("#")]
        self.assertEqual(lines[2], "5 3 1")


if __name__ == "__main__":
    result = unittest.main(exit=False, verbosity=0).result
    sys.stderr.flush()
    failed = len(result.failures) + len(result.errors)
    print(f"seqgen: {result.testsRun - failed} passed, {failed} failed")
    sys.exit(1 if failed or not result.testsRun else 0)
