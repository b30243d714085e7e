#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

EDGES = ('north', 'east', 'south', 'west')
IGNORED = ('CLASS', 'SYMMETRY', 'SITE', 'PROPERTY', 'SOURCE', 'SHAPE', 'ANTENNA', 'MUSTJOIN', 'TAPERRULE')
BREAK_SHIFT = 2.4


def fields(words, where):
    if words[-1] != ';':
        raise ValueError(f'{where} statement does not end in ";": {" ".join(words)}')
    return [round(float(word), 3) if word.lstrip('-').replace('.', '', 1).isdigit() else word for word in words[1:-1]]


def read_lef(path):
    with open(path) as file:
        lines = file.read().splitlines()
    macro, pin, layer, state = None, None, None, 'top'
    for line_number, line in enumerate(lines, 1):
        words = line.split('#')[0].replace(';', ' ;').split()
        if not words:
            continue
        where, key = f'{path}:{line_number}', words[0]

        if state == 'top':
            if key == 'MACRO' and len(words) == 2:
                if macro:
                    raise ValueError(f'{where} second MACRO {words[1]}, expected one block')
                macro = {'name': words[1], 'size': None, 'foreign': None, 'origin': [0.0, 0.0], 'pins': {}, 'obs': []}
                state = 'macro'
        elif key.startswith(IGNORED) and state in ('macro', 'pin') or key == 'CLASS' and state == 'port':
            fields(words, where)
        elif state == 'macro' and key in ('SIZE', 'FOREIGN', 'ORIGIN'):
            macro[key.lower()] = fields(words, where)
        elif state == 'macro' and key == 'PIN' and len(words) == 2:
            pin = macro['pins'][words[1]] = {'name': words[1], 'direction': None, 'use': 'SIGNAL', 'shapes': []}
            state = 'pin'
        elif state == 'macro' and words == ['OBS']:
            layer, state = None, 'obs'
        elif state == 'macro' and words == ['END', macro['name']]:
            state = 'top'
        elif state == 'pin' and key in ('DIRECTION', 'USE'):
            pin[key.lower()] = ' '.join(fields(words, where))
        elif state == 'pin' and words == ['PORT']:
            layer, state = None, 'port'
        elif state == 'pin' and words == ['END', pin['name']]:
            state = 'macro'
        elif state in ('port', 'obs') and key == 'LAYER' and len(words) > 2:
            layer = fields(words, where)[0]
        elif state in ('port', 'obs') and key == 'RECT' and layer:
            values = fields(words, where)
            values = values[2:] if values[:1] == ['MASK'] else values
            if len(values) != 4 or not all(isinstance(value, float) for value in values):
                raise ValueError(f'{where} unreadable RECT: {line.strip()}')
            (pin['shapes'] if state == 'port' else macro['obs']).append((layer, tuple(values)))
        elif state in ('port', 'obs') and words == ['END']:
            state = 'pin' if state == 'port' else 'macro'
        else:
            raise ValueError(f'{where} unexpected line in {state.upper()}: {line.strip()}')

    if macro is None:
        raise ValueError(f'{path} is empty' if not lines else f'{path} has no MACRO')
    if state != 'top':
        inside = f'PIN {pin["name"]}' if state in ('pin', 'port') else state.upper()
        raise ValueError(f'{path} ends inside {inside} of MACRO {macro["name"]}, file is truncated')
    size = macro['size'] or []
    if len(size) != 3 or size[1] != 'BY' or not all(isinstance(value, float) for value in size[::2]):
        raise ValueError(f'{path} MACRO {macro["name"]} has no readable SIZE')
    macro['size'] = (size[0], size[2])
    for pin in macro['pins'].values():
        pin['shapes'].sort()
    return macro


def show(value):
    return f'{value:.3f}'.rstrip('0').rstrip('.')


def listing(label, names):
    names = sorted(names)
    return f', {len(names)} {label} {{{", ".join(names[:4])}{", ..." if len(names) > 4 else ""}}}' if names else ''


def edge(macro, pin):
    rects = [rect for _, rect in pin['shapes']] or [(-1, -1, -1, -1)]
    low, high = [min(values) for values in zip(*rects)], [max(values) for values in zip(*rects)]
    gaps = {'north': macro['size'][1] - high[3], 'east': macro['size'][0] - high[2], 'south': low[1], 'west': low[0]}
    side = min(EDGES, key=lambda name: abs(gaps[name]))
    return side, low[1] if side in ('east', 'west') else low[0]


def grid(macro, pin):
    summary = []
    for layer in sorted({layer for layer, _ in pin['shapes']}):
        rects = [rect for name, rect in pin['shapes'] if name == layer]

        # straps run at least half the outline, the rest are edge stubs
        straps = [(axis, r) for axis in (0, 1) for r in rects if r[3 - axis] - r[1 - axis] >= macro['size'][1 - axis] / 2]
        widths = {round(r[axis + 2] - r[axis], 3) for axis, r in straps}
        runs = [sorted((r[axis] + r[axis + 2]) / 2 for along, r in straps if along == axis) for axis in (0, 1)]
        pitches = {round(b - a, 3) for run in runs for a, b in zip(run, run[1:])}
        summary.append(f'{layer} {len(rects)} rects, {len(straps)} straps {"/".join(map(show, sorted(widths)))} wide'
                       f' at {"/".join(map(show, sorted(pitches)))} pitch')
    return '; '.join(summary) or 'no shapes'


