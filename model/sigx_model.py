import sys

import numpy as np


COUNTERS = [
    (0x10, 'PKT_ACCEPTED'),
    (0x14, 'PKT_HDR_ERR'),
    (0x18, 'PKT_LEN_ERR'),
    (0x1C, 'PKT_DISABLED'),
    (0x20, 'COPY_DROP'),
    (0x24, 'SEQ_DROP'),
    (0x28, 'BLK_UNFINISHED'),
    (0x2C, 'CRC_FAIL_COMMON'),
    (0x30, 'CRC_FAIL_USER'),
    (0x34, 'BLK_DECODED'),
    (0x38, 'REC_SENT'),
]

CTRL_DEFAULT = 0x00000003
RADIO_EN_DEFAULT = 0x000000FF

HE = 0
EHT = 1

HE_OFDMA = 0
HE_COMPRESSED = 1
EHT_OFDMA = 0
EHT_SU = 1
EHT_NON_OFDMA = 2

KIND_COMMON1 = 0
KIND_COMMON2 = 1
KIND_USER = 2
KIND_FIRST = 3


# symbol parameters

SUBCARRIER_BITS = {
    (HE, 0): 1, (HE, 1): 2, (HE, 2): 2, (HE, 3): 4, (HE, 4): 4, (HE, 5): 6,
    (EHT, 0): 1, (EHT, 1): 2, (EHT, 3): 4, (EHT, 15): 1,
}

CODE_RATE = {
    (HE, 0): (1, 2), (HE, 1): (1, 2), (HE, 2): (3, 4), (HE, 3): (1, 2), (HE, 4): (3, 4), (HE, 5): (2, 3),
    (EHT, 0): (1, 2), (EHT, 1): (1, 2), (EHT, 3): (1, 2), (EHT, 15): (1, 2),
}


class Shape:
    def __init__(self, fmt, mcs, dcm):
        self.bits_per_subcarrier = SUBCARRIER_BITS[fmt, mcs]
        self.rate = CODE_RATE[fmt, mcs]
        self.dual = bool(dcm) or (fmt == EHT and mcs == 15)
        self.soft_bits = 52 * self.bits_per_subcarrier
        self.coded_bits = self.soft_bits // 2 if self.dual else self.soft_bits
        self.rows = self.coded_bits // 13
        self.steps = self.coded_bits * self.rate[0] // self.rate[1]
        self.beats = (self.soft_bits + 15) // 16
        self.positions = interleaver_positions(self.coded_bits, self.bits_per_subcarrier)


_shapes = {}


def symbol_shape(fmt, mcs, dcm):
    key = (fmt, mcs, dcm)
    if key not in _shapes:
        _shapes[key] = Shape(fmt, mcs, dcm)
    return _shapes[key]


