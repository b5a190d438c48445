#!/usr/bin/env python3
# FGU model self-test

import os
import subprocess
import sys
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import fgu_model as model

CASES = os.path.join(HERE, '..', 'tests', 'cases')
SCRIPT = os.path.join(HERE, 'fgu_model.py')


def frame_payloads(seed, count=model.FRAME_BLOCKS):
    return [(seed << 32) | index for index in range(count)]


def feed(ingress, cycle, slot, blocks):
    for block in blocks:
        ingress.cycle(cycle, [(slot, block), None])
        cycle += 1
    return cycle


def frame_blocks(frame, crc, payloads):
    return [model.oh_block(frame, crc)] + [model.data_block(payload) for payload in payloads]


def inject_gap(original):
    def next_block(path, fifo, counts):
        if not path.in_frame and not getattr(path, 'gap', False) and fifo and fifo[0].start:
            path.gap = True
            return model.idle_block()
        if path.in_frame:
            path.gap = False
        return original(path, fifo, counts)
    return next_block


class BlockTest(unittest.TestCase):
    def test_encodings(self):
        self.assertEqual(model.data_block(0x0123456789ABCDEF), 0x10123456789ABCDEF)
        self.assertEqual(model.idle_block(), 0x2000000000000001E)
        self.assertEqual(model.oh_block(19, 0xBEEF), 0x200000000BEEF134B)
        self.assertEqual(model.classify(model.oh_block(19, 0xBEEF)), ('oh', 19, 0xBEEF))
        self.assertEqual(model.classify(model.idle_block() | (5 << 40)), ('idle',))

    def test_invalid_blocks(self):
        self.assertEqual(model.classify(0x0000000000000001E), ('invalid',))
        self.assertEqual(model.classify(0x3000000000000001E), ('invalid',))
        self.assertEqual(model.classify(model.oh_block(20, 0)), ('invalid',))
        self.assertEqual(model.classify(0x20000000000000078), ('invalid',))

    def test_egress_form(self):
        self.assertTrue(model.egress_form_ok(model.oh_block(3, 0x1234)))
        self.assertFalse(model.egress_form_ok(model.oh_block(3, 0x1234) | (1 << 40)))
        self.assertFalse(model.egress_form_ok(model.idle_block() | (1 << 8)))


class CrcTest(unittest.TestCase):
    def test_check_value(self):
        value = int.from_bytes(b'123456789', 'big')
        self.assertEqual(model.crc16_bits(model.CRC_INIT, value, 72), 0x29B1)

    def test_table_matches_bit_rule(self):
        crc = model.CRC_INIT
        for payload in (0, model.MASK64, 0x0123456789ABCDEF, model.IDLE_WORD):
            self.assertEqual(model.crc16_payload(crc, payload), model.crc16_bits(crc, payload, 64))
            crc = model.crc16_payload(crc, payload)

    def test_empty_frame(self):
        self.assertEqual(model.crc16_frame([]), 0xFFFF)


class MapTest(unittest.TestCase):
    def test_entry_index(self):
        self.assertEqual(model.entry_index(1, 8, 0), 672)
        self.assertEqual(model.entry_place(672), (336, 0))
        self.assertEqual(model.entry_index(7, 19, 23), model.MAP_ENTRIES - 1)
        self.assertEqual(model.entry_place(model.MAP_ENTRIES - 1), (model.MAP_WORDS - 1, 1))

    def test_entry_packing(self):
        entry = model.MapEntry(True, 2, 5, 7)
        self.assertEqual(model.pack_entry(entry), 0x14507)
        self.assertEqual(model.unpack_entry(0x14507), entry)
        word = model.pack_map_word(0x14507, 0x1E0FF)
        self.assertEqual(word, 0x1E0FF << 17 | 0x14507)
        self.assertEqual(model.unpack_map_word(word), (0x14507, 0x1E0FF))
        self.assertLess(word, 1 << 34)


