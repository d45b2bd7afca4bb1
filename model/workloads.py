import random

BLOCK = 1024
BASES = b"ACGT"

WORDS = (
    "the of and to in is that for it as was with be by on not he this are or his from at which "
    "but have an they you were her she there been one all we their has would when if so no will "
    "more about can said them some could into than its time only two may other new these then "
    "first any like over such our also after most made where before through back years much "
    "should well people down own just because good each those very still between under last "
    "never might while found world same another part long great being system number since "
    "file data block index value record table header length offset version field entry order"
).split()


def typical_genomic(seed, length=BLOCK):
    """Random ACGT with geometric homopolymer runs and short tandem repeats."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < length:
        roll = rng.random()
        if roll < 0.02:
            unit = bytes(rng.choice(BASES) for _ in range(rng.choice((2, 3))))
            out += unit * rng.randrange(3, 7)
        else:
            base = rng.choice(BASES)
            run = 1
            while rng.random() < 0.08 and run < 8:
                run += 1
            out += bytes([base]) * run
    return bytes(out[:length])


def archive_text(seed, length=BLOCK):
    """English-like bytes from a fixed word list, with sentences, numbers and line breaks."""
    rng = random.Random(seed)
    out = bytearray()
    sentence = 0
    while len(out) < length:
        word = rng.choice(WORDS)
        if sentence == 0:
            word = word.capitalize()
        if rng.random() < 0.04:
            word = str(rng.randrange(0, 10000))
        out += word.encode()
        sentence += 1
        if sentence > rng.randrange(6, 18):
            out += b"." if rng.random() < 0.8 else b","
            out += b"\n" if rng.random() < 0.2 else b" "
            sentence = 0
        else:
            out += b" "
    return bytes(out[:length])


def zero_padded_archive(seed, length=BLOCK):
    """Archive text whose tail is zero bytes, as in the last block of a file."""
    rng = random.Random(seed)
    used = rng.randrange(length // 8, length - length // 8)
    return archive_text(seed + 1, used) + bytes(length - used)


def run_heavy_genomic(seed, length=BLOCK):
    """Genomic text with homopolymers of 10 to 40 and single N gaps; every fourth block is
    zero-padded archive text."""
    rng = random.Random(seed)
    if seed % 4 == 3:
        return zero_padded_archive(seed, length)
    background = typical_genomic(seed + 7919, length)
    out = bytearray()
    k = 0
    while len(out) < length:
        roll = rng.random()
        if roll < 0.012:
            out += bytes([rng.choice(BASES)]) * rng.randrange(10, 41)
        elif roll < 0.018:
            out += b"N"
        else:
            out.append(background[k % length])
            k += 1
    return bytes(out[:length])


def point_changes(rng, symbols, rate):
    """A copy of symbols with each base replaced by another at the given rate."""
    out = bytearray(symbols)
    for k in range(len(out)):
        if rng.random() < rate:
            out[k] = rng.choice([base for base in BASES if base != out[k]])
    return bytes(out)


def repetitive_genomic(seed, length=BLOCK):
    """Tandem repeats of 8- to 63-base units and segmental duplications of 64 to 400 bases from
    earlier in the block, with few point changes, and short unique stretches between them."""
    rng = random.Random(seed)
    out = bytearray()
    while len(out) < length:
        roll = rng.random()
        if roll < 0.4 or len(out) < 64:
            unit = bytes(rng.choice(BASES) for _ in range(rng.randrange(8, 64)))
            for _ in range(rng.randrange(3, 12)):
                out += point_changes(rng, unit, 0.01)
        elif roll < 0.8:
            size = rng.randrange(64, min(400, len(out)) + 1)
            start = rng.randrange(0, len(out) - size + 1)
            out += point_changes(rng, out[start:start + size], 0.005)
        else:
            out += bytes(rng.choice(BASES) for _ in range(rng.randrange(16, 64)))
    return bytes(out[:length])


def random_bytes(seed, length=BLOCK):
    rng = random.Random(seed)
    return bytes(rng.randrange(256) for _ in range(length))


WORKLOADS = {
    "typical-genomic": typical_genomic,
    "run-heavy-genomic": run_heavy_genomic,
    "repetitive-genomic": repetitive_genomic,
    "archive-text": archive_text,
    "random-bytes": random_bytes,
}


def blocks(workload, count, seed=0, length=BLOCK):
    generate = WORKLOADS[workload]
    return [generate(seed * 100003 + k, length) for k in range(count)]
