#!/usr/bin/env python3
"""Checks the bench's case files against the generator and the runs that carry one case after another.

Every committed case file must equal the one the generator writes now, byte for byte, and the generator may
write no file that is not committed. A run that plays a case first and another after it (NAME=FIRST) must
begin with FIRST exactly: the same commands in the same order, each frame with the same pixels, and FIRST's
expected records as its own first records. The case files' layout is that of the bench (section CASE DATA
of the testbench): a header of 16 words, the commands, the pixel rows behind a table of row addresses, then
34 words for each expected record.

A case that stands for another without its polls (NAME=OTHER) must hold OTHER's commands, pixels and expected
records exactly, except that each poll is a wait for the pixel after the poll's start beat, a wait of some
cycles and one read of the polled register that expects the poll's value under its mask.
"""

import argparse
import filecmp
import os
import sys

MAGIC = 0x524D4342
RECORD_WORDS = 34

# words of each command, the first included, by operation code; a frame has two more words for each row
LENGTH = {0x00: 1, 0x01: 2, 0x02: 3, 0x03: 1, 0x04: 1, 0x05: 2, 0x06: 1, 0x07: 1, 0x08: 2, 0x09: 2, 0x0A: 1,
          0x0B: 1, 0x0C: 4, 0x0D: 1, 0x0E: 5, 0x0F: 2}
OP_FRAME = 0x03
OP_WAIT_IDLE = 0x04
OP_END = 0x00
OP_READ = 0x02
OP_WAIT_BEAT = 0x05
OP_WAIT_CLK = 0x06
OP_POLL = 0x0C


class CaseError(Exception):
    pass


def load(path):
    words = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith('//'):
                continue
            try:
                words.append(int(line, 16))
            except ValueError:
                raise CaseError('%s:%d: not a hex word: %r' % (path, number, line))
    if len(words) < 16 or words[0] != MAGIC:
        raise CaseError('%s: no case header' % path)
    return words


def decode(path):
    """Commands with each frame's rows as pixel words, and the expected records, of one case file."""
    words = load(path)
    cmd_base, row_base, rec_base, chains, count = words[1:6]
    if not cmd_base < row_base <= rec_base <= len(words):
        raise CaseError('%s: sections out of order' % path)
    if rec_base + chains * count * RECORD_WORDS != len(words):
        raise CaseError('%s: %d words, the header gives %d' % (path, len(words),
                                                                rec_base + chains * count * RECORD_WORDS))
    commands = []
    index = cmd_base
    while True:
        if index >= row_base:
            raise CaseError('%s: commands run into the pixel rows' % path)
        op = words[index] >> 24
        if op not in LENGTH:
            raise CaseError('%s: unknown command %08x at word %d' % (path, words[index], index))
        if op == OP_FRAME:
            rows = words[index] & 0xFFFF
            command = [words[index]]
            for row in range(rows):
                shape, timing = words[index + 1 + 2 * row:index + 3 + 2 * row]
                store = shape >> 16
                beats = shape >> 4 & 0xFFF
                address = words[row_base + store]
                pixel_words = (beats + (timing >> 16) + 3) // 4
                pixels = tuple(words[address:address + pixel_words])
                command.append((shape & 0xFFFF, timing, pixels))
            commands.append(tuple(command))
            index += 1 + 2 * rows
        else:
            commands.append(tuple(words[index:index + LENGTH[op]]))
            index += LENGTH[op]
        if op == OP_END:
            break
    records = [tuple(words[rec_base + i * RECORD_WORDS:rec_base + (i + 1) * RECORD_WORDS])
               for i in range(chains * count)]
    return commands, records, chains


def check_prefix(combined, first):
    commands, records, chains = decode(combined)
    head_commands, head_records, head_chains = decode(first)
    if chains != 1 or head_chains != 1:
        raise CaseError('%s, %s: a run that joins cases needs one outcome in each' % (combined, first))
    tail = [command[0] >> 24 for command in head_commands[-2:]]
    if tail != [OP_WAIT_IDLE, OP_END]:
        raise CaseError('%s: does not end in wait-idle and end' % first)
    body = head_commands[:-2]
    if commands[:len(body)] != body:
        at = next(i for i, (a, b) in enumerate(zip(commands, body)) if a != b) if len(commands) >= len(body) \
            else len(commands)
        raise CaseError('%s: command %d differs from %s' % (combined, at, first))
    if len(commands) <= len(body) + 2:
        raise CaseError('%s: nothing follows %s' % (combined, first))
    if records[:len(head_records)] != head_records:
        raise CaseError('%s: its first %d records are not those of %s' % (combined, len(head_records), first))
    return len(body), len(head_records), len(commands) - len(body) - 2, len(records) - len(head_records)