class BufferTest(unittest.TestCase):
    def test_location(self):
        self.assertEqual(model.buffer_location(2, 8, 5), (8, 65))
        self.assertEqual(model.buffer_location(0, 0, 0), (0, 0))
        self.assertEqual(model.buffer_location(7, 59, 95), (8, 255))

    def test_groups_run_on_across_the_wrap(self):
        for k in range(model.K_MODULO):
            following = model.k_add(k, 1)
            self.assertEqual(model.k_group(following), (model.k_group(k) + 1) % 3)
        self.assertEqual([model.k_frame(k) for k in (19, 20, 59, 0)], [19, 0, 19, 0])

    def test_count_arithmetic(self):
        self.assertEqual(model.k_add(59, 1), 0)
        self.assertEqual(model.k_distance(0, 59), 1)
        self.assertEqual(model.next_multiframe(19), 20)
        self.assertEqual(model.next_multiframe(20), 40)
        self.assertEqual(model.next_multiframe(59), 0)
        self.assertEqual(model.k_latest([58, 0, 59]), 0)
        self.assertEqual(model.k_earliest([58, 0, 59]), 58)


class DemapTest(unittest.TestCase):
    def setUp(self):
        self.ingress = model.Ingress()
        self.ingress.write_slot(3, True, 2)
        self.context = self.ingress.contexts[2]

    def test_sync_and_crc(self):
        first = frame_payloads(1)
        cycle = feed(self.ingress, 0, 3, frame_blocks(7, 0, first))
        self.assertEqual(self.context.state, model.PRESYNC)
        second = frame_payloads(2)
        cycle = feed(self.ingress, cycle, 3, [model.idle_block()] + frame_blocks(8, model.crc16_frame(first), second))
        self.assertEqual(self.context.state, model.SYNC)
        self.assertTrue(self.context.aligned)
        self.assertEqual(self.context.k, 8)
        self.assertEqual(self.context.crc_errors, 0)
        self.assertTrue(self.ingress.deliverable(2, 8))
        self.assertEqual(self.ingress.buffer[model.buffer_location(2, 8, 0)], second[1] << 64 | second[0])

        # Count a bad CRC and stay in SYNC
        feed(self.ingress, cycle, 3, [model.oh_block(9, 0x1234)])
        self.assertEqual(self.context.crc_errors, 1)
        self.assertEqual(self.context.state, model.SYNC)
        self.assertFalse(self.ingress.complete[2][0])

    def test_frame_errors(self):
        cycle = feed(self.ingress, 0, 3, frame_blocks(7, 0, frame_payloads(1, 100)))
        feed(self.ingress, cycle, 3, [model.idle_block()])
        self.assertEqual((self.context.state, self.context.frame_errors), (model.HUNT, 1))
        cycle = feed(self.ingress, 200, 3, frame_blocks(7, 0, frame_payloads(1)))
        feed(self.ingress, cycle, 3, [model.oh_block(9, 0)])
        self.assertEqual((self.context.state, self.context.frame_errors), (model.HUNT, 2))

    def test_lane1_drop(self):
        block = model.data_block(5)
        self.ingress.write_slot(4, True, 2)
        self.ingress.cycle(0, [(3, model.oh_block(1, 0)), (4, block)])
        self.assertEqual(self.ingress.lane1_drops, 1)
        self.assertEqual(self.context.index, 0)


