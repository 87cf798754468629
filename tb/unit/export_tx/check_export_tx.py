#!/usr/bin/env python3
# Export path log checker

import argparse
import re
import sys
import zlib

TICK_PS = 8000
MASK48 = (1 << 48) - 1
MASK27 = (1 << 27) - 1

RECORD_SECTIONS = {
    'order': 'Order record',
    'exception': 'Exception record',
    'event': 'Event record',
    'loss': 'Loss record',
    'summary': 'Summary record',
}

# field names of the specification mapped to short keys, by the start of the text
FIELD_KEYS = {
    'order': [('type', 'type'), ('class', 'class'), ('gateway', 'gateway'), ('side', 'side'),
              ('position status', 'position'), ('time status', 'time_status'), ('late', 'late'),
              ('session', 'session'), ('sequence', 'sequence'), ('symbol', 'symbol'),
              ('1 for', 'ioc'), ('disciplined time', 'time'), ('quantity ahead', 'quantity')],
    'exception': [('type', 'type'), ('reason', 'reason'), ('acknowledgement type', 'ack_type'),
                  ('gateway', 'gateway'), ('side', 'side'), ('time status', 'time_status'),
                  ('late', 'late'), ('session', 'session'), ('sequence', 'sequence'),
                  ('disciplined time', 'time'), ('quantity', 'quantity'), ('reserved', 'reserved')],
    'event': [('type', 'type'), ('event code', 'code'), ('unit', 'unit'),
              ('disciplined time', 'time'), ('argument', 'argument')],
    'loss': [('type', 'type'), ('cause', 'cause'), ('order records', 'orders'),
             ('exception records', 'exceptions'), ('event records', 'events'),
             ('summary and loss', 'others'), ('disciplined time', 'time')],
    'summary': [('type', 'type'), ('time status', 'time_status'), ('disciplined time', 'time'),
                ('reserved', 'reserved'), ('exceptions folded, gateway 0', 'g0'),
                ('gateway 1', 'g1'), ('gateway 2', 'g2'), ('gateway 3', 'g3')],
}

HEADER_KEYS = [('magic', 'magic'), ('version', 'version'), ('record count', 'count'),
               ('batch sequence', 'sequence'), ('time status', 'time_status'),
               ('reserved', 'reserved'), ('disciplined time', 'time')]


class CheckError(Exception):
    pass


# read the list-tables of the specification
def list_tables(lines, start):
    index = start
    while index < len(lines) and not lines[index].strip().startswith('.. list-table::'):
        index += 1
    if index >= len(lines):
        raise CheckError('no table after line %d' % start)
    rows = []
    index += 1
    while index < len(lines):
        line = lines[index]
        if line.startswith('   * - '):
            rows.append([line[7:].strip()])
        elif line.startswith('     - ') or line.rstrip() == '     -':
            if not rows:
                raise CheckError('cell before row at line %d' % (index + 1))
            rows[-1].append(line[7:].strip())
        elif line.strip() == '' or line.startswith('   :'):
            pass
        elif not line.startswith(' '):
            break
        else:
            raise CheckError('unparsed table line %d: %r' % (index + 1, line))
        index += 1
    return rows


def section_line(lines, title):
    for index in range(len(lines) - 1):
        if lines[index].strip() == title and set(lines[index + 1].strip()) == {'~'}:
            return index
    raise CheckError('section %r not found' % title)


