"""Compare two extractions of one layout along a timing path.

usage: spef_compare.py PATH_A PATH_B SPEF_A SPEF_B [SPEF_A_NO_CUTS SPEF_B_NO_CUTS]

PATH_A and PATH_B are report_checks reports of the same path with the
fields cap, slew, net and input_pins, timed on SPEF_A and SPEF_B. The
optional pair is each extraction again with no cut resistance, so that the
via share of each net's resistance can be told apart.
"""
import re
import sys


def read_path(path):
    arcs = []
    nets = []
    for line in open(path):
        match = re.match(r'\s*(?:[-0-9.]+\s+)?[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+[\^v]\s+(\S+)\s+\((\S+)\)', line)
        if match:
            arcs.append((match.group(2), float(match.group(1))))
        match = re.match(r'\s+(\S+) \(net\)', line)
        if match:
            nets.append(match.group(1))
        match = re.match(r'\s+(-?[0-9.]+)\s+slack', line)
        if match:
            slack = float(match.group(1))
    return arcs, nets, slack


def read_nets(path, wanted):
    names = {}
    found = {}
    section = None
    current = None
    for line in open(path):
        if line.startswith('*NAME_MAP'):
            section = 'map'
            continue
        if line.startswith('*D_NET'):
            words = line.split()
            name = names.get(words[1], words[1])
            current = None
            section = None
            if name in wanted:
                current = found[name] = {'total': float(words[2]), 'coupling': 0.0, 'resistance': 0.0}
            continue
        if section == 'map':
            words = line.split()
            if len(words) == 2 and words[0].startswith('*'):
                names[words[0]] = words[1]
            continue
        if current is None:
            continue
        if line.startswith('*CAP'):
            section = 'cap'
        elif line.startswith('*RES'):
            section = 'res'
        elif line.startswith('*'):
            section = None
        else:
            words = line.split()
            if section == 'cap' and len(words) == 4:
                current['coupling'] += float(words[3])
            elif section == 'res' and len(words) == 4:
                current['resistance'] += float(words[3])
    return found


def main():
    arcs_a, nets, slack_a = read_path(sys.argv[1])
    arcs_b, nets_b, slack_b = read_path(sys.argv[2])
    if nets != nets_b or [arc[0] for arc in arcs_a] != [arc[0] for arc in arcs_b]:
        sys.exit('the two reports are not of the same path')
    wanted = set(nets)
    spefs = [read_nets(path, wanted) for path in sys.argv[3:]]
    print('net | C total fF A B | C coupling fF A B | R wire ohm A B | R via ohm A B')
    for net in nets:
        row = [net]
        for key in ('total', 'coupling'):
            row += ['%.2f' % (spefs[0][net][key] * 1000), '%.2f' % (spefs[1][net][key] * 1000)]
        if len(spefs) == 4:
            row += ['%.0f' % spefs[2][net]['resistance'], '%.0f' % spefs[3][net]['resistance']]
            row += ['%.0f' % (spefs[index][net]['resistance'] - spefs[index + 2][net]['resistance']) for index in (0, 1)]
        else:
            row += ['%.0f' % spefs[0][net]['resistance'], '%.0f' % spefs[1][net]['resistance'], '-', '-']
        print(' | '.join(row))
    print('arcs (pin: delay A, delay B, difference)')
    for (pin, a), (_, b) in zip(arcs_a, arcs_b):
        print('%s %.3f %.3f %+.3f' % (pin, a, b, b - a))
    print('slack A %.3f B %.3f difference %+.3f' % (slack_a, slack_b, slack_b - slack_a))


main()
