#!/usr/bin/env python3
import math
import sys

CARRIERS = 8
SYMBOLS = 32
FILL_MAX = 127
FILL_VALID = 64
ACC_MASK = (1 << 21) - 1


def round_away(value):
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def twiddles(num_bins):
    cos_table = [round_away(128 * math.cos(2 * math.pi * n / num_bins)) for n in range(num_bins)]
    sin_table = [round_away(128 * math.sin(2 * math.pi * n / num_bins)) for n in range(num_bins)]
    return cos_table, sin_table


class Offset:
    """One correlation offset that passed the fill check."""

    def __init__(self, carrier, tag, powers, hit_bin, bins=None):
        self.carrier = carrier
        self.tag = tag
        self.powers = powers
        self.hit_bin = hit_bin
        self.bins = bins            # (Yr, Yi) of each bin

    def beats(self):
        num_bins = len(self.powers)
        lanes = num_bins // 4
        result = []
        for beat in range(4):
            hit_mask = 0
            power_word = 0
            for lane in range(lanes):
                bin_index = beat * lanes + lane
                power_word |= self.powers[bin_index] << (16 * lane)
                if self.hit_bin == bin_index:
                    hit_mask |= 1 << lane
            result.append((beat == 0, self.carrier, self.tag, hit_mask, power_word))
        return result

    def __repr__(self):
        return f"Offset(carrier={self.carrier}, tag={self.tag}, hit_bin={self.hit_bin}, powers={self.powers})"


class PartitionModel:
    def __init__(self, num_bins: int = 8):
        if num_bins not in (4, 8, 16):
            raise ValueError(f"illegal bin count {num_bins}")
        self.num_bins = num_bins
        self.segment_length = SYMBOLS // num_bins
        self.cos_table, self.sin_table = twiddles(num_bins)
        self.uw = 0
        self.scale = 0
        self.carrier_en = 0

        # WINDOW, [carrier][phase][position] of (i, q) at 6 bits, None until written
        self.window = [[[None] * SYMBOLS for _ in range(2)] for _ in range(CARRIERS)]

        # HISTORY, [carrier][tag] of (i, q) at 8 bits, None until written
        self.history = [[None] * 256 for _ in range(CARRIERS)]

        # CFAR STATE
        self.fill = [0] * CARRIERS
        self.accumulator = [0] * CARRIERS

    def reset(self) -> None:
        """rst_n: clears the CFAR state; the memories keep their cells but read as undefined."""
        self.fill = [0] * CARRIERS
        self.accumulator = [0] * CARRIERS
        self.history = [[None] * 256 for _ in range(CARRIERS)]

    def set_carrier_en(self, mask: int) -> None:
        mask &= 0xFF
        for carrier in range(CARRIERS):
            if not (mask >> carrier) & 1:
                self.fill[carrier] = 0
                self.accumulator[carrier] = 0
        self.carrier_en = mask

    def symbol(self, k):
        a = -1 if (self.uw >> (2 * k)) & 1 else 1
        b = -1 if (self.uw >> (2 * k + 1)) & 1 else 1
        return a, b

    def push(self, carrier: int, i: int, q: int, tag: int):
        if not 0 <= carrier < CARRIERS or not 0 <= tag < 256:
            raise ValueError("carrier or tag out of range")
        if not -128 <= i < 128 or not -128 <= q < 128:
            raise ValueError("sample out of range")
        if not (self.carrier_en >> carrier) & 1:
            return None

        # HISTORY AND WINDOW WRITE
        self.history[carrier][tag] = (i, q)
        phase = tag & 1
        position = (tag >> 1) & 31
        self.window[carrier][phase][position] = (i >> 2, q >> 2)

        # FILL COUNT
        self.fill[carrier] = min(FILL_MAX, self.fill[carrier] + 1)
        if self.fill[carrier] < FILL_VALID:
            return None

        # WINDOW ORDER, oldest first
        samples = []
        for k in range(SYMBOLS):
            entry = self.window[carrier][phase][(position + 1 + k) % SYMBOLS]
            if entry is None:
                raise RuntimeError(f"valid offset of carrier {carrier} tag {tag} uses an unwritten window entry")
            samples.append(entry)

        # SEGMENT SUMS
        segment_real = [0] * self.num_bins
        segment_imag = [0] * self.num_bins
        for k, (xi, xq) in enumerate(samples):
            a, b = self.symbol(k)
            segment = k // self.segment_length
            segment_real[segment] += a * xi + b * xq
            segment_imag[segment] += a * xq - b * xi

        # DFT AND POWER
        powers = []
        bins = []
        for bin_index in range(self.num_bins):
            real_sum = 0
            imag_sum = 0
            for m in range(self.num_bins):
                n = (m * bin_index) % self.num_bins
                real_sum += segment_real[m] * self.cos_table[n] + segment_imag[m] * self.sin_table[n]
                imag_sum += segment_imag[m] * self.cos_table[n] - segment_real[m] * self.sin_table[n]
            y_re = real_sum >> 7
            y_im = imag_sum >> 7
            bins.append((y_re, y_im))
            powers.append(min(65535, (y_re * y_re + y_im * y_im) >> 6))

        # CFAR
        mean = sum(powers) >> int(math.log2(self.num_bins))
        hit_bin = None
        if self.fill[carrier] == FILL_VALID:
            self.accumulator[carrier] = (mean << 5) & ACC_MASK
        else:
            threshold = ((self.accumulator[carrier] >> 5) * self.scale) >> 4
            peak = max(range(self.num_bins), key=lambda b: (powers[b], -b))
            if powers[peak] > threshold:
                hit_bin = peak
            self.accumulator[carrier] = (self.accumulator[carrier] - (self.accumulator[carrier] >> 5) + mean) & ACC_MASK

        return Offset(carrier, tag, powers, hit_bin, bins)

    def history_word(self, carrier: int, word: int) -> list:
        if not 0 <= carrier < CARRIERS or not 0 <= word < 64:
            raise ValueError("carrier or word out of range")
        return [self.history[carrier][4 * word + lane] for lane in range(4)]