def check_unpolled(case, other):
    commands, records, chains = decode(case)
    other_commands, other_records, other_chains = decode(other)
    if (records, chains) != (other_records, other_chains):
        raise CaseError('%s: its expected records are not those of %s' % (case, other))
    index = 0
    polls = 0
    for number, command in enumerate(other_commands):
        if command[0] >> 24 != OP_POLL:
            if commands[index:index + 1] != [command]:
                raise CaseError('%s: command %d differs from %s' % (case, index, other))
            index += 1
            continue
        address, value, mask, start = command[0] & 0xFFF, command[1], command[2], command[3]
        replaced = commands[index:index + 3]
        ops = [item[0] >> 24 for item in replaced]
        if ops != [OP_WAIT_BEAT, OP_WAIT_CLK, OP_READ] or replaced[0][1] != start + 1 \
                or replaced[2][0] & 0xFFF != address or (replaced[2][1] ^ value) & mask \
                or replaced[2][2] & mask != mask:
            raise CaseError('%s: command %d does not stand for the poll %d of %s' % (case, index, number, other))
        index += 3
        polls += 1
    if index != len(commands):
        raise CaseError('%s: %d commands more than %s' % (case, len(commands) - index, other))
    if not polls:
        raise CaseError('%s: has no poll' % other)
    return len(other_commands) - polls, polls, len(records)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--generated', required=True, help='folder the generator wrote')
    parser.add_argument('--committed', required=True, help='the case files of the repository')
    parser.add_argument('--joined', action='append', default=[], metavar='NAME=FIRST',
                        help='a run that plays case FIRST and then more')
    parser.add_argument('--unpolled', action='append', default=[], metavar='NAME=OTHER',
                        help='a case that is case OTHER with each poll replaced by a wait and a read')
    args = parser.parse_args()
    failures = 0
    try:
        generated = sorted(name for name in os.listdir(args.generated) if name.endswith('.hex'))
        committed = sorted(name for name in os.listdir(args.committed) if name.endswith('.hex'))
        if not committed:
            raise CaseError('%s holds no case file' % args.committed)
        for name in sorted(set(generated) | set(committed)):
            if name not in committed:
                print('FAIL %s: written by the generator, not committed' % name)
                failures += 1
            elif name not in generated:
                print('FAIL %s: committed, not written by the generator' % name)
                failures += 1
            elif not filecmp.cmp(os.path.join(args.generated, name), os.path.join(args.committed, name),
                                 shallow=False):
                print('FAIL %s: differs from the generator\'s' % name)
                failures += 1
            else:
                print('same %s' % name)
        for item in args.joined:
            name, _, first = item.partition('=')
            if not first:
                raise CaseError('--joined %s: expected NAME=FIRST' % item)
            try:
                body, records, more, more_records = check_prefix(
                    os.path.join(args.committed, name + '.hex'), os.path.join(args.committed, first + '.hex'))
                print('joined %s: %d commands and %d records of %s, then %d commands and %d records'
                      % (name, body, records, first, more, more_records))
            except CaseError as error:
                print('FAIL %s' % error)
                failures += 1
        for item in args.unpolled:
            name, _, other = item.partition('=')
            if not other:
                raise CaseError('--unpolled %s: expected NAME=OTHER' % item)
            try:
                same, polls, records = check_unpolled(
                    os.path.join(args.committed, name + '.hex'), os.path.join(args.committed, other + '.hex'))
                print('unpolled %s: %d commands and %d records of %s, %d polls read once'
                      % (name, same, records, other, polls))
            except CaseError as error:
                print('FAIL %s' % error)
                failures += 1
    except (CaseError, OSError) as error:
        print('FAIL %s' % error)
        failures += 1
    print('CASES %s' % ('FAIL' if failures else 'PASS'))
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
