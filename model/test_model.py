"""Self-checks of the reference model and its vectors."""

import random
import shutil
import tempfile
import unittest
from pathlib import Path

import numpy as np

import dru_model as model
import make_vectors


def impulse_patch(baseline, row=None, column=None):
    patch = np.full((16, 16), baseline, dtype=np.int64)
    if row is None:
        patch[:, column] += 64
    else:
        patch[row, column] += 64
    return patch


def mirrored_columns():
    """Columns alternate 170 and 70, mirrored about the centre of the patch."""
    quadrant = 120 + 50 * np.where(np.arange(8) % 2 == 0, 1, -1)[None, :] + np.zeros((8, 1), dtype=np.int64)
    half = np.concatenate((quadrant, quadrant[:, ::-1]), axis=1)
    return np.concatenate((half, half[::-1]), axis=0)


def literal_prediction(patch, dx, dy):
    """The prediction written out sample by sample, as the interface specification states it."""
    taps = model.LUMA_TAPS
    n, f = dx // 4, dx % 4
    pred = np.zeros((8, 8), dtype=np.int64)
    for i in range(8):
        for j in range(8):
            if dy == 0 and f == 0:
                value = patch[4 + i][4 + n + j]
            elif dy == 0:
                value = (sum(taps[f][t] * patch[4 + i][1 + n + j + t] for t in range(8)) + 32) >> 6
            else:
                q, g = dy // 4, dy % 4
                if f == 0:
                    value = (sum(taps[g][t] * patch[1 + q + i + t][4 + n + j] for t in range(8)) + 32) >> 6
                else:
                    def h(r):
                        return sum(taps[f][t] * patch[r][1 + n + j + t] for t in range(8))
                    value = ((sum(taps[g][t] * h(1 + q + i + t) for t in range(8)) >> 6) + 32) >> 6
            pred[i][j] = min(max(value, 0), 255)
    return pred


class FilterTest(unittest.TestCase):

    def test_flat_patch_gives_flat_prediction_and_zero_satd(self):
        patch = np.full((16, 16), 77)
        block = np.full((8, 8), 77)
        for dx in range(-4, 5):
            for dy in (-1, 0, 1):
                prediction = model.predict(patch, dx, dy)
                self.assertTrue((prediction == 77).all(), (dx, dy))
                self.assertEqual(model.satd(block - prediction), 0)

    def test_impulse_gives_the_taps(self):
        patch = impulse_patch(100, column=8)
        self.assertEqual(list(model.predict(patch, 1, 0)[0]), [100, 101, 95, 117, 158, 90, 104, 99])
        self.assertEqual(list(model.predict(patch, 2, 0)[0]), [99, 104, 89, 140, 140, 89, 104, 99])
        self.assertEqual(list(model.predict(patch, 3, 0)[0]), [99, 104, 90, 158, 117, 95, 101, 100])
        self.assertEqual(list(model.predict(patch, 0, 0)[0]), [100, 100, 100, 100, 164, 100, 100, 100])

    def test_negative_taps_clip_at_zero(self):
        patch = impulse_patch(0, column=8)
        self.assertEqual(list(model.predict(patch, 1, 0)[3]), [0, 1, 0, 17, 58, 0, 4, 0])

    def test_two_dimensional_rounding(self):
        # Half-pel across, quarter down: 100 + (40 * 58 + 32) >> 6 where both taps meet the impulse
        patch = impulse_patch(100, row=8, column=8)
        prediction = model.predict(patch, 2, 1)
        self.assertEqual(prediction[4][3], 136)
        self.assertEqual(prediction[4][0], 99)
        self.assertEqual(prediction[0][0], 100)

    def test_every_offset_matches_the_written_formula(self):
        rng = np.random.default_rng(5)
        for _ in range(4):
            patch = rng.integers(0, 256, size=(16, 16))
            for dx in range(-4, 5):
                for dy in (-1, 0, 1):
                    self.assertTrue((model.predict(patch, dx, dy) == literal_prediction(patch, dx, dy)).all(),
                                    (dx, dy))

    def test_offsets_outside_the_patch_are_refused(self):
        patch = np.zeros((16, 16))
        with self.assertRaises(ValueError):
            model.predict(patch, 5, 0)
        with self.assertRaises(ValueError):
            model.predict(patch, 0, 2)


