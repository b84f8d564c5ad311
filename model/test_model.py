#!/usr/bin/env python3
"""Direct checks of the reference model against hand-worked cases."""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import tdmd_model as model  # noqa: E402


def early_llr(index):
    return (index * 7) % 31 - 15


def late_llr(index):
    return (index * 11 + 4) % 31 - 15


def expected_sum(index):
    return model.sat(early_llr(index), 7) + model.sat(late_llr(index), 7)


class Pairs:
    """Drives ensemble 0 of one diversity unit with slots 0 and 1 only."""

    def __init__(self, lead, early_b, frame_length=10):
        self.diversity = model.Diversity(0)
        self.lead = lead
        self.early_bits = early_b
        self.frame_length = frame_length
        self.rotation = 0
        self.late_words = {}
        self.drop_early_frames = set()
        self.extra_early_frames = set()
        self.extra_late_frames = set()

    @property
    def ensemble(self):
        return self.diversity.ensembles[0]

    def early(self, index):
        frame = index % self.frame_length == 0 and index not in self.drop_early_frames
        frame = frame or index in self.extra_early_frames
        self.diversity.accept(self.early_bits, int(frame), 0, 0, early_llr(index), self.early_bits)

    def late(self, index):
        frame = index % self.frame_length == 0 or index in self.extra_late_frames
        self.diversity.accept(self.early_bits ^ 1, int(frame), 0, 0, late_llr(index), self.early_bits)
        self.late_words[index] = self.diversity.words[-1]

    def run(self, rotations):
        for _ in range(rotations):
            early_index = self.rotation
            late_index = early_index - self.lead
            if self.early_bits:
                self.late(late_index)
                self.early(early_index)
            else:
                self.early(early_index)
                self.late(late_index)
            self.rotation += 1

    def combined(self, index):
        word = self.late_words[index]
        if word.combined:
            self.test.assertEqual(word.overlay, expected_sum(index), "late index %d" % index)
        else:
            self.test.assertEqual(word.overlay, late_llr(index), "late index %d" % index)
        return word.combined


class ArithmeticTests(unittest.TestCase):

    def test_table(self):
        table = model.quarter_wave_table(12)
        self.assertEqual(table[0], 6)
        self.assertEqual(table[255], 2047)
        self.assertEqual(table[128], 1452)

    def test_derotation(self):
        table = model.quarter_wave_table(12)
        self.assertEqual(model.table_cos_sin(table, 0), (2047, 6))
        self.assertEqual(model.derotate(100, 0, 2047, 6), (200, -1))
        self.assertEqual(model.table_cos_sin(table, 0x400000), (-6, 2047))
        self.assertEqual(model.derotate(100, 50, -6, 2047), (99, -200))
        self.assertEqual(model.strip(200, -1), (201, 199))

    def test_first_symbol(self):
        block = model.Tdmd(12)
        block.symbol(0, 100, 0, 0, 0)
        word = block.lane(0)[-1][0]
        self.assertEqual(word.fields(), (0, 0, 1, -1, 0, 0, 0))
        self.assertEqual(block.read(0x100), (3233, False))
        self.assertEqual(block.read(0x104), (49, False))
        self.assertEqual(block.read(0x108), (804, False))
        self.assertEqual(block.read(0x10C), (0x80000031, False))
        self.assertEqual(block.datapaths[0].carriers[0].offset, 1)