# SELF-TEST

def uw_symbol_sample(uw, k, amplitude, cycles_per_sample, n):
    a = -1 if (uw >> (2 * k)) & 1 else 1
    b = -1 if (uw >> (2 * k + 1)) & 1 else 1
    angle = 2 * math.pi * cycles_per_sample * n
    re = amplitude * (a * math.cos(angle) - b * math.sin(angle))
    im = amplitude * (a * math.sin(angle) + b * math.cos(angle))
    return max(-128, min(127, round(re))), max(-128, min(127, round(im)))


def self_test_case(num_bins, bin_index, uw_sent, uw_set):
    """Noise, then one UW burst on carrier 3 at the frequency of bin_index; returns (hits, burst end tag)."""
    import random
    rng = random.Random(1000 + num_bins + bin_index)
    model = PartitionModel(num_bins)
    model.uw = uw_set
    model.scale = 0xF0
    model.set_carrier_en(0xFF)
    carrier = 3
    cycles_per_sample = (bin_index if bin_index < num_bins // 2 else bin_index - num_bins) / 64
    burst_start = 150
    hits = []
    for tag in range(256):
        n = tag - burst_start
        i = rng.gauss(0, 14)
        q = rng.gauss(0, 14)
        if 0 <= n < 2 * SYMBOLS:
            si, sq = uw_symbol_sample(uw_sent, n // 2, 22, cycles_per_sample, n)
            i += si
            q += sq
        i = max(-128, min(127, round(i)))
        q = max(-128, min(127, round(q)))
        offset = model.push(carrier, i, q, tag)
        if offset is not None and offset.hit_bin is not None:
            hits.append((offset.tag, offset.hit_bin))
    return hits, burst_start + 2 * SYMBOLS - 1


def self_test():
    import random
    rng = random.Random(7)
    errors = 0
    uw = rng.getrandbits(64)
    for num_bins in (4, 8, 16):
        for bin_index in (0, 1, num_bins - 1):
            hits, end_tag = self_test_case(num_bins, bin_index, uw, uw)
            right = [hit for hit in hits if hit[0] in (end_tag - 1, end_tag)]
            if not right or any(hit[1] != bin_index for hit in right):
                print(f"FAIL B={num_bins} bin {bin_index}: hits {hits}, expected bin {bin_index} at tag {end_tag}")
                errors += 1
            elif any(hit[0] not in (end_tag - 1, end_tag) for hit in hits):
                print(f"FAIL B={num_bins} bin {bin_index}: stray hits {hits}")
                errors += 1
            else:
                print(f"ok   B={num_bins} bin {bin_index}: hits {hits}")
        hits, _ = self_test_case(num_bins, 1, uw, uw ^ 0x5A5A_0F0F_3C3C_9696)
        if hits:
            print(f"FAIL B={num_bins} wrong UW: hits {hits}")
            errors += 1
        else:
            print(f"ok   B={num_bins} wrong UW: no hit")

    # beat packing
    offset = Offset(5, 0x42, list(range(100, 108)), 6)
    beats = offset.beats()
    expected = [(True, 5, 0x42, 0, 100 | 101 << 16), (False, 5, 0x42, 0, 102 | 103 << 16),
                (False, 5, 0x42, 0, 104 | 105 << 16), (False, 5, 0x42, 1, 106 | 107 << 16)]
    if beats != expected:
        print(f"FAIL beat packing: {beats}")
        errors += 1

    # noiseless UW at bin 0, worked by hand: 8 per symbol, 32 per segment, Y_0 = 256
    for num_bins in (4, 8, 16):
        model = PartitionModel(num_bins)
        model.uw = uw
        model.set_carrier_en(1 << 2)
        for tag in range(64):
            a, b = model.symbol(tag // 2)
            offset = model.push(2, 16 * a, 16 * b, tag)
        if offset.powers != [1024] + [0] * (num_bins - 1) or offset.hit_bin is not None or model.accumulator[2] != (1024 // num_bins) << 5:
            print(f"FAIL B={num_bins} noiseless powers {offset.powers}, accumulator {model.accumulator[2]}")
            errors += 1

    # random windows against complex arithmetic
    for num_bins in (4, 8, 16):
        model = PartitionModel(num_bins)
        model.uw = rng.getrandbits(64)
        model.set_carrier_en(1 << 6)
        cos_table, sin_table = twiddles(num_bins)
        for tag in range(96):
            i = rng.randrange(-128, 128)
            q = rng.randrange(-128, 128)
            offset = model.push(6, i, q, tag)
            if offset is None:
                continue
            window = [model.history[6][tag - 62 + 2 * k] for k in range(SYMBOLS)]
            segments = [0j] * num_bins
            for k, (xi, xq) in enumerate(window):
                a, b = model.symbol(k)
                segments[k * num_bins // SYMBOLS] += complex(xi >> 2, xq >> 2) * complex(a, -b)
            expected = []
            for bin_index in range(num_bins):
                total = sum(segments[m] * complex(cos_table[m * bin_index % num_bins], -sin_table[m * bin_index % num_bins])
                            for m in range(num_bins))
                y_re = math.floor(total.real / 128)
                y_im = math.floor(total.imag / 128)
                expected.append(min(65535, (y_re ** 2 + y_im ** 2) // 64))
            if offset.powers != expected:
                print(f"FAIL B={num_bins} tag {tag}: powers {offset.powers}, complex arithmetic gives {expected}")
                errors += 1
                break

    # power clamp: every symbol -1-j at full scale gives 2048 per component sum
    model = PartitionModel(8)
    model.uw = (1 << 64) - 1
    model.set_carrier_en(1)
    for tag in range(64):
        offset = model.push(0, -128, -128, tag)
    if offset.powers[0] != 65535:
        print(f"FAIL power clamp {offset.powers}")
        errors += 1

    # twiddles at B = 8
    if twiddles(8)[0][1] != 91 or twiddles(8)[1][1] != 91:
        print(f"FAIL twiddles {twiddles(8)}")
        errors += 1

    print("MODEL SELF-TEST " + ("PASS" if errors == 0 else f"FAIL ({errors})"))
    return errors


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
