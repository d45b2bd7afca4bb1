import random
import sys

MAX_SYMBOLS = 1024
BEAT_SYMBOLS = 8
EMPTY = -1
NONE = -1

SCAN_FIRST_L = 1
SCAN_FIRST_S = 2
SCAN_FINAL_L = 3
SCAN_FINAL_S = 4
SCAN_NAMES = {
    SCAN_FIRST_L: "first L",
    SCAN_FIRST_S: "first S",
    SCAN_FINAL_L: "final L",
    SCAN_FINAL_S: "final S",
}

HAZARD_STRINGS = [b"CAAABBA", b"mmiissiissii", b"ACGTACGTACGA"]


class Step:
    __slots__ = ("read_slot", "value", "write_slot", "written", "bucket")

    def __init__(self, read_slot, value, write_slot=NONE, written=NONE, bucket=NONE):
        self.read_slot = read_slot
        self.value = value
        self.write_slot = write_slot
        self.written = written
        self.bucket = bucket

    @property
    def induces(self):
        return self.write_slot != NONE

    def as_tuple(self):
        return (self.read_slot, self.value, self.write_slot, self.written, self.bucket)


class Level:
    """One SA-IS run over a string of names (level 0 is the lane's block)."""

    def __init__(self, text, alphabet, depth):
        self.text = list(text)
        self.alphabet = alphabet
        self.depth = depth
        self.n = len(text)
        self.stype = []
        self.lms = []
        self.lms_positions = []
        self.counts = []
        self.starts = []
        self.scans = {}
        self.first_sa = []
        self.naming_order = []
        self.names = {}
        self.new_name = []
        self.reduced = []
        self.name_count = 0
        self.child = None
        self.lms_order = []
        self.seed_slots = []
        self.sa = []

    @property
    def m(self):
        return len(self.lms_positions)

    @property
    def unique(self):
        return self.name_count == self.m


def classify(text):
    n = len(text)
    stype = [False] * n
    for i in range(n - 2, -1, -1):
        stype[i] = text[i] < text[i + 1] or (text[i] == text[i + 1] and stype[i + 1])
    lms = [i > 0 and stype[i] and not stype[i - 1] for i in range(n)]
    return stype, lms


def bucket_starts(text, alphabet):
    counts = [0] * alphabet
    for c in text:
        counts[c] += 1
    starts = [0] * (alphabet + 1)
    for c in range(alphabet):
        starts[c + 1] = starts[c] + counts[c]
    return counts, starts


def induce_l(level, sa, scan_id):
    text, stype, n = level.text, level.stype, level.n
    heads = level.starts[:-1]
    steps = []

    # the sentinel's suffix sits left of slot 0 and always induces n - 1
    j = n - 1
    c = text[j]
    slot = heads[c]
    heads[c] += 1
    sa[slot] = j
    steps.append(Step(NONE, n, slot, j, c))

    for i in range(n):
        v = sa[i]
        if v != EMPTY and v > 0 and not stype[v - 1]:
            j = v - 1
            c = text[j]
            slot = heads[c]
            heads[c] += 1
            sa[slot] = j
            steps.append(Step(i, v, slot, j, c))
        else:
            steps.append(Step(i, v))
    level.scans[scan_id] = steps


def induce_s(level, sa, scan_id):
    text, stype, n = level.text, level.stype, level.n
    tails = [level.starts[c + 1] - 1 for c in range(level.alphabet)]
    steps = []
    for i in range(n - 1, -1, -1):
        v = sa[i]
        if v != EMPTY and v > 0 and stype[v - 1]:
            j = v - 1
            c = text[j]
            slot = tails[c]
            tails[c] -= 1
            sa[slot] = j
            steps.append(Step(i, v, slot, j, c))
        else:
            steps.append(Step(i, v))
    level.scans[scan_id] = steps


def lms_substring_end(level, p):
    """Position of the LMS position that closes the substring of p (n for the sentinel)."""
    n = level.n
    q = p + 1
    while q < n and not level.lms[q]:
        q += 1
    return q


def lms_substrings_equal(level, a, b):
    text, stype, lms, n = level.text, level.stype, level.lms, level.n
    d = 0
    while True:
        ia, ib = a + d, b + d
        if ia == n or ib == n:
            return False
        if text[ia] != text[ib] or stype[ia] != stype[ib]:
            return False
        if d > 0 and (lms[ia] or lms[ib]):
            return lms[ia] and lms[ib]
        d += 1