class AlignerTest(unittest.TestCase):
    def test_window_edges(self):
        late = model.Reference(context=0, frame=5, block=48, k=5, absolute=5)
        self.assertEqual(model.window_decision(5, late, 1), ('aligned', 5))
        self.assertEqual(model.window_decision(5, late._replace(block=49), 1), ('declared', None))
        early = late._replace(block=144)
        self.assertEqual(model.window_decision(6, early, 1), ('aligned', 6))
        self.assertEqual(model.window_decision(6, early._replace(block=143), 1), ('declared', None))
        self.assertEqual(model.window_decision(6, early, 0), ('aligned', 6))
        self.assertEqual(model.window_decision(0, late._replace(frame=19, block=150, k=59), 1),
                         ('aligned', 0))
        self.assertEqual(model.window_decision(9, None, 3), ('reference', 9))

    def test_declared_until_frame_zero(self):
        ingress = model.Ingress()
        ingress.write_slot(1, True, 0)
        ingress.write_slot(2, True, 1)
        ingress.contexts[0].state = model.SYNC
        ingress.contexts[0].aligned = True
        ingress.contexts[0].k = 18
        ingress.contexts[0].index = 100
        ingress.reference = model.Reference(0, 18, 100, 18, 18)
        other = ingress.contexts[1]
        other.state = model.SYNC
        other.index = model.FRAME_BLOCKS
        other.expected = 18
        ingress.cycle(0, [(2, model.oh_block(18, other.crc)), None])
        self.assertEqual((other.aligned, other.declared), (False, True))

        # Stay declared at frame 19, then realign at frame 0
        other.index = model.FRAME_BLOCKS
        ingress.reference = model.Reference(0, 19, 10, 19, 19)
        ingress.cycle(1, [(2, model.oh_block(19, other.crc)), None])
        self.assertEqual((other.aligned, other.declared), (False, True))
        other.index = model.FRAME_BLOCKS
        ingress.reference = model.Reference(0, 0, 20, 20, 20)
        ingress.cycle(2, [(2, model.oh_block(0, other.crc)), None])
        self.assertEqual((other.aligned, other.declared, other.k, other.absolute), (True, False, 20, 20))

    def test_reference_hand_over(self):
        ingress = model.Ingress()
        ingress.write_slot(1, True, 0)
        for number, k, index in ((0, 30, 10), (3, 30, 40), (5, 31, 2)):
            context = ingress.contexts[number]
            context.state, context.aligned, context.k, context.absolute, context.index = \
                model.SYNC, True, k, k, index
        ingress.reference = model.Reference(5, 11, 2, 31, 31)
        ingress.to_hunt(ingress.contexts[5], error=True)
        self.assertEqual(ingress.reference, model.Reference(0, 10, 10, 30, 30))
        ingress.to_hunt(ingress.contexts[0], error=True)
        self.assertEqual(ingress.reference.context, 3)
        ingress.to_hunt(ingress.contexts[3], error=False)
        self.assertIsNone(ingress.reference)

    def test_claim_clears_every_flag(self):
        ingress = model.Ingress(keep_frames=True)
        ingress.write_slot(3, True, 0)
        ingress.write_slot(4, True, 1)

        # Context 1 takes the reference at frame 8, completes it and drops out in frame 9
        cycle = feed(ingress, 0, 4, frame_blocks(7, 0, frame_payloads(7)))
        cycle = feed(ingress, cycle, 4, [model.idle_block()] + frame_blocks(8, 0, frame_payloads(8)))
        cycle = feed(ingress, cycle, 4, [model.idle_block(), model.oh_block(9, 0), model.idle_block()])
        self.assertIsNone(ingress.reference)
        self.assertTrue(ingress.deliverable(1, 8))

        # Context 0 takes the reference afresh at frame 12
        cycle = feed(ingress, cycle, 3, frame_blocks(11, 0, frame_payloads(11)))
        claim = cycle + 1
        feed(ingress, cycle, 3, [model.idle_block(), model.oh_block(12, 0)])
        self.assertEqual((ingress.reference.context, ingress.reference.k), (0, 12))
        flagged = [(context, group) for context in range(model.CONTEXTS) for group in range(model.GROUPS)
                   if ingress.complete[context][group]]
        self.assertEqual(flagged, [], 'complete flags left set by a claim')
        self.assertFalse(ingress.deliverable(1, 8))
        self.assertEqual(ingress.frames[(1, 8)].cleared, claim, 'frame 8 of context 1 not cleared at the claim')