def parse_spec(path):
    lines = open(path, encoding='utf-8').read().split('\n')
    spec = {'records': {}, 'type_codes': {}}

    for name, title in RECORD_SECTIONS.items():
        rows = list_tables(lines, section_line(lines, title))
        if rows[0][:3] != ['Bits', 'Width', 'Field']:
            raise CheckError('%s: unexpected header %r' % (title, rows[0]))
        fields = {}
        expected_high = 127
        for row in rows[1:]:
            if len(row) != 3:
                raise CheckError('%s: row %r' % (title, row))
            bits, width, text = row
            match = re.fullmatch(r'(\d+)(?::(\d+))?', bits)
            if not match:
                raise CheckError('%s: bits %r' % (title, bits))
            high = int(match.group(1))
            low = int(match.group(2)) if match.group(2) else high
            if high != expected_high or high - low + 1 != int(width):
                raise CheckError('%s: field %r does not follow on at bit %d' % (title, text, expected_high))
            expected_high = low - 1
            key = None
            for prefix, candidate in FIELD_KEYS[name]:
                if text.lower().startswith(prefix) and candidate not in fields:
                    key = candidate
                    break
            if key is None:
                raise CheckError('%s: field %r not known' % (title, text))
            fields[key] = (high, low)
            if key == 'type':
                spec['type_codes'][name] = int(text.split(',')[1])
        if expected_high != -1:
            raise CheckError('%s: fields end at bit %d' % (title, expected_high + 1))
        missing = [key for _, key in FIELD_KEYS[name] if key not in fields]
        if missing:
            raise CheckError('%s: fields %r missing' % (title, missing))
        spec['records'][name] = fields

    # position status values whose quantity ahead is zero
    rows = list_tables(lines, next(i for i, line in enumerate(lines) if 'Position status (3 bits' in line) - 1)
    spec['no_level'] = {int(row[0]) for row in rows[1:] if 'quantity ahead 0' in row[2]}
    spec['position_names'] = {row[1].strip('`'): int(row[0]) for row in rows[1:]}

    # batch header
    rows = list_tables(lines, next(i for i, line in enumerate(lines) if 'list-table:: Batch header' in line) - 1)
    header = {}
    for offset, size, text in rows[1:]:
        for prefix, key in HEADER_KEYS:
            if text.lower().startswith(prefix) and key not in header:
                header[key] = (int(offset), int(size), text)
                break
        else:
            raise CheckError('batch header field %r not known' % text)
    spec['header'] = header
    spec['magic'] = int(header['magic'][2].split(',')[1], 0)
    spec['version'] = int(header['version'][2].split(',')[1], 0)
    spec['max_records'] = int(re.search(r'1 to (\d+)', header['count'][2]).group(1))
    if header['time'][0] + header['time'][1] != 16:
        raise CheckError('batch header is not 16 bytes')
    return spec


def read_defines(path):
    defines = {}
    for line in open(path, encoding='utf-8'):
        match = re.match(r'`define\s+(\w+)\s+(\d+)\'[dh]([0-9A-Fa-f]+)', line)
        if match:
            base = 16 if "'h" in line else 10
            defines[match.group(1)] = int(match.group(3), base)
    return defines


def decode(spec, value):
    code = value >> 124
    for name, type_code in spec['type_codes'].items():
        if type_code == code:
            fields = {'kind': name}
            for key, (high, low) in spec['records'][name].items():
                fields[key] = (value >> low) & ((1 << (high - low + 1)) - 1)
            return fields
    return {'kind': 'unknown', 'type': code}


def status_of(time_value):
    bits = (time_value >> 13) & 3
    return 0 if bits == 3 else bits


# log reading
def read_log(path):
    log = {'config': {}, 'S': [], 'V': [], 'W': [], 'M': [], 'F': [], 'P': [], 'G': [], 'R': [], 'X': [],
           'end': None}
    for number, line in enumerate(open(path), 1):
        parts = line.split()
        if not parts:
            continue
        tag = parts[0]
        try:
            if tag == 'C':
                log['config'][parts[1]] = parts[2]
            elif tag == 'S':
                entry = {'time': int(parts[1])}
                for item in parts[2:]:
                    key, value = item.split('=')
                    entry[key] = value if key == 'kind' else int(value)
                log['S'].append(entry)
            elif tag == 'V':
                entry = {'time': int(parts[1])}
                for item in parts[2:]:
                    key, value = item.split('=')
                    entry[key] = int(value)
                log['V'].append(entry)
            elif tag == 'W':
                log['W'].append({'time': int(parts[1]), 'value': int(parts[2], 16), 'now': int(parts[3])})
            elif tag == 'M':
                log['M'].append((int(parts[1]), parts[2], int(parts[3]) if len(parts) > 3 else None))
            elif tag == 'F':
                log['F'].append({'start': int(parts[1]), 'end': int(parts[2]),
                                 'bytes': bytes.fromhex(parts[3]) if len(parts) > 3 else b''})
            elif tag == 'P':
                log['P'].append({'time': int(parts[1]), 'bytes': bytes.fromhex(parts[2])})
            elif tag == 'G':
                log['G'].append(int(parts[1]))
            elif tag == 'R':
                log['R'].append({'domain': parts[1], 'write': int(parts[2]), 'address': int(parts[3]),
                                 'value': int(parts[4]), 'error': int(parts[5]), 'hit': int(parts[6])})
            elif tag == 'X':
                log['X'].append(line.strip())
            elif tag == 'END':
                log['end'] = int(parts[1])
            else:
                raise ValueError('unknown tag')
        except (ValueError, IndexError) as error:
            raise CheckError('%s:%d: unparsed line (%s): %s' % (path, number, error, line.strip()[:80]))
    return log