def interleaver_positions(coded_bits, bits_per_subcarrier):
    rows = coded_bits // 13
    s = max(1, bits_per_subcarrier // 2)
    positions = []
    for k in range(coded_bits):
        i = rows * (k % 13) + k // 13
        j = s * (i // s) + (i + coded_bits - (13 * i) // coded_bits) % s
        positions.append(j)
    return positions


def saturate(value):
    return max(-31, min(31, value))


def channel_count(fmt, bw, mode):
    if fmt == HE:
        return 1 if bw == 0 else 2
    if mode == EHT_OFDMA:
        return [1, 2, 2, 4, 8][bw]
    if mode == EHT_SU:
        return 1
    return 1 if bw == 0 else 2


# header

def parse_header(data):
    return {
        'radio': data & 7,
        'fmt': (data >> 3) & 1,
        'bw': (data >> 4) & 7,
        'mode': (data >> 7) & 3,
        'cc': (data >> 9) & 7,
        'last_copy': (data >> 12) & 1,
        'symbol': (data >> 13) & 31,
        'last_symbol': (data >> 18) & 1,
        'mcs': (data >> 19) & 15,
        'dcm': (data >> 23) & 1,
        'ucount': (data >> 24) & 7,
        'ts': (data >> 32) & 0xFFFFFFFF,
        'identity': data & ~((1 << 12) | (0x1F << 27)) & 0xFFFFFFFFFFFFFFFF,
    }


def header_valid(h):
    if h['fmt'] == HE:
        if h['bw'] > 3 or h['mode'] > 1 or h['mcs'] > 5:
            return False
        if h['dcm'] and h['mcs'] not in (0, 1, 3, 4):
            return False
    else:
        if h['bw'] > 4 or h['mode'] > 2 or h['mcs'] not in (0, 1, 3, 15):
            return False
        if h['dcm']:
            return False
    return h['cc'] < channel_count(h['fmt'], h['bw'], h['mode'])


# coding chain

def depuncture(coded, rate):
    steps = []
    if rate == (1, 2):
        for t in range(0, len(coded), 2):
            steps.append((coded[t], coded[t + 1]))
    elif rate == (2, 3):
        for t in range(0, len(coded), 3):
            steps.append((coded[t], coded[t + 1]))
            steps.append((coded[t + 2], 0))
    else:
        for t in range(0, len(coded), 4):
            steps.append((coded[t], coded[t + 1]))
            steps.append((coded[t + 2], 0))
            steps.append((0, coded[t + 3]))
    return steps


def symbol_steps(copy_sum, shape):
    if shape.dual:
        half = shape.soft_bits // 2
        combined = [saturate(copy_sum[m] + copy_sum[m + half]) for m in range(shape.coded_bits)]
    else:
        combined = copy_sum
    coded = [combined[j] for j in shape.positions]
    return depuncture(coded, shape.rate)


# viterbi decoder

_next_state = np.arange(64)
_pred0 = (_next_state & 31) << 1
_pred1 = _pred0 | 1


def _branch_signs(pred):
    x = _next_state >> 5
    a = x ^ ((pred >> 4) & 1) ^ ((pred >> 3) & 1) ^ ((pred >> 1) & 1) ^ (pred & 1)
    b = x ^ ((pred >> 5) & 1) ^ ((pred >> 4) & 1) ^ ((pred >> 3) & 1) ^ (pred & 1)
    return (2 * a - 1).astype(np.int64), (2 * b - 1).astype(np.int64)


_sign_a0, _sign_b0 = _branch_signs(_pred0)
_sign_a1, _sign_b1 = _branch_signs(_pred1)


def viterbi_decode(blocks):
    # blocks of one length, each a list of (a, b) steps
    soft = np.array(blocks, dtype=np.int64)
    count, length = soft.shape[0], soft.shape[1]
    metrics = np.zeros((count, 64), dtype=np.int64)
    decisions = np.zeros((length, count, 64), dtype=np.int64)
    for t in range(length):
        a = soft[:, t, 0:1]
        b = soft[:, t, 1:2]
        candidate0 = (metrics[:, _pred0] + _sign_a0 * a + _sign_b0 * b) & 2047
        if t < 6:
            metrics = candidate0
            continue
        candidate1 = (metrics[:, _pred1] + _sign_a1 * a + _sign_b1 * b) & 2047
        difference = (candidate1 - candidate0) & 2047
        take = (difference != 0) & (difference < 1024)
        decisions[t] = take
        metrics = np.where(take, candidate1, candidate0)

    state = np.zeros(count, dtype=np.int64)
    bits = np.zeros((count, length), dtype=np.int64)
    rows = np.arange(count)
    for t in range(length - 1, -1, -1):
        bits[:, t] = state >> 5
        state = ((state & 31) << 1) | decisions[t, rows, state]
    return [list(map(int, row)) for row in bits]


def decode_all(blocks):
    results = [None] * len(blocks)
    by_length = {}
    for number, block in enumerate(blocks):
        by_length.setdefault(len(block), []).append(number)
    for numbers in by_length.values():
        decoded = viterbi_decode([blocks[n] for n in numbers])
        for n, bits in zip(numbers, decoded):
            results[n] = bits
    return results


# crc

def crc4(bits):
    register = [1] * 8
    for bit in bits:
        feedback = bit ^ register[7]
        register = [feedback, register[0] ^ feedback, register[1] ^ feedback] + register[2:7]
    return [1 - register[7], 1 - register[6], 1 - register[5], 1 - register[4]]


def field(bits, start, width):
    value = 0
    for i in range(width):
        value |= bits[start + i] << i
    return value


# ru allocation

# small multiple RUs: size code, MRU number less one and the 26-tone positions taken
SMALL_MRUS = {
    'a': (8, 0, 3),
    'b': (8, 1, 3),
    'c': (8, 2, 3),
    'A': (9, 0, 5),
    'B': (9, 1, 5),
}


def _walk(pattern, y=0, z=0):
    rus = []
    position = 0
    for token in pattern.split():
        if token == '-':
            position += 1
            continue
        if token in SMALL_MRUS:
            size, number, width = SMALL_MRUS[token]
            rus.append((size, number, 1))
            position += width
            continue
        users = 1
        if token.endswith('y'):
            users = y + 1
            token = token[:-1]
        elif token.endswith('z'):
            users = z + 1
            token = token[:-1]
        if token == '26':
            rus.append((0, position, users))
            position += 1
        elif token == '52':
            rus.append((1, position // 2 if position < 4 else (position - 1) // 2, users))
            position += 2
        else:
            rus.append((2, 0 if position == 0 else 1, users))
            position += 4
    return rus


def _small_pattern(code):
    tokens = ['52' if code & 8 else '26 26', '52' if code & 4 else '26 26', '26',
              '52' if code & 2 else '26 26', '52' if code & 1 else '26 26']
    return ' '.join(tokens)


HE_PATTERNS = [
    (16, 23, '52 52 - 106y'),
    (24, 31, '106y - 52 52'),
    (32, 39, '26 26 26 26 26 106y'),
    (40, 47, '26 26 52 26 106y'),
    (48, 55, '52 26 26 26 106y'),
    (56, 63, '52 52 26 106y'),
    (64, 71, '106y 26 26 26 26 26'),
    (72, 79, '106y 26 26 26 52'),
    (80, 87, '106y 26 52 26 26'),
    (88, 95, '106y 26 52 52'),
]

EHT_PATTERNS = {
    16: '26 26 26 26 26 106',
    17: '26 26 52 26 106',
    18: '52 26 26 26 106',
    19: '52 52 26 106',
    20: '106 26 26 26 26 26',
    21: '106 26 26 26 52',
    22: '106 26 52 26 26',
    23: '106 26 52 52',
    24: '52 52 - 52 52',
    25: '106 26 106',
    32: '26 26 26 26 26 c 26',
    33: '26 26 52 26 c 26',
    34: '52 26 26 26 c 26',
    35: '52 52 26 c 26',
    36: '26 a 26 26 26 26 26',
    37: '26 a 26 26 26 52',
    38: '26 a 26 52 26 26',
    39: '26 a 26 52 52',
    40: '26 26 26 26 B',
    41: '26 26 52 B',
    42: '52 26 26 B',
    43: '52 52 B',
    44: 'A 26 26 26 26',
    45: 'A 26 26 52',
    46: 'A 52 26 26',
    47: 'A 52 52',
    48: 'A 106',
    49: 'A c 26',
    50: '106 B',
    51: '26 a B',
    52: '106 26 c 26',
    53: '26 a 26 106',
    54: '26 a 26 c 26',
    55: '52 b 52 52',
}

# large multiple RUs: first code, size code; the MRU number follows in bits 4:3 (5:3 for 3x996+484)
LARGE_MRUS = [(96, 10), (128, 11), (160, 14), (192, 15)]


def he_rus(code):
    if code < 16:
        return _walk(_small_pattern(code))
    for low, high, pattern in HE_PATTERNS:
        if low <= code <= high:
            return _walk(pattern, y=code & 7)
    if 96 <= code <= 111:
        return _walk('106y - 106z', y=(code >> 2) & 3, z=code & 3)
    if code == 112:
        return _walk('52 52 - 52 52')
    if 113 <= code <= 115:
        return []
    if 128 <= code <= 191:
        return _walk('106y 26 106z', y=(code >> 3) & 7, z=code & 7)
    if 192 <= code <= 223:
        return [(3 + (code - 192) // 8, 0, (code & 7) + 1)]
    return None


def eht_rus(code):
    if code < 16:
        return _walk(_small_pattern(code))
    if code in EHT_PATTERNS:
        return _walk(EHT_PATTERNS[code])
    if 26 <= code <= 30:
        return []
    if 64 <= code <= 95:
        return [(3 + (code - 64) // 8, 0, (code & 7) + 1)]
    if 96 <= code <= 255:
        first, size = [entry for entry in LARGE_MRUS if entry[0] <= code][-1]
        return [(size, (code - first) >> 3, (code & 7) + 1)]
    return None


def ru_index(size, position, n):
    segment, offset = n // 4, n % 4
    if size == 0:
        return 37 * segment + 9 * offset + position + 1 + (1 if offset >= 2 else 0)
    if size == 1:
        return 4 * n + position + 1
    if size == 2:
        return 2 * n + position + 1
    if size == 3:
        return n + 1
    if size == 4:
        return n // 2 + 1
    if size == 5:
        return n // 4 + 1
    if size == 6:
        return n // 8 + 1
    if size == 8:
        return 3 * n + position + 1
    if size == 9:
        return 2 * n + position + 1
    if size == 10:
        return 4 * (n // 4) + position + 1
    if size == 11:
        return 4 * (n // 8) + position + 1
    if size in (14, 15):
        return position + 1
    return 1


# block plan

def block_plan(fmt, bw, mode):
    if fmt == HE:
        pair, single = 52, 31
        if mode == HE_COMPRESSED:
            commons = []
        else:
            commons = [(KIND_COMMON1, [18, 18, 27, 43][bw])]
    else:
        pair, single = 54, 32
        if mode == EHT_OFDMA:
            commons = [(KIND_COMMON1, [36, 36, 45, 45, 45][bw])]
            if bw == 3:
                commons.append((KIND_COMMON2, 28))
            elif bw == 4:
                commons.append((KIND_COMMON2, 64))
        else:
            commons = [(KIND_FIRST, 52)]
    return commons, pair, single


def split_users(total, bw, cc):
    if bw == 0:
        return total if cc == 0 else 0
    return (total + 1) // 2 if cc == 0 else total // 2


class Ppdu:
    def __init__(self, header, crc_records):
        self.header = header
        self.crc_records = crc_records
        self.steps = []
        self.shape = symbol_shape(header['fmt'], header['mcs'], header['dcm'])
        self.next_symbol = 1


class SigxModel:
    def __init__(self):
        self.ctrl = CTRL_DEFAULT
        self.radio_en = RADIO_EN_DEFAULT
        self.warnings = []
        self.log = []
        self.reset()

    def reset(self):
        self.counters = {name: 0 for _, name in COUNTERS}
        self.packet = None
        self.ingress_state = 'idle'
        self.copy_sum = None
        self.queues = {}
        self.queue_steps = {}
        self.finished = []

    def configure(self, ctrl, radio_en):
        self.ctrl = ctrl
        self.radio_en = radio_en

    def warn(self, text):
        # cases must stay clear of these, because their outcome depends on timing or on a rule not yet settled
        self.warnings.append(text)

    def count(self, name, amount=1):
        self.counters[name] += amount

    # ingress

    def beat(self, tuser, tlast, data):
        if tuser:
            self._header_beat(tlast, data)
        else:
            self._payload_beat(tlast, data)

    def _header_beat(self, tlast, data):
        if self.packet is not None:
            self._length_error()
        self.ingress_state = 'idle'
        header = parse_header(data)
        if not header_valid(header):
            self.count('PKT_HDR_ERR')
            self.ingress_state = 'discard'
            return
        if not (self.ctrl & 1 and (self.radio_en >> header['radio']) & 1):
            self.count('PKT_DISABLED')
            self.ingress_state = 'discard'
            return
        self.packet = {'header': header, 'beats': []}
        if tlast:
            self._length_error()

    def _payload_beat(self, tlast, data):
        if self.packet is None:
            if self.ingress_state == 'idle':
                self.count('PKT_LEN_ERR')
                self.ingress_state = 'stray'
            return
        packet = self.packet
        packet['beats'].append(data)
        expected = symbol_shape(packet['header']['fmt'], packet['header']['mcs'], packet['header']['dcm']).beats
        received = len(packet['beats'])
        if received < expected:
            if tlast:
                self._length_error()
            return
        if not tlast:
            self._length_error()
            return
        self.packet = None
        self.count('PKT_ACCEPTED')
        self._combine(packet)

    def _length_error(self):
        self.packet = None
        self.count('PKT_LEN_ERR')
        if self.copy_sum is not None:
            self.count('COPY_DROP')
            self.copy_sum = None

    # copy combining

    def _combine(self, packet):
        header = packet['header']
        shape = symbol_shape(header['fmt'], header['mcs'], header['dcm'])
        soft = []
        for j in range(shape.soft_bits):
            nibble = (packet['beats'][j // 16] >> (4 * (j % 16))) & 15
            soft.append(nibble - 16 if nibble >= 8 else nibble)
        if self.copy_sum is not None and self.copy_sum['identity'] != header['identity']:
            self.count('COPY_DROP')
            self.copy_sum = None
        if self.copy_sum is None:
            self.copy_sum = {'identity': header['identity'], 'soft': soft}
        else:
            total = self.copy_sum['soft']
            self.copy_sum['soft'] = [saturate(total[m] + soft[m]) for m in range(shape.soft_bits)]
        if header['last_copy']:
            closed = self.copy_sum['soft']
            self.copy_sum = None
            self._symbol(header, symbol_steps(closed, shape))

    # symbol sequence

    def _symbol(self, header, steps):
        queue = header['radio'] * 8 + header['cc']
        ppdu = self.queues.get(queue)
        if ppdu is not None:
            first = ppdu.header
            same = all(header[key] == first[key] for key in ('ts', 'fmt', 'bw', 'mode', 'mcs', 'dcm'))
            if header['symbol'] == ppdu.next_symbol and same:
                if header['ucount'] != first['ucount']:
                    self.warn('user count changes within a ppdu')
                self._append(queue, ppdu, header, steps)
                return
            self.queues[queue] = None
            self._end(queue, ppdu, aborted=True)
            if header['symbol'] != 0:
                self.count('SEQ_DROP')
                return
        elif header['symbol'] != 0:
            self.count('SEQ_DROP')
            return
        ppdu = Ppdu(header, bool(self.ctrl & 2))
        self.queues[queue] = ppdu
        self._append(queue, ppdu, header, steps)

    def _append(self, queue, ppdu, header, steps):
        ppdu.steps.extend(steps)
        ppdu.next_symbol = header['symbol'] + 1
        if header['last_symbol']:
            self.queues[queue] = None
            self._end(queue, ppdu, aborted=False)

    def _end(self, queue, ppdu, aborted):
        self.finished.append((queue, ppdu, aborted))

    # decoding, parsing and records

    def end_segment(self):
        for queue, ppdu in self.queues.items():
            if ppdu is not None:
                self.warn('ppdu open on queue %d at the end of a segment' % queue)
        if self.packet is not None:
            self.warn('packet open at the end of a segment')
        if self.copy_sum is not None:
            self.warn('copy sum open at the end of a segment')

        plans = [self._plan_commons(queue, ppdu, aborted) for queue, ppdu, aborted in self.finished]
        common_blocks = [block for plan in plans for block in plan['commons'] if plan['complete']]
        decoded = decode_all([block['soft'] for block in common_blocks])
        for block, bits in zip(common_blocks, decoded):
            block['bits'] = bits

        for plan in plans:
            self._plan_users(plan)
        user_blocks = [block for plan in plans for block in plan['users']]
        decoded = decode_all([block['soft'] for block in user_blocks])
        for block, bits in zip(user_blocks, decoded):
            block['bits'] = bits

        records = []
        for plan in plans:
            records.extend(self._records(plan))
        self.finished = []
        self.count('REC_SENT', len(records))
        return records

    def counter_values(self):
        return [(offset, self.counters[name] & 0xFFFF) for offset, name in COUNTERS]

    def _plan_commons(self, queue, ppdu, aborted):
        header = ppdu.header
        commons, pair, single = block_plan(header['fmt'], header['bw'], header['mode'])
        total = len(ppdu.steps)
        plan = {'queue': queue, 'ppdu': ppdu, 'aborted': aborted, 'pair': pair, 'single': single,
                'commons': [], 'users': [], 'complete': True, 'total': total}
        start = 0
        for kind, length in commons:
            arrived = max(0, min(length, total - start))
            plan['commons'].append({'kind': kind, 'start': start, 'length': length, 'arrived': arrived,
                                    'soft': ppdu.steps[start:start + length]})
            start += length
        plan['user_start'] = start
        short = [block for block in plan['commons'] if block['arrived'] < block['length']]
        if short:
            plan['complete'] = False
            if short[0] is not plan['commons'][0]:
                self.warn('second common block unfinished after a complete first one (queue %d)' % queue)
            for block in short:
                if block['arrived'] > 0:
                    self.count('BLK_UNFINISHED')
                elif not aborted:
                    self.warn('common block without steps in a closed ppdu (queue %d)' % queue)
        return plan

    def _common_count(self, plan):
        header = plan['ppdu'].header
        fmt, bw, mode, cc = header['fmt'], header['bw'], header['mode'], header['cc']
        valid = True
        subfields = []
        center = 0
        total_users = None
        first_user = None
        unresolved = False
        for block in plan['commons']:
            bits = block['bits']
            kind = block['kind']
            if kind == KIND_FIRST:
                data_length = 42
            elif fmt == HE:
                count = [1, 1, 2, 4][bw]
                data_length = 8 * count + (1 if bw >= 2 else 0)
            elif kind == KIND_COMMON1:
                data_length = 17 + 9 * (1 if bw <= 1 else 2)
            else:
                data_length = 9 * (2 if bw == 3 else 6)
            block['crc_ok'] = crc4(bits[:data_length]) == bits[data_length:data_length + 4]
            good = block['crc_ok']
            if good and kind == KIND_FIRST:
                total_users = field(bits, 17, 3) + 1
                first_user = field(bits, 20, 22)
            elif good:
                if fmt == HE:
                    codes = [field(bits, 8 * i, 8) for i in range([1, 1, 2, 4][bw])]
                    if bw >= 2:
                        center = bits[8 * len(codes)]
                    resolved = all(he_rus(code) is not None for code in codes)
                else:
                    offset = 17 if kind == KIND_COMMON1 else 0
                    count = (data_length - offset) // 9
                    codes = [field(bits, offset + 9 * i, 9) for i in range(count)]
                    resolved = all(eht_rus(code) is not None for code in codes)
                subfields.extend(codes)
                if not resolved:
                    unresolved = True
            if not good:
                self.count('CRC_FAIL_COMMON')
                valid = False
        if valid and unresolved:
            self.count('CRC_FAIL_COMMON')
            valid = False
        plan['valid'] = valid
        if not valid:
            return
        if fmt == HE and mode == HE_COMPRESSED:
            total = header['ucount'] + 1
            plan['count'] = split_users(total, bw, cc)
            plan['map'] = self._full_map(plan, total)
            plan['user_fields_in_blocks'] = plan['count']
        elif fmt == EHT and mode == EHT_SU:
            plan['count'] = 1
            plan['map'] = self._full_map(plan, 1)
            plan['first_user'] = first_user
            plan['user_fields_in_blocks'] = 0
        elif fmt == EHT and mode == EHT_NON_OFDMA:
            plan['count'] = split_users(total_users, bw, cc)
            plan['map'] = self._full_map(plan, total_users)
            if plan['count'] == 0:
                self.warn('non-ofdma content channel with no user field (queue %d)' % plan['queue'])
            else:
                plan['first_user'] = first_user
            plan['user_fields_in_blocks'] = max(plan['count'] - 1, 0)
        else:
            plan['map'] = self._ofdma_map(fmt, bw, cc, subfields, center)
            plan['count'] = len(plan['map'])
            plan['user_fields_in_blocks'] = plan['count']

    def _full_map(self, plan, total):
        header = plan['ppdu'].header
        size = 3 + header['bw']
        base = 0 if header['cc'] == 0 else (total + 1) // 2
        return [(size, 1, base + u, total - 1) for u in range(total)]

    def _ofdma_map(self, fmt, bw, cc, subfields, center):
        entries = []
        for i, code in enumerate(subfields):
            n = 2 * i + (cc % 2)
            rus = he_rus(code) if fmt == HE else eht_rus(code)
            for size, position, users in rus:
                index = ru_index(size, position, n)
                for u in range(users):
                    entries.append((size, index, u, users - 1))
            if fmt == HE and center:
                if bw == 2 and cc == 0 and i == 0:
                    entries.append((0, 19, 0, 0))
                elif bw == 3 and cc == 0 and i == 0:
                    entries.append((0, 19, 0, 0))
                elif bw == 3 and cc == 1 and i == 2:
                    entries.append((0, 37 + 19, 0, 0))
        return entries

    def _plan_users(self, plan):
        plan['valid'] = False
        if not plan['complete']:
            return
        self._common_count(plan)
        ppdu = plan['ppdu']
        total = plan['total']
        start = plan['user_start']
        pair, single = plan['pair'], plan['single']

        if not plan['valid']:
            return

        fields = plan['user_fields_in_blocks']
        blocks = (fields + 1) // 2
        for b in range(blocks):
            begin = start + b * pair
            length = single if (b == blocks - 1 and fields % 2) else pair
            arrived = total - begin
            if arrived >= length:
                users = [1 + 2 * b, 2 + 2 * b] if plan.get('first_user') is not None else [2 * b, 2 * b + 1]
                if length == single:
                    users = users[:1]
                plan['users'].append({'index': b, 'start': begin, 'length': length, 'users': users,
                                      'soft': ppdu.steps[begin:begin + length]})
            elif arrived > 0:
                self.count('BLK_UNFINISHED')
            elif not plan['aborted']:
                self.warn('user block beyond the end of a closed ppdu (queue %d)' % plan['queue'])

    def _chunk(self, ppdu, position):
        symbol = position // ppdu.shape.steps
        return (position - symbol * ppdu.shape.steps) // 8

    def _record(self, header, kind, crc_ok=0, user=0, entry=(0, 0, 0, 0), user_field=0, width=22):
        size, index, position, ru_users = entry
        value = header['ts'] << 96
        value |= header['radio'] << 93
        value |= header['fmt'] << 92
        value |= header['bw'] << 89
        value |= header['mode'] << 87
        value |= header['cc'] << 84
        value |= kind << 83
        if kind == 0:
            value |= crc_ok << 82
            value |= user << 75
            value |= size << 71
            value |= index << 63
            value |= position << 60
            value |= (1 if ru_users > 0 else 0) << 59
            value |= ru_users << 56
            value |= (user_field & 0x7FF) << 45
            value |= (user_field & ((1 << width) - 1)) << 23
        return value

    def _records(self, plan):
        queue = plan['queue']
        ppdu = plan['ppdu']
        header = ppdu.header
        steps = self.queue_steps.get(queue, 0)
        records = []
        entry_log = {'queue': queue, 'ts': header['ts'], 'radio': header['radio'], 'cc': header['cc'],
                     'aborted': plan['aborted'], 'complete': plan['complete'], 'valid': plan['valid'],
                     'count': plan.get('count'), 'commons': [], 'users': [], 'records': records, 'blocks': []}
        self.log.append(entry_log)
        if not plan['complete']:
            return records

        for block in plan['commons']:
            steps += block['length']
            self.count('BLK_DECODED')
            entry_log['commons'].append((block['kind'], block['length'], block['crc_ok']))
            entry_log['blocks'].append((block['start'], block['soft'], block['bits']))
        common_end = plan['commons'][-1] if plan['commons'] else None

        if not plan['valid']:
            self.queue_steps[queue] = steps
            last = common_end['start'] + common_end['length'] - 1
            records.append((queue, 1, self._record(header, 1), steps, self._chunk(ppdu, last), common_end['length']))
            return records

        count = plan['count']
        width = 21 if header['fmt'] == HE else 22
        if plan.get('first_user') is not None:
            last = common_end['start'] + common_end['length'] - 1
            records.append((queue, 1 if count == 1 else 0,
                            self._record(header, 0, 1, 0, plan['map'][0], plan['first_user'], width),
                            steps, self._chunk(ppdu, last), common_end['length']))
            entry_log['users'].append((0, 'first', True, [plan['first_user']]))

        for block in plan['users']:
            bits = block['bits']
            data_length = width * len(block['users'])
            crc_ok = crc4(bits[:data_length]) == bits[data_length:data_length + 4]
            steps += block['length']
            self.count('BLK_DECODED')
            if not crc_ok:
                self.count('CRC_FAIL_USER')
            fields = [field(bits, width * i, width) for i in range(len(block['users']))]
            entry_log['users'].append((block['index'], block['length'], crc_ok, fields))
            entry_log['blocks'].append((block['start'], block['soft'], bits))
            if not crc_ok and not ppdu.crc_records:
                continue
            last = block['start'] + block['length'] - 1
            for user, user_field in zip(block['users'], fields):
                records.append((queue, 1 if user == count - 1 else 0,
                                self._record(header, 0, 1 if crc_ok else 0, user, plan['map'][user], user_field, width),
                                steps, self._chunk(ppdu, last), block['length']))
        self.queue_steps[queue] = steps
        return records


def latency(chunk, length, dcm=False, merged=False):
    # the stages of the latency table, for a lone block into an idle design
    ingress = 1
    combine = 1 + 2 + chunk + (1 if dcm else 0)
    # the read-back of a row begun by an earlier symbol starts with the symbol's first chunk
    buffer = 2 + 3 + (max(0, 3 - chunk) if merged else 0)
    read = 4
    decode = 2 * length + 2 + (5 if length > 32 else 0)
    back = 1 + 2 + 4 + 4
    return ingress + combine + buffer + read + decode + back


def run_stimulus(lines, resets=(), model=None):
    model = model or SigxModel()
    segments = []
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0] == '#':
            continue
        if words[0] == 'S':
            if current is not None:
                current['records'] = model.end_segment()
                current['counters'] = model.counter_values()
            number = int(words[1])
            if number in resets:
                model.reset()
            current = {'number': number}
            segments.append(current)
        elif words[0] == 'P':
            model.configure(int(words[1], 16), int(words[2], 16))
        elif words[0] == 'B':
            model.beat(int(words[1]), int(words[2]), int(words[3], 16))
        elif words[0] == 'E':
            break
    if current is not None:
        current['records'] = model.end_segment()
        current['counters'] = model.counter_values()
    return model, segments


def main():
    with open(sys.argv[1]) as stimulus:
        model, segments = run_stimulus(stimulus.read().splitlines())
    for segment in segments:
        print('S %d exact' % segment['number'])
        for queue, last, record, steps, _, _ in segment['records']:
            print('R %d %d %032x %d' % (queue, last, record, steps))
        for offset, value in segment['counters']:
            print('K %02x %d' % (offset, value))
    print('E')
    for text in model.warnings:
        print('warning: ' + text, file=sys.stderr)


if __name__ == '__main__':
    main()
