"""Compare the clock paths to the tiles of two runs stage by stage."""
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+)?(?:([\d.]+)\s+)?([\d.]+)\s+([-\d.]+)\s+([\d.]+)\s+[\^v]\s+(\S+)(?: \((\S+)\))?')
NET = re.compile(r'^\s+(\S+) \(net\)')


def read(path):
    """Return each tile's launch clock stages up to the register clock pin."""
    tiles = {}
    tile = None
    stages = None
    done = False
    net = None
    with open(path) as report:
        for line in report:
            if line.startswith('Tile '):
                tile = line.split()[1]
                stages = []
                tiles[tile] = stages
                done = False
                continue
            if stages is None or done:
                continue
            match = NET.match(line)
            if match:
                net = match.group(1)
                continue
            match = ROW.match(line)
            if not match:
                continue
            fanout, cap, slew, delay, time, pin, cell = match.groups()
            if pin.endswith('(in)') or pin == 'clk':
                stages.append({'pin': 'clk', 'out_slew': float(slew), 'time': float(time), 'cap': float(cap or 0)})
                continue
            if cap is None:
                stages.append({'pin': pin, 'cell': cell, 'net': net, 'in_slew': float(slew),
                               'wire': float(delay), 'in_time': float(time)})
                if pin.endswith('/CLK') and '$' in pin:
                    done = True
            else:
                stage = stages[-1]
                stage.update({'out': pin, 'cap': float(cap), 'out_slew': float(slew),
                              'delay': float(delay), 'time': float(time)})
    return tiles


def main():
    before, after = read(sys.argv[1]), read(sys.argv[2])
    names = sys.argv[3:] or sorted(before, key=lambda name: int(name.split('_')[-1]))
    print('driver pin, cell, net driven, net load cap (fF), driver input slew (ps), cell delay (ps), '
          'wire delay to the next pin (ps), arrival at the next pin (ps), each U then W')
    for tile in names:
        print(tile)
        one_path, two_path = before[tile], after[tile]
        for index in range(len(one_path) - 1):
            one, two = one_path[index], two_path[index]
            next_one, next_two = one_path[index + 1], two_path[index + 1]
            if one['pin'] != two['pin'] or next_one['pin'] != next_two['pin']:
                print(f'  paths part after {one["pin"]}: {next_one["pin"]} and {next_two["pin"]}')
                break
            driver = 'clk' if one['pin'] == 'clk' else one['out']
            cell = one.get('cell') or 'port'
            slew = (f'{one["in_slew"]:6.2f} {two["in_slew"]:6.2f}' if 'in_slew' in one else ' ' * 13)
            delay = (f'{one["delay"]:6.2f} {two["delay"]:6.2f}' if 'delay' in one else ' ' * 13)
            change = next_two['in_time'] - next_one['in_time']
            print(f'  {driver:<46} {cell:<22} {next_one["net"]:<40} cap {one["cap"]:6.2f} {two["cap"]:6.2f}'
                  f'  slew {slew}  cell {delay}  wire {next_one["wire"]:5.2f} {next_two["wire"]:5.2f}'
                  f'  at {next_one["in_time"]:7.2f} {next_two["in_time"]:7.2f} ({change:+.2f})')


if __name__ == '__main__':
    main()