class SatdTest(unittest.TestCase):

    def test_hand_worked_quarter(self):
        # H D H is the all-ones matrix plus twice the outer product of (1, -1, -1, 1)
        # with itself: eight entries of 3 and eight of -1, so 32, and (32 + 1) >> 1 is 16
        difference = np.zeros((8, 8))
        difference[0, 0] = 1
        difference[3, 3] = 2
        self.assertEqual(model.satd(difference), 16)
        self.assertEqual(model.satd(-difference), 16)

    def test_quarters_are_separate(self):
        difference = np.zeros((8, 8))
        for row, column in ((0, 0), (0, 4), (4, 0), (4, 4)):
            difference[row, column] = 1
            difference[row + 3, column + 3] = 2
        self.assertEqual(model.satd(difference), 64)

    def test_constant_difference(self):
        self.assertEqual(model.satd(np.full((8, 8), 3)), 4 * ((16 * 3 + 1) >> 1))

    def test_single_sample(self):
        # Every one of the 16 coefficients is 1 or -1
        difference = np.zeros((8, 8))
        difference[5, 2] = -1
        self.assertEqual(model.satd(difference), 8)


class VectorCostTest(unittest.TestCase):

    def test_exp_golomb_lengths(self):
        lengths = {0: 1, 1: 3, -1: 3, 2: 5, 3: 5, -2: 5, -3: 5, 4: 7, -4: 7}
        for value, length in lengths.items():
            self.assertEqual(model.exp_golomb_bits(value), length, value)

    def test_weighting(self):
        self.assertEqual(model.vector_cost(0x100, 1, 0), 4)
        self.assertEqual(model.vector_cost(0x40, 0, 0), 0)
        self.assertEqual(model.vector_cost(0xFFFF, -4, 1), (0xFFFF * 10) >> 8)


class TieOrderTest(unittest.TestCase):

    def test_horizontal_order(self):
        self.assertEqual(model.horizontal_offsets(7), [0, -1, 1, -2, 2, -3, 3])
        self.assertEqual(model.horizontal_offsets(5), [0, -1, 1, -2, 2])
        self.assertEqual(model.horizontal_offsets(9), [0, -1, 1, -2, 2, -3, 3, -4, 4])

    def test_first_of_equal_costs_wins(self):
        costs = {0: 50, -1: 30, 1: 30, -2: 31, 2: 30}
        candidates = [model.Candidate(k, 0, costs[k]) for k in model.horizontal_offsets(5)]
        self.assertEqual(model.first_lowest(candidates).dx, -1)

    def test_flat_patch_without_lambda_keeps_the_seed(self):
        choice = model.refine(np.full((16, 16), 90), np.full((8, 8), 93), 0)
        self.assertEqual((choice.dx, choice.dy, choice.cost), (0, 0, 4 * 24))
        self.assertEqual(len({candidate.cost for candidate in choice.horizontal + choice.vertical}), 1)

    def test_mirrored_patch_ties_and_the_negative_offset_wins(self):
        # A flat block of 100 lies nearer the half-pel predictions than the integer one
        patch = mirrored_columns()
        choice = model.refine(patch, np.full((8, 8), 100), 0)
        costs = {candidate.dx: candidate.cost for candidate in choice.horizontal}
        for k in (1, 2, 3):
            self.assertEqual(costs[-k], costs[k])
        self.assertLess(costs[-2], costs[0])
        self.assertEqual((choice.dx, choice.dy), (-2, 0))

        # Rows are constant, so the three vertical candidates tie and the horizontal one stays
        self.assertEqual(len({candidate.cost for candidate in choice.vertical}), 1)


