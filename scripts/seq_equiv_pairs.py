#!/usr/bin/env python3
# Register pairs for the sequential equivalence check
#
# Usage: seq_equiv_pairs.py RTL.aig NETLIST.aig RTL_PAIRED.aig NETLIST_PAIRED.aig
#
# Each register of one side is paired with the register of the other side
# that has its name. A register whose name the other side lacks altogether,
# such as one that a change adds, has no partner: it is cut into a free input
# of its side, and the other side gets an unused input of the same name. The
# proof then holds for every value of that register, so a pass stays a proof,
# and a register that an output or a paired next state reads shows as a
# difference there. A name that stands for several registers on one side, or
# a register with several shared names, stops the check (exit 1).

import re
import sys

# The netlist names each flop after its RTL register bit, with a type suffix
# such as $_DFFE_PP_, and the cell model adds .state.
NETLIST_REGISTER = re.compile(r'^(.*?)(\$_[A-Z0-9_]+_)?\.state$')

# The macro models' sample registers have the same names on both sides
MACRO_REGISTER = re.compile(r'\.u_(ram|rf)\.(pin_sample|edge_parity|write_sample|write_parity|read_sample|read_parity)(\[\d+\])?$')

# Prefix of the inputs that stand for registers without a partner
FREE_PREFIX = 'free:'


class Aiger:
    """A binary AIGER file: header counts, latch and output lines, the AND
    gates' bytes, and the symbol table."""

    def __init__(self, path):
        data = open(path, 'rb').read()
        end = data.index(b'\n')
        header = data[:end].split()
        if header[0] != b'aig':
            sys.exit('seq_equiv_pairs: %s is not a binary AIGER file' % path)
        counts = [int(count) for count in header[1:]]
        self.maxvar, self.inputs, self.latch_count, self.output_count, self.and_count = counts[:5]
        if any(counts[5:9]):
            sys.exit('seq_equiv_pairs: %s has properties or constraints, which the check does not read' % path)
        position = end + 1
        self.latches = []
        for _ in range(self.latch_count):
            end = data.index(b'\n', position)
            self.latches.append([int(field) for field in data[position:end].split()])
            position = end + 1
        self.outputs = []
        for _ in range(self.output_count):
            end = data.index(b'\n', position)
            self.outputs.append(int(data[position:end]))
            position = end + 1
        start = position
        for _ in range(2 * self.and_count):
            while data[position] & 0x80:
                position += 1
            position += 1
        self.and_bytes = data[start:position]
        self.symbols = []
        self.comment = []
        lines = data[position:].decode().split('\n')
        for number, line in enumerate(lines):
            if line == 'c':
                self.comment = lines[number:]
                break
            if line:
                tag, _, names = line.partition(' ')
                self.symbols.append([tag, names.split(' ')])

    def ands(self):
        """Decode the AND gates as (left, right) literals, in file order."""
        data = self.and_bytes
        position = 0
        gates = []
        for number in range(self.and_count):
            values = []
            for _ in range(2):
                value = 0
                shift = 0
                while True:
                    byte = data[position]
                    position += 1
                    value |= (byte & 0x7f) << shift
                    shift += 7
                    if not byte & 0x80:
                        break
                values.append(value)
            left_hand = 2 * (self.inputs + self.latch_count + number + 1)
            right0 = left_hand - values[0]
            gates.append((right0, right0 - values[1]))
        return gates

    def cut(self, new_inputs):
        """Add inputs after the present ones, in the order given: each entry is
        (latch, name), where latch is the number of a latch that the input
        takes the place of, or None for an input that nothing reads."""
        inputs, latches = self.inputs, self.latch_count
        cut_latches = [latch for latch, _ in new_inputs if latch is not None]
        added = len(new_inputs) - len(cut_latches)
        new_input_count = inputs + len(new_inputs)
        mapping = list(range(self.maxvar + 1))
        for rank, (latch, _) in enumerate(new_inputs):
            if latch is not None:
                mapping[inputs + 1 + latch] = inputs + 1 + rank
        kept = [latch for latch in range(latches) if latch not in set(cut_latches)]
        for rank, latch in enumerate(kept):
            mapping[inputs + 1 + latch] = new_input_count + 1 + rank
        for variable in range(inputs + latches + 1, self.maxvar + 1):
            mapping[variable] = variable + added

        def literal(value):
            return 2 * mapping[value >> 1] + (value & 1)

        gates = self.ands()
        encoded = bytearray()
        base = new_input_count + len(kept)
        for number, (right0, right1) in enumerate(gates):
            left_hand = 2 * (base + number + 1)
            right0, right1 = literal(right0), literal(right1)
            if right0 < right1:
                right0, right1 = right1, right0
            for value in (left_hand - right0, right0 - right1):
                while value >= 0x80:
                    encoded.append((value & 0x7f) | 0x80)
                    value >>= 7
                encoded.append(value)
        self.and_bytes = bytes(encoded)
        self.latches = [[literal(line[0])] + line[1:] for line in (self.latches[latch] for latch in kept)]
        self.outputs = [literal(output) for output in self.outputs]
        latch_names = {int(tag[1:]): names for tag, names in self.symbols if tag[0] == 'l'}
        symbols = [entry for entry in self.symbols if entry[0][0] == 'i']
        for rank, (_, name) in enumerate(new_inputs):
            symbols.append(['i%d' % (inputs + rank), [name]])
        for rank, latch in enumerate(kept):
            if latch in latch_names:
                symbols.append(['l%d' % rank, latch_names[latch]])
        symbols += [entry for entry in self.symbols if entry[0][0] not in 'il']
        self.symbols = symbols
        self.maxvar += added
        self.inputs = new_input_count
        self.latch_count = len(kept)

    def write(self, path):
        lines = ['aig %d %d %d %d %d' % (self.maxvar, self.inputs, self.latch_count, self.output_count,
                                         self.and_count)]
        lines += [' '.join(str(field) for field in line) for line in self.latches]
        lines += [str(output) for output in self.outputs]
        text = ''.join('%s %s\n' % (tag, names if isinstance(names, str) else ' '.join(names))
                       for tag, names in self.symbols)
        if self.comment:
            text += '\n'.join(self.comment)
        open(path, 'wb').write(('\n'.join(lines) + '\n').encode() + self.and_bytes + text.encode())