def shape_diff(reference, candidate):
    ref, cand = Counter(reference), Counter(candidate)
    return [layer + ' ' + ' '.join(map(show, rect)) for layer, rect in (ref - cand) + (cand - ref)]


def compare(reference, candidate, list_edges):
    items = []
    differ = [key for key in ('name', 'size', 'foreign', 'origin') if reference[key] != candidate[key]]
    text = f'outline {reference["name"]} {" x ".join(map(show, reference["size"]))}'
    against = [f', {key} {" ".join(map(str, candidate[key] or ["none"]))} in candidate' for key in differ]
    items.append((not differ, text + ''.join(against)))

    ref_pins, cand_pins = reference['pins'], candidate['pins']
    missing, extra = ref_pins.keys() - cand_pins.keys(), cand_pins.keys() - ref_pins.keys()
    items.append((not missing and not extra,
                  f'pin names {len(ref_pins)}' + listing('missing', missing) + listing('extra', extra)))

    # signal pins
    common = sorted(ref_pins.keys() & cand_pins.keys())
    supply = [name for name in common if {ref_pins[name]['use'], cand_pins[name]['use']} & {'POWER', 'GROUND'}]
    signals = [name for name in common if name not in supply]
    differ = [name for name in signals
              if any(ref_pins[name][key] != cand_pins[name][key] for key in ('direction', 'use', 'shapes'))]
    items.append((not differ, f'pins {len(signals)} signal' + listing('differ', differ)))

    # order along each edge
    ref_edges = {name: edge(reference, ref_pins[name]) for name in signals}
    cand_edges = {name: edge(candidate, cand_pins[name]) for name in signals}
    for name in sorted(signals, key=ref_edges.get) if list_edges else []:
        print(f'edge {ref_edges[name][0]} {name} {show(ref_edges[name][1])}')
    for side in EDGES:
        ref_order, cand_order = ([name for name in sorted(edges, key=lambda name: (edges[name][1], name))
                                  if edges[name][0] == side] for edges in (ref_edges, cand_edges))
        joined, left = set(cand_order) - set(ref_order), set(ref_order) - set(cand_order)
        kept = zip([name for name in ref_order if name not in left], [name for name in cand_order if name not in joined])
        out_of_place = {name for pair in kept if pair[0] != pair[1] for name in pair}
        text = f'order {side} {len(ref_order)} pins' + listing('joined', joined) + listing('left', left)
        items.append((not (joined or left or out_of_place), text + listing('out of place', out_of_place)))

    # supply pins
    for name in supply:
        ref_pin, cand_pin = ref_pins[name], cand_pins[name]
        ref_grid, cand_grid = grid(reference, ref_pin), grid(candidate, cand_pin)
        shapes = shape_diff(ref_pin['shapes'], cand_pin['shapes'])
        same = ref_grid == cand_grid and ref_pin['use'] == cand_pin['use'] and not shapes
        against = '' if same else f', candidate {cand_pin["use"]} {cand_grid}' + listing('rects differ', shapes)
        items.append((same, f'supply {name} {ref_pin["use"]} {ref_grid}' + against))

    # obstructions
    shapes = shape_diff(reference['obs'], candidate['obs'])
    layers = {layer for layer, _ in reference['obs']}
    items.append((not shapes, f'obs {len(layers)} layers, {len(reference["obs"])} rects' + listing('differ', shapes)))
    return items


def main():
    parser = argparse.ArgumentParser(description='compare two LEF abstracts of one block')
    parser.add_argument('--reference', required=True, metavar='LEF')
    parser.add_argument('--candidate', required=True, metavar='LEF')
    parser.add_argument('--break-pin', metavar='NAME', help='move this pin along its edge in the candidate')
    parser.add_argument('--edges', action='store_true', help='list the edge of every signal pin')
    args = parser.parse_args()
    try:
        reference, candidate = read_lef(args.reference), read_lef(args.candidate)
        if args.break_pin not in (None, *candidate['pins']):
            raise ValueError(f'no pin {args.break_pin} in the candidate to break')
    except (OSError, ValueError) as error:
        print(f'FAIL parse {error}\nFAIL abstract not compared')
        return 2

    # deliberate fault on one pin
    if args.break_pin:
        pin = candidate['pins'][args.break_pin]
        side, _ = edge(candidate, pin)
        shift = (0, BREAK_SHIFT) * 2 if side in ('east', 'west') else (BREAK_SHIFT, 0) * 2
        pin['shapes'] = sorted((layer, tuple(round(v + d, 3) for v, d in zip(rect, shift))) for layer, rect in pin['shapes'])
        print(f'note moved {args.break_pin} by {show(BREAK_SHIFT)} um along the {side} edge in the candidate')

    items = compare(reference, candidate, args.edges)
    for ok, text in items:
        print(('pass ' if ok else 'FAIL ') + text)
    failed = sum(not ok for ok, _ in items)
    print(f'FAIL abstract {failed} of {len(items)} items differ' if failed else f'pass abstract {len(items)} items match')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