class Checker:
    def __init__(self, spec, defines, log):
        self.spec = spec
        self.defines = defines
        self.log = log
        self.passed = 0
        self.failed = 0
        self.offset = int(log['config'].get('offset', '0'))

    def result(self, name, ok, detail=''):
        if ok:
            self.passed += 1
            print('check %s: ok%s' % (name, (' (' + detail + ')') if detail else ''))
        else:
            self.failed += 1
            print('check %s: FAIL %s' % (name, detail))

    def marks(self, name):
        return [(time, value) for time, mark, value in self.log['M'] if mark == name]

    # expected record of a message, or None
    def expected_record(self, entry):
        d = self.defines
        spec_type = {d['T_NEW_LIMIT']: 0x01, d['T_NEW_IOC']: 0x02, d['T_ACCEPT']: 0x11,
                     d['T_REJECT']: 0x12, d['T_FILL']: 0x13, d['T_CANCEL']: 0x14,
                     d['T_DUP_REJECT']: 0x15}[entry['type']]
        time_value = (entry['stamp'] + self.offset) & MASK48
        if entry['kind'] == 'order':
            position = entry['ses_pos'] if entry['ses_pos'] != self.spec['position_names']['EXACT'] else entry['bk_pos']
            return {'kind': 'order', 'type': self.spec['type_codes']['order'], 'class': entry['class'],
                    'gateway': entry['tap'] % 4, 'side': entry['side'], 'position': position,
                    'time_status': status_of(time_value), 'late': entry['late'],
                    'session': entry['session'] & 0x3FF, 'sequence': entry['sequence'],
                    'symbol': entry['symbol'] & 0x3FF, 'ioc': 1 if spec_type == 0x02 else 0,
                    'time': time_value & MASK27,
                    'quantity': 0 if position in self.spec['no_level'] else entry['bk_qty']}
        reasons = {d['A_NEVER_SEEN']: 0, d['A_REPEAT']: 1, d['A_NO_SESSION']: 2}
        if entry['outcome'] not in reasons:
            return None
        return {'kind': 'exception', 'type': self.spec['type_codes']['exception'],
                'reason': reasons[entry['outcome']], 'ack_type': spec_type - 0x10,
                'gateway': entry['tap'] % 4, 'side': entry['side'],
                'time_status': status_of(time_value), 'late': entry['late'],
                'session': entry['session'], 'sequence': entry['sequence'],
                'time': time_value & MASK27, 'quantity': entry['quantity'], 'reserved': 0}

    def prepare(self):
        self.written = [dict(decode(self.spec, w['value']), write_time=w['time'], now=w['now'],
                             value=w['value']) for w in self.log['W']]
        self.expected = []
        for entry in self.log['S']:
            record = self.expected_record(entry)
            if record is not None:
                self.expected.append((entry, record))

    # common checks
    def check_log(self):
        self.result('log complete', self.log['end'] is not None and not self.log['X'],
                    '; '.join(self.log['X'][:3]) if self.log['X'] else 'no END line' if self.log['end'] is None else '')
        self.result('record types', all(r['kind'] != 'unknown' for r in self.written),
                    '%d records written' % len(self.written))

    def check_messages(self):
        # walk the expected messages against the written ones
        actual = [r for r in self.written if r['kind'] in ('order', 'exception')]
        missing = []
        position = 0
        first_difference = None
        for index, (entry, record) in enumerate(self.expected):
            if position < len(actual):
                got = {key: actual[position].get(key) for key in record}
                if got == record:
                    position += 1
                    continue
                if first_difference is None:
                    first_difference = (index, record, got)
            missing.append(index)
        self.missing = missing
        extra = len(actual) - position
        detail = '%d expected, %d written, %d missing, %d unexplained' % (
            len(self.expected), len(actual), len(missing), extra)
        if extra and first_difference:
            index, record, got = first_difference
            diffs = ['%s=%s/%s' % (key, record[key], got[key]) for key in record if record[key] != got[key]]
            detail += '; message %d differs: %s' % (index, ' '.join(diffs))
        self.result('message records', extra == 0, detail)
        print('messages: %d given, %d without a record' % (len(self.log['S']), len(self.log['S']) - len(self.expected)))

    def check_events(self):
        events = [r for r in self.written if r['kind'] == 'event']
        given = sorted(self.log['V'], key=lambda v: (v['time'], v['source']))
        self.missing_events = []
        position = 0
        problems = []
        for event in given:
            if position < len(events):
                record = events[position]
                if (record['code'], record['unit'], record['argument']) == (event['code'], event['unit'], event['arg']):
                    if record['time'] != event['now'] & MASK48:
                        problems.append('event raised at %d carries time %d, not %d of its raise' % (
                            event['time'], record['time'], event['now']))
                    position += 1
                    continue
            self.missing_events.append(event)
        if position != len(events):
            problems.append('%d event records not explained' % (len(events) - position))
        self.result('event records', not problems, '%d given, %d written, %d missing%s' % (
            len(given), len(events), len(self.missing_events), '; ' + '; '.join(problems[:2]) if problems else ''))
        statuses = all(status_of(r['time']) == r['time_status'] for r in self.written if r['kind'] == 'summary')
        summaries = all((r['now'] - r['time']) & MASK27 < 40 for r in self.written if r['kind'] == 'summary')
        self.result('time of summary records', statuses and summaries)

    def check_frames(self, allowed_cut=()):
        spec = self.spec
        config = self.log['config']
        my_mac = int(config['my_mac']).to_bytes(6, 'big')
        host_mac = int(config['host_mac']).to_bytes(6, 'big')
        my_ip = int(config['my_ip']).to_bytes(4, 'big')
        host_ip = int(config['host_ip']).to_bytes(4, 'big')
        port = int(config['rec_port'])
        self.batches = []
        self.others = []
        self.cut = []
        problems = []
        previous_end = None
        for number, frame in enumerate(self.log['F']):
            data = frame['bytes']
            if previous_end is not None and frame['start'] - previous_end < 12 * TICK_PS:
                problems.append('frame %d: gap %d ps' % (number, frame['start'] - previous_end))
            previous_end = frame['end']
            if data[:8] != bytes([0x55] * 7 + [0xD5]):
                problems.append('frame %d: preamble %s' % (number, data[:8].hex()))
                continue
            body = data[8:]
            good = len(body) >= 64 and zlib.crc32(body[:-4]).to_bytes(4, 'little') == body[-4:]
            if not good:
                if any(lo <= frame['end'] <= hi for lo, hi in allowed_cut):
                    self.cut.append((number, frame, body))
                    continue
                problems.append('frame %d: %d bytes, bad frame check sequence' % (number, len(body)))
                continue
            payload = body[:-4]
            is_batch = (len(payload) >= 58 and payload[12:14] == b'\x08\x00' and payload[23] == 17 and
                        int.from_bytes(payload[34:36], 'big') == port and
                        int.from_bytes(payload[42:44], 'big') == spec['magic'])
            if not is_batch:
                self.others.append((number, frame, payload))
                continue
            # Ethernet, IPv4 and UDP
            ip = payload[14:34]
            checksum = sum(int.from_bytes(ip[i:i + 2], 'big') for i in range(0, 20, 2))
            while checksum >> 16:
                checksum = (checksum & 0xFFFF) + (checksum >> 16)
            header_problems = []
            if payload[0:6] != host_mac or payload[6:12] != my_mac:
                header_problems.append('addresses')
            if ip[0] != 0x45 or ip[1] != 0 or int.from_bytes(ip[2:4], 'big') != len(payload) - 14:
                header_problems.append('IP version, length')
            if int.from_bytes(ip[6:8], 'big') != 0x4000 or ip[8] != 64 or ip[9] != 17:
                header_problems.append('IP flags, TTL or protocol')
            if checksum != 0xFFFF:
                header_problems.append('IP header checksum')
            if ip[12:16] != my_ip or ip[16:20] != host_ip:
                header_problems.append('IP addresses')
            udp = payload[34:42]
            if (int.from_bytes(udp[2:4], 'big') != port or int.from_bytes(udp[4:6], 'big') != len(payload) - 34
                    or udp[6:8] != b'\x00\x00'):
                header_problems.append('UDP header')
            batch = payload[42:]

            def field(key):
                offset, size, _ = spec['header'][key]
                return int.from_bytes(batch[offset:offset + size], 'big')
            count = field('count')
            records = batch[16:]
            if field('version') != spec['version'] or field('reserved') != 0:
                header_problems.append('batch version or reserved')
            if not 1 <= count <= spec['max_records'] or len(records) != 16 * count:
                header_problems.append('record count %d for %d bytes' % (count, len(records)))
            if field('time_status') != status_of(field('time')):
                header_problems.append('batch time status')
            if header_problems:
                problems.append('frame %d: %s' % (number, ', '.join(header_problems)))
            values = [int.from_bytes(records[i:i + 16], 'big') for i in range(0, len(records), 16)]
            self.batches.append({'number': number, 'frame': frame, 'count': count,
                                 'sequence': field('sequence'), 'time': field('time'),
                                 'records': values, 'length': len(body)})
        self.result('frames', not problems, '%d frames, %d batches, %d other, %d cut; %s' % (
            len(self.log['F']), len(self.batches), len(self.others), len(self.cut), '; '.join(problems[:4])))

        sequences = [b['sequence'] for b in self.batches]
        steps = all(b == a + 1 for a, b in zip(sequences, sequences[1:]))
        self.result('batch sequence', steps and bool(sequences),
                    'sequences %s..%s' % (sequences[:1], sequences[-1:]))

        # full record time from the header time
        bad_times = 0
        for batch in self.batches:
            for value in batch['records']:
                record = decode(spec, value)
                if record['kind'] in ('order', 'exception', 'summary'):
                    age = (batch['time'] - record['time']) & MASK27
                    if age > 125000000:
                        bad_times += 1
                elif record['kind'] in ('event', 'loss'):
                    if (batch['time'] - record['time']) & MASK48 > 125000000:
                        bad_times += 1
        self.result('record times before batch close', bad_times == 0, '%d records late' % bad_times)

        self.wire = []
        for batch in self.batches:
            for position, value in enumerate(batch['records']):
                self.wire.append((batch['number'], position, value))

    def check_others(self, dropped_between=None):
        given = list(self.log['P'])
        if dropped_between:
            given = [p for p in given if not dropped_between[0] <= p['time'] <= dropped_between[1]]
        ok = len(given) == len(self.others)
        detail = '%d responses given, %d other frames' % (len(given), len(self.others))
        for response, (number, frame, payload) in zip(given, self.others):
            padded = response['bytes'] + bytes(max(0, 60 - len(response['bytes'])))
            if payload != padded:
                ok = False
                detail += '; frame %d differs from its response' % number
            if frame['start'] < response['time']:
                ok = False
                detail += '; frame %d left before its response was complete' % number
            between = [b for b in self.batches if response['time'] < b['frame']['start'] < frame['start']]
            if len(between) > 2:
                ok = False
                detail += '; frame %d waited for %d batches' % (number, len(between))
        self.result('response frames', ok, detail)

    # Each response is reported gone once, in order: a sent one within 300 ns
    # after its frame has left the pins, a dropped one before the window of
    # its drop ends.
    def check_gone(self, dropped_between=None):
        given = list(self.log['P'])
        gone = sorted(self.log['G'])
        problems = []
        if len(gone) != len(given):
            problems.append('%d responses, %d reported gone' % (len(given), len(gone)))
        sent = iter(self.others)
        for number, (response, time) in enumerate(zip(given, gone)):
            if dropped_between and dropped_between[0] <= response['time'] <= dropped_between[1]:
                if not response['time'] < time <= dropped_between[1]:
                    problems.append('dropped response %d reported at %d' % (number, time))
                continue
            frame = next(sent, None)
            if frame is None:
                problems.append('response %d has no frame' % number)
            elif not frame[1]['end'] <= time <= frame[1]['end'] + 300000:
                problems.append('response %d reported at %d, its frame ended at %d' % (number, time, frame[1]['end']))
        self.result('responses reported gone', not problems, '%d responses, %d reported%s' % (
            len(given), len(gone), '; ' + '; '.join(problems[:3]) if problems else ''))

    # wire records against written records, with at most one loss insertion
    def check_wire(self, loss_cause=None, after_time=None):
        written = [r['value'] for r in self.written]
        wire = [value for _, _, value in self.wire]
        position = 0
        while position < min(len(written), len(wire)) and written[position] == wire[position]:
            position += 1
        self.dropped = []
        self.inserted = None
        if position == len(written) == len(wire):
            self.result('records on the wire', loss_cause is None, '%d records in order' % len(wire))
            return
        if loss_cause is None or position >= len(wire):
            self.result('records on the wire', False, 'first difference at record %d of %d written, %d sent' % (
                position, len(written), len(wire)))
            return
        inserted = decode(self.spec, wire[position])
        rest = wire[position + 1:]
        skip = len(written) - position - len(rest)
        ok = (inserted['kind'] == 'loss' and skip >= 0 and written[position + skip:] == rest and
              inserted['cause'] == loss_cause)
        batch_number, batch_position, _ = self.wire[position]
        first_in_batch = batch_position == 0
        self.dropped = [dict(decode(self.spec, value), value=value)
                        for value in written[position:position + skip]] if ok else []
        self.inserted = inserted
        detail = 'loss record at %d, %d records dropped, cause %s, first in batch %s' % (
            position, skip, inserted.get('cause'), first_in_batch)
        if ok and after_time is not None:
            batch = next(b for b in self.batches if b['number'] == batch_number)
            ok = batch['frame']['start'] > after_time
        self.result('records on the wire', ok and first_in_batch, detail)
        counts = self.type_counts(self.dropped)
        want = (counts['order'], counts['exception'], counts['event'], counts['loss'] + counts['summary'])
        got = (inserted.get('orders'), inserted.get('exceptions'), inserted.get('events'), inserted.get('others'))
        self.result('loss record counts', ok and want == got, 'dropped %s, reported %s' % (want, got))

    def type_counts(self, records):
        counts = {name: 0 for name in RECORD_SECTIONS}
        for record in records:
            if record['kind'] in counts:
                counts[record['kind']] += 1
        return counts

    def registers(self):
        values = {}
        for access in self.log['R']:
            if not access['write']:
                values[(access['domain'], access['address'])] = access['value']
        return values

    def check_counters(self, lost_extra=None):
        values = self.registers()
        sent = self.type_counts([decode(self.spec, value) for _, _, value in self.wire])
        lost = self.type_counts(self.dropped)
        if lost_extra:
            for key, count in lost_extra.items():
                lost[key] += count
        names = ['order', 'exception', 'event', 'loss', 'summary']
        want = [sent[n] for n in names] + [lost[n] for n in names] + [len(self.batches)]
        got = [values.get(('stamp', 0x400 + i)) for i in range(11)]
        self.result('record counters', want == got, 'expected %s, read %s' % (want, got))

        exceptions = [0] * 4
        for entry, record in self.expected:
            if record['kind'] == 'exception':
                exceptions[record['gateway']] += 1
        folded = [0] * 4
        for index in self.missing:
            record = self.expected[index][1]
            if record['kind'] == 'exception' and self.missing_folded:
                folded[record['gateway']] += 1
        want = [v for pair in zip(exceptions, folded) for v in pair]
        got = [values.get(('core', 0x200 + 16 * g + offset)) for g in range(4) for offset in (4, 5)]
        self.result('gateway exception counters', want == got, 'expected %s, read %s' % (want, got))

        writes = [a for a in self.log['R'] if a['write']]
        self.result('counter writes refused', all(a['error'] == 1 for a in writes), '%d writes' % len(writes))


