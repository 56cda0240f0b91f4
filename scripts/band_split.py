#!/usr/bin/env python3
"""Splits the workload's band work into its steps, from a bench log with the band-completion trace.

The polled frame is the last band 5 of the run: the bench's OP_POLL in the workload waits on the record of the
frame whose band 5 ends last. The script prints each step in core cycles, from the last pixel of band 5 to the
first read of LAST that shows a new value, and the bench's own band_cycles figure. It stops with an error when
an event is missing or out of order, or when the bench printed no band_cycles figure.
"""

import argparse
import re
import sys

EVENT = re.compile(r'^TRACE (\d+) (\S+)(?: (.*))?$')
STEPS = [
    ('band_done', 'last pixel of band 5 to its completion (write pipeline)'),
    ('first_beat', 'completion to the first beat (projection, reads and the correlator fill)'),
    ('last_beat', 'first beat to the last beat of the four markings (lane work)'),
    ('capture', 'last beat to the record capture (peak select and capture)'),
    ('stat_toggle', 'capture to the status toggle'),
    ('last_update', 'toggle to the APB domain\'s update of LAST (two-stage synchronizer)'),
    ('last_read', 'update to the first read of LAST that shows it (poll phase)'),
]


def fail(text):
    print('band_split: ERROR %s' % text)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('log')
    args = parser.parse_args()
    events = []
    figure = None
    with open(args.log) as handle:
        for line in handle:
            match = EVENT.match(line.rstrip('\n'))
            if match:
                events.append((int(match.group(1)), match.group(2), match.group(3) or ''))
            elif line.startswith('FIGURE band_cycles '):
                figure = int(line.split()[2])
    if figure is None:
        fail('%s has no FIGURE band_cycles' % args.log)
    starts = [i for i, event in enumerate(events) if event[1] == 'band_done' and event[2].startswith('5 ')]
    if not starts:
        fail('no completion of band 5 in %s' % args.log)
    first = starts[-1]
    done_cycle, _, rest = events[first]
    last_pixel = int(rest.split()[2])
    tail = events[first + 1:]
    found = {'band_done': done_cycle}
    beats = [cycle for cycle, name, _ in tail if name in ('first_beat', 'last_beat')]
    firsts = [cycle for cycle, name, _ in tail if name == 'first_beat']
    lasts = [cycle for cycle, name, _ in tail if name == 'last_beat']
    if len(firsts) != 4 or len(lasts) != 4:
        fail('band 5 shows %d first and %d last beats after its completion, not 4 each' % (len(firsts), len(lasts)))
    found['first_beat'] = firsts[0]
    found['last_beat'] = lasts[-1]
    for name in ('capture', 'stat_toggle', 'last_update'):
        later = [cycle for cycle, event, _ in tail if event == name and cycle >= found['last_beat']]
        if not later:
            fail('no %s after the last beat of band 5' % name)
        found[name] = later[0]
    old = [value for cycle, name, value in tail if name == 'last_read' and cycle < found['last_update']]
    new = [(cycle, value) for cycle, name, value in tail if name == 'last_read' and cycle > found['last_update']]
    if not new:
        fail('no read of LAST after its update')
    if old and new[0][1] == old[-1]:
        fail('the first read of LAST after its update shows the old value %s' % old[-1])
    found['last_read'] = new[0][0]
    previous = last_pixel
    print('last pixel of band 5 at core cycle %d' % last_pixel)
    for name, text in STEPS:
        if found[name] < previous:
            fail('%s at %d comes before the step ahead of it (%d)' % (name, found[name], previous))
        print('%5d  %s' % (found[name] - previous, text))
        previous = found[name]
    print('%5d  last pixel to that read, in all' % (previous - last_pixel))
    print('%5d  the bench\'s band_cycles, which also counts its own cycles to see the read' % figure)


if __name__ == '__main__':
    main()
