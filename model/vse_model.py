#==============================================================================
# vse_model.py
# Bit-exact reference model of the scan cluster
#==============================================================================

import random

#---- Sizes ----

DIMS         = 128
PLANES       = 8
SIGN_PLANE   = 7
LIST_SIZE    = 16
MAX_QUERIES  = 16
LANES        = 4
BANKS        = 2
BLOCK_LINES  = 32
DATA_BEATS   = BLOCK_LINES * PLANES
SCORE_BITS   = 24
ID_BITS      = 24
ID_MASK      = (1 << ID_BITS) - 1
QUERY_BEATS  = 8
QUERY_WIDTH  = 128
FILL_WIDTH   = 256
PLANE_MASK   = (1 << DIMS) - 1


#---- Plane arithmetic ----

def to_planes(vector):
    """Split 128 int8 values into eight 128-bit planes, plane 7 the sign."""
    if len(vector) != DIMS:
        raise ValueError("a vector has %d elements" % DIMS)
    planes = [0] * PLANES
    for d, value in enumerate(vector):
        if not -128 <= value <= 127:
            raise ValueError("element %d out of int8 range" % value)
        byte = value & 0xFF
        for m in range(PLANES):
            if (byte >> m) & 1:
                planes[m] |= 1 << d
    return planes


def from_planes(planes):
    vector = []
    for d in range(DIMS):
        byte = 0
        for m in range(PLANES):
            byte |= ((planes[m] >> d) & 1) << m
        vector.append(byte - 256 if byte & 0x80 else byte)
    return vector


def weight(n):
    return -1 if n == SIGN_PLANE else 1


def plane_product(line_plane, query_planes):
    """p(m): one line plane against all eight query planes."""
    total = 0
    for n in range(PLANES):
        total += weight(n) * (1 << n) * bin(line_plane & query_planes[n]).count("1")
    return total


def positive_sum(query):
    """P, the sum of the query's positive elements."""
    return sum(value for value in query if value > 0)


def remainder_bound(positive, m):
    """R(m), the most that planes m-1 down to 0 can still add."""
    return positive * ((1 << m) - 1)


def dot(line, query):
    return sum(a * b for a, b in zip(line, query))


def scan_line(line_planes, query_planes, positive, threshold):
    """Scan one line from the sign plane down.

    Returns (score, planes_read). The score is None when the line is dropped,
    including by the exact test after plane 0. A threshold of None never drops.
    """
    accumulator = 0
    for m in range(SIGN_PLANE, -1, -1):
        product = plane_product(line_planes[m], query_planes)
        if m == SIGN_PLANE:
            accumulator = -product
        else:
            accumulator = 2 * accumulator + product
        bound = (accumulator << m) + remainder_bound(positive, m)
        if threshold is not None and bound < threshold:
            return None, SIGN_PLANE - m + 1
    return accumulator, PLANES


def partial_scores(line_planes, query_planes):
    """a(m) for m = 7 down to 0, indexed by m."""
    accumulator = 0
    partial = [0] * PLANES
    for m in range(SIGN_PLANE, -1, -1):
        product = plane_product(line_planes[m], query_planes)
        accumulator = -product if m == SIGN_PLANE else 2 * accumulator + product
        partial[m] = accumulator
    return partial


#---- Sorted list ----

def ranks_above(score_a, id_a, score_b, id_b):
    """True when entry a ranks above entry b."""
    return score_a > score_b or (score_a == score_b and id_a < id_b)


class TopList:
    """Sorted list of the 16 best (score, vector ID) pairs of one query."""

    def __init__(self):
        self.entries = []

    def full(self):
        return len(self.entries) == LIST_SIZE

    def threshold(self):
        return self.entries[-1][0] if self.full() else None

    def insert(self, score, vector_id):
        if self.full():
            last_score, last_id = self.entries[-1]
            if not ranks_above(score, vector_id, last_score, last_id):
                return False
            self.entries.pop()
        position = 0
        while position < len(self.entries):
            entry_score, entry_id = self.entries[position]
            if ranks_above(score, vector_id, entry_score, entry_id):
                break
            position += 1
        self.entries.insert(position, (score, vector_id))
        return True


#---- Result format ----

def encode_result(query, rank, score=0, vector_id=0, valid=True):
    if not valid:
        score = 0
        vector_id = 0
    word  = score & ((1 << SCORE_BITS) - 1)
    word |= (vector_id & ID_MASK) << 24
    word |= (query & 0xF) << 48
    word |= (1 if valid else 0) << 52
    word |= (rank & 0xF) << 53
    return word


