#!/usr/bin/env python3
# Lumbini-FGU reference model

import argparse
import bisect
import random
import sys
from collections import defaultdict, deque, namedtuple

# Frame and calendar sizes
FRAME_BLOCKS = 192
SUBSLOT_BLOCKS = 8
SUBSLOTS = 24
WORDS_PER_SUBSLOT = 4
FRAMES = 20
K_MODULO = 60
K_WINDOW = 29
GROUPS = 3
CONTEXTS = 8
PATHS = 8
CALENDAR_SLOTS = 20
CONFIG_SLOT = 31

# Block fields
MASK64 = (1 << 64) - 1
HEADER_DATA = 0b01
HEADER_CONTROL = 0b10
TYPE_IDLE = 0x1E
TYPE_OH = 0x4B
IDLE_WORD = 0xA5A5A5A5A5A5A5A5
CRC_INIT = 0xFFFF
CRC_POLY = 0x1021

# Alignment window in data blocks
WINDOW_LATE = 48
WINDOW_EARLY = FRAME_BLOCKS - 48

# Map, buffer and clients
MAP_ENTRIES = 3840
MAP_WORDS = 1920
ENTRY_BITS = 17
ENTRY_MASK = (1 << ENTRY_BITS) - 1
CONTEXT_WORDS_PER_BANK = 32
CLIENTS = 256
COUNT_MODULO = 1 << 16

# Egress and configuration
LATENCY = 6
FIFO_DEPTH = 4
OUTSTANDING_LIMIT = 8
COUNTER_MAX = 255

# Opcodes and reply status
NOP = 0x00
WRITE_ISLOT = 0x01
WRITE_ESLOT = 0x02
WRITE_MAP = 0x03
READ_MAP = 0x04
WRITE_CLIENT = 0x05
READ_CLIENT = 0x06
ARM_SWAP = 0x07
READ_STATUS = 0x08
READ_PATH = 0x09
OPCODE_NAMES = {
    NOP: 'NOP', WRITE_ISLOT: 'WRITE_ISLOT', WRITE_ESLOT: 'WRITE_ESLOT',
    WRITE_MAP: 'WRITE_MAP', READ_MAP: 'READ_MAP', WRITE_CLIENT: 'WRITE_CLIENT',
    READ_CLIENT: 'READ_CLIENT', ARM_SWAP: 'ARM_SWAP', READ_STATUS: 'READ_STATUS',
    READ_PATH: 'READ_PATH',
}
STATUS_OK = 0
STATUS_BAD_OPERAND = 1
STATUS_REFUSED = 2
STATUS_UNKNOWN_OPCODE = 3

# Demap states
HUNT = 0
PRESYNC = 1
SYNC = 2

# Clock periods in ps
CORE_PERIOD = 1000
TX_PERIOD = 1280


def saturate(value):
    return min(value, COUNTER_MAX)


# Blocks

def data_block(payload):
    return (HEADER_DATA << 64) | (payload & MASK64)


def idle_block():
    return (HEADER_CONTROL << 64) | TYPE_IDLE


def oh_block(frame, crc):
    return (HEADER_CONTROL << 64) | (crc << 16) | (frame << 8) | TYPE_OH


def classify(block):
    header = block >> 64
    payload = block & MASK64
    if header == HEADER_DATA:
        return ('data', payload)
    if header == HEADER_CONTROL:
        kind = payload & 0xFF
        frame = (payload >> 8) & 0x1F
        if kind == TYPE_OH and frame < FRAMES:
            return ('oh', frame, (payload >> 16) & 0xFFFF)
        if kind == TYPE_IDLE:
            return ('idle',)
    return ('invalid',)


def egress_form_ok(block):
    kind = classify(block)
    if kind[0] == 'oh':
        return block == oh_block(kind[1], kind[2])
    if kind[0] == 'idle':
        return block == idle_block()
    return kind[0] == 'data'


# CRC-16

