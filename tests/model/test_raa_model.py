"""Tests of the raa_enc reference model and the vector writer."""

import contextlib
import io
import pathlib
import sys
import tempfile
import unittest

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import raa_model as rm  # noqa: E402
import write_cases  # noqa: E402

P = 0xFFFF_FFFF_0000_0001


class ModelTestCase(unittest.TestCase):
    def assert_same(self, actual, expected, label="value"):
        # Report the first mismatch only, because unittest's full diff of long lists takes minutes.
        self.assertEqual(len(actual), len(expected), f"{label}: length")
        for index, (got, want) in enumerate(zip(actual, expected)):
            if got != want:
                self.fail(f"{label}[{index}]: {got!r} != {want!r}")


class FieldTest(ModelTestCase):
    def test_modulus(self):
        self.assertEqual(rm.P, (1 << 64) - (1 << 32) + 1)
        self.assertEqual(rm.P, P)

    def test_reduce_edges(self):
        self.assertEqual(rm.reduce(0), 0)
        self.assertEqual(rm.reduce(P - 1), P - 1)
        self.assertEqual(rm.reduce(P), 0)
        self.assertEqual(rm.reduce(P + 1), 1)
        # 2^64 - 1 - (2^64 - 2^32 + 1) = 2^32 - 2
        self.assertEqual(rm.reduce((1 << 64) - 1), 0xFFFF_FFFE)
        with self.assertRaises(ValueError):
            rm.reduce(1 << 64)

    def test_add_edges(self):
        for add in (rm.add, rm.add_hw):
            with self.subTest(add=add.__name__):
                self.assertEqual(add(P - 1, 1), 0)
                self.assertEqual(add(P - 1, P - 1), P - 2)
                self.assertEqual(add(0, 0), 0)
                self.assertEqual(add(P - 1, 0), P - 1)
                # 2^64 mod p = 2^32 - 1
                self.assertEqual(add(1 << 63, 1 << 63), 0xFFFF_FFFF)
                # (p + 1) / 2 doubled is p + 1, which wraps without a 64-bit carry
                self.assertEqual(add((P + 1) // 2, (P + 1) // 2), 1)

    def test_hardware_adder_matches_field(self):
        rng = rm.SplitMix64(11)
        edges = [0, 1, 2, P - 2, P - 1, 0xFFFF_FFFF, 1 << 32, 1 << 63, (P + 1) // 2, P - (1 << 32)]
        pairs = [(a, b) for a in edges for b in edges]
        pairs += [(rng.element(), rng.element()) for _ in range(2000)]
        for a, b in pairs:
            self.assertEqual(rm.add_hw(a, b), (a + b) % P, f"{a:#x} + {b:#x}")


class GeneratorTest(ModelTestCase):
    def test_splitmix_reference_outputs(self):
        rng = rm.SplitMix64(0)
        self.assertEqual(
            [rng.next() for _ in range(3)],
            [0xE220A8397B1DCDAF, 0x6E789E6AA1B965F4, 0x06C45D188009454F],
        )

    def test_shuffle_by_hand(self):
        # seed 0, n = 3. i = 2: 0xE220A8397B1DCDAF mod 3 = (sum of hex digits = 130) mod 3 = 1,
        # swap entries 2 and 1 -> [0, 2, 1]. i = 1: 0x6E789E6AA1B965F4 is even, swap 1 and 0
        # -> [2, 0, 1].
        self.assertEqual(rm.shuffle(3, rm.SplitMix64(0)), [2, 0, 1])

    def test_permutations(self):
        pi1, pi2, _ = rm.permutations(5)
        self.assert_same(sorted(pi1), list(range(256)), "sorted pi1")
        self.assert_same(sorted(pi2), list(range(256)), "sorted pi2")
        self.assertNotEqual(pi1, pi2)
        again1, again2, _ = rm.permutations(5)
        self.assert_same(again1, pi1, "pi1")
        self.assert_same(again2, pi2, "pi2")
        self.assertNotEqual(rm.permutations(6)[0], pi1)


class IndexTableTest(ModelTestCase):
    def test_identity_reverse_entries(self):
        # pi1 = identity, pi2 = reverse (its own inverse): entry i = (i >> 2) | ((255 - i) << 8)
        table = rm.index_table(rm.identity(), rm.reverse())
        self.assertEqual(table[0], 0x0000_FF00)
        self.assertEqual(table[5], 0x0000_FA01)
        self.assertEqual(table[255], 0x0000_003F)

    def test_fields_from_random_permutations(self):
        pi1, pi2, _ = rm.permutations(7)
        table = rm.index_table(pi1, pi2)
        for i, entry in enumerate(table):
            self.assertEqual(entry & 0x3F, pi1[i] >> 2)
            self.assertEqual(pi2[(entry >> 8) & 0xFF], i)
            self.assertEqual(entry & ~0xFF3F, 0)

    def test_reserved_bits(self):
        self.assertEqual(rm.RESERVED_MASK, 0xFFFF_00C0)
        self.assertEqual(rm.index_entry(0x3F, 0xFF, 0xFFFF_00C0), 0xFFFF_FFFF)
        with self.assertRaises(ValueError):
            rm.index_entry(0, 0, 0x100)
        pi1, pi2, rng = rm.permutations(8)
        table = rm.index_table(pi1, pi2)
        noisy = rm.with_reserved(table, rng)
        self.assertNotEqual(noisy, table)
        self.assert_same([e & 0xFF3F for e in noisy], table, "table")

    def test_rejects_non_permutation(self):
        pi1 = rm.identity()
        pi2 = rm.identity()
        pi2[3] = 4
        with self.assertRaises(ValueError):
            rm.index_table(pi1, pi2)


class DefinitionTest(ModelTestCase):
    def test_tiny_by_hand(self):
        # m = [1, 2], pi1 = identity, pi2 = reverse (n = 8)
        # u = y = 1 1 1 1 2 2 2 2
        # a = 1 2 3 4 6 8 10 12
        # z = 12 10 8 6 4 3 2 1
        # c = 12 22 30 36 40 43 45 46
        self.assertEqual(rm.encode_row([1, 2], rm.identity(8), rm.reverse(8)), [12, 22, 30, 36, 40, 43, 45, 46])

    def test_tiny_permuted_by_hand(self):
        # m = [1, 10], pi1 = [4, 0, 5, 1, 6, 2, 7, 3], pi2 = [1, 0, 3, 2, 5, 4, 7, 6]
        # y = 10 1 10 1 10 1 10 1
        # a = 10 11 21 22 32 33 43 44
        # z = 11 10 22 21 33 32 44 43
        # c = 11 21 43 64 97 129 173 216
        pi1 = [4, 0, 5, 1, 6, 2, 7, 3]
        pi2 = [1, 0, 3, 2, 5, 4, 7, 6]
        self.assertEqual(rm.encode_row([1, 10], pi1, pi2), [11, 21, 43, 64, 97, 129, 173, 216])

    def test_tiny_wrap_by_hand(self):
        # m = [p - 1] = [-1], identity: a = -1 -2 -3 -4, c = -1 -3 -6 -10
        self.assertEqual(rm.encode_row([P - 1], rm.identity(4), rm.identity(4)), [P - 1, P - 3, P - 6, P - 10])

    def test_identity_closed_form(self):
        # all-ones message, identity permutations: a[i] = i + 1, c[j] = (j + 1)(j + 2) / 2
        c = rm.encode_row([1] * 64, rm.identity(), rm.identity())
        self.assert_same(c, [(j + 1) * (j + 2) // 2 for j in range(256)], "c")

    def test_identity_double_sum(self):
        # identity permutations: c[j] = sum_{k<=j} sum_{l<=k} u[l]
        rng = rm.SplitMix64(21)
        message = [rng.element() for _ in range(64)]
        u = [message[k // 4] for k in range(256)]
        expected = [sum(sum(u[: k + 1]) for k in range(j + 1)) % P for j in range(256)]
        self.assert_same(rm.encode_row(message, rm.identity(), rm.identity()), expected, "c")

    def test_worked_example(self):
        # m[k] = k + 1, pi1 = identity, pi2 = reverse. a[255] = 4 * (1 + ... + 64) = 8320,
        # a[254] = 8256, a[253] = 8192, so c[0..2] = 8320, 16576, 24768.
        c = rm.encode_row([k + 1 for k in range(64)], rm.identity(), rm.reverse())
        self.assertEqual(c[:3], [8320, 16576, 24768])
        lines = rm.example_lines()
        self.assertIn("c[0..7]   = 8320, 16576, 24768, 32896, 40960, 48961, 56899, 64774", lines)

    def test_noncanonical_input_is_reduced(self):
        pi1, pi2, rng = rm.permutations(9)
        message = [rng.element() for _ in range(64)]
        message[0:4] = [0, 1, 0xFFFF_FFFE, 12345]
        raised = list(message)
        raised[0:4] = [x + P for x in message[0:4]]
        self.assertEqual(raised[2], rm.MASK64)
        self.assert_same(rm.encode_row(raised, pi1, pi2), rm.encode_row(message, pi1, pi2), "c")

        # positions 0..3 gather word 2, so a missing reduction would reach the bank as 2^64 - 1
        table = [rm.index_entry((i >> 2) ^ 2, i) for i in range(256)]
        self.assert_same(rm.stage1(raised, table), rm.stage1(message, table), "bank")


class TableEncoderTest(ModelTestCase):
    def test_agrees_with_definition(self):
        for seed in range(40, 46):
            pi1, pi2, rng = rm.permutations(seed)
            table = rm.with_reserved(rm.index_table(pi1, pi2), rng)
            for lanes in (4, 5, 8):
                rows = rm.random_group(rng, lanes)
                rows[0][seed % 64] = rm.MASK64
                with self.subTest(seed=seed, lanes=lanes):
                    hardware = rm.encode_group_table(rows, table)
                    definition = rm.encode_group(rows, pi1, pi2)
                    for r in range(lanes):
                        self.assert_same(hardware[r], definition[r], f"row {r} c")

    def test_all_positions_write_address_zero(self):
        # field 2 all 0: position 255 wins, so address 0 holds a[255] = 256 for an all-ones row.
        # Addresses 1..255 keep the earlier contents (here 0), so c[j] = 256 for every j.
        table = [rm.index_entry(i >> 2, 0) for i in range(256)]
        self.assert_same(rm.encode_row_table([1] * 64, table, [0] * 256), [256] * 256, "c")

    def test_repeated_address_later_position_wins(self):
        # identity except position 1 also writes address 0: a = 1, 2, 3, ... for an all-ones row.
        # Address 0 gets a[1] = 2 (written after a[0] = 1), address 1 keeps 1000.
        # v = 2, 1000, 3, 4, ... -> c[0..3] = 2, 1002, 1005, 1009
        table = [rm.index_entry(i >> 2, 0 if i == 1 else i) for i in range(256)]
        stale = [1000] * 256
        c = rm.encode_row_table([1] * 64, table, stale)
        self.assertEqual(c[:4], [2, 1002, 1005, 1009])

    def test_unwritten_address_needs_earlier_contents(self):
        table = [rm.index_entry(0, 0)] * 256
        with self.assertRaises(ValueError):
            rm.encode_row_table([0] * 64, table)

    def test_stage1_keeps_unwritten_addresses(self):
        table = [rm.index_entry(0, 7)] * 256
        bank = rm.stage1([3] * 64, table, list(range(256)))
        self.assertEqual(bank[7], 3 * 256)
        self.assert_same(bank[:7] + bank[8:], [x for x in range(256) if x != 7], "bank")


class FormatTest(ModelTestCase):
    def test_beat_round_trip(self):
        rng = rm.SplitMix64(31)
        for lanes in (4, 6, 8):
            with self.subTest(lanes=lanes):
                rows = [[rng.next() for _ in range(64)] for _ in range(lanes)]
                beats = rm.group_to_beats(rows)
                self.assertEqual(len(beats), 256)
                self.assertTrue(all(b < 1 << (16 * lanes) for b in beats))
                decoded = rm.beats_to_group(beats, lanes)
                for r in range(lanes):
                    self.assert_same(decoded[r], rows[r], f"row {r}")

    def test_beat_layout(self):
        # halfwords of element w of row r, low first: 1, 2, 3, (r << 12) | w
        rows = [[(r << 60) | (w << 48) | 0x0003_0002_0001 for w in range(64)] for r in range(6)]
        beats = rm.group_to_beats(rows)
        self.assertEqual(beats[0], 0x0001_0001_0001_0001_0001_0001)
        self.assertEqual(beats[4 * 9 + 2], 0x0003_0003_0003_0003_0003_0003)
        self.assertEqual(beats[4 * 9 + 3], 0x5009_4009_3009_2009_1009_0009)

    def test_word_packing(self):
        rows = [[r * 100 + w for w in range(64)] for r in range(4)]
        rows[2][5] = P + 3
        self.assertEqual(rm.memory_word(rows, 5), (5 << 0) | (105 << 64) | (3 << 128) | (305 << 192))
        codewords = [[r * 1000 + j for j in range(256)] for r in range(4)]
        words = rm.output_words(codewords)
        self.assertEqual(words[7], 7 | (1007 << 64) | (2007 << 128) | (3007 << 192))
        self.assertEqual(rm.unpack_lanes(words[255], 4), [255, 1255, 2255, 3255])

    def test_lanes_range(self):
        for lanes in (3, 9):
            with self.assertRaises(ValueError):
                rm.encode_group([[0] * 64] * lanes, rm.identity(), rm.identity())
        self.assertEqual(len(rm.encode_group([[0] * 64] * 4, rm.identity(), rm.identity())), 4)

    def test_noncanon_count(self):
        rows = [[0] * 64 for _ in range(8)]
        rows[0][0] = P
        rows[3][9] = rm.MASK64
        rows[7][63] = P - 1
        self.assertEqual(rm.noncanon_count(rows), 2)


class CaseFilesTest(ModelTestCase):
    def test_committed_cases_are_current(self):
        with tempfile.TemporaryDirectory() as scratch:
            with contextlib.redirect_stdout(io.StringIO()):
                self.assertEqual(write_cases.main(["--out", scratch]), 0)
            for name in sorted(write_cases.CASES):
                for path in sorted((pathlib.Path(scratch) / name).iterdir()):
                    committed = REPO / "tests" / "cases" / name / path.name
                    with self.subTest(file=f"{name}/{path.name}"):
                        self.assertTrue(committed.is_file(), f"{committed} is missing")
                        self.assert_same(committed.read_text().splitlines(), path.read_text().splitlines(), committed.name)

    def test_case_files_decode(self):
        # Rebuild each case from its files alone and compare with the model.
        for name in sorted(write_cases.CASES):
            directory = REPO / "tests" / "cases" / name
            with self.subTest(case=name):
                meta = dict(line.split() for line in (directory / "meta.txt").read_text().splitlines())
                groups, lanes = int(meta["groups"]), int(meta["lanes"])
                table = [int(line, 16) for line in (directory / "index.hex").read_text().split()]
                beat_lines = (directory / "beats.hex").read_text().split()
                out_lines = (directory / "out.hex").read_text().split()
                self.assertEqual(len(table), 256)
                self.assertEqual(len(beat_lines), 256 * groups)
                self.assertEqual(len(out_lines), 256 * groups)
                self.assertTrue(all(len(line) == 4 * lanes for line in beat_lines))
                self.assertTrue(all(len(line) == 16 * lanes for line in out_lines))
                noncanon = 0
                for g in range(groups):
                    beats = [int(line, 16) for line in beat_lines[256 * g : 256 * (g + 1)]]
                    rows = rm.beats_to_group(beats, lanes)
                    noncanon += rm.noncanon_count(rows)
                    words = rm.output_words(rm.encode_group_table(rows, table))
                    self.assert_same([f"{x:0{16 * lanes}X}" for x in words], out_lines[256 * g : 256 * (g + 1)], f"{name} group {g} out.hex")
                self.assertEqual(noncanon, int(meta["noncanon"]))

    def test_noncanon_case_has_edge_values(self):
        directory = REPO / "tests" / "cases" / "noncanon"
        beats = [int(line, 16) for line in (directory / "beats.hex").read_text().split()]
        values = {x for row in rm.beats_to_group(beats, 8) for x in row}
        self.assertIn(P, values)
        self.assertIn(rm.MASK64, values)
        self.assertEqual((directory / "meta.txt").read_text().split()[-1], "8")


if __name__ == "__main__":
    unittest.main()
