# ============================================================================
# jpb_model.py : reference model of the probe balancer
# ============================================================================

import random

MASK32 = 0xFFFF_FFFF
HASH_MULTIPLIER = 0x9E37_79B1
HASH_INVERSE = pow(HASH_MULTIPLIER, -1, 1 << 32)

BUCKETS = 256
NODES = 1024
MAX_LENGTH = 1024
ROW_MASK = 0xF_FFFF
PTR_MASK = 0x3FF

KIND_PROBE = 0
KIND_DIR = 1
KIND_NODE = 2


def bucket_of(key):
    return ((key * HASH_MULTIPLIER) & MASK32) >> 24


def key_in_bucket(bucket, low_bits):
    """A key whose bucket is the given one; low_bits picks one of 2^24."""
    product = (bucket << 24) | (low_bits & 0xFF_FFFF)
    return (product * HASH_INVERSE) & MASK32


# ---------------------------------------------------------------- words

def directory_word(head, mid, length, spare=0):
    return (head & PTR_MASK) | (mid & PTR_MASK) << 10 | (length & 0x7FF) << 20 | (spare & 1) << 31


def directory_fields(word):
    return word & PTR_MASK, (word >> 10) & PTR_MASK, (word >> 20) & 0x7FF


def node_word(key, row, next_pointer, spare=0):
    return (key & MASK32) | (row & ROW_MASK) << 32 | (next_pointer & PTR_MASK) << 52 | (spare & 3) << 62


def node_fields(word):
    return word & MASK32, (word >> 32) & ROW_MASK, (word >> 52) & PTR_MASK


def result_word(row, build, hit):
    return (row & ROW_MASK) | (build & ROW_MASK) << 20 | (1 if hit else 0) << 40


# ---------------------------------------------------------------- lookup

class Outcome:
    """Result of one probe: hit, build row id and the nodes that the walk visits."""

    def __init__(self, defined, hit=False, build=0, walk=0):
        self.defined = defined
        self.hit = hit
        self.build = build if hit else 0
        self.walk = walk


def chain_of(nodes, head, length):
    pointers = []
    pointer = head
    for _ in range(length):
        pointers.append(pointer)
        pointer = node_fields(nodes[pointer])[2]
    return pointers


def look_up(directory, nodes, written, key):
    """The probe result of the interface's lookup rule, on a loaded table."""
    bucket = bucket_of(key)
    if not written[bucket]:
        return Outcome(False)
    head, mid, length = directory_fields(directory[bucket])
    if length == 0:
        return Outcome(True)
    if length > MAX_LENGTH:
        return Outcome(False)
    chain = chain_of(nodes, head, length)
    if chain[length // 2] != mid:
        return Outcome(False)
    for position, pointer in enumerate(chain):
        node_key, row, _ = node_fields(nodes[pointer])
        if node_key == key:
            return Outcome(True, True, row, position + 1)
    return Outcome(True, False, 0, length)


# ---------------------------------------------------------------- block

class Balancer:
    """The block as seen at its streams: load and probe beats in, result beats
    out in probe order.  Reserved beats (kind 3) change nothing."""

    def __init__(self):
        self.directory = [0] * BUCKETS
        self.nodes = [0] * NODES
        self.reset()

    def reset(self):
        """Core reset: the table-loaded flag and the written marks clear; the memories keep their words."""
        self.loaded = False
        self.written = [False] * BUCKETS
        self.results = []

    def beat(self, kind, index, data):
        if kind == KIND_DIR:
            self.directory[index & 0xFF] = data & MASK32
            self.written[index & 0xFF] = True
            self.loaded = True
        elif kind == KIND_NODE:
            self.nodes[index & PTR_MASK] = data & ((1 << 64) - 1)
            self.loaded = True
        elif kind == KIND_PROBE:
            key = data & MASK32
            row = (data >> 32) & ROW_MASK
            outcome = self.probe(key)
            if not outcome.defined:
                raise ValueError(f"probe key {key:08x} has an undefined result")
            self.results.append(result_word(row, outcome.build, outcome.hit))

    def probe(self, key):
        if not self.loaded:
            return Outcome(True)
        return look_up(self.directory, self.nodes, self.written, key)


# ---------------------------------------------------------------- tables

class Table:
    """A build table laid out as a bucket directory and four node banks."""

    def __init__(self, seed):
        self.random = random.Random(seed)
        self.directory = [directory_word(0, 0, 0, self.random.getrandbits(1)) for _ in range(BUCKETS)]
        # Unused node words hold noise, so a walk off its chain shows up.
        self.nodes = [self.random.getrandbits(64) for _ in range(NODES)]
        self.free = list(range(NODES))
        self.random.shuffle(self.free)
        self.chains = {}
        self.written = [True] * BUCKETS

    def fresh_key(self, bucket, taken):
        while True:
            key = key_in_bucket(bucket, self.random.getrandbits(24))
            if key not in taken:
                taken.add(key)
                return key

    def add_chain(self, bucket, rows, pointers=None):
        """Lay out a chain of (key, build row id) pairs for one bucket."""
        if bucket in self.chains:
            raise ValueError(f"bucket {bucket} already has a chain")
        if not 0 < len(rows) <= MAX_LENGTH:
            raise ValueError(f"chain length {len(rows)} is outside 1 to {MAX_LENGTH}")
        if pointers is None:
            pointers = [self.free.pop() for _ in rows]
        else:
            for pointer in pointers:
                self.free.remove(pointer)
        for position, (key, row) in enumerate(rows):
            if position + 1 < len(rows):
                following = pointers[position + 1]
            else:
                # The last next pointer is never read: give it noise.
                following = self.random.getrandbits(10)
            self.nodes[pointers[position]] = node_word(key, row, following, self.random.getrandbits(2))
        length = len(rows)
        self.directory[bucket] = directory_word(pointers[0], pointers[length // 2], length, self.random.getrandbits(1))
        self.chains[bucket] = list(zip(pointers, rows))

    def look_up(self, key):
        return look_up(self.directory, self.nodes, self.written, key)

    def check(self):
        """Every chain rule of the interface: lengths, mid pointers, nodes used once."""
        used = set()
        for bucket in range(BUCKETS):
            head, mid, length = directory_fields(self.directory[bucket])
            if length > MAX_LENGTH:
                raise ValueError(f"bucket {bucket}: length {length}")
            if length == 0:
                continue
            chain = chain_of(self.nodes, head, length)
            if chain[length // 2] != mid:
                raise ValueError(f"bucket {bucket}: mid pointer {mid} is not node {length // 2}")
            if used & set(chain) or len(set(chain)) != length:
                raise ValueError(f"bucket {bucket}: a node is used twice")
            used |= set(chain)
            for pointer in chain:
                if bucket_of(node_fields(self.nodes[pointer])[0]) != bucket:
                    raise ValueError(f"bucket {bucket}: node {pointer} holds a key of another bucket")
        if len(used) > NODES:
            raise ValueError("more than 1,024 build rows")

    def beats(self):
        """Load beats (kind, index, data): the directory first, then every node word."""
        for bucket, word in enumerate(self.directory):
            yield KIND_DIR, bucket, word
        for pointer, word in enumerate(self.nodes):
            yield KIND_NODE, pointer, word
