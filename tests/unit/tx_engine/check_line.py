#!/usr/bin/env python3
"""Check a transmit engine trace against the line protocol model, word by word and bit by bit."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

import link  # noqa: E402


def load(path):
    with open(path) as handle:
        return [line.split() for line in handle if line.strip()]


def check(path, limit=10):
    lines = load(path)
    faults = []
    name = lines[0][1] if lines and lines[0][0] == 'T' else '?'

    end = link.LinkEnd('tx')
    end.restarting = False
    end.guard = 0
    frames = []
    current = []
    offered = 0
    pending = []
    plain = [link.MARKER]
    requests = 0
    bits = []
    words_checked = 0

    for fields in lines:
        kind = fields[0]
        if kind == 'C':
            end.replay_timeout = int(fields[1])
        elif kind == 'P':
            current.append(int(fields[2], 16))
            if fields[1] == '1':
                frames.append(current)
                current = []
        elif kind == 'R':
            slot = fields[1] == '1'
            closed = int(fields[2])
            while offered < closed:
                if offered >= len(frames):
                    # a truncated frame closes at its 256th word, before its last transfer
                    payload = current[:link.MAX_FRAME_WORDS]
                else:
                    payload = frames[offered]
                if not end.offer(offered, payload):
                    faults.append('request %d: the engine took frame %d, which the model cannot hold'
                                  % (requests, offered))
                    end.table.append((offered, payload[:link.MAX_FRAME_WORDS]))
                offered += 1
            expected = end.compose(slot)
            pending.append((requests, slot, expected))
            plain.append(expected)
            requests += 1
            if requests % (link.BLOCK_WORDS - 1) == 0:
                plain.append(link.MARKER)
        elif kind == 'E':
            event, value = fields[1], int(fields[2])
            if event == 'ack':
                end.take_control(link.ACK, value, 0)
            elif event == 'nack':
                end.take_control(link.NACK, value, 0)
            elif event == 'up':
                end.go_up()
            elif event == 'ackreq':
                if end.link_up:
                    end.ack_pending = True
            elif event == 'nackreq':
                if end.link_up:
                    end.nack_pending = True
            elif event == 'renumber':
                end.base = 0
                end.next_index = 0
                end.sent_high = 0
        elif kind == 'W':
            word = int(fields[1], 16)
            if not pending:
                faults.append('a line word without a request')
                continue
            index, slot, expected = pending.pop(0)
            words_checked += 1
            if word != expected:
                faults.append('word %d%s: engine %08x (%s), model %08x (%s)'
                              % (index, ' slot' if slot else '', word, link.describe(word),
                                 expected, link.describe(expected)))
        elif kind == 'B':
            bits.append(int(fields[1], 16))

    # line bits: scramble and precode the model's words, then find them in fe_tx_bits
    complete = [word for word in plain[:len(plain) - len(pending) - 2]]
    line = link.TransmitLine(None)
    scrambled = []
    for word in complete:
        scrambled.append(word if word == link.MARKER and len(scrambled) % link.BLOCK_WORDS == 0
                         else line.scrambler.scramble(word))
    expected_bytes = [int(value) for value in link.bits_to_bytes(link.precode(link.words_to_bits(scrambled))[0])]
    matched = False
    for offset in range(8):
        window = bits[offset:offset + len(expected_bytes)]
        if len(window) == len(expected_bytes) and window == expected_bytes:
            matched = True
            break
    if not matched:
        faults.append('fe_tx_bits do not follow the model over %d line words' % len(complete))

    summary = ('%s: %d words checked, %d frames, %d replays in the model, %d line words on fe_tx_bits'
               % (name, words_checked, len(frames), end.counters['replays'], len(complete)))
    return faults[:limit], summary


def main():
    failed = 0
    for path in sys.argv[1:]:
        faults, summary = check(path)
        if faults:
            failed += 1
            print('FAIL ' + summary)
            for fault in faults:
                print('    ' + fault)
        else:
            print('PASS ' + summary)
    return 1 if failed or len(sys.argv) < 2 else 0


if __name__ == '__main__':
    raise SystemExit(main())