def run(spec_path, defines_path, log_path):
    checker = None
    try:
        spec = parse_spec(spec_path)
        print('check specification tables: ok (%d record layouts, batch header of %d fields)' % (
            len(spec['records']), len(spec['header'])))
        defines = read_defines(defines_path)
        log = read_log(log_path)
        checker = Checker(spec, defines, log)
        checker.passed += 1
        checker.prepare()
        scenario = log['config'].get('scenario')
        print('scenario %s: %d messages, %d records written, %d frames' % (
            scenario, len(log['S']), len(log['W']), len(log['F'])))
        checker.missing_folded = scenario == 'fold'
        checker.check_log()
        checker.check_messages()
        checker.check_events()
        if scenario != 'layout':
            checker.result('no event lost', not checker.missing_events)
        globals()['scenario_' + scenario](checker)
    except CheckError as error:
        print('check input: FAIL %s' % error)
        if checker is None:
            print('checks: 0 passed, 1 failed')
            return 1
        checker.failed += 1
    except (KeyError, StopIteration, IndexError) as error:
        print('check input: FAIL missing item %r' % (error,))
        if checker is None:
            print('checks: 0 passed, 1 failed')
            return 1
        checker.failed += 1
    print('checks: %d passed, %d failed' % (checker.passed, checker.failed))
    return 0 if checker.failed == 0 else 1