def sais(text, alphabet, depth=0):
    level = Level(text, alphabet, depth)
    n = level.n
    if n == 0:
        return level

    # typing right to left
    level.stype, level.lms = classify(level.text)
    level.lms_positions = [i for i in range(n) if level.lms[i]]
    level.counts, level.starts = bucket_starts(level.text, alphabet)

    # lms seeds at bucket tails, placed in typing order
    sa = [EMPTY] * n
    tails = [level.starts[c + 1] - 1 for c in range(alphabet)]
    for i in range(n - 1, 0, -1):
        if level.lms[i]:
            c = level.text[i]
            sa[tails[c]] = i
            tails[c] -= 1

    induce_l(level, sa, SCAN_FIRST_L)
    induce_s(level, sa, SCAN_FIRST_S)
    level.first_sa = list(sa)

    # naming in sorted order of the lms substrings
    order = [v for v in sa if v != EMPTY and level.lms[v]]
    level.naming_order = order
    name = -1
    previous = None
    for p in order:
        fresh = previous is None or not lms_substrings_equal(level, previous, p)
        if fresh:
            name += 1
        level.names[p] = name
        level.new_name.append(fresh)
        previous = p
    level.name_count = name + 1
    level.reduced = [level.names[p] for p in level.lms_positions]

    # order of the lms suffixes
    if level.m == 0:
        level.lms_order = []
    elif level.unique:
        level.lms_order = list(order)
    else:
        level.child = sais(level.reduced, level.name_count, depth + 1)
        level.lms_order = [level.lms_positions[r] for r in level.child.sa]

    # final seeds, ascending inside the lms part of each bucket tail
    lms_count = [0] * alphabet
    for p in level.lms_positions:
        lms_count[level.text[p]] += 1
    fill = [level.starts[c + 1] - lms_count[c] for c in range(alphabet)]
    sa = [EMPTY] * n
    level.seed_slots = []
    for p in level.lms_order:
        c = level.text[p]
        sa[fill[c]] = p
        level.seed_slots.append(fill[c])
        fill[c] += 1

    induce_l(level, sa, SCAN_FINAL_L)
    induce_s(level, sa, SCAN_FINAL_S)
    level.sa = sa
    return level


def suffix_array(text):
    return sais(bytes(text), 256).sa


def naive_suffix_array(text):
    text = bytes(text)
    return sorted(range(len(text)), key=lambda i: text[i:])


def levels(level):
    while level is not None:
        yield level
        level = level.child


def entries(text, truncated=False):
    text = bytes(text)
    n = len(text)
    result = []
    for i in suffix_array(text):
        bwt = text[i - 1] if i > 0 else text[n - 1]
        word = i | (bwt << 10) | (1 << 31)
        if i == 0:
            word |= 1 << 18
        if truncated:
            word |= 1 << 19
        result.append(word)
    return result


def bwt(text):
    """Full BWT of T followed by the sentinel, with None for the sentinel."""
    text = bytes(text)
    if not text:
        return [None]
    result = [text[-1]]
    for word in entries(text):
        result.append(None if word & (1 << 18) else (word >> 10) & 0xFF)
    return result


def naive_bwt(text):
    text = list(bytes(text)) + [None]
    n = len(text)
    order = sorted(range(n), key=lambda i: [-1 if c is None else c for c in text[i:]])
    return [text[i - 1] for i in order]


def egress_beats(words):
    """List of (data, last) beats for one block's entries."""
    if not words:
        return [(0, True)]
    beats = []
    for k in range(0, len(words), 2):
        low = words[k]
        high = words[k + 1] if k + 1 < len(words) else 0
        beats.append((low | (high << 32), k + 2 >= len(words)))
    return beats


def ingest_beats(symbols, last_keep=None):
    """List of (data, keep, last) beats that carry one block."""
    symbols = bytes(symbols)
    beats = []
    for k in range(0, len(symbols), BEAT_SYMBOLS):
        chunk = symbols[k:k + BEAT_SYMBOLS]
        data = int.from_bytes(chunk, "little")
        last = k + BEAT_SYMBOLS >= len(symbols)
        keep = (1 << len(chunk)) - 1 if last else 0xFF
        beats.append((data, keep, last))
    if not beats:
        beats.append((0, 0, True))
    if last_keep is not None:
        data, _, last = beats[-1]
        beats[-1] = (data, last_keep, last)
    return beats