class AlignmentTests(unittest.TestCase):

    def pairs(self, lead, early_b, frame_length=10):
        pairs = Pairs(lead, early_b, frame_length)
        pairs.test = self
        return pairs

    def test_lead_0_a_early(self):
        pairs = self.pairs(0, 0)
        pairs.run(25)
        self.assertTrue(all(pairs.combined(index) for index in range(25)))
        self.assertEqual(pairs.ensemble.count, 0)

    def test_lead_0_b_early(self):
        pairs = self.pairs(0, 1)
        pairs.run(5)
        pairs.late(5)
        waiting = pairs.diversity.words[-1]
        self.assertFalse(waiting.complete)
        pairs.early(5)
        self.assertEqual(pairs.diversity.words[-2:], [waiting, pairs.diversity.words[-1]])
        self.assertTrue(all(pairs.combined(index) for index in range(6)))
        self.assertFalse(pairs.ensemble.align_drop)

    def test_lead_8191(self):
        pairs = self.pairs(8191, 0, frame_length=8200)
        pairs.run(8191)
        pairs.early(8191)
        self.assertTrue(pairs.ensemble.record_valid)
        self.assertEqual(pairs.ensemble.record_age, 8191)
        pairs.late(0)
        self.assertEqual(pairs.ensemble.count, 8191)
        pairs.rotation = 8192
        pairs.run(30)
        self.assertTrue(all(pairs.combined(index) for index in range(0, 31)))
        self.assertFalse(pairs.combined(-1))
        self.assertTrue(pairs.ensemble.aligned)
        self.assertFalse(pairs.ensemble.align_drop)

    def test_lead_8192(self):
        pairs = self.pairs(8192, 1, frame_length=8200)
        pairs.run(8192 + 20)
        self.assertFalse(any(pairs.combined(index) for index in range(-8192, 20)))
        self.assertTrue(pairs.ensemble.no_record)
        self.assertFalse(pairs.ensemble.aligned)

    def test_overtake(self):
        pairs = self.pairs(0, 0)
        pairs.run(3)
        pairs.late(3)
        self.assertFalse(pairs.late_words[3].combined)
        self.assertTrue(pairs.ensemble.align_drop)
        self.assertFalse(pairs.ensemble.aligned)

    def test_lap(self):
        pairs = self.pairs(8191, 0, frame_length=8200)
        pairs.run(8192)
        self.assertEqual(pairs.ensemble.count, 8191)
        pairs.early(8192)
        self.assertTrue(pairs.ensemble.aligned)
        self.assertEqual(pairs.ensemble.count, 8192)
        pairs.early(8193)
        self.assertFalse(pairs.ensemble.aligned)
        self.assertTrue(pairs.ensemble.align_drop)

    def test_missed_early_frame(self):
        pairs = self.pairs(2, 0)
        pairs.drop_early_frames.add(20)
        pairs.run(40)
        flags = [pairs.combined(index) for index in range(-2, 38)]
        self.assertEqual(flags, [0, 0] + [1] * 20 + [0] * 10 + [1] * 8)
        self.assertTrue(pairs.ensemble.align_drop)

    def test_doubled_early_frame(self):
        pairs = self.pairs(2, 1)
        pairs.extra_early_frames.add(21)
        pairs.run(40)
        flags = [pairs.combined(index) for index in range(-2, 38)]
        self.assertEqual(flags, [0, 0] + [1] * 20 + [0] * 10 + [1] * 8)
        self.assertTrue(pairs.ensemble.align_drop)
        self.assertFalse(pairs.ensemble.no_record)

    def test_doubled_late_frame(self):
        pairs = self.pairs(2, 0)
        pairs.extra_late_frames.add(22)
        pairs.run(40)
        flags = [pairs.combined(index) for index in range(-2, 38)]
        self.assertEqual(flags, [0, 0] + [1] * 22 + [0] * 8 + [1] * 8)
        self.assertTrue(pairs.ensemble.align_drop)

    def test_early_change_with_waiting_late(self):
        pairs = self.pairs(0, 1)
        pairs.run(4)
        pairs.late(4)
        waiting = pairs.diversity.words[-1]
        pairs.diversity.change_early(1, 0)
        self.assertTrue(waiting.complete)
        self.assertEqual((waiting.overlay, waiting.combined), (late_llr(4), 0))
        self.assertFalse(pairs.ensemble.aligned)
        self.assertFalse(pairs.ensemble.record_valid)
        self.assertTrue(pairs.ensemble.align_drop)
        self.assertEqual(pairs.diversity.pending(), 0)


class BlockTests(unittest.TestCase):

    def test_rotation_check(self):
        block = model.Tdmd(12)
        for slot in (0, 1, 3, 0, 1, 2, 3):
            block.symbol(1, 200, -150, slot, 0)
        self.assertEqual([word.slot for word in block.lane(1)[-1]], [0, 1, 2, 3])
        self.assertEqual(block.read(model.ADDR_STICKY), (0x200, False))
        block.write(model.ADDR_STICKY, 0x100)
        self.assertEqual(block.read(model.ADDR_STICKY), (0x200, False))
        block.write(model.ADDR_STICKY, 0x200)
        self.assertEqual(block.read(model.ADDR_STICKY), (0, False))

    def test_registers_and_resets(self):
        block = model.Tdmd(12)
        self.assertEqual(block.read(model.ADDR_ID), (0x7464010C, False))
        self.assertTrue(block.read(0x01C)[1])
        self.assertTrue(block.write(model.ADDR_ID, 1))
        block.write(model.ADDR_LOOP0, 0xFFFFFFFF)
        block.write(model.ADDR_EARLY, 0x5)
        self.assertEqual(block.read(model.ADDR_LOOP0), (0x1F1F, False))

        block.reset_registers()
        self.assertEqual(block.read(model.ADDR_LOOP0), (0xC06, False))
        self.assertEqual(block.copies.loop(0), 0x1F1F)
        block.write(model.ADDR_DEMAP, 0x1234)
        self.assertEqual(block.copies.values[model.ADDR_DEMAP], 0x1234)
        self.assertEqual(block.copies.loop(0), 0x1F1F)
        self.assertEqual(block.copies.early, 0x5)

        block.reset_datapaths()
        self.assertEqual(block.copies.loop(0), 0xC06)
        self.assertEqual(block.copies.early, 0)
        self.assertEqual(block.copies.values[model.ADDR_DEMAP], 0x1234)

    def test_reset_loses_waiting_word(self):
        block = model.Tdmd(12)
        block.write(model.ADDR_EARLY, 0x1)
        block.symbol(0, 200, 100, 0, 0)
        block.symbol(0, 200, 100, 1, 0)
        block.symbol(0, 200, 100, 2, 0)
        block.symbol(0, 200, 100, 3, 0)
        block.symbol(0, 200, 100, 0, 0)
        self.assertEqual(block.pending(), 1)
        block.reset_datapaths()
        self.assertEqual(len(block.lane(0)[0]), 4)
        self.assertEqual(block.lane(0)[1], [])
        self.assertEqual(block.pending(), 0)


if __name__ == "__main__":
    unittest.main(verbosity=2)