class ReaderTest(unittest.TestCase):
    def test_ready_and_stale(self):
        positions = [(10, False), (11, False)]
        self.assertTrue(model.frame_ready(9, positions, True))
        self.assertFalse(model.frame_ready(10, positions, True))
        self.assertFalse(model.frame_ready(9, positions, False))
        self.assertTrue(model.frame_ready(10, [(10, True), (11, False)], True))
        self.assertTrue(model.frame_stale(9, positions))
        self.assertFalse(model.frame_stale(10, positions))

    def test_stale_frame_skip(self):
        positions = [(10, False), (11, False)]
        self.assertEqual(model.boundary_action(8, positions, True), ('skip', 9))
        self.assertEqual(model.boundary_action(9, positions, True), ('skip', 10))
        self.assertEqual(model.boundary_action(10, positions, True), ('wait', 10))
        self.assertEqual(model.boundary_action(10, [(10, True), (11, False)], True), ('start', 10))

    def test_newest_ready(self):
        self.assertEqual(model.newest_ready([(10, False), (11, False)]), 9)
        self.assertEqual(model.newest_ready([(10, True), (11, False)]), 10)
        self.assertEqual(model.newest_ready([(0, False), (59, True)]), 59)
        self.assertIsNone(model.newest_ready([]))


class ReferenceLossTest(unittest.TestCase):
    def setUp(self):
        block = model.FguBlock()
        block.ingress.write_slot(3, True, 0)
        block.eslot_enable[5], block.eslot_path[5] = True, 0
        block.client_enable[7] = True
        for frame in range(model.FRAMES):
            for subslot in range(0, model.SUBSLOTS, 2):
                word, _ = model.entry_place(model.entry_index(0, frame, subslot))
                block.maps.copies[0][word] = model.pack_map_word(model.entry_value(0, subslot, 7),
                                                                 model.entry_value(0, subslot + 1, 7))
        self.block = block
        self.reader = block.readers[0]
        self.cycle = 0
        self.entries = []
        self.draining = True

    def step(self, item=None):
        self.block.core_cycle(self.cycle, self.cycle * model.CORE_PERIOD, [item, None])
        self.cycle += 1
        if self.draining:
            self.entries.extend(self.block.fifos[0])
            self.block.fifos[0].clear()

    def send(self, blocks):
        for block in blocks:
            self.step((3, block))

    def wait(self, cycles):
        for _ in range(cycles):
            self.step()

    # Claim the reference at the given frame after one frame in PRESYNC
    def claim(self, frame, payloads):
        self.send(frame_blocks(frame - 1, 0, frame_payloads(frame + 100)))
        self.send([model.idle_block()] + frame_blocks(frame, 0, payloads))

    # Lose the only aligned context with a frame error in the next frame
    def lose(self, frame, blocks):
        self.send([model.idle_block(), model.oh_block(frame, 0)] + [model.data_block(0)] * blocks)
        self.send([model.idle_block()])
        self.assertIsNone(self.block.ingress.reference)

    def frame_entries(self, frame):
        return [entry for entry in self.entries if entry.frame == frame]

    def check_payload(self, entries, payloads):
        for word, entry in enumerate(entries):
            self.assertTrue(entry.deliver, 'word %d not delivered' % word)
            self.assertEqual(entry.payload, payloads[2 * word + 1] << 64 | payloads[2 * word], 'word %d' % word)

    def test_frame_finishes_across_a_loss(self):
        payloads = frame_payloads(8)
        self.claim(8, payloads)
        self.lose(9, 20)
        self.assertTrue(self.reader.in_frame)
        self.wait(100)

        # Frame 8 leaves whole with its payload, then the path stops
        entries = self.frame_entries(8)
        self.assertEqual(len(entries), 96)
        self.assertTrue(entries[0].start)
        self.check_payload(entries, payloads)
        self.assertFalse(self.reader.running, 'path 0 still running after the frame it read across the loss')
        self.assertEqual(self.entries[-1].frame, 8)
        lost = len(self.entries)

        # Restart at frame 12, the newest ready frame once frame 13 has begun, and skip nothing
        later = frame_payloads(13)
        self.claim(13, later)
        self.wait(4)
        starts = [entry.frame for entry in self.entries[lost:] if entry.start]
        self.assertEqual((starts, self.reader.skipped), ([12, 13], 0))
        self.assertFalse(any(entry.deliver for entry in self.frame_entries(12)))
        self.check_payload(self.frame_entries(13), later)

    def test_boundary_stops_at_once(self):
        self.claim(8, frame_payloads(8))
        self.send([model.idle_block(), model.oh_block(9, 0)] + [model.data_block(0)] * 120)
        self.assertEqual((self.reader.running, self.reader.in_frame, self.reader.k), (True, False, 9))
        self.assertEqual(len(self.frame_entries(8)), 96)

        # An error block at index 120 ends the reference
        self.reader.skipped = 3
        self.send([model.idle_block()])
        self.assertIsNone(self.block.ingress.reference)
        self.assertFalse(self.reader.running, 'path 0 still running at a boundary with the reference invalid')
        self.assertEqual(self.reader.skipped, 3)

        # Nothing leaves until a context takes the reference again
        lost = len(self.entries)
        self.wait(50)
        self.assertEqual(len(self.entries), lost)
        self.claim(13, frame_payloads(13))
        starts = [entry.frame for entry in self.entries[lost:] if entry.start]
        self.assertEqual((starts, self.reader.skipped), ([12, 13], 3))

    def test_rest_of_frame_idle_after_a_claim(self):
        payloads = frame_payloads(8)
        self.claim(8, payloads)
        self.send([model.idle_block(), model.oh_block(9, 0)] + [model.data_block(0)] * 20)

        # Stall path 0 with a full FIFO, then lose and retake the reference with frame 8 again
        self.draining = False
        self.wait(4)
        self.assertEqual(len(self.block.fifos[0]), model.FIFO_DEPTH)
        read = len(self.frame_entries(8)) + model.FIFO_DEPTH
        self.send([model.idle_block()])
        self.assertIsNone(self.block.ingress.reference)
        later = frame_payloads(208)
        self.claim(8, later)
        self.assertTrue(self.block.ingress.deliverable(0, 8))

        # Words queued before the loss keep the old payload, and the rest leave as idle words
        self.draining = True
        self.wait(100)
        entries = self.frame_entries(8)
        self.check_payload(entries[:read], payloads)
        renumbered = [word for word, entry in enumerate(entries[read:96], read) if entry.deliver]
        self.assertEqual(renumbered, [], 'words delivered after the reference came back')
        self.assertTrue(entries[96].start)
        self.check_payload(entries[96:], later)

    def test_frame_delivered_after_one_cycle_loss(self):
        # Context 1 on slot 4 enters PRESYNC at frame 8, and its overhead block of frame 9 comes
        # one cycle after context 0's frame error at block 20 of frame 9
        self.block.ingress.write_slot(4, True, 1)
        payloads = frame_payloads(8)
        lane0 = frame_blocks(7, 0, frame_payloads(108)) + [model.idle_block()] + frame_blocks(8, 0, payloads)
        lane0 += [model.idle_block(), model.oh_block(9, 0)] + [model.data_block(0)] * 20 + [model.idle_block()]
        error = len(lane0) - 1
        lane1 = [None] * (error - model.FRAME_BLOCKS) + frame_blocks(8, 0, frame_payloads(308))
        lane1 += frame_blocks(9, 0, frame_payloads(309))
        self.assertEqual(lane1[error + 1], model.oh_block(9, 0))
        for cycle in range(len(lane1)):
            if cycle == error - 24:
                self.draining = False
            if cycle == error + 4:
                self.draining = True
            first = (3, lane0[cycle]) if cycle < len(lane0) else None
            second = (4, lane1[cycle]) if lane1[cycle] is not None else None
            self.block.core_cycle(self.cycle, self.cycle * model.CORE_PERIOD, [first, second])
            self.cycle += 1
            if self.draining:
                self.entries.extend(self.block.fifos[0])
                self.block.fifos[0].clear()
            if cycle == error:
                self.assertIsNone(self.block.ingress.reference)
                self.assertTrue(self.reader.in_frame and self.reader.k == 8)

        # Context 1 aligned against the frozen position, and the numbering ran on
        reference = self.block.ingress.reference
        self.assertEqual((reference.context, reference.k), (1, 9))
        self.assertTrue(self.block.ingress.deliverable(0, 8))

        # Frame 8 leaves whole with its payload, and the path restarts by rule 1 at frame 8
        entries = self.frame_entries(8)
        self.assertGreater(len(entries), 96)
        self.check_payload(entries[:96], payloads)
        self.assertTrue(entries[96].start, 'path 0 did not restart at frame 8')