# scenarios
def scenario_layout(checker):
    resets = checker.marks('stamp_rst')
    assert_time = next(t for t, v in resets if v == 1)
    release_time = next(t for t, v in resets if v == 0)
    checker.check_frames(allowed_cut=[(assert_time, assert_time + 50000)])
    checker.result('cut frame', len(checker.cut) == 1 and checker.cut[0][1]['start'] < assert_time,
                   '%d frames cut at the reset' % len(checker.cut))
    checker.check_others()

    # messages lost in the core while the stamp domain was in reset
    missing = checker.missing
    times = [checker.expected[i][0]['time'] for i in missing]
    contiguous = missing == list(range(missing[0], missing[0] + len(missing))) if missing else False
    # the record stage decides about ten core cycles after the session result
    window = all(assert_time - 13 * 13334 <= t <= release_time + 200000 for t in times)
    checker.result('records lost in the core', contiguous and window,
                   '%d lost between %s and %s' % (len(missing), times[:1], times[-1:]))
    after = [r for r in checker.written if r['write_time'] > release_time]
    loss = after[0] if after else {}
    counts = checker.type_counts([checker.expected[i][1] for i in missing])
    # events beyond the queue are lost, the oldest are kept
    lost_events = checker.missing_events
    burst = [v for v in checker.log['V'] if assert_time <= v['time'] <= release_time]
    checker.result('events lost beyond the queue', bool(lost_events) and lost_events == burst[len(burst) - len(lost_events):]
                   and len(burst) - len(lost_events) == 65,
                   '%d events during the reset, %d lost' % (len(burst), len(lost_events)))
    held = checker.marks('held')
    checker.result('record held behind the loss record', any(release_time < t < release_time + 1000000 for t, _ in held),
                   '%d held' % len(held))
    ok = (loss.get('kind') == 'loss' and loss.get('cause') == 2 and
          (loss['orders'], loss['exceptions'], loss['events'], loss['others']) ==
          (counts['order'], counts['exception'], len(lost_events), 0))
    ok = ok and (loss['now'] - loss['time']) & MASK48 < 40
    checker.result('core loss record', ok, 'first record after the reset: %s' % {
        k: loss.get(k) for k in ('kind', 'cause', 'orders', 'exceptions', 'events', 'others')})

    # the batcher's own records lost with the cut frame
    checker.check_wire(loss_cause=2, after_time=release_time)
    imported = {'order': loss.get('orders', 0), 'exception': loss.get('exceptions', 0),
                'event': loss.get('events', 0)}
    checker.check_counters(lost_extra=imported)