def decode_result(word):
    score = word & 0xFFFFFF
    if score & 0x800000:
        score -= 1 << SCORE_BITS
    return {
        "score":     score,
        "vector_id": (word >> 24) & ID_MASK,
        "query":     (word >> 48) & 0xF,
        "valid":     (word >> 52) & 1,
        "rank":      (word >> 53) & 0xF,
        "reserved":  word >> 57,
    }


def result_beats(lists):
    """Result stream of one search: (tdata, tlast) for every beat."""
    beats = []
    for query, top in enumerate(lists):
        for rank in range(LIST_SIZE):
            if rank < len(top.entries):
                score, vector_id = top.entries[rank]
                word = encode_result(query, rank, score, vector_id, True)
            else:
                word = encode_result(query, rank, valid=False)
            beats.append((word, rank == LIST_SIZE - 1))
    return beats


#---- Query stream ----

def query_beats(query, last_of_batch):
    """Eight beats of one query: (tdata, tlast, tuser)."""
    beats = []
    for b in range(QUERY_BEATS):
        data = 0
        for i in range(16):
            data |= (query[16 * b + i] & 0xFF) << (8 * i)
        last = b == QUERY_BEATS - 1
        beats.append((data, last, last and last_of_batch))
    return beats


#---- Fill stream ----

class Block:
    """One bank's block: base vector ID, line count and up to 32 lines."""

    def __init__(self, base_id=0, lines=None, count=None, padding=None):
        self.base_id = base_id & ID_MASK
        self.lines   = list(lines or [])
        self.count   = len(self.lines) if count is None else count
        self.padding = padding or [0] * DIMS
        if len(self.lines) > BLOCK_LINES:
            raise ValueError("a block holds at most 32 lines")

    def scanned(self):
        return min(self.count, BLOCK_LINES, len(self.lines))

    def line(self, l):
        return self.lines[l] if l < len(self.lines) else self.padding

    def vector_id(self, l):
        return (self.base_id + l) & ID_MASK


def descriptor_beat(blocks, extra=0):
    """Descriptor data: base ID and line count for each bank."""
    data = extra & ~((1 << 255) | _descriptor_fields())
    for k, block in enumerate(blocks):
        data |= block.base_id << (64 * k)
        data |= (block.count & 0x3F) << (64 * k + 32)
    return data


def _descriptor_fields():
    fields = 0
    for k in range(BANKS):
        fields |= ID_MASK << (64 * k)
        fields |= 0x3F << (64 * k + 32)
    return fields


def lane_packet(lane, blocks, extra=0):
    """Descriptor and 256 data beats for one lane: (tdata, tlast, tdest, tuser)."""
    beats = [(descriptor_beat(blocks, extra), False, lane, True)]
    planes = [[to_planes(block.line(l)) for l in range(BLOCK_LINES)] for block in blocks]
    for w in range(DATA_BEATS):
        l, m = divmod(w, PLANES)
        data = planes[0][l][m] | (planes[1][l][m] << QUERY_WIDTH)
        beats.append((data, w == DATA_BEATS - 1, lane, False))
    return beats


def end_of_scan_beat(dest=0):
    """End-of-scan mark in fill_beat's argument order."""
    return (1 << 255, True, dest, True)


def set_beats(block_set, order=None, interleave=False):
    """Beats of one block set. block_set maps a lane to its two blocks."""
    lanes = order or sorted(block_set)
    packets = [lane_packet(lane, block_set[lane]) for lane in lanes]
    if not interleave:
        return [beat for packet in packets for beat in packet]
    beats = []
    for position in range(DATA_BEATS + 1):
        for packet in packets:
            beats.append(packet[position])
    return beats


#---- Cluster ----

class StreamError(Exception):
    pass