class SwapTest(unittest.TestCase):
    def test_armed_between_two_frame_starts(self):
        # Path 0 has started frame 20 (a frame 0), path 1 still reads frame 19
        swap_k = model.swap_frame([20, 19])
        self.assertEqual(swap_k, 40)
        self.assertEqual(model.map_copy(20, 0, True, swap_k), 0)
        self.assertEqual(model.map_copy(39, 0, True, swap_k), 0)
        self.assertEqual(model.map_copy(40, 0, True, swap_k), 1)
        self.assertEqual(model.map_copy(40, 0, False, swap_k), 0)
        self.assertFalse(model.swap_done([(True, True, 40), (True, True, 20)], swap_k, False))
        self.assertTrue(model.swap_done([(True, True, 40), (True, True, 40)], swap_k, False))
        self.assertTrue(model.swap_done([(True, True, 40), (True, True, 20)], swap_k, True))
        self.assertTrue(model.swap_done([(True, True, 40), (True, False, None)], swap_k, False))

    def test_block_refuses_map_writes_while_pending(self):
        block = model.FguBlock()
        block.eslot_enable[5], block.eslot_path[5] = True, 0
        block.eslot_enable[7], block.eslot_path[7] = True, 1
        for reader, k in zip(block.readers, (20, 19)):
            reader.running, reader.in_frame, reader.k, reader.started = True, True, k, k
        arm = model.Command(model.ARM_SWAP, 1, 0)
        self.assertEqual(block.execute(arm, 0)[1], model.STATUS_OK)
        self.assertEqual((block.swap_pending, block.swap_k), (True, 40))
        self.assertEqual(block.execute(arm, 0)[1], model.STATUS_REFUSED)
        write = model.Command(model.WRITE_MAP, 2, model.map_write_operands(3, 1, 2))
        self.assertEqual(block.execute(write, 0)[1], model.STATUS_REFUSED)

    def test_swap_without_running_paths_is_immediate(self):
        block = model.FguBlock()
        self.assertEqual(block.execute(model.Command(model.ARM_SWAP, 1, 0), 0)[1], model.STATUS_OK)
        self.assertEqual((block.swap_pending, block.maps.active), (False, 1))


