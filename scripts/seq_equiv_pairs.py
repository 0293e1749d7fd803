#!/usr/bin/env python3
# Register pairs for the sequential equivalence check

import re
import sys

# The netlist names each flop after its RTL register bit, with a type suffix
# such as $_DFFE_PP_, and the cell model adds .state.
NETLIST_REGISTER = re.compile(r'^(.*?)(\$_[A-Z0-9_]+_)?\.state$')

# The macro models' sample registers have the same names on both sides
MACRO_REGISTER = re.compile(r'\.u_(ram|rf)\.(pin_sample|edge_parity|write_sample|write_parity|read_sample|read_parity)(\[\d+\])?$')


def read_aiger(path):
    """Split a binary AIGER file into its body and its symbol lines."""
    data = open(path, 'rb').read()
    end = data.index(b'\n')
    header = data[:end].split()
    if header[0] != b'aig':
        sys.exit('seq_equiv_pairs: %s is not a binary AIGER file' % path)
    counts = [int(count) for count in header[1:]]
    latches, outputs, ands = counts[2], counts[3], counts[4]
    position = end + 1
    for _ in range(latches + outputs + sum(counts[5:9])):
        position = data.index(b'\n', position) + 1
    for _ in range(2 * ands):
        while data[position] & 0x80:
            position += 1
        position += 1
    symbols = []
    comment = []
    lines = data[position:].decode().split('\n')
    for number, line in enumerate(lines):
        if line == 'c':
            comment = lines[number:]
            break
        if line:
            tag, _, names = line.partition(' ')
            symbols.append([tag, names.split(' ')])
    return data[:position], symbols, comment


def write_aiger(path, body, symbols, comment):
    text = ''.join('%s %s\n' % (tag, names) for tag, names in symbols)
    if comment:
        text += '\n'.join(comment)
    open(path, 'wb').write(body + text.encode())


rtl_body, rtl_symbols, rtl_comment = read_aiger(sys.argv[1])
netlist_body, netlist_symbols, netlist_comment = read_aiger(sys.argv[2])

# Name each netlist latch after its register
netlist_names = {}
for entry in netlist_symbols:
    tag, names = entry
    if tag[0] != 'l':
        continue
    keys = set()
    for name in names:
        match = NETLIST_REGISTER.match(name)
        if match:
            keys.add(match.group(1))
        elif MACRO_REGISTER.search(name):
            keys.add(name)
    entry[1] = sorted(keys)
    for key in keys:
        netlist_names.setdefault(key, []).append(tag)

# Name each RTL latch after the register that it shares with the netlist
rtl_names = {}
for entry in rtl_symbols:
    tag, names = entry
    if tag[0] != 'l':
        continue
    entry[1] = sorted(set(name for name in names if name in netlist_names))
    for key in entry[1]:
        rtl_names.setdefault(key, []).append(tag)

# Keep a pair only where each side has one latch of that name and no other
# name. The names only choose the pairs: a wrong pair can make the proof fail
# but never pass, since the proof holds for whatever pairs it is given.
problems = []
for side, symbols in (('rtl', rtl_symbols), ('netlist', netlist_symbols)):
    for entry in symbols:
        tag, keys = entry
        if tag[0] != 'l':
            continue
        if len(keys) == 1 and len(rtl_names.get(keys[0], [])) == 1 and len(netlist_names.get(keys[0], [])) == 1:
            entry[1] = keys[0]
        else:
            problems.append('%s latch %s has names %s' % (side, tag, ' '.join(keys) or '(none shared)'))
            entry[1] = '%s.unpaired.%s' % (side, tag)
for entry in rtl_symbols + netlist_symbols:
    if isinstance(entry[1], list):
        entry[1] = entry[1][0]

paired = sum(1 for tag, name in rtl_symbols if tag[0] == 'l' and '.unpaired.' not in name)
print('seq_equiv_pairs: %d register bits paired by name' % paired)
for problem in problems[:40]:
    print('seq_equiv_pairs: unpaired %s' % problem)
if problems:
    print('seq_equiv_pairs: FAIL %d latches without a partner' % len(problems))
    sys.exit(1)

write_aiger(sys.argv[3], rtl_body, rtl_symbols, rtl_comment)
write_aiger(sys.argv[4], netlist_body, netlist_symbols, netlist_comment)
