#!/usr/bin/env python3
import sys

LANES = 6
FRAME_LINES = 256
DEPTH = 512
WINDOW = 64
GROUP_FIRINGS = 32
FRAME_GROUPS = -(-FRAME_LINES // LANES)
FRAME_FIRINGS = GROUP_FIRINGS * FRAME_GROUPS
PAIRS_PER_LANE = 64
TABLE_ENTRIES = PAIRS_PER_LANE * LANES
N_ECHO_MIN = 1
N_ECHO_MAX = 496
N_ECHO_DEFAULT = 480

TAPS = (
    (0, 256, 0, 0),
    (-14, 210, 70, -10),
    (-16, 144, 144, -16),
    (-10, 70, 210, -14),
)

MASK32 = 0xFFFFFFFF


# NUMBER FORMATS

def wrap(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def echo_sample(samples, n):
    if 0 <= n < len(samples):
        return samples[n]
    return 0


def interpolated_sample(samples, m):
    n = m >> 2
    taps = TAPS[m & 3]
    acc = 0
    for offset, weight in enumerate(taps):
        acc += weight * echo_sample(samples, n - 1 + offset)
    return saturate((acc + 32) >> 6, 14)


def interpolate(samples):
    # the window of depth point k spans s[4k] to s[4k + 63]
    return [interpolated_sample(samples, m) for m in range(4 * (DEPTH - 1) + WINDOW)]


def window_sample(interpolated, k, index):
    return interpolated[4 * k + index]


def product(sample, weight):
    return (sample * weight + 32) >> 6


# PAIR TABLE ENTRY

def decode_entry(word):
    return {
        "seed": word & 0xFFFF,
        "d1": wrap(word >> 16, 16),
        "d2": wrap(word >> 32, 13),
        "weight": (word >> 45) & 0x3FF,
        "aperture_start": (word >> 55) & 0x1FF,
    }


def encode_entry(seed, d1, d2, weight, aperture_start):
    assert 0 <= seed < 1 << 16
    assert -(1 << 15) <= d1 < 1 << 15
    assert -(1 << 12) <= d2 < 1 << 12
    assert 0 <= weight < 1 << 10
    assert 0 <= aperture_start < 1 << 9
    return (seed
            | (d1 & 0xFFFF) << 16
            | (d2 & 0x1FFF) << 32
            | weight << 45
            | aperture_start << 55)


def entry_index(lane, firing, receive):
    return lane * PAIRS_PER_LANE + 2 * (firing % GROUP_FIRINGS) + receive


# DELAY RECURSION

def delay_indices(word):
    fields = decode_entry(word)
    delay = wrap(fields["seed"] << 12, 34)
    step = wrap(fields["d1"] << 8, 26)
    indices = []
    for _ in range(DEPTH):
        indices.append((delay + (1 << 21)) >> 22)
        delay = wrap(delay + step, 34)
        step = wrap(step + fields["d2"], 26)
    return indices


def pair_products(interpolated, word):
    """Products of one pair for every depth point, and whether an active read missed the window."""
    fields = decode_entry(word)
    products = []
    missed = False
    for k, index in enumerate(delay_indices(word)):
        if k < fields["aperture_start"]:
            products.append(0)
            continue
        if 0 <= index < WINDOW:
            sample = window_sample(interpolated, k, index)
        else:
            sample = 0
            missed = True
        products.append(product(sample, fields["weight"]))
    return products, missed


def firing_contributions(samples_a, samples_b, table, firing):
    """Lane contributions c[lane][k] of one firing and its window-miss flag."""
    interpolated_a = interpolate(samples_a)
    interpolated_b = interpolate(samples_b)
    contributions = []
    missed = False
    for lane in range(LANES):
        products_a, missed_a = pair_products(interpolated_a, table[entry_index(lane, firing, 0)])
        products_b, missed_b = pair_products(interpolated_b, table[entry_index(lane, firing, 1)])
        contributions.append([wrap(a + b, 19) for a, b in zip(products_a, products_b)])
        missed = missed or missed_a or missed_b
    return contributions, missed


# FIRINGS, GROUPS AND STREAM

class Firing:
    """One firing that capture accepted.

    samples holds the (a, b) pairs stored for it, at most N_ECHO. A firing whose echo was cut
    (short echo, or a stop while the AFE was silent) holds fewer and runs the rest input-free.
    """

    def __init__(self, number, samples, table, cut=False, dropped_before=False):
        self.number = number % FRAME_FIRINGS
        self.samples = list(samples)
        self.table = table
        self.cut = cut
        self.dropped_before = dropped_before

    def contributions(self):
        samples_a = [pair[0] for pair in self.samples]
        samples_b = [pair[1] for pair in self.samples]
        return firing_contributions(samples_a, samples_b, self.table, self.number)


class Group:
    def __init__(self, number):
        self.number = number
        self.sums = [[0] * DEPTH for _ in range(LANES)]
        self.present = set()
        self.cut = False
        self.holds_data = False

    def damaged(self):
        return self.cut or len(self.present) != GROUP_FIRINGS

    def user(self):
        return (2 if self.damaged() else 0) | (1 if self.number == 0 else 0)

    def words(self):
        words = []
        for k in range(DEPTH):
            word = 0
            for lane in range(LANES):
                word |= (self.sums[lane][k] & 0xFFFFFF) << (24 * lane)
            words.append(word)
        return words


def opens_group(previous, firing):
    if previous is None:
        return True
    if firing.number >> 5 != previous >> 5:
        return True
    if firing.number % GROUP_FIRINGS <= previous % GROUP_FIRINGS:
        return True
    return firing.dropped_before and firing.number == (previous + 1) % FRAME_FIRINGS


def run_epoch(firings, drain):
    """Groups streamed from one arming, in order.

    firings are the accepted firings in order. With drain set, run cleared after the last one and
    the drain pass streams the open group. Returns a list of (group, window_miss by firing).
    """
    streamed = []
    misses = []
    group = None
    previous = None
    for firing in firings:
        contributions, missed = firing.contributions()
        misses.append(missed)
        if opens_group(previous, firing):
            if group is not None and group.holds_data:
                streamed.append(group)
            group = Group(firing.number >> 5)
            for lane in range(LANES):
                group.sums[lane] = [wrap(c, 24) for c in contributions[lane]]
        else:
            for lane in range(LANES):
                sums = group.sums[lane]
                group.sums[lane] = [saturate(s + c, 24) for s, c in zip(sums, contributions[lane])]
        group.present.add(firing.number % GROUP_FIRINGS)
        group.cut = group.cut or firing.cut
        group.holds_data = True
        previous = firing.number
    if drain and group is not None and group.holds_data:
        streamed.append(group)
    return streamed, misses


def stored_samples(delivered, n_echo, closed_at=None):
    """Samples that capture stores from a firing's delivered samples, and whether it was cut short.

    closed_at is the number of samples delivered before capture closed the firing after a stop.
    """
    stored = delivered[:n_echo] if closed_at is None else delivered[:min(n_echo, closed_at)]
    return stored, len(stored) < n_echo


# SAMPLE SOURCE SHARED WITH THE TESTBENCH

MODE_RANDOM = 0
MODE_SQUARE = 1
MODE_ALTERNATING = 2
MODE_RANDOM_FULL_SCALE = 3
MODE_CONSTANT_EXTREME = 4
GOLDEN = 0x9E3779B9


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x85EBCA6B) & MASK32
    value ^= value >> 13
    value = (value * 0xC2B2AE35) & MASK32
    value ^= value >> 16
    return value


def shot_sample(key, mode, n):
    value = mix32(key + n * GOLDEN)
    if mode == MODE_RANDOM:
        return wrap(value, 12), wrap(value >> 12, 12)
    if mode == MODE_SQUARE:
        high = (n >> 1) & 1 == 0
        return (2047, -2048) if high else (-2048, 2047)
    if mode == MODE_ALTERNATING:
        return (2047, -2048) if n & 1 == 0 else (-2048, 2047)
    if mode == MODE_RANDOM_FULL_SCALE:
        return (-2048 if value & 1 else 2047), (-2048 if value & 2 else 2047)
    if mode == MODE_CONSTANT_EXTREME:
        return -2048, 2047
    raise ValueError(mode)


def shot_samples(key, mode, count):
    return [shot_sample(key, mode, n) for n in range(count)]


# SELF TEST

def self_test():
    failures = []

    def check(name, got, expected):
        if got != expected:
            failures.append(f"{name}: got {got}, expected {expected}")

    ramp = [5, -7, 1000, -2048, 2047]
    for n, value in enumerate(ramp):
        check(f"phase 0 of x[{n}]", interpolated_sample(ramp, 4 * n), 4 * value)
    # phase 1 of x = 10, 20, 30, 40 around n = 1: -14*10 + 210*20 + 70*30 - 10*40 = 5760
    check("phase 1 ramp", interpolated_sample([10, 20, 30, 40], 5), 90)
    # (5760 + 32) >> 6 = 90.5 floors to 90, and -144 rounds to (-144 + 32) >> 6 = -2
    check("phase 2 rounding", interpolated_sample([1, 0, 0, 0], 6), 0)
    check("phase 2 negative", interpolated_sample([0, -1, 0, 0], 2), -2)
    check("phase 2 positive clip", interpolated_sample([-2048, 2047, 2047, -2048], 6), 8191)
    check("phase 2 negative clip", interpolated_sample([2047, -2048, -2048, 2047], 6), -8192)
    check("phase 1 alternating", interpolated_sample([-2048, 2047, -2048, 2047], 5), 4605)

    check("product half up", product(1, 32), 1)
    check("product negative half", product(-1, 32), 0)
    check("product below negative half", product(-1, 33), -1)
    check("product largest", product(8191, 1023), 130928)
    check("product most negative", product(-8192, 1023), -130944)

    check("sat24 high", saturate(8388607 + 5, 24), 8388607)
    check("sat24 low", saturate(-8388608 - 5, 24), -8388608)
    check("wrap34", wrap(1 << 33, 34), -(1 << 33))

    word = encode_entry(seed=0x2A80, d1=-3, d2=-1, weight=1023, aperture_start=511)
    check("entry word", word, 0xFFFFFFFFFFFD2A80)
    check("entry fields", decode_entry(word),
          {"seed": 0x2A80, "d1": -3, "d2": -1, "weight": 1023, "aperture_start": 511})
    check("entry bits", hex(encode_entry(1, 2, 3, 4, 5)), hex(1 | 2 << 16 | 3 << 32 | 4 << 45 | 5 << 55))

    # seed 10.5 samples rounds half up to 11; d1 of -0.25 reaches 10.25 and then 10.0
    indices = delay_indices(encode_entry(seed=10 * 1024 + 512, d1=-4096, d2=0, weight=0, aperture_start=0))
    check("index half up", indices[:4], [11, 10, 10, 10])
    indices = delay_indices(encode_entry(seed=0, d1=-8192, d2=0, weight=0, aperture_start=0))
    check("index negative half", indices[:3], [0, 0, -1])
    indices = delay_indices(encode_entry(seed=0, d1=0, d2=64, weight=0, aperture_start=0))
    # D grows by 64 a step, R(k) = 64 k (k - 1) / 2, index reaches 1 once R >= 2^21
    check("index second difference", indices[256], 0)
    check("index second difference later", indices[257], 1)

    group = Group(0)
    check("empty group damaged", group.user(), 3)
    group.present = set(range(GROUP_FIRINGS))
    check("complete group 0", group.user(), 1)

    check("frame firings", (FRAME_GROUPS, FRAME_FIRINGS, TABLE_ENTRIES), (43, 1376, 384))
    check("firing number wraps", Firing(FRAME_FIRINGS + 3, [], {}).number, 3)
    last = Firing(FRAME_FIRINGS - 1, [], {})
    check("last group of the frame", last.number >> 5, 42)
    check("wrap opens group 0", opens_group(last.number, Firing(0, [], {})), True)
    check("next firing stays in its group", opens_group(32, Firing(33, [], {})), False)
    check("lower number opens a group", opens_group(40, Firing(35, [], {})), True)
    check("whole frame lost", opens_group(40, Firing(41, [], {}, dropped_before=True)), True)
    check("frame lost across the wrap", opens_group(last.number, Firing(0, [], {}, dropped_before=True)), True)
    check("gap in the same group", opens_group(40, Firing(45, [], {}, dropped_before=True)), False)
    check("stored at the close", stored_samples(list(range(10)), 8, closed_at=5), ([0, 1, 2, 3, 4], True))
    check("close after the echo", stored_samples(list(range(10)), 8, closed_at=9), (list(range(8)), False))

    check("mix32", mix32(1), 0x514E28B7)
    check("square samples", [shot_sample(0, MODE_SQUARE, n)[0] for n in range(5)],
          [2047, 2047, -2048, -2048, 2047])

    for failure in failures:
        print("FAIL", failure)
    print(f"{'FAIL' if failures else 'PASS'}: model self-test, {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    if sys.argv[1:] == ["--self-test"]:
        sys.exit(self_test())
    print("usage: sabf_model.py --self-test", file=sys.stderr)
    sys.exit(2)
