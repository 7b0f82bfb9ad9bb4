import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))

import link  # noqa: E402


# independent forms: polynomial division on whole integers

def crc_by_division(bits, poly, width, init):
    """Remainder of (M(x) x^width + init x^len(M)) mod P(x), with P's leading term added."""
    message = 0
    for bit in bits:
        message = (message << 1) | int(bit)
    dividend = (message << width) ^ (init << len(bits))
    divisor = (1 << width) | poly
    for shift in range(dividend.bit_length() - 1, width - 1, -1):
        if dividend >> shift & 1:
            dividend ^= divisor << (shift - width)
    return dividend


def msb_bits(value, count):
    return [(value >> index) & 1 for index in range(count - 1, -1, -1)]


def bytes_bits(data):
    return [bit for byte in data for bit in msb_bits(byte, 8)]


# crc

def test_crc8_hand_values():
    # x^8, x^9 and x^15 reduced by x^8 + x^2 + x + 1
    assert link.crc8(0x00000100) == 0x07
    assert link.crc8(0x00000200) == 0x0E
    assert link.crc8(0x00008000) == 0x89
    assert link.crc8(0x000000FF) == 0x00


def test_crc8_check_value():
    assert crc_by_division(bytes_bits(b'123456789'), link.CRC8_POLY, 8, 0) == 0xF4
    rng = random.Random(1)
    for _ in range(300):
        word = rng.getrandbits(32)
        expected = crc_by_division(msb_bits(word >> 8, 24), link.CRC8_POLY, 8, 0)
        assert link.crc8(word) == expected
        assert link.crc8_bitwise(word) == expected


def test_crc32_check_value():
    assert crc_by_division(bytes_bits(b'123456789'), link.CRC32_POLY, 32, 0xFFFFFFFF) == 0x0376E6E7
    rng = random.Random(2)
    for count in (1, 2, 5, 40):
        words = [rng.getrandbits(32) for _ in range(count)]
        bits = [bit for word in words for bit in msb_bits(word, 32)]
        expected = crc_by_division(bits, link.CRC32_POLY, 32, 0xFFFFFFFF)
        assert link.crc32(words) == expected
        crc = link.CRC32_INIT
        for word in words:
            crc = link.crc32_step_bitwise(crc, word)
        assert crc == expected


def test_crc32_of_bytes_in_word_order():
    words = [0x31323334, 0x35363738]
    assert link.crc32(words) == crc_by_division(bytes_bits(b'12345678'), link.CRC32_POLY, 32, 0xFFFFFFFF)


def test_frame_words():
    payload = [0x00000000, 0xDEADBEEF, 0xFFFFFFFF]
    words = link.frame_words(7, payload)
    assert words[0] == link.header_word(7, 3)
    assert link.word_fields(words[0]) == (link.HDR, 7, 2)
    assert link.word_checks(words[0])
    assert words[1:-1] == payload
    assert words[-1] == link.crc32(words[:-1])


def test_control_words():
    word = link.control_word(link.ACK, 45, 3)
    assert word >> 8 == 0xC32D03
    assert word & 0xFF == link.crc8(word)
    for bit in range(32):
        assert not link.word_checks(word ^ (1 << bit))
    assert link.control_word(link.INIT, 0, link.RESTART | link.INIT_SEEN) >> 8 == 0x690005


# scrambler

def scrambler_recursion_holds(plain_bits, line_bits):
    """s(n) = d(n) xor s(n-39) xor s(n-58), with s before the first bit taken as 0."""
    padded = np.concatenate((np.zeros(58, dtype=np.uint8), line_bits))
    for n in range(len(plain_bits)):
        if padded[n + 58] != plain_bits[n] ^ padded[n + 58 - 39] ^ padded[n]:
            return False
    return True


def word_scramble(words, scrambler):
    return np.array([scrambler.scramble(int(word)) for word in words], dtype=np.uint64)


class WrongTapScrambler(link.Scrambler):
    def scramble(self, word):
        scrambled = word ^ (self.history & 0xFFFFFFFF) ^ ((self.history >> 18) & 0xFFFFFFFF)
        self.history = (self.history >> 32) | (scrambled << 26)
        return scrambled


