#!/usr/bin/env python3

import argparse
import difflib
import math
import re
import sys
from collections import defaultdict


class FeedError(Exception):
    pass


# LEF READING

# Routing layers from the bottom up, and the layers of each fixed via
def read_technology(path):
    routing = []
    vias = {}
    layer = None
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split('#', 1)[0].split()
            if not words:
                continue
            if via is not None:
                if words[0] == 'LAYER':
                    vias[via].append(words[1])
                elif words[0] == 'END' and words[1:2] == [via]:
                    via = None
            elif words[0] == 'LAYER' and len(words) == 2:
                layer = words[1]
            elif words[0] == 'TYPE' and layer is not None:
                if words[1] == 'ROUTING':
                    routing.append(layer)
                layer = None
            elif words[0] == 'VIA' and len(words) >= 2:
                via = words[1]
                vias[via] = []
    if not routing:
        raise FeedError(f'{path} has no routing layer')
    return routing, vias


# Size and supply pin shapes of the one macro of an abstract
def read_macro(path, nets):
    name = None
    size = None
    origin = (0.0, 0.0)
    pins = {}
    pin = None
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split('#', 1)[0].replace(';', ' ').split()
            if not words:
                continue
            if words[0] == 'MACRO':
                if name is not None:
                    raise FeedError(f'{path} holds more than one macro')
                name = words[1]
            elif words[0] == 'SIZE' and name is not None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == 'ORIGIN' and name is not None:
                origin = (float(words[1]), float(words[2]))
            elif words[0] == 'PIN':
                pin = words[1] if words[1] in nets else None
                layer = None
            elif pin is not None and words[0] == 'LAYER':
                layer = words[1]
            elif pin is not None and words[0] == 'RECT' and layer is not None:
                x1, y1, x2, y2 = (float(word) for word in words[-4:])
                pins.setdefault(pin, []).append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == 'END' and words[1:2] == [pin]:
                pin = None
    if name is None or size is None:
        raise FeedError(f'{path} has no macro with a size')
    for net in nets:
        if net not in pins:
            raise FeedError(f'{path}: {name} has no {net} pin shape')
    # Origin moved to the lower left corner
    for net in pins:
        pins[net] = [(layer, x1 + origin[0], y1 + origin[1], x2 + origin[0], y2 + origin[1])
                     for layer, x1, y1, x2, y2 in pins[net]]
    return name, size, pins


# DEF READING

POINT = re.compile(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)')


# Statements of the wanted sections, single lines of those in by_line
def def_sections(path, wanted, by_line):
    section = None
    pending = []
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if stripped.startswith('UNITS DISTANCE MICRONS'):
                    yield 'UNITS', stripped
                elif words and words[0] in wanted and len(words) >= 2:
                    section = words[0]
                continue
            if stripped.startswith('END ' + section):
                section = None
                continue
            if section in by_line:
                yield section, stripped
                continue
            pending.append(stripped)
            if stripped.endswith(';'):
                yield section, ' '.join(pending)
                pending = []
    if section is not None:
        raise FeedError(f'{path} ends inside its {section}')