class CommandTest(unittest.TestCase):
    def test_command_and_reply_fields(self):
        payload = model.command_payload(model.WRITE_ISLOT, 0x5A, model.slot_operands(25, True, 6))
        command = model.split_command(payload)
        self.assertEqual(command.opcode, model.WRITE_ISLOT)
        self.assertEqual(model.command_fields(command), {'slot': 25, 'enable': True, 'target': 6})
        self.assertEqual(model.operand_status(command), model.STATUS_BAD_OPERAND)
        self.assertEqual(model.operand_status(model.Command(0x3C, 0, 0)), model.STATUS_UNKNOWN_OPCODE)
        write = model.Command(model.WRITE_MAP, 0, model.map_write_operands(1920, 0, 0))
        self.assertEqual(model.operand_status(write), model.STATUS_BAD_OPERAND)
        reply = model.reply_payload(0x09, 0x5A, 2, 7, 0x123456789)
        self.assertEqual(reply, 0x095A207123456789)
        self.assertEqual(model.split_reply(reply), model.Reply(0x09, 0x5A, 2, 7, 0x123456789))

    def test_status_and_path_data(self):
        self.assertEqual(model.status_data(2, True, False, 1, 0, 1, False, 1), 0x20100016)
        self.assertEqual(model.path_data(3, 45, True, True, 2), 0x2ED03)
        self.assertEqual(model.client_word(0x10005, 3), 0x00030005)

    def test_discard_at_eight_outstanding(self):
        gate = model.CommandGate()
        self.assertEqual([gate.offer() for _ in range(8)], [0] * 8)
        self.assertIsNone(gate.offer())
        self.assertEqual(gate.discards, 1)
        gate.reply_returned()
        self.assertEqual(gate.offer(), 1)
        self.assertIsNone(gate.offer())
        self.assertEqual(gate.discards, 2)

    def test_discard_through_the_block(self):
        block = model.FguBlock()
        for cycle in range(10):
            payload = model.command_payload(model.NOP, cycle)
            block.core_cycle(cycle, cycle * 1000, [(model.CONFIG_SLOT, model.data_block(payload)), None])
        for cycle in range(10, 40):
            block.core_cycle(cycle, cycle * 1000, [None, None])
        replies = []
        for cycle in range(40):
            for _, _, reply in block.tx_cycle(10 ** 6 + cycle, [model.CONFIG_SLOT, None]):
                if reply >> 64 == model.HEADER_DATA:
                    replies.append(model.split_reply(reply & model.MASK64))
        self.assertEqual([reply.tag for reply in replies], list(range(8)))
        self.assertEqual(block.gate.discards, 2)


