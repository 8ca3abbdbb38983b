"""Unit tests of the Korora-EXC model."""

import random
import unittest

import gen_cases as G
import korora as K


def block_of(values):
    return K.values_beats(values)


def one_exponent_block(rng, exponent):
    return block_of([K.join_value(rng.getrandbits(8), exponent) for _ in range(K.BLOCK_VALUES)])


def raw_byte(value):
    return ((value >> 8) & 0x80) | (value & 0x7F)


def round_trip(test, beats, kind=None):
    detail = K.encode_block_detail(beats)
    if kind is not None:
        test.assertEqual(detail.kind, kind)
    net, decoded = K.decode_block(detail.beats)
    test.assertEqual(decoded, detail.kind)
    test.assertEqual(len(net), K.BLOCK_BEATS)
    test.assertTrue(net == beats, "decoded block differs from the input")
    return detail


def find_block(make, accept, tries=400):
    for _ in range(tries):
        beats = block_of(make())
        detail = K.encode_block_detail(beats)
        if accept(detail):
            return beats, detail
    raise AssertionError("no block found")


class ValueTests(unittest.TestCase):
    def test_split_join(self):
        for value in range(1 << 16):
            raw, exponent = K.split_value(value)
            self.assertEqual(K.join_value(raw, exponent), value)
        self.assertEqual(K.split_value(0x3F80), (0x00, 127))
        self.assertEqual(K.split_value(0xBF80), (0x80, 127))
        self.assertEqual(K.split_value(0x7F80), (0x00, 255))
        self.assertEqual(K.split_value(0x807F), (0xFF, 0))
        self.assertEqual(K.split_value(0x4049), (0x49, 128))

    def test_beat_layout(self):
        values = list(range(0x100, 0x100 + 32))
        beat = K.values_beats(values)[0]
        self.assertEqual((beat >> 16 * 5) & 0xFFFF, 0x105)
        self.assertEqual(K.beat_values(beat), values)
        self.assertEqual(K.beat_fields(beat)[2], K.values_word(values[8:12]))

    def test_rotation(self):
        beats = [K.fields_beat([(b << 8) | f for f in range(8)]) for b in range(256)]
        shares = K.slice_shares(beats)
        for i in range(8):
            for b in range(256):
                self.assertEqual(shares[i][b], (b << 8) | ((i + b) % 8))
        self.assertEqual(shares[3][6], (6 << 8) | 1)
        self.assertEqual(K.gather_shares(shares), beats)