rtl = Aiger(sys.argv[1])
netlist = Aiger(sys.argv[2])

# Name each netlist latch after its register
netlist_names = {}
for entry in netlist.symbols:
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

# Name each RTL latch after the register that it shares with the netlist, and
# keep its own first name for the case that it shares none
rtl_names = {}
rtl_own_names = {}
for entry in rtl.symbols:
    tag, names = entry
    if tag[0] != 'l':
        continue
    rtl_own_names[tag] = names[0]
    entry[1] = sorted(set(name for name in names if name in netlist_names))
    for key in entry[1]:
        rtl_names.setdefault(key, []).append(tag)

# Keep a pair only where each side has one latch of that name and no other
# name. The names only choose the pairs: a wrong pair can make the proof fail
# but never pass, since the proof holds for whatever pairs it is given. A
# latch none of whose names the other side has is lone.
problems = []
lone = {'rtl': [], 'netlist': []}
for side, aiger, others in (('rtl', rtl, netlist_names), ('netlist', netlist, rtl_names)):
    for entry in aiger.symbols:
        tag, keys = entry
        if tag[0] != 'l':
            continue
        if len(keys) == 1 and len(rtl_names.get(keys[0], [])) == 1 and len(netlist_names.get(keys[0], [])) == 1:
            entry[1] = keys[0]
        elif not any(key in others for key in keys):
            name = keys[0] if keys else rtl_own_names[tag]
            lone[side].append((int(tag[1:]), FREE_PREFIX + name))
            entry[1] = '%s.unpaired.%s' % (side, tag)
        else:
            problems.append('%s latch %s has names %s' % (side, tag, ' '.join(keys)))
            entry[1] = '%s.unpaired.%s' % (side, tag)
for entry in rtl.symbols + netlist.symbols:
    if isinstance(entry[1], list):
        entry[1] = entry[1][0] if entry[1] else 'unnamed'

paired = sum(1 for tag, name in rtl.symbols if tag[0] == 'l' and '.unpaired.' not in name)
print('seq_equiv_pairs: %d register bits paired by name' % paired)
for side in ('rtl', 'netlist'):
    for _, name in lone[side][:40]:
        print('seq_equiv_pairs: %s register %s has no partner and is cut into a free input'
              % (side, name[len(FREE_PREFIX):]))
    if lone[side]:
        print('seq_equiv_pairs: %d %s register bits without a partner cut into free inputs' % (len(lone[side]), side))
for problem in problems[:40]:
    print('seq_equiv_pairs: unpaired %s' % problem)
if problems:
    print('seq_equiv_pairs: FAIL %d latches whose names pair them with more than one latch' % len(problems))
    sys.exit(1)

# Cut the lone latches, and give each side the other side's free inputs, in
# the same order on both sides
if lone['rtl'] or lone['netlist']:
    rtl_lone = sorted(lone['rtl'])
    netlist_lone = sorted(lone['netlist'])
    rtl.cut(rtl_lone + [(None, name) for _, name in netlist_lone])
    netlist.cut([(None, name) for _, name in rtl_lone] + netlist_lone)
    free = len(rtl_lone) + len(netlist_lone)
    rtl_free = [names for tag, names in rtl.symbols if tag[0] == 'i'][-free:]
    netlist_free = [names for tag, names in netlist.symbols if tag[0] == 'i'][-free:]
    if rtl_free != netlist_free:
        sys.exit('seq_equiv_pairs: the free inputs do not stand in the same order on both sides')

rtl.write(sys.argv[3])
netlist.write(sys.argv[4])