def test_scrambler_taps():
    rng = np.random.default_rng(3)
    words = rng.integers(0, 1 << 32, 40, dtype=np.uint64)
    plain_bits = link.words_to_bits(words)
    line_bits = link.words_to_bits(word_scramble(words, link.Scrambler()))
    assert scrambler_recursion_holds(plain_bits, line_bits)
    serial, _ = link.scramble_bits(plain_bits)
    assert np.array_equal(serial, line_bits)


def test_scrambler_check_rejects_a_wrong_tap():
    rng = np.random.default_rng(4)
    words = rng.integers(0, 1 << 32, 8, dtype=np.uint64)
    plain_bits = link.words_to_bits(words)
    line_bits = link.words_to_bits(word_scramble(words, WrongTapScrambler()))
    assert not scrambler_recursion_holds(plain_bits, line_bits)


def test_descrambler_inverts_and_resynchronizes():
    rng = np.random.default_rng(5)
    words = [int(word) for word in rng.integers(0, 1 << 32, 50, dtype=np.uint64)]
    scrambler = link.Scrambler()
    line = [scrambler.scramble(word) for word in words]
    descrambler = link.Descrambler()
    assert [descrambler.descramble(word) for word in line] == words

    # a descrambler that joins late is right from the third word, 58 bits on
    late = link.Descrambler()
    late.history = 0x2AAAAAAAAAAAAAA
    recovered = [late.descramble(word) for word in line[10:]]
    assert recovered[2:] == words[12:]
    serial, _ = link.descramble_bits(link.words_to_bits(line))
    assert np.array_equal(serial, link.words_to_bits(words))


def test_markers_pass_unscrambled():
    end, line = link.link_up_line([[1, 2, 3]])
    sent = [line.next_word() for _ in range(3 * link.BLOCK_WORDS)]
    for index, (plain, scrambled, marker) in enumerate(sent):
        assert marker == (index % link.BLOCK_WORDS == 0)
        if marker:
            assert plain == scrambled == link.MARKER

    # the state skips markers: scrambling the other words alone gives the same line
    others = [plain for plain, _, marker in sent if not marker]
    assert word_scramble(others, link.Scrambler()).tolist() == [s for _, s, m in sent if not m]


# precoder and serialization

def test_precoder():
    rng = np.random.default_rng(6)
    a = rng.integers(0, 2, 301).astype(np.uint8)
    b, state = link.precode(a)
    past = np.concatenate(([0, 0], b))
    assert np.array_equal(b, a ^ past[:len(a)])
    assert np.array_equal(link.unprecode(b)[0], a)

    # continuous across calls
    first, middle = link.precode(a[:101])
    second, _ = link.precode(a[101:], middle)
    assert np.array_equal(np.concatenate((first, second)), b)
    assert state == (int(b[-2]), int(b[-1]))


def test_serialization_order():
    bits = link.words_to_bits([0x44332211, 0x00000001])
    assert list(link.bits_to_bytes(bits)) == [0x11, 0x22, 0x33, 0x44, 0x01, 0, 0, 0]
    assert bits[32] == 1 and bits[0] == 1 and bits[1] == 0
    assert link.bits_to_words(bits).tolist() == [0x44332211, 1]


# framing and hunting

def line_of(frames, blocks):
    end, line = link.link_up_line(frames)
    end.replay_timeout = 1 << 30
    return [line.next_word() for _ in range(blocks * link.BLOCK_WORDS)]


def test_boundary_distance_in_slots():
    frames = [link.payload_words(index, length) for index, length in enumerate((1, 200, 59, 60, 61, 3))]
    sent = line_of(frames, 12)
    receiver = link.LinkEnd('rx')
    receiver.link_up = True
    receiver.restarting = False
    receiver.state = 'boundary'
    for position, (plain, _, marker) in enumerate(sent):
        if not marker:
            receiver.receive(plain, position % link.BLOCK_WORDS == 1)
    assert receiver.counters['distance_mismatches'] == 0
    assert receiver.stream == link.expected_stream(frames)


