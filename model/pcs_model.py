# ----------------------------------------------------------------------------
# pcs_model.py
# Reference model of the line and the receive PCS
# ----------------------------------------------------------------------------

MASK32 = 0xFFFFFFFF
MASK58 = (1 << 58) - 1
MASK64 = (1 << 64) - 1

MODE_100G = 0
MODE_40G = 1
MODE_QUAD = 2
MODE_OFF = 3

# Marker values {M2, M1, M0} per logical lane
MARKER_100G = [
    0x2168C1, 0x8E719D, 0xE84B59, 0x7B954D, 0x0907F5,
    0xC214DD, 0x264A9A, 0x66457B, 0x7624A0, 0xFBC968,
    0x996CFD, 0x5591B9, 0xB2B95C, 0xBDF81A, 0xCAC783,
    0xCD3635, 0x4C31C4, 0xB7D6AD, 0x2A665F, 0xE5F0C0,
]
MARKER_40G = [0x477690, 0xE6C4F0, 0x9B65C5, 0x3D79A2]

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_ORDERED = 0x4B
TERMINATE_TYPES = [0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF]

KIND_DATA = 0
KIND_START = 1
KIND_TERMINATE = 2
KIND_IDLE = 3
KIND_ORDERED = 4

# Lane word rates as fractions of core_clk
RATE_25G = (75, 128)
RATE_10G = (15, 64)


# ============================================================================
# Small helpers
# ============================================================================

def xorshift(x):
    x ^= (x << 13) & MASK32
    x ^= x >> 17
    x ^= (x << 5) & MASK32
    return x


def prng_seed(seed, tx, port):
    x = (seed * 0x9E3779B1 + tx * 0x85EBCA6B + port * 0xC2B2AE35 + 0x165667B1) & MASK32
    if x == 0:
        x = 1
    for _ in range(4):
        x = xorshift(x)
    return x


def block_hash(seq, port):
    return (((seq ^ (port << 28)) & MASK32) * 0x9E3779B1 + 0x7F4A7C15) & MASK32


def filler_bit(position, lane_id):
    # Bits ahead of a lane's first block: a mixed counter, so no header pattern repeats
    h = (position * 0x9E3779B1 + lane_id * 0x7F4A7C15) & MASK32
    h ^= h >> 15
    h = (h * 0x85EBCA6B) & MASK32
    h ^= h >> 13
    return h & 1


def data_block(payload):
    return 2 | (payload << 2)


def control_block(payload):
    return 1 | (payload << 2)


def block_kind(block):
    header = block & 3
    kind_type = (block >> 2) & 0xFF
    if header == 2:
        return KIND_DATA
    if header != 1:
        return None
    if kind_type == TYPE_START:
        return KIND_START
    if kind_type == TYPE_IDLE:
        return KIND_IDLE
    if kind_type == TYPE_ORDERED:
        return KIND_ORDERED
    if kind_type in TERMINATE_TYPES:
        return KIND_TERMINATE
    return None


def idle_block():
    return control_block(TYPE_IDLE)


def error_block():
    codes = 0
    for c in range(8):
        codes |= 0x1E << (7 * c)
    return control_block(TYPE_IDLE | (codes << 8))


def block_parity(block):
    parity = 0
    for j in range(8):
        bit = 0
        for m in range(8):
            bit ^= (block >> (j + 2 + 8 * m)) & 1
        parity |= bit << j
    parity ^= (block & 1) << 3
    parity ^= ((block >> 1) & 1) << 4
    return parity


def marker_block(lane, bip, forty):
    pattern = MARKER_40G[lane] if forty else MARKER_100G[lane]
    payload = pattern | (bip << 24) | ((~pattern & 0xFFFFFF) << 32) | ((~bip & 0xFF) << 56)
    return control_block(payload)


# ============================================================================
# Scrambler x^58 + x^39 + 1 (bit 0 of history = newest bit)
# ============================================================================

def scramble(block, history):
    payload = block >> 2
    out = 0
    for j in range(64):
        s = ((payload >> j) & 1) ^ ((history >> 38) & 1) ^ ((history >> 57) & 1)
        out |= s << j
        history = ((history << 1) | s) & MASK58
    return (block & 3) | (out << 2), history


def descramble(block, history):
    payload = block >> 2
    out = 0
    for j in range(64):
        s = (payload >> j) & 1
        out |= (s ^ ((history >> 38) & 1) ^ ((history >> 57) & 1)) << j
        history = ((history << 1) | s) & MASK58
    return (block & 3) | (out << 2), history