class HistogramTests(unittest.TestCase):
    def test_bins_and_escape(self):
        word = K.values_word([K.join_value(0, e) for e in (140, 110, 109, 0)])
        bins = K.slice_histogram([word], 140)
        self.assertEqual(bins[0], 1)
        self.assertEqual(bins[30], 1)
        self.assertEqual(sum(bins), 2)
        counts = K.slice_counts(K.slice_histogram([word] * 256, 140))
        self.assertEqual(counts[K.ESCAPE], 512)

    def test_running_maximum(self):
        rng = random.Random(11)
        values = []
        for b in range(256):
            scale = 2.0 ** (b // 8 - 20)
            values.extend(G.bf16(rng.gauss(0.0, scale)) for _ in range(32))
        beats = block_of(values)
        maxima = K.running_max(beats)
        self.assertLess(maxima[0], maxima[-1])
        self.assertEqual(maxima[-1], K.block_max(beats))
        for share in K.slice_shares(beats):
            self.assertEqual(K.running_histogram(share, maxima),
                             K.slice_histogram(share, maxima[-1]))

    def test_symbols(self):
        self.assertEqual(K.symbol_of(200, 200), 0)
        self.assertEqual(K.symbol_of(170, 200), 30)
        self.assertEqual(K.symbol_of(169, 200), K.ESCAPE)
        self.assertEqual(K.symbol_of(0, 30), 30)
        self.assertEqual(K.symbol_of(0, 31), K.ESCAPE)

    def test_block_max(self):
        values = [K.join_value(0x55, 100)] * K.BLOCK_VALUES
        values[0] = K.join_value(0, 140)
        beats = block_of(values)
        self.assertEqual(K.block_max(beats), 140)
        self.assertEqual(K.running_max(beats), [140] * 256)
        values[0] = values[1]
        values[-1] = K.join_value(0x80, 141)
        beats = block_of(values)
        self.assertEqual(K.block_max(beats), 141)
        self.assertEqual(K.running_max(beats), [100] * 255 + [141])

    def test_block_counts(self):
        rng = random.Random(12)
        beats = block_of(G.training_values(rng, "adam_v"))
        shares = K.slice_shares(beats)
        top = K.block_max(beats)
        counts = K.block_counts([K.slice_histogram(share, top) for share in shares])
        self.assertEqual(sum(counts), K.BLOCK_VALUES)
        expected = [0] * 32
        for beat in beats:
            for value in K.beat_values(beat):
                distance = top - ((value >> 7) & 0xFF)
                expected[min(distance, 31)] += 1
        self.assertEqual(counts, expected)


class NormalizeTests(unittest.TestCase):
    def test_corner_cases(self):
        cases = [
            ([511] * 16 + [1] * 16, [15] * 16 + [1] * 16),
            ([1] * 16 + [511] * 16, [1] * 16 + [15] * 16),
            ([273] * 15 + [241] * 17, [25] + [8] * 14 + [7] * 17),
            ([241] * 17 + [273] * 15, [7] * 17 + [25] + [8] * 14),
            ([8192] + [0] * 31, [256] + [0] * 31),
            ([0] * 9 + [8192] + [0] * 22, [0] * 9 + [256] + [0] * 22),
            ([256] * 32, [8] * 32),
            ([8161] + [1] * 31, [225] + [1] * 31),
            ([1] * 31 + [8161], [1] * 31 + [225]),
        ]
        for counts, freqs in cases:
            self.assertEqual(sum(counts), K.BLOCK_VALUES)
            self.assertEqual(K.normalize(counts), freqs, counts)

    def test_tie_takes_lowest(self):
        counts = [100, 4000, 92, 4000] + [0] * 28
        self.assertEqual(K.normalize(counts), [3, 126, 2, 125] + [0] * 28)

    def test_random_counts(self):
        rng = random.Random(13)
        shapes = 0
        for trial in range(20000):
            present = rng.sample(range(32), rng.randint(1, 32))
            style = trial % 4
            counts = [0] * 32
            left = K.BLOCK_VALUES
            for s in present[1:]:
                if style == 0:
                    c = rng.randint(1, 31)
                elif style == 1:
                    c = 32 * rng.randint(1, 16) - rng.randint(0, 1)
                elif style == 2:
                    c = rng.randint(1, 600)
                else:
                    c = rng.choice([1, 31, 32, 63, 64, 255, 256, 511, 512])
                c = min(c, left - len(present))
                if c < 1:
                    c = 1
                counts[s] = c
                left -= c
            counts[present[0]] = left
            if left < 1:
                continue
            shapes += 1
            freqs = K.normalize(counts)
            self.assertEqual(sum(freqs), 256, counts)
            top = counts.index(max(counts))
            self.assertGreaterEqual(freqs[top], 1, counts)
            for s in range(32):
                self.assertEqual(freqs[s] > 0, counts[s] > 0, counts)
                self.assertLessEqual(freqs[s], 256)
                if s != top and counts[s]:
                    self.assertEqual(freqs[s], max(1, counts[s] // 32))
        self.assertGreater(shapes, 15000)

    def test_worst_case_sum(self):
        checked = 0
        for b in range(32):
            for a in range(32 - b):
                for large in (32, 33, 63, 64, 255, 256, 273, 511, 512, 1023, 4095):
                    for small in (1, 16, 31):
                        counts = [0] * 32
                        for s in range(b):
                            counts[1 + s] = large
                        for s in range(a):
                            counts[1 + b + s] = small
                        counts[0] = K.BLOCK_VALUES - sum(counts)
                        if counts[0] < max(counts[1:] + [0]):
                            continue
                        freqs = K.normalize(counts)
                        self.assertGreaterEqual(freqs[0], 1, counts)
                        self.assertEqual(sum(freqs), 256)
                        checked += 1
        self.assertGreater(checked, 5000)


def table_cases():
    rng = random.Random(14)
    cases = [
        [256] + [0] * 31,
        [128, 128] + [0] * 30,
        [255] + [0] * 30 + [1],
        [8] * 32,
        [15] * 16 + [1] * 16,
        [225] + [1] * 31,
    ]
    for _ in range(40):
        counts = [0] * 32
        for _ in range(8192):
            counts[min(31, int(rng.expovariate(rng.uniform(0.1, 2.0))))] += 1
        cases.append(K.normalize(counts))
    return cases


class TableTests(unittest.TestCase):
    def test_known_entries(self):
        decode, encode = K.build_tables([128, 128] + [0] * 30)
        self.assertEqual(decode[:3], [0x100, 0x102, 0x104])
        self.assertEqual(decode[11], 0x116)
        self.assertEqual(decode[12], 0x1100)
        self.assertEqual(decode[23], 0x1116)
        self.assertEqual(decode[24], 0x118)
        self.assertEqual(decode[34], 0x100 | 44)
        self.assertEqual(encode[:13], list(range(12)) + [24])
        self.assertEqual(encode[22], 34)
        self.assertEqual(encode[128:140], list(range(12, 24)))

        decode, encode = K.build_tables([255] + [0] * 30 + [1])
        self.assertEqual(decode[93], 0x1F800)
        self.assertEqual(encode[255], 93)
        self.assertEqual(encode[0], 0)

    def test_spread_positions(self):
        for freqs in table_cases():
            symbols = K.spread(freqs)
            cumul = K.cumulative(freqs)
            for s, f in enumerate(freqs):
                for k in range(cumul[s], cumul[s] + f):
                    self.assertEqual(symbols[(163 * k) % 256], s)

    def test_permutations(self):
        for freqs in table_cases():
            decode, encode = K.build_tables(freqs)
            cumul = K.cumulative(freqs)
            self.assertEqual(sorted(encode), list(range(256)))
            seen = [0] * 32
            for word in decode:
                self.assertEqual(word >> 17, 0)
                s, bit_count, base = K.decode_fields(word)
                self.assertGreater(freqs[s], 0)
                self.assertLessEqual(bit_count, 8)
                self.assertLess(base + (1 << bit_count), 257)
                seen[s] += 1
            self.assertEqual(seen, freqs)
            for s, f in enumerate(freqs):
                for n in range(f):
                    self.assertEqual(encode[cumul[s] + n] >> 8, 0)
                    u = encode[cumul[s] + n]
                    s_back, bit_count, base = K.decode_fields(decode[u])
                    self.assertEqual(s_back, s)
                    self.assertEqual((base + 256) >> bit_count, f + n)
                    self.assertEqual((base + 256) % (1 << bit_count), 0)

    def test_bad_sum_refused(self):
        with self.assertRaises(ValueError):
            K.build_tables([255] + [0] * 31)


class StepTests(unittest.TestCase):
    def test_known_steps(self):
        freqs = [128, 128] + [0] * 30
        decode, encode = K.build_tables(freqs)
        cumul = K.cumulative(freqs)
        self.assertEqual(K.encode_step(256, 1, freqs, cumul, encode), (1, 0, 268))
        self.assertEqual(K.encode_step(300, 0, freqs, cumul, encode), (1, 0, 290))
        self.assertEqual(K.decode_step(290, 0, decode), 300)

        freqs = [255] + [0] * 30 + [1]
        decode, encode = K.build_tables(freqs)
        cumul = K.cumulative(freqs)
        self.assertEqual(K.encode_step(300, 31, freqs, cumul, encode), (8, 44, 349))
        self.assertEqual(K.encode_step(509, 0, freqs, cumul, encode)[0], 0)
        self.assertEqual(K.encode_step(510, 0, freqs, cumul, encode)[0], 1)

    def test_every_state(self):
        for freqs in table_cases()[:12]:
            decode, encode = K.build_tables(freqs)
            cumul = K.cumulative(freqs)
            for s, f in enumerate(freqs):
                if not f:
                    continue
                for state in range(256, 512):
                    bit_count, bits, after = K.encode_step(state, s, freqs, cumul, encode)
                    self.assertTrue(256 <= after < 512)
                    s_back, bit_count_back, _ = K.decode_fields(decode[after - 256])
                    self.assertEqual((s_back, bit_count_back), (s, bit_count))
                    self.assertEqual(K.decode_step(after, bits, decode), state)


class FormatTests(unittest.TestCase):
    def test_one_exponent_block(self):
        rng = random.Random(15)
        beats = one_exponent_block(rng, 127)
        detail = round_trip(self, beats, K.CODED)
        memory = detail.beats
        self.assertEqual(len(memory), 131)
        self.assertEqual([last for _, last in memory], [False] * 130 + [True])
        self.assertEqual(memory[0][0], 0x01 | (127 << 8) | (256 << 16))
        self.assertEqual(memory[-1][0], 0)
        shares = K.slice_shares(beats)
        for i, share in enumerate(shares):
            raw = [sum(raw_byte(v) << (8 * k) for k, v in enumerate(K.word_values(word)))
                   for word in share]
            for a in range(128):
                expected = raw[255 - 2 * a] | (raw[254 - 2 * a] << 32)
                self.assertEqual(K.beat_fields(memory[1 + a][0])[i], expected)
            self.assertEqual(K.beat_fields(memory[129][0])[i], 1)

    def test_raw_layout(self):
        rng = random.Random(16)
        beats = block_of(G.random_values(rng))
        detail = round_trip(self, beats, K.RAW)
        self.assertEqual(len(detail.beats), 256)
        self.assertEqual([last for _, last in detail.beats], [False] * 255 + [True])
        shares = K.slice_shares(beats)
        for j, (beat, _) in enumerate(detail.beats):
            self.assertEqual(K.beat_fields(beat), [share[255 - j] for share in shares])

    def test_coded_layout(self):
        rng = random.Random(17)
        beats = block_of(G.training_values(rng, "gradient"))
        detail = round_trip(self, beats, K.CODED)
        length = max(detail.stream_words)
        self.assertEqual(detail.data_beats, length)
        self.assertEqual(len(detail.beats), length + 2)
        self.assertEqual([last for _, last in detail.beats], [False] * (length + 1) + [True])
        form, top, freqs = K.parse_header(detail.beats[0][0])
        self.assertEqual((form, top, freqs), (1, detail.max_exponent, detail.freqs))
        self.assertEqual(detail.beats[0][0] >> 304, 0)
        for i, words in enumerate(detail.stream_words):
            last_word = K.beat_fields(detail.beats[words][0])[i]
            self.assertEqual(K.floor_log2(last_word), (detail.stream_bits[i] - 1) % 64)
            for a in range(words + 1, length + 1):
                self.assertEqual(K.beat_fields(detail.beats[a][0])[i], 0)

    def test_trailer(self):
        rng = random.Random(18)
        beats = block_of(G.training_values(rng, "weight"))
        detail = K.encode_block_detail(beats)
        _, encode = K.build_tables(detail.freqs)
        share = K.slice_shares(beats)[5]
        _, _, finals = K.encode_share(share, detail.max_exponent, detail.freqs, encode)
        word = K.beat_fields(detail.beats[-1][0])[5]
        for g in range(2):
            for k in range(4):
                self.assertEqual((word >> (8 * (4 * g + k))) & 0xFF, finals[g][k])
        self.assertNotEqual(finals[0], finals[1])

    def test_size_bound(self):
        rng = random.Random(19)
        for family in ("relu", "zero_front", "adam_v", "softmax", "gelu"):
            beats = block_of(G.training_values(rng, family))
            detail = K.encode_block_detail(beats)
            self.assertEqual(detail.kind, K.CODED)
            for bound, bits in zip(detail.bounds, detail.stream_bits):
                self.assertGreaterEqual(bound, bits)
            shares = K.slice_shares(beats)
            counts = K.slice_counts(K.slice_histogram(shares[2], detail.max_exponent))
            expected = 8193 + 8 * counts[31] + sum(
                c * (8 - K.floor_log2(detail.freqs[s])) for s, c in enumerate(counts) if c)
            self.assertEqual(detail.bounds[2], expected)

    def test_raw_decision(self):
        rng = random.Random(20)
        coded = K.encode_block_detail(block_of(
            G.positional_values(rng, [0.25] + [0] * 7, [4] + [1] * 7, 1.0)))
        self.assertEqual(coded.kind, K.CODED)
        self.assertLessEqual(max(coded.bounds), 16192)
        raw = K.encode_block_detail(block_of(
            G.positional_values(rng, [0.5] + [0] * 7, [6] + [1] * 7, 1.0)))
        self.assertEqual(raw.kind, K.RAW)
        self.assertGreater(raw.bounds[0], 16192)
        self.assertLessEqual(max(raw.bounds[1:]), 16192)


    def test_raw_threshold(self):
        rng = random.Random(33)
        for escapes, pairs, kind in ((796, 7, K.CODED), (797, 6, K.RAW)):
            shares = []
            for _ in range(8):
                exponents = [130] * 163 + [129] * 58 + [128] * pairs + [
                    rng.randrange(100) for _ in range(escapes)]
                rng.shuffle(exponents)
                values = [K.join_value(rng.getrandbits(8), e) for e in exponents]
                shares.append([K.values_word(values[4 * w:4 * w + 4]) for w in range(256)])
            beats = K.gather_shares(shares)
            self.assertEqual(K.slice_shares(beats), shares)
            detail = round_trip(self, beats, kind)
            self.assertEqual(detail.bounds, [16192 + (kind == K.RAW)] * 8)


class RoundTripTests(unittest.TestCase):
    def test_random_values(self):
        rng = random.Random(21)
        round_trip(self, block_of(G.random_values(rng)), K.RAW)

    def test_training_like(self):
        rng = random.Random(22)
        for family in ("relu", "gelu", "gradient", "weight", "adam_m", "adam_v",
                       "layernorm", "softmax"):
            round_trip(self, block_of(G.training_values(rng, family)), K.CODED)

    def test_all_zero(self):
        detail = round_trip(self, block_of([0] * K.BLOCK_VALUES), K.CODED)
        self.assertEqual(detail.stream_bits, [8193] * 8)

    def test_half_zero(self):
        rng = random.Random(23)
        for family in ("zero_front", "zero_back"):
            detail = round_trip(self, block_of(G.training_values(rng, family)), K.CODED)
            self.assertGreater(detail.counts[K.ESCAPE], 4000)

    def test_nan_and_infinity(self):
        rng = random.Random(24)
        values = G.sprinkle(rng, G.training_values(rng, "gelu"),
                            [G.NAN, G.INF, G.NEG_INF, 0xFFFF], 64)
        round_trip(self, block_of(values), K.RAW)
        values = [rng.choice([G.NAN, G.INF, G.NEG_INF, 0x7F81]) for _ in range(K.BLOCK_VALUES)]
        detail = round_trip(self, block_of(values), K.CODED)
        self.assertEqual(detail.max_exponent, 255)

    def test_incompressible(self):
        rng = random.Random(25)
        for _ in range(2):
            values = [K.join_value(rng.getrandbits(8), rng.randrange(256))
                      for _ in range(K.BLOCK_VALUES)]
            round_trip(self, block_of(values), K.RAW)

    def test_escape_boundary(self):
        rng = random.Random(26)
        exponents = [200, 170, 169, 0, 1, 199]
        values = [K.join_value(rng.getrandbits(8), rng.choice(exponents))
                  for _ in range(K.BLOCK_VALUES)]
        detail = round_trip(self, block_of(values), K.CODED)
        self.assertEqual(detail.counts[30], sum(1 for v in values if v >> 7 & 0xFF == 170))
        self.assertEqual(detail.counts[31], sum(1 for v in values if v >> 7 & 0xFF < 170))

    def test_corner_histograms(self):
        rng = random.Random(27)
        for counts, _ in G.NORMALIZE_CASES:
            if counts == "mixed":
                continue
            values = G.counts_values(rng, counts, 130)
            detail = round_trip(self, block_of(values))
            self.assertEqual(detail.counts, counts)


class StreamEndTests(unittest.TestCase):
    def test_word_boundary(self):
        rng = random.Random(28)

        def make():
            return G.positional_values(rng, [rng.uniform(0, 0.2) for _ in range(8)],
                                       [rng.uniform(0, 3) for _ in range(8)], 1.0)

        beats, detail = find_block(make, lambda d: d.kind == K.CODED and any(
            bits % 64 == 0 for bits in d.stream_bits))
        i = [bits % 64 for bits in detail.stream_bits].index(0)
        words = detail.stream_words[i]
        self.assertEqual(K.beat_fields(detail.beats[words][0])[i] >> 63, 1)
        net, kind = K.decode_block(detail.beats)
        self.assertEqual(kind, K.CODED)
        self.assertTrue(net == beats)

    def test_lone_final_bit(self):
        rng = random.Random(29)
        beats = one_exponent_block(rng, 3)
        detail = round_trip(self, beats, K.CODED)
        for i in range(8):
            self.assertEqual(K.beat_fields(detail.beats[129][0])[i], 1)
            self.assertNotEqual(K.beat_fields(detail.beats[128][0])[i] >> 32, 0)

    def test_unequal_streams(self):
        rng = random.Random(30)
        values = G.positional_values(rng, [0.25] + [0] * 7, [4] + [1] * 7, 1.0)
        detail = round_trip(self, block_of(values), K.CODED)
        words = detail.stream_words
        self.assertEqual(words.index(max(words)), 0)
        self.assertGreater(max(words) - max(words[1:]), 20)

    def test_read_below_start(self):
        self.assertEqual(K.read_bits(0b1011, -2, 4), 0b1100)
        self.assertEqual(K.read_bits(0b1011, -8, 4), 0)
        self.assertEqual(K.stream_start([0, 0, 0]), 0)
        self.assertEqual(K.stream_start([5, 0x40, 0]), 70)

    def test_decode_share_known(self):
        freqs = [0] * 5 + [256] + [0] * 26
        decode, _ = K.build_tables(freqs)
        raw = [(0x80 | w) << 24 | w for w in range(256)]
        stream = 0
        for w in range(256):
            stream |= raw[w] << (32 * (255 - w))
        stream |= 1 << 8192
        words = [(stream >> (64 * a)) & K.WORD_MASK for a in range(129)]
        out = K.decode_share(words, [[0] * 4, [0] * 4], 2, decode)
        for w in (0, 1, 77, 255):
            self.assertEqual(K.word_values(out[w]),
                             [K.join_value(w & 0xFF, 253), K.join_value(0, 253),
                              K.join_value(0, 253), K.join_value(0x80 | w, 253)])


class MalformedTests(unittest.TestCase):
    def setUp(self):
        rng = random.Random(31)
        self.beats = block_of(G.training_values(rng, "gradient"))
        self.coded = [beat for beat, _ in K.encode_block(self.beats)]
        self.raw_input = block_of(G.random_values(rng))
        self.raw = [beat for beat, _ in K.encode_block(self.raw_input)]

    def relast(self, beats, count):
        return [(beat, j == count - 1) for j, beat in enumerate(beats[:count])]

    def assertMalformed(self, block):
        net, kind = K.decode_block(block)
        self.assertEqual(kind, K.MALFORMED)
        self.assertEqual(net, [0] * 256)

    def test_early_last(self):
        for count in (1, 5, 129, 130):
            self.assertMalformed(self.relast(self.coded, count))

    def test_shortest_coded(self):
        rng = random.Random(32)
        beats = one_exponent_block(rng, 90)
        memory = K.encode_block(beats)
        self.assertEqual(len(memory), 131)
        self.assertEqual(K.decode_block(memory), (beats, K.CODED))

    def test_missing_last(self):
        self.assertMalformed([(beat, False) for beat in self.raw])
        extra = [(beat, False) for beat in self.coded[:4]] + [(self.coded[4], True)]
        self.assertMalformed([(beat, False) for beat in self.raw] + extra)

    def test_bad_format(self):
        for form in (0x00, 0x02, 0x81):
            beats = [(self.coded[0] & ~0xFF) | form] + self.coded[1:]
            self.assertMalformed(self.relast(beats, len(beats)))

    def test_bad_sum(self):
        _, top, freqs = K.parse_header(self.coded[0])
        big = freqs.index(max(freqs))
        small = sorted(range(32), key=lambda s: freqs[s])[:2]
        for change in ({big: -1}, {big: 1}, {small[0]: 256, small[1]: 256}):
            bad = list(freqs)
            for s, delta in change.items():
                bad[s] += delta
            beats = [K.header_beat(top, bad)] + self.coded[1:]
            self.assertMalformed(self.relast(beats, len(beats)))

    def test_stream_recovery(self):
        good = K.encode_block(self.beats)
        dropped = [(beat, False) for beat in self.coded[:6]] + [(self.coded[6], True)]
        sequence = (good + [(beat, False) for beat in self.raw] + dropped
                    + self.relast(self.coded, 5) + K.encode_block(self.raw_input) + good)
        blocks = K.split_blocks(sequence)
        self.assertEqual([len(block) for block in blocks],
                         [len(good), 263, 5, 256, len(good)])
        results = K.decode_stream(sequence)
        self.assertEqual([kind for _, kind in results],
                         [K.CODED, K.MALFORMED, K.MALFORMED, K.RAW, K.CODED])
        self.assertTrue(results[0][0] == self.beats and results[4][0] == self.beats)
        self.assertTrue(results[3][0] == self.raw_input)
        self.assertEqual(results[1][0], [0] * 256)

    def test_damaged_stream(self):
        beats = list(self.coded)
        beats[40] ^= 1 << 200
        net, kind = K.decode_block(self.relast(beats, len(beats)))
        self.assertEqual(kind, K.CODED)
        self.assertEqual(len(net), 256)
        self.assertFalse(net == self.beats)

        beats = self.coded[:-1]
        net, kind = K.decode_block(self.relast(beats, len(beats)))
        self.assertEqual((len(net), kind), (256, K.CODED))

        beats = [self.coded[0]] + [0] * 140 + [self.coded[-1]]
        net, kind = K.decode_block(self.relast(beats, len(beats)))
        self.assertEqual((len(net), kind), (256, K.CODED))


class CaseTests(unittest.TestCase):
    def test_threshold_blocks(self):
        rng = random.Random(31)
        limit = 64 * K.MAX_STREAM_WORDS
        for critical, bound, kind in ((0, limit, K.CODED), (5, limit + 1, K.RAW)):
            freqs = G.threshold_table(rng, {10: 4})
            values = None
            while values is None:
                values = G.threshold_values(rng, freqs, critical, bound)
            detail = K.encode_block_detail(block_of(values))
            self.assertEqual(detail.kind, kind)
            self.assertEqual(detail.freqs, freqs)
            self.assertEqual(detail.bounds[critical], bound)
            self.assertTrue(all(b <= limit for i, b in enumerate(detail.bounds) if i != critical))
            self.assertTrue(16 <= freqs[10] < 32)
            share = K.slice_shares(block_of(values))[critical]
            held = K.slice_counts(K.slice_histogram(share, detail.max_exponent))
            self.assertEqual([c > 0 for c in held], [f > 0 for f in freqs])

    def test_critical_counts(self):
        counts = [7100] + [60] * 20 + [92] + [0] * 10
        costs = [1] + [8] * 20 + [7] + [0] * 10
        share = G.critical_counts(counts, costs, 7999)
        self.assertEqual(sum(share), K.SHARE_VALUES)
        self.assertEqual(sum(a * c for a, c in zip(share, costs)), 7999)
        self.assertTrue(all(0 < a <= c for a, c in zip(share, counts) if c))
        self.assertIsNone(G.critical_counts(counts, costs, 20000))

    def test_header_sums(self):
        freqs = [0] * K.SYMBOLS
        freqs[0], freqs[20], freqs[21] = 16, 200, 40
        bits = G.sum_bits(freqs)
        self.assertIn(("pair 10", 7), bits)
        self.assertNotIn(("pair 10", 8), bits)
        self.assertIn(("half 1", 7), bits)
        self.assertNotIn(("pair 11", 0), bits)
        self.assertEqual(dict(G.header_sums(freqs))["quad 5"], 240)

    def test_skewed_slices(self):
        rng = random.Random(32)
        kinds = ["long"] * K.SLICES
        kinds[3] = "short"
        detail = K.encode_block_detail(block_of(G.skewed_values(rng, 150, kinds)))
        self.assertEqual(detail.kind, K.CODED)
        self.assertEqual(min(detail.stream_words), detail.stream_words[3])
        self.assertLess(detail.stream_words[3] + 30, max(detail.stream_words))
        kinds[3] = "over"
        detail = K.encode_block_detail(block_of(G.skewed_values(rng, 150, kinds)))
        self.assertEqual(detail.kind, K.RAW)
        self.assertEqual(max(detail.bounds), detail.bounds[3])


if __name__ == "__main__":
    unittest.main()
