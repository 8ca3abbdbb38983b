"""Writes the testbench vector sets in tests/cases from the Korora-EXC model."""

import argparse
import math
import os
import random
import struct

import korora as K

NAN = 0x7FC0
INF = 0x7F80
NEG_INF = 0xFF80


# BF16 values

def bf16(x):
    bits = struct.unpack(">I", struct.pack(">f", x))[0]
    return ((bits + 0x7FFF + ((bits >> 16) & 1)) >> 16) & 0xFFFF


def student(rng, dof=4):
    chi = sum(rng.gauss(0.0, 1.0) ** 2 for _ in range(dof)) / dof
    return rng.gauss(0.0, 1.0) / math.sqrt(chi)


def gelu(x):
    return 0.5 * x * (1.0 + math.erf(x / math.sqrt(2.0)))


def training_values(rng, family, count=K.BLOCK_VALUES):
    if family == "relu":
        scale = 2.0 ** rng.uniform(-3, 3)
        return [bf16(max(0.0, rng.gauss(0.0, scale))) for _ in range(count)]
    if family == "gelu":
        scale = 2.0 ** rng.uniform(-2, 2)
        return [bf16(scale * gelu(rng.gauss(0.0, 1.5))) for _ in range(count)]
    if family == "gradient":
        scale = 2.0 ** rng.uniform(-20, -8)
        return [bf16(scale * student(rng)) for _ in range(count)]
    if family == "weight":
        scale = 2.0 ** rng.uniform(-7, -4)
        return [bf16(rng.gauss(0.0, scale)) for _ in range(count)]
    if family == "adam_m":
        scale = 2.0 ** rng.uniform(-16, -10)
        return [bf16(scale * student(rng, 8)) for _ in range(count)]
    if family == "adam_v":
        scale = 2.0 ** rng.uniform(-14, -8)
        return [bf16((scale * rng.gauss(0.0, 1.0)) ** 2) for _ in range(count)]
    if family == "layernorm":
        gains = [2.0 ** rng.uniform(-1, 1) for _ in range(64)]
        return [bf16(gains[j % 64] * rng.gauss(0.0, 1.0)) for j in range(count)]
    if family == "softmax":
        values = []
        for _ in range(count // 256):
            logits = [rng.gauss(0.0, 1.5) for _ in range(256)]
            total = sum(math.exp(x) for x in logits)
            values.extend(bf16(math.exp(x) / total) for x in logits)
        return values
    if family == "zero_front":
        half = count // 2
        return [0] * half + training_values(rng, "gradient", count - half)
    if family == "zero_back":
        half = count // 2
        return training_values(rng, "gelu", half) + [0] * (count - half)
    raise ValueError(family)


WORKLOAD = ["relu", "gradient", "zero_front", "weight", "adam_m", "gelu", "adam_v",
            "layernorm", "softmax", "gradient", "zero_back", "relu", "adam_m", "weight",
            "gelu", "adam_v"]


def random_values(rng):
    return [rng.getrandbits(16) for _ in range(K.BLOCK_VALUES)]


def sprinkle(rng, values, specials, count):
    values = list(values)
    for _ in range(count):
        values[rng.randrange(len(values))] = rng.choice(specials)
    return values


def counts_values(rng, counts, max_exponent, escape_exponent=None):
    """Values whose block histogram is exactly counts, in a random order."""
    exponents = []
    for s, c in enumerate(counts[:K.ESCAPE]):
        exponents.extend([max_exponent - s] * c)
    for _ in range(counts[K.ESCAPE]):
        exponent = escape_exponent
        if exponent is None:
            exponent = rng.randint(0, max_exponent - 31)
        exponents.append(exponent)
    rng.shuffle(exponents)
    return [K.join_value(rng.getrandbits(8), e) for e in exponents]


def positional_values(rng, zeros, spreads, scale):
    """Each value's statistics follow the slice that its position within 256 values feeds."""
    values = []
    for j in range(K.BLOCK_VALUES):
        p = j % 256
        i = ((p // 4) % 8 - p // 32) % 8
        if rng.random() < zeros[i]:
            values.append(0)
        else:
            values.append(bf16(scale * rng.gauss(0.0, 1.0) * 2.0 ** rng.uniform(0, spreads[i])))
    return values


def channels_values(rng, max_exponent, uniform):
    spread = [max_exponent - t % 16 for t in range(1024)]
    rng.shuffle(spread)
    exponents = []
    for j in range(K.BLOCK_VALUES):
        channel = j % 32
        if channel >= 4:
            exponents.append(max_exponent)
        elif uniform:
            exponents.append(max_exponent - rng.randrange(16))
        else:
            exponents.append(spread.pop())
    return [K.join_value(rng.getrandbits(8), e) for e in exponents]


def beats_of(values):
    return K.values_beats(values)


# case sets

class CaseSet:
    def __init__(self, name, direction):
        self.name = name
        self.direction = direction
        self.inputs = []
        self.outputs = []
        self.rows = []

    def encode(self, beats, note=""):
        detail = K.encode_block_detail(beats)
        if K.decode_block(detail.beats)[0] != beats:
            raise AssertionError(f"{self.name}: block {len(self.rows)} does not round trip")
        self.inputs.extend((beat, b == K.BLOCK_BEATS - 1) for b, beat in enumerate(beats))
        self.outputs.extend(detail.beats)
        self.rows.append((detail.kind, detail, note))
        return detail

    def decode(self, memory, note="", detail=None, expect=None):
        net, kind = K.decode_block(memory)
        if expect is not None and net != expect:
            raise AssertionError(f"{self.name}: block {len(self.rows)} does not round trip")
        self.inputs.extend(memory)
        self.outputs.extend((beat, b == K.BLOCK_BEATS - 1) for b, beat in enumerate(net))
        self.rows.append((kind, detail, note))

    def encoded(self, beats, note=""):
        detail = K.encode_block_detail(beats)
        self.decode(detail.beats, note, detail, beats)
        return detail

    def write(self, directory):
        for suffix, beats in (("in", self.inputs), ("out", self.outputs)):
            with open(os.path.join(directory, f"{self.name}_{suffix}.hex"), "w") as handle:
                for beat, last in beats:
                    handle.write(f"{int(last):x}{beat:0128x}\n")
        with open(os.path.join(directory, f"{self.name}_len.hex"), "w") as handle:
            handle.write(f"{len(self.inputs):08x}\n{len(self.outputs):08x}\n")

    def summary(self):
        kinds = {}
        for kind, _, _ in self.rows:
            kinds[kind] = kinds.get(kind, 0) + 1
        text = ", ".join(f"{n} {kind}" for kind, n in kinds.items())
        lines = [f"{self.name}: {len(self.rows)} blocks ({text}), "
                 f"{len(self.inputs)} beats in, {len(self.outputs)} beats out"]
        lines.append("  block  kind       L    shortest  longest (stream bits)  note")
        for n, (kind, detail, note) in enumerate(self.rows):
            if detail is not None and detail.kind == K.CODED:
                span = f"{detail.data_beats:3d}    {min(detail.stream_bits):5d}     " \
                       f"{max(detail.stream_bits):5d}"
            elif detail is not None:
                span = f"  -    R up to {max(detail.bounds)}       "
            else:
                span = "  -        -         -  "
            lines.append(f"  {n:5d}  {kind:9s}  {span}  {note}".rstrip())
        return "\n".join(lines)


def workload_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("workload_enc", "encode")
    for family in WORKLOAD:
        encode.encode(beats_of(training_values(rng, family)), family)
    decode = CaseSet("workload_dec", "decode")
    for family in reversed(WORKLOAD):
        decode.encoded(beats_of(training_values(rng, family)), family)
    return [encode, decode]


def incompressible_blocks(rng):
    return [
        (random_values(rng), "random 16-bit"),
        (random_values(rng), "random 16-bit"),
        (sprinkle(rng, training_values(rng, "gelu"), [NAN, 0xFFC1], 40), "NaN"),
        (sprinkle(rng, training_values(rng, "weight"), [INF, NEG_INF], 40), "infinity"),
    ]


def incompressible_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("incompressible_enc", "encode")
    for values, note in incompressible_blocks(rng):
        encode.encode(beats_of(values), note)
    decode = CaseSet("incompressible_dec", "decode")
    for values, note in incompressible_blocks(rng):
        decode.encoded(beats_of(values), note)
    return [encode, decode]


NORMALIZE_CASES = [
    ([511] * 16 + [1] * 16, "16 of 511 then 16 of 1"),
    ([1] * 16 + [511] * 16, "16 of 1 then 16 of 511"),
    ([273] * 15 + [241] * 17, "15 of 273 then 17 of 241"),
    ("mixed", "15 of 273 and 17 of 241 shuffled"),
    ([8192] + [0] * 31, "one symbol alone"),
    ([256] * 32, "32 equal symbols"),
    ([8161] + [1] * 31, "31 singletons, common symbol 0"),
    ([1] * 20 + [8161] + [1] * 11, "31 singletons, common symbol 20"),
    ([1] * 31 + [8161], "31 singletons, common escape"),
]


def normalize_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("normalize_enc", "encode")
    for counts, note in NORMALIZE_CASES:
        if counts == "mixed":
            counts = [273] * 15 + [241] * 17
            rng.shuffle(counts)
        escape_exponent = 99 if len(encode.rows) % 2 else None
        values = counts_values(rng, counts, 130, escape_exponent)
        detail = encode.encode(beats_of(values), note)
        if detail.counts != counts:
            raise AssertionError(f"normalize_enc: histogram of '{note}' is off")
    return [encode]


def stream_ends(detail):
    longest = max(detail.stream_words)
    ends = []
    for bits, words in zip(detail.stream_bits, detail.stream_words):
        where = "longest" if words == longest else "shorter"
        if bits % 64 == 0:
            ends.append(("boundary", where))
        if bits % 64 == 1:
            ends.append(("lone", where))
    return ends


def unequal_blocks(rng):
    blocks = [
        (positional_values(rng, [0.25] + [0] * 7, [4] + [1] * 7, 1.0), "slice 0 escape-heavy"),
        (positional_values(rng, [0.5] + [0] * 7, [6] + [1] * 7, 1.0),
         "slice 0 alone too long, block raw"),
    ]
    targets = [("boundary", "longest"), ("boundary", "shorter"), ("lone", "longest"),
               ("lone", "shorter")]
    for _ in range(2000):
        if not targets:
            break
        zeros = [rng.uniform(0, 0.3) for _ in range(8)]
        spreads = [rng.uniform(0, 4) for _ in range(8)]
        values = positional_values(rng, zeros, spreads, 2.0 ** rng.uniform(-4, 4))
        detail = K.encode_block_detail(beats_of(values))
        if detail.kind != K.CODED:
            continue
        hit = [target for target in targets if target in stream_ends(detail)]
        if hit:
            targets.remove(hit[0])
            blocks.append((values, f"{hit[0][1]} stream ends " +
                           ("on a word boundary" if hit[0][0] == "boundary"
                            else "with a lone 1 bit")))
    if targets:
        raise AssertionError(f"unequal: no block found for {targets}")
    blocks.append(([K.join_value(rng.getrandbits(8), 127) for _ in range(K.BLOCK_VALUES)],
                   "one exponent, every stream 8193 bits"))
    return blocks


def unequal_sets(seed):
    rng = random.Random(seed)
    blocks = unequal_blocks(rng)
    encode = CaseSet("unequal_enc", "encode")
    decode = CaseSet("unequal_dec", "decode")
    for values, note in blocks:
        encode.encode(beats_of(values), note)
        decode.encoded(beats_of(values), note)
    return [encode, decode]


def positional_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("positional_enc", "encode")
    encode.encode(beats_of(positional_values(rng, [0.25] + [0] * 7, [4] + [1] * 7, 1.0)),
                  "slice 0 escape-heavy")
    encode.encode(beats_of(positional_values(rng, [0] * 8, [1 + i for i in range(8)], 0.01)),
                  "spread grows with slice")
    encode.encode(beats_of(positional_values(rng, [i / 16 for i in range(8)], [2] * 8, 4.0)),
                  "zeros grow with slice")
    encode.encode(beats_of(positional_values(rng, [0, 0.4] * 4, [0.5, 5] * 4, 1e-3)),
                  "odd slices wide")
    return [encode]


def channels_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("channels32_enc", "encode")
    for max_exponent, uniform in ((127, False), (120, False), (133, True), (100, True)):
        encode.encode(beats_of(channels_values(rng, max_exponent, uniform)),
                      "channels 0-3 even" if not uniform else "channels 0-3 random")
    return [encode]


def malformed_sets(seed):
    rng = random.Random(seed)
    decode = CaseSet("malformed_dec", "decode")

    def good(family):
        beats = beats_of(training_values(rng, family))
        return K.encode_block_detail(beats), beats

    def add_good(family, note):
        detail, beats = good(family)
        decode.decode(detail.beats, note, detail, beats)

    def add_bad(memory, note):
        if K.classify(memory) != K.MALFORMED:
            raise AssertionError(f"malformed_dec: '{note}' is not malformed")
        decode.decode(memory, note)

    def coded(family):
        detail, _ = good(family)
        if detail.kind != K.CODED:
            raise AssertionError("malformed_dec: expected a coded block")
        return [beat for beat, _ in detail.beats]

    def relast(beats, count):
        return [(beat, j == count - 1) for j, beat in enumerate(beats[:count])]

    def header_with(beats, form=None, delta=0, freqs=None):
        header = beats[0]
        _, max_exponent, old = K.parse_header(header)
        if freqs is None:
            freqs = list(old)
            freqs[old.index(max(old))] += delta
        new = K.header_beat(max_exponent, freqs)
        if form is not None:
            new = (new & ~0xFF) | form
        return [new] + beats[1:]

    add_good("gradient", "good")
    add_bad(relast(coded("relu"), 5), "last on beat 5")
    decode.encoded(beats_of(random_values(rng)), "good raw")

    raw = [beat for beat, _ in K.encode_block(beats_of(random_values(rng)))]
    tail = coded("weight")[:3]
    add_bad([(beat, False) for beat in raw] + relast(tail, 3),
            "no last on beat 256, 3 beats dropped")
    add_good("weight", "good")

    beats = coded("gelu")
    add_bad(relast(header_with(beats, form=0x02), len(beats)), "format 8'h02")
    add_good("adam_m", "good")

    beats = coded("gradient")
    add_bad(relast(header_with(beats, delta=-1), len(beats)), "frequencies sum to 255")
    add_good("layernorm", "good")

    beats = coded("relu")
    freqs = K.parse_header(beats[0])[2]
    for s in sorted(range(K.SYMBOLS), key=lambda s: freqs[s])[:2]:
        freqs[s] += 256
    add_bad(relast(header_with(beats, freqs=freqs), len(beats)), "frequencies sum to 768")
    decode.encoded(beats_of([K.join_value(rng.getrandbits(8), 126)
                             for _ in range(K.BLOCK_VALUES)]), "good, 131 beats")

    beats = coded("gelu")
    add_bad(relast(beats, 130), "last on beat 130")
    add_bad(relast(coded("gradient"), 1), "last on beat 1")
    add_good("adam_v", "good")

    beats = coded("weight")
    add_bad([(beat, False) for beat in raw] + [(beats[0], True)],
            "no last on beat 256, 1 beat dropped")
    decode.encoded(beats_of(random_values(rng)), "good raw")
    return [decode]


def small_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("small_enc", "encode")
    encode.encode(beats_of(training_values(rng, "gelu")), "gelu")
    encode.encode(beats_of(random_values(rng)), "random 16-bit")
    decode = CaseSet("small_dec", "decode")
    decode.encoded(beats_of(training_values(rng, "gradient")), "gradient")
    decode.encoded(beats_of(random_values(rng)), "random 16-bit")
    return [encode, decode]


# blocks at the raw threshold

def code_costs(freqs):
    costs = []
    for s, f in enumerate(freqs):
        longest = 8 - K.floor_log2(f) if f else 0
        costs.append(longest + 8 if s == K.ESCAPE else longest)
    return costs


def critical_counts(counts, costs, target):
    """Share counts holding every present symbol, 1024 in all, whose code bits sum to target."""
    present = [s for s in range(K.SYMBOLS) if counts[s]]
    share = [min(1, c) for c in counts]
    room = K.SHARE_VALUES - len(present)
    for s in sorted(present, key=lambda s: -costs[s]):
        take = min(room, counts[s] - share[s])
        share[s] += take
        room -= take
    if room:
        return None

    # trade costly values for cheaper ones until the sum is exact
    gap = sum(share[s] * costs[s] for s in present) - target
    while gap > 0:
        best = None
        for p in present:
            for q in present:
                step = costs[p] - costs[q]
                if share[p] > 1 and share[q] < counts[q] and 0 < step <= gap:
                    if best is None or step > best[0]:
                        best = (step, p, q)
        if best is None:
            return None
        step, p, q = best
        move = max(1, min(gap // step, share[p] - 1, counts[q] - share[q]))
        share[p] -= move
        share[q] += move
        gap -= move * step
    return share if gap == 0 else None


def threshold_values(rng, freqs, critical, bound):
    """Values with table freqs whose slice critical has R exactly bound and whose other slices fit."""
    big = freqs.index(max(freqs))
    counts = [32 * f + rng.randint(24, 31) if f else 0 for f in freqs]
    counts[big] = 0
    counts[big] = K.BLOCK_VALUES - sum(counts)
    if K.normalize(counts) != freqs:
        return None
    costs = code_costs(freqs)
    share = critical_counts(counts, costs, bound - K.BLOCK_VALUES - 1)
    if share is None:
        return None

    # the rest dealt evenly over the other slices
    others = [i for i in range(K.SLICES) if i != critical]
    symbols = {i: [] for i in others}
    symbols[critical] = [s for s in range(K.SYMBOLS) for _ in range(share[s])]
    rest = sorted((s for s in range(K.SYMBOLS) for _ in range(counts[s] - share[s])),
                  key=lambda s: -costs[s])
    for n, s in enumerate(rest):
        symbols[others[n % len(others)]].append(s)
    for i in others:
        if K.BLOCK_VALUES + 1 + sum(costs[s] for s in symbols[i]) > 64 * K.MAX_STREAM_WORDS:
            return None

    top = rng.randint(80, 200)
    shares = []
    for i in range(K.SLICES):
        rng.shuffle(symbols[i])
        values = [K.join_value(rng.getrandbits(8), top - s if s < K.ESCAPE else rng.randint(0, top - 31))
                  for s in symbols[i]]
        shares.append([K.values_word(values[4 * w:4 * w + 4]) for w in range(K.SHARE_WORDS)])
    return [value for beat in K.gather_shares(shares) for value in K.beat_values(beat)]


def threshold_table(rng, fixed):
    """Every symbol present, a few in higher classes, and one large symbol that takes up the rest."""
    for _ in range(1000):
        big_class = rng.choice([7, 7, 6, 5])
        big = rng.randrange(K.SYMBOLS)
        if big in fixed:
            continue
        freqs = [1] * K.SYMBOLS
        top_class = 6 if big_class == 7 else big_class - 1
        for s in rng.sample([s for s in range(K.SYMBOLS) if s != big], rng.randint(2, 7)):
            c = rng.randint(1, top_class)
            freqs[s] = rng.randint(1 << c, (2 << c) - 1)
        for s, c in fixed.items():
            freqs[s] = rng.randint(1 << c, (2 << c) - 1)
        freqs[big] = 0
        freqs[big] = K.STATES - sum(freqs)
        second = max(f for s, f in enumerate(freqs) if s != big)
        if freqs[big] >= 1 and K.floor_log2(freqs[big]) == big_class and freqs[big] > second + 32:
            return freqs
    raise AssertionError("threshold_enc: no table found")


# symbol classes that the first blocks of a slice must hold, (slice, symbol): class
THRESHOLD_FIXED = {(0, 10): 4, (1, 8): 4, (2, 20): 3, (3, 31): 2}


def threshold_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("threshold_enc", "encode")
    exact = set()
    above = set()
    plan = [(i, 64 * K.MAX_STREAM_WORDS) for i in range(K.SLICES)] * 2
    plan += [(i, 64 * K.MAX_STREAM_WORDS + 1) for i in range(K.SLICES)]
    for critical, bound in plan:
        fixed = {s: c for (i, s), c in THRESHOLD_FIXED.items() if i == critical and len(encode.rows) < 8}

        # the candidate table that adds the most (slice, symbol, class) cases
        best = None
        for _ in range(40):
            freqs = threshold_table(rng, fixed)
            values = threshold_values(rng, freqs, critical, bound)
            if values is None:
                continue
            classes = [(s, K.floor_log2(f)) for s, f in enumerate(freqs) if f]
            if bound == 64 * K.MAX_STREAM_WORDS:
                new = {(critical, s, c) for s, c in classes} - exact
                score = sum(1 + c for _, _, c in new)
            else:
                new = {(critical, s, b) for s, c in classes for b in range(c + 1, 9)} - above
                score = len(new)
            if best is None or score > best[0]:
                best = (score, new, values)
        if best is None:
            raise AssertionError(f"threshold_enc: no block for slice {critical} at {bound}")
        (exact if bound == 64 * K.MAX_STREAM_WORDS else above).update(best[1])
        detail = encode.encode(beats_of(best[2]), f"slice {critical} at R = {bound}")
        if detail.bounds[critical] != bound or sorted(detail.bounds)[-2] > 64 * K.MAX_STREAM_WORDS:
            raise AssertionError(f"threshold_enc: slice {critical} misses {bound}")
    return [encode]


# header tables

def header_sums(freqs):
    """The partial sums that the decoder's header check forms, as (name, value)."""
    sums = []
    for q in range(8):
        quad = freqs[4 * q:4 * q + 4]
        sums.append((f"pair {2 * q}", quad[0] + quad[1]))
        sums.append((f"pair {2 * q + 1}", quad[2] + quad[3]))
        sums.append((f"quad {q}", sum(quad)))
    for h in range(2):
        sums.append((f"half {h}", sum(freqs[16 * h:16 * h + 16])))
    return sums


def sum_bits(freqs):
    return {(name, b) for name, value in header_sums(freqs) for b in range(10) if value >> b & 1}


def random_table(rng, big, least):
    for _ in range(1000):
        freqs = [0] * K.SYMBOLS
        freqs[big] = rng.randint(least, 250)
        others = [0] + rng.sample(range(1, K.SYMBOLS), rng.randint(3, 30))
        others = [s for s in dict.fromkeys(others) if s != big]
        left = K.STATES - freqs[big]
        if len(others) > left:
            continue
        cuts = sorted(rng.sample(range(1, left), len(others) - 1))
        for s, low, high in zip(others, [0] + cuts, cuts + [left]):
            freqs[s] = high - low
        if max(f for s, f in enumerate(freqs) if s != big) + 32 < freqs[big]:
            return freqs
    raise AssertionError("tables: no table found")


def table_values(rng, freqs):
    counts = [32 * f + rng.randint(0, 31) if f else 0 for f in freqs]
    big = freqs.index(max(freqs))
    counts[big] = 0
    counts[big] = K.BLOCK_VALUES - sum(counts)
    return counts_values(rng, counts, rng.randint(60, 220))


# tables whose sums reach bit 8, since they sit on the first symbols
SUM_TABLES = [
    {0: 256},
    {0: 130, 1: 126},
    {0: 110, 2: 90, 3: 56},
    {0: 60, 5: 100, 9: 80, 14: 16},
]


def tables_sets(seed):
    rng = random.Random(seed)
    chosen = []
    for table in SUM_TABLES:
        chosen.append([table.get(s, 0) for s in range(K.SYMBOLS)])
    seen = set().union(*(sum_bits(freqs) for freqs in chosen))

    # the large frequency on every pair of symbols, then anywhere
    for n in range(K.SYMBOLS // 2):
        big = 2 * n + n % 2
        best = None
        for _ in range(60):
            freqs = random_table(rng, big, 128)
            new = sum_bits(freqs) - seen
            if best is None or len(new) > len(best[1]):
                best = (freqs, new)
        seen |= best[1]
        chosen.append(best[0])
    encode = CaseSet("tables_enc", "encode")
    for freqs in chosen:
        note = f"f({freqs.index(max(freqs))}) = {max(freqs)}"
        if encode.encode(beats_of(table_values(rng, freqs)), note).freqs != freqs:
            raise AssertionError(f"tables_enc: table of '{note}' is off")
    return [encode]


# slices whose streams differ widely

def share_values(rng, top, symbols):
    return [K.join_value(rng.getrandbits(8), top - s if s < K.ESCAPE else rng.randint(0, top - 31))
            for s in symbols]


def skewed_values(rng, top, kinds):
    """kinds[i] is short (only M), long (30 lower exponents) or over (half escapes) for slice i."""
    shares = []
    for kind in kinds:
        if kind == "short":
            symbols = [0] * K.SHARE_VALUES
        elif kind == "long":
            symbols = [rng.randint(1, 30) for _ in range(K.SHARE_VALUES)]
        else:
            symbols = [K.ESCAPE if rng.random() < 0.5 else rng.randint(1, 30)
                       for _ in range(K.SHARE_VALUES)]
        values = share_values(rng, top, symbols)
        shares.append([K.values_word(values[4 * w:4 * w + 4]) for w in range(K.SHARE_WORDS)])
    return [value for beat in K.gather_shares(shares) for value in K.beat_values(beat)]


def skew_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("skew_enc", "encode")
    for j in (2, 5, 0):
        for n in range(3):
            kind = "over" if n == 2 else "short"
            kinds = ["long"] * K.SLICES
            kinds[j] = kind
            detail = encode.encode(beats_of(skewed_values(rng, rng.randint(60, 200), kinds)),
                                   f"slice {j} {kind}")
            if detail.kind != (K.RAW if kind == "over" else K.CODED):
                raise AssertionError(f"skew_enc: slice {j} {kind} gave a {detail.kind} block")
            others = [b for i, b in enumerate(detail.bounds) if i != j]
            if max(others) > 64 * K.MAX_STREAM_WORDS:
                raise AssertionError(f"skew_enc: a slice other than {j} is too long")
    return [encode]


# blocks whose last coded words are the costliest

def tail_sets(seed):
    rng = random.Random(seed)
    encode = CaseSet("tail_enc", "encode")
    for escape_beats in (32, 48, 64, 40):
        top = rng.randint(100, 220)
        values = [K.join_value(rng.getrandbits(8), top) for _ in range(K.BLOCK_VALUES)]
        for j in range(32 * escape_beats):
            values[j] = K.join_value(rng.getrandbits(8), rng.randint(0, top - 31))
        encode.encode(beats_of(values), f"escapes in beats 0 to {escape_beats - 1}")
    return [encode]


README = """\
Testbench vectors
=================

The files in this directory, this one included, are generated by
``model/gen_cases.py`` from the reference model and must not be edited by
hand. Run ``python3 model/gen_cases.py tests/cases`` to rebuild them. Every
set is drawn from fixed seeds, so a rebuild gives the same files.

Each set ``NAME`` has three files, all readable by ``$readmemh``:

* ``NAME_in.hex`` holds the input beats, one a line. A line has 129 hex
  digits, the last flag (0 or 1) followed by the 512-bit beat. Encode sets
  (``_enc``) give ``net_in`` beats and decode sets (``_dec``) ``mem_in``
  beats.
* ``NAME_out.hex`` holds the expected output beats in the same format, on
  ``mem_out`` for encode sets and ``net_out`` for decode sets.
* ``NAME_len.hex`` holds two lines, the line counts of ``NAME_in.hex`` and
  ``NAME_out.hex`` in hex.

{table}

The workload sets are meant to run together for the sustained throughput
test. They hold BF16 values shaped like training traffic (activations,
gradients, weights, optimizer state and softmax outputs) with a scale drawn
for each block. Two blocks of each set are half zeros.

Every histogram in ``normalize_enc`` is exactly the corner case it is named
after, because each of them already sums to 8192 values (16 x 511 + 16 x 1,
15 x 273 + 17 x 241, 32 x 256 and 8161 + 31). Symbol ``s`` is exponent
``130 - s``, and escapes use exponent 99 or a random exponent below 100. The
block whose common symbol is the escape goes raw.

``malformed_dec`` interleaves malformed blocks with good ones, so the
testbench can check that the decoder recovers. A block whose beat 256 has no
last is followed by dropped beats up to one that carries last. Every
malformed block expects 256 zero beats on ``net_out``.

In ``threshold_enc`` one slice of each block has a bound ``R_i`` of exactly
16192 bits, so the block is coded, or 16193 bits, so it goes raw. Every other
slice stays well below. That slice moves through all eight slices and holds
every symbol of its block, and the tables vary, so the longest code ``k(s)``
of most symbols is checked at the threshold in several frequency ranges.

The tables in ``tables_enc`` put the largest frequency on every pair of
symbols in turn, so each partial sum of the decoder's header check sees its
upper bits when the testbench feeds the expected ``mem_out`` blocks back to
``mem_in``. The first four put all 256 states on symbol 0, on symbols 0 and
1, on symbols 0 to 3 and on symbols 0 to 15.

``skew_enc`` gives one slice a much shorter stream than the others for two
blocks and then makes the same slice too long, so the third block goes raw.
With ``mem_out`` held back, that slice finishes its blocks early and reports
its fit ahead of the others.

The blocks of ``tail_enc`` code cheaply except for their first beats, which
hold only escapes. The encoder takes the words from 255 down to 0, so each
block ends with a full packer, and a decode block that follows must wait for
its last words.
"""


def readme_table(sets):
    rows = [("Set", "Blocks", "Kinds", "Use")]
    uses = {
        "workload_enc": "sustained throughput",
        "workload_dec": "sustained throughput",
        "incompressible_enc": "raw blocks",
        "incompressible_dec": "raw blocks",
        "normalize_enc": "normalization corner cases",
        "unequal_enc": "unequal stream lengths and stream ends",
        "unequal_dec": "unequal stream lengths and stream ends",
        "positional_enc": "cycles per block",
        "channels32_enc": "cycles per block",
        "malformed_dec": "malformed blocks and recovery",
        "small_enc": "quick runs",
        "small_dec": "quick runs",
        "threshold_enc": "raw threshold",
        "tables_enc": "header tables, also looped to mem_in",
        "skew_enc": "fit reports in skewed slices",
        "tail_enc": "decode block behind a full packer",
    }
    for case in sets:
        kinds = {}
        for kind, _, _ in case.rows:
            kinds[kind] = kinds.get(kind, 0) + 1
        text = ", ".join(f"{n} {kind}" for kind, n in kinds.items())
        rows.append((case.name, str(len(case.rows)), text, uses[case.name]))
    widths = [max(len(row[c]) for row in rows) for c in range(4)]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(rows[0][c].ljust(widths[c]) for c in range(4)).rstrip(), rule]
    for row in rows[1:]:
        lines.append("  ".join(row[c].ljust(widths[c]) for c in range(4)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("directory", nargs="?", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    directory = parser.parse_args().directory
    os.makedirs(directory, exist_ok=True)

    sets = []
    sets += workload_sets(1001)
    sets += incompressible_sets(1002)
    sets += normalize_sets(1003)
    sets += unequal_sets(1004)
    sets += positional_sets(1005)
    sets += channels_sets(1006)
    sets += malformed_sets(1007)
    sets += small_sets(1008)
    sets += threshold_sets(1009)
    sets += tables_sets(1010)
    sets += skew_sets(1011)
    sets += tail_sets(1012)

    for case in sets:
        case.write(directory)
        print(case.summary())
        print()
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(README.format(table=readme_table(sets)))


if __name__ == "__main__":
    main()
