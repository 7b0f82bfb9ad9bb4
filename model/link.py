#!/usr/bin/env python3
"""Bit-exact reference model of the line protocol."""

import random
from collections import deque

import numpy as np

MARKER = 0x4B1ED2A7
BLOCK_WORDS = 64
WINDOW = 32
SEQUENCE_NUMBERS = 256
MAX_FRAME_WORDS = 256
BUFFER_WORDS = 2048
REPLAY_TIMEOUT = 512
LOCK_LOSS_MARKERS = 4
NO_BOUNDARY = 0xFF
# words that an empty descrambler history takes to hold the 58 bits that both taps reach
HISTORY_WORDS = 2

# A restarted end ignores RESTART_SEEN for this many line words, so that an answer to an earlier
# RESTART that is still on the line is not taken for the answer to its own.
RESTART_GUARD = 2 * BLOCK_WORDS

HDR = 0xA5
IDLE = 0x96
ACK = 0xC3
NACK = 0x5A
INIT = 0x69
CONTROL_TYPES = (IDLE, ACK, NACK, INIT)
TYPE_NAMES = {HDR: 'HDR', IDLE: 'IDLE', ACK: 'ACK', NACK: 'NACK', INIT: 'INIT'}

# INIT aux flags
RESTART = 0x01
RESTART_SEEN = 0x02
INIT_SEEN = 0x04

CRC8_POLY = 0x07
CRC32_POLY = 0x04C11DB7
CRC32_INIT = 0xFFFFFFFF


# crc

