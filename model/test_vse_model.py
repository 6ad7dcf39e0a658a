#==============================================================================
# test_vse_model.py
# Unit tests of the reference model
#==============================================================================

import random
import unittest

import vse_model as vm


def extreme_vectors():
    return {
        "all_min":     [-128] * vm.DIMS,
        "all_max":     [127] * vm.DIMS,
        "zero":        [0] * vm.DIMS,
        "minus_one":   [-1] * vm.DIMS,
        "alternating": [-128 if d % 2 else 127 for d in range(vm.DIMS)],
        "ramp":        [(d * 37) % 256 - 128 for d in range(vm.DIMS)],
    }


def full_set(rng, base, low=-128, high=127):
    return {lane: [vm.Block(base + 64 * lane + 32 * k,
                            [vm.random_vector(rng, low, high) for _ in range(vm.BLOCK_LINES)])
                   for k in range(vm.BANKS)]
            for lane in range(vm.LANES)}


def direct_lists(queries, block_sets):
    """Exact top 16 by direct dot products, sorted by score then vector ID."""
    lists = []
    for query in queries:
        scored = []
        for block_set in block_sets:
            for blocks in block_set.values():
                for block in blocks:
                    for l in range(block.scanned()):
                        scored.append((-vm.dot(block.line(l), query), block.vector_id(l)))
        scored.sort()
        lists.append([(-score, vector_id) for score, vector_id in scored[:vm.LIST_SIZE]])
    return lists


#---- Plane arithmetic ----

class PlaneArithmetic(unittest.TestCase):

    def check_pair(self, line, query):
        line_planes  = vm.to_planes(line)
        query_planes = vm.to_planes(query)
        positive     = vm.positive_sum(query)
        score, planes_read = vm.scan_line(line_planes, query_planes, positive, None)
        self.assertEqual(score, vm.dot(line, query))
        self.assertEqual(planes_read, vm.PLANES)

        partial = vm.partial_scores(line_planes, query_planes)
        self.assertEqual(partial[0], score)
        for m in range(vm.PLANES):
            product = vm.plane_product(line_planes[m], query_planes)
            self.assertLess(abs(product), 1 << 15)
            bound = (partial[m] << m) + vm.remainder_bound(positive, m)
            self.assertGreaterEqual(bound, score)
        self.assertLessEqual(abs(score), 1 << 21)

    def test_plane_round_trip(self):
        rng = random.Random(3)
        for vector in list(extreme_vectors().values()) + [vm.random_vector(rng) for _ in range(20)]:
            self.assertEqual(vm.from_planes(vm.to_planes(vector)), vector)

    def test_sign_plane(self):
        planes = vm.to_planes([-1, 1] + [0] * (vm.DIMS - 2))
        self.assertEqual(planes[7], 0b01)
        self.assertEqual(planes[0], 0b11)

    def test_random_data(self):
        rng = random.Random(11)
        for _ in range(300):
            self.check_pair(vm.random_vector(rng), vm.random_vector(rng))

    def test_small_and_skewed_data(self):
        rng = random.Random(12)
        for _ in range(100):
            self.check_pair(vm.random_vector(rng, -3, 3), vm.random_vector(rng, 100, 127))
            self.check_pair(vm.random_vector(rng, -128, -100), vm.random_vector(rng, -2, 2))

    def test_extreme_data(self):
        vectors = extreme_vectors()
        for line in vectors.values():
            for query in vectors.values():
                self.check_pair(line, query)

    def test_score_limits(self):
        top    = vm.scan_line(vm.to_planes([-128] * vm.DIMS), vm.to_planes([-128] * vm.DIMS), 0, None)[0]
        bottom = vm.scan_line(vm.to_planes([-128] * vm.DIMS), vm.to_planes([127] * vm.DIMS), 127 * vm.DIMS, None)[0]
        self.assertEqual(top, 1 << 21)
        self.assertEqual(bottom, -128 * 127 * vm.DIMS)
        self.assertEqual(vm.positive_sum([127] * vm.DIMS), 16256)

    def test_drop_after_sign_plane(self):
        query = [5] * vm.DIMS
        line  = [-1] * vm.DIMS
        score, planes_read = vm.scan_line(vm.to_planes(line), vm.to_planes(query), vm.positive_sum(query), 0)
        self.assertIsNone(score)
        self.assertEqual(planes_read, 1)

    def test_strict_threshold(self):
        query = [3] * vm.DIMS
        line  = [2] * vm.DIMS
        exact = vm.dot(line, query)
        planes = (vm.to_planes(line), vm.to_planes(query), vm.positive_sum(query))
        self.assertEqual(vm.scan_line(*planes, exact)[0], exact)
        self.assertIsNone(vm.scan_line(*planes, exact + 1)[0])


#---- Sorted list ----