def scenario_fold(checker):
    highs = [t for t, v in checker.marks('level_high') if v == 1]
    lows = [t for t, v in checker.marks('level_low') if v == 1]
    checker.check_frames()
    checker.check_wire()
    missing = checker.missing
    exceptions = [i for i, (entry, record) in enumerate(checker.expected) if record['kind'] == 'exception']
    run_ok = bool(missing) and all(checker.expected[i][1]['kind'] == 'exception' for i in missing)
    if run_ok:
        start = exceptions.index(missing[0])
        run_ok = exceptions[start:start + len(missing)] == missing
    first_time = checker.expected[missing[0]][0]['time'] if missing else 0
    # the record stage decides twelve core cycles after the session result
    checker.result('exceptions folded', run_ok and highs and first_time + 12 * 13334 >= highs[0],
                   '%d folded, first at %d, high mark at %s' % (len(missing), first_time, highs[:1]))
    summaries = [(i, r) for i, r in enumerate(checker.written) if r['kind'] == 'summary']
    folded = [0] * 4
    for index in missing:
        folded[checker.expected[index][1]['gateway']] += 1
    ok = len(summaries) == 1
    if ok:
        position, summary = summaries[0]
        ok = [summary['g%d' % g] for g in range(4)] == folded
        ok = ok and any(t <= summary['write_time'] for t in lows if t > highs[0])
        last_folded = checker.expected[missing[-1]][0]['time']
        later = [r for r in checker.written[position + 1:] if r['kind'] == 'exception']
        earlier = [r for r in checker.written[:position] if r['kind'] == 'exception']
        ok = ok and summary['write_time'] > last_folded and len(later) + len(earlier) + len(missing) == len(exceptions)
        ok = ok and len(later) >= 8
    checker.result('summary record', ok, '%d summaries, folded per gateway %s, reported %s' % (
        len(summaries), folded, [summaries[0][1]['g%d' % g] for g in range(4)] if summaries else None))
    orders = sum(1 for r in checker.written if r['kind'] == 'order')
    checker.result('orders never held back', all(checker.expected[i][1]['kind'] != 'order' for i in missing),
                   '%d orders written' % orders)
    checker.check_counters()