def keep_count(keep):
    count = 0
    while count < BEAT_SYMBOLS and keep & (1 << count):
        count += 1
    return count


def frame_ingest(beats):
    """Split ingest beats into blocks of (symbols, truncated)."""
    blocks = []
    symbols = bytearray()
    for data, keep, last in beats:
        count = keep_count(keep) if last else BEAT_SYMBOLS
        symbols += data.to_bytes(8, "little")[:count]
        if last:
            truncated = len(symbols) > MAX_SYMBOLS
            blocks.append((bytes(symbols[:MAX_SYMBOLS]), truncated))
            symbols = bytearray()
    return blocks


def expected_egress(beats):
    """Egress beats for a stream of ingest beats."""
    result = []
    for symbols, truncated in frame_ingest(beats):
        result.extend(egress_beats(entries(symbols, truncated)))
    return result


def trace_field(value, width=12):
    return value & ((1 << width) - 1)


def trace_words(level):
    """One 64-bit word per induce step of every scan of one level."""
    words = []
    for scan_id in (SCAN_FIRST_L, SCAN_FIRST_S, SCAN_FINAL_L, SCAN_FINAL_S):
        for step in level.scans.get(scan_id, []):
            read_slot = 0xFFF if step.read_slot == NONE else step.read_slot
            value = 0 if step.value == EMPTY else 0x800 | step.value
            if step.induces:
                write_slot, written, bucket = step.write_slot, 0x800 | step.written, step.bucket
            else:
                write_slot, written, bucket = 0xFFF, 0, 0xFFF
            word = scan_id << 60
            word |= trace_field(read_slot) << 48
            word |= trace_field(value) << 36
            word |= trace_field(write_slot) << 24
            word |= trace_field(written) << 12
            word |= trace_field(bucket)
            words.append(word)
    words.append((1 << 64) - 1)
    return words


def write_trace(path, level, command):
    with open(path, "w") as handle:
        handle.write("// generated by %s, do not edit\n" % command)
        for word in trace_words(level):
            handle.write("%016x\n" % word)


def check(text):
    got = suffix_array(text)
    want = naive_suffix_array(text)
    if got != want:
        return "suffix array %r: got %s, want %s" % (bytes(text), got, want)
    if bwt(text) != naive_bwt(text):
        return "bwt %r differs" % bytes(text)
    return None


def all_strings(letters, longest):
    strings = [b""]
    frontier = [b""]
    for _ in range(longest):
        frontier = [s + bytes([c]) for s in frontier for c in letters]
        strings.extend(frontier)
    return strings


def self_check(random_blocks=200, seed=1):
    failures = []
    cases = list(HAZARD_STRINGS)
    cases += all_strings(b"ABC", 8)
    rng = random.Random(seed)
    for _ in range(random_blocks):
        n = rng.choice([rng.randrange(1, 64), rng.randrange(1, MAX_SYMBOLS + 1)])
        alphabet = rng.choice([b"AB", b"ACGT", bytes(range(256))])
        cases.append(bytes(rng.choice(alphabet) for _ in range(n)))
    checked = 0
    for text in cases:
        checked += 1
        error = check(text)
        if error:
            failures.append(error)

    # framing and packing round trip on odd, even, empty and over-long blocks
    for n in (0, 1, 2, 7, 8, 9, 1023, 1024, 1100):
        text = bytes(rng.randrange(256) for _ in range(n))
        checked += 2
        blocks = frame_ingest(ingest_beats(text))
        if blocks != [(text[:MAX_SYMBOLS], n > MAX_SYMBOLS)]:
            failures.append("framing of %d symbols" % n)
        beats = egress_beats(entries(text[:MAX_SYMBOLS], n > MAX_SYMBOLS))
        if len(beats) != max(1, (min(n, MAX_SYMBOLS) + 1) // 2) or not beats[-1][1]:
            failures.append("packing of %d symbols" % n)
    return checked, failures


def main(argv):
    count, failures = self_check()
    for failure in failures[:20]:
        print("FAIL " + failure[:200])
    print("checked the hazard strings, all %d strings of up to 8 symbols over three letters, "
          "random blocks, framing and packing" % len(all_strings(b"ABC", 8)))
    print("%d passed, %d failed" % (count - len(failures), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