class ClientCountTest(unittest.TestCase):
    def test_counts_wrap(self):
        counts = model.ClientCounts()
        self.assertIsNone(counts.word(4))
        counts.clear(4)
        counts.add(4, 0xFFFF, 2)
        counts.add(4, 3, 1)
        self.assertEqual(counts.word(4), 0x00030002)


class TraceCaseTest(unittest.TestCase):
    expected = {
        'bad_payload': 'word 0x',
        'bad_crc': 'OH CRC',
        'bad_tag': 'tag 0x',
        'bad_latency': 'latency',
        'bad_idle': 'word 0xa5a5a5a5a5a5a5a5',
        'bad_parse': 'cannot parse',
    }

    def case_files(self):
        names = sorted(name[:-6] for name in os.listdir(CASES) if name.endswith('.trace'))
        self.assertIn('good_short', names)
        return names

    def read(self, name):
        with open(os.path.join(CASES, name + '.trace')) as handle:
            return handle.read().splitlines()

    def test_cases_are_current(self):
        for name in self.case_files():
            with self.subTest(case=name):
                print('  regenerate %s' % name, flush=True)
                lines = self.read(name)
                self.assertEqual(lines[0], '# generated by: python3 model/fgu_model.py gen-case %s' % name)
                self.assertEqual(lines, model.generate_case(name))
                self.assertLess(len(lines), 600)

    def test_good_cases_pass(self):
        for name in self.case_files():
            if name.startswith('good_'):
                with self.subTest(case=name):
                    print('  expect PASS from %s' % name, flush=True)
                    checker = model.check_lines(self.read(name), name)
                    print(checker.summary(5))
                    self.assertEqual(checker.mismatches, [])
                    self.assertGreater(checker.stats['payload words'], 0)
                    self.assertGreater(checker.stats['replies'], 20)

    def test_bad_cases_fail(self):
        bad = [name for name in self.case_files() if name.startswith('bad_')]
        self.assertEqual(sorted(bad), sorted(self.expected))
        for name in bad:
            with self.subTest(case=name):
                print('  expect FAIL from %s' % name, flush=True)
                checker = model.check_lines(self.read(name), name)
                print(checker.summary(3))
                self.assertTrue(checker.mismatches)
                self.assertIn(self.expected[name], checker.mismatches[0])

    def test_command_line_exit_codes(self):
        for name, code in (('good_short', 0), ('bad_crc', 1), ('bad_parse', 1)):
            with self.subTest(case=name):
                run = subprocess.run([sys.executable, SCRIPT, 'check', os.path.join(CASES, name + '.trace')],
                                     capture_output=True, text=True)
                print('  check %s: exit %d' % (name, run.returncode), flush=True)
                self.assertEqual(run.returncode, code, run.stdout + run.stderr)
                self.assertIn('PASS' if code == 0 else 'FAIL', run.stdout)