class PlacementTest(unittest.TestCase):

    def test_ordinary_seed(self):
        where = model.place(0, 10, -2, 60, 26, 8, 192)
        self.assertEqual((where.x, where.y, where.clamped, where.edge), (234, 14, False, False))
        self.assertEqual((where.start, where.first, where.word), (14, 6, 30))
        self.assertEqual((where.base_vx, where.base_vy), (40, -8))

    def test_seed_just_outside(self):
        where = model.place(0, -193, 0, 56, 24, 8, 192)
        self.assertEqual((where.raw_x, where.x, where.clamped, where.edge), (-1, 0, True, True))
        self.assertEqual((where.start, where.first), (0, -4))
        self.assertEqual(where.base_vx, -4 * 192)

    def test_seeds_from_far_outside(self):
        where = model.place(0, -1024, -16, 56, 24, 8, 192)
        self.assertEqual((where.x, where.y, where.clamped), (0, 0, True))
        where = model.place(0, 1023, 15, 63, 31, 8, 192)
        self.assertEqual((where.x, where.y, where.clamped, where.edge), (504, 56, True, True))
        self.assertEqual((where.start, where.first), (30, 20))
        where = model.place(1, 511, -64, 63, 31, 11, 188)
        self.assertEqual((where.x, where.y, where.clamped), (248, 0, True))
        self.assertEqual((where.start, where.first), (14, 20))

    def test_edges_without_clamping(self):
        cases = {(3, 20): True, (4, 20): False, (500, 20): False, (501, 20): True,
                 (100, 3): True, (100, 4): False, (100, 52): False, (100, 53): True}
        for (x, y), edge in cases.items():
            where = model.place(0, x - 8 * 56 + 256, y - 8 * 24 + 192, 56, 24, 8, 192)
            self.assertEqual((where.x, where.y, where.clamped), (x, y, False))
            self.assertEqual(where.edge, edge, (x, y))

    def test_first_word_wraps(self):
        self.assertEqual(model.place(0, 8, 0, 62, 24, 8, 192).word, 31)
        self.assertEqual(model.place(1, 8, 0, 62, 24, 11, 188).word, 15)
        self.assertEqual(model.Unit.pairs_read(model.place(0, 8, 0, 62, 24, 8, 192)), {15, 0})


