"""Bit-exact reference model of the Korora-EXC block codec."""

from dataclasses import dataclass, field

BLOCK_BEATS = 256
SLICES = 8
SHARE_WORDS = 256
BLOCK_VALUES = 8192
SHARE_VALUES = 1024
STATES = 256
SYMBOLS = 32
ESCAPE = 31
FORMAT = 0x01
MAX_STREAM_WORDS = 253
MIN_CODED_BEATS = 131

WORD_MASK = (1 << 64) - 1

CODED = "coded"
RAW = "raw"
MALFORMED = "malformed"


# values and words

def split_value(value):
    raw = ((value >> 8) & 0x80) | (value & 0x7F)
    exponent = (value >> 7) & 0xFF
    return raw, exponent


def join_value(raw, exponent):
    return ((raw & 0x80) << 8) | (exponent << 7) | (raw & 0x7F)


def word_values(word):
    return [(word >> (16 * k)) & 0xFFFF for k in range(4)]


def values_word(values):
    word = 0
    for k, value in enumerate(values):
        word |= value << (16 * k)
    return word


def beat_fields(beat):
    return [(beat >> (64 * f)) & WORD_MASK for f in range(SLICES)]


def fields_beat(fields):
    beat = 0
    for f, word in enumerate(fields):
        beat |= word << (64 * f)
    return beat


def beat_values(beat):
    return [(beat >> (16 * j)) & 0xFFFF for j in range(32)]