class SortedList(unittest.TestCase):

    def test_order_and_ties(self):
        top = vm.TopList()
        for score, vector_id in [(5, 9), (5, 3), (7, 1), (-2, 0), (5, 4)]:
            top.insert(score, vector_id)
        self.assertEqual(top.entries, [(7, 1), (5, 3), (5, 4), (5, 9), (-2, 0)])
        self.assertIsNone(top.threshold())

    def test_full_list(self):
        top = vm.TopList()
        for vector_id in range(vm.LIST_SIZE):
            self.assertTrue(top.insert(100, vector_id + 10))
        self.assertEqual(top.threshold(), 100)
        self.assertFalse(top.insert(100, 30))
        self.assertFalse(top.insert(99, 0))
        self.assertTrue(top.insert(100, 5))
        self.assertEqual(top.entries[0], (100, 5))
        self.assertEqual(top.entries[-1], (100, 24))
        self.assertTrue(top.insert(101, 40))
        self.assertEqual(len(top.entries), vm.LIST_SIZE)


#---- Whole search ----

class Search(unittest.TestCase):

    def test_direct_product_lists(self):
        rng = random.Random(21)
        queries = [vm.random_vector(rng) for _ in range(5)]
        sets = [full_set(rng, 0), full_set(rng, 256)]
        beats, _ = vm.run_search(queries, sets)
        expected = direct_lists(queries, sets)
        for q in range(len(queries)):
            for rank in range(vm.LIST_SIZE):
                entry = vm.decode_result(beats[q * vm.LIST_SIZE + rank][0])
                self.assertEqual((entry["score"], entry["vector_id"]), expected[q][rank])

    def test_dropping_keeps_lists(self):
        rng = random.Random(22)
        for trial in range(4):
            queries = [vm.random_vector(rng) for _ in range(rng.randint(1, 4))]
            queries.append(vm.random_vector(rng, -3, 3))
            sets = [full_set(rng, 512 * s, -128 if s % 2 else -20, 127) for s in range(2)]
            for block in sets[1][2]:
                block.lines[5:9] = [list(block.lines[0])] * 4
            beats_exact, _ = vm.run_search(queries, sets, drop=False)
            beats_drop, cluster = vm.run_search(queries, sets, drop=True)
            self.assertEqual(beats_drop, beats_exact)
            self.assertGreater(cluster.stats["dropped"], 0)
            for order_seed in range(3):
                shuffled, _ = vm.run_search(queries, sets, drop=True, rng=random.Random(order_seed + 10 * trial))
                self.assertEqual(shuffled, beats_exact)

    def test_drop_set_drops_at_sign_plane(self):
        rng = random.Random(23)
        queries = [vm.random_vector(rng, 1, 127) for _ in range(3)]
        warm = {lane: [vm.Block(64 * lane + 32 * k, [[127] * vm.DIMS] * 32) for k in range(2)] for lane in range(4)}
        cold = full_set(rng, 1000, -128, -1)
        _, cluster = vm.run_search(queries, [warm, cold])
        self.assertEqual(cluster.stats["dropped"], 256 * len(queries))
        self.assertEqual(cluster.stats["planes"], 256 * len(queries) * (vm.PLANES + 1))

    def test_short_search_and_padding(self):
        rng = random.Random(24)
        queries = [[-50] * vm.DIMS, vm.random_vector(rng)]
        lines = [vm.random_vector(rng, 1, 127) for _ in range(10)]
        block_set = {1: [vm.Block(100, lines[:4], padding=[0] * vm.DIMS), vm.Block(0, [])],
                     3: [vm.Block(0, []), vm.Block(7, lines[4:])]}
        beats, cluster = vm.run_search(queries, [block_set])
        self.assertEqual(len(cluster.sets), 1)
        entries = [vm.decode_result(word) for word, _ in beats]
        self.assertEqual(sum(entry["valid"] for entry in entries[:16]), 10)
        for entry in entries[10:16]:
            self.assertEqual((entry["score"], entry["vector_id"], entry["valid"]), (0, 0, 0))
        self.assertTrue(all(entry["score"] < 0 for entry in entries[:10]))
        self.assertEqual(entries[:10], sorted(entries[:10], key=lambda e: (-e["score"], e["vector_id"])))

    def test_count_above_block_is_clipped(self):
        rng = random.Random(25)
        queries = [vm.random_vector(rng)]
        lines = [vm.random_vector(rng) for _ in range(32)]
        block_set = {lane: [vm.Block(40 * lane, lines, count=63), vm.Block(500 + lane, [], count=0)]
                     for lane in range(4)}
        _, cluster = vm.run_search(queries, [block_set])
        self.assertEqual([block["count"] for block in cluster.sets[0][0]], [32, 0])

    def test_vector_id_wraps(self):
        block = vm.Block(vm.ID_MASK - 1, [[0] * vm.DIMS] * 4)
        self.assertEqual([block.vector_id(l) for l in range(4)], [vm.ID_MASK - 1, vm.ID_MASK, 0, 1])

    def test_end_of_scan_with_no_set_open(self):
        cluster = vm.Cluster()
        for data, last, user in vm.query_beats([1] * vm.DIMS, True):
            cluster.query_beat(data, last, user)
        cluster.fill_beat(*vm.end_of_scan_beat(dest=2))
        self.assertEqual(cluster.sets, [])
        beats = cluster.results()
        self.assertEqual(len(beats), vm.LIST_SIZE)
        self.assertTrue(all(vm.decode_result(word)["valid"] == 0 for word, _ in beats))

    def test_sixteenth_query_ends_batch(self):
        cluster = vm.Cluster()
        for q in range(vm.MAX_QUERIES):
            for data, last, user in vm.query_beats([q] * vm.DIMS, False):
                cluster.query_beat(data, last, user)
        self.assertTrue(cluster.batch_done)
        with self.assertRaises(vm.StreamError):
            cluster.query_beat(0)

    def test_beat_count_sets_query_boundary(self):
        cluster = vm.Cluster()
        query = list(range(-64, 64))
        for b, (data, _, _) in enumerate(vm.query_beats(query, True)):
            cluster.query_beat(data, last=(b == 2), user=(b == 7))
        self.assertEqual(cluster.queries, [query])
        self.assertTrue(cluster.batch_done)

    def test_stray_data_beat_is_discarded(self):
        rng = random.Random(28)
        queries = [vm.random_vector(rng)]
        sets = [full_set(rng, 0)]
        expected, _ = vm.run_search(queries, sets)
        cluster = vm.Cluster()
        for data, last, user in vm.query_beats(queries[0], True):
            cluster.query_beat(data, last, user)
        cluster.fill_beat(vm.PLANE_MASK, False, 2, False)
        for beat in vm.set_beats(sets[0]):
            cluster.fill_beat(*beat)
        cluster.fill_beat(*vm.end_of_scan_beat())
        self.assertEqual(cluster.results(), expected)

    def test_end_of_scan_pads_open_packet(self):
        rng = random.Random(29)
        queries = [[-20] * vm.DIMS]
        lines = [vm.random_vector(rng, 1, 127) for _ in range(20)]
        cluster = vm.Cluster()
        for data, last, user in vm.query_beats(queries[0], True):
            cluster.query_beat(data, last, user)
        packet = vm.lane_packet(1, [vm.Block(300, lines), vm.Block(400, [])])
        for beat in packet[:1 + 12 * vm.PLANES]:
            cluster.fill_beat(*beat)
        cluster.fill_beat(*vm.end_of_scan_beat())
        entries = [vm.decode_result(word) for word, _ in cluster.results()]
        self.assertEqual([(e["score"], e["vector_id"]) for e in entries[:8]],
                         [(0, 300 + l) for l in range(12, 20)])
        self.assertTrue(all(entry["valid"] for entry in entries))
        self.assertEqual(len(cluster.sets), 1)

    def test_interleaved_fill(self):
        rng = random.Random(26)
        queries = [vm.random_vector(rng) for _ in range(2)]
        sets = [full_set(rng, 0), full_set(rng, 256)]
        by_lane, _ = vm.run_search(queries, sets, order=[3, 1, 0, 2])
        by_beat, _ = vm.run_search(queries, sets, interleave=True)
        self.assertEqual(by_lane, by_beat)

    def test_second_set_before_first_is_refused(self):
        rng = random.Random(27)
        cluster = vm.Cluster()
        packet = vm.lane_packet(0, full_set(rng, 0)[0])
        for beat in packet:
            cluster.fill_beat(*beat)
        with self.assertRaises(vm.StreamError):
            cluster.fill_beat(*packet[0])


