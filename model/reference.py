#!/usr/bin/env python3
"""End-to-end reference of the link, from packetizer frames through the receive DSP to the receive stream."""

import argparse
import os
import sys
import time

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dsp  # noqa: E402
import link  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def frame_list(lengths, seed):
    return [link.payload_words(seed * 1000 + index, length) for index, length in enumerate(lengths)]


def read_frames(path):
    frames = []
    with open(path) as handle:
        for line in handle:
            line = line.split('#')[0].split()
            if line:
                frames.append([int(word, 16) for word in line])
    return frames


def line_words_for(frames, lead_blocks=0, extra_blocks=1, first_seq=0):
    """Plain and scrambled line words, marker flags and precoded bits for a frame list."""
    end, line = link.link_up_line([], first_seq)
    end.replay_timeout = 1 << 30
    sent = [line.next_word() for _ in range(lead_blocks * link.BLOCK_WORDS)]
    for index, payload in enumerate(frames):
        if not end.offer(index, payload):
            raise ValueError('the frame list exceeds the window or the buffer')
    while end.next_index < len(end.table) or end.sending is not None:
        sent.append(line.next_word())
    for _ in range(extra_blocks * link.BLOCK_WORDS + (-len(sent)) % link.BLOCK_WORDS):
        sent.append(line.next_word())
    plain, scrambled, markers = zip(*sent)
    bits = line.bits(scrambled)
    return (np.array(plain, dtype=np.uint64), np.array(scrambled, dtype=np.uint64),
            np.array(markers, dtype=bool), bits)


def decide(precoded_bits, snr_db=dsp.SNR_DB, seed=1, taps=5):
    """Send precoded bits through the channel and the receive DSP and return the data bits."""
    cycles = len(precoded_bits) // 8
    samples = dsp.channel(precoded_bits[:cycles * 8], snr_db=snr_db, seed=seed).reshape(cycles, 8)
    config = dict(dsp.DEFAULTS, taps=taps)
    _, _, data_bits, data_valid, _ = dsp.expected_outputs(samples.tolist(), **config)
    rows = data_bits[data_valid.astype(bool)]
    return ((rows[:, None] >> np.arange(8)) & 1).astype(np.uint8).reshape(-1)


def receive(data_bits):
    """Align, descramble and deframe data bits. Return the receiving end and the aligner."""
    aligner = link.BitAligner()
    end = link.LinkEnd('rx')
    end.link_up = True
    end.restarting = False
    for event in aligner.push(data_bits):
        if event[0] == 'word':
            end.receive(event[1], event[2])
        elif event[0] == 'lost':
            end.lock_lost()
    return end, aligner


def end_to_end(lengths, seed=1, snr_db=dsp.SNR_DB, taps=5, flip=None):
    frames = frame_list(lengths, seed) + [link.control_lookalikes()]
    # idle blocks ahead of the frames give the equalizer time to settle and the aligner to lock
    plain, scrambled, markers, line_bits = line_words_for(frames, lead_blocks=4, extra_blocks=4)
    data_bits = decide(line_bits, snr_db=snr_db, seed=seed, taps=taps)
    if flip is not None:
        data_bits = data_bits.copy()
        data_bits[flip(data_bits)] ^= 1
    end, aligner = receive(data_bits)
    return frames, end, aligner, len(line_bits)


def bit_in_last_frame(data_bits):
    """A data bit inside the last frame's payload, 40 words after the last marker ahead of it."""
    stream = ''.join('1' if bit else '0' for bit in data_bits)
    pattern = ''.join('1' if bit else '0' for bit in link.words_to_bits([link.MARKER]))
    last = stream.rfind(pattern, 0, len(stream) - 5 * 32 * link.BLOCK_WORDS)
    return last + 32 * 40 + 5


