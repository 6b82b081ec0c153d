"""Clock wires of two routed databases and the wires beside them."""
import argparse
import collections
import re

# Default width and routing pitch of each ASAP7 layer in DEF units (nm)
WIDTH = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32, 'M8': 40, 'M9': 40}
PITCH = {'M1': 36, 'M2': 36, 'M3': 36, 'M4': 48, 'M5': 48, 'M6': 64, 'M7': 64, 'M8': 80, 'M9': 80}
TOKEN = re.compile(r'\(|\)|[^\s()]+')


def read_rules(lines):
    """Return the width of each nondefault rule by layer."""
    rules = {}
    rule = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == '-' and len(words) == 2:
            rule = words[1]
            rules[rule] = {}
        elif words[:2] == ['+', 'LAYER'] and rule:
            rules[rule][words[2]] = int(words[4])
    return rules


def parse_net(text, rules):
    """Return the name, wires and vias of one net statement."""
    tokens = TOKEN.findall(text)
    name = tokens[1]
    rule = None
    if 'NONDEFAULTRULE' in tokens:
        rule = tokens[tokens.index('NONDEFAULTRULE') + 1]
    wires = []
    vias = []
    index = 0
    while index < len(tokens):
        if tokens[index] not in ('ROUTED', 'NEW', 'FIXED', 'COVER'):
            index += 1
            continue
        layer = tokens[index + 1]
        index += 2
        taper = False
        points = []
        while index < len(tokens) and tokens[index] not in ('NEW', '+', ';'):
            token = tokens[index]
            if token == 'TAPER':
                taper = True
                index += 1
            elif token in ('TAPERRULE', 'STYLE', 'MASK'):
                index += 2
            elif token == 'RECT':
                values = [int(value) for value in tokens[index + 2:index + 6]]
                x, y = points[-1]
                vias.append(('RECT', layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                index += 7
            elif token == '(':
                end = tokens.index(')', index)
                values = tokens[index + 1:end]
                x = points[-1][0] if values[0] == '*' else int(values[0])
                y = points[-1][1] if values[1] == '*' else int(values[1])
                points.append((x, y))
                index = end + 1
            else:
                vias.append((token, points[-1][0], points[-1][1]))
                index += 1
        width = WIDTH.get(layer, 0)
        if rule and not taper:
            width = rules.get(rule, {}).get(layer, width)
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            wires.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2), width))
    return name, wires, vias


def read_def(path, keep):
    """Read the routed nets of a DEF, keeping the shapes of the nets that keep() accepts."""
    nets = {}
    clock = set()
    with open(path) as handle:
        lines = iter(handle)
        rule_lines = []
        for line in lines:
            if line.startswith('NONDEFAULTRULES'):
                for line in lines:
                    if line.startswith('END NONDEFAULTRULES'):
                        break
                    rule_lines.append(line)
            if line.startswith('NETS'):
                break
        rules = read_rules(rule_lines)
        statement = []
        for line in lines:
            if line.startswith('END NETS'):
                break
            statement.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(statement)
                statement = []
                name = text.split(None, 2)[1]
                if 'USE CLOCK' in text:
                    clock.add(name)
                if keep(name, text):
                    name, wires, vias = parse_net(text, rules)
                    nets[name] = (wires, vias)
    return nets, clock


def direction(wire):
    layer, x1, y1, x2, y2, width = wire
    if x2 - x1 > y2 - y1:
        return 'h'
    if y2 - y1 > x2 - x1:
        return 'v'
    return None