def scenario_rate(checker):
    checker.check_frames()
    checker.check_wire()
    checker.result('no message lost', not checker.missing)
    full = [b for b in checker.batches if b['count'] == checker.spec['max_records']]
    partial = [b for b in checker.batches if b['count'] != checker.spec['max_records']]
    checker.result('full batches', len(partial) <= 1 and (not partial or partial[0] is checker.batches[-1]),
                   '%d full, %d partial' % (len(full), len(partial)))
    start = full[0]['frame']['start']
    end = full[-1]['frame']['start']
    carried = sum(b['count'] for b in full[:-1])
    wire_ps = sum((b['length'] + 8 + 12) * TICK_PS for b in full[:-1])
    rate = carried / ((end - start) * 1e-12)
    utilisation = wire_ps / (end - start)
    stream = checker.marks('stream_start')[0][0], checker.marks('stream_end')[0][0]
    offered = sum(1 for s in checker.log['S'] if stream[0] <= s['time'] <= stream[1]) / ((stream[1] - stream[0]) * 1e-12)
    print('export rate %.3f M records/s over %d full batches (offered %.3f M/s), wire utilisation %.1f %%' % (
        rate / 1e6, len(full), offered / 1e6, 100 * utilisation))
    checker.result('sustained rate', len(checker.wire) >= 2000 and rate >= 0.99 * offered and offered >= 5.9e6,
                   '%.3f M/s for %d records' % (rate / 1e6, len(checker.wire)))
    highs = [t for t, v in checker.marks('level_high') if v == 1]
    checker.result('no backlog above the high mark', not highs)
    checker.check_counters()