class LongTraceTest(unittest.TestCase):
    def check(self, name, lines, verdict='PASS'):
        print('  expect %s from %s' % (verdict, name), flush=True)
        checker = model.check_lines(lines, name)
        print(checker.summary(3))
        return checker

    def test_full_frames(self):
        checker = self.check('long_frames', model.generate_case('long_frames'))
        self.assertEqual(checker.mismatches, [])
        self.assertGreaterEqual(checker.stats['OH CRC checked after a complete frame'], 2)
        checker = self.check('long_bad_crc', model.generate_case('long_bad_crc'), 'FAIL')
        self.assertEqual(len(checker.mismatches), 1)
        self.assertIn('OH CRC', checker.mismatches[0])

    def test_swap_in_traffic(self):
        checker = self.check('long_swap', model.generate_case('long_swap'))
        self.assertEqual(checker.mismatches, [])
        self.assertEqual(checker.swaps[-1].hypotheses, {20})

    def test_mixed_map_is_caught(self):
        original = model.FguBlock.reader_step

        # Let path 2 read frame 0 after the swap from the old copy
        def reader_step(block, reader):
            starting = not reader.in_frame
            original(block, reader)
            if reader.path == 2 and starting and reader.in_frame and reader.k == 20:
                reader.copy ^= 1
                block.fifos[2].clear()
                reader.subslot = reader.word = 0
        model.FguBlock.reader_step = reader_step
        try:
            checker = self.check('mixed map', model.case_swap(), 'FAIL')
        finally:
            model.FguBlock.reader_step = original
        self.assertTrue(checker.mismatches)
        self.assertIn('path 2 frame 0', checker.mismatches[0])

    def test_resets_in_traffic(self):
        checker = self.check('long_resets', model.generate_case('long_resets'))
        self.assertEqual(checker.mismatches, [])
        self.assertGreater(checker.either['frame abandoned after a core reset'], 0)
        self.assertGreater(checker.either['reply lost in a reset'], 0)

    def test_late_reader_runs_frames_back_to_back(self):
        checker = self.check('late reader', model.case_frames(request_delay=1500))
        self.assertEqual(checker.mismatches, [])
        original = model.EgressPath.next_block
        model.EgressPath.next_block = inject_gap(original)
        try:
            checker = self.check('late reader with a gap', model.case_frames(request_delay=1500), 'FAIL')
        finally:
            model.EgressPath.next_block = original
        self.assertTrue(checker.mismatches)
        self.assertIn('idle block after frame 8', checker.mismatches[0])

    def test_stale_frame_is_skipped(self):
        checker = self.check('stale frame', model.case_frames(request_delay=2500))
        self.assertEqual(checker.mismatches, [])
        self.assertEqual(checker.stats['skipped frames'], 1)
        original = model.boundary_action

        # Never skip, so the reader starts a stale frame
        def boundary_action(k, positions, reference_valid):
            if model.frame_ready(k, positions, reference_valid):
                return 'start', k
            return 'wait', k
        model.boundary_action = boundary_action
        try:
            checker = self.check('stale frame not skipped', model.case_frames(request_delay=2500), 'FAIL')
        finally:
            model.boundary_action = original
        self.assertTrue(checker.mismatches)
        self.assertIn('after it had become stale', checker.mismatches[0])


if __name__ == '__main__':
    unittest.main(verbosity=2)
