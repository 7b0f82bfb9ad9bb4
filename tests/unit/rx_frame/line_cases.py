#!/usr/bin/env python3
"""Line words and expected outputs for the receive frame engine, cycle by cycle, from model/link.py."""

import argparse
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import link  # noqa: E402

CASES = ('clean', 'burst', 'header_error', 'lookalike', 'crc_error', 'duplicate_ahead', 'lock_loss',
         'far_reset')

KIND_CODES = {link.IDLE: 0, link.ACK: 1, link.NACK: 2, link.INIT: 3}

# cycles from a word at the engine's input to its outputs
LATENCY = 3


# transmit side

class Frame:
    def __init__(self, seq, payload, header_xor=0, crc_xor=0, payload_xor=None):
        self.words = link.frame_words(seq, payload)
        self.words[0] ^= header_xor
        self.words[-1] ^= crc_xor
        for index, mask in (payload_xor or {}).items():
            self.words[1 + index] ^= mask


class Control:
    def __init__(self, kind, seq, aux):
        self.words = [link.control_word(kind, seq, aux)]


def compose(items, slots=None, extra_blocks=1):
    """Plain words of a line: a marker and a control slot in every block, then the items in order.

    A slot carries IDLE with the boundary distance unless slots maps its block number to a word.
    Each item starts at a boundary. Returns a list of (plain word, block position).
    """
    slots = slots or {}
    queue = []
    for item in items:
        for index, word in enumerate(item.words):
            queue.append((word, index == 0))
    line = []
    block = 0
    while queue or block == 0 or extra_blocks > 0:
        if not queue:
            extra_blocks -= 1
        for position in range(link.BLOCK_WORDS):
            if position == 0:
                line.append((link.MARKER, 0))
            elif position == 1:
                distance = 0
                while distance < len(queue) and not queue[distance][1]:
                    distance += 1
                if distance > link.BLOCK_WORDS - 3:
                    distance = link.NO_BOUNDARY
                word = slots.get(block, link.control_word(link.IDLE, 0, distance))
                line.append((word, 1))
            elif queue:
                line.append((queue.pop(0)[0], position))
            else:
                line.append((link.control_word(link.IDLE, 0, 0), position))
        block += 1
    return line


def scramble(line, line_xor=None):
    """Scramble a line from a reset scrambler, with bit flips on the line by word index."""
    scrambler = link.Scrambler()
    words = []
    for index, (plain, position) in enumerate(line):
        if position == 0:
            words.append(plain)
        else:
            words.append(scrambler.scramble(plain) ^ (line_xor or {}).get(index, 0))
    return words


# receive side

class Recorder(link.LinkEnd):
    """The model's receiving end, with each output event of the engine recorded."""

    def __init__(self, **options):
        super().__init__('rx', **options)
        self.link_up = True
        self.restarting = False
        self.events = []
        self.restarted = False
        self.cause = 'link'

    def take_control(self, kind, seq, aux):
        self.events.append(('control', KIND_CODES[kind], seq, aux))
        super().take_control(kind, seq, aux)

    def take_init(self, seq, flags):
        if flags & link.RESTART:
            self.restarted = True
        super().take_init(seq, flags)

    def receive_boundary(self, word):
        kind, _, _ = link.word_fields(word)
        up = self.link_up
        if link.word_checks(word) and kind == link.HDR:
            self.events.append(('header',))
        super().receive_boundary(word)
        if kind == link.HDR and self.link_up != up:
            raise ValueError('a header changed the link state, which link control decides later')

    def close_frame(self, keep_count=False):
        frame = self.frame
        if frame is not None and frame['mode'] == 'deliver' and frame['words']:
            self.events.append(('close', frame['words'][-1], self.cause))
        super().close_frame(keep_count)

    def lock_lost(self):
        self.cause = 'lock'
        super().lock_lost()
        self.cause = 'link'


def word_events(end, plain, slot):
    """Feed one word to the model and return its events."""
    end.events = []
    end.restarted = False
    end.ack_pending = False
    end.nack_pending = False
    frame = end.frame
    held = frame['words'][-1] if (frame is not None and end.state == 'payload'
                                  and frame['mode'] == 'deliver' and frame['words']) else None
    streamed = len(end.stream)
    counters = dict(end.counters)
    end.receive(plain, slot)
    events = list(end.events)
    closed = any(event[0] == 'close' for event in events)
    if held is not None and not slot and end.frame is frame and len(frame['words']) >= 2:
        events.append(('push', held, False, False))
    if len(end.stream) > streamed and not closed:
        words, error = end.stream[-1]
        events.append(('push', words[-1], True, error))
    if end.ack_pending:
        events.append(('ack',))
    if end.nack_pending:
        events.append(('nack',))
    events += [('good',)] * (end.counters['rx_frames'] - counters['rx_frames'])
    events += [('error',)] * (end.counters['rx_errors'] - counters['rx_errors'])
    if end.restarted:
        events.append(('restart',))
    return events


