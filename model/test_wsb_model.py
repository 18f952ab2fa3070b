"""Unit tests of the tenby-wsb reference model and of the committed case files."""

import os
import random
import re
import unittest

import make_cases
import wsb_model as model

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir)


def descriptor(**fields):
    values = dict(format=model.FORMAT_BITMAP, fp8=0, rows=1, beats=1, base=0, mask=0xFFFF, tag=0)
    values.update(fields)
    return model.Descriptor(**values)


def run_tile(desc, beats, lasts=None):
    """Cluster result for one tile whose stream is `beats`, last on the final beat."""
    if lasts is None:
        lasts = [index == len(beats) - 1 for index in range(len(beats))]
    return model.Cluster().run([desc.pack()], list(zip(beats, lasts)))[0]


def random_rows(rng, count, density):
    return [bytes(rng.randint(1, 255) if rng.random() < density else 0 for _ in range(16))
            for _ in range(count)]


class PackageTest(unittest.TestCase):
    """Field positions, kinds and offsets agree with rtl/wsb_pkg.sv."""

    def test_constants_match_package(self):
        with open(os.path.join(ROOT, "rtl", "wsb_pkg.sv")) as handle:
            text = handle.read()
        parameters = {name: int(value, 0) for name, value in
                      re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text)}
        offsets = {name: int(value, 16) for name, value in
                   re.findall(r"parameter\s+logic\s*\[11:0\]\s*(\w+)\s*=\s*12'h([0-9A-Fa-f]+)", text)}
        kinds = {name: int(value) for name, value in re.findall(r"(ERR_\w+)\s*=\s*3'd(\d)", text)}

        names = [name for name in parameters if hasattr(model, name)]
        self.assertGreater(len(names), 20)
        for name in names:
            self.assertEqual(getattr(model, name), parameters[name], name)
        self.assertEqual(parameters["WORD_BITS"] // 8, model.BEAT_BYTES)
        self.assertEqual(parameters["GRANULES"], model.PARTITION_GRANULES)
        self.assertEqual(parameters["GRANULE_WORDS"], model.GRANULE_BEATS)
        self.assertEqual(parameters["SEGMENT_SLOTS"], model.SEGMENT_SLOTS)
        self.assertEqual(len(offsets), 7)
        for name, value in offsets.items():
            self.assertEqual(getattr(model, name), value, name)
        self.assertEqual(len(kinds), 6)
        for name, value in kinds.items():
            self.assertEqual(getattr(model, name), value, name)


class DescriptorTest(unittest.TestCase):

    def test_field_positions(self):
        value = descriptor(format=1, fp8=1, rows=256, beats=128, base=0x3FF, mask=0x8001,
                           tag=0xA5).pack()
        self.assertEqual(value & 1, 1)
        self.assertEqual(value >> 1 & 1, 1)
        self.assertEqual(value >> 2 & 0x1FF, 256)
        self.assertEqual(value >> 11 & 0xFF, 128)
        self.assertEqual(value >> 19 & 0x3FF, 0x3FF)
        self.assertEqual(value >> 29 & 0xFFFF, 0x8001)
        self.assertEqual(value >> 45 & 0xFF, 0xA5)
        self.assertEqual(value >> 53, 0)

    def test_example_value(self):
        # bitmap INT8, 32 rows, 10 beats, first row 0x120, children 2 and 3, tag 0x5A
        value = descriptor(rows=32, beats=10, base=0x120, mask=0x000C, tag=0x5A).pack()
        self.assertEqual(value, 0x000B_4001_8900_5080)

    def test_round_trip(self):
        rng = random.Random(1)
        for _ in range(200):
            value = rng.getrandbits(64)
            self.assertEqual(model.Descriptor.unpack(value).pack(), value)

    def test_legality(self):
        self.assertTrue(descriptor(rows=1, beats=1, mask=1).legal)
        self.assertTrue(descriptor(rows=256, beats=128, mask=0x8000).legal)
        illegal = [descriptor(rows=0), descriptor(rows=257), descriptor(rows=511),
                   descriptor(beats=0), descriptor(beats=129), descriptor(beats=255),
                   descriptor(mask=0), descriptor(reserved=1), descriptor(reserved=0x400)]
        for item in illegal:
            self.assertFalse(item.legal, item)

    def test_header(self):
        desc = descriptor(format=1, fp8=1, rows=256, beats=77, base=0x2AB, tag=0x3C)
        header = model.Header.for_child(desc, 7)
        value = header.pack()
        self.assertEqual(value & 1, 1)
        self.assertEqual(value >> 1 & 1, 1)
        self.assertEqual(value >> 2 & 1, 1)
        self.assertEqual(value >> 3 & 0x1FF, 256)
        self.assertEqual(value >> 12 & 0xFF, 77)
        self.assertEqual(value >> 20 & 0x3FF, 0x2AB)
        self.assertEqual(value >> 30, 0x3C)
        self.assertEqual(model.Header.unpack(value), header)

    def test_store_position(self):
        self.assertEqual(model.store_position(0), (0, 0))
        self.assertEqual(model.store_position(5), (1, 1))
        self.assertEqual(model.store_position(127), (31, 3))
        self.assertEqual(model.granules_for(1), 1)
        self.assertEqual(model.granules_for(4), 1)
        self.assertEqual(model.granules_for(5), 2)
        self.assertEqual(model.granules_for(128), 32)


class SpecificationExampleTest(unittest.TestCase):
    """Worked examples of "Interface of tenby-wsb", sections Tile formats, Dispatch and Spine beats."""

    def test_bitmap_example(self):
        desc = model.Descriptor.unpack(0x0005_5FFF_E200_080E)
        self.assertEqual(desc, descriptor(fp8=1, rows=3, beats=1, base=0x040, mask=0xFFFF, tag=0x2A))
        rows = [bytes([0x11, 0, 0, 0, 0, 0x22] + [0] * 9 + [0x33]), bytes(16),
                bytes([0, 0x80] + [0] * 14)]
        self.assertEqual(model.encode_bitmap(rows).hex(), "2180112233" "0000" "020080")
        beat = int("0000000000000000000000000000000000000000000080000200003322118021", 16)
        self.assertEqual(model.bytes_to_beats(model.encode_bitmap(rows)), [beat])

        result = run_tile(desc, [beat])
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual([(row.addr, row.data[::-1].hex(), row.last) for row in result.rows],
                         [(0x040, "33000000000000000000220000000011", 0),
                          (0x041, "00000000000000000000000000000000", 0),
                          (0x042, "00000000000000000000000000008000", 1)])
        self.assertTrue(all(row.fp8 for row in result.rows))
        self.assertEqual(model.Header.for_child(desc, 1).pack(), 0x0A_8400_101D)

    def test_run_length_example(self):
        desc = model.Descriptor.unpack(0x0005_6000_6800_0809)
        self.assertEqual(desc, descriptor(format=1, rows=2, beats=1, base=0x100, mask=0x3, tag=0x2B))
        beat = int("000000000000000000000000000000000000000000000000000d050c01007f03", 16)
        result = run_tile(desc, [beat])
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual([(row.addr, row.data[::-1].hex(), row.last) for row in result.rows],
                         [(0x100, "0000000000000000000000017f000000", 0),
                          (0x101, "00000000000000000000000000000500", 1)])
        self.assertFalse(any(row.fp8 for row in result.rows))

        # a last pair of (14, 0) needs 15 bytes where 14 remain
        over = run_tile(desc, [beat + (1 << 48)])
        self.assertEqual(over.error, model.ERR_OVERRUN)
        self.assertEqual([row.data for row in over.rows], [row.data for row in result.rows])
        self.assertEqual(over.rows[-1].last, 1)

    def test_dispatch_example(self):
        dispatcher = model.Dispatcher()
        dispatcher.take(4, 4)
        dispatcher.pointer = 5
        self.assertEqual(dispatcher.dispatch(descriptor(beats=4, mask=0xF0)), 5)
        self.assertEqual(dispatcher.pointer, 6)
        self.assertEqual(dispatcher.dispatch(descriptor(beats=4, mask=0xF0)), 6)


class BitmapTest(unittest.TestCase):

    def test_worked_example(self):
        # row 0 has bytes in lanes 0, 3 and 15 (0x80 is FP8 negative zero, kept); row 1 is zero
        row0 = bytes([0x11, 0, 0, 0x80] + [0] * 11 + [0x22])
        row1 = bytes(16)
        data = model.encode_bitmap([row0, row1])
        self.assertEqual(data.hex(), "0980118022" "0000")

        beats = model.bytes_to_beats(data, bytes([0xEE] * 32))
        self.assertEqual(f"{beats[0]:064x}", "ee" * 25 + "0000228011800" + "9")
        result = model.expand(model.FORMAT_BITMAP, 1, 2, 0x3FF, beats)
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual(result.data, [row0, row1])
        self.assertEqual([row.addr for row in result.rows], [0x3FF, 0x000])
        self.assertEqual([row.last for row in result.rows], [0, 1])
        self.assertEqual([row.fp8 for row in result.rows], [1, 1])

    def test_row_word(self):
        row = model.Row(data=bytes(range(1, 17)), addr=0x155, last=1, fp8=1)
        self.assertEqual(f"{row.pack():040x}", "00000d55" + "100f0e0d0c0b0a090807060504030201")
        self.assertEqual(model.Row.unpack(row.pack()), row)

    def test_record_sizes(self):
        self.assertEqual(len(model.encode_bitmap([bytes(16)])), 2)
        self.assertEqual(len(model.encode_bitmap([bytes(range(1, 17))])), 18)
        half = bytes([5, 0] * 8)
        self.assertEqual(model.encode_bitmap([half]).hex(), "5555" + "05" * 8)

    def test_round_trip(self):
        rng = random.Random(2)
        for trial in range(300):
            rows = random_rows(rng, rng.randint(1, 200), rng.choice((0.0, 0.1, 0.5, 0.9, 1.0)))
            data = model.encode_bitmap(rows)
            if len(data) > 128 * 32:
                continue
            padding = bytes(rng.getrandbits(8) for _ in range(32))
            beats = model.bytes_to_beats(data, padding)
            base = rng.randrange(1024)
            result = model.expand(model.FORMAT_BITMAP, trial & 1, len(rows), base, beats)
            self.assertEqual(result.error, model.ERR_NONE)
            self.assertEqual(result.data, rows)
            self.assertEqual(result.consumed, len(data))
            self.assertEqual([row.addr for row in result.rows],
                             [(base + index) % 1024 for index in range(len(rows))])
            self.assertEqual(sum(row.last for row in result.rows), 1)
            self.assertEqual(result.rows[-1].last, 1)

    def test_padding_ignored(self):
        rows = [bytes([1] * 16)] * 3
        for fill in (0x00, 0xFF):
            beats = model.bytes_to_beats(model.encode_bitmap(rows), bytes([fill] * 32))
            self.assertEqual(model.expand(0, 0, 3, 0, beats).data, rows)


class RunLengthTest(unittest.TestCase):

    def test_worked_example(self):
        # the second pair spans rows 0 and 1
        data = bytes.fromhex("03a5" "0e01" "0c7f")
        beats = model.bytes_to_beats(data)
        result = model.expand(model.FORMAT_RUN_LENGTH, 0, 2, 10, beats)
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual(result.data, [bytes(3) + b"\xa5" + bytes(12),
                                       bytes(2) + b"\x01" + bytes(12) + b"\x7f"])
        self.assertEqual([row.last for row in result.rows], [0, 1])
        self.assertEqual(model.encode_run_length(result.data), data)

    def test_long_run(self):
        # 4095 zeros then one byte: 15 pairs of (255, 0) and (255, v), one beat for 256 rows
        rows = [bytes(16)] * 255 + [bytes(15) + b"\x42"]
        data = model.encode_run_length(rows)
        self.assertEqual(data, bytes((255, 0)) * 15 + bytes((255, 0x42)))
        result = model.expand(model.FORMAT_RUN_LENGTH, 1, 256, 0, model.bytes_to_beats(data))
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual(result.data, rows)
        self.assertEqual(len(model.bytes_to_beats(data)), 1)

    def test_trailing_zeros(self):
        for zeros in (1, 2, 255, 256, 257, 512, 513):
            dense = bytes([9]) + bytes(zeros)
            rows_count = -(-len(dense) // 16)
            dense += bytes(rows_count * 16 - len(dense))
            rows = [dense[index * 16:(index + 1) * 16] for index in range(rows_count)]
            data = model.encode_run_length(rows)
            self.assertTrue(all(data[index] <= 255 for index in range(0, len(data), 2)))
            result = model.expand(1, 0, rows_count, 0, model.bytes_to_beats(data))
            self.assertEqual(result.error, model.ERR_NONE, zeros)
            self.assertEqual(result.data, rows)

    def test_round_trip(self):
        rng = random.Random(3)
        for trial in range(300):
            density = rng.choice((0.0, 0.005, 0.02, 0.2, 0.5, 1.0))
            rows = random_rows(rng, rng.randint(1, 256), density)
            data = model.encode_run_length(rows)
            if len(data) > 128 * 32:
                continue
            padding = bytes(rng.getrandbits(8) for _ in range(32))
            result = model.expand(model.FORMAT_RUN_LENGTH, 1, len(rows), trial,
                                  model.bytes_to_beats(data, padding))
            self.assertEqual(result.error, model.ERR_NONE)
            self.assertEqual(result.data, rows)
            self.assertEqual(result.rows[-1].last, 1)


class ContentErrorTest(unittest.TestCase):

    def test_bitmap_underrun(self):
        # 20 half-density rows are 200 bytes; 6 beats hold 192, so rows 0-18 are complete
        rows = [bytes([7, 0] * 8)] * 20
        beats = model.bytes_to_beats(model.encode_bitmap(rows))[:6]
        result = model.expand(model.FORMAT_BITMAP, 0, 20, 0, beats)
        self.assertEqual(result.error, model.ERR_UNDERRUN)
        self.assertEqual(len(result.rows), 19)
        self.assertFalse(any(row.last for row in result.rows))

    def test_bitmap_underrun_in_mask(self):
        # the 33rd byte would be the second mask byte of row 16
        rows = [bytes(16)] * 16 + [bytes([1] * 16)]
        beats = model.bytes_to_beats(model.encode_bitmap(rows))[:1]
        result = model.expand(model.FORMAT_BITMAP, 0, 17, 0, beats)
        self.assertEqual((result.error, len(result.rows)), (model.ERR_UNDERRUN, 16))

    def test_run_length_underrun(self):
        # 16 pairs give 42 bytes: two rows and part of the third
        data = bytes.fromhex("0101" * 8 + "0302" * 6 + "0000" * 2)
        result = model.expand(model.FORMAT_RUN_LENGTH, 0, 4, 0, model.bytes_to_beats(data))
        self.assertEqual(result.error, model.ERR_UNDERRUN)
        self.assertEqual(len(result.rows), 2)
        self.assertFalse(any(row.last for row in result.rows))

    def test_overrun_by_pair(self):
        # 12 bytes are left for a pair of 21; the zeros that fit finish the row
        data = bytes.fromhex("03a5" "1401")
        result = model.expand(model.FORMAT_RUN_LENGTH, 0, 1, 5, model.bytes_to_beats(data))
        self.assertEqual(result.error, model.ERR_OVERRUN)
        self.assertEqual(result.data, [bytes(3) + b"\xa5" + bytes(12)])
        self.assertEqual(result.rows[0].last, 1)

    def test_exact_pair_is_not_overrun(self):
        data = bytes.fromhex("03a5" "0b01")
        result = model.expand(model.FORMAT_RUN_LENGTH, 0, 1, 5, model.bytes_to_beats(data))
        self.assertEqual(result.error, model.ERR_NONE)

    def test_overrun_by_extra_beat(self):
        rows = [bytes([3] * 16)] * 4
        beats = model.bytes_to_beats(model.encode_bitmap(rows), bytes(32))
        self.assertEqual(len(beats), 3)
        result = model.expand(model.FORMAT_BITMAP, 0, 4, 0, beats + [0])
        self.assertEqual(result.error, model.ERR_OVERRUN)
        self.assertEqual(result.data, rows)
        self.assertEqual(result.rows[-1].last, 1)

    def test_stop_on_beat_boundary(self):
        # 16 rows of two bytes end exactly on the first beat, so a second beat is an overrun
        rows = [bytes(16)] * 16
        beats = model.bytes_to_beats(model.encode_bitmap(rows))
        self.assertEqual(model.expand(0, 0, 16, 0, beats).error, model.ERR_NONE)
        self.assertEqual(model.expand(0, 0, 16, 0, beats + [1]).error, model.ERR_OVERRUN)


class ClusterTest(unittest.TestCase):

    def setUp(self):
        self.rows = [bytes([0x10 + index] * 16) for index in range(8)]
        self.beats = model.bytes_to_beats(model.encode_bitmap(self.rows))
        self.assertEqual(len(self.beats), 5)

    def test_legal_tile(self):
        desc = descriptor(rows=8, beats=5, base=100, tag=0x21)
        result = run_tile(desc, self.beats)
        self.assertEqual(result.error, model.ERR_NONE)
        self.assertEqual([row.data for row in result.rows], self.rows)
        self.assertEqual((result.tiles_accepted, result.tiles_done, result.error_count), (1, 1, 0))

    def test_short(self):
        result = run_tile(descriptor(rows=8, beats=5), self.beats[:3])
        self.assertEqual((result.error, result.rows), (model.ERR_SHORT, []))
        self.assertEqual((result.tiles_accepted, result.tiles_done, result.error_count), (1, 0, 1))

    def test_long_discards_to_last(self):
        desc = descriptor(rows=8, beats=5, tag=0x33)
        follow = descriptor(rows=8, beats=5, tag=0x44, base=8)
        stream = [(beat, False) for beat in self.beats] + [(1, False), (2, True)]
        stream += [(beat, index == 4) for index, beat in enumerate(self.beats)]
        cluster = model.Cluster()
        first, second = cluster.run([desc.pack(), follow.pack()], stream)
        self.assertEqual((first.error, first.rows, len(first.stream_beats)), (model.ERR_LONG, [], 7))
        self.assertEqual(second.error, model.ERR_NONE)
        self.assertEqual(len(second.rows), 8)
        self.assertEqual(cluster.errors, [(model.ERR_LONG, 0x33)])

    def test_illegal_descriptor_discards_to_last(self):
        bad = descriptor(rows=8, beats=5, mask=0, tag=0x77)
        good = descriptor(rows=8, beats=5, tag=0x78)
        stream = [(7, False), (8, True)] + [(beat, index == 4) for index, beat in enumerate(self.beats)]
        cluster = model.Cluster()
        first, second = cluster.run([bad.pack(), good.pack()], stream)
        self.assertEqual((first.error, first.rows), (model.ERR_DESCRIPTOR, []))
        self.assertEqual(second.error, model.ERR_NONE)
        registers = cluster.registers
        self.assertEqual(registers.read(model.REG_TILES_ACCEPTED), (2, True))
        self.assertEqual(registers.read(model.REG_TILES_DONE), (1, True))
        self.assertEqual(registers.read(model.REG_ERROR_COUNT), (1, True))
        self.assertEqual(registers.read(model.REG_ERROR_INFO), (1 << 31 | 0x77 << 8 | 1, True))

    def test_content_errors_recorded(self):
        cluster = model.Cluster()
        under = descriptor(rows=8, beats=2, tag=0x01)
        over = descriptor(rows=8, beats=6, tag=0x02, base=8)
        stream = [(self.beats[0], False), (self.beats[1], True)]
        stream += [(beat, False) for beat in self.beats] + [(0, True)]
        first, second = cluster.run([under.pack(), over.pack()], stream)
        self.assertEqual((first.error, len(first.rows)), (model.ERR_UNDERRUN, 3))
        self.assertEqual((second.error, len(second.rows)), (model.ERR_OVERRUN, 8))
        self.assertEqual(cluster.errors, [(model.ERR_UNDERRUN, 0x01), (model.ERR_OVERRUN, 0x02)])
        self.assertEqual(second.tiles_done, 0)
        self.assertEqual(second.error_count, 2)

    def test_stream_must_cover_tiles(self):
        with self.assertRaises(ValueError):
            model.Cluster().run([descriptor(beats=2).pack()], [(0, False)])
        with self.assertRaises(ValueError):
            model.Cluster().run([descriptor(beats=1).pack()], [(0, True), (0, True)])


class DispatchTest(unittest.TestCase):

    def test_fewest_segments(self):
        dispatcher = model.Dispatcher()
        dispatcher.take(0, 4)
        dispatcher.take(0, 4)
        dispatcher.take(1, 4)
        dispatcher.pointer = 0
        self.assertEqual(dispatcher.choose(0b111, 4), 2)
        dispatcher.take(2, 4)
        dispatcher.pointer = 0
        self.assertEqual(dispatcher.choose(0b011, 4), 1)

    def test_rotation(self):
        dispatcher = model.Dispatcher()
        chosen = [dispatcher.dispatch(descriptor(beats=4)) for _ in range(16)]
        self.assertEqual(chosen, list(range(16)))
        self.assertEqual(dispatcher.pointer, 0)
        dispatcher.pointer = 9
        self.assertEqual(dispatcher.choose(0b0000_0010_0000_0110, 4), 9)
        self.assertEqual(dispatcher.choose(0b0000_0001_0000_0110, 4), 1)

    def test_pointer_follows_choice(self):
        dispatcher = model.Dispatcher()
        self.assertEqual(dispatcher.dispatch(descriptor(mask=1 << 12)), 12)
        self.assertEqual(dispatcher.pointer, 13)
        self.assertEqual(dispatcher.dispatch(descriptor(mask=1 << 15)), 15)
        self.assertEqual(dispatcher.pointer, 0)

    def test_child_cap(self):
        # a child may hold 32 granules at most, whatever its partition has free
        dispatcher = model.Dispatcher()
        self.assertEqual(dispatcher.dispatch(descriptor(beats=100, mask=0b01)), 0)
        self.assertEqual(dispatcher.held_granules[0], 25)
        self.assertIsNone(dispatcher.choose(0b01, 29))
        self.assertEqual(dispatcher.choose(0b01, 28), 0)
        self.assertEqual(dispatcher.choose(0b11, 29), 1)

    def test_partition_granules(self):
        dispatcher = model.Dispatcher()
        dispatcher.dispatch(descriptor(beats=128, mask=0b01))
        dispatcher.dispatch(descriptor(beats=120, mask=0b10))
        self.assertEqual(dispatcher.partition_granules[0], 2)
        self.assertIsNone(dispatcher.choose(0b11, 9))
        self.assertEqual(dispatcher.choose(0b11, 8), 1)
        self.assertEqual(dispatcher.choose(0b111, 9), 2)

    def test_slot_credit(self):
        dispatcher = model.Dispatcher()
        for _ in range(4):
            self.assertEqual(dispatcher.dispatch(descriptor(beats=1, mask=0b100)), 2)
        self.assertIsNone(dispatcher.choose(0b100, 1))
        dispatcher.finish(2, 1)
        self.assertEqual(dispatcher.choose(0b100, 1), 2)

    def test_head_waits_in_order(self):
        dispatcher = model.Dispatcher()
        for _ in range(4):
            dispatcher.dispatch(descriptor(mask=1))
        blocked = descriptor(mask=1, tag=1)
        behind = descriptor(mask=2, tag=2)
        queue = [blocked, behind]
        self.assertEqual(dispatcher.drain(queue), [])
        self.assertEqual(queue, [blocked, behind])
        dispatcher.finish(0, 1)
        self.assertEqual(dispatcher.drain(queue), [(blocked, 0), (behind, 1)])

    def test_illegal_never_waits(self):
        dispatcher = model.Dispatcher()
        bad = descriptor(mask=1, rows=0)
        good = descriptor(mask=1)
        queue = [bad, good]
        self.assertEqual(dispatcher.drain(queue), [(bad, None), (good, 0)])
        with self.assertRaises(ValueError):
            dispatcher.dispatch(bad)

    def test_short_return(self):
        dispatcher = model.Dispatcher()
        dispatcher.dispatch(descriptor(beats=10, mask=1))
        self.assertEqual(dispatcher.partition_granules[0], 61)
        self.assertEqual(dispatcher.short_return(0, 10, 3), 2)
        self.assertEqual((dispatcher.partition_granules[0], dispatcher.held_granules[0]), (63, 1))
        dispatcher.finish(0, 1)
        self.assertEqual(dispatcher.partition_granules, [64] * 8)
        self.assertEqual(dispatcher.slot_credits, [4] * 16)
        self.assertEqual(dispatcher.short_return(0, 0, 0), 0)

    def test_pacing(self):
        dispatcher = model.Dispatcher()
        dispatcher.take(4, 8)
        self.assertEqual(dispatcher.beat_interval(4), 1)
        dispatcher.take(4, 8)
        self.assertEqual(dispatcher.beat_interval(4), 2)
        dispatcher.take(5, 8)
        self.assertEqual(dispatcher.beat_interval(5), 2)
        dispatcher.take(5, 8)
        self.assertEqual(dispatcher.beat_interval(5), 4)
        self.assertEqual([model.beat_interval(count) for count in range(3)], [1, 2, 4])

    def test_stalled_child_leaves_room(self):
        # child 0 never drains and child 1 drains at once, so child 1 takes every later tile
        dispatcher = model.Dispatcher()
        chosen = []
        for _ in range(6):
            child = dispatcher.dispatch(descriptor(beats=80, mask=0b11))
            chosen.append(child)
            if child == 1:
                dispatcher.finish(1, 20)
        self.assertEqual(chosen, [0, 1, 1, 1, 1, 1])
        self.assertEqual(dispatcher.held_granules[:2], [20, 0])
        self.assertEqual(dispatcher.partition_granules[0], 44)


class RegisterTest(unittest.TestCase):

    def setUp(self):
        self.registers = model.Registers()

    def test_reset_values(self):
        registers = self.registers
        expected = {model.REG_CTRL: 0x1, model.REG_STATUS: 0x1, model.REG_ERROR_INFO: 0,
                    model.REG_TILES_ACCEPTED: 0, model.REG_TILES_DONE: 0,
                    model.REG_ERROR_COUNT: 0, model.REG_ID: 0x5753_0801}
        for offset, value in expected.items():
            self.assertEqual(registers.read(offset), (value, True), hex(offset))
        registers.set_core_reset(False)
        self.assertEqual(registers.read(model.REG_STATUS), (0x2, True))

    def test_id_lanes(self):
        self.assertEqual(model.Registers(lanes=8).read(model.REG_ID)[0], 0x5753_0801)
        self.assertEqual(model.id_value(12), 0x5753_0C01)

    def test_ctrl_and_read_only(self):
        registers = self.registers
        registers.set_core_reset(False)
        self.assertTrue(registers.write(model.REG_CTRL, 0xFFFF_FFFE))
        self.assertEqual(registers.read(model.REG_CTRL)[0], 0x2)
        self.assertEqual(registers.enable, 0)
        for offset in (model.REG_STATUS, model.REG_TILES_ACCEPTED, model.REG_ID):
            before = registers.read(offset)
            self.assertTrue(registers.write(offset, 0x1234_5678))
            self.assertEqual(registers.read(offset), before)

    def test_unmapped_and_size(self):
        registers = self.registers
        self.assertEqual(registers.read(0x01C), (0, True))
        self.assertEqual(registers.read(0xFFC), (0, True))
        self.assertTrue(registers.write(0x100, 5))
        self.assertEqual(registers.read(model.REG_CTRL, size=1), (None, False))
        self.assertFalse(registers.write(model.REG_CTRL, 0, size=0))
        self.assertEqual(registers.read(model.REG_CTRL), (0x1, True))

    def test_first_error_and_clear(self):
        registers = self.registers
        registers.set_core_reset(False)
        registers.write(model.REG_CTRL, 0x3)
        self.assertEqual(registers.irq, 0)
        registers.error(model.ERR_SHORT, 0x12)
        registers.error(model.ERR_OVERRUN, 0x34)
        self.assertEqual(registers.read(model.REG_ERROR_INFO)[0], 0x8000_1202)
        self.assertEqual(registers.read(model.REG_STATUS)[0], 0x6)
        self.assertEqual(registers.read(model.REG_ERROR_COUNT)[0], 2)
        self.assertEqual(registers.irq, 1)

        # bit 31 clear is the only write that acts
        registers.write(model.REG_ERROR_INFO, 0x7FFF_FFFF)
        self.assertEqual(registers.read(model.REG_ERROR_INFO)[0], 0x8000_1202)
        registers.write(model.REG_ERROR_INFO, 0x8000_0000)
        self.assertEqual(registers.read(model.REG_ERROR_INFO)[0], 0)
        self.assertEqual(registers.irq, 0)
        self.assertEqual(registers.read(model.REG_ERROR_COUNT)[0], 2)
        registers.error(model.ERR_UNDERRUN, 0x56)
        self.assertEqual(registers.read(model.REG_ERROR_INFO)[0], 0x8000_5604)

    def test_core_reset(self):
        registers = self.registers
        registers.set_core_reset(False)
        registers.accept()
        registers.done()
        registers.error(model.ERR_LONG, 9)
        registers.write(model.REG_CTRL, 0x2)
        registers.set_core_reset(True)
        for offset in (model.REG_ERROR_INFO, model.REG_TILES_ACCEPTED, model.REG_TILES_DONE,
                       model.REG_ERROR_COUNT):
            self.assertEqual(registers.read(offset)[0], 0)
        self.assertEqual(registers.read(model.REG_STATUS)[0], 0x1)
        self.assertEqual(registers.read(model.REG_CTRL)[0], 0x2)
        registers.set_core_reset(False)
        self.assertEqual(registers.read(model.REG_STATUS)[0], 0x2)
        self.assertEqual(registers.read(model.REG_ERROR_COUNT)[0], 0)

    def test_fabric_reset(self):
        registers = self.registers
        registers.set_core_reset(False)
        registers.write(model.REG_CTRL, 0x2)
        registers.accept()
        registers.error(model.ERR_SHORT, 3)
        registers.fabric_reset()
        self.assertEqual(registers.read(model.REG_CTRL)[0], 0x1)
        self.assertEqual(registers.read(model.REG_STATUS)[0], 0x2)
        for offset in (model.REG_ERROR_INFO, model.REG_TILES_ACCEPTED, model.REG_ERROR_COUNT):
            self.assertEqual(registers.read(offset)[0], 0)

    def test_low_address_bits_ignored(self):
        registers = self.registers
        registers.set_core_reset(False)
        self.assertEqual(registers.read(model.REG_ID | 0x3)[0], model.id_value())
        registers.write(model.REG_CTRL | 0x2, 0x0)
        self.assertEqual(registers.read(model.REG_CTRL)[0], 0x0)

    def test_counters_wrap(self):
        registers = self.registers
        registers.set_core_reset(False)
        registers.tiles_accepted = 0xFFFF_FFFF
        registers.accept()
        self.assertEqual(registers.read(model.REG_TILES_ACCEPTED)[0], 0)


class CaseFileTest(unittest.TestCase):
    """The committed case files match the generator and read back through the model."""

    def test_committed_cases_match(self):
        self.assertEqual(make_cases.check(make_cases.CASES_DIR), [])

    def test_cases_read_back(self):
        for name in make_cases.CASES:
            folder = os.path.join(make_cases.CASES_DIR, name)
            files = {}
            for file_name in make_cases.FILES:
                with open(os.path.join(folder, file_name)) as handle:
                    files[file_name] = [int(line, 16) for line in handle.read().split()]
            count = files["count.hex"][0]
            if count == 0:
                continue

            stream = []
            for entry in files["tile.hex"]:
                first, beats = entry >> 16, entry & 0xFFFF
                stream += [(files["beats.hex"][first + index], index == beats - 1)
                           for index in range(beats)]
            self.assertEqual(len(stream), len(files["beats.hex"]), name)
            results = model.Cluster().run(files["desc.hex"], stream)
            self.assertEqual(len(results), count, name)
            for result, entry, error in zip(results, files["expect.hex"], files["error.hex"]):
                first, rows = entry >> 16, entry & 0xFFFF
                self.assertEqual(result.error, error, name)
                self.assertEqual([row.pack() for row in result.rows],
                                 files["rows.hex"][first:first + rows], name)

    def test_case_contents(self):
        def tiles(name):
            with open(os.path.join(make_cases.CASES_DIR, name, "desc.hex")) as handle:
                return [model.Descriptor.unpack(int(line, 16)) for line in handle.read().split()]

        workload = tiles("workload")
        self.assertEqual(len(workload), 112)
        self.assertEqual([desc.mask for desc in workload[:16]], [1 << child for child in range(16)])
        self.assertTrue(all(desc.rows == 256 and desc.beats == 80 for desc in workload[:16]))
        self.assertEqual([desc.mask for desc in workload[16:24]],
                         [0b11 << (2 * partition) for partition in range(8)])
        self.assertTrue(all(desc.rows == 32 and desc.beats == 10 for desc in workload[16:]))

        with open(os.path.join(make_cases.CASES_DIR, "errors", "error.hex")) as handle:
            kinds = [int(line, 16) for line in handle.read().split()]
        for kind in range(1, 6):
            self.assertGreaterEqual(kinds.count(kind), 2, kind)
        first_error = next(kind for kind in kinds if kind)
        self.assertEqual(first_error, model.ERR_DESCRIPTOR)

        dense = tiles("dense")
        self.assertEqual(len(dense), 32)
        self.assertTrue(all(desc.rows == 64 and desc.beats == 36 for desc in dense))
        self.assertTrue(all(all(desc.legal for desc in tiles(name)) for name in
                            ("workload", "partial", "rle", "core_reset", "fabric_reset", "ahb",
                             "credits", "dense", "random")))


if __name__ == "__main__":
    unittest.main()