def crc16_bits(crc, value, width):
    for bit in reversed(range(width)):
        feedback = ((crc >> 15) ^ (value >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


# Build a byte table from the bit rule; the checker feeds millions of payloads.
CRC_TABLE = [crc16_bits(byte << 8, 0, 8) for byte in range(256)]


def crc16_payload(crc, payload):
    for shift in range(56, -8, -8):
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[((crc >> 8) ^ (payload >> shift)) & 0xFF]
    return crc


def crc16_frame(payloads, crc=CRC_INIT):
    for payload in payloads:
        crc = crc16_payload(crc, payload)
    return crc


# Map entries and words

MapEntry = namedtuple('MapEntry', 'valid context subslot client')


def pack_entry(entry):
    return (int(entry.valid) << 16) | (entry.context << 13) | (entry.subslot << 8) | entry.client


def unpack_entry(value):
    return MapEntry(bool((value >> 16) & 1), (value >> 13) & 7, (value >> 8) & 0x1F, value & 0xFF)


def entry_index(path, frame, subslot):
    return (path * FRAMES + frame) * SUBSLOTS + subslot


def entry_place(index):
    return index // 2, index % 2


def pack_map_word(even, odd):
    return (odd << ENTRY_BITS) | even


def unpack_map_word(word):
    return word & ENTRY_MASK, (word >> ENTRY_BITS) & ENTRY_MASK


# Buffer and frame count

def buffer_location(context, k, word):
    bank = GROUPS * (k % GROUPS) + word % 3
    address = context * CONTEXT_WORDS_PER_BANK + word // 3
    return bank, address


def k_add(k, count):
    return (k + count) % K_MODULO


def k_distance(later, earlier):
    return (later - earlier) % K_MODULO


def k_group(k):
    return k % GROUPS


def k_frame(k):
    return k % FRAMES


def k_latest(frames):
    for candidate in frames:
        if all(k_distance(candidate, other) <= K_WINDOW for other in frames):
            return candidate
    raise ValueError('frame counts spread over more than half the count range')


def k_earliest(frames):
    for candidate in frames:
        if all(k_distance(other, candidate) <= K_WINDOW for other in frames):
            return candidate
    raise ValueError('frame counts spread over more than half the count range')


def next_multiframe(k):
    return ((k // FRAMES) + 1) * FRAMES % K_MODULO


# Commands and replies

Command = namedtuple('Command', 'opcode tag operands')
Reply = namedtuple('Reply', 'opcode tag status discards data')


def command_payload(opcode, tag, operands=0):
    return (opcode << 56) | (tag << 48) | operands


def split_command(payload):
    return Command(payload >> 56, (payload >> 48) & 0xFF, payload & ((1 << 48) - 1))


def reply_payload(opcode, tag, status, discards, data=0):
    return (opcode << 56) | (tag << 48) | (status << 44) | (discards << 36) | data


def split_reply(payload):
    return Reply(payload >> 56, (payload >> 48) & 0xFF, (payload >> 44) & 0xF,
                 (payload >> 36) & 0xFF, payload & ((1 << 36) - 1))


def slot_operands(slot, enable, target):
    return slot | (int(enable) << 8) | (target << 16)


def map_write_operands(word, odd, even):
    return (word << 34) | (odd << 17) | even


def map_read_operands(word, standby=False):
    return (word << 34) | (int(standby) << 45)


def client_operands(client, enable=False, clear=False):
    return client | (int(enable) << 8) | (int(clear) << 9)


def command_fields(command):
    operands = command.operands
    if command.opcode in (WRITE_ISLOT, WRITE_ESLOT):
        return {'slot': operands & 0x1F, 'enable': bool((operands >> 8) & 1),
                'target': (operands >> 16) & 7}
    if command.opcode == WRITE_MAP:
        return {'word': (operands >> 34) & 0x7FF, 'odd': (operands >> 17) & ENTRY_MASK,
                'even': operands & ENTRY_MASK}
    if command.opcode == READ_MAP:
        return {'word': (operands >> 34) & 0x7FF, 'standby': (operands >> 45) & 1}
    if command.opcode in (WRITE_CLIENT, READ_CLIENT):
        return {'client': operands & 0xFF, 'enable': bool((operands >> 8) & 1),
                'clear': bool((operands >> 9) & 1)}
    if command.opcode in (READ_STATUS, READ_PATH):
        return {'index': operands & 7}
    return {}


def operand_status(command):
    fields = command_fields(command)
    if command.opcode not in OPCODE_NAMES:
        return STATUS_UNKNOWN_OPCODE
    if command.opcode in (WRITE_ISLOT, WRITE_ESLOT) and fields['slot'] >= CALENDAR_SLOTS:
        return STATUS_BAD_OPERAND
    if command.opcode in (WRITE_MAP, READ_MAP) and fields['word'] >= MAP_WORDS:
        return STATUS_BAD_OPERAND
    return None


def status_data(state, aligned, declared, crc_errors, frame_errors, lane1_drops, pending, active):
    return (state | (int(aligned) << 2) | (int(declared) << 3) | (crc_errors << 4)
            | (frame_errors << 12) | (lane1_drops << 20) | (int(pending) << 28) | (active << 29))


def path_data(skipped, k, running, enabled, overflows):
    return skipped | (k << 8) | (int(running) << 14) | (int(enabled) << 15) | (overflows << 16)


def client_word(delivered, idle):
    return ((idle % COUNT_MODULO) << 16) | (delivered % COUNT_MODULO)


class CommandGate:
    def __init__(self):
        self.discards = 0
        self.restart()

    def restart(self):
        self.accepted = 0
        self.returned = 0

    def outstanding(self):
        return self.accepted - self.returned

    def offer(self):
        if self.outstanding() >= OUTSTANDING_LIMIT:
            self.discards = saturate(self.discards + 1)
            return None
        self.accepted += 1
        return self.discards

    def reply_returned(self):
        self.returned += 1


# Demap and aligner

Reference = namedtuple('Reference', 'context frame block k absolute')


def window_decision(frame, reference, context):
    if reference is None:
        return 'reference', frame
    if reference.context == context:
        return 'aligned', k_add(reference.k, 1)
    if frame == reference.frame and reference.block <= WINDOW_LATE:
        return 'aligned', reference.k
    if frame == (reference.frame + 1) % FRAMES and reference.block >= WINDOW_EARLY:
        return 'aligned', k_add(reference.k, 1)
    return 'declared', None


class Context:
    def __init__(self, number):
        self.number = number
        self.state = HUNT
        self.expected = 0
        self.index = 0
        self.crc = CRC_INIT
        self.aligned = False
        self.declared = False
        self.k = 0
        self.absolute = 0
        self.done = False
        self.held = 0
        self.crc_errors = 0
        self.frame_errors = 0
        self.doubtful = False

    def status(self):
        return (self.state, self.aligned, self.declared, self.crc_errors, self.frame_errors)


class FrameRecord:
    def __init__(self, context, absolute, doubtful):
        self.context = context
        self.absolute = absolute
        self.payloads = [None] * FRAME_BLOCKS
        self.completed = None
        self.cleared = None
        self.doubtful = doubtful


class Ingress:
    def __init__(self, keep_frames=False):
        self.keep_frames = keep_frames
        self.buffer = {}
        self.frames = {}
        self.kept = {}
        self.current = {}
        self.highest_absolute = -1
        self.edge_decisions = 0
        self.now = 0
        self.reset(0)

    def reset(self, cycle):
        self.slot_enable = [False] * CALENDAR_SLOTS
        self.slot_context = [0] * CALENDAR_SLOTS
        self.contexts = [Context(number) for number in range(CONTEXTS)]
        self.reference = None
        self.registered = None
        self.older = None
        self.vanished = None
        self.restarted = False
        self.complete = [[False] * GROUPS for _ in range(CONTEXTS)]
        self.tag = [[0] * GROUPS for _ in range(CONTEXTS)]
        self.lane1_drops = 0
        self.overflows = 0
        for record in self.current.values():
            if record.cleared is None:
                record.cleared = cycle
        self.current = {}

    # Cycle of both lanes
    def cycle(self, cycle, lanes):
        self.older = self.registered if cycle == self.now + 1 else self.reference
        if self.vanished is not None and self.vanished[0] + 1 != cycle:
            self.vanished = None
        self.now = cycle
        self.registered = self.reference
        self.restarted = False
        commands = []
        lane0_context = None
        for lane, item in enumerate(lanes):
            if item is None:
                continue
            slot, block = item
            if slot == CONFIG_SLOT:
                if block >> 64 == HEADER_DATA:
                    commands.append((lane, block & MASK64))
                continue
            if slot >= CALENDAR_SLOTS or not self.slot_enable[slot]:
                continue
            context = self.slot_context[slot]
            if lane == 1 and context == lane0_context:
                self.lane1_drops = saturate(self.lane1_drops + 1)
                continue
            if lane == 0:
                lane0_context = context
            self.receive(self.contexts[context], block)
        return commands

    def receive(self, context, block):
        kind = classify(block)

        # Hunt for an OH
        if context.state == HUNT:
            if kind[0] == 'oh':
                context.state = PRESYNC
                context.expected = (kind[1] + 1) % FRAMES
                context.index = 0
                context.crc = CRC_INIT
            return

        # Take the frame's data blocks
        if context.index < FRAME_BLOCKS:
            if kind[0] == 'data':
                self.data(context, kind[1])
            else:
                self.to_hunt(context, error=True)
            return

        # Skip idles, then take the next OH
        if kind[0] == 'idle':
            return
        if kind[0] == 'oh' and kind[1] == context.expected:
            if kind[2] != context.crc:
                context.crc_errors = saturate(context.crc_errors + 1)
            context.state = SYNC
            self.decide(context, kind[1])
            context.index = 0
            context.crc = CRC_INIT
            context.expected = (kind[1] + 1) % FRAMES
            return
        self.to_hunt(context, error=True)

    def data(self, context, payload):
        index = context.index
        context.crc = crc16_payload(context.crc, payload)
        context.index += 1
        if context.aligned:
            self.write(context, index, payload)
            if context.index == FRAME_BLOCKS:
                group = k_group(context.k)
                context.done = True
                self.complete[context.number][group] = True
                self.tag[context.number][group] = context.k
                record = self.current.get((context.number, group))
                if record is not None:
                    record.completed = self.now
        if self.reference is not None and self.reference.context == context.number:
            self.reference = self.reference._replace(block=context.index)

    # Pair even and odd blocks into one buffer word
    def write(self, context, index, payload):
        if index % 2 == 0:
            context.held = payload
        else:
            bank, address = buffer_location(context.number, context.k, index // 2)
            self.buffer[(bank, address)] = (payload << 64) | context.held
        if self.keep_frames:
            record = self.current.get((context.number, k_group(context.k)))
            if record is not None:
                record.payloads[index] = payload

    # Alignment decision at an accepted OH
    def decide(self, context, frame):
        was_aligned = context.aligned
        if context.declared and frame != 0:
            return

        # Decide against the registered reference; lane 0 may have set one this cycle. In the
        # cycle after the last aligned context left, the reference still holds its position.
        reference = self.registered if self.registered is not None else self.reference
        if reference is None and self.vanished is not None:
            reference = self.vanished[1]
        outcome, k = window_decision(frame, reference, context.number)

        # Note decisions that a reference one cycle older would change
        if self.keep_frames and self.older is not None and reference is not None \
                and reference.context != context.number:
            if window_decision(frame, self.older, context.number)[0] != outcome:
                self.edge_decisions += 1
                context.doubtful = True
            elif frame == 0:
                context.doubtful = False
        if outcome == 'declared':
            context.aligned = False
            context.declared = True
            context.done = False
            if was_aligned:
                self.lost(context)
            return

        # Start the frame; the absolute count only serves the checker
        if outcome == 'reference':
            absolute = self.highest_absolute + 1
            absolute += (k - absolute) % K_MODULO
        else:
            absolute = reference.absolute + k_distance(k, reference.k)
        context.aligned = True
        context.declared = False
        context.k = k
        context.absolute = absolute
        context.done = False
        self.highest_absolute = max(self.highest_absolute, absolute)
        group = k_group(k)
        self.complete[context.number][group] = False
        if outcome == 'reference':
            self.renumber()
        previous = self.current.get((context.number, group))
        if previous is not None and previous.cleared is None:
            previous.cleared = self.now
        record = FrameRecord(context.number, absolute, context.doubtful)
        self.current[(context.number, group)] = record
        if self.keep_frames:
            self.frames[(context.number, absolute)] = record
            kept = self.kept.setdefault(context.number, deque())
            kept.append(absolute)
            while len(kept) > 2 * FRAMES:
                self.frames.pop((context.number, kept.popleft()), None)
        live = self.reference
        if outcome == 'reference' or live is None or live.context == context.number:
            self.reference = Reference(context.number, frame, 0, k, absolute)

    # Clear every flag, since the frame numbering starts again at a claim
    def renumber(self):
        self.restarted = True
        for flags in self.complete:
            flags[:] = [False] * GROUPS
        for record in self.current.values():
            if record.cleared is None:
                record.cleared = self.now

    def to_hunt(self, context, error):
        if error:
            context.frame_errors = saturate(context.frame_errors + 1)
        was_aligned = context.aligned
        context.state = HUNT
        context.aligned = False
        context.declared = False
        context.done = False
        context.index = 0
        context.doubtful = False
        if was_aligned:
            self.lost(context)

    def lost(self, context):
        if self.reference is not None and self.reference.context == context.number:
            self.hand_over()

    def hand_over(self):
        for other in self.contexts:
            if other.aligned:
                self.reference = Reference(other.number, k_frame(other.k), other.index,
                                           other.k, other.absolute)
                return
        self.vanished = (self.now, self.reference)
        self.reference = None

    def write_slot(self, slot, enable, context):
        self.slot_enable[slot] = enable
        self.slot_context[slot] = context
        self.to_hunt(self.contexts[context], error=False)

    def positions(self):
        return [(context.k, context.done) for context in self.contexts if context.aligned]

    def absolute_positions(self):
        if self.reference is None:
            return []
        return [(context.absolute, context.done) for context in self.contexts if context.aligned]

    def deliverable(self, context, k):
        group = k_group(k)
        return self.complete[context][group] and self.tag[context][group] == k


# Reader rules

def frame_ready(k, positions, reference_valid):
    if not reference_valid or not positions:
        return False
    for frame, done in positions:
        if not (1 <= k_distance(frame, k) <= K_WINDOW or (frame == k and done)):
            return False
    return True


def frame_stale(k, positions):
    return any(2 <= k_distance(frame, k) <= K_WINDOW for frame, _ in positions)


def newest_ready(positions):
    if not positions:
        return None
    return k_earliest([frame if done else k_add(frame, -1) for frame, done in positions])


def boundary_action(k, positions, reference_valid):
    if frame_stale(k, positions):
        return 'skip', k_add(k, 1)
    if frame_ready(k, positions, reference_valid):
        return 'start', k
    return 'wait', k


# Swap rules

def swap_frame(running_frames):
    return next_multiframe(k_latest(running_frames))


def map_copy(k, active, pending, swap_k):
    return active ^ int(pending and k_distance(k, swap_k) <= K_WINDOW)


def swap_done(paths, swap_k, next_ready):
    if next_ready:
        return True
    for enabled, running, started in paths:
        if enabled and running and (started is None or k_distance(started, swap_k) > K_WINDOW):
            return False
    return True


# Client counts

class ClientCounts:
    def __init__(self):
        self.words = {}

    def clear(self, client):
        self.words[client] = (0, 0)

    def add(self, client, delivered, idle):
        old_delivered, old_idle = self.words.get(client, (0, 0))
        self.words[client] = ((old_delivered + delivered) % COUNT_MODULO,
                              (old_idle + idle) % COUNT_MODULO)

    def word(self, client):
        if client not in self.words:
            return None
        return client_word(*self.words[client])


# Block simulation

FifoEntry = namedtuple('FifoEntry', 'payload client valid deliver start frame')


class MapStore:
    def __init__(self):
        self.copies = [{}, {}]
        self.active = 0

    def word(self, copy, word):
        return self.copies[copy].get(word)

    def entry(self, copy, index):
        word, half = entry_place(index)
        value = self.word(copy, word)
        if value is None:
            return None
        return unpack_entry(unpack_map_word(value)[half])

    def write_standby(self, word, value):
        self.copies[self.active ^ 1][word] = value


class Reader:
    def __init__(self, path):
        self.path = path
        self.skipped = 0
        self.restart()

    def restart(self):
        self.running = False
        self.k = 0
        self.in_frame = False
        self.subslot = 0
        self.word = 0
        self.copy = 0
        self.started = None
        self.lost = False
        self.renumbered = False


class EgressPath:
    def __init__(self, number):
        self.number = number
        self.reset()

    def reset(self):
        self.in_frame = False
        self.position = 0
        self.crc = CRC_INIT
        self.tally = None

    def next_block(self, fifo, counts):

        # Send an OH from a frame start, else an idle block
        if not self.in_frame:
            while fifo and not fifo[0].start:
                fifo.popleft()
            if not fifo:
                return idle_block()
            self.in_frame = True
            self.position = 0
            crc = self.crc
            self.crc = CRC_INIT
            return oh_block(fifo[0].frame, crc)

        # Abandon the frame on an empty FIFO or an early frame start
        need_entry = self.position % 2 == 0 and self.position > 0
        if not fifo or (need_entry and fifo[0].start):
            self.abandon(counts)
            return idle_block()

        # Send one half of the head entry
        entry = fifo[0]
        half = self.position % 2
        word = (entry.payload >> (64 * half)) & MASK64 if entry.deliver else IDLE_WORD
        self.crc = crc16_payload(self.crc, word)
        if entry.valid:
            if self.tally is None:
                self.tally = [entry.client, 0, 0]
            self.tally[1 if entry.deliver else 2] += 1
        self.position += 1
        if half == 1:
            fifo.popleft()
        if self.position % SUBSLOT_BLOCKS == 0:
            self.write_back(counts)
        if self.position == FRAME_BLOCKS:
            self.in_frame = False
        return data_block(word)

    def abandon(self, counts):
        self.write_back(counts)
        self.in_frame = False

    def write_back(self, counts):
        if self.tally is not None:
            client, delivered, idle = self.tally
            counts.add(client, delivered, idle)
            self.tally = None


class FguBlock:
    def __init__(self):
        self.ingress = Ingress()
        self.maps = MapStore()
        self.counts = ClientCounts()
        self.gate = CommandGate()
        self.fifos = [deque() for _ in range(PATHS)]
        self.egress = [EgressPath(path) for path in range(PATHS)]
        self.readers = [Reader(path) for path in range(PATHS)]
        self.commands = deque()
        self.results = deque()
        self.replies = deque()
        self.reset_core(0)
        self.reset_tx()

    def reset_core(self, cycle):
        self.ingress.reset(cycle)
        self.maps.active = 0
        self.eslot_enable = [False] * CALENDAR_SLOTS
        self.eslot_path = [0] * CALENDAR_SLOTS
        self.client_enable = [False] * CLIENTS
        self.swap_pending = False
        self.swap_k = 0
        self.gate = CommandGate()
        self.commands.clear()
        self.results.clear()
        self.replies.clear()
        for reader in self.readers:
            reader.restart()
            reader.skipped = 0
        for fifo in self.fifos:
            fifo.clear()

    def reset_tx(self):
        for path in self.egress:
            path.reset()
        for fifo in self.fifos:
            fifo.clear()
        for reader in self.readers:
            reader.restart()
        self.results.clear()
        self.replies.clear()
        self.gate.restart()

    def path_enabled(self, path):
        return any(self.eslot_enable[slot] and self.eslot_path[slot] == path
                   for slot in range(CALENDAR_SLOTS))

    # Core clock edge
    def core_cycle(self, cycle, now, lanes):

        # Accept commands and run one of them
        for _, payload in self.ingress.cycle(cycle, lanes):
            discards = self.gate.offer()
            if discards is not None:
                self.commands.append((cycle, split_command(payload), discards))
        if self.commands and self.commands[0][0] + 2 <= cycle:
            _, command, discards = self.commands.popleft()
            self.results.append((now + 3 * TX_PERIOD, self.execute(command, discards)))

        # Advance the readers and the swap
        for reader in self.readers:
            self.reader_step(reader)
        self.swap_step()

    def execute(self, command, discards):
        fields = command_fields(command)
        status = operand_status(command)
        data = 0
        action = None
        if status is None:
            status = STATUS_OK
            opcode = command.opcode
            if opcode == WRITE_ISLOT:
                self.ingress.write_slot(fields['slot'], fields['enable'], fields['target'])
            elif opcode == WRITE_ESLOT:
                self.eslot_enable[fields['slot']] = fields['enable']
                self.eslot_path[fields['slot']] = fields['target']
                if not fields['enable']:
                    self.readers[fields['target']].restart()
            elif opcode == WRITE_MAP:
                if self.swap_pending:
                    status = STATUS_REFUSED
                else:
                    self.maps.write_standby(fields['word'], pack_map_word(fields['even'], fields['odd']))
            elif opcode == READ_MAP:
                word = self.maps.word(self.maps.active ^ fields['standby'], fields['word'])
                data = word or 0
            elif opcode == WRITE_CLIENT:
                self.client_enable[fields['client']] = fields['enable']
                if fields['clear']:
                    action = ('clear', fields['client'])
            elif opcode == READ_CLIENT:
                action = ('read', fields['client'])
            elif opcode == ARM_SWAP:
                status = self.arm_swap()
            elif opcode == READ_STATUS:
                context = self.ingress.contexts[fields['index']]
                data = status_data(context.state, context.aligned, context.declared,
                                   context.crc_errors, context.frame_errors,
                                   self.ingress.lane1_drops, self.swap_pending, self.maps.active)
            elif opcode == READ_PATH:

                # Buffer writes never queue in this model, so no overflow is counted
                reader = self.readers[fields['index']]
                data = path_data(reader.skipped, reader.k, reader.running,
                                 self.path_enabled(reader.path), self.ingress.overflows)
        return command, status, discards, data, action

    def arm_swap(self):
        if self.swap_pending:
            return STATUS_REFUSED
        running = [reader.k for reader in self.readers
                   if reader.running and self.path_enabled(reader.path)]
        if not running:
            self.maps.active ^= 1
            return STATUS_OK
        self.swap_k = swap_frame(running)
        self.swap_pending = True
        return STATUS_OK

    def swap_step(self):
        if not self.swap_pending:
            return
        ingress = self.ingress
        paths = [(self.path_enabled(reader.path), reader.running, reader.started)
                 for reader in self.readers]
        next_ready = frame_ready(k_add(self.swap_k, 1), ingress.positions(),
                                 ingress.reference is not None)
        if not swap_done(paths, self.swap_k, next_ready):
            return
        self.maps.active ^= 1
        self.swap_pending = False
        for reader in self.readers:
            behind = reader.started is None or k_distance(reader.started, self.swap_k) > K_WINDOW
            if reader.running and reader.in_frame and behind:
                reader.restart()

    def reader_step(self, reader):
        ingress = self.ingress

        # Restart at the newest ready frame, then apply the boundary rule
        if not self.path_enabled(reader.path):
            reader.restart()
            return
        positions = ingress.positions()
        valid = ingress.reference is not None

        # Finish the frame read across a loss of the reference, then stop; a claim of the
        # reference restarts the frame numbering, and the rest of the frame is not delivered
        if reader.running and not valid:
            reader.lost = True
        elif reader.lost and ingress.restarted:
            reader.renumbered = True
        if reader.lost and not reader.in_frame:
            reader.restart()
        if not reader.running:
            newest = newest_ready(positions) if valid else None
            if newest is None:
                return
            reader.k = newest
            reader.running = True
            reader.in_frame = False
        if not reader.in_frame:
            action, k = boundary_action(reader.k, positions, valid)
            reader.k = k
            if action == 'skip':
                reader.skipped = saturate(reader.skipped + 1)
            if action != 'start':
                return
            reader.in_frame = True
            reader.subslot = 0
            reader.word = 0
            reader.started = k
            reader.copy = map_copy(k, self.maps.active, self.swap_pending, self.swap_k)

        # Push one word while the FIFO has room
        fifo = self.fifos[reader.path]
        if len(fifo) >= FIFO_DEPTH:
            return
        fifo.append(self.read_word(reader))
        reader.word += 1
        if reader.word == WORDS_PER_SUBSLOT:
            reader.word = 0
            reader.subslot += 1
        if reader.subslot == SUBSLOTS:
            reader.in_frame = False
            reader.k = k_add(reader.k, 1)

    def read_word(self, reader):
        k = reader.k
        index = entry_index(reader.path, k_frame(k), reader.subslot)
        entry = self.maps.entry(reader.copy, index) or MapEntry(False, 0, 0, 0)

        # A new frame can carry the same count once a context has claimed the reference
        deliver = (entry.valid and not reader.renumbered and self.ingress.deliverable(entry.context, k)
                   and self.client_enable[entry.client])
        payload = 0
        if deliver:
            word = entry.subslot * WORDS_PER_SUBSLOT + reader.word
            payload = self.ingress.buffer.get(buffer_location(entry.context, k, word), 0)
        start = reader.subslot == 0 and reader.word == 0
        return FifoEntry(payload, entry.client, entry.valid, deliver, start, k_frame(k))

    # Transmit clock edge
    def tx_cycle(self, now, requests):

        # Finish client-table commands and queue their replies
        while self.results and self.results[0][0] <= now:
            _, (command, status, discards, data, action) = self.results.popleft()
            if action is not None and action[0] == 'clear':
                self.counts.clear(action[1])
            if action is not None and action[0] == 'read':
                data = self.counts.word(action[1]) or 0
            self.replies.append(reply_payload(command.opcode, command.tag, status, discards, data))

        # Answer both lanes
        outputs = []
        lane0_path = None
        for lane, slot in enumerate(requests):
            if slot is None:
                continue
            block = None
            if slot == CONFIG_SLOT:
                if lane == 1 and requests[0] == CONFIG_SLOT:
                    block = idle_block()
                elif self.replies:
                    block = data_block(self.replies.popleft())
                    self.gate.reply_returned()
                else:
                    block = idle_block()
            elif slot < CALENDAR_SLOTS and self.eslot_enable[slot]:
                path = self.eslot_path[slot]
                if lane == 1 and path == lane0_path:
                    block = idle_block()
                else:
                    block = self.egress[path].next_block(self.fifos[path], self.counts)
                if lane == 0:
                    lane0_path = path
            outputs.append((lane, slot, block))
        return outputs


# Trace writing and simulation runs

def hex_block(block):
    return '%017x' % block


class Simulation:
    def __init__(self):
        self.block = FguBlock()
        self.rx = defaultdict(lambda: [None, None])
        self.requests = defaultdict(lambda: [None, None])
        self.resets = []

    def drive(self, cycle, lane, slot, block):
        if self.rx[cycle][lane] is not None:
            raise ValueError('lane %d already driven in core cycle %d' % (lane, cycle))
        self.rx[cycle][lane] = (slot, block)

    def place(self, cycle, lane, slot, block):
        while self.rx[cycle][lane] is not None:
            cycle += 1
        self.rx[cycle][lane] = (slot, block)
        return cycle

    def command(self, cycle, lane, opcode, tag, operands=0):
        return self.place(cycle, lane, CONFIG_SLOT, data_block(command_payload(opcode, tag, operands)))

    def request(self, cycle, lane, slot):
        if self.requests[cycle][lane] is not None:
            raise ValueError('lane %d already requested in transmit cycle %d' % (lane, cycle))
        self.requests[cycle][lane] = slot

    def reset(self, domain, asserted, released):
        self.resets.append((domain, asserted, released))

    def in_reset(self, domain, cycle, hold):
        return any(name == domain and asserted <= cycle < released + hold
                   for name, asserted, released in self.resets)

    def run(self, core_cycles):

        # Print resets, then step both clocks in time order
        events = []
        for domain, asserted, released in self.resets:
            period = CORE_PERIOD if domain == 'core' else TX_PERIOD
            events.append((asserted * period, 0, 'TR RST %s 1 %d' % (domain, asserted)))
            events.append((released * period, 0, 'TR RST %s 0 %d' % (domain, released)))
        end = core_cycles * CORE_PERIOD
        pending = defaultdict(list)
        core_cycle = 0
        tx_cycle = 0
        while core_cycle <= core_cycles or tx_cycle * TX_PERIOD <= end:
            core_time = core_cycle * CORE_PERIOD
            tx_time = tx_cycle * TX_PERIOD
            if core_time <= tx_time and core_cycle <= core_cycles:
                self.core_edge(core_cycle, core_time, events)
                core_cycle += 1
            else:
                self.tx_edge(tx_cycle, tx_time, events, pending)
                tx_cycle += 1
        events.sort(key=lambda event: (event[0], event[1]))
        return [text for _, _, text in events] + ['TR END']

    def core_edge(self, cycle, now, events):
        if cycle > 0 and cycle % 1000 == 0:
            events.append((now, 0, 'TR TIME %d %d' % (cycle, now // TX_PERIOD)))
        lanes = self.rx.get(cycle, [None, None])
        for lane, item in enumerate(lanes):
            if item is not None:
                events.append((now, 1, 'TR RX %d %d %d %s' % (cycle, lane, item[0], hex_block(item[1]))))
        if self.in_reset('core', cycle, 2):
            self.block.reset_core(cycle)
            return
        self.block.core_cycle(cycle, now, lanes)
        if self.in_reset('tx', int(now // TX_PERIOD), 0):
            self.block.gate.restart()

    def tx_edge(self, cycle, now, events, pending):
        requests = self.requests.get(cycle, [None, None])
        for lane, slot in enumerate(requests):
            if slot is not None:
                events.append((now, 2, 'TR RQ %d %d %d' % (cycle, lane, slot)))
        in_reset = self.in_reset('tx', cycle, 1)
        if in_reset:
            self.block.reset_tx()
            pending.pop(cycle, None)
            for later in range(cycle, cycle + LATENCY + 1):
                pending.pop(later, None)
            return
        for lane, slot, block in pending.pop(cycle, []):
            if block is not None:
                events.append((now, 3, 'TR TX %d %d %d %s' % (cycle, lane, slot, hex_block(block))))
        if any(slot is not None for slot in requests):
            for lane, slot, block in self.block.tx_cycle(now, requests):
                pending[cycle + LATENCY].append((lane, slot, block))


# Test cases

def payload_for(slot, sequence, index, rng):
    return (0xF0 | slot) << 56 | (sequence & 0xFF) << 48 | index << 40 | rng.getrandbits(40)


def slot_stream(slot, first_frame, frames, tail, rng, bad_crc_frames=()):
    blocks = [idle_block(), idle_block()]
    crc = CRC_INIT
    ends = {}
    for sequence in range(frames + 1):
        frame = (first_frame + sequence) % FRAMES
        blocks.append(oh_block(frame, crc ^ (0x0100 if sequence in bad_crc_frames else 0)))
        count = FRAME_BLOCKS if sequence < frames else tail
        payloads = [payload_for(slot, sequence, index, rng) for index in range(count)]
        blocks.extend(data_block(payload) for payload in payloads)
        ends[frame] = len(blocks) - 1
        crc = crc16_frame(payloads)
        if sequence < frames:
            blocks.append(idle_block())
    return blocks, ends


def drive_stream(simulation, slot, blocks, first_cycle, lane=0, spacing=12.8):
    cycles = []
    for number, block in enumerate(blocks):
        cycle = first_cycle + int(number * spacing)
        cycles.append(simulation.place(max(cycle, cycles[-1] + 1 if cycles else 0), lane, slot, block))
    return cycles


def tx_cycle_after(core_cycle):
    return -(-core_cycle * CORE_PERIOD // TX_PERIOD)


def entry_value(context, subslot, client):
    return pack_entry(MapEntry(True, context, subslot, client))


def configure_short(simulation, extra=()):
    settings = [
        (WRITE_ISLOT, slot_operands(3, True, 2)),
        (WRITE_MAP, map_write_operands(336, entry_value(2, 0, 7), entry_value(2, 5, 7))),
        (WRITE_MAP, map_write_operands(337, 0, entry_value(2, 23, 9))),
        (WRITE_CLIENT, client_operands(7, enable=True, clear=True)),
        (WRITE_CLIENT, client_operands(9, enable=False, clear=True)),
    ]
    settings += list(extra) + [(ARM_SWAP, 0)]
    simulation.command(10, 0, NOP, 1)
    for number, (opcode, operands) in enumerate(settings, 1):
        simulation.command(10 + 8 * number, number % 2, opcode, 1 + number, operands)
    for number in range(len(settings) + 3):
        simulation.request(20 + 8 * number, 0, CONFIG_SLOT)
    return 1 + len(settings)


def case_short():
    simulation = Simulation()
    rng = random.Random(5)
    simulation.reset('core', 0, 4)
    simulation.reset('tx', 0, 3)
    tag = configure_short(simulation)

    # Map read, bad operand, unknown opcode, two commands in one cycle
    simulation.command(160, 1, READ_MAP, tag + 1, map_read_operands(336))
    simulation.command(163, 1, WRITE_ISLOT, tag + 2, slot_operands(25, True, 1))
    simulation.command(166, 1, 0x3C, tag + 3)
    simulation.command(175, 0, NOP, tag + 4)
    simulation.command(175, 1, READ_PATH, tag + 5, 1)
    tag += 5
    for number in range(5):
        simulation.request(160 + 8 * number, number % 2, CONFIG_SLOT)
    simulation.request(200, 1, CONFIG_SLOT)
    simulation.request(200, 0, CONFIG_SLOT)

    # Nine commands while slot 31 is not requested, so the ninth is discarded
    for number in range(9):
        simulation.command(700 + 2 * number, 1, NOP, tag + 1 + number)
    tag += 9
    for number in range(9):
        simulation.request(600 + 8 * number, 0, CONFIG_SLOT)

    # Ingress on slot 3 with a lane-1 drop and ignored slots
    blocks, ends = slot_stream(3, 7, 2, 4, rng, bad_crc_frames=(2,))
    cycles = drive_stream(simulation, 3, blocks, 80)
    simulation.drive(cycles[40], 1, 3, data_block(0x1234))
    simulation.drive(cycles[41], 1, 22, data_block(0x5678))
    simulation.drive(cycles[42] + 1, 0, 4, oh_block(3, 0))

    # Enable path 1 on slot 5 once frame 8 is complete, so it starts there
    enable = cycles[ends[8]] + 20
    simulation.command(enable, 1, WRITE_ESLOT, tag + 1, slot_operands(5, True, 1))
    tag += 1
    for number in range(2):
        simulation.request(tx_cycle_after(enable) + 10 + 8 * number, 1, CONFIG_SLOT)

    # Request a few idle blocks, the OH and three sub-slots
    first = tx_cycle_after(enable) + 60
    for number in range(29):
        simulation.request(first + 10 * number, 0, 5)

    # Read back state and counts after the egress stops
    late = cycles[ends[8]] + 400
    for number, (opcode, operands) in enumerate([(READ_STATUS, 2), (READ_CLIENT, client_operands(7)),
                                                 (READ_CLIENT, client_operands(9)), (READ_PATH, 1)]):
        simulation.command(late + 3 * number, 0, opcode, tag + 1 + number, operands)
    for number in range(5):
        simulation.request(tx_cycle_after(late) + 20 + 8 * number, 0, CONFIG_SLOT)
    return simulation.run(late + 160)


def case_frames(request_delay=0):
    simulation = Simulation()
    rng = random.Random(9)
    simulation.reset('core', 0, 4)
    simulation.reset('tx', 0, 3)
    frame_words = []
    for frame in (9, 10):
        word = entry_index(1, frame, 0) // 2
        frame_words.append((WRITE_MAP, map_write_operands(word, entry_value(4, 1, 7), entry_value(2, 3, 7))))
        frame_words.append((WRITE_MAP, map_write_operands(word + 1, entry_value(2, 22, 7),
                                                          entry_value(4, 20, 7))))
    tag = configure_short(simulation, [(WRITE_ISLOT, slot_operands(6, True, 4))] + frame_words)

    # Two slots, the second about 20 blocks behind the first
    blocks, ends = slot_stream(3, 7, 4, 3, rng)
    cycles = drive_stream(simulation, 3, blocks, 80)
    later_blocks, _ = slot_stream(6, 7, 4, 3, rng)
    drive_stream(simulation, 6, later_blocks, 80 + 20 * 13 + 5)

    # Enable path 1 once both slots have completed frame 8 and request it into frame 10
    enable = cycles[ends[8]] + 20 * 13 + 40
    simulation.command(enable, 1, WRITE_ESLOT, tag + 1, slot_operands(5, True, 1))
    simulation.request(tx_cycle_after(enable) + 15, 1, CONFIG_SLOT)
    last = tx_cycle_after(cycles[ends[10]] + 1000)
    for request in range(tx_cycle_after(enable) + 60 + request_delay, last + request_delay, 10):
        simulation.request(request, 0, 5)
    return simulation.run(cycles[-1] + 1400 + request_delay * TX_PERIOD // CORE_PERIOD)


def calendar_requests(simulation, first, last, slots):
    for cycle in range(first, last):
        for lane, slot, offset in slots:
            if cycle % 10 == offset:
                simulation.request(cycle, lane, slot)


def swap_maps(simulation, cycle, tag, copy_new):
    words = []
    for path, context, other, client, moved in ((1, 2, 4, 7, 8), (2, 4, 2, 8, 7)):
        for frame in (19, 0):
            source, user = (other, moved) if copy_new and frame == 0 else (context, client)
            word = entry_index(path, frame, 0) // 2
            words.append(map_write_operands(word, entry_value(source, 1, user), entry_value(source, 0, user)))
    for number, operands in enumerate(words):
        simulation.command(cycle + 10 * number, 1, WRITE_MAP, tag + number, operands)
    return tag + len(words)


def traffic_setup(simulation, seed, frames=6):
    rng = random.Random(seed)
    simulation.reset('core', 0, 4)
    simulation.reset('tx', 0, 3)
    tag = 1
    for number, (opcode, operands) in enumerate([
            (WRITE_ISLOT, slot_operands(3, True, 2)), (WRITE_ISLOT, slot_operands(6, True, 4)),
            (WRITE_CLIENT, client_operands(7, True, True)), (WRITE_CLIENT, client_operands(8, True, True))]):
        simulation.command(20 + 10 * number, 1, opcode, tag, operands)
        tag += 1
    tag = swap_maps(simulation, 60, tag, copy_new=False)
    simulation.command(110, 1, ARM_SWAP, tag)
    tag = swap_maps(simulation, 120, tag + 1, copy_new=True)
    simulation.command(170, 1, WRITE_ESLOT, tag, slot_operands(5, True, 1))
    simulation.command(180, 1, WRITE_ESLOT, tag + 1, slot_operands(7, True, 2))
    blocks, ends = slot_stream(3, 16, frames, 30, rng)
    cycles = drive_stream(simulation, 3, blocks, 200)
    later, _ = slot_stream(6, 16, frames, 30, rng)
    drive_stream(simulation, 6, later, 200 + 30 * 13 + 7)
    return tag + 2, cycles, ends


def case_swap():
    simulation = Simulation()
    tag, cycles, ends = traffic_setup(simulation, 11)

    # Arm during frame 18, then a refused map write and a status read
    arm = cycles[ends[18]] + 900
    simulation.command(arm, 1, ARM_SWAP, tag)
    simulation.command(arm + 100, 1, WRITE_MAP, tag + 1, map_write_operands(5, 0, 0))
    simulation.command(arm + 200, 1, READ_STATUS, tag + 2, 2)
    simulation.command(cycles[ends[1]] + 100, 1, WRITE_MAP, tag + 3, map_write_operands(5, 0, 0))
    simulation.command(cycles[ends[1]] + 110, 1, READ_MAP, tag + 4, map_read_operands(5, True))
    simulation.command(cycles[ends[1]] + 120, 1, READ_CLIENT, tag + 5, client_operands(8))
    end = cycles[-1] + 400
    calendar_requests(simulation, 10, tx_cycle_after(end), [(0, 5, 1), (1, 7, 6), (0, CONFIG_SLOT, 4)])
    return simulation.run(end)


def case_resets():
    simulation = Simulation()
    tag, cycles, ends = traffic_setup(simulation, 13, frames=10)

    # Transmit reset for more than a frame during frame 18, with a command inside it
    tx_assert = tx_cycle_after(cycles[ends[18]] + 300)
    tx_release = tx_assert + 2600
    simulation.reset('tx', tx_assert, tx_release)
    simulation.command(cycles[ends[18]] + 600, 1, READ_STATUS, tag, 4)
    simulation.request(tx_release + 1, 1, CONFIG_SLOT)

    # Core reset during frame 1, then the tables again
    core_assert = cycles[ends[1]] - 1500
    core_release = core_assert + 50
    simulation.reset('core', core_assert, core_release)
    restart = core_release + 3
    for number, (opcode, operands) in enumerate([
            (WRITE_ISLOT, slot_operands(3, True, 2)), (WRITE_ISLOT, slot_operands(6, True, 4)),
            (WRITE_CLIENT, client_operands(7, True, False)), (WRITE_CLIENT, client_operands(8, True, False)),
            (WRITE_ESLOT, slot_operands(5, True, 1)), (WRITE_ESLOT, slot_operands(7, True, 2))]):
        simulation.command(restart + 10 * number, 1, opcode, tag + 1 + number, operands)
    end = cycles[-1] + 400
    quiet = (tx_cycle_after(core_assert - 10), tx_cycle_after(restart + 200))
    calendar_requests(simulation, 10, quiet[0], [(0, 5, 1), (1, 7, 6), (0, CONFIG_SLOT, 4)])
    calendar_requests(simulation, quiet[0], quiet[1], [(0, CONFIG_SLOT, 4)])
    calendar_requests(simulation, quiet[1], tx_cycle_after(end), [(0, 5, 1), (1, 7, 6), (0, CONFIG_SLOT, 4)])
    return simulation.run(end)


def mutate(lines, name):
    def fields(line):
        return line.split(' ')

    egress = [number for number, line in enumerate(lines)
              if line.startswith('TR TX ') and fields(line)[4] == '5']
    replies = [number for number, line in enumerate(lines)
               if line.startswith('TR TX ') and fields(line)[4] == '31'
               and int(fields(line)[5], 16) >> 64 == HEADER_DATA]
    result = list(lines)
    if name == 'payload':
        words = [number for number in egress if classify(int(fields(lines[number])[5], 16))[0] == 'data'
                 and classify(int(fields(lines[number])[5], 16))[1] != IDLE_WORD]
        first, second = words[1], words[2]
        one, two = fields(lines[first]), fields(lines[second])
        one[5], two[5] = two[5], one[5]
        result[first], result[second] = ' '.join(one), ' '.join(two)
        cut = second
    elif name == 'crc':
        heads = [number for number in egress
                 if classify(int(fields(lines[number])[5], 16))[0] == 'oh']
        cut = heads[-1]
        line = fields(lines[cut])
        line[5] = hex_block(int(line[5], 16) ^ (1 << 20))
        result[cut] = ' '.join(line)
    elif name == 'tag':
        cut = replies[2]
        line = fields(lines[cut])
        line[5] = hex_block(int(line[5], 16) ^ (0x01 << 48))
        result[cut] = ' '.join(line)
    elif name == 'latency':
        cut = replies[1]
        line = fields(lines[cut])
        line[2] = str(int(line[2]) + 1)
        result[cut] = ' '.join(line)
    elif name == 'idle':
        words = [number for number in egress if classify(int(fields(lines[number])[5], 16))[0] == 'data'
                 and classify(int(fields(lines[number])[5], 16))[1] != IDLE_WORD]
        cut = words[3]
        line = fields(lines[cut])
        line[5] = hex_block(data_block(IDLE_WORD))
        result[cut] = ' '.join(line)
    elif name == 'parse':
        cut = next(number for number, line in enumerate(lines) if line.startswith('TR RX '))
        line = fields(lines[cut])
        line[5] = line[5][:-2] + 'zz'
        result[cut] = ' '.join(line)
    else:
        raise ValueError(name)
    keep = result[:cut + 12]
    if keep[-1] == 'TR END':
        return keep
    while keep[-1].startswith('TR RQ '):
        keep.pop()
    return keep + ['TR END']


CASES = {
    'good_short': lambda: case_short(),
    'bad_payload': lambda: mutate(case_short(), 'payload'),
    'bad_crc': lambda: mutate(case_short(), 'crc'),
    'bad_tag': lambda: mutate(case_short(), 'tag'),
    'bad_latency': lambda: mutate(case_short(), 'latency'),
    'bad_idle': lambda: mutate(case_short(), 'idle'),
    'bad_parse': lambda: mutate(case_short(), 'parse'),
    'long_frames': lambda: case_frames(),
    'long_bad_crc': lambda: mutate(case_frames(), 'crc'),
    'long_swap': lambda: case_swap(),
    'long_resets': lambda: case_resets(),
}


def generate_case(name):
    lines = CASES[name]()
    return ['# generated by: python3 model/fgu_model.py gen-case %s' % name] + lines


# Trace reading

class Trace:
    def __init__(self):
        self.rx = defaultdict(lambda: [None, None])
        self.requests = defaultdict(lambda: [None, None])
        self.blocks = defaultdict(lambda: [None, None])
        self.resets = []
        self.times = []
        self.end = False
        self.lines = 0
        self.skipped = 0
        self.errors = []

    def add(self, text):
        fields = text.split(' ')
        if fields[0] != 'TR':
            raise ValueError('no TR prefix')
        if self.end:
            raise ValueError('line after END')
        kind = fields[1] if len(fields) > 1 else ''
        shapes = {'RX': 6, 'RQ': 5, 'TX': 6, 'RST': 5, 'TIME': 4, 'END': 2}
        if kind not in shapes:
            raise ValueError('unknown record %r' % kind)
        if len(fields) != shapes[kind]:
            raise ValueError('%s takes %d fields' % (kind, shapes[kind] - 2))
        if kind == 'END':
            self.end = True
        elif kind == 'TIME':
            self.times.append((number(fields[2]), number(fields[3])))
        elif kind == 'RST':
            if fields[2] not in ('core', 'tx') or fields[3] not in ('0', '1'):
                raise ValueError('bad reset record')
            self.resets.append((fields[2], fields[3] == '1', number(fields[4])))
        else:
            cycle = number(fields[2])
            lane = number(fields[3])
            slot = number(fields[4])
            if lane > 1 or slot > 31:
                raise ValueError('lane or slot out of range')
            if kind == 'RQ':
                table, item = self.requests, slot
            else:
                item = (slot, block_value(fields[5]))
                table = self.rx if kind == 'RX' else self.blocks
            if table[cycle][lane] is not None:
                raise ValueError('second %s on lane %d in cycle %d' % (kind, lane, cycle))
            table[cycle][lane] = item


def number(text):
    if not text.isdigit():
        raise ValueError('%r is not a decimal number' % text)
    return int(text)


def block_value(text):
    if len(text) != 17 or any(digit not in '0123456789abcdefABCDEF' for digit in text):
        raise ValueError('%r is not a 66-bit block in 17 hex digits' % text)
    value = int(text, 16)
    if value >> 66:
        raise ValueError('%r is wider than 66 bits' % text)
    return value


def read_trace(lines):
    trace = Trace()
    for line_number, line in enumerate(lines, 1):
        text = line.rstrip('\r\n')
        if not text.strip() or text.startswith('#'):
            continue
        trace.lines += 1
        if not text.startswith('TR'):
            trace.skipped += 1
            continue
        try:
            trace.add(text)
        except ValueError as error:
            trace.errors.append('line %d: cannot parse: %s' % (line_number, error))
    return trace


class TimeBase:
    def __init__(self, points):
        self.points = sorted(set([(0, 0)] + points))
        self.tx_points = [tx for _, tx in self.points]

    def to_tx(self, core):
        points = self.points
        cores = [point[0] for point in points]
        index = max(0, min(bisect.bisect_right(cores, core) - 1, len(points) - 2))
        if len(points) < 2:
            return core * CORE_PERIOD / TX_PERIOD
        (core0, tx0), (core1, tx1) = points[index], points[index + 1]
        if core1 == core0:
            return float(tx0)
        return tx0 + (core - core0) * (tx1 - tx0) / (core1 - core0)

    def to_core(self, tx):
        points = self.points
        index = bisect.bisect_right(self.tx_points, tx) - 1
        index = max(0, min(index, len(points) - 2))
        if len(points) < 2:
            return tx * TX_PERIOD / CORE_PERIOD
        (core0, tx0), (core1, tx1) = points[index], points[index + 1]
        if tx1 == tx0:
            return float(core0)
        return core0 + (tx - tx0) * (core1 - core0) / (tx1 - tx0)


# Trace checking

# Times below are in core cycles. The trace shows neither the crossing nor the
# command pipeline, so each rule that depends on them is judged with slack.
INFINITY = float('inf')
CONVERSION_SLACK = 16
CROSSING_SLACK = 64
COMMAND_LATENCY = 3
COMMAND_WINDOW = 64
REPLY_DUE = 200
# Replay egress this much behind ingress, so that every ingress event a request
# can depend on has been seen when the request is judged.
EGRESS_DELAY = 400
STALE_MARGIN = 200
BACK_TO_BACK_MARGIN = 100
FRAME_TIME = 194 * 12.8


class History:
    def __init__(self, initial):
        self.times = [-INFINITY]
        self.values = [initial]
        self.until = [-INFINITY]

    def set(self, time, value, window=COMMAND_WINDOW):
        self.times.append(time)
        self.values.append(value)
        self.until.append(time + window)

    def options(self, low, high=None):
        high = low if high is None else high
        index = bisect.bisect_right(self.times, low) - 1
        result = {self.values[index]}
        if index > 0 and low < self.until[index]:
            result.add(self.values[index - 1])
        index += 1
        while index < len(self.times) and self.times[index] <= high:
            result.add(self.values[index])
            result.add(self.values[index - 1])
            index += 1
        return result


class Expected:
    def __init__(self, command, discards, accepted, epoch, swap_count):
        self.command = command
        self.discards = discards
        self.accepted = accepted
        self.epoch = epoch
        self.swap_count = swap_count
        self.optional = False
        self.executed_status = None

    def matches(self, reply):
        return (reply.opcode, reply.tag, reply.discards) == (
            self.command.opcode, self.command.tag, self.discards)


class SwapRecord:
    def __init__(self, armed, epoch, immediate, hypotheses, enabled, visible):
        self.armed = armed
        self.epoch = epoch
        self.immediate = immediate
        self.hypotheses = set(hypotheses)
        self.enabled = enabled
        self.visible = visible


class PathView:
    def __init__(self, number):
        self.number = number
        self.known = False
        self.in_frame = False
        self.position = 0
        self.k = None
        self.crc = CRC_INIT
        self.crc_known = False
        self.crc_after_frame = False
        self.previous_k = None
        self.restart = True
        self.request_times = deque(maxlen=20)
        self.started = []
        self.finished = None
        self.reset_in_frame = False
        self.last_time = -INFINITY
        self.floor = None
        self.frame_time = -INFINITY


class ClientTally:
    def __init__(self):
        self.known = False
        self.clear(-INFINITY)

    def clear(self, time):
        self.times = [time]
        self.delivered = [0]
        self.idle = [0]
        self.fuzz = 0
        self.fuzzy_until = time + COMMAND_WINDOW

    def add(self, time, delivered, idle):
        if time < self.fuzzy_until:
            self.fuzz += 1
        self.times.append(time)
        self.delivered.append(self.delivered[-1] + delivered)
        self.idle.append(self.idle[-1] + idle)

    def at(self, time):
        index = max(0, bisect.bisect_right(self.times, time) - 1)
        return self.delivered[index], self.idle[index]


def in_wrapped_range(value, low, high):
    return high >= low and (value - low) % COUNT_MODULO <= high - low


class Checker:
    def __init__(self, trace, name='trace', progress=None):
        self.trace = trace
        self.name = name
        self.progress = progress or (lambda text: None)
        self.mismatches = []
        self.stats = defaultdict(int)
        self.either = defaultdict(int)
        self.unchecked = defaultdict(int)
        self.ingress = Ingress(keep_frames=True)
        self.time = TimeBase(trace.times)

        # Core-side histories
        self.epoch = 0
        self.core_resets = []
        self.core_reset_windows = []
        self.eslot = [History((False, 0)) for _ in range(CALENDAR_SLOTS)]
        self.enables = [History(False) for _ in range(CLIENTS)]
        self.map_words = [{}, {}]
        self.swaps = []
        self.first_ready = {}
        self.first_stale = {}
        self.ready_log_times = []
        self.ready_log_values = []
        self.ready_top = None
        self.stale_top = None
        self.status_history = [History(None) for _ in range(CONTEXTS)]
        self.drops_history = History(0)

        # Commands and replies
        self.discards = 0
        self.accepted = 0
        self.count_base_time = -INFINITY
        self.expected = deque()
        self.pending = deque()
        self.claimed = set()
        self.tx_reset_windows = []

        # Egress
        self.paths = [PathView(path) for path in range(PATHS)]
        self.tallies = [ClientTally() for _ in range(CLIENTS)]

    # Reporting
    def mismatch(self, where, text):
        self.mismatches.append('%s: %s' % (where, text))

    def run(self):
        trace = self.trace

        # Report parse errors and a missing end
        for error in trace.errors:
            self.mismatches.append(error)
        if not trace.end:
            self.mismatches.append('no TR END line: the trace is cut short')
        self.progress('%d trace lines read, %d skipped' % (trace.lines, trace.skipped))

        # Replay both domains in one time order
        self.prepare()
        events = self.merge()
        self.progress('replaying %d events' % len(events))
        for count, event in enumerate(events, 1):
            self.apply_commands(event[0])
            handler = getattr(self, 'on_' + event[2])
            handler(*event[3:])
            if count % 100000 == 0:
                self.progress('%d of %d events' % (count, len(events)))
        self.apply_commands(INFINITY)
        self.finish()
        return not self.mismatches

    # Pair every block with its request
    def prepare(self):
        trace = self.trace
        self.pairs = {}
        last_core = max([0] + list(trace.rx) + [cycle for domain, _, cycle in trace.resets if domain == 'core']
                        + [core for core, _ in trace.times])
        self.last_tx = max([0] + list(trace.requests) + list(trace.blocks)
                           + [cycle for domain, _, cycle in trace.resets if domain == 'tx']
                           + [tx for _, tx in trace.times] + [int(self.time.to_tx(last_core))])
        for cycle in sorted(trace.requests):
            for lane, slot in enumerate(trace.requests[cycle]):
                if slot is None:
                    continue
                block = None
                answer = trace.blocks.get(cycle + LATENCY, [None, None])[lane]
                if answer is not None and answer[0] == slot:
                    block = answer[1]
                self.pairs[(cycle, lane)] = (slot, block)

        # Flag blocks that answer no request six cycles before
        for cycle in sorted(trace.blocks):
            for lane, item in enumerate(trace.blocks[cycle]):
                if item is None:
                    continue
                request = trace.requests.get(cycle - LATENCY, [None, None])[lane]
                if request == item[0]:
                    continue
                near = [offset for offset in range(1, 12)
                        if trace.requests.get(cycle - offset, [None, None])[lane] == item[0]]
                hint = ' (the nearest request is %d cycles before)' % near[0] if near else ''
                self.mismatch('tx %d lane %d slot %d' % (cycle, lane, item[0]),
                              'latency: block has no request %d cycles before%s' % (LATENCY, hint))

        # List replies for the discard and refusal look-ahead
        self.replies = []
        for cycle in sorted(trace.blocks):
            for lane, item in enumerate(trace.blocks[cycle]):
                if item is not None and item[0] == CONFIG_SLOT and item[1] >> 64 == HEADER_DATA:
                    if self.pairs.get((cycle - LATENCY, lane), (None, None))[1] is not None:
                        self.replies.append((self.time.to_core(cycle), item[1] & MASK64))
        self.reply_times = [time for time, _ in self.replies]

        # Collect reset windows per domain
        for domain, asserted, cycle in sorted(trace.resets, key=lambda item: (item[0], item[2])):
            if domain == 'tx':
                if asserted:
                    self.tx_reset_windows.append([cycle, None])
                elif self.tx_reset_windows and self.tx_reset_windows[-1][1] is None:
                    self.tx_reset_windows[-1][1] = cycle
            elif asserted:
                self.core_reset_windows.append([cycle, None])
            elif self.core_reset_windows and self.core_reset_windows[-1][1] is None:
                self.core_reset_windows[-1][1] = cycle

        # Index ingress cycles per slot
        self.slot_cycles = defaultdict(list)
        for cycle in sorted(trace.rx):
            for item in trace.rx[cycle]:
                if item is not None:
                    self.slot_cycles[item[0]].append(cycle)

    def merge(self):
        trace = self.trace
        events = []
        for cycle in trace.rx:
            events.append((cycle, 1, 'rx', cycle, trace.rx[cycle]))
        for domain, asserted, cycle in trace.resets:
            if domain == 'core':
                events.append((cycle, 0, 'core_reset', asserted, cycle))
                if asserted:
                    events.append((cycle + EGRESS_DELAY, 2, 'core_reset_egress', cycle))
            else:
                time = self.time.to_core(cycle)
                events.append((time, 0, 'tx_reset', asserted, time))
                if asserted:
                    events.append((time + EGRESS_DELAY, 2, 'tx_reset_egress', cycle))
        cycles = sorted({cycle for cycle, _ in self.pairs})
        for cycle in cycles:
            items = [(lane,) + self.pairs[(cycle, lane)] for lane in (0, 1) if (cycle, lane) in self.pairs]
            events.append((self.time.to_core(cycle) + EGRESS_DELAY, 3, 'request', cycle, items))
        events.sort(key=lambda event: (event[0], event[1]))
        return events

    # Core side
    def in_core_reset(self, cycle):
        for asserted, released in self.core_reset_windows:
            if asserted <= cycle and (released is None or cycle < released):
                return 'yes'
            if released is not None and released <= cycle <= released + 3:
                return 'maybe'
        return 'no'

    def on_core_reset(self, asserted, cycle):
        if not asserted:
            return
        self.epoch += 1
        self.core_resets.append(cycle)
        self.ingress.reset(cycle)
        for slot in range(CALENDAR_SLOTS):
            self.eslot[slot].set(cycle, (False, 0), CROSSING_SLACK)
        for client in range(CLIENTS):
            self.enables[client].set(cycle, False, CROSSING_SLACK)
        self.discards = 0
        self.restart_commands(cycle)
        self.pending.clear()
        self.ready_top = None
        self.stale_top = None
        self.record_status(cycle)

    def on_tx_reset(self, asserted, time):
        if asserted:
            self.restart_commands(time)

    def restart_commands(self, time):
        self.accepted = 0
        self.count_base_time = time
        for entry in self.expected:
            entry.optional = True

    def on_rx(self, cycle, lanes):
        state = self.in_core_reset(cycle)
        if state == 'yes':
            return
        for lane, payload in self.ingress.cycle(cycle, lanes):
            self.accept_command(cycle, lane, payload, state == 'maybe')
            self.stats['commands'] += 1
        for lane, item in enumerate(lanes):
            if item is not None and item[0] < CALENDAR_SLOTS:
                self.stats['ingress blocks'] += 1
        self.update_ready(cycle)
        self.record_status(cycle)

    def record_status(self, time):
        for context in self.ingress.contexts:
            history = self.status_history[context.number]
            status = context.status()
            if history.values[-1] != status:
                history.set(time, status, 0)
        if self.drops_history.values[-1] != self.ingress.lane1_drops:
            self.drops_history.set(time, self.ingress.lane1_drops, 0)

    def update_ready(self, time):
        positions = self.ingress.absolute_positions()
        if not positions:
            return
        newest = min(absolute if done else absolute - 1 for absolute, done in positions)
        start = newest - 2 if self.ready_top is None else max(self.ready_top + 1, newest - 2)
        for k in range(start, newest + 1):
            if k not in self.first_ready:
                self.first_ready[k] = time
                self.ready_log_times.append(time)
                self.ready_log_values.append(k)
        self.ready_top = newest if self.ready_top is None else max(self.ready_top, newest)
        latest = max(absolute for absolute, _ in positions) - 2
        start = latest - 2 if self.stale_top is None else max(self.stale_top + 1, latest - 2)
        for k in range(start, latest + 1):
            self.first_stale.setdefault(k, time)
        self.stale_top = latest if self.stale_top is None else max(self.stale_top, latest)

    def newest_ready_by(self, time):
        index = bisect.bisect_right(self.ready_log_times, time)
        if index == 0:
            return None
        return self.ready_log_values[index - 1]

    def returned_by(self, time):
        return (bisect.bisect_right(self.reply_times, time)
                - bisect.bisect_right(self.reply_times, self.count_base_time))

    def find_reply(self, time, command, discards):
        start = bisect.bisect_left(self.reply_times, time)
        for index in range(start, min(start + 24, len(self.replies))):
            reply = split_reply(self.replies[index][1])
            if index in self.claimed:
                continue
            if (reply.opcode, reply.tag, reply.discards) == (command.opcode, command.tag, discards):
                self.claimed.add(index)
                return reply
        return None

    # Decide acceptance from the replies seen so far, or by look-ahead near the limit
    def accept_command(self, cycle, lane, payload, doubtful):
        command = split_command(payload)
        settled = self.accepted - self.returned_by(cycle)
        lagging = self.accepted - self.returned_by(cycle - CROSSING_SLACK)
        if doubtful:
            if self.find_reply(cycle, command, self.discards) is None:
                self.either['command at reset release'] += 1
                return
        elif settled < OUTSTANDING_LIMIT <= lagging:
            if self.find_reply(cycle, command, self.discards) is None:
                self.discards = saturate(self.discards + 1)
                self.either['discard near the limit'] += 1
                self.stats['discarded'] += 1
                return
        elif settled >= OUTSTANDING_LIMIT:
            self.discards = saturate(self.discards + 1)
            self.stats['discarded'] += 1
            return
        self.accepted += 1
        entry = Expected(command, self.discards, cycle, self.epoch, len(self.swaps))
        if self.near_tx_reset(self.time.to_tx(cycle)):
            entry.optional = True
        self.expected.append(entry)
        self.pending.append((cycle + COMMAND_LATENCY, entry))

    def near_tx_reset(self, cycle):
        for asserted, released in self.tx_reset_windows:
            end = INFINITY if released is None else released + 8
            if asserted - LATENCY <= cycle <= end:
                return True
        return False

    def apply_commands(self, time):
        while self.pending and self.pending[0][0] <= time:
            effect, entry = self.pending.popleft()
            if entry.epoch == self.epoch:
                self.execute(effect, entry)

    def execute(self, time, entry):
        entry.swap_count = len(self.swaps)
        command = entry.command
        fields = command_fields(command)
        if operand_status(command) is not None:
            return
        opcode = command.opcode
        if opcode == WRITE_ISLOT:
            slot = fields['slot']
            self.ingress.write_slot(slot, fields['enable'], fields['target'])
            cycles = self.slot_cycles.get(slot, [])
            near = (bisect.bisect_right(cycles, entry.accepted + 8)
                    - bisect.bisect_left(cycles, entry.accepted))
            if near:
                self.either['ingress block next to its slot-table write'] += near
            self.update_ready(time)
            self.record_status(time)
        elif opcode == WRITE_ESLOT:
            self.eslot[fields['slot']].set(time, (fields['enable'], fields['target']))
        elif opcode == WRITE_CLIENT:
            self.enables[fields['client']].set(time, fields['enable'])
            if fields['clear']:
                tally = self.tallies[fields['client']]
                tally.known = True
                tally.clear(entry.accepted)
        elif opcode == WRITE_MAP:
            status = self.swap_status_guess(entry)
            entry.executed_status = status
            if status == STATUS_OK:
                standby = 1 ^ len([record for record in self.swaps if record.epoch == self.epoch]) % 2
                value = pack_map_word(fields['even'], fields['odd'])
                self.map_words[standby].setdefault(fields['word'], History(None)).set(time, value, 0)
        elif opcode == ARM_SWAP:
            status = self.swap_status_guess(entry)
            entry.executed_status = status
            if status == STATUS_OK:
                self.arm(time)

    # Decide a refusal by the model when it is certain, else by the reply
    def swap_status_guess(self, entry):
        record = self.latest_swap()
        if record is None or record.immediate:
            return STATUS_OK
        low, high = self.completion_bounds(record)
        if high < entry.accepted:
            return STATUS_OK
        reply = self.find_reply(entry.accepted, entry.command, entry.discards)
        if reply is not None:
            self.either['refusal decided by the reply'] += 1
            return reply.status
        return STATUS_REFUSED

    def latest_swap(self):
        if self.swaps and self.swaps[-1].epoch == self.epoch:
            return self.swaps[-1]
        return None

    # Keep every swap frame the rule allows and let the words sent settle it
    def arm(self, time):
        enabled = set()
        for slot in range(CALENDAR_SLOTS):
            for enable, path in self.eslot[slot].options(time):
                if enable:
                    enabled.add(path)
        newest = self.ready_top
        if not enabled or newest is None:
            self.swaps.append(SwapRecord(time, self.epoch, True, [], enabled, set()))
            return
        epoch_start = self.core_resets[-1] if self.core_resets else -INFINITY
        started = [k for path in enabled for started_time, k in self.paths[path].started
                   if epoch_start <= started_time <= time - CROSSING_SLACK]
        lowest = max(started) if started else newest - 3
        hypotheses = {((k // FRAMES) + 1) * FRAMES for k in range(lowest, newest + 2)}
        visible = {path for path in enabled if self.paths[path].last_time >= time - 2 * FRAME_TIME}
        self.swaps.append(SwapRecord(time, self.epoch, False, hypotheses, enabled, visible))

    # Bound when the swap completed, from the frame starts seen on egress
    def completion_bounds(self, record):
        if record.immediate:
            return record.armed, record.armed + COMMAND_WINDOW
        first, last = min(record.hypotheses), max(record.hypotheses)
        high = self.first_ready.get(last + 1, INFINITY) + CROSSING_SLACK
        started = INFINITY
        if record.visible:
            times = []
            for path in record.visible:
                later = [when for when, k in self.paths[path].started
                         if when >= record.armed - CROSSING_SLACK and k >= first]
                times.append(min(later) if later else INFINITY)
            started = max(times)
        low = min(started, self.first_ready.get(first + 1, INFINITY)) - 3 * CROSSING_SLACK
        if record.visible == record.enabled:
            high = min(high, started + CROSSING_SLACK)
        return low, high

    # Transmit side
    def tx_reset_state(self, cycle):
        for asserted, released in self.tx_reset_windows:
            if asserted <= cycle and (released is None or cycle < released):
                return 'none'
            if released is not None and cycle == released:
                return 'maybe'
            if cycle < asserted <= cycle + LATENCY + 1:
                return 'maybe'
        return 'normal'

    def on_tx_reset_egress(self, cycle):
        releases = [released for asserted, released in self.tx_reset_windows
                    if asserted == cycle and released is not None]
        for path in self.paths:
            path.floor = self.time.to_core(releases[0]) if releases else None
            path.known = True
            path.in_frame = False
            path.crc = CRC_INIT
            path.crc_known = True
            path.crc_after_frame = False
            path.restart = True
            path.finished = None
            path.request_times.clear()

    def on_core_reset_egress(self, cycle):
        for path in self.paths:
            path.restart = True
            path.finished = None
            if path.in_frame:
                path.reset_in_frame = True

    def on_request(self, cycle, items):
        time = self.time.to_core(cycle)
        presence = self.tx_reset_state(cycle)
        if cycle + LATENCY > self.last_tx:
            presence = 'maybe'
        lane0 = {}
        for lane, slot, block in items:
            where = 'tx %d lane %d slot %d' % (cycle + LATENCY, lane, slot)
            if presence == 'none':
                if block is not None:
                    self.mismatch(where, 'block returned while the transmit domain is in reset')
                continue
            if slot == CONFIG_SLOT:
                self.config_request(where, time, lane, block, presence, lane0)
            elif slot < CALENDAR_SLOTS:
                self.fgu_request(where, time, lane, slot, block, presence, lane0)
            elif block is not None:
                self.mismatch(where, 'block returned for a slot that is neither FGU nor 31')
            lane0['slot'] = slot

    def config_request(self, where, time, lane, block, presence, lane0):
        if block is None:
            if presence == 'normal':
                self.mismatch(where, 'no block returned for slot 31')
            return
        self.stats['slot-31 blocks'] += 1
        if not egress_form_ok(block) or classify(block)[0] not in ('data', 'idle'):
            self.mismatch(where, 'slot 31 returned neither a reply nor an idle block: %s' % hex_block(block))
            return
        if lane == 1 and lane0.get('slot') == CONFIG_SLOT:
            if classify(block)[0] != 'idle':
                self.mismatch(where, 'reply on lane 1 while lane 0 also asked for slot 31')
            return
        if classify(block)[0] == 'idle':
            for entry in self.expected:
                if entry.optional:
                    continue
                if entry.accepted + REPLY_DUE < time:
                    self.mismatch(where, 'idle block on slot 31 although the reply to tag 0x%02x '
                                  '(accepted in core cycle %d) is due' % (entry.command.tag, entry.accepted))
                    entry.optional = True
                break
            return
        self.match_reply(where, time, split_reply(block & MASK64))

    def match_reply(self, where, time, reply):
        self.stats['replies'] += 1
        if not self.expected:
            self.mismatch(where, 'reply with tag 0x%02x but no command is outstanding' % reply.tag)
            return
        queued = list(self.expected)[:2 * OUTSTANDING_LIMIT]
        found = next((index for index, entry in enumerate(queued) if entry.matches(reply)), None)
        if found is None:
            entry = self.expected.popleft()
            self.mismatch(where, 'reply 0x%02x/tag 0x%02x/discards %d, expected 0x%02x/tag 0x%02x/discards %d'
                          % (reply.opcode, reply.tag, reply.discards, entry.command.opcode,
                             entry.command.tag, entry.discards))
            return
        for _ in range(found):
            missing = self.expected.popleft()
            if missing.optional:
                self.either['reply lost in a reset'] += 1
            else:
                self.mismatch(where, 'reply order: reply to tag 0x%02x is missing' % missing.command.tag)
        self.check_reply(where, time, self.expected.popleft(), reply)

    def check_reply(self, where, time, entry, reply):
        command = entry.command
        statuses, datas = self.reply_options(entry, time)
        name = OPCODE_NAMES.get(command.opcode, 'opcode 0x%02x' % command.opcode)
        if reply.status not in statuses:
            self.mismatch(where, '%s tag 0x%02x status %d, expected %s'
                          % (name, command.tag, reply.status, sorted(statuses)))
        if datas is None:
            self.unchecked['reply data'] += 1
        elif isinstance(datas, tuple):
            mask, value = datas
            if reply.data & mask != value:
                self.mismatch(where, '%s tag 0x%02x data 0x%09x, expected 0x%09x under mask 0x%09x'
                              % (name, command.tag, reply.data, value, mask))
        elif callable(datas):
            problem = datas(reply.data)
            if problem:
                self.mismatch(where, '%s tag 0x%02x %s' % (name, command.tag, problem))
        elif reply.data not in datas:
            choices = ' or '.join('0x%09x' % value for value in sorted(datas))
            self.mismatch(where, '%s tag 0x%02x data 0x%09x, expected %s'
                          % (name, command.tag, reply.data, choices))

    def reply_options(self, entry, time):
        command = entry.command
        fields = command_fields(command)
        static = operand_status(command)
        if static is not None:
            return {static}, {0}
        opcode = command.opcode
        low, high = entry.accepted, time
        if opcode in (WRITE_MAP, ARM_SWAP):
            options = self.pending_options(entry, high)
            statuses = {STATUS_REFUSED if pending else STATUS_OK for pending, _ in options}
            if entry.executed_status is not None and entry.executed_status not in statuses:
                statuses.add(entry.executed_status)
                self.mismatch('core %d' % entry.accepted, '%s tag 0x%02x: status %d is not allowed here'
                              % (OPCODE_NAMES[opcode], command.tag, entry.executed_status))
            return statuses, {0}
        if opcode == READ_MAP:
            values = set()
            for _, active in self.pending_options(entry, high):
                copy = active ^ fields['standby']
                history = self.map_words[copy].get(fields['word'])
                if history is None:
                    return {STATUS_OK}, None
                for value in history.options(low, high):
                    if value is None:
                        return {STATUS_OK}, None
                    values.add(value)
            return {STATUS_OK}, values
        if opcode == READ_CLIENT:
            return {STATUS_OK}, self.client_reply(fields['client'], low, high)
        if opcode == READ_STATUS:
            values = set()
            for status in self.status_history[fields['index']].options(low, high):
                if status is None:
                    continue
                for drops in self.drops_history.options(low, high):
                    for pending, active in self.pending_options(entry, high):
                        values.add(status_data(*status, drops, pending, active))
            return {STATUS_OK}, values or None
        if opcode == READ_PATH:
            surely = False
            maybe = False
            for slot in range(CALENDAR_SLOTS):
                naming = {bool(enable and path == fields['index'])
                          for enable, path in self.eslot[slot].options(low, high)}
                surely = surely or naming == {True}
                maybe = maybe or True in naming
            if surely or not maybe:
                return {STATUS_OK}, ((1 << 15) | (0xFFF << 24), int(surely) << 15)
            return {STATUS_OK}, None
        return {STATUS_OK}, {0}

    def pending_options(self, entry, high):
        records = [record for record in self.swaps[:entry.swap_count] if record.epoch == entry.epoch]
        active = 0
        for record in records[:-1]:
            active ^= 1
        if not records:
            return {(False, 0)}
        record = records[-1]
        if record.immediate:
            return {(False, active ^ 1)}
        low, complete_by = self.completion_bounds(record)
        options = set()
        if entry.accepted < complete_by:
            options.add((True, active))
        if high >= low:
            options.add((False, active ^ 1))
        return options

    def client_reply(self, client, low, high):
        tally = self.tallies[client]
        if not tally.known:
            return None

        def judge(data):
            start = tally.at(low - 2 * FRAME_TIME / SUBSLOTS)
            end = tally.at(high)
            delivered, idle = data & 0xFFFF, (data >> 16) & 0xFFFF
            if data >> 32:
                return 'data 0x%09x has bits above 31' % data
            if not in_wrapped_range(delivered, start[0] - tally.fuzz, end[0] + tally.fuzz):
                return 'delivered count %d, expected %d to %d' % (delivered, start[0], end[0])
            if not in_wrapped_range(idle, start[1] - tally.fuzz, end[1] + tally.fuzz):
                return 'idle count %d, expected %d to %d' % (idle, start[1], end[1])
            return None
        return judge

    def fgu_request(self, where, time, lane, slot, block, presence, lane0):

        # Check tx_blk_valid against the egress slot table
        settings = self.eslot[slot].options(time)
        enabled_paths = {path for enable, path in settings if enable}
        certain = len(settings) == 1
        if block is None:
            if presence == 'normal' and certain and enabled_paths:
                self.mismatch(where, 'no block returned for enabled slot %d' % slot)
            return
        if not enabled_paths:
            if presence == 'normal' and certain:
                self.mismatch(where, 'block returned for slot %d, which is not enabled' % slot)
            return
        self.stats['fgu blocks'] += 1
        if not egress_form_ok(block):
            self.mismatch(where, 'malformed block %s' % hex_block(block))
            return
        if not certain:
            self.either['block while its slot entry changes'] += 1
        if len(enabled_paths) != 1:
            self.unchecked['block while its slot entry changes'] += 1
            for path in enabled_paths:
                self.paths[path].known = False
                self.paths[path].crc_known = False
            return

        # Give lane 1 an idle block when lane 0 asks for the same path
        path = self.paths[enabled_paths.pop()]
        if lane == 1 and lane0.get('path') == path.number:
            if classify(block)[0] != 'idle':
                self.mismatch(where, 'lane 1 asked for path %d with lane 0 and got more than an idle block'
                              % path.number)
            return
        if lane == 0:
            lane0['path'] = path.number
        path.request_times.append(time)
        path.last_time = time
        self.path_block(where, time, path, block)

    def path_block(self, where, time, path, block):
        kind = classify(block)
        finished, path.finished = path.finished, None
        if kind[0] == 'oh':
            self.stats['OH blocks'] += 1
            self.path_oh(where, time, path, kind[1], kind[2])
            return
        if not path.known:
            self.unchecked['block before the path state is known'] += 1
            return
        if kind[0] == 'idle':
            self.stats['idle blocks'] += 1
            if path.in_frame:
                self.abandon(where, time, path)
            elif finished is not None:
                self.back_to_back(where, path, finished)
            return
        if not path.in_frame:
            self.mismatch(where, 'data block outside a frame on path %d' % path.number)
            return
        self.path_word(where, time, path, kind[1])

    def back_to_back(self, where, path, finished):
        k, window_time = finished
        if k is None or window_time is None:
            return
        ready = self.first_ready.get(k + 1)
        stale = self.first_stale.get(k + 1)
        behind = ready is not None and ready < window_time - BACK_TO_BACK_MARGIN
        if behind and (stale is None or stale > window_time):
            self.mismatch(where, 'idle block after frame %d on path %d although frame %d was ready'
                          % (k % FRAMES, path.number, (k + 1) % FRAMES))

    def abandon(self, where, time, path):
        reasons = []
        if path.reset_in_frame:
            reasons.append('core reset')
        for record in self.swaps:
            if not record.immediate and path.k is not None and path.k < max(record.hypotheses, default=0):
                low, high = self.completion_bounds(record)
                if low - CROSSING_SLACK <= time <= high + 4 * CROSSING_SLACK:
                    reasons.append('swap')
        if self.table_changed(path, path.frame_time, time):
            reasons.append('slot table change')
        if reasons:
            self.either['frame abandoned after a %s' % reasons[0]] += 1
        else:
            self.mismatch(where, 'frame %s abandoned at position %d on path %d'
                          % ('?' if path.k is None else path.k % FRAMES, path.position + 1, path.number))
        path.in_frame = False
        path.restart = True
        path.reset_in_frame = False

    def table_changed(self, path, since, until):
        for history in self.eslot:
            start = bisect.bisect_right(history.times, since - COMMAND_WINDOW)
            for index in range(max(start, 1), bisect.bisect_right(history.times, until) + 1):
                if index < len(history.times) and path.number in (history.values[index][1],
                                                                  history.values[index - 1][1]):
                    return True
        return False

    def path_oh(self, where, time, path, frame, crc):
        if path.in_frame and path.known:
            self.mismatch(where, 'OH at position %d of a frame on path %d' % (path.position + 1, path.number))
        if path.crc_known:
            self.stats['OH CRC checked'] += 1
            if path.crc_after_frame:
                self.stats['OH CRC checked after a complete frame'] += 1
            if crc != path.crc:
                self.mismatch(where, 'OH CRC 0x%04x on path %d, expected 0x%04x' % (crc, path.number, path.crc))
        else:
            self.unchecked['OH CRC'] += 1
        if path.started and self.table_changed(path, path.started[-1][0], time):
            path.restart = True
        k = self.resolve_frame(where, time, path, frame)
        path.frame_time = time
        path.known = True
        path.in_frame = True
        path.position = 0
        path.k = k
        path.crc = CRC_INIT
        path.crc_known = True
        path.crc_after_frame = False
        path.reset_in_frame = False
        if k is not None:
            path.started.append((time, k))
            path.previous_k = k
            path.restart = False

    # Place the OH frame number on the running frame count
    def resolve_frame(self, where, time, path, frame):
        top = self.newest_ready_by(time + CONVERSION_SLACK)
        if path.previous_k is not None and not path.restart:
            k = path.previous_k + 1 + (frame - path.previous_k - 1) % FRAMES
        elif top is not None:
            k = top - (top - frame) % FRAMES
        else:
            self.mismatch(where, 'OH of frame %d on path %d before any frame was complete' % (frame, path.number))
            return None

        # Check readiness, skips and staleness
        ready = self.first_ready.get(k)
        if ready is None or ready > time + CONVERSION_SLACK:
            self.mismatch(where, 'frame %d sent on path %d before every aligned slot had completed it'
                          % (frame, path.number))
        if path.previous_k is not None and not path.restart:
            for skipped in range(path.previous_k + 1, k):
                self.stats['skipped frames'] += 1
                stale = self.first_stale.get(skipped)
                if stale is None or stale > time + CONVERSION_SLACK:
                    self.mismatch(where, 'frame %d skipped on path %d while it was not stale'
                                  % (skipped % FRAMES, path.number))
        decision = path.floor
        if len(path.request_times) == path.request_times.maxlen:
            decision = path.request_times[0]
        if decision is not None:
            stale = self.first_stale.get(k)
            if stale is not None and stale < decision - STALE_MARGIN:
                self.mismatch(where, 'frame %d started on path %d after it had become stale'
                              % (frame, path.number))
        return k

    def path_word(self, where, time, path, payload):
        index = path.position
        path.crc = crc16_payload(path.crc, payload)
        path.position += 1
        if path.position == FRAME_BLOCKS:
            path.in_frame = False
            path.crc_after_frame = path.crc_known
            times = list(path.request_times)
            window = times[-16] if len(times) >= 16 else None
            path.finished = (path.k, window)
        if path.k is None:
            self.unchecked['word of an unknown frame'] += 1
            return

        # Bound the read time by the FIFO depth behind this request
        times = list(path.request_times)
        low = (times[-12] if len(times) >= 12 else times[0] - FRAME_TIME) - CROSSING_SLACK
        low = max(low, self.first_ready.get(path.k, low))
        high = time + CONVERSION_SLACK
        self.check_word(where, time, path, index, payload, low, high)

    def copy_options(self, k, time):
        epoch = bisect.bisect_right(self.core_resets, time)
        copy = 0
        split = None
        for record in self.swaps:
            if record.epoch != epoch or record.armed > time:
                continue
            if record.immediate:
                copy ^= 1
                continue
            flips = {hypothesis <= k for hypothesis in record.hypotheses}
            if flips == {True}:
                copy ^= 1
            elif len(flips) == 2:
                split = record
        if split is None:
            return [(copy, None, None)]
        after = {hypothesis for hypothesis in split.hypotheses if hypothesis <= k}
        return [(copy, split, split.hypotheses - after), (copy ^ 1, split, after)]

    def entry_at(self, copy, index, time):
        word, half = entry_place(index)
        history = self.map_words[copy].get(word)
        if history is None:
            return None
        values = history.options(time)
        if len(values) != 1 or None in values:
            return None
        return unpack_entry(unpack_map_word(values.pop())[half])

    def allowed_words(self, entry, k, index, low, high):
        if not entry.valid:
            return {IDLE_WORD}
        record = self.ingress.frames.get((entry.context, k))
        enables = self.enables[entry.client].options(low, high)
        words = set()
        if record is not None and record.completed is not None:
            cleared = INFINITY if record.cleared is None else record.cleared
            possible = record.completed <= high and cleared > low
            always = record.completed <= low and cleared > high and not record.doubtful
            if possible and True in enables:
                words.add(record.payloads[entry.subslot * SUBSLOT_BLOCKS + index % SUBSLOT_BLOCKS])
            if not always or False in enables:
                words.add(IDLE_WORD)
        else:
            words.add(IDLE_WORD)
        return words

    # Compare a word with every copy the open swap frames allow
    def check_word(self, where, time, path, index, payload, low, high):
        k = path.k
        subslot = index // SUBSLOT_BLOCKS
        outcomes = []
        for copy, record, keep in self.copy_options(k, time):
            entry = self.entry_at(copy, entry_index(path.number, k % FRAMES, subslot), time)
            if entry is None:
                self.unchecked['word with an unwritten map entry'] += 1
                return
            outcomes.append((entry, self.allowed_words(entry, k, index, low, high), record, keep))

        # Report a word that fits no copy, else drop the swap frames it rules out
        matching = [outcome for outcome in outcomes if payload in outcome[1]]
        if not matching:
            entry, allowed = outcomes[0][0], outcomes[0][1]
            self.mismatch(where, 'path %d frame %d position %d: word 0x%016x, expected %s%s'
                          % (path.number, k % FRAMES, index + 1, payload,
                             ' or '.join('0x%016x' % word for word in sorted(allowed)),
                             self.diagnose(entry, k, payload)))
            return
        if len(matching) < len(outcomes):
            record = matching[0][2]
            remaining = set()
            for outcome in matching:
                remaining |= outcome[3]
            record.hypotheses &= remaining
        if payload == IDLE_WORD:
            self.stats['idle words'] += 1
        else:
            self.stats['payload words'] += 1
        if any(len(outcome[1]) > 1 for outcome in matching):
            self.either['word either payload or idle'] += 1

        # Count the word for its client
        entries = {outcome[0] for outcome in matching}
        for entry in entries:
            if entry.valid:
                tally = self.tallies[entry.client]
                if len(entries) > 1:
                    tally.fuzz += 1
                elif payload == IDLE_WORD:
                    tally.add(time, 0, 1)
                else:
                    tally.add(time, 1, 0)

    def diagnose(self, entry, k, payload):
        if not entry.valid:
            return ' (map entry unused)'
        for (context, absolute), record in self.ingress.frames.items():
            if payload in record.payloads:
                block = record.payloads.index(payload)
                if context == entry.context and absolute != k:
                    return ' (that is block %d of frame %d of the same slot)' % (block, absolute % FRAMES)
                return ' (that is block %d of frame %d of context %d)' % (block, absolute % FRAMES, context)
        return ''

    def finish(self):
        self.stats['swaps'] = len(self.swaps)
        self.stats['edge decisions'] = self.ingress.edge_decisions
        if self.ingress.edge_decisions:
            self.either['alignment decision at a window edge'] += self.ingress.edge_decisions

    def summary(self, listed=10):
        lines = ['check %s' % self.name]
        stats = self.stats
        lines.append('  trace: %d lines, %d non-trace lines skipped' % (self.trace.lines, self.trace.skipped))
        lines.append('  ingress: %d blocks on FGU slots, %d commands (%d discarded)'
                     % (stats['ingress blocks'], stats['commands'], stats['discarded']))
        lines.append('  egress FGU: %d blocks (%d OH, %d payload words, %d idle words, %d idle blocks), '
                     '%d OH CRCs checked (%d after a complete frame), %d frames skipped'
                     % (stats['fgu blocks'], stats['OH blocks'], stats['payload words'], stats['idle words'],
                        stats['idle blocks'], stats['OH CRC checked'],
                        stats['OH CRC checked after a complete frame'], stats['skipped frames']))
        lines.append('  egress slot 31: %d blocks, %d replies' % (stats['slot-31 blocks'], stats['replies']))
        for title, table in (('accepted either way', self.either), ('not checked', self.unchecked)):
            total = sum(table.values())
            detail = ', '.join('%s %d' % (reason, count) for reason, count in sorted(table.items()))
            lines.append('  %s: %d%s' % (title, total, ' (%s)' % detail if detail else ''))
        lines.append('  mismatches: %d' % len(self.mismatches))
        for text in self.mismatches[:listed]:
            lines.append('    ' + text)
        if len(self.mismatches) > listed:
            lines.append('    ... %d more' % (len(self.mismatches) - listed))
        lines.append('PASS' if not self.mismatches else 'FAIL')
        return '\n'.join(lines)


def check_lines(lines, name='trace', progress=None):
    checker = Checker(read_trace(lines), name, progress)
    checker.run()
    return checker


# Command line

def main(argv=None):
    parser = argparse.ArgumentParser(prog='fgu_model.py')
    commands = parser.add_subparsers(dest='command', required=True)
    check = commands.add_parser('check', help='check a testbench trace')
    check.add_argument('trace')
    check.add_argument('--list', type=int, default=10, help='mismatches to list')
    generate = commands.add_parser('gen-case', help='print a generated trace')
    generate.add_argument('name', choices=sorted(CASES))
    generate.add_argument('-o', '--output', help='write to this file instead of stdout')
    arguments = parser.parse_args(argv)

    if arguments.command == 'gen-case':
        lines = generate_case(arguments.name)
        text = '\n'.join(lines) + '\n'
        if arguments.output:
            with open(arguments.output, 'w') as handle:
                handle.write(text)
        else:
            sys.stdout.write(text)
        print('gen-case %s: %d lines' % (arguments.name, len(lines)), file=sys.stderr)
        return 0

    def progress(text):
        print('check: ' + text, flush=True)

    progress('reading %s' % arguments.trace)
    try:
        with open(arguments.trace) as handle:
            lines = handle.readlines()
    except OSError as error:
        print('check: cannot read trace: %s' % error)
        return 2
    checker = check_lines(lines, arguments.trace, progress)
    print(checker.summary(arguments.list))
    return 0 if not checker.mismatches else 1


if __name__ == '__main__':
    sys.exit(main())