def crc8_bitwise(word):
    crc = 0
    for index in range(31, 7, -1):
        feedback = ((crc >> 7) ^ (word >> index)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC8_POLY
    return crc


def crc32_step_bitwise(crc, word):
    for index in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (word >> index)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC32_POLY
    return crc


def _byte_table(poly, width):
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    table = []
    for byte in range(256):
        crc = byte << (width - 8)
        for _ in range(8):
            crc = ((crc << 1) ^ poly) & mask if crc & top else (crc << 1) & mask
        table.append(crc)
    return table


CRC8_TABLE = _byte_table(CRC8_POLY, 8)
CRC32_TABLE = _byte_table(CRC32_POLY, 32)


def crc8(word):
    crc = 0
    for shift in (24, 16, 8):
        crc = CRC8_TABLE[crc ^ ((word >> shift) & 0xFF)]
    return crc


def crc32_step(crc, word):
    for shift in (24, 16, 8, 0):
        crc = ((crc << 8) & 0xFFFFFFFF) ^ CRC32_TABLE[(crc >> 24) ^ ((word >> shift) & 0xFF)]
    return crc


def crc32(words, crc=CRC32_INIT):
    for word in words:
        crc = crc32_step(crc, int(word))
    return crc


# control and header words

def control_word(kind, seq, aux):
    upper = ((kind & 0xFF) << 24) | ((seq & 0xFF) << 16) | ((aux & 0xFF) << 8)
    return upper | crc8(upper)


def header_word(seq, length):
    return control_word(HDR, seq, length - 1)


def word_fields(word):
    return (word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF


def word_checks(word):
    return crc8(word) == word & 0xFF


def frame_words(seq, payload):
    header = header_word(seq, len(payload))
    return [header] + [int(word) for word in payload] + [crc32([header] + list(payload))]


def describe(word):
    kind, seq, aux = word_fields(word)
    if word == MARKER:
        return 'MARKER'
    if not word_checks(word) or kind not in TYPE_NAMES:
        return 'DATA %08x' % word
    return '%s seq %d aux %02x' % (TYPE_NAMES[kind], seq, aux)


# serialization, byte 0 first and bit 0 of each byte first

def words_to_bits(words):
    words = np.asarray(words, dtype=np.uint64).reshape(-1, 1)
    return ((words >> np.arange(32, dtype=np.uint64)) & 1).astype(np.uint8).reshape(-1)


def bits_to_words(bits):
    bits = np.asarray(bits, dtype=np.uint64).reshape(-1, 32)
    return (bits << np.arange(32, dtype=np.uint64)).sum(axis=1).astype(np.uint64)


def bits_to_bytes(bits):
    bits = np.asarray(bits, dtype=np.uint32).reshape(-1, 8)
    return (bits << np.arange(8, dtype=np.uint32)).sum(axis=1)


# scrambler x^58 + x^39 + 1, self-synchronizing, in transmit order

def scramble_bits(bits, state=0):
    """Bit-serial scrambler. State bit 0 is the newest scrambled bit."""
    out = np.zeros(len(bits), dtype=np.uint8)
    for n, bit in enumerate(bits):
        s = int(bit) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | s) & ((1 << 58) - 1)
        out[n] = s
    return out, state


def descramble_bits(bits, state=0):
    out = np.zeros(len(bits), dtype=np.uint8)
    for n, bit in enumerate(bits):
        out[n] = int(bit) ^ ((state >> 38) & 1) ^ ((state >> 57) & 1)
        state = ((state << 1) | int(bit)) & ((1 << 58) - 1)
    return out, state


class Scrambler:
    """Word-parallel scrambler. History bit j holds line bit n-58+j for the word's first bit n.

    Every tap of a 32-bit word reaches back at least 39 - 31 = 8 bits before the word, so the
    whole word comes from the history in one step.
    """

    def __init__(self):
        self.history = 0

    def scramble(self, word):
        scrambled = word ^ (self.history & 0xFFFFFFFF) ^ ((self.history >> 19) & 0xFFFFFFFF)
        self.history = (self.history >> 32) | (scrambled << 26)
        return scrambled


class Descrambler:
    def __init__(self):
        self.history = 0

    def descramble(self, word):
        plain = word ^ (self.history & 0xFFFFFFFF) ^ ((self.history >> 19) & 0xFFFFFFFF)
        self.history = (self.history >> 32) | (word << 26)
        return plain


# precoder b(n) = a(n) xor b(n-2)

def precode(bits, state=(0, 0)):
    """Return the precoded bits and the state (b(n-2), b(n-1)) for the next call."""
    bits = np.asarray(bits, dtype=np.uint8)
    out = np.empty_like(bits)
    for phase in (0, 1):
        out[phase::2] = np.bitwise_xor.accumulate(bits[phase::2]) ^ state[phase]
    history = np.concatenate((np.array(state, dtype=np.uint8), out))
    return out, (int(history[-2]), int(history[-1]))


def unprecode(bits, state=(0, 0)):
    bits = np.asarray(bits, dtype=np.uint8)
    history = np.concatenate((np.array(state, dtype=np.uint8), bits))
    return bits ^ history[:len(bits)], (int(history[-2]), int(history[-1]))


# transmit line

class TransmitLine:
    """Marker insertion, control slot request, scrambler, precoder and serializer."""

    def __init__(self, compose):
        self.compose = compose
        self.position = 0
        self.scrambler = Scrambler()
        self.precode_state = (0, 0)

    def next_word(self):
        """Return (plain word, line word, is_marker) for the next line word."""
        position = self.position
        self.position = (position + 1) % BLOCK_WORDS
        if position == 0:
            return MARKER, MARKER, True
        plain = self.compose(position == 1)
        return plain, self.scrambler.scramble(plain), False

    def bits(self, line_words):
        bits, self.precode_state = precode(words_to_bits(line_words), self.precode_state)
        return bits


# receive alignment

class BitAligner:
    """Marker search at every bit offset, lock after two markers one block apart.

    Lock is lost after LOCK_LOSS_MARKERS missing markers in a row. Words after the marker are
    passed on with a slot flag for the first. The descrambler restarts at each lock, so the first
    HISTORY_WORDS words after a new lock can come out wrong. Release 4.0 (unread_after_lock set to
    HISTORY_WORDS) passes neither on, so the slot after the lock is never read.
    """

    def __init__(self, unread_after_lock=0):
        self.unread_after_lock = unread_after_lock
        self.unread = 0
        self.shift = 0
        self.locked = False
        self.candidate = None
        self.count = 0
        self.position = 0
        self.missed = 0
        self.locks = 0
        self.losses = 0
        self.phase = 0
        self.descrambler = Descrambler()

    def push(self, bits):
        """Take data bits in time order and return a list of events.

        An event is ('word', plain word, slot) or ('lost',) or ('lock',).
        """
        events = []
        block_bits = 32 * BLOCK_WORDS
        for bit in bits:
            self.shift = (self.shift >> 1) | (int(bit) << 31)
            self.count += 1
            if not self.locked:
                if self.candidate is not None and self.count == self.candidate + block_bits:
                    if self.shift == MARKER:
                        self.locked = True
                        self.locks += 1
                        self.position = 1
                        self.missed = 0
                        self.phase = 0
                        self.descrambler = Descrambler()
                        self.unread = self.unread_after_lock
                        events.append(('lock',))
                        continue
                    self.candidate = None
                if self.candidate is None and self.shift == MARKER:
                    self.candidate = self.count
                continue

            self.phase += 1
            if self.phase < 32:
                continue
            self.phase = 0
            if self.position == 0:
                if self.shift == MARKER:
                    self.missed = 0
                else:
                    self.missed += 1
                    if self.missed >= LOCK_LOSS_MARKERS:
                        self.locked = False
                        self.candidate = None
                        self.losses += 1
                        events.append(('lost',))
                        self.position = 0
                        continue
            else:
                plain = self.descrambler.descramble(self.shift)
                if self.unread:
                    self.unread -= 1
                else:
                    events.append(('word', plain, self.position == 1))
            self.position = (self.position + 1) % BLOCK_WORDS
        return events


class WordAligner:
    """Word-level stand-in for the aligner, used by the two-end link simulation."""

    def __init__(self):
        self.locked = False
        self.candidate = None
        self.position = 0
        self.missed = 0

    def push(self, word):
        if not self.locked:
            if self.candidate is not None:
                self.candidate += 1
                if self.candidate == BLOCK_WORDS:
                    self.candidate = None
                    if word == MARKER:
                        self.locked = True
                        self.position = 1
                        self.missed = 0
                        return ('lock',)
            if self.candidate is None and word == MARKER:
                self.candidate = 0
            return None

        position = self.position
        self.position = (position + 1) % BLOCK_WORDS
        if position == 0:
            if word == MARKER:
                self.missed = 0
                return None
            self.missed += 1
            if self.missed >= LOCK_LOSS_MARKERS:
                self.locked = False
                self.candidate = None
                return ('lost',)
            return None
        return ('word', word, position == 1)


# one end of the link

def sequence_distance(start, end):
    return (end - start) % SEQUENCE_NUMBERS


class LinkEnd:
    """Frame engines and link control of one end, one line word at a time."""

    def __init__(self, name, replay_timeout=REPLAY_TIMEOUT, hunt_slots_only=True,
                 restart_flag=True):
        self.name = name
        self.replay_timeout = replay_timeout
        self.hunt_slots_only = hunt_slots_only
        self.restart_flag = restart_flag
        self.link_enable = True
        self.stream = []
        self.freed = []
        self.counters = dict(tx_frames=0, rx_frames=0, rx_errors=0, replays=0, hunts=0,
                             duplicates=0, distance_mismatches=0, bad_acks=0, restarts=0,
                             nacks_sent=0, acks_sent=0, link_ups=0)
        self.reset()

    def reset(self):
        """Core reset: link down, buffer and frame table empty, sequence numbers 0."""
        self.link_up = False
        self.got_init = False
        self.restarting = self.restart_flag
        self.guard = RESTART_GUARD if self.restart_flag else 0
        self.answer_restart = False

        # transmit
        self.table = deque()
        self.base = 0
        self.next_index = 0
        self.sent_high = 0
        self.go_back = False
        self.timer = 0
        self.sending = None
        self.nack_pending = False
        self.ack_pending = False

        # receive
        self.expected = 0
        self.state = 'hunt'
        self.skip = 0
        self.nack_sent = False
        self.frame = None

    # packetizer intake

    def held_words(self):
        held = sum(len(payload) for _, payload in self.table)
        if self.sending is not None and self.sending['freed']:
            held += len(self.sending['payload'])
        return held

    def can_take(self, length):
        return len(self.table) < WINDOW and self.held_words() + length <= BUFFER_WORDS

    def offer(self, frame_id, payload):
        payload = [int(word) & 0xFFFFFFFF for word in payload[:MAX_FRAME_WORDS]]
        if not self.can_take(len(payload)):
            return False
        self.table.append((frame_id, payload))
        self.counters['tx_frames'] += 1
        return True

    # link control

    def go_up(self):
        self.link_up = True
        self.go_back = True
        self.answer_restart = False
        self.nack_sent = False
        self.nack_pending = False
        self.timer = 0
        self.counters['link_ups'] += 1

    def go_down(self, got_init):
        if self.frame is not None and self.frame['mode'] == 'deliver':
            self.close_frame(keep_count=True)
        self.link_up = False
        self.got_init = got_init and self.link_enable
        self.nack_pending = False
        self.ack_pending = False
        self.go_back = False

    def up_on_word(self):
        if not self.link_up and self.got_init and not self.restarting and self.link_enable:
            self.go_up()

    def take_ack(self, seq):
        if self.restarting:
            return
        count = sequence_distance(self.base, seq)
        if count == 0:
            return
        if count > self.sent_high:
            if count < SEQUENCE_NUMBERS - WINDOW:
                self.counters['bad_acks'] += 1
            return
        for _ in range(count):
            frame_id, _ = self.table.popleft()
            self.freed.append(frame_id)
            if self.sending is not None and self.sending['id'] == frame_id:
                self.sending['freed'] = True
        self.base = seq
        self.next_index = max(self.next_index - count, 0)
        self.sent_high -= count
        self.timer = 0

    def take_init(self, seq, flags):
        if flags & RESTART_SEEN and self.restarting and self.guard == 0:
            self.restarting = False
        if flags & RESTART and self.restart_flag:
            if self.link_up:
                self.go_down(True)
            if self.link_enable:
                self.got_init = True
            if not self.answer_restart:
                self.counters['restarts'] += 1
            self.expected = 0
            self.base = 0
            self.next_index = 0
            self.sent_high = 0
            self.nack_sent = False
            self.answer_restart = True
        elif self.link_up:
            if not flags & INIT_SEEN:
                self.go_down(True)
            self.take_ack(seq)
        else:
            if self.link_enable:
                self.got_init = True
            self.take_ack(seq)
            if flags & INIT_SEEN and not self.restarting and self.link_enable:
                self.go_up()

    def take_control(self, kind, seq, aux):
        if kind == INIT:
            self.take_init(seq, aux)
            return
        self.up_on_word()
        self.take_ack(seq)
        if kind == NACK and self.link_up and not self.restarting:
            self.go_back = True
            self.counters['replays'] += 1

    def init_flags(self):
        flags = INIT_SEEN if self.got_init else 0
        if self.restarting:
            flags |= RESTART
        if self.answer_restart:
            flags |= RESTART_SEEN
        return flags

    # transmit composer

    def frame_ready(self):
        if self.go_back and self.table:
            return True
        return self.next_index < len(self.table)

    def start_frame(self):
        if self.go_back:
            self.next_index = 0
            self.go_back = False
        frame_id, payload = self.table[self.next_index]
        seq = (self.base + self.next_index) % SEQUENCE_NUMBERS
        self.next_index += 1
        self.sent_high = max(self.sent_high, self.next_index)
        header = header_word(seq, len(payload))
        self.sending = dict(id=frame_id, payload=payload, index=0, crc=crc32_step(CRC32_INIT, header),
                            freed=False)
        return header

    def frame_word(self):
        sending = self.sending
        if sending['index'] < len(sending['payload']):
            word = sending['payload'][sending['index']]
            sending['index'] += 1
            sending['crc'] = crc32_step(sending['crc'], word)
            return word
        self.sending = None
        return sending['crc']

    def boundary_distance(self):
        if self.sending is None:
            return 0
        remaining = len(self.sending['payload']) - self.sending['index'] + 1
        return remaining if remaining <= BLOCK_WORDS - 3 else NO_BOUNDARY

    def owed_control(self, aux):
        if self.nack_pending:
            self.nack_pending = False
            self.ack_pending = False
            self.counters['nacks_sent'] += 1
            return control_word(NACK, self.expected, aux)
        if self.ack_pending:
            self.ack_pending = False
            self.counters['acks_sent'] += 1
            return control_word(ACK, self.expected, aux)
        return None

    def compose(self, slot):
        """Return the next line word other than a marker."""
        self.tick_timer()
        if slot:
            aux = self.boundary_distance()
            if not self.link_up and self.sending is None:
                return control_word(INIT, self.expected, self.init_flags())
            owed = self.owed_control(aux) if self.link_up else None
            return owed if owed is not None else control_word(IDLE, self.expected, aux)
        if self.sending is not None:
            return self.frame_word()
        if not self.link_up:
            return control_word(INIT, self.expected, self.init_flags())
        owed = self.owed_control(0)
        if owed is not None:
            return owed
        if self.frame_ready():
            return self.start_frame()
        return control_word(IDLE, self.expected, 0)

    def tick_timer(self):
        if self.guard:
            self.guard -= 1
        if self.link_up and self.sent_high:
            self.timer += 1
            if self.timer >= self.replay_timeout:
                self.timer = 0
                self.go_back = True
                self.counters['replays'] += 1
        else:
            self.timer = 0

    # receive deframer

    def request_nack(self):
        if self.link_up and not self.nack_sent:
            self.nack_pending = True
            self.nack_sent = True

    def receive_error(self):
        self.counters['rx_errors'] += 1
        self.request_nack()
        self.close_frame()
        self.state = 'hunt'
        self.counters['hunts'] += 1

    def close_frame(self, keep_count=False):
        """End an open frame on the stream with the error word."""
        frame = self.frame
        if frame is not None and frame['mode'] == 'deliver' and frame['words']:
            self.stream.append((tuple(frame['words'] + [0]), True))
        if keep_count and frame is not None:
            frame['mode'] = 'ignore'
        else:
            self.frame = None

    def lock_lost(self):
        if self.state in ('payload', 'check'):
            self.counters['rx_errors'] += 1
        self.close_frame()
        self.state = 'hunt'
        self.go_down(False)

    def receive(self, word, slot):
        if slot:
            self.receive_slot(word)
            return
        state = self.state
        if state == 'hunt':
            if not self.hunt_slots_only and word_checks(word):
                kind, seq, aux = word_fields(word)
                if kind in CONTROL_TYPES:
                    self.take_control(kind, seq, aux)
                    self.state = 'boundary'
            return
        if state == 'skip':
            self.skip -= 1
            if self.skip == 0:
                self.state = 'boundary'
            return
        if state == 'boundary':
            self.receive_boundary(word)
            return

        frame = self.frame
        if state == 'payload':
            frame['crc'] = crc32_step(frame['crc'], word)
            frame['words'].append(word)
            if len(frame['words']) == frame['length']:
                self.state = 'check'
            return
        self.state = 'boundary'
        if word != frame['crc']:
            if frame['mode'] == 'deliver':
                self.stream.append((tuple(frame['words']), True))
            self.frame = None
            self.receive_error()
            return
        self.frame = None
        if not self.link_up:
            return
        if frame['mode'] == 'deliver':
            self.stream.append((tuple(frame['words']), False))
            self.counters['rx_frames'] += 1
            self.expected = (self.expected + 1) % SEQUENCE_NUMBERS
            self.ack_pending = True
            self.nack_sent = False
        elif frame['mode'] == 'duplicate':
            self.counters['duplicates'] += 1
            self.ack_pending = True
        else:
            self.request_nack()

    def receive_boundary(self, word):
        kind, seq, aux = word_fields(word)
        if not word_checks(word) or (kind != HDR and kind not in CONTROL_TYPES):
            self.receive_error()
            return
        if kind != HDR:
            self.take_control(kind, seq, aux)
            return
        self.up_on_word()
        ahead = sequence_distance(self.expected, seq)
        mode = 'deliver' if ahead == 0 else 'ahead' if ahead < SEQUENCE_NUMBERS // 2 else 'duplicate'
        self.frame = dict(seq=seq, length=aux + 1, words=[], crc=crc32_step(CRC32_INIT, word),
                          mode=mode if self.link_up else 'ignore')
        self.state = 'payload'

    def receive_slot(self, word):
        kind, seq, aux = word_fields(word)
        if not word_checks(word) or kind not in CONTROL_TYPES:
            return
        if kind != INIT and self.link_up and self.state in ('boundary', 'payload', 'check'):
            if self.state == 'boundary':
                expected = 0
            else:
                remaining = self.frame['length'] - len(self.frame['words']) + 1
                expected = remaining if remaining <= BLOCK_WORDS - 3 else NO_BOUNDARY
            if aux != expected:
                self.counters['distance_mismatches'] += 1
        self.take_control(kind, seq, aux)
        if self.state == 'hunt':
            if kind == INIT or aux == 0:
                self.state = 'boundary'
            elif aux != NO_BOUNDARY:
                self.skip = aux
                self.state = 'skip'


def payload_words(frame_id, length):
    rng = np.random.default_rng(frame_id)
    return [int(word) for word in rng.integers(0, 1 << 32, length, dtype=np.uint64)]


def control_lookalikes():
    """A 256-word payload holding a valid ACK, NACK and IDLE for every sequence number in turn."""
    kinds = (ACK, NACK, IDLE)
    return [control_word(kinds[index % 3], index, 0) for index in range(MAX_FRAME_WORDS)]


def payload_words(frame_id, length):
    rng = np.random.default_rng(frame_id)
    return [int(word) for word in rng.integers(0, 1 << 32, length, dtype=np.uint64)]


def control_lookalikes():
    """A 256-word payload that holds a valid ACK, NACK or IDLE for every sequence number."""
    kinds = (ACK, NACK, IDLE)
    return [control_word(kinds[index % 3], index, 0) for index in range(MAX_FRAME_WORDS)]


def link_up_line(frames, first_seq=0):
    """An end whose link is up and that sends each frame once, with nothing coming back."""
    end = LinkEnd('tx')
    end.link_up = True
    end.restarting = False
    end.base = first_seq
    for index, payload in enumerate(frames):
        if not end.offer(index, payload):
            raise ValueError('the frame list exceeds the window or the buffer')
    return end, TransmitLine(end.compose)


def expected_stream(frames):
    return [(tuple(int(word) for word in payload[:MAX_FRAME_WORDS]), False) for payload in frames]


# two-end simulation at word level

class Channel:
    """A line of fixed delay in words. Corruption flips one to three bits of a word."""

    def __init__(self, delay, rng):
        self.words = deque([0] * delay)
        self.rng = rng
        self.error_rate = 0.0
        self.corrupt_once = []
        self.corrupt_while = None
        self.garbage = 0

    def send(self, word):
        if self.garbage:
            self.garbage -= 1
            word = self.rng.getrandbits(32)
        elif self.corrupt_once and self.corrupt_once[0](word):
            self.corrupt_once.pop(0)
            word = self.flip(word)
        elif self.corrupt_while is not None and self.corrupt_while(word):
            word = self.flip(word)
        elif self.error_rate and self.rng.random() < self.error_rate:
            word = self.flip(word)
        self.words.append(word)
        return self.words.popleft()

    def flip(self, word):
        for _ in range(self.rng.randint(1, 3)):
            word ^= 1 << self.rng.randrange(32)
        return word


class Tracker:
    """Delivery rules for one direction: once and in order, except where a core reset allows."""

    def __init__(self, source, sink, index):
        self.source = source
        self.sink = sink
        self.index = index
        self.next_id = 0
        self.ids = {}
        self.delivered = 0
        self.delivered_max = 0
        self.delivered_ids = set()
        self.lost_below = 0
        self.repeat_from = None
        self.repeats = 0
        self.faults = []
        self.seen_stream = 0
        self.seen_freed = 0

    def offer(self, length, payload=None):
        if not self.source.can_take(length):
            return False
        if payload is None:
            payload = payload_words(2 * self.next_id + self.index, length)
        self.source.offer(self.next_id, payload)
        self.ids[tuple(payload)] = self.next_id
        self.next_id += 1
        return True

    def source_reset(self):
        self.lost_below = self.next_id

    def sink_reset(self):
        held = [frame_id for frame_id, _ in self.source.table]
        self.repeat_from = held[0] if held else self.next_id

    def check(self):
        stream = self.sink.stream
        for words, error in stream[self.seen_stream:]:
            if error:
                continue
            frame_id = self.ids.get(words)
            if frame_id is None:
                self.faults.append('%s streamed a frame that was never sent' % self.sink.name)
                continue
            if frame_id == self.delivered or self.delivered < frame_id <= self.lost_below:
                pass
            elif self.repeat_from is not None and self.repeat_from <= frame_id < self.delivered:
                self.repeats += 1
            else:
                self.faults.append('%s streamed frame %d where %d was due'
                                   % (self.sink.name, frame_id, self.delivered))
            self.delivered = frame_id + 1
            self.delivered_max = max(self.delivered_max, self.delivered)
            self.delivered_ids.add(frame_id)
            self.repeat_from = None
        self.seen_stream = len(stream)

        for frame_id in self.source.freed[self.seen_freed:]:
            if frame_id >= self.delivered_max:
                self.faults.append('%s freed frame %d before %s streamed it'
                                   % (self.source.name, frame_id, self.sink.name))
        self.seen_freed = len(self.source.freed)

    def complete(self):
        return self.delivered == self.next_id and not self.source.table


class Link:
    """Two ends joined by two word channels, stepped one line word at a time."""

    def __init__(self, seed=1, delay=12, lengths=(1, 64), **options):
        self.rng = random.Random(seed)
        self.ends = [LinkEnd('A', **options), LinkEnd('B', **options)]
        self.lines = [TransmitLine(end.compose) for end in self.ends]
        self.channels = [Channel(delay + self.rng.randrange(5), self.rng) for _ in range(2)]
        self.aligners = [WordAligner(), WordAligner()]
        self.trackers = [Tracker(self.ends[0], self.ends[1], 0),
                         Tracker(self.ends[1], self.ends[0], 1)]
        self.lengths = lengths
        self.words = 0

    def step(self):
        arriving = [self.channels[index].send(self.lines[index].next_word()[0]) for index in (0, 1)]
        for index in (0, 1):
            end = self.ends[1 - index]
            event = self.aligners[1 - index].push(arriving[index])
            if event is None or event[0] == 'lock':
                continue
            if event[0] == 'lost':
                end.lock_lost()
            else:
                end.receive(event[1], event[2])
        self.words += 1
        for tracker in self.trackers:
            tracker.check()

    def offer(self, direction, length=None):
        if length is None:
            length = self.rng.randint(*self.lengths)
        return self.trackers[direction].offer(length)

    def run(self, words, offers=(True, True)):
        taken = 0
        for _ in range(words):
            for direction in (0, 1):
                if offers[direction] and self.offer(direction):
                    taken += 1
            self.step()
        return taken

    def wait_up(self, limit):
        for _ in range(limit):
            if all(end.link_up for end in self.ends):
                return True
            self.step()
        return False

    def drain(self, limit):
        for _ in range(limit):
            if all(tracker.complete() for tracker in self.trackers):
                return True
            self.step()
        return False

    def core_reset(self, index, gap):
        """Reset one end's core. Its line carries noise for gap words, then starts a new block."""
        self.trackers[index].source_reset()
        self.trackers[1 - index].sink_reset()
        self.ends[index].reset()
        self.lines[index] = TransmitLine(self.ends[index].compose)
        self.channels[index].garbage = gap

    def faults(self):
        found = []
        for tracker in self.trackers:
            found += tracker.faults
        for end in self.ends:
            if end.counters['bad_acks']:
                found.append('%s saw %d acknowledgements beyond its frames'
                             % (end.name, end.counters['bad_acks']))
        return found


def lookalike_case(link):
    """A's header error, with B's frames to A lost, then payload that passes as ACK and NACK."""
    link.channels[1].corrupt_while = lambda word: word != MARKER
    for _ in range(10):
        link.offer(1, 40)
    link.run(30, offers=(False, False))
    link.channels[0].corrupt_once = [lambda word: word >> 24 == HDR and (word >> 8) & 0xFF == 255]
    link.trackers[0].offer(MAX_FRAME_WORDS, control_lookalikes())
    link.run(400, offers=(False, False))
    link.channels[1].corrupt_while = None


SCENARIOS = ('clean', 'errors', 'lock_loss', 'lookalike', 'core_reset', 'both_resets')


def run_scenario(name, seed=1, frames=400, drain_words=60000, **options):
    """Run one link scenario. Return a list of faults and a summary dictionary."""
    lengths = (1, 256) if name == 'errors' else (1, 64)
    link = Link(seed=seed, lengths=lengths, **options)
    faults = []
    if not link.wait_up(3000):
        faults.append('link did not come up')
    start_words = link.words

    if name == 'lookalike':
        lookalike_case(link)
    if name == 'errors':
        for channel in link.channels:
            channel.error_rate = 0.003

    taken = 0
    event = frames // 2
    while taken < frames and link.words < 200000:
        taken += link.run(1)
        if taken >= event:
            event = frames + 1
            if name == 'lock_loss':
                link.channels[0].garbage = 300
            elif name == 'core_reset':
                link.core_reset(0, 37)
            elif name == 'both_resets':
                link.core_reset(0, 21)
                link.core_reset(1, 50)
    for channel in link.channels:
        channel.error_rate = 0.0
    drained = link.drain(drain_words)

    faults += link.faults()
    if not drained:
        faults.append('frames outstanding at the end: A to B %d of %d, B to A %d of %d'
                      % (link.trackers[0].delivered, link.trackers[0].next_id,
                         link.trackers[1].delivered, link.trackers[1].next_id))
    if name not in ('errors', 'lock_loss', 'core_reset', 'both_resets'):
        for end in link.ends:
            if end.counters['distance_mismatches']:
                faults.append('%s saw %d boundary distance mismatches'
                              % (end.name, end.counters['distance_mismatches']))
    summary = dict(name=name, start_words=start_words, words=link.words,
                   frames=[tracker.next_id for tracker in link.trackers],
                   delivered=[len(tracker.delivered_ids) for tracker in link.trackers],
                   repeats=[tracker.repeats for tracker in link.trackers],
                   counters={end.name: dict(end.counters) for end in link.ends})
    return faults, summary


def main():
    import sys
    failed = False
    for name in SCENARIOS:
        faults, summary = run_scenario(name)
        counters = summary['counters']
        print('%-12s %s  words %6d  frames %s delivered %s repeats %s  errors %d/%d  replays %d/%d'
              % (name, 'ok   ' if not faults else 'FAULT', summary['words'], summary['frames'],
                 summary['delivered'], summary['repeats'], counters['A']['rx_errors'],
                 counters['B']['rx_errors'], counters['A']['replays'], counters['B']['replays']))
        for fault in faults[:5]:
            print('    ' + fault)
        failed |= bool(faults)
    return 1 if failed else 0


if __name__ == '__main__':
    raise SystemExit(main())