def filled_unit(origins, seed=9):
    """A unit whose windows hold random pictures at the given origins."""
    rng = np.random.default_rng(seed)
    unit = model.Unit()
    pictures = []
    for window, (origin_x, origin_y) in enumerate(origins):
        width = model.WINDOW_WIDTHS[window]
        picture = rng.integers(0, 256, size=(model.WINDOW_ROWS, width), dtype=np.uint8)
        pictures.append(picture)
        unit.command(model.pack_origin_write(window, origin_x, origin_y))
        for pair in range(width // 32):
            picture_pair = next(p for p in range(origin_x, origin_x + width // 32) if p % (width // 32) == pair)
            column = 32 * (picture_pair - origin_x)
            for row in range(model.WINDOW_ROWS):
                address = model.pack_fill_address(window, row, pair)
                assert unit.fill(address, model.samples_to_word(picture[row, column:column + 32]))
    return unit, pictures


def load_source(unit, value):
    for _ in range(model.SOURCE_BEATS):
        assert unit.source_write(model.samples_to_word([value] * 16))


class UnitTest(unittest.TestCase):

    def test_reads_through_the_wrap_match_the_window(self):
        unit, pictures = filled_unit(((5, 0), (7, 0)))
        rng = random.Random(3)
        for _ in range(200):
            window = rng.randrange(2)
            width = model.WINDOW_WIDTHS[window]
            x, y = rng.randrange(-20, width + 20), rng.randrange(-12, 76)
            origin_x = (5, 7)[window]
            where = model.place(window, x - 8 * 100 + 32 * origin_x, y - 8 * 10, 100, 10, origin_x, 0)
            expected = model.patch_from_window(pictures[window], where.x, where.y)
            self.assertTrue((unit.read_patch(where) == expected).all())

    def test_stale_pairs_after_reset_and_refill(self):
        unit = model.Unit()
        self.assertEqual(unit.register(model.STALE_REGISTER), 0x00FFFFFF)
        unit, _ = filled_unit(((0, 0), (3, 0)))
        self.assertEqual(unit.register(model.STALE_REGISTER), 0)
        self.assertEqual(unit.register(0x41), 3)

    def test_origin_move_arms_only_entering_pairs(self):
        unit, _ = filled_unit(((8, 192), (11, 188)))
        self.assertEqual(unit.command(model.pack_origin_write(0, 10, 192)), [])
        self.assertEqual(unit.register(model.STALE_REGISTER), 0x0300)
        self.assertIsNone(unit.command(model.pack_origin_write(0, 11, 192)))
        self.assertEqual(unit.command(model.pack_origin_write(1, 11, 190)), [])
        self.assertEqual(unit.register(model.STALE_REGISTER), 0xFF0300)

    def test_fill_waits_for_its_origin_write(self):
        unit = model.Unit()
        address = model.pack_fill_address(1, 0, 2)
        self.assertFalse(unit.fill(address, 0))
        unit.command(model.pack_origin_write(1, 0, 0))
        self.assertTrue(unit.fill(address, 0))
        with self.assertRaises(model.ProtocolError):
            unit.fill(address, 0)

    def test_descriptor_waits_for_its_ctu_and_keeps_its_lambda(self):
        unit, _ = filled_unit(((8, 192), (11, 188)))
        unit.command(model.pack_lambda_write(4, 0x0800))
        descriptor = model.pack_descriptor(model.Descriptor(0, 0, 60, 26, 4, 3, 1, -2, 0))
        self.assertIsNone(unit.command(descriptor))
        load_source(unit, 128)
        first = unit.command(descriptor)
        unit.command(model.pack_lambda_write(4, 0))
        second = unit.command(descriptor)
        self.assertEqual(len(first), 2)
        for before, after in zip(first, second):
            self.assertGreater(model.unpack_result(before).cost, model.unpack_result(after).cost)
        self.assertEqual(unit.command(model.pack_readback(4)), [model.pack_readback_response(4, 0)])

    def test_slot_is_reused_only_after_the_last_block(self):
        unit, _ = filled_unit(((8, 192), (11, 188)))
        load_source(unit, 10)
        load_source(unit, 20)
        self.assertFalse(unit.source_write(0))
        unit.command(model.pack_descriptor(model.Descriptor(0, 1, 60, 26, 0, 0, 0, 0, 0)))
        self.assertTrue(unit.source_write(0))
        self.assertEqual(unit.next_ctu, 2)

    def test_descriptor_on_a_pair_never_filled_deadlocks(self):
        unit = model.Unit()
        commands = [model.pack_origin_write(0, 8, 192), model.pack_origin_write(1, 11, 188),
                    model.pack_descriptor(model.Descriptor(0, 1, 60, 26, 0, 0, 0, 0, 0))]
        sources = [0] * model.SOURCE_BEATS
        with self.assertRaises(model.DeadlockError):
            unit.run(commands, [], sources)

    def test_vectors_wrap_to_their_fields(self):
        result = model.Result(0, 511, 255, 8192 + 5, -512 - 3, 1, 1, 1000)
        unpacked = model.unpack_result(model.pack_result(result))
        self.assertEqual((unpacked.vx, unpacked.vy), (-8192 + 5, 512 - 3))
        self.assertEqual(unpacked._replace(vx=0, vy=0), result._replace(vx=0, vy=0))

    def test_descriptor_fields_round_trip(self):
        descriptor = model.Descriptor(3, 1, 511, 255, 63, -1024, -16, 511, 63)
        self.assertEqual(model.unpack_descriptor(model.pack_descriptor(descriptor)), descriptor)
        with self.assertRaises(ValueError):
            model.pack_descriptor(descriptor._replace(dvy=16))


class PositionsTest(unittest.TestCase):

    def test_five_and_nine_positions(self):
        rng = np.random.default_rng(2)
        patch = rng.integers(0, 256, size=(16, 16))
        block = patch[4:12, 5:13]
        for positions in (5, 7, 9):
            choice = model.refine(patch, block, 0, positions)
            self.assertEqual(len(choice.horizontal) + len(choice.vertical) - 1, positions + 2)
            self.assertLessEqual(abs(choice.dx), (positions - 1) // 2)
        self.assertEqual(model.refine(patch, block, 0, 9).dx, 4)

    def test_other_counts_are_refused(self):
        for positions in (3, 6, 11):
            with self.assertRaises(ValueError):
                model.horizontal_offsets(positions)
            with self.assertRaises(ValueError):
                model.Unit(positions)


class VectorFilesTest(unittest.TestCase):

    def test_committed_vectors_match_the_model(self):
        try:
            make_vectors.check(make_vectors.DEFAULT_OUT)
        except make_vectors.VectorError as error:
            self.fail(str(error))

    def test_check_rejects_a_wrong_result(self):
        with tempfile.TemporaryDirectory() as directory:
            copy = Path(directory)
            for name in make_vectors.FILES:
                shutil.copy(make_vectors.DEFAULT_OUT / f"model_{name}.hex", copy)

            # One cost one higher than the model gives
            path = copy / "model_results.hex"
            lines = path.read_text().splitlines()
            lines[5] = f"{int(lines[5], 16) + 1:016x}"
            path.write_text("\n".join(lines) + "\n")
            with self.assertRaises(make_vectors.VectorError):
                make_vectors.check(copy)


if __name__ == "__main__":
    unittest.main()
