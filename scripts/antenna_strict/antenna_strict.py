#!/usr/bin/env python3
"""Strict antenna probe of a GDS: the kit's antenna deck without diode credit,
except where a diode joins the gate's net through the layers counted so far.
Fails on any cumulative ratio at or over the limit, and whenever the deck
cannot be built, the run fails or its report cannot be read."""

import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's deck counts a diode anywhere on the net, even one that only a
# higher metal joins. These edits give no diode credit, and give a layer's
# ratio no area once a diode of more than 0.16 um2 is joined up to it.
EDITS = [
    (r"area(d) > 0.16 ? 1 : 0", "0"),
    (r"{ var =>", '{ "d" => diode, var =>'),
    (r"area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def build_deck(decks, path):
    text = open(os.path.join(decks, 'antenna.drc')).read()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise SystemExit('antenna.drc holds "%s" %d times, not once' % (old, text.count(old)))
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", r"\1script_dir = '%s'" % decks, text)
    if count != 1:
        raise SystemExit('antenna.drc sets script_dir %d times, not once' % count)
    with open(path, 'w') as stream:
        stream.write(text)


def read_report(path):
    """Each marker: its rule, the cell, the place and the ratio values."""
    root = ElementTree.parse(path).getroot()
    categories = [element.findtext('name') for element in root.iter('category')]
    if not categories:
        raise SystemExit('%s lists no rule' % path)
    markers = []
    for item in root.iter('item'):
        rule = (item.findtext('category') or '').strip("'")
        values = [value.text or '' for value in item.iter('value')]
        ratios = []
        place = ''
        for value in values:
            if value.startswith('polygon') or value.startswith('box'):
                place = value
            ratios.extend(float(number) for number in re.findall(r"sum_\w+\D+?([-\d.eE+]+)", value))
        markers.append((rule, place, ratios, values))
    return categories, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--gds', required=True)
    parser.add_argument('--top', required=True)
    parser.add_argument('--decks', required=True, help='folder of the kit\'s antenna.drc')
    parser.add_argument('--out', required=True)
    parser.add_argument('--limit', type=float, default=200.0)
    parser.add_argument('--threads', type=int, default=1)
    parser.add_argument('--timeout', type=int, default=3 * 3600, help='seconds')
    parser.add_argument('--report-only', action='store_true', help='read an earlier run\'s report')
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, 'strict.drc')
    database = os.path.join(args.out, 'antenna.lyrdb')
    log = os.path.join(args.out, 'klayout.log')
    if not args.report_only:
        if not os.path.isfile(args.gds):
            raise SystemExit('no GDS %s' % args.gds)
        build_deck(args.decks, deck)
        if os.path.exists(database):
            os.remove(database)
        command = ['klayout', '-b', '-r', deck, '-rd', 'input=' + os.path.abspath(args.gds),
                   '-rd', 'topcell=' + args.top, '-rd', 'report=' + os.path.abspath(database),
                   '-rd', 'threads=%d' % args.threads]
        with open(log, 'w') as stream:
            try:
                result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise SystemExit('the deck ran past %d s' % args.timeout)
        if result.returncode != 0:
            raise SystemExit('klayout ended with %d, see %s' % (result.returncode, log))
    if not os.path.isfile(database):
        raise SystemExit('no report %s' % database)
    categories, markers = read_report(database)
    if not any(name and name.strip("'").startswith('Ant.b') for name in categories):
        raise SystemExit('the report has no Ant.b rule')

    # Every marker of a ratio rule is at or over its limit; Ant.e and Ant.f
    # cannot fire, since no net is credited with a diode.
    lines = ['strict antenna probe of %s (limit %.0f)' % (args.gds, args.limit)]
    failed = 0
    for rule, place, ratios, values in markers:
        if not rule.startswith(('Ant.b', 'Ant.d', 'Ant.a', 'Ant.c', 'Ant.e', 'Ant.f', 'Ant.g', 'Ant.h', 'Ant.i')):
            raise SystemExit('unknown rule %s in the report' % rule)
        failed += 1
        figure = 'ratio %.2f' % max(ratios) if ratios else 'no ratio given'
        lines.append('FAIL %s at %s: %s' % (rule, place, figure))
        for value in values:
            if not value.startswith(('polygon', 'box')):
                lines.append('    %s' % value)
    lines.append('%d markers' % failed)
    lines.append('ANTENNA STRICT %s' % ('FAIL' if failed else 'PASS'))
    with open(os.path.join(args.out, 'antenna_strict.rpt'), 'w') as stream:
        stream.write('\n'.join(lines) + '\n')
    print('\n'.join(lines[-(min(len(lines), 12)):]))
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