def deliveries(scrambled, positions, lose=None, relock_block=None, events=None):
    """Words as the FIFO hands them over, with lock and link events. The first lock comes first."""
    events = events or {}
    relock = None if lose is None else relock_block * link.BLOCK_WORDS
    out = [('lock',)]
    for index, word in enumerate(scrambled):
        out += events.get(index, [])
        if index == lose:
            out.append(('lost',))
        if index == relock:
            out.append(('lock',))
        if lose is not None and lose <= index < relock:
            continue
        if positions[index] != 0:
            out.append(('word', word, positions[index] == 1))
    return out


def index_of(line, word, occurrence=0):
    found = [index for index, (plain, _) in enumerate(line) if plain == word]
    return found[occurrence]


# cycle schedule

class Schedule:
    def __init__(self, cycles):
        self.cycles = cycles
        self.stimulus = [dict(valid=0, slot=0, word=0, lock=0, link=0, restart=0) for _ in range(cycles)]
        self.expect = [dict(data=0, valid=0, last=0, error=0, control=0, kind=0, seq=0, aux=0,
                            header=0, expected=0, ack=0, nack=0, hunting=1, good=0, frame_error=0)
                       for _ in range(cycles)]

    def level(self, table, key, start, value):
        for cycle in range(start, self.cycles):
            table[cycle][key] = value

    def pulse(self, cycle, **fields):
        entry = self.expect[cycle]
        for key, value in fields.items():
            if key in ('valid', 'control', 'header', 'ack', 'nack', 'good', 'frame_error') and entry[key]:
                raise ValueError('two %s events in cycle %d' % (key, cycle))
            entry[key] = value


def build(case_deliveries, gaps, options, start=8):
    end = Recorder(**options)
    descrambler = link.Descrambler()
    timeline = []
    cycle = start
    for delivery in case_deliveries:
        if delivery[0] == 'lock':
            cycle += 30
            timeline.append((cycle, delivery))
            cycle += 8
        elif delivery[0] == 'lost':
            cycle += 4
            timeline.append((cycle, delivery))
        elif delivery[0] == 'link_down':
            # the link falls in the cycle in which the next word reaches the frame stage
            timeline.append((cycle + LATENCY - 1, delivery))
        elif delivery[0] == 'link_enable':
            timeline.append((cycle, delivery))
            cycle += 3
        else:
            timeline.append((cycle, delivery))
            cycle += gaps()
    schedule = Schedule(cycle + 16)
    schedule.level(schedule.stimulus, 'link', 0, int(end.link_up))
    schedule.level(schedule.expect, 'hunting', 0, 1)

    words = 0
    for cycle, delivery in timeline:
        out = cycle + LATENCY
        if delivery[0] == 'lock':
            descrambler = link.Descrambler()
            schedule.level(schedule.stimulus, 'lock', cycle, 1)
            continue
        if delivery[0] in ('link_down', 'link_enable'):
            # link control takes the link down at once, as a cleared link_enable does
            end.events = []
            if delivery[0] == 'link_down':
                end.link_enable = False
                end.go_down(False)
            else:
                end.link_enable = True
            events = list(end.events)
            out = cycle
        elif delivery[0] == 'lost':
            schedule.level(schedule.stimulus, 'lock', cycle, 0)
            end.events = []
            counters = dict(end.counters)
            end.lock_lost()
            events = list(end.events)
            events += [('error',)] * (end.counters['rx_errors'] - counters['rx_errors'])
        else:
            _, scrambled, slot = delivery
            stimulus = schedule.stimulus[cycle]
            stimulus.update(valid=1, slot=int(slot), word=scrambled)
            events = word_events(end, descrambler.descramble(scrambled), slot)
            words += 1

        for event in events:
            if event[0] == 'control':
                schedule.pulse(out, control=1, kind=event[1], seq=event[2], aux=event[3])
            elif event[0] == 'header':
                schedule.pulse(out, header=1)
            elif event[0] == 'push':
                schedule.pulse(out, valid=1, data=event[1], last=int(event[2]), error=int(event[3]))
            elif event[0] == 'close':
                # a close for lock loss comes with the lock, one for the link a cycle after link_up
                close = out if event[2] == 'lock' else out + 1
                schedule.pulse(close, valid=1, data=event[1])
                schedule.pulse(close + 1, valid=1, last=1, error=1, data=0)
            elif event[0] == 'ack':
                schedule.pulse(out, ack=1)
            elif event[0] == 'nack':
                schedule.pulse(out, nack=1)
            elif event[0] == 'good':
                schedule.pulse(out, good=1)
            elif event[0] == 'error':
                schedule.pulse(out, frame_error=1)
            elif event[0] == 'restart':
                schedule.stimulus[out]['restart'] = 1
        schedule.level(schedule.stimulus, 'link', out, int(end.link_up))
        schedule.level(schedule.expect, 'hunting', out, int(end.state in ('hunt', 'skip')))
        restarted = any(event[0] == 'restart' for event in events)
        schedule.level(schedule.expect, 'expected', out + int(restarted), end.expected)
    return schedule, end, words