def scrambler_seed(seed, tx, port):
    x = prng_seed(seed, tx, port + 8)
    high = xorshift(x)
    low = xorshift(high)
    value = ((high << 32) | low) & MASK58
    return value if value else 1


# ============================================================================
# Frame source of one port
# ============================================================================

class PortSource:
    def __init__(self, seed, tx, port, stream=0):
        self.stream = stream
        self.tx = tx
        self.port = port
        self.prng = prng_seed(seed, tx, port)
        self.seq = 0
        self.frame = 0
        self.restart()

    def restart(self):
        self.state = 0
        self.count = 0
        self.characters = CharacterSource(self.stream, self.port)

    def draw(self):
        self.prng = xorshift(self.prng)
        return self.prng

    def payload56(self, seq):
        h = block_hash(seq, self.port)
        return (seq & MASK32) | (self.port << 32) | ((h >> 12) << 36)

    def next_block(self):
        # States: 0 start, 1 data, 2 terminate, 3 idles, 4 first ordered set,
        # 5 second ordered set, 6 idles after the ordered sets
        seq = self.seq
        if self.stream != 0:
            block = self.characters.next_block()
            self.seq += 1
            return block, seq, block_kind(block)
        if self.state == 0:
            self.data_count = 1 + self.draw() % 24
            self.terminate_bytes = self.draw() % 8
            self.idles_before = 1 + self.draw() % 4
            self.with_ordered = (self.draw() % 8) == 0
            self.idles_after = 1 + self.draw() % 3
            self.frame += 1
            block = control_block(TYPE_START | (self.payload56(seq) << 8))
            kind = KIND_START
            self.state = 1
            self.count = self.data_count
        elif self.state == 1:
            h = block_hash(seq, self.port)
            block = data_block((seq & MASK32) | (self.port << 32) | ((h >> 4) << 36))
            kind = KIND_DATA
            self.count -= 1
            if self.count == 0:
                self.state = 2
        elif self.state == 2:
            k = self.terminate_bytes
            data = self.payload56(seq) & ((1 << (8 * k)) - 1)
            block = control_block(TERMINATE_TYPES[k] | (data << 8))
            kind = KIND_TERMINATE
            self.state = 3
            self.count = self.idles_before
        elif self.state == 3:
            block = idle_block()
            kind = KIND_IDLE
            self.count -= 1
            if self.count == 0:
                self.state = 4 if self.with_ordered else 0
        elif self.state in (4, 5):
            block = control_block(TYPE_ORDERED | ((self.frame & 0xFFFFFF) << 8))
            kind = KIND_ORDERED
            self.state += 1
            self.count = self.idles_after
        else:
            block = idle_block()
            kind = KIND_IDLE
            self.count -= 1
            if self.count == 0:
                self.state = 0
        self.seq += 1
        return block, seq, kind


# ============================================================================
# Transmit PCS of one group (one 100G or 40G port, or four single-lane ports)
# ============================================================================

class Transmitter:
    def __init__(self, seed, tx, mode, interval, lane_map=None, stream=0):
        self.seed = seed
        self.tx = tx
        self.sources = [PortSource(seed, tx, p, stream) for p in range(4)]
        self.expected = [dict() for _ in range(4)]
        self.bip_inject = {}
        self.marker_corrupt = {}
        self.header_corrupt = {}
        self.lastbit = {}
        self.configure(mode, interval, lane_map)

    def configure(self, mode, interval, lane_map=None):
        self.mode = mode
        self.interval = interval
        self.lanes = 20 if mode == MODE_100G else 4
        if lane_map is None:
            lane_map = list(range(self.lanes))
        # lane_map[position] = PCS lane; at 100G position = 5 * tx_lane + interleave position
        self.lane_map = lane_map
        self.history = [scrambler_seed(self.seed, self.tx, p) for p in range(4)]
        for source in self.sources:
            source.restart()
        self.round = 0
        self.lane_blocks = [0] * 4
        self.bip = [0] * 20
        self.blocks = {}

    def store(self, lane, index, block):
        self.blocks[(lane, index)] = block

    def next_scrambled(self, port, lane, index):
        block, seq, kind = self.sources[port].next_block()
        scrambled, self.history[port] = scramble(block, self.history[port])
        if kind == KIND_DATA and self.header_corrupt.get(lane, 0) > 0:
            self.header_corrupt[lane] -= 1
            header = 0 if self.header_corrupt[lane] % 2 else 3
            scrambled = (scrambled & ~3) | header
            block = (block & ~3) | header
        self.expected[port][seq] = (block, kind, lane, index)
        return scrambled

    def produce_round(self):
        r = self.round
        forty = self.mode == MODE_40G
        if r % self.interval == 0:
            for lane in range(self.lanes):
                bip = self.bip[lane]
                if self.bip_inject.get(lane, 0) > 0:
                    self.bip_inject[lane] -= 1
                    bip ^= 1
                block = marker_block(lane, bip, forty)
                if self.marker_corrupt.get(lane, 0) > 0:
                    self.marker_corrupt[lane] -= 1
                    block ^= 0xFF << 2
                self.bip[lane] = block_parity(block)
                self.store(lane, r, block)
        else:
            for lane in range(self.lanes):
                block = self.next_scrambled(0, lane, r)
                self.bip[lane] ^= block_parity(block)
                self.store(lane, r, block)
        self.round += 1

    def block(self, lane, index):
        if self.mode == MODE_QUAD:
            while self.lane_blocks[lane] <= index:
                b = self.lane_blocks[lane]
                self.store(lane, b, self.next_scrambled(lane, lane, b))
                self.lane_blocks[lane] += 1
        else:
            while self.round <= index:
                self.produce_round()
        return self.blocks[(lane, index)]