def values_beats(values):
    beats = []
    for b in range(len(values) // 32):
        beat = 0
        for j in range(32):
            beat |= values[32 * b + j] << (16 * j)
        beats.append(beat)
    return beats


# shares with the field rotation

def slice_shares(beats):
    shares = [[0] * SHARE_WORDS for _ in range(SLICES)]
    for b, beat in enumerate(beats):
        fields = beat_fields(beat)
        for i in range(SLICES):
            shares[i][b] = fields[(i + b) % SLICES]
    return shares


def gather_shares(shares):
    beats = []
    for b in range(BLOCK_BEATS):
        fields = [0] * SLICES
        for i in range(SLICES):
            fields[(i + b) % SLICES] = shares[i][b]
        beats.append(fields_beat(fields))
    return beats


# histogram

def block_max(beats):
    return max((value >> 7) & 0xFF for beat in beats for value in beat_values(beat))


def running_max(beats):
    maxima = []
    current = 0
    for beat in beats:
        current = max(current, max((value >> 7) & 0xFF for value in beat_values(beat)))
        maxima.append(current)
    return maxima


def symbol_of(exponent, max_exponent):
    distance = max_exponent - exponent
    return distance if distance <= 30 else ESCAPE


def slice_histogram(words, max_exponent):
    bins = [0] * ESCAPE
    for word in words:
        for value in word_values(word):
            distance = max_exponent - ((value >> 7) & 0xFF)
            if distance <= 30:
                bins[distance] += 1
    return bins


def running_histogram(words, maxima):
    bins = [0] * ESCAPE
    previous = 0
    for word, current in zip(words, maxima):
        delta = current - previous
        if delta:
            bins = ([0] * delta + bins)[:ESCAPE]
        previous = current
        for value in word_values(word):
            distance = current - ((value >> 7) & 0xFF)
            if distance <= 30:
                bins[distance] += 1
    return bins


def slice_counts(bins):
    return list(bins) + [SHARE_VALUES - sum(bins)]


def block_counts(histograms):
    counts = [sum(bins[s] for bins in histograms) for s in range(ESCAPE)]
    return counts + [BLOCK_VALUES - sum(counts)]


# normalization

def normalize(counts):
    freqs = [0 if c == 0 else max(1, c // 32) for c in counts]
    largest = max(counts)
    top = counts.index(largest)
    freqs[top] += STATES - sum(freqs)
    return freqs


def cumulative(freqs):
    cumul = []
    total = 0
    for f in freqs:
        cumul.append(total)
        total += f
    return cumul


def floor_log2(value):
    return value.bit_length() - 1


# tables

def spread(freqs):
    cumul = cumulative(freqs)
    owner = [0] * STATES
    for s, f in enumerate(freqs):
        for k in range(cumul[s], cumul[s] + f):
            owner[k] = s
    return [owner[(11 * u) % STATES] for u in range(STATES)]


def decode_word(symbol, bit_count, base):
    return (symbol << 12) | (bit_count << 8) | base


def decode_fields(word):
    return (word >> 12) & 0x1F, (word >> 8) & 0xF, word & 0xFF


def build_tables(freqs):
    if len(freqs) != SYMBOLS or sum(freqs) != STATES:
        raise ValueError("frequencies must be 32 values summing to 256")
    cumul = cumulative(freqs)
    found = [0] * SYMBOLS
    decode = [0] * STATES
    encode = [0] * STATES
    for u, s in enumerate(spread(freqs)):
        n = found[s]
        found[s] += 1
        x = freqs[s] + n
        bit_count = 8 - floor_log2(x)
        base = (x << bit_count) - STATES
        decode[u] = decode_word(s, bit_count, base)
        encode[cumul[s] + n] = u
    return decode, encode


# coding steps

def encode_step(state, symbol, freqs, cumul, encode):
    f = freqs[symbol]
    k = 8 - floor_log2(f)
    bit_count = k if state >= (f << k) else k - 1
    bits = state & ((1 << bit_count) - 1)
    next_state = STATES + encode[cumul[symbol] + (state >> bit_count) - f]
    return bit_count, bits, next_state


def decode_step(state, bits, decode):
    _, _, base = decode_fields(decode[state - STATES])
    return STATES + base + bits


def size_bound(counts, freqs):
    bits = BLOCK_VALUES + 1
    for s, c in enumerate(counts):
        if c:
            bits += c * (8 - floor_log2(freqs[s]))
    return bits + 8 * counts[ESCAPE]


# one slice

def encode_share(words, max_exponent, freqs, encode):
    cumul = cumulative(freqs)
    states = [[STATES] * 4, [STATES] * 4]
    stream = 0
    position = 0
    for w in range(SHARE_WORDS - 1, -1, -1):
        group = states[w & 1]
        chunk = 0
        width = 32
        fields = []
        for k, value in enumerate(word_values(words[w])):
            raw, exponent = split_value(value)
            chunk |= raw << (8 * k)
            symbol = symbol_of(exponent, max_exponent)
            bit_count, bits, group[k] = encode_step(group[k], symbol, freqs, cumul, encode)
            if symbol == ESCAPE:
                bits |= exponent << bit_count
                bit_count += 8
            fields.append((bits, bit_count))
        for bits, bit_count in fields:
            chunk |= bits << width
            width += bit_count
        stream |= chunk << position
        position += width

    stream |= 1 << position
    finals = [[X - STATES for X in states[0]], [X - STATES for X in states[1]]]
    return stream, position + 1, finals


def read_bits(stream, position, width):
    # Positions below stream bit 0 read as zero, which only a damaged stream reaches.
    mask = (1 << width) - 1
    if position >= 0:
        return (stream >> position) & mask
    return (stream << -position) & mask


def stream_start(words):
    # A slice without a nonzero data word starts at bit 0 and decodes from zero bits.
    for a in range(len(words) - 1, -1, -1):
        if words[a]:
            return 64 * a + floor_log2(words[a])
    return 0


def decode_share(words, indices, max_exponent, decode):
    stream = 0
    for a, word in enumerate(words):
        stream |= word << (64 * a)
    position = stream_start(words)
    groups = [list(indices[0]), list(indices[1])]
    out = []
    for w in range(SHARE_WORDS):
        group = groups[w & 1]
        entries = [decode_fields(decode[u]) for u in group]
        lengths = [bit_count + (8 if s == ESCAPE else 0) for s, bit_count, _ in entries]
        values = [0] * 4
        for k in range(3, -1, -1):
            position -= lengths[k]
            s, bit_count, base = entries[k]
            bits = read_bits(stream, position, lengths[k])
            code = bits & ((1 << bit_count) - 1)
            group[k] = base + code
            values[k] = bits >> bit_count if s == ESCAPE else (max_exponent - s) & 0xFF
        position -= 32
        raw_bytes = read_bits(stream, position, 32)
        for k in range(4):
            values[k] = join_value((raw_bytes >> (8 * k)) & 0xFF, values[k])
        out.append(values_word(values))
    return out


# header and trailer

def header_beat(max_exponent, freqs):
    beat = FORMAT | (max_exponent << 8)
    for s, f in enumerate(freqs):
        if not 0 <= f <= 0x1FF:
            raise ValueError("a frequency field has 9 bits")
        beat |= f << (16 + 9 * s)
    return beat


def parse_header(beat):
    form = beat & 0xFF
    max_exponent = (beat >> 8) & 0xFF
    freqs = [(beat >> (16 + 9 * s)) & 0x1FF for s in range(SYMBOLS)]
    return form, max_exponent, freqs


def trailer_word(finals):
    word = 0
    for g in range(2):
        for k in range(4):
            word |= finals[g][k] << (8 * (4 * g + k))
    return word


def trailer_indices(word):
    return [[(word >> (8 * (4 * g + k))) & 0xFF for k in range(4)] for g in range(2)]


# block encoder

@dataclass
class EncodedBlock:
    kind: str
    max_exponent: int
    counts: list
    freqs: list
    bounds: list
    stream_bits: list = field(default_factory=list)
    beats: list = field(default_factory=list)

    @property
    def stream_words(self):
        return [(bits + 63) // 64 for bits in self.stream_bits]

    @property
    def data_beats(self):
        return max(self.stream_words) if self.kind == CODED else 0


def encode_block_detail(beats):
    if len(beats) != BLOCK_BEATS:
        raise ValueError("a block is 256 beats")
    shares = slice_shares(beats)
    max_exponent = block_max(beats)
    histograms = [slice_histogram(share, max_exponent) for share in shares]
    counts = block_counts(histograms)
    freqs = normalize(counts)
    bounds = [size_bound(slice_counts(bins), freqs) for bins in histograms]
    block = EncodedBlock(CODED, max_exponent, counts, freqs, bounds)

    if max(bounds) > 64 * MAX_STREAM_WORDS:
        block.kind = RAW
        for j in range(BLOCK_BEATS):
            block.beats.append((fields_beat([share[BLOCK_BEATS - 1 - j] for share in shares]),
                                j == BLOCK_BEATS - 1))
        return block

    _, encode = build_tables(freqs)
    streams = []
    trailer = []
    for share in shares:
        stream, bits, finals = encode_share(share, max_exponent, freqs, encode)
        streams.append(stream)
        block.stream_bits.append(bits)
        trailer.append(trailer_word(finals))

    block.beats.append((header_beat(max_exponent, freqs), False))
    for a in range(block.data_beats):
        block.beats.append((fields_beat([(stream >> (64 * a)) & WORD_MASK for stream in streams]),
                            False))
    block.beats.append((fields_beat(trailer), True))
    return block


def encode_block(beats):
    return encode_block_detail(beats).beats


# block decoder

def check_block(block):
    marks = [j for j, (_, last) in enumerate(block) if last]
    ends = len(block) - 1
    if marks not in ([ends], []) or (not marks and len(block) != BLOCK_BEATS):
        raise ValueError("a block ends on its only last beat, or at beat 256 without one")


def classify(block):
    check_block(block)
    lasts = [last for _, last in block[:BLOCK_BEATS]]
    if True not in lasts:
        return MALFORMED
    length = lasts.index(True) + 1
    if length == BLOCK_BEATS:
        return RAW
    if length < MIN_CODED_BEATS:
        return MALFORMED
    form, _, freqs = parse_header(block[0][0])
    if form != FORMAT or sum(freqs) != STATES:
        return MALFORMED
    return CODED


def decode_block(block):
    kind = classify(block)
    if kind == MALFORMED:
        return [0] * BLOCK_BEATS, kind

    if kind == RAW:
        memory = [beat for beat, _ in block[:BLOCK_BEATS]]
        shares = [[beat_fields(memory[BLOCK_BEATS - 1 - b])[i] for b in range(SHARE_WORDS)]
                  for i in range(SLICES)]
        return gather_shares(shares), kind

    length = [last for _, last in block].index(True) + 1
    _, max_exponent, freqs = parse_header(block[0][0])
    decode, _ = build_tables(freqs)
    data = [beat_fields(beat) for beat, _ in block[1:length - 1]]
    trailer = beat_fields(block[length - 1][0])
    shares = []
    for i in range(SLICES):
        words = [fields[i] for fields in data]
        shares.append(decode_share(words, trailer_indices(trailer[i]), max_exponent, decode))
    return gather_shares(shares), kind


def split_blocks(beats):
    """Cut a mem_in beat sequence into blocks, each with the beats it drops."""
    blocks = []
    current = []
    dropping = False
    for beat, last in beats:
        current.append((beat, last))
        if dropping:
            if last:
                blocks.append(current)
                current = []
                dropping = False
        elif last:
            blocks.append(current)
            current = []
        elif len(current) == BLOCK_BEATS:
            dropping = True
    if current:
        raise ValueError("beat sequence ends inside a block")
    return blocks


def decode_stream(beats):
    return [decode_block(block) for block in split_blocks(beats)]