def neighbours(victims, others, tracks):
    """Return the parallel wires of others within tracks pitches of the victims' wires, by victim and other net."""
    grid = collections.defaultdict(list)
    cell = 2000
    for name, (wires, _) in victims.items():
        for wire in wires:
            side = direction(wire)
            if side is None:
                continue
            reach = int(tracks * PITCH.get(wire[0], 48))
            for gx in range((wire[1] - reach) // cell, (wire[3] + reach) // cell + 1):
                for gy in range((wire[2] - reach) // cell, (wire[4] + reach) // cell + 1):
                    grid[(wire[0], gx, gy)].append((name, wire, side))
    found = collections.defaultdict(lambda: {'length': 0, 'distance': None, 'layers': set()})
    for other, (wires, _) in others.items():
        seen = set()
        for wire in wires:
            side = direction(wire)
            if side is None:
                continue
            for gx in range(wire[1] // cell, wire[3] // cell + 1):
                for gy in range(wire[2] // cell, wire[4] // cell + 1):
                    for name, victim, victim_side in grid.get((wire[0], gx, gy), ()):
                        if name == other or victim_side != side or (victim, wire) in seen:
                            continue
                        seen.add((victim, wire))
                        pitch = PITCH.get(wire[0], 48)
                        if side == 'h':
                            distance = abs(wire[2] - victim[2])
                            overlap = min(wire[3], victim[3]) - max(wire[1], victim[1])
                        else:
                            distance = abs(wire[1] - victim[1])
                            overlap = min(wire[4], victim[4]) - max(wire[2], victim[2])
                        if distance == 0 or distance > tracks * pitch or overlap <= 0:
                            continue
                        entry = found[(name, other)]
                        entry['length'] += overlap
                        entry['layers'].add(wire[0])
                        if entry['distance'] is None or distance < entry['distance'][0]:
                            entry['distance'] = (distance, wire[0], round(distance / pitch, 2))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', nargs='+', help='clock nets to compare')
    parser.add_argument('--tracks', type=float, default=2)
    parser.add_argument('--changed', help='file to write the names of the nets whose wires differ')
    arguments = parser.parse_args()
    wanted = set(arguments.nets)

    everything = lambda name, text: '+ ROUTED' in text or '+ FIXED' in text
    before, _ = read_def(arguments.before, everything)
    print(f'Read {arguments.before}: {len(before)} routed nets')
    after, _ = read_def(arguments.after, everything)
    print(f'Read {arguments.after}: {len(after)} routed nets')

    changed = {name for name in after if name not in before or sorted(after[name][0]) != sorted(before[name][0])
               or sorted(after[name][1]) != sorted(before[name][1])}
    removed = {name for name in before if name not in after}
    print(f'Nets whose wires differ: {len(changed)} ({len([n for n in changed if n not in before])} new), '
          f'{len(removed)} nets gone')
    if arguments.changed:
        with open(arguments.changed, 'w') as listing:
            listing.write(''.join(f'{name}\n' for name in sorted(changed)))
        print(f'Wrote {arguments.changed}')

    print('\nClock nets: wires and vias before, after, same shapes')
    for name in arguments.nets:
        one, two = before.get(name), after.get(name)
        same = one is not None and two is not None and sorted(one[0]) == sorted(two[0]) and sorted(one[1]) == sorted(two[1])
        length = lambda net: sum(w[3] - w[1] + w[4] - w[2] for w in net[0]) / 1000 if net else 0
        print(f'  {name:<44} {len(one[0]) if one else 0:4d} wires {length(one):7.2f} um  '
              f'{len(two[0]) if two else 0:4d} wires {length(two):7.2f} um  {"same" if same else "DIFFERENT"}')

    victims_after = {name: after[name] for name in wanted if name in after}
    victims_before = {name: before[name] for name in wanted if name in before}
    found_after = neighbours(victims_after, {name: after[name] for name in changed if name not in wanted}, arguments.tracks)
    found_before = neighbours(victims_before, {name: before[name] for name in changed | removed
                                               if name in before and name not in wanted}, arguments.tracks)
    print(f'\nNets routed by the change within {arguments.tracks:g} tracks of a clock net, same layer, parallel')
    print('  clock net, other net, new or routed again, layers, nearest after (nm, layer, tracks), overlap before and after (um)')
    pairs = set(found_after) | set(found_before)
    for name, other in sorted(pairs, key=lambda pair: (pair[0], -found_after.get(pair, {'length': 0})['length'])):
        one = found_before.get((name, other))
        two = found_after.get((name, other))
        kind = 'new' if other not in before else ('gone' if other not in after else 'routed again')
        layers = ','.join(sorted((two or one)['layers']))
        nearest = two['distance'] if two else one['distance']
        print(f'  {name:<44} {other:<32} {kind:<13} {layers:<8} {nearest[0]:4d} {nearest[1]} {nearest[2]:4.2f}  '
              f'{(one or {"length": 0})["length"] / 1000:7.3f} {(two or {"length": 0})["length"] / 1000:7.3f}')

if __name__ == '__main__':
    main()
