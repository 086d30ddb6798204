import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import vsr_model as vm  # noqa: E402

RECORD = 0x0001_0000
ATTR = 0x0002_0000


def run(*packets, memory=None):
    block = vm.Vsr(memory=memory)
    for packet in packets:
        block.accept(packet)
    return block


class OneHeaderOneBlock(unittest.TestCase):
    # one primitive on two samples of quad 9 (bx 1, by 1), values worked out by hand

    def setUp(self):
        memory = vm.Memory()
        # attribute record of primitive 5: bytes 0 to 47 hold 0 to 47
        for part in range(3):
            data = int.from_bytes(bytes(range(16 * part, 16 * part + 16)), "little")
            memory.write((ATTR + 64 * 5) // 16 + part, data)
        # depth 100 at sample (0, 0), +1 per step in x, +2 per step in y
        self.block = run(
            vm.set_attr(ATTR),
            vm.tile_begin(RECORD, 0xFFFFFF, vm.LESS),
            vm.header(5, 0, 100 * 16, 16, 32),
            vm.block(0x8001, 9),
            vm.tile_end(),
            vm.replay(RECORD),
            memory=memory,
        )
        self.beats = self.block.memory.beats

    def test_descriptor(self):
        # header count 1, visible count 1, status COMPLETE
        self.assertEqual(self.beats[RECORD // 16], ((1 << 64) | (1 << 32) | 1, 0xFFFF))

    def test_bitmap(self):
        self.assertEqual(self.beats[(RECORD + 64) // 16], (1, 0xFFFF))
        for beat in range(1, vm.PRIMS // 128):
            self.assertEqual(self.beats[(RECORD + 64) // 16 + beat], (0, 0xFFFF))

    def test_index_buffer(self):
        # entry 144 (row 9, lane 0) sits at bit 1728: beat 13, bit 64
        # entry 159 (row 9, lane 15) sits at bit 1908: beat 14, bits 116 to 127
        for beat in range(96):
            data, strobe = self.beats[(RECORD + 512) // 16 + beat]
            self.assertEqual(strobe, 0xFFFF)
            expected = {13: 0x800 << 64, 14: 0x800 << 116}.get(beat, 0)
            self.assertEqual(data, expected, f"index beat {beat}")

    def test_list(self):
        self.assertEqual(self.beats[(RECORD + 4096) // 16], (5, 0x000F))
        self.assertEqual(len(self.beats), 1 + vm.PRIMS // 128 + 96 + 1 + 3)

    def test_depth(self):
        # lane 0 is sample (4, 4): 1600 + 64 + 128 = 1792, depth 112
        # lane 15 is sample (7, 7): 1600 + 112 + 224 = 1936, depth 121
        self.assertEqual(vm.sample_depth(1600, 16, 32, 4, 4), 112)
        self.assertEqual(vm.sample_depth(1600, 16, 32, 7, 7), 121)

    def test_replay(self):
        stream = self.block.streams[0]
        self.assertEqual(len(stream), 4 + 128)
        self.assertEqual(stream[0], (0, 0, 0, 0x0B0A09080706050403020100))
        self.assertEqual(stream[3], (0, 0, 0, 0x2F2E2D2C2B2A292827262524))
        # row 9 is shader beats 18 (lanes 0 to 7) and 19 (lanes 8 to 15)
        # lane 0 is sample 0 of pixel 0; lane 15 is sample 3 of pixel 1, at bit 84
        for beat in range(128):
            expected = {18: 0x800, 19: 0x800 << 84}.get(beat, 0)
            self.assertEqual(stream[4 + beat], (1, int(beat == 127), 0, expected), f"index beat {beat}")
        self.assertFalse(self.block.error)


class LaneOrder(unittest.TestCase):
    def test_lanes_run_along_x_first(self):
        # primitive 0 sits at depth 86; primitive 1 is 90 + x - 2y, so it wins on
        # lane 4 (sample (4, 5), depth 84) and loses on lane 1 (sample (5, 4), depth 87)
        block = run(vm.set_attr(ATTR), vm.tile_begin(RECORD),
                    vm.header(40, 0, 86 * 16, 0, 0), vm.block(0x0012, 9),
                    vm.header(41, 1, 90 * 16, 16, 0xFFFFE0), vm.block(0x0012, 9),
                    vm.tile_end(), vm.replay(RECORD))
        # entries 145 and 148 sit at bits 1740 and 1776 of the buffer, both in beat 13
        self.assertEqual(block.memory.beats[(RECORD + 512) // 16 + 13][0], (0x800 << 76) | (0x801 << 112))
        # shader beat 18 holds lanes 0, 1, 4, 5 then 2, 3, 6, 7
        self.assertEqual(block.streams[0][8 + 18], (1, 0, 0, (0x800 << 12) | (0x801 << 24)))


class DepthRules(unittest.TestCase):
    def test_equal_depths_follow_the_function(self):
        # two primitives with the same plane on the same lane: LESS keeps the first, LEQUAL takes the second
        for function, winner in ((vm.LESS, 0), (vm.LEQUAL, 1), (vm.GREATER, 0), (vm.GEQUAL, 1), (vm.ALWAYS, 1)):
            clear = 0 if function in (vm.GREATER, vm.GEQUAL) else 0xFFFFFF
            block = run(vm.tile_begin(RECORD, clear, function),
                        vm.header(70, 0, 4096, 0, 0), vm.block(1, 0),
                        vm.header(71, 1, 4096, 0, 0), vm.block(1, 0), vm.tile_end())
            index = block.memory.beats[(RECORD + 512) // 16][0] & 0xFFF
            self.assertEqual(index, 0x800 | winner, f"function {function}")
        block = run(vm.tile_begin(RECORD, 0, vm.NEVER), vm.header(1, 0, 0, 0, 0), vm.block(0xFFFF, 0), vm.tile_end())
        self.assertEqual(block.memory.beats[RECORD // 16][0], (1 << 64) | 1)

    def test_rounding_and_clamp(self):
        # z0 = 16 with -1/16 per step: depth 1 at x = 0, then 0, and negative values clamp to 0
        self.assertEqual(vm.sample_depth(16, 0xFFFFFF, 0, 0, 0), 1)
        self.assertEqual(vm.sample_depth(16, 0xFFFFFF, 0, 1, 0), 0)
        self.assertEqual(vm.sample_depth(16, 0xFFFFFF, 0, 31, 0), 0)
        self.assertEqual(vm.sample_depth(0xFFFFFFF, 0x400000, 0x400000, 31, 31), 0xFFFFFF)


class DropRules(unittest.TestCase):
    def test_dropped_header_clears_the_valid_header(self):
        block = run(vm.tile_begin(RECORD), vm.header(1, 0, 0, 0, 0), vm.header(2, 5, 0, 0, 0),
                    vm.block(0xFFFF, 0), vm.tile_end())
        # header count 1, nothing visible, COMPLETE, SEQUENCE and ORPHAN
        self.assertEqual(block.memory.beats[RECORD // 16][0], (0x29 << 64) | 1)
        self.assertTrue(block.error)

    def test_overflow_is_checked_first(self):
        packets = [vm.tile_begin(RECORD)]
        packets += [vm.header(n, n, 0, 0, 0) for n in range(vm.PRIMS)]
        packets += [vm.header(9, vm.PRIMS, 0, 0, 0), vm.tile_end()]
        block = run(*packets)
        self.assertEqual(block.memory.beats[RECORD // 16][0], (0x11 << 64) | vm.PRIMS)

    def test_begin_closes_an_open_tile(self):
        block = run(vm.tile_begin(RECORD), vm.header(1, 0, 0, 0, 0), vm.tile_begin(RECORD + 0x2000), vm.tile_end())
        self.assertEqual(block.memory.beats[RECORD // 16][0], (0x41 << 64) | 1)
        self.assertEqual(block.memory.beats[(RECORD + 0x2000) // 16][0], 1 << 64)

    def test_outside_a_tile_only_sets_the_error(self):
        block = run(vm.tile_end(), vm.clear_error())
        self.assertFalse(block.error)
        block = run(vm.block(1, 0))
        self.assertTrue(block.error)
        self.assertEqual(block.memory.beats, {})


class StreamOrder(unittest.TestCase):
    def test_replay_sees_tiles_that_ended_before_it(self):
        block = run(vm.set_attr(ATTR),
                    vm.tile_begin(RECORD), vm.header(1, 0, 0, 0, 0), vm.block(1, 0), vm.tile_end(),
                    vm.replay(RECORD),
                    vm.tile_begin(RECORD), vm.header(2, 0, 0, 0, 0), vm.header(3, 1, 0, 0, 0), vm.block(3, 0),
                    vm.replay(RECORD), vm.tile_end(), vm.replay(RECORD))
        first, inside, last = block.streams
        self.assertEqual(first, inside)
        self.assertEqual(len(first), 4 + 128)
        self.assertEqual(len(last), 4 + 128)
        # the second tile's lane 0 and lane 1 both hold primitive 3, visible index 0
        self.assertEqual(last[4], (1, 0, 0, 0x800 | (0x800 << 12)))
        self.assertEqual(block.memory.beats[(RECORD + 4096) // 16], (3, 0x000F))

    def test_incomplete_record_aborts(self):
        memory = vm.Memory()
        memory.write(RECORD // 16, 0)
        block = run(vm.replay(RECORD), memory=memory)
        self.assertEqual(block.streams, [[vm.ABORT_BEAT]])
        self.assertTrue(block.error)


class SlotHold(unittest.TestCase):
    def test_one_visible_primitive_per_id_row(self):
        # at 512 a row holds two IDs, so 256 visible primitives fill 256 rows and the hold is 150 + 256
        packets = [vm.tile_begin(RECORD)]
        for seq in range(vm.PRIMS):
            packets.append(vm.header(seq, seq, 1 << 20, 0, 0))
            if seq % 2 == 0:
                packets.append(vm.block(1 << (seq // 128), seq // 2 % 64))
        packets.append(vm.tile_end())
        block = run(*packets)
        self.assertEqual((block.memory.beats[RECORD // 16][0] >> 32) & 0xFFFFFFFF, 256)
        self.assertEqual(block.holds, [150 + 256])


class Derivative(unittest.TestCase):
    # PRIMS = 2,048: records 8 KB apart, V checked against 1,024, R in groups of four

    def run_at(self, *packets, memory=None):
        block = vm.Vsr(2048, memory)
        for packet in packets:
            block.accept(packet)
        return block

    def test_records_are_8_kb_apart(self):
        block = self.run_at(vm.tile_begin(RECORD + 0x2000 + 0x1FF0), vm.header(1, 0, 0, 0, 0), vm.tile_end())
        self.assertIn((RECORD + 0x2000) // 16, block.memory.beats)
        # a 256-byte bitmap at offset 64
        for beat in range(16):
            self.assertEqual(block.memory.beats[(RECORD + 0x2000 + 64) // 16 + beat], (0, 0xFFFF))

    def test_visible_count_is_checked_against_1024(self):
        for count, aborted in ((1024, False), (1025, True), (2048, True), (2049, True)):
            memory = vm.Memory()
            memory.write(RECORD // 16, count | (count << 32) | (1 << 64))
            block = self.run_at(vm.set_attr(ATTR), vm.replay(RECORD), memory=memory)
            self.assertEqual(block.streams[0] == [vm.ABORT_BEAT], aborted, f"count {count}")

    def test_hold_counts_groups_of_four(self):
        # one visible primitive in each group of four: 512 groups, against 256 rows of eight
        visible = list(range(0, 2048, 4))
        self.assertEqual(vm.hold_bound(2048, visible), 167 + 512)
        self.assertEqual(vm.hold_bound(2048, []), 167)
        self.assertEqual(vm.hold_bound(2048, list(range(1024))), 167 + 353)
        self.assertEqual(vm.hold_bound(512, list(range(0, 512, 2))), 150 + 256)

    def test_sequence_numbers_reach_2047(self):
        packets = [vm.tile_begin(RECORD)]
        packets += [vm.header(n, n, 1 << 20, 0, 0) for n in range(2048)]
        packets += [vm.block(1, 0), vm.tile_end()]
        block = self.run_at(*packets)
        self.assertEqual(block.memory.beats[RECORD // 16][0], (1 << 64) | (1 << 32) | 2048)
        self.assertEqual(block.memory.beats[(RECORD + 4096) // 16], (2047, 0x000F))
        self.assertEqual(block.memory.beats[(RECORD + 64) // 16 + 15][0], 1 << 127)
        self.assertFalse(block.error)


class WriteBursts(unittest.TestCase):
    def test_bursts_of_a_record(self):
        # 27 bursts and one more for every 16 visible IDs or part of them
        for visible in (0, 1, 16, 17, 40):
            packets = [vm.tile_begin(RECORD)]
            for seq in range(visible):
                packets.append(vm.header(seq, seq, 1 << 20, 0, 0))
                packets.append(vm.block(1 << (seq % 16), seq // 16))
            packets.append(vm.tile_end())
            block = run(*packets)
            _, writes = block.records[0]
            self.assertEqual(vm.write_bursts(writes), 27 + (visible + 15) // 16, f"{visible} visible")


if __name__ == "__main__":
    unittest.main()
