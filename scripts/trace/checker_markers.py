"""Sort the router checker's markers by rule, layer and the nets that they name."""
import argparse
import collections
import re

MARKER = re.compile(r'violation type: (.*)\s+srcs:(.*)\s+(?:comment:.*\s+)?bbox = \((.*?),(.*?)\) - \((.*?),(.*?)\) on Layer (\S+)')


def read(path):
    """Return the markers of a check_drc report as (rule, layer, nets, box in um)."""
    with open(path) as report:
        text = report.read()
    markers = []
    for rule, sources, *box, layer in MARKER.findall(text):
        nets = tuple(sorted({name.replace('\\', '') for name in re.findall(r'net:(\S+)', sources)}))
        others = tuple(sorted(set(re.findall(r'(\w+):\S+', sources)) - {'net'}))
        markers.append((rule.strip(), layer, nets, others, tuple(float(value) for value in box)))
    return markers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('report')
    parser.add_argument('changed', help='file of the changed nets, one a line')
    parser.add_argument('--tile', type=float, default=3.99, help="the checker's square in um, 7 gcells")
    parser.add_argument('--places', help='file to write one place a net for checker_tiles.tcl')
    arguments = parser.parse_args()
    changed = set(open(arguments.changed).read().split())
    markers = read(arguments.report)
    print(f'{arguments.report}: {len(markers)} markers')

    # Sort every marker by what it names
    kinds = collections.Counter()
    for rule, layer, nets, others, box in markers:
        ours = [name for name in nets if name in changed]
        if ours and len(nets) == 1:
            kind = 'one changed net alone'
        elif ours:
            kind = 'a changed net and another'
        elif len(nets) == 1:
            kind = 'one 1.0 net alone'
        elif nets:
            kind = 'two 1.0 nets'
        else:
            kind = 'no net'
        kinds[(kind, rule, layer)] += 1
    print('\nAll markers by what they name, rule and layer')
    for (kind, rule, layer), count in sorted(kinds.items()):
        print(f'  {kind:<26} {rule:<24} {layer:<4} {count:5d}')

    # List the markers on one changed net alone
    tile = arguments.tile
    print(f'\nMarkers on one changed net alone, with the distance of the box to the nearest edge of a {tile} um square')
    alone = [marker for marker in markers if len(marker[2]) == 1 and marker[2][0] in changed]
    table = collections.Counter()
    for rule, layer, nets, others, box in sorted(alone, key=lambda marker: (marker[0], marker[1], marker[2])):
        x0, y0, x1, y1 = box
        edge = min(min(abs(value - round(value / tile) * tile) for value in (x0, x1)),
                   min(abs(value - round(value / tile) * tile) for value in (y0, y1)))
        size = f'{(x1 - x0) * 1000:.0f} x {(y1 - y0) * 1000:.0f} nm'
        table[(rule, layer)] += 1
        print(f'  {rule:<24} {layer:<4} {nets[0]:<26} ({x0:.3f}, {y0:.3f}) - ({x1:.3f}, {y1:.3f})  {size:<14} edge {edge * 1000:5.0f} nm')
    print('\nMarkers on one changed net alone by rule and layer')
    for (rule, layer), count in sorted(table.items()):
        print(f'  {rule:<24} {layer:<4} {count:3d}')
    print(f'  total {sum(table.values())} on {len({marker[2][0] for marker in alone})} nets')

    # Write one place for each net for a check at other square sizes
    if arguments.places:
        places = {}
        for rule, layer, nets, others, (x0, y0, x1, y1) in alone:
            label = re.sub(r'\W', '_', nets[0]).strip('_')
            places.setdefault(label, f'{label} {(x0 + x1) / 2:.4f} {(y0 + y1) / 2:.4f}\n')
        with open(arguments.places, 'w') as listing:
            listing.write(''.join(places.values()))
        print(f'Wrote {len(places)} places to {arguments.places}')


if __name__ == '__main__':
    main()
