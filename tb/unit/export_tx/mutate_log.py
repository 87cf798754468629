#!/usr/bin/env python3
# Bad inputs for the export path checker

import argparse
import sys
import zlib


def frames(lines):
    return [index for index, line in enumerate(lines) if line.startswith('F ')]


def set_frame(lines, index, data, refcs):
    tag, start, end, _ = lines[index].split()
    if refcs:
        body = data[8:-4]
        data = data[:8] + body + zlib.crc32(body).to_bytes(4, 'little')
    lines[index] = '%s %s %s %s' % (tag, start, end, data.hex())


def frame_data(lines, index):
    return bytearray(bytes.fromhex(lines[index].split()[3]))


def mutate(lines, operation, arguments):
    if operation in ('frame_byte', 'frame_byte_refcs'):
        number, offset, mask = int(arguments[0]), int(arguments[1]), int(arguments[2], 0)
        index = frames(lines)[number]
        data = frame_data(lines, index)
        data[8 + offset] ^= mask
        set_frame(lines, index, bytes(data), operation.endswith('refcs'))
    elif operation == 'drop_frame':
        del lines[frames(lines)[int(arguments[0])]]
    elif operation == 'frame_shift':
        index = frames(lines)[int(arguments[0])]
        tag, start, end, data = lines[index].split()
        shift = int(arguments[1])
        lines[index] = '%s %d %d %s' % (tag, int(start) + shift, int(end) + shift, data)
    elif operation == 'tighten_gap':
        # move the frame with the shortest gap before it earlier
        indexes = frames(lines)
        times = [(int(lines[i].split()[1]), int(lines[i].split()[2])) for i in indexes]
        gaps = [(times[k][0] - times[k - 1][1], k) for k in range(1, len(times))]
        _, number = min(gaps)
        mutate(lines, 'frame_shift', [str(number), arguments[0]])
    elif operation == 'frame_scale':
        scale = float(arguments[0])
        for index in frames(lines):
            tag, start, end, data = lines[index].split()
            lines[index] = '%s %d %d %s' % (tag, int(int(start) * scale), int(int(end) * scale), data)
    elif operation in ('write_bit', 'swap_writes'):
        writes = [index for index, line in enumerate(lines) if line.startswith('W ')]
        if operation == 'write_bit':
            index = writes[int(arguments[0])]
            tag, time, value, now = lines[index].split()
            lines[index] = '%s %s %032x %s' % (tag, time, int(value, 16) ^ (1 << int(arguments[1])), now)
        else:
            first, second = writes[int(arguments[0])], writes[int(arguments[1])]
            a, b = lines[first].split(), lines[second].split()
            a[2], b[2] = b[2], a[2]
            lines[first], lines[second] = ' '.join(a), ' '.join(b)
    elif operation == 'record_bit':
        # flip a bit of the first written record of a type, on both sides
        code, bit = int(arguments[0]), int(arguments[1])
        for index, line in enumerate(lines):
            if line.startswith('W ') and int(line.split()[2], 16) >> 124 == code:
                tag, time, value, now = line.split()
                old = bytes.fromhex(value)
                new = '%032x' % (int(value, 16) ^ (1 << bit))
                lines[index] = '%s %s %s %s' % (tag, time, new, now)
                for frame in frames(lines):
                    data = frame_data(lines, frame)
                    position = bytes(data).find(old)
                    if position >= 0:
                        data[position:position + 16] = bytes.fromhex(new)
                        set_frame(lines, frame, bytes(data), True)
                return
        raise SystemExit('no record of type %d' % code)
    elif operation == 'wire_record_bit':
        # flip a bit of the first record of a type on the wire only
        code, bit = int(arguments[0]), int(arguments[1])
        for frame in frames(lines):
            data = frame_data(lines, frame)
            for position in range(8 + 58, len(data) - 4, 16):
                if data[position] >> 4 == code:
                    data[position + 15 - bit // 8] ^= 1 << (bit % 8)
                    set_frame(lines, frame, bytes(data), True)
                    return
        raise SystemExit('no record of type %d on the wire' % code)
    elif operation == 'response_byte':
        responses = [line.split()[2] for line in lines if line.startswith('P ')]
        prefix = responses[int(arguments[0])][:80]
        for frame in frames(lines):
            if lines[frame].split()[3][16:96] == prefix:
                data = frame_data(lines, frame)
                data[8 + int(arguments[1])] ^= 0x01
                set_frame(lines, frame, bytes(data), True)
                return
        raise SystemExit('response not found on the wire')
    elif operation == 'register':
        address, change = int(arguments[0], 0), int(arguments[1])
        for index, line in enumerate(lines):
            parts = line.split()
            if parts[0] == 'R' and parts[2] == '0' and int(parts[3]) == address:
                parts[4] = str(int(parts[4]) + change)
                lines[index] = ' '.join(parts)
                return
        raise SystemExit('register %x not read' % address)
    elif operation == 'shift_tag':
        # move the time of the n-th line with a tag, such as G or an M mark
        tag, number, change = arguments[0], int(arguments[1]), int(arguments[2])
        found = [index for index, line in enumerate(lines)
                 if line.split()[:1] == [tag.split(':')[0]] and (':' not in tag or line.split()[2:3] == [tag.split(':')[1]])]
        if number >= len(found):
            raise SystemExit('only %d %s lines' % (len(found), tag))
        parts = lines[found[number]].split()
        parts[1] = str(int(parts[1]) + change)
        lines[found[number]] = ' '.join(parts)
    elif operation == 'drop_tag':
        tag, number = arguments[0], int(arguments[1])
        found = [index for index, line in enumerate(lines) if line.split()[:1] == [tag]]
        if number >= len(found):
            raise SystemExit('only %d %s lines' % (len(found), tag))
        del lines[found[number]]
    elif operation == 'drop_end':
        lines[:] = [line for line in lines if not line.startswith('END')]
    elif operation == 'garble':
        lines.insert(int(arguments[0]), 'W 12 not-a-record')
    else:
        raise SystemExit('unknown operation %s' % operation)


def mutate_spec(text, title, width):
    # change the width of the first field of a record table
    lines = text.split('\n')
    start = lines.index(title)
    for index in range(start, len(lines)):
        if lines[index].startswith('   * - 127:'):
            lines[index + 1] = '     - %s' % width
            return '\n'.join(lines)
    raise SystemExit('table %s not found' % title)


def main():
    parser = argparse.ArgumentParser(description='Write a damaged copy of a checker input.')
    parser.add_argument('source')
    parser.add_argument('target')
    parser.add_argument('operation')
    parser.add_argument('arguments', nargs='*')
    arguments = parser.parse_args()
    text = open(arguments.source).read()
    if arguments.operation == 'spec_width':
        output = mutate_spec(text, ' '.join(arguments.arguments[:-1]), arguments.arguments[-1])
    else:
        lines = text.split('\n')
        mutate(lines, arguments.operation, arguments.arguments)
        output = '\n'.join(lines)
    open(arguments.target, 'w').write(output)


if __name__ == '__main__':
    sys.exit(main())