# Vias of the wanted special nets, read line by line. A supply net's
# wiring is one statement of some hundred thousand lines.
class SpecialWiring:
    def __init__(self, nets, known):
        self.vias = {net: [] for net in nets}
        self.known = known
        self.net = None
        self.last = None
        self.previous = None
        self.statement_via = None
        self.wiring = False

    def read(self, line):
        tokens = re.findall(r'\([^)]*\)|[^\s();]+|;', line)
        if tokens[:1] == ['-']:
            self.net = tokens[1] if tokens[1] in self.vias else None
            self.last = None
            self.statement_via = None
            self.wiring = False
            tokens = tokens[2:]
        if self.net is None:
            return
        index = 0
        while index < len(tokens):
            token = tokens[index]
            after_point = self.previous is not None and self.previous.startswith('(')
            if token == '+':
                self.wiring = True
            if not self.wiring:
                pass
            elif token == 'MASK':
                index += 2
                continue
            elif token.startswith('('):
                match = POINT.match(token)
                if match is None:
                    raise FeedError(f'{self.net}: unreadable point {token}')
                x, y = match.group(1), match.group(2)
                if self.last is None and '*' in (x, y):
                    raise FeedError(f'{self.net}: a wire starts at {token}')
                self.last = (self.last[0] if x == '*' else int(x), self.last[1] if y == '*' else int(y))
                if self.statement_via is not None:
                    self.vias[self.net].append((self.statement_via, *self.last))
            elif token in ('ROUTED', 'FIXED', 'COVER', 'SHIELD', 'NEW', '+'):
                self.last = None
                self.statement_via = None
            elif self.previous == 'VIA':
                if token not in self.known:
                    raise FeedError(f'{self.net}: unknown via {token}')
                self.statement_via = token
            elif self.last is not None and token in self.known:
                count_x = count_y = 1
                step_x = step_y = 0
                if index + 7 < len(tokens) and tokens[index + 1] == 'DO':
                    count_x, count_y = int(tokens[index + 2]), int(tokens[index + 4])
                    step_x, step_y = int(tokens[index + 6]), int(tokens[index + 7])
                    index += 7
                for column in range(count_x):
                    for row in range(count_y):
                        self.vias[self.net].append((token, self.last[0] + column * step_x,
                                                    self.last[1] + row * step_y))
            elif after_point and token != ';':
                raise FeedError(f'{self.net}: {token} after a point is no known via')
            self.previous = token
            index += 1
        if line.endswith(';'):
            self.net = None


def read_def(path, macro, nets, routing, fixed_vias):
    units = None
    via_layers = dict(fixed_vias)
    slices = []
    wiring = SpecialWiring(nets, via_layers)
    for section, statement in def_sections(path, ('VIAS', 'COMPONENTS', 'SPECIALNETS'), ('SPECIALNETS',)):
        if section == 'SPECIALNETS':
            wiring.read(statement)
            continue
        words = statement.split()
        if section == 'UNITS':
            units = int(words[3])
        elif section == 'VIAS':
            if '+ LAYERS' in statement:
                index = words.index('LAYERS')
                via_layers[words[1]] = words[index + 1:index + 4]
            else:
                via_layers[words[1]] = [words[index + 1] for index, word in enumerate(words)
                                        if word in ('RECT', 'POLYGON')]
        elif section == 'COMPONENTS' and len(words) > 2 and words[2] == macro:
            match = re.search(r'\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', statement)
            if not match:
                raise FeedError(f'slice {words[1]} is not placed')
            slices.append((words[1], int(match.group(1)), int(match.group(2)), match.group(3)))
    vias = wiring.vias
    if units is None:
        raise FeedError(f'{path} has no UNITS DISTANCE MICRONS')

    layers = {}
    for name, listed in via_layers.items():
        metals = sorted({layer for layer in listed if layer in routing}, key=routing.index)
        if len(metals) >= 2:
            layers[name] = tuple(metals)
    return units, slices, vias, layers


# GEOMETRY

# A point of the top in the slice's own coordinates. The north row is
# placed FS (MX), the south row N (R0).
def to_slice(x, y, slice_x, slice_y, orient, size):
    local_x = x - slice_x
    local_y = y - slice_y
    width, height = size
    if orient in ('S', 'FN'):
        local_x = width - local_x
    if orient in ('S', 'FS'):
        local_y = height - local_y
    if orient not in ('N', 'S', 'FN', 'FS'):
        raise FeedError(f'slice orientation {orient} turns its straps, which this feed does not take')
    return local_x, local_y


# Pin shapes of one net on the feed layer, from the bottom
def strap_points(pins, layer):
    return sorted((shape[1:] for shape in pins if shape[0] == layer), key=lambda box: (box[1], box[0]))


def inside(x, y, box, tolerance):
    return box[0] - tolerance <= x <= box[2] + tolerance and box[1] - tolerance <= y <= box[3] + tolerance