def scenario_flush(checker):
    checker.check_frames()
    checker.check_wire()
    flushes = sorted(checker.marks('flush'))
    first_write = {}
    index = 0
    for batch in checker.batches:
        first_write[batch['number']] = checker.written[index]['write_time']
        index += batch['count']
    ok = bool(checker.batches)
    details = []
    for batch in checker.batches:
        written = first_write[batch['number']]
        ticks = [v for t, v in flushes if t <= written][-1]
        wait = batch['frame']['start'] - written
        details.append('%d/%d' % (batch['count'], wait // 1000))
        if not ticks * TICK_PS <= wait <= ticks * TICK_PS + 400000 or batch['count'] >= checker.spec['max_records']:
            ok = False
    checker.result('flush on time', ok, 'records/ns from first write to frame: %s' % ' '.join(details))
    checker.check_counters()


def scenario_response(checker):
    checker.check_frames()
    checker.check_wire()
    checker.check_others()
    checker.check_gone()
    checker.result('no message lost', not checker.missing)
    checker.check_counters()


def scenario_link(checker):
    down = next(t for t, v in checker.marks('link') if v == 0)
    up = next(t for t, v in checker.marks('link') if v == 1)
    checker.check_frames()
    across = [f for f in checker.log['F'] if f['start'] < down < f['end']]
    finished = bool(across) and any(b['frame'] is across[0] for b in checker.batches)
    checker.result('frame on the wire finished', finished, '%d frames across the loss' % len(across))
    started = [f for f in checker.log['F'] if down + 50000 < f['start'] < up]
    checker.result('nothing sent without a link', not started, '%d frames started' % len(started))
    checker.check_others(dropped_between=(down, up))
    checker.check_gone(dropped_between=(down, up))
    checker.check_wire(loss_cause=1, after_time=up)
    # records still crossing the FIFO when the link returns may be sent
    written_down = [r for r in checker.written if down < r['write_time'] < up - 300000]
    dropped = set(r['value'] for r in checker.dropped)
    checker.result('records lost while down', bool(written_down) and all(r['value'] in dropped for r in written_down),
                   '%d written while down, %d dropped' % (len(written_down), len(checker.dropped)))
    checker.result('no message lost in the core', not checker.missing)
    loss_time = checker.inserted['time'] if checker.inserted else 0
    checker.check_counters()
    checker.result('loss record time', checker.inserted is not None and 0 <= (loss_time - (
        checker.written[0]['now'] + (up - checker.written[0]['write_time']) // TICK_PS)) & MASK48 < 20,
        'time %d' % loss_time)


def scenario_stop(checker):
    stop = next(t for t, v in checker.marks('stop') if v == 1)
    up = next(t for t, v in checker.marks('link') if v == 1)
    stopped = [t for t, v in checker.marks('stopped') if v == 1]
    checker.check_frames()
    across = [f for f in checker.log['F'] if f['start'] < stop < f['end']]
    finished = bool(across) and any(b['frame'] is across[0] for b in checker.batches)
    checker.result('frame on the wire at the stop finished', finished, '%d frames across the stop' % len(across))
    started = [f for f in checker.log['F'] if stop + 50000 < f['start'] < up]
    checker.result('nothing sent after the stop', not started, '%d frames started' % len(started))
    last_end = max(f['end'] for f in checker.log['F'] if f['start'] < stop + 50000)
    checker.result('stop reported once the frame has ended', len(stopped) == 1 and
                   last_end <= stopped[0] <= last_end + 500000,
                   'last frame ended at %d, stop reported at %s' % (last_end, stopped))
    checker.check_others(dropped_between=(stop, up))
    checker.check_gone(dropped_between=(stop, up))
    checker.check_wire(loss_cause=1, after_time=up)
    checker.result('no message lost in the core', not checker.missing)
    checker.check_counters()


def scenario_cut(checker):
    resets = checker.marks('stamp_rst')
    assert_time = next(t for t, v in resets if v == 1)
    release_time = next(t for t, v in resets if v == 0)
    checker.check_frames()
    checker.check_wire()
    window = (assert_time - 5000000, release_time)
    cut = [p for p in checker.log['P'] if window[0] <= p['time'] <= window[1]]
    checker.result('response cut by a stamp reset', len(cut) == 1, '%d responses cut' % len(cut))
    checker.check_others(dropped_between=window)
    checker.check_gone(dropped_between=window)
    checker.result('no message lost', not checker.missing)
    checker.check_counters()


def main():
    parser = argparse.ArgumentParser(description='Check an export path simulation log.')
    parser.add_argument('--spec', required=True)
    parser.add_argument('--defines', required=True)
    parser.add_argument('log')
    arguments = parser.parse_args()
    sys.exit(run(arguments.spec, arguments.defines, arguments.log))


if __name__ == '__main__':
    main()
