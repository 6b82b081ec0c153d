"""Capacitance and coupling of nets in two SPEF files."""
import argparse
import collections


def read(path, wanted):
    """Return the total capacitance of every net and the coupling of the wanted nets to each other net, in fF."""
    names = {}
    total = {}
    coupling = collections.defaultdict(lambda: collections.defaultdict(float))
    net = own = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map':
                if line[:2].startswith('*') and line[1:2].isdigit():
                    key, name = line.split(None, 1)
                    names[key] = name.strip().replace('\\', '')
                    continue
                if line.strip():
                    section = None
            if line.startswith('*D_NET'):
                _, own, value = line.split()
                net = names.get(own, own)
                total[net] = float(value) * 1000
                section = None
            elif line.startswith('*CAP'):
                section = 'cap' if net in wanted else None
            elif line.startswith(('*RES', '*END', '*CONN')):
                section = None
            elif section == 'cap':
                parts = line.split()
                if len(parts) == 4:
                    first, second = parts[1].split(':')[0], parts[2].split(':')[0]
                    other = second if first == own else first
                    coupling[net][names.get(other, other)] += float(parts[3]) * 1000
    print(f'Read {path}: {len(total)} nets')
    return total, coupling


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('before')
    parser.add_argument('after')
    parser.add_argument('nets', nargs='+')
    parser.add_argument('--least', type=float, default=0.05, help='smallest change in fF to list')
    arguments = parser.parse_args()
    wanted = set(arguments.nets)
    total_before, coupling_before = read(arguments.before, wanted)
    total_after, coupling_after = read(arguments.after, wanted)
    print('net, total capacitance before and after (fF), then the coupling that changed')
    for net in arguments.nets:
        one, two = total_before.get(net, 0.0), total_after.get(net, 0.0)
        print(f'{net:<44} {one:7.2f} {two:7.2f} {two - one:+6.2f}')
        others = set(coupling_before[net]) | set(coupling_after[net])
        changes = sorted(((coupling_after[net][other] - coupling_before[net][other], other) for other in others),
                         key=lambda change: -abs(change[0]))
        for change, other in changes:
            if abs(change) >= arguments.least:
                print(f'    {other:<40} {coupling_before[net][other]:6.2f} {coupling_after[net][other]:6.2f} {change:+6.2f}')


if __name__ == '__main__':
    main()