# Vias from the feed layer that land on a slice pin of their own net, by
# slice and strap. A via counts when a via from the layer above to the one
# above that stands on it, or on the same vertical strap of the layer above
# within the slice.
def landings(slices, vias, layers, pins, nets, feed_layer, routing, units, size):
    above = routing[routing.index(feed_layer) + 1]
    two_above = routing[routing.index(feed_layer) + 2]
    found = {}
    open_stacks = {}
    tolerance = 0.5 / units
    for net in nets:
        lower = set()
        upper = set()
        for name, x, y in vias[net]:
            metals = layers.get(name, ())
            if metals[:1] == (feed_layer,):
                lower.add((x, y))
                if two_above in metals:
                    upper.add((x, y))
            elif metals == (above, two_above):
                upper.add((x, y))
        straps = strap_points(pins[net], feed_layer)
        for instance, slice_x, slice_y, orient in slices:
            width, height = size
            box = (slice_x, slice_y, slice_x + round(width * units), slice_y + round(height * units))
            per_strap = defaultdict(list)
            strap_columns = {x for x, y in upper if box[0] <= x <= box[2] and box[1] <= y <= box[3]}
            for x, y in lower:
                if not (box[0] <= x <= box[2] and box[1] <= y <= box[3]):
                    continue
                local = to_slice(x / units, y / units, slice_x / units, slice_y / units, orient, size)
                for strap, shape in enumerate(straps):
                    if inside(local[0], local[1], shape, tolerance):
                        if (x, y) in upper or x in strap_columns:
                            per_strap[strap].append((round(local[0], 3), round(local[1], 3)))
                        else:
                            open_stacks[(instance, net)] = open_stacks.get((instance, net), 0) + 1
                        break
            found[(instance, net)] = {strap: sorted(points) for strap, points in per_strap.items()}
    return found, open_stacks


# THINNING

# One point per window of each strap at the mean position of its stacks,
# or every stack for a window of 0
def thin(points_by_strap, straps, window):
    thinned = {}
    if window <= 0:
        return {strap: [(x, y, 1) for x, y in points] for strap, points in points_by_strap.items()}
    for strap, points in points_by_strap.items():
        left, bottom, right, top = straps[strap]
        along_x = right - left >= top - bottom
        start = left if along_x else bottom
        groups = defaultdict(list)
        for x, y in points:
            position = x if along_x else y
            groups[int(math.floor((position - start) / window + 1e-9))].append((x, y))
        thinned[strap] = [
            (round(sum(x for x, _ in group) / len(group), 3), round(sum(y for _, y in group) / len(group), 3), len(group))
            for _, group in sorted(groups.items())
        ]
    return thinned


# Longest way along a fed strap to its nearest stack, in um
def largest_gap(points_by_strap, straps):
    worst = 0.0
    for strap, points in points_by_strap.items():
        left, bottom, right, top = straps[strap]
        along_x = right - left >= top - bottom
        positions = sorted(x if along_x else y for x, y in points)
        ends = (left, right) if along_x else (bottom, top)
        gaps = [positions[0] - ends[0], ends[1] - positions[-1]]
        gaps += [(after - before) / 2.0 for before, after in zip(positions, positions[1:])]
        worst = max(worst, *gaps)
    return worst


# OUTPUT