#---- Result format ----

class ResultFormat(unittest.TestCase):

    def test_field_positions(self):
        word = vm.encode_result(query=5, rank=9, score=-1, vector_id=0xABCDEF, valid=True)
        self.assertEqual(word, (9 << 53) | (1 << 52) | (5 << 48) | (0xABCDEF << 24) | 0xFFFFFF)
        self.assertEqual(vm.decode_result(word),
                         {"score": -1, "vector_id": 0xABCDEF, "query": 5, "valid": 1, "rank": 9, "reserved": 0})

    def test_invalid_entry_is_zero(self):
        word = vm.encode_result(query=15, rank=15, score=1234, vector_id=77, valid=False)
        self.assertEqual(word, (15 << 53) | (15 << 48))

    def test_stream_shape(self):
        rng = random.Random(31)
        queries = [vm.random_vector(rng) for _ in range(3)]
        beats, _ = vm.run_search(queries, [full_set(rng, 0)])
        self.assertEqual(len(beats), 3 * vm.LIST_SIZE)
        for index, (word, last) in enumerate(beats):
            entry = vm.decode_result(word)
            self.assertEqual(entry["query"], index // vm.LIST_SIZE)
            self.assertEqual(entry["rank"], index % vm.LIST_SIZE)
            self.assertEqual(last, entry["rank"] == vm.LIST_SIZE - 1)
            self.assertEqual(entry["reserved"], 0)
            self.assertEqual(entry["valid"], 1)

    def test_score_range_fits(self):
        for score in (1 << 21, -(1 << 21), 0, -1):
            self.assertEqual(vm.decode_result(vm.encode_result(0, 0, score, 1))["score"], score)


if __name__ == "__main__":
    unittest.main()