def receiver_with_outstanding_frames():
    end = link.LinkEnd('rx')
    end.link_up = True
    end.restarting = False
    for index in range(10):
        end.offer(index, [index])
    end.sent_high = 10
    end.next_index = 10
    end.state = 'hunt'
    return end


def test_hunting_takes_only_slots():
    end = receiver_with_outstanding_frames()
    for seq in range(1, 10):
        end.receive(link.control_word(link.ACK, seq, 0), False)
        end.receive(link.control_word(link.NACK, seq, 0), False)
    assert end.base == 0 and len(end.table) == 10 and end.state == 'hunt'

    # a slot with no boundary in its block keeps the hunt
    end.receive(link.control_word(link.IDLE, 0, link.NO_BOUNDARY), True)
    assert end.state == 'hunt'

    # a slot's distance is followed to the next boundary
    end.receive(link.control_word(link.ACK, 2, 3), True)
    assert end.base == 2 and end.state == 'skip'
    for _ in range(3):
        end.receive(link.control_word(link.ACK, 9, 0), False)
    assert end.state == 'boundary' and end.base == 2
    end.receive(link.header_word(0, 1), False)
    assert end.state == 'payload'


def lock_line(slot_word, rng):
    """Data bits of three blocks whose second marker gives lock and whose slot after it is slot_word raw."""
    words = []
    for block in range(3):
        words.append(link.MARKER)
        words.append(slot_word if block == 1 else int(rng.integers(0, 1 << 32)))
        words.extend(int(word) for word in rng.integers(0, 1 << 32, link.BLOCK_WORDS - 2, dtype=np.uint64))
    return link.words_to_bits([0] + words)


def hunt_after_lock(unread_after_lock, slot_word):
    aligner = link.BitAligner(unread_after_lock)
    end = link.LinkEnd('rx')
    words = []
    taken = []
    for event in aligner.push(lock_line(slot_word, np.random.default_rng(11))):
        if event[0] == 'word':
            words.append(event[1])
            end.receive(event[1], event[2])
            if event[2]:
                taken.append((event[1], end.state))
    return aligner, words, taken


def test_slot_after_lock_is_not_read():
    # the raw slot is a valid INIT with RESTART, which an empty history passes unchanged
    slot_word = link.control_word(link.INIT, 78, link.RESTART | link.INIT_SEEN)

    # revision 3.0's rule reads it and leaves the hunt
    aligner, earlier_words, taken = hunt_after_lock(0, slot_word)
    assert aligner.locks == 1 and len(taken) == 2 and taken[0] == (slot_word, 'boundary')

    # release 4.0's rule reads neither word of the unfilled history and hunts on to the next slot
    aligner, words, taken = hunt_after_lock(link.HISTORY_WORDS, slot_word)
    assert aligner.locks == 1 and words == earlier_words[2:]
    assert len(taken) == 1 and taken[0][0] != slot_word


def test_word_by_word_hunting_fails_the_lookalike_case():
    faults, _ = link.run_scenario('lookalike', frames=60, hunt_slots_only=False, drain_words=4000)
    assert any('freed frame' in fault for fault in faults)


def test_lookalike_case():
    faults, summary = link.run_scenario('lookalike', frames=120)
    assert faults == [], faults
    assert summary['counters']['B']['rx_errors'] >= 1


def test_core_reset_at_one_end():
    faults, summary = link.run_scenario('core_reset', frames=160)
    assert faults == [], faults
    assert summary['counters']['B']['restarts'] >= 1


def test_core_reset_without_restart_flag_fails():
    faults, _ = link.run_scenario('core_reset', frames=160, restart_flag=False, drain_words=4000)
    assert faults


def test_line_errors_and_lock_loss():
    for name in ('errors', 'lock_loss', 'both_resets'):
        faults, _ = link.run_scenario(name, seed=7, frames=150)
        assert faults == [], (name, faults)


def main():
    tests = [(name, value) for name, value in sorted(globals().items())
             if name.startswith('test_') and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
            print('pass  %s' % name)
        except AssertionError as error:
            failed += 1
            print('FAIL  %s %s' % (name, error))
    print('%d of %d tests passed' % (len(tests) - failed, len(tests)))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