# cases

def payload(seed, length):
    return link.payload_words(seed, length)


def case_line(name):
    """Return the plain line, line bit flips, lock loss, relock block, link events and gap style."""
    items = []
    line_xor = {}
    lose = None
    relock = None
    events = {}
    gaps = 'mixed'
    if name in ('clean', 'burst'):
        lengths = [1, 2, 60, 61, 62, 256, 17, 3, 1, 120]
        for seq, length in enumerate(lengths):
            items.append(Frame(seq, payload(100 + seq, length)))
            if seq in (1, 6):
                items.append(Control(link.ACK, 9, 0))
        gaps = 'steady' if name == 'clean' else 'burst'
        line = compose(items)
    elif name == 'header_error':
        items = [Frame(0, payload(200, 10)), Frame(1, payload(201, 5)),
                 Frame(2, payload(202, 200), header_xor=1 << 12),
                 Frame(3, payload(203, 30)), Frame(4, payload(204, 7)),
                 Frame(2, payload(202, 200)), Frame(3, payload(203, 30)), Frame(4, payload(204, 7))]
        line = compose(items)
    elif name == 'lookalike':
        lookalike = link.control_lookalikes()
        items = [Frame(0, payload(300, 20)),
                 Frame(1, lookalike, header_xor=1 << 20),
                 Frame(2, payload(302, 9)),
                 Frame(1, lookalike), Frame(2, payload(302, 9))]
        line = compose(items)
    elif name == 'crc_error':
        items = [Frame(0, payload(400, 12)), Frame(1, payload(401, 40), crc_xor=1 << 3),
                 Frame(2, payload(402, 6)),
                 Frame(1, payload(401, 40)), Frame(2, payload(402, 6)),
                 Frame(3, payload(403, 90)), Frame(3, payload(403, 90)), Frame(4, payload(404, 2))]
        line = compose(items)
        # a bit flipped on the line in the first copy of frame 3, which the descrambler repeats
        line_xor[index_of(line, payload(403, 90)[40])] = 1 << 9
    elif name == 'duplicate_ahead':
        items = [Frame(0, payload(500, 8)), Frame(1, payload(501, 8)), Frame(2, payload(502, 8)),
                 Frame(1, payload(501, 8)), Frame(5, payload(505, 4)), Frame(6, payload(506, 4)),
                 Frame(3, payload(503, 3)), Frame(7, payload(507, 4)), Frame(4, payload(504, 5)),
                 Frame(2, payload(502, 8)), Frame(4, payload(504, 5)), Frame(5, payload(505, 4)),
                 Frame(6 + 100, payload(520, 3)), Frame(6, payload(506, 4)),
                 Frame(7 - 100, payload(521, 3)), Frame(7, payload(507, 4))]
        line = compose(items)
    elif name == 'lock_loss':
        seen = Control(link.INIT, 0, link.INIT_SEEN)
        frame_1 = payload(601, 200)
        frame_2 = payload(602, 150)
        frame_3 = Frame(3, payload(603, 10))
        restart = Control(link.INIT, 0, link.RESTART)
        items = ([Frame(0, payload(600, 30)), Frame(1, frame_1)]
                 + [Control(link.IDLE, 0, 0)] * 100
                 + [Frame(1, frame_1), seen, Frame(1, frame_1), Frame(2, frame_2),
                    Frame(2, frame_2), seen, Frame(2, frame_2), frame_3,
                    restart, Control(link.IDLE, 0, 0),
                    Frame(0, payload(610, 5)), Frame(1, payload(611, 4))])
        line = compose(items)
        # lock is lost inside frame 1 and found again three blocks later
        lose = index_of(line, frame_1[100])
        relock = lose // link.BLOCK_WORDS + 3
        # the link is taken down inside the first copy of frame 2 and enabled before the second,
        # then taken down with the CRC word of frame 3 and enabled before the RESTART
        events = {index_of(line, frame_2[70]): [('link_down',)],
                  index_of(line, frame_2[10], 1): [('link_enable',)],
                  index_of(line, frame_3.words[-1]): [('link_down',)],
                  index_of(line, restart.words[0]): [('link_enable',)]}
    elif name == 'far_reset':
        # the far end restarts its scrambler with its core, and lock is found again right at
        # its first marker, so the first slot decodes only from an empty history
        before = compose([Frame(0, payload(700, 20)), Frame(1, payload(701, 100))])
        restart = link.control_word(link.INIT, 0, link.RESTART)
        after = compose([Control(link.INIT, 0, link.RESTART)] * 3
                        + [Control(link.IDLE, 0, 0), Frame(0, payload(710, 6)), Frame(1, payload(711, 2))],
                        slots={0: restart, 1: restart})
        lose = index_of(before, payload(701, 100)[30])
        relock = len(before) // link.BLOCK_WORDS
        line = (before, after)
    else:
        raise ValueError('unknown case %s' % name)
    return line, line_xor, lose, relock, events, gaps