class Cluster:
    """Transaction model of one search: query beats and fill beats in, results out."""

    def __init__(self):
        self.restart()

    def restart(self):
        self.queries       = []
        self.query_words   = []
        self.batch_done    = False
        self.sets          = []
        self.open_set      = {}
        self.packets       = {}
        self.end_of_scan   = False

    #---- Query port ----

    def query_beat(self, data, last=False, user=False):
        if self.batch_done:
            raise StreamError("query beat after the end of the batch")
        self.query_words.append(data)
        if len(self.query_words) < QUERY_BEATS:
            return
        query = []
        for word in self.query_words:
            for i in range(16):
                byte = (word >> (8 * i)) & 0xFF
                query.append(byte - 256 if byte & 0x80 else byte)
        self.queries.append(query)
        self.query_words = []
        if user or len(self.queries) == MAX_QUERIES:
            self.batch_done = True

    #---- Fill port ----

    def fill_beat(self, data, last, dest, user):
        if self.end_of_scan:
            raise StreamError("fill beat after the end-of-scan mark")
        if user and (data >> 255) & 1:
            self._close_set()
            self.end_of_scan = True
            return
        lane = dest & 3
        if user:
            if lane in self.packets or lane in self.open_set:
                raise StreamError("lane %d given a second packet of one set" % lane)
            blocks = []
            for k in range(BANKS):
                base  = (data >> (64 * k)) & ID_MASK
                count = min((data >> (64 * k + 32)) & 0x3F, BLOCK_LINES)
                blocks.append({"base": base, "count": count, "planes": [[0] * PLANES for _ in range(BLOCK_LINES)]})
            self.packets[lane] = {"blocks": blocks, "beats": 0}
            return
        if lane not in self.packets:
            return
        packet = self.packets[lane]
        l, m = divmod(packet["beats"], PLANES)
        for k in range(BANKS):
            packet["blocks"][k]["planes"][l][m] = (data >> (QUERY_WIDTH * k)) & PLANE_MASK
        packet["beats"] += 1
        if packet["beats"] == DATA_BEATS:
            self.open_set[lane] = packet["blocks"]
            del self.packets[lane]
            if len(self.open_set) == LANES:
                self._close_set()

    def _close_set(self):
        # A packet still open at the mark is padded with zero words.
        for lane in sorted(self.packets):
            while lane in self.packets:
                self.fill_beat(0, False, lane, False)
        if not self.open_set:
            return
        empty = [{"base": 0, "count": 0, "planes": []} for _ in range(BANKS)]
        self.sets.append([self.open_set.get(lane, empty) for lane in range(LANES)])
        self.open_set = {}

    #---- Search ----

    def search(self, drop=True, rng=None):
        """Score every set against every query. Returns the 16-entry lists.

        With drop set, lines are scanned against the current threshold; rng
        shuffles the lines of each pass to stand for any lane timing.
        """
        if not (self.batch_done and self.end_of_scan):
            raise StreamError("search is not complete")
        lists = [TopList() for _ in self.queries]
        self.stats = {"finished": 0, "dropped": 0, "inserts": 0, "planes": 0}
        for block_set in self.sets:
            for q, query in enumerate(self.queries):
                query_planes = to_planes(query)
                positive     = positive_sum(query)
                lines = []
                for lane_blocks in block_set:
                    for block in lane_blocks:
                        for l in range(block["count"]):
                            lines.append((block["planes"][l], (block["base"] + l) & ID_MASK))
                if rng is not None:
                    rng.shuffle(lines)
                for planes, vector_id in lines:
                    threshold = lists[q].threshold() if drop else None
                    score, planes_read = scan_line(planes, query_planes, positive, threshold)
                    self.stats["planes"] += planes_read
                    if score is None:
                        self.stats["dropped"] += 1
                        continue
                    self.stats["finished"] += 1
                    if lists[q].insert(score, vector_id):
                        self.stats["inserts"] += 1
        return lists

    def results(self, drop=True, rng=None):
        return result_beats(self.search(drop, rng))


#---- Convenience ----

def run_search(queries, block_sets, drop=True, rng=None, order=None, interleave=False, close=None):
    """Drive a whole search through the model and return its result beats.

    block_sets is a list of dicts from lane to two Blocks; close lists, for each
    set, whether the end-of-scan mark closes it (lanes left out of the dict).
    """
    cluster = Cluster()
    for q, query in enumerate(queries):
        for data, last, user in query_beats(query, q == len(queries) - 1):
            cluster.query_beat(data, last, user)
    for block_set in block_sets:
        for beat in set_beats(block_set, order, interleave):
            cluster.fill_beat(beat[0], beat[1], beat[2], beat[3])
    cluster.fill_beat(*end_of_scan_beat())
    return cluster.results(drop, rng), cluster


def random_vector(rng, low=-128, high=127):
    return [rng.randint(low, high) for _ in range(DIMS)]