def selftest():
    started = time.time()
    faults = []
    out = sys.stdout.write

    # words and checks
    for word in (0x00000100, 0x00000200, 0x12345600, 0xFFFFFF00):
        if link.crc8(word) != link.crc8_bitwise(word):
            faults.append('CRC-8 table and bit-serial forms differ on %08x' % word)
    if link.crc8(0x00000100) != 0x07 or link.crc8(0x00000200) != 0x0E:
        faults.append('CRC-8 of x^8 and x^9 is not the polynomial remainder')
    words = [link.header_word(3, 4), 1, 2, 3, 0xFFFFFFFF]
    serial = link.CRC32_INIT
    for word in words:
        serial = link.crc32_step_bitwise(serial, word)
    if serial != link.crc32(words):
        faults.append('CRC-32 table and bit-serial forms differ')
    out('crc and control words   %s\n' % ('ok' if not faults else 'FAULT'))

    # end to end through the receive DSP
    rng = np.random.default_rng(5)
    lengths = [1, 2, 3, 255, 256] + list(rng.integers(1, 120, 14))
    frames, end, aligner, symbols = end_to_end(lengths)
    expected = link.expected_stream(frames)
    good = end.stream == expected
    if not good:
        faults.append('end to end: %d of %d frames streamed as sent'
                      % (sum(a == b for a, b in zip(end.stream, expected)), len(frames)))
    if aligner.losses or aligner.locks != 1:
        faults.append('end to end: %d locks and %d losses of lock' % (aligner.locks, aligner.losses))
    out('end to end              %s  %d frames, %d payload words, %d symbols, lock %d, errors %d\n'
        % ('ok' if good else 'FAULT', len(frames), sum(len(frame) for frame in frames), symbols,
           aligner.locks, end.counters['rx_errors']))

    # one decided bit flipped in the last frame: its CRC-32 fails and it ends with rx_error
    frames, end, aligner, _ = end_to_end(lengths, flip=bit_in_last_frame)
    flagged = [error for _, error in end.stream]
    good = (len(end.stream) == len(frames) and flagged[-1] and not any(flagged[:-1])
            and end.stream[:-1] == link.expected_stream(frames)[:-1])
    if not good:
        faults.append('bit error in the last frame: stream flags %s' % flagged)
    out('bit error in a frame    %s  %d frames streamed, %d with rx_error, rx errors %d\n'
        % ('ok' if good else 'FAULT', len(end.stream), sum(flagged), end.counters['rx_errors']))

    # two ends at word level
    for name in link.SCENARIOS:
        found, summary = link.run_scenario(name)
        faults += ['%s: %s' % (name, fault) for fault in found]
        counters = summary['counters']
        out('link %-18s %s  %6d words, frames %s, streamed %s, repeated %s, errors %d/%d\n'
            % (name, 'ok' if not found else 'FAULT', summary['words'], summary['frames'],
               summary['delivered'], summary['repeats'], counters['A']['rx_errors'],
               counters['B']['rx_errors']))

    out('\n')
    for fault in faults:
        out('FAULT %s\n' % fault)
    out('%s in %.1f s\n' % ('SELFTEST PASS' if not faults else 'SELFTEST FAIL', time.time() - started))
    return 1 if faults else 0


def write_vectors(name, frames, extra_blocks):
    folder = os.path.join(REPOSITORY, 'build', 'model', name)
    os.makedirs(folder, exist_ok=True)
    plain, scrambled, markers, bits = line_words_for(frames, extra_blocks=extra_blocks)
    fe_tx_bits = link.bits_to_bytes(bits)
    with open(os.path.join(folder, 'packetizer.hex'), 'w') as handle:
        for payload in frames:
            for index, word in enumerate(payload):
                handle.write('%09x\n' % ((int(index == len(payload) - 1) << 32) | int(word)))
    with open(os.path.join(folder, 'line_plain.hex'), 'w') as handle:
        handle.writelines('%08x\n' % int(word) for word in plain)
    with open(os.path.join(folder, 'line_scrambled.hex'), 'w') as handle:
        handle.writelines('%08x\n' % int(word) for word in scrambled)
    with open(os.path.join(folder, 'line_words.txt'), 'w') as handle:
        for index, word in enumerate(plain):
            handle.write('%5d %2d %08x %08x %s\n' % (index, index % link.BLOCK_WORDS, int(word),
                                                     int(scrambled[index]), link.describe(int(word))))
    with open(os.path.join(folder, 'fe_tx_bits.hex'), 'w') as handle:
        handle.writelines('%02x\n' % int(byte) for byte in fe_tx_bits)
    return folder, len(plain)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--selftest', action='store_true', help='run the end-to-end self-test')
    parser.add_argument('--write', metavar='NAME', help='write line words and fe_tx_bits to build/model/NAME')
    parser.add_argument('--frames', metavar='FILE', help='frame list, one frame of hex words a line')
    parser.add_argument('--lengths', default='1,4,256,17', help='frame lengths when no file is given')
    parser.add_argument('--seed', type=int, default=1, help='payload seed for --lengths')
    parser.add_argument('--extra-blocks', type=int, default=1, help='idle blocks after the last frame')
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if args.write:
        if args.frames:
            frames = read_frames(args.frames)
        else:
            frames = frame_list([int(value) for value in args.lengths.split(',')], args.seed)
        folder, count = write_vectors(args.write, frames, args.extra_blocks)
        print('%d frames, %d line words, %d core cycles in %s' % (len(frames), count, 4 * count, folder))
        return 0
    parser.print_help()
    return 1


if __name__ == '__main__':
    sys.exit(main())