def gap_source(style, seed):
    rng = random.Random(seed)
    if style == 'steady':
        return lambda: 4
    if style == 'burst':
        return lambda: 1 if rng.random() < 0.6 else rng.choice((4, 9))
    return lambda: rng.choice((1, 2, 4, 4, 4, 5))


def write_case(name, folder, options):
    line, line_xor, lose, relock, events, gaps = case_line(name)
    segments = line if isinstance(line, tuple) else (line,)
    positions = [position for segment in segments for _, position in segment]
    scrambled = [word for segment in segments for word in scramble(segment, line_xor)]
    schedule, end, words = build(deliveries(scrambled, positions, lose, relock, events),
                                 gap_source(gaps, CASES.index(name)), options)
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'stimulus.hex'), 'w') as handle:
        for entry in schedule.stimulus:
            value = ((entry['restart'] << 36) | (entry['link'] << 35) | (entry['lock'] << 34)
                     | (entry['valid'] << 33) | (entry['slot'] << 32) | entry['word'])
            handle.write('%010x\n' % value)
        handle.write('%010x\n' % (1 << 39))
    with open(os.path.join(folder, 'expected.hex'), 'w') as handle:
        for entry in schedule.expect:
            value = (entry['data'] | (entry['valid'] << 32) | (entry['last'] << 33)
                     | (entry['error'] << 34) | (entry['control'] << 35) | (entry['kind'] << 36)
                     | (entry['seq'] << 39) | (entry['aux'] << 47) | (entry['header'] << 55)
                     | (entry['expected'] << 56) | (entry['ack'] << 64) | (entry['nack'] << 65)
                     | (entry['hunting'] << 66) | (entry['good'] << 67) | (entry['frame_error'] << 68))
            handle.write('%018x\n' % value)
    streamed = sum(entry['valid'] for entry in schedule.expect)
    controls = sum(entry['control'] for entry in schedule.expect)
    summary = ('%s: %d cycles, %d words, %d streamed words, %d frames good, %d errors, %d controls, '
               '%d acks, %d nacks' % (name, schedule.cycles, words, streamed, end.counters['rx_frames'],
                                     end.counters['rx_errors'], controls,
                                     sum(entry['ack'] for entry in schedule.expect),
                                     sum(entry['nack'] for entry in schedule.expect)))
    with open(os.path.join(folder, 'summary.txt'), 'w') as handle:
        handle.write(summary + '\n')
        handle.write('+frames_good=%d +frame_errors=%d\n' % (end.counters['rx_frames'],
                                                             end.counters['rx_errors']))
    return summary


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='output folder, one subfolder per case')
    parser.add_argument('cases', nargs='*', default=list(CASES))
    parser.add_argument('--word-hunting', action='store_true',
                        help='expect word-by-word hunting, which the engine must not do')
    args = parser.parse_args()
    options = dict(hunt_slots_only=not args.word_hunting)
    for name in args.cases:
        print(write_case(name, os.path.join(args.folder, name), options))
    return 0


if __name__ == '__main__':
    sys.exit(main())