def number(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def render(chosen, nets, feed_layer, summary):
    lines = [
        '# Generated by scripts/slice_feed.py from the routed top DEF and the slice abstract',
        '# (make slice-feed); edits are overwritten.',
        '#',
    ]
    lines += [f'# {line}' if line else '#' for line in summary]
    lines += ['', '[power]']
    for net in nets:
        lines.append(f'sources.{net} = [')
        for strap in sorted(chosen[net]):
            for x, y, _ in chosen[net][strap]:
                lines.append(f'  ["{feed_layer}", {number(x)}, {number(y)}],')
        lines.append(']')
    return '\n'.join(lines) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_path', required=True, help='routed top DEF')
    parser.add_argument('--lef', required=True, help="the slice's abstract")
    parser.add_argument('--tech-lef', required=True, help='technology LEF')
    parser.add_argument('--nets', default='VDD,VSS')
    parser.add_argument('--layer', default='M6', help="the slice's supply pin layer")
    parser.add_argument('--window', type=float, default=5.4,
                        help="length of strap that one feed point stands for (the slice's M5 strap pitch), "
                             "or 0 for a point at every stack")
    parser.add_argument('--out', required=True, help='feed file to write, or to compare with --check')
    parser.add_argument('--check', action='store_true', help='compare with the file instead of writing it')
    options = parser.parse_args()
    nets = options.nets.split(',')

    try:
        routing, fixed_vias = read_technology(options.tech_lef)
        if options.layer not in routing[:-2]:
            raise FeedError(f'{options.layer} has no two routing layers above it')
        macro, size, pins = read_macro(options.lef, nets)
        units, slices, vias, layers = read_def(options.def_path, macro, nets, routing, fixed_vias)
        if not slices:
            raise FeedError(f'no {macro} instance in {options.def_path}')
        found, open_stacks = landings(slices, vias, layers, pins, nets, options.layer, routing, units, size)
    except (FeedError, OSError, ValueError, IndexError) as error:
        print(f'FAIL: slice feed: {error}')
        return 1

    # SLICES COMPARED
    # The worst feed of a net has the fewest stacks, then the longest stretch
    # of a fed strap to its nearest stack, then the fewest fed straps. A feed
    # that lies within every other slice's feed is the worst for certain.
    top_layer = routing[routing.index(options.layer) + 2]
    summary = [f'Via stacks from {options.layer} to {top_layer} of the routed top land on these {options.layer} '
               f'supply straps of its',
               f'{len(slices)} slices, counted from 1 at the bottom in the slice\'s own coordinates.']
    chosen = {}
    failed = False
    for net in nets:
        straps = strap_points(pins[net], options.layer)
        rows = []
        variants = defaultdict(list)
        for instance, _, _, orient in slices:
            feed = found[(instance, net)]
            stacks = sum(len(points) for points in feed.values())
            gap = largest_gap(feed, straps) if feed else math.inf
            rows.append((stacks, -gap, len(feed), instance, orient))
            variants[frozenset((strap, point) for strap, points in feed.items() for point in points)].append(instance)
            print(f'{net} {instance} {orient}: {len(feed)} of {len(straps)} straps, {stacks} stacks, '
                  f'longest stretch to a stack {gap:.3f} um')
        if all(row[0] == 0 for row in rows):
            print(f'FAIL: slice feed: no stack lands on a {net} pin of any slice')
            failed = True
            continue

        worst = min(rows)
        feed = found[(worst[3], net)]
        worst_set = frozenset((strap, point) for strap, points in feed.items() for point in points)
        summary.append('')
        for variant, instances in variants.items():
            fed = sorted({strap + 1 for strap, _ in variant})
            summary.append(f'{net} {" ".join(instances)}:')
            summary.append(f'  {len(variant)} stacks on {len(fed)} of {len(straps)} straps '
                           f'({" ".join(str(strap) for strap in fed)})')
        if len(variants) == 1:
            summary.append(f'{net} has the same feed in every slice.')
        elif all(worst_set <= variant for variant in variants):
            summary.append(f'{net} takes the feed of {worst[3]} ({worst[4]}), which lies within every other '
                           f'slice\'s feed.')
        else:
            summary.append(f'{net} takes the feed of {worst[3]} ({worst[4]}), which has no more stacks than any other, '
                           f'but other slices lack some of its stacks.')

        chosen[net] = thin(feed, straps, options.window)
        points = sum(len(group) for group in chosen[net].values())
        if options.window > 0:
            summary.append(f'Each of its {points} points stands for the stacks on {number(options.window)} um of a '
                           f'strap, at their mean position.')
    for (instance, net), count in sorted(open_stacks.items()):
        print(f'note: {count} {net} cuts on {instance} have no cut above them and are left out')
    if failed:
        return 1

    text = render(chosen, nets, options.layer, summary)
    if options.check:
        try:
            with open(options.out) as stream:
                committed = stream.read()
        except OSError as error:
            print(f'FAIL: slice feed: {error}')
            return 1
        if committed != text:
            sys.stdout.writelines(list(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                             options.out, 'generated', n=1))[:40])
            print(f'FAIL: slice feed: {options.out} differs from the feed of {options.def_path}')
            return 1
        print(f'PASS: slice feed: {options.out} is the feed of {options.def_path}')
        return 0
    with open(options.out, 'w') as stream:
        stream.write(text)
    print(f'wrote {options.out}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
