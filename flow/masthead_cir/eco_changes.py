#!/usr/bin/env python3
"""Cells added, removed, resized and moved, and nets routed again, between
two DEF files of one design."""

import argparse
import re
import sys


def sections(path):
    text = open(path).read()
    components = {}
    block = re.search(r'^COMPONENTS \d+ ;(.*?)^END COMPONENTS', text, re.S | re.M)
    if not block:
        raise SystemExit('%s has no COMPONENTS' % path)
    for entry in block.group(1).split(';'):
        words = entry.split()
        if len(words) < 3 or words[0] != '-':
            continue
        place = re.search(r'\+ (PLACED|FIXED|COVER|UNPLACED)\s*(\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?', entry)
        components[words[1]] = (words[2], place.group(3, 4, 5) if place else None)
    nets = {}
    block = re.search(r'^NETS \d+ ;(.*?)^END NETS', text, re.S | re.M)
    if not block:
        raise SystemExit('%s has no NETS' % path)
    for entry in re.split(r';\s*\n', block.group(1)):
        words = entry.split()
        if len(words) < 2 or words[0] != '-':
            continue
        routing = entry.find('+ ROUTED')
        nets[words[1]] = ' '.join(entry[routing:].split()) if routing >= 0 else ''
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--before', required=True)
    parser.add_argument('--after', required=True)
    parser.add_argument('--report', required=True)
    parser.add_argument('--frozen-except', help='TOML list of the removed cells and added flops')
    args = parser.parse_args()
    before, before_nets = sections(args.before)
    after, after_nets = sections(args.after)

    def fill(master):
        return master.startswith('sg13g2_fill') or master.startswith('sg13g2_decap')

    added = sorted(name for name in after if name not in before and not fill(after[name][0]))
    removed = sorted(name for name in before if name not in after and not fill(before[name][0]))
    common = [name for name in before if name in after]
    # Fill is placed afresh and reuses names, so only other cells count.
    resized = sorted(name for name in common if before[name][0] != after[name][0] and not fill(before[name][0]))
    moved = sorted(name for name in common if before[name][1] != after[name][1] and not fill(before[name][0]))
    fill_added = sum(1 for name in after if name not in before and fill(after[name][0]))
    fill_removed = sum(1 for name in before if name not in after and fill(before[name][0]))
    rerouted = sorted(name for name in after_nets if before_nets.get(name) != after_nets[name])
    gone_nets = sorted(name for name in before_nets if name not in after_nets)

    lines = ['cells_added %d' % len(added), 'cells_removed %d' % len(removed),
             'cells_resized %d' % len(resized), 'cells_moved %d' % len(moved),
             'fill_added %d' % fill_added, 'fill_removed %d' % fill_removed,
             'nets_rerouted %d' % len(rerouted), 'nets_removed %d' % len(gone_nets), '']
    for title, names, source in (('added', added, after), ('removed', removed, before)):
        lines.append('%s cells:' % title)
        lines.extend('  %s %s' % (name, source[name][0]) for name in names)
    lines.append('resized cells:')
    lines.extend('  %s %s -> %s' % (name, before[name][0], after[name][0]) for name in resized)
    lines.append('moved cells:')
    lines.extend('  %s %s -> %s' % (name, before[name][1], after[name][1]) for name in moved)
    lines.append('rerouted nets:')
    lines.extend('  %s%s' % (name, '' if name in before_nets else ' (new)') for name in rerouted)
    lines.append('removed nets:')
    lines.extend('  %s' % name for name in gone_nets)
    with open(args.report, 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    # [frozen] counts a removed cell against placement and an added flop
    # against the clock tree, so both are named in its except list.
    if args.frozen_except:
        names = removed + [name for name in added if 'dfrbpq' in after[name][0]]
        with open(args.frozen_except, 'w') as stream:
            stream.write('except = [%s]\n' % ', '.join('"%s"' % name.replace('\\', '') for name in names))
    print('\n'.join(lines[:8]))


if __name__ == '__main__':
    sys.exit(main())