# ============================================================================
# Line: eight lane inputs with skew, rate offset and valid pattern
# ============================================================================

class LineLane:
    def __init__(self, index, transmitter, position, skew_bits=0, ppm=0, ten_gig=False,
                 phase=0, start_delay=0, noise=False):
        self.index = index
        self.transmitter = transmitter
        self.position = position
        self.skew_bits = skew_bits
        self.ppm = ppm
        # 40GBASE-R lanes and 10G ports run at 10.3125 Gb/s
        self.rate = RATE_10G if ten_gig or transmitter.mode == MODE_40G else RATE_25G
        self.accumulator = phase
        self.start_delay = start_delay
        self.noise = noise
        self.drifts = []
        self.restart()

    def restart(self):
        tx = self.transmitter
        self.readers = []
        if tx.mode == MODE_100G:
            for k in range(5):
                interleave = (k - self.skew_bits) % 5
                lane = tx.lane_map[5 * self.position + interleave]
                self.readers.append([lane, (k - self.skew_bits - interleave) // 5])
        else:
            lane = tx.lane_map[self.position] if tx.mode == MODE_40G else self.position
            self.readers.append([lane, -self.skew_bits])
        if self.noise:
            for reader in self.readers:
                reader[1] = -(1 << 40)

    def valid(self, cycle):
        if self.transmitter.mode == MODE_OFF or cycle < self.start_delay:
            return False
        ppm = self.ppm
        for first, last, extra in self.drifts:
            if first <= cycle < last:
                ppm += extra
        self.accumulator += self.rate[0] * (1000000 + ppm)
        den = self.rate[1] * 1000000
        if self.accumulator >= den:
            self.accumulator -= den
            return True
        return False

    def take(self, reader, count, cycle, slot_id):
        lane, pointer = reader
        tx = self.transmitter
        bits = 0
        for n in range(count):
            p = pointer + n
            if p < 0:
                bit = filler_bit(p, slot_id)
            else:
                index, offset = divmod(p, 66)
                bit = (tx.block(lane, index) >> offset) & 1
                if offset == 65:
                    tx.lastbit[(lane, index)] = cycle
            bits |= bit << n
        reader[1] = pointer + count
        return bits

    def word(self, cycle):
        if self.transmitter.mode == MODE_100G:
            word = 0
            for k, reader in enumerate(self.readers):
                bits = self.take(reader, 8, cycle, 5 * self.index + k)
                for m in range(8):
                    word |= ((bits >> m) & 1) << (k + 5 * m)
            return word
        return self.take(self.readers[0], 40, cycle, 5 * self.index)


class Line:
    def __init__(self, lanes):
        self.lanes = lanes

    def step(self, cycle):
        valid = 0
        data = 0
        for lane in self.lanes:
            if lane is not None and lane.valid(cycle):
                valid |= 1 << lane.index
                data |= lane.word(cycle) << (40 * lane.index)
        return valid, data


# ============================================================================
# Receive reference: slot streams, block lock, marker lock, deskew, reorder
# ============================================================================

def slot_streams(words, xbar, hundred):
    """words: list of (valid, data); xbar: input lane for each group lane."""
    slots = [[] for _ in range(20)]
    for valid, data in words:
        for p in range(4):
            lane = xbar[p]
            if not (valid >> lane) & 1:
                continue
            word = (data >> (40 * lane)) & ((1 << 40) - 1)
            if hundred:
                for k in range(5):
                    slots[5 * p + k].extend((word >> (k + 5 * m)) & 1 for m in range(8))
            else:
                slots[5 * p].extend((word >> b) & 1 for b in range(40))
    return slots


def block_lock(bits):
    for start in range(len(bits) - 66 * 64):
        if all(bits[start + 66 * j] != bits[start + 66 * j + 1] for j in range(64)):
            return start
    return None


def blocks_from(bits, start):
    out = []
    for b in range(start, len(bits) - 65, 66):
        out.append(sum(bits[b + i] << i for i in range(66)))
    return out


def marker_lane(block, forty):
    patterns = MARKER_40G if forty else MARKER_100G
    payload = block >> 2
    low = payload & 0xFFFFFF
    high = (payload >> 32) & 0xFFFFFF
    if (block & 3) != 1 or high != (~low & 0xFFFFFF):
        return None
    return patterns.index(low) if low in patterns else None


def receive_port(words, xbar, mode, interval):
    """Returns the descrambled block stream of a 100G or 40G port, markers removed,
    the BIP mismatches per logical lane and the slot of each logical lane."""
    hundred = mode == MODE_100G
    forty = mode == MODE_40G
    lanes = 20 if hundred else 4
    active = range(20) if hundred else (0, 5, 10, 15)
    streams = slot_streams(words, xbar, hundred)
    per_lane = {}
    for slot in active:
        start = block_lock(streams[slot])
        blocks = blocks_from(streams[slot], start)
        first = next(i for i, b in enumerate(blocks) if marker_lane(b, forty) is not None)
        lane = marker_lane(blocks[first], forty)
        # arrival of each marker in slot bits, for matching rounds across slots
        scale = 5 if hundred else 1
        arrival = (start + 66 * first) * scale
        per_lane[lane] = (slot, blocks[first:], arrival)
    assert sorted(per_lane) == list(range(lanes)), "marker lock did not find every lane"
    latest = max(arrival for _, _, arrival in per_lane.values())
    period_bits = 66 * interval * (5 if hundred else 1)
    aligned = {}
    for lane, (slot, blocks, arrival) in per_lane.items():
        skip = 0
        while arrival + period_bits * skip < latest - period_bits // 2:
            skip += 1
        aligned[lane] = blocks[interval * skip:]
    rounds = min(len(b) for b in aligned.values())
    rounds -= rounds % interval
    stream = []
    bip_errors = [0] * lanes
    parity = [None] * lanes
    history = 0
    for r in range(rounds):
        for lane in range(lanes):
            block = aligned[lane][r]
            if r % interval == 0:
                assert marker_lane(block, forty) == lane, "marker missing in round"
                bip = (block >> 26) & 0xFF
                if parity[lane] is not None and parity[lane] != bip:
                    bip_errors[lane] += 1
                parity[lane] = block_parity(block)
                continue
            parity[lane] ^= block_parity(block)
            plain, history = descramble(block, history)
            stream.append(plain)
    slots = {lane: per_lane[lane][0] for lane in per_lane}
    return stream, bip_errors, slots


# ============================================================================
# Rate-matching rules (the bench's checker follows the same order)
# ============================================================================

def deletable(expected, index):
    block = expected[index]
    if block == idle_block():
        return True
    return (block_kind(block) == KIND_ORDERED and index > 0 and expected[index - 1] == block)


def check_rate_matched(expected, output):
    """Checks that output is expected with idles inserted or deleted only as allowed.
    Returns (None, inserted, deleted) or (error text, ...)."""
    e = 0
    previous = None
    inserted = 0
    deleted = 0
    for n, block in enumerate(output):
        if e < len(expected) and block == expected[e]:
            e += 1
        elif (block == idle_block() and previous is not None
              and block_kind(previous) in (KIND_IDLE, KIND_TERMINATE, KIND_ORDERED)):
            inserted += 1
        else:
            skipped = 0
            while e < len(expected) and deletable(expected, e) and block != expected[e]:
                e += 1
                skipped += 1
            if e >= len(expected) or block != expected[e] or skipped > 32:
                return "output block %d: %017x not allowed" % (n, block), inserted, deleted
            deleted += skipped
            e += 1
        previous = block
    return None, inserted, deleted


# ============================================================================
# Character streams of single-lane ports and their 64B/66B blocks
# ============================================================================

CHAR_DATA = 0
CHAR_CONTROL = 1
CHAR_START = 2
CHAR_ORDERED = 3
CHAR_TERMINATE = 4

IDLE_CHAR = (CHAR_CONTROL, 0)
START_CHAR = (CHAR_START, 0xFB)
TERMINATE_CHAR = (CHAR_TERMINATE, 0xFD)

STREAM_BLOCKS = 0
STREAM_START4 = 1
STREAM_LENGTHS = 2


def stream_byte(n, port):
    h = block_hash(n // 8, port)
    pattern = ((h >> 4) << 36) | (port << 32) | ((n // 8) & MASK32)
    return (pattern >> (8 * (n % 8))) & 0xFF


class CharacterSource:
    """Frames counted from the start to the last data byte (frame length plus eight), each
    followed by a terminate and idles. Gaps are 12 characters, shortened or stretched to the
    next column of four by the deficit idle count. The first start is in character 4."""

    def __init__(self, stream, port):
        self.stream = stream
        self.port = port
        self.char = 0
        self.deficit = 0
        self.frame = 0
        self.length = 76 if stream == STREAM_START4 else 72
        self.left = 0
        self.ending = 2
        self.gap = 4

    def next_char(self):
        n = self.char
        if self.left > 0:
            value = START_CHAR if self.left == self.length else (CHAR_DATA, stream_byte(n, self.port))
            self.left -= 1
            if self.left == 0:
                self.gap = 12
                remainder = (n + 1 + 12) % 4
                if remainder:
                    if self.deficit + remainder <= 3:
                        self.gap = 12 - remainder
                        self.deficit += remainder
                    else:
                        self.gap = 16 - remainder
                        self.deficit -= 4 - remainder
                self.ending = 1
        elif self.ending == 1:
            value = TERMINATE_CHAR
            self.ending = 2
            self.gap -= 1
        else:
            value = IDLE_CHAR
            self.gap -= 1
        if self.left == 0 and self.ending == 2 and self.gap == 0:
            self.frame += 1
            self.length = 76 if self.stream == STREAM_START4 else 72 + self.frame % 9
            self.left = self.length
        self.char = n + 1
        return value

    def next_block(self):
        return encode_characters([self.next_char() for _ in range(8)])


def encode_characters(chars):
    """Clause 49 block of eight characters; the error block where no type holds them."""
    kinds = [kind for kind, _ in chars]
    values = [value for _, value in chars]
    if all(k == CHAR_DATA for k in kinds):
        return data_block(sum(v << (8 * j) for j, v in enumerate(values)))
    if all(k == CHAR_CONTROL for k in kinds):
        return control_block(TYPE_IDLE | (sum(v << (7 * j) for j, v in enumerate(values)) << 8))
    if kinds[0] == CHAR_START and all(k == CHAR_DATA for k in kinds[1:]):
        return control_block(TYPE_START | (sum(values[j] << (8 * j) for j in range(1, 8))))
    if (kinds[:4] == [CHAR_CONTROL] * 4 and kinds[4] == CHAR_START
            and kinds[5:] == [CHAR_DATA] * 3):
        codes = sum(values[j] << (7 * j) for j in range(4))
        return control_block(0x33 | (codes << 8) | (sum(values[j] << (8 * (j - 5)) for j in range(5, 8)) << 40))

    # Ordered sets: O code in character 0 or 4, three data characters after it
    first_set = kinds[0] == CHAR_ORDERED and kinds[1:4] == [CHAR_DATA] * 3
    second_set = kinds[4] == CHAR_ORDERED and kinds[5:] == [CHAR_DATA] * 3
    high = sum(values[j] << (8 * (j - 5)) for j in range(5, 8)) << 40
    low = sum(values[j] << (8 * j) for j in range(1, 4))
    if kinds[:4] == [CHAR_CONTROL] * 4 and second_set:
        codes = sum(values[j] << (7 * j) for j in range(4))
        return control_block(0x2D | (codes << 8) | (values[4] << 36) | high)
    if first_set and kinds[4] == CHAR_START and kinds[5:] == [CHAR_DATA] * 3:
        return control_block(0x66 | low | (values[0] << 32) | high)
    if first_set and second_set:
        return control_block(0x55 | low | (values[0] << 32) | (values[4] << 36) | high)
    if first_set and kinds[4:] == [CHAR_CONTROL] * 4:
        codes = sum(values[j] << (7 * j) for j in range(4, 8))
        return control_block(TYPE_ORDERED | low | (values[0] << 32) | (codes << 8))
    if CHAR_TERMINATE in kinds:
        t = kinds.index(CHAR_TERMINATE)
        if kinds[:t] == [CHAR_DATA] * t and kinds[t + 1:] == [CHAR_CONTROL] * (7 - t):
            payload = TERMINATE_TYPES[t]
            for j in range(8):
                if j < t:
                    payload |= values[j] << (8 + 8 * j)
                if j > t:
                    payload |= values[j] << (8 + 7 * j)
            return control_block(payload)
    return error_block()


def block_characters(block):
    """Characters of a block, or None for a block without a Clause 49 form."""
    header = block & 3

    def byte(position):
        return (block >> (2 + 8 * position)) & 0xFF

    def code(j):
        return (CHAR_CONTROL, (block >> (10 + 7 * j)) & 0x7F)

    def ordered(bit):
        return (CHAR_ORDERED, (block >> bit) & 0xF)

    if header == 2:
        return [(CHAR_DATA, byte(j)) for j in range(8)]
    if header != 1:
        return None
    kind = byte(0)
    high = [(CHAR_DATA, (block >> (42 + 8 * j)) & 0xFF) for j in range(3)]
    low = [(CHAR_DATA, byte(j)) for j in range(1, 4)]
    if kind == TYPE_IDLE:
        return [code(j) for j in range(8)]
    if kind == 0x2D:
        return [code(j) for j in range(4)] + [ordered(38)] + high
    if kind == 0x33:
        return [code(j) for j in range(4)] + [START_CHAR] + high
    if kind == 0x66:
        return [ordered(34)] + low + [START_CHAR] + high
    if kind == 0x55:
        return [ordered(34)] + low + [ordered(38)] + high
    if kind == TYPE_ORDERED:
        return [ordered(34)] + low + [code(j) for j in range(4, 8)]
    if kind == TYPE_START:
        return [START_CHAR] + [(CHAR_DATA, byte(j)) for j in range(1, 8)]
    if kind in TERMINATE_TYPES:
        t = TERMINATE_TYPES.index(kind)
        return ([(CHAR_DATA, (block >> (10 + 8 * j)) & 0xFF) for j in range(t)] + [TERMINATE_CHAR]
                + [code(j) for j in range(t + 1, 8)])
    return None


# ============================================================================
# Idle insertion and deletion in groups of four (quad mode)
# ============================================================================

def halves(block):
    chars = block_characters(block)
    return None if chars is None else (tuple(chars[:4]), tuple(chars[4:]))


def half_kind(half):
    kinds = [k for k, _ in half]
    if CHAR_TERMINATE in kinds:
        return "terminate"
    return {CHAR_DATA: "data", CHAR_CONTROL: "control", CHAR_START: "start",
            CHAR_ORDERED: "ordered"}[kinds[0]]


IDLE_HALF = (IDLE_CHAR,) * 4


class HalfAligner:
    """One port's alignment stage: it passes blocks, deletes an idle or repeated ordered-set
    half or inserts an idle half when asked and allowed, and holds the half that waits for its
    partner. A held terminate half that meets a start, an ordered set or a block without the
    two-half form, and a held control or ordered-set half that meets a block without that form,
    leave ahead of that block, completed with an idle half."""

    def __init__(self):
        self.held = None
        self.after_terminate = False

    def take(self, block, delete=False, insert=False):
        """Returns (blocks out, edit made: 'delete', 'insert' or None)."""
        split = halves(block)
        edges = ("start", "ordered")

        # A held terminate half that cannot precede the block, and a held control or
        # ordered-set half before a block without the two-half form, is completed with four idles
        held_kind = half_kind(self.held) if self.held is not None else None
        if (held_kind == "terminate" and (split is None or half_kind(split[0]) in edges)) or (
                held_kind in ("control", "ordered") and split is None):
            out = [encode_characters(list(self.held) + list(IDLE_HALF)), block]
            self.held = None
            self.after_terminate = split is not None and half_kind(split[1]) == "terminate"
            return out, "insert"
        if split is None:
            self.held = None
            self.after_terminate = False
            return [block], None
        first, second = split

        # A held data or start half, which only a line error leaves before a start or an
        # ordered set, is dropped
        stranded = self.held is not None and half_kind(self.held) not in ("control", "ordered")
        if stranded and half_kind(first) in edges:
            self.held = None
            self.after_terminate = half_kind(second) == "terminate"
            return [block], None
        before = stranded if self.held else self.after_terminate
        repeat_first = self.held is not None and half_kind(first) == "ordered" and first == self.held
        repeat_second = half_kind(second) == "ordered" and second == first
        edit = None
        if delete and ((first == IDLE_HALF and not (before and half_kind(second) in edges)) or repeat_first):
            edit, kept = "delete", [second]
        elif delete and ((second == IDLE_HALF and half_kind(first) in ("control", "ordered")) or repeat_second):
            edit, kept = "delete", [first]
        elif (insert and self.held is None and half_kind(first) in ("control", "ordered", "terminate")
              and half_kind(second) in ("control", "ordered", "start")):
            edit, kept = "insert", [first, IDLE_HALF, second]
        else:
            kept = [first, second]
        if self.held is None and edit is None:
            out = [block]
            self.held = None
        else:
            queue = ([self.held] if self.held else []) + kept
            out = [encode_characters(list(queue[0]) + list(queue[1]))] if len(queue) >= 2 else []
            self.held = queue[2] if len(queue) == 3 else (queue[0] if len(queue) == 1 else None)
        self.after_terminate = half_kind(kept[-1]) == "terminate"
        return out, edit


def check_characters(expected, output):
    """Checks a single-lane port's output against its expected blocks: every character other
    than an idle in order, idles of each gap changed only in fours, and the second of two
    equal ordered sets deletable. Returns (None or error text, groups inserted, groups deleted)."""
    sent = [c for block in expected for c in block_characters(block)]
    e = 0
    net = 0
    inserted = 0
    deleted = 0
    last_set = None
    for n, block in enumerate(output):
        chars = block_characters(block)
        if chars is None:
            return "output block %d: %017x has no character form" % (n, block), inserted, deleted
        for value in chars:
            while True:
                if e >= len(sent):
                    return None, inserted, deleted
                wanted = sent[e]
                if value == wanted:
                    if wanted[0] == CHAR_ORDERED:
                        last_set = tuple(sent[e:e + 4])
                    if wanted[0] in (CHAR_START, CHAR_ORDERED):
                        if net % 4:
                            return "output block %d: gap changed by %d idles" % (n, net), inserted, deleted
                        inserted += max(net, 0) // 4
                        deleted += max(-net, 0) // 4
                        net = 0
                    e += 1
                    break
                if value == IDLE_CHAR and wanted[0] in (CHAR_START, CHAR_ORDERED):
                    net += 1
                    break
                if value != IDLE_CHAR and wanted == IDLE_CHAR:
                    net -= 1
                    e += 1
                    continue
                if value != IDLE_CHAR and wanted[0] == CHAR_ORDERED and tuple(sent[e:e + 4]) == last_set:
                    e += 4
                    continue
                return ("output block %d: %017x differs at character %d" % (n, block, e),
                        inserted, deleted)
    return None, inserted, deleted


# ============================================================================
# Registers of a group
# ============================================================================

GROUP_BASE = [0x040, 0x080]

# Offset, name, count, access, counter width
GROUP_REGISTERS = [
    (0x00, "CTRL", 1, "RW", 0),
    (0x01, "XBAR", 1, "RW", 0),
    (0x02, "STATUS", 1, "RO", 0),
    (0x03, "BLOCK_LOCK", 1, "RO", 0),
    (0x04, "AM_LOCK", 1, "RO", 0),
    (0x05, "SH_ERRORS", 1, "CNT", 16),
    (0x06, "MARKER_ERRORS", 1, "CNT", 16),
    (0x07, "DESKEW_OVERFLOWS", 1, "CNT", 16),
    (0x08, "RM_OVERFLOWS", 4, "CNT", 16),
    (0x0C, "IDLES_INSERTED", 4, "CNT", 16),
    (0x10, "IDLES_DELETED", 4, "CNT", 16),
    (0x14, "BIP_ERRORS", 20, "CNT", 16),
    (0x28, "SLOT_LANE", 20, "RO", 0),
    (0x3C, "LATENCY_SLIPS", 4, "CNT", 16),
]


def group_register(name):
    for offset, entry, count, access, width in GROUP_REGISTERS:
        if entry == name:
            return offset, count, access, width
    raise KeyError(name)


def counter_step(value, events, cleared):
    """One core cycle of a counter: a clear takes the value to 0 and the cycle's events count
    after it, and the count saturates at 0xFFFF."""
    if cleared:
        value = 0
    return min(value + events, 0xFFFF)


# ============================================================================
# Late queue entries under the lane pattern
# ============================================================================

# Word k+m of a lane comes at least ceil(m P) - 1 and at least ceil(m T - S) - 1 cycles after
# word k, P, T and S in thousandths of a cycle below (interface, section 3.1). The cases below
# leave the pattern on one lane by bursts: every period the credit of the whole period is added
# at one step of it, and the lane presents a word in every cycle while the credit lasts, as the
# testbench's line does.

PATTERN_SPANS = {RATE_25G: (1697, 1706), RATE_10G: (4244, 4265)}
PATTERN_ADVANCE = 4400
ROUND_GAP_100G = 11
ROUND_GAP_40G = 4
QUAD_WAIT_MAX = 3

# Lanes at 0 ppm from a cleared accumulator repeat their valid pattern and their block
# boundaries every 1408 cycles at both rates (825 and 330 words, multiples of 33).
ALIGN_STEPS = 1408


def pattern_holds(steps, rate):
    """True when the steps at which a lane presents its words keep the lane pattern."""
    short, long = PATTERN_SPANS[rate]
    top_short = None
    top_long = None
    for k, step in enumerate(steps):
        position_short = 1000 * step - k * short
        position_long = 1000 * step - k * long
        if top_short is not None and (position_short < top_short - 1000
                                      or position_long < top_long - 1000 - PATTERN_ADVANCE):
            return False
        top_short = position_short if top_short is None else max(top_short, position_short)
        top_long = position_long if top_long is None else max(top_long, position_long)
    return True


def lane_word_steps(rate, steps, ppm=0, burst=None, position=0):
    """Steps (cycles from the lane's restart) at which a lane presents a word. burst is
    (period, first step, last step, step of the period that takes the credit) or None."""
    num, den = rate
    full = den * 1000000
    accumulator = 0
    out = []
    for step in range(steps):
        credit = num * (1000000 + ppm)
        if burst is not None and burst[1] <= step < burst[2]:
            period = burst[0]
            credit = period * credit if (step - burst[1] + 7 * position) % period == burst[3] else 0
        accumulator += credit
        if accumulator >= full:
            accumulator -= full
            out.append(step)
    return out


def block_steps(words, bits_per_word, delay=0):
    """Step of the word that carries the last bit of each block, for a stream whose block 0
    starts on the lane's word number delay (earlier words carry filler)."""
    out = []
    n = 0
    while (66 * n + 65) // bits_per_word + delay < len(words):
        out.append(words[(66 * n + 65) // bits_per_word + delay])
        n += 1
    return out


def round_slips(lanes, delays, bits_per_word, gap, interval, lanes_per_round):
    """Late blocks of a 100G or 40G port. A round starts when the last of its lanes completes it
    and the gap after the previous start has run out. A round held by the gap is late with all
    its blocks. Marker rounds give no output and count nothing."""
    completions = [block_steps(words, bits_per_word, delay) for words, delay in zip(lanes, delays)]
    rounds = min(len(c) for c in completions)
    count = 0
    previous = None
    for r in range(rounds):
        complete = max(c[r] for c in completions)
        start = complete if previous is None else max(complete, previous + gap)
        if start > complete and r % interval != 0:
            count += lanes_per_round
        previous = start
    return count


def quad_slips(ports, delays, wait_max=QUAD_WAIT_MAX):
    """Late blocks per single-lane port. Each cycle the two output positions go to the requesting
    ports whose head blocks have waited longest, ties in round-robin order from the turn. A port is
    served at most every second cycle. A block waits from the cycle in which it became complete,
    but the reorder's count w of it starts no earlier than two cycles after the hand-out of the
    block two ahead, when the block has become second in line and its window has moved. A block
    handed out more than min(w, wait_max) cycles after it became complete is late.
    The model leaves out the window refill after a hand-out, which the specification does not fix
    outside the lane pattern, so in long bursts it can count fewer late blocks than the reorder."""
    completions = [block_steps(words, 40, delay) if words is not None else []
                   for words, delay in zip(ports, delays)]
    heads = [0, 0, 0, 0]
    served = [-2, -2, -2, -2]
    handed = [{}, {}, {}, {}]
    counts = [0, 0, 0, 0]
    worst = 0
    turn = 0
    end = max([c[-1] for c in completions if c] + [0]) + 64
    for t in range(end):
        ranked = []
        for p in range(4):
            if heads[p] < len(completions[p]) and completions[p][heads[p]] <= t and served[p] != t - 1:
                ranked.append((-(t - completions[p][heads[p]]), (p - turn) % 4, p))
        ranked.sort()
        granted = [entry[2] for entry in ranked[:2]]
        for p in granted:
            block = heads[p]
            complete = completions[p][block]
            counted_from = complete
            if block >= 2 and handed[p][block - 2] + 2 > complete:
                counted_from = handed[p][block - 2] + 2
            age = t - complete
            worst = max(worst, age)
            if age > min(t - counted_from, wait_max):
                counts[p] += 1
            handed[p][block] = t
            heads[p] += 1
            served[p] = t
        if granted:
            turn = (granted[-1] + 1) % 4
    return counts, worst
