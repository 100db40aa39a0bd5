#!/usr/bin/env python3
import argparse
import re
import sys

STAGE = re.compile(r'^\s*(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+[v^]\s+(\S+)/(\S+)\s+\((\S+)\)')


# PATHS OF A TIMING REPORT
def paths(text):
    for block in text.split('\nStartpoint: ')[1:]:
        group = re.search(r'Path Group: (\S+)', block)
        slack = re.search(r'(-?[\d.]+)\s+slack', block)
        if group and slack:
            yield group.group(1), float(slack.group(1)), block


def stages(block):
    arrival = block.split('data arrival time')[0]
    for line in arrival.splitlines():
        match = STAGE.match(line)
        if match:
            fanout, load, slew, delay, time, cell, pin, master = match.groups()
            yield {'fanout': int(fanout), 'load': float(load), 'delay': float(delay), 'time': float(time),
                   'cell': cell, 'pin': pin, 'master': master.replace('sky130_fd_sc_hd__', '')}


# WIRE SPAN OF EACH STAGE'S OUTPUT NET, FROM THE DEF
def spans(path, drivers):
    places = {}
    nets = {}
    wanted = {cell for cell, _ in drivers}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith(('COMPONENTS', 'NETS', 'SPECIALNETS', 'PINS')):
                section = line.split()[0]
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'COMPONENTS':
                match = re.match(r'\s*-\s+(\S+)\s+\S+.*\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
                if match:
                    places[match.group(1).replace('\\', '')] = (int(match.group(2)), int(match.group(3)))
            elif section == 'NETS':
                if line.lstrip().startswith('- '):
                    current = []
                    nets_key = line.split()[1]
                    nets[nets_key] = current
                if current is not None:
                    current.extend((cell.replace('\\', ''), pin) for cell, pin in re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', line))
    result = {}
    for name, pins in nets.items():
        for cell, pin in pins:
            if (cell, pin) in drivers:
                points = [places[c] for c, _ in pins if c in places]
                xs = [x for x, _ in points]
                ys = [y for _, y in points]
                result[(cell, pin)] = ((max(xs) - min(xs)) + (max(ys) - min(ys))) / 1000.0 if points else 0.0
    missing = [driver for driver in drivers if driver not in result]
    if missing:
        sys.exit('path_stages: no net in the DEF for %s' % missing[:3])
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--report', required=True, help='setup report of the sign-off')
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--through', help='the worst path through this cell, else the worst path')
    parser.add_argument('--group', default='clk')
    arguments = parser.parse_args()

    found = None
    for group, slack, block in paths(open(arguments.report).read()):
        if group != arguments.group:
            continue
        if arguments.through and '%s/' % arguments.through not in block:
            continue
        if found is None or slack < found[0]:
            found = (slack, block)
    if found is None:
        sys.exit('path_stages: no path in group %s%s' % (arguments.group, ' through %s' % arguments.through if arguments.through else ''))
    start = found[1].split()[0]
    rows = list(stages(found[1]))
    first = next((index for index, row in enumerate(rows) if row['cell'] == start), 0)
    rows = rows[first:]
    if not rows:
        sys.exit('path_stages: the path has no stages that this script reads')
    wire = spans(arguments.def_file, {(row['cell'], row['pin']) for row in rows})

    print('slack %.3f ns' % found[0])
    print()
    head = ('cell', 'master', 'fanout', 'load fF', 'wire um', 'delay ns', 'arrival ns')
    widths = [max(len(head[0]), max(len(row['cell']) for row in rows)), max(len(head[1]), max(len(row['master']) for row in rows)),
              6, 8, 8, 9, 10]
    rule = ' '.join('=' * width for width in widths)
    print(rule)
    print(' '.join(text.ljust(width) for text, width in zip(head, widths)))
    print(rule)
    for row in rows:
        values = (row['cell'], row['master'], str(row['fanout']), '%.1f' % row['load'], '%.0f' % wire[(row['cell'], row['pin'])],
                  '%.3f' % row['delay'], '%.3f' % row['time'])
        print(' '.join(text.ljust(width) for text, width in zip(values, widths)))
    print(rule)


if __name__ == '__main__':
    main()
