import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from tjb_model import (Track, WeightSet, decode_jet, decode_track, distance, event_jets, features,
                       jet_word, neighbour_lists, requantize, run_event)


def plain_weights(threshold):
    """Identity node layer, so that every value below can be worked by hand."""
    return WeightSet(node_bias=[0] * 6,
                     node_weights=[[1 if t == o else 0 for t in range(6)] for o in range(6)],
                     hidden_bias=[0, 1, -1, 0],
                     hidden_weights=[[1] * 10, [-1] * 10, [0] * 10, [2] + [0] * 9],
                     score_bias=0,
                     score_weights=[1, 1, 1, 1],
                     shift_node=0, shift_sum=1, shift_hidden=2, shift_score=1,
                     threshold=threshold)


def singleton_weights():
    return WeightSet([0] * 6, [[0] * 6] * 6, [0] * 4, [[0] * 10] * 4, 127, [0] * 4, 0, 0, 0, 0, 127)


def all_edges_weights():
    return WeightSet([0] * 6, [[0] * 6] * 6, [0] * 4, [[0] * 10] * 4, 0, [0] * 4, 0, 0, 0, 0, -128)


class TrackWord(unittest.TestCase):
    def test_fields_round_trip(self):
        track = Track(pt=16383, eta=-1024, phi=1023, z0=-512, quality=15)
        word = track.word() | 0x3FFF << 50
        self.assertEqual(decode_track(word), track)

    def test_field_positions(self):
        self.assertEqual(Track(1, 0, 0).word(), 1)
        self.assertEqual(Track(0, 1, 0).word(), 1 << 14)
        self.assertEqual(Track(0, 0, 1).word(), 1 << 25)
        self.assertEqual(Track(0, 0, 0, 1).word(), 1 << 36)
        self.assertEqual(Track(0, 0, 0, 0, 1).word(), 1 << 46)

    def test_features(self):
        self.assertEqual(features(Track(16383, -1024, 1023, -512, 15)), [127, -128, 127, -128, 120, 127])
        self.assertEqual(features(Track(1000, 80, -16, 12, 2)), [7, 10, -2, 3, 16, 31])
        self.assertEqual(features(Track(0, -1, -9, -1, 0)), [0, -1, -2, -1, 0, 0])


class Distance(unittest.TestCase):
    def test_phi_wrap(self):
        self.assertEqual(distance(Track(0, 0, 1023), Track(0, 0, -1024)), 1)
        self.assertEqual(distance(Track(0, 0, -1024), Track(0, 0, 1023)), 1)
        self.assertEqual(distance(Track(0, 0, 512), Track(0, 0, -512)), 1024 * 1024)
        self.assertEqual(distance(Track(0, 0, -512), Track(0, 0, 512)), 1024 * 1024)
        self.assertEqual(distance(Track(0, 0, 1000), Track(0, 0, -1000)), 48 * 48)

    def test_largest_distance_fits_23_bits(self):
        self.assertEqual(distance(Track(0, 1023, 0), Track(0, -1024, 1024 - 2048)), 2047 ** 2 + 1024 ** 2)
        self.assertLess(2047 ** 2 + 1024 ** 2, 1 << 23)

    def test_nearest_across_the_wrap(self):
        tracks = [Track(0, 0, 1020), Track(0, 0, 900), Track(0, 0, -1020)]
        self.assertEqual(neighbour_lists(tracks)[0], [2, 1])


class NeighbourLists(unittest.TestCase):
    def test_equal_distances_keep_the_lower_index(self):
        ring = [(10, 0), (-10, 0), (0, 10), (0, -10), (6, 8), (8, -6), (-6, -8)]
        tracks = [Track(0, 0, 0)] + [Track(0, eta, phi) for eta, phi in ring]
        self.assertEqual(neighbour_lists(tracks)[0], [1, 2, 3, 4, 5, 6])

    def test_closer_candidate_moves_ahead(self):
        tracks = [Track(0, 0, 0), Track(0, 5, 0), Track(0, 3, 0), Track(0, -3, 0), Track(0, 4, 0)]
        self.assertEqual(neighbour_lists(tracks)[0], [2, 3, 4, 1])

    def test_small_events_have_n_minus_one_entries(self):
        for count in range(1, 9):
            tracks = [Track(0, 10 * k, 0) for k in range(count)]
            self.assertEqual([len(entries) for entries in neighbour_lists(tracks)], [min(count - 1, 6)] * count)

    def test_identical_tracks(self):
        tracks = [Track(0, 7, 7)] * 9
        self.assertEqual(neighbour_lists(tracks)[8], [0, 1, 2, 3, 4, 5])
        self.assertEqual(neighbour_lists(tracks)[2], [0, 1, 3, 4, 5, 6])


class Requantize(unittest.TestCase):
    def test_shift_zero(self):
        self.assertEqual(requantize(77, 0), 77)
        self.assertEqual(requantize(-5, 0), 0)
        self.assertEqual(requantize(128, 0), 127)

    def test_round_half_up(self):
        self.assertEqual(requantize(3, 1), 2)
        self.assertEqual(requantize(251, 1), 126)
        self.assertEqual(requantize(253, 1), 127)
        self.assertEqual(requantize(6, 2), 2)
        self.assertEqual(requantize(5, 2), 1)
        self.assertEqual(requantize(7, 2), 2)
        self.assertEqual(requantize(-2, 2), 0)
        self.assertEqual(requantize(1 << 14, 15), 1)
        self.assertEqual(requantize((1 << 14) - 1, 15), 0)

    def test_saturation(self):
        self.assertEqual(requantize(255, 1), 127)
        self.assertEqual(requantize((1 << 19) - 1, 4), 127)
        self.assertEqual(requantize(-(1 << 19), 4), 0)

    def test_accumulator_range(self):
        with self.assertRaises(ValueError):
            requantize(1 << 19, 0)


class WeightLayout(unittest.TestCase):
    def test_byte_positions(self):
        weights = plain_weights(-3)
        weights.node_bias[1] = -2
        weights.hidden_bias[3] = 5
        weights.score_weights[3] = -7
        words = weights.to_words()
        self.assertEqual(len(words), 16)
        self.assertEqual(words[0] >> 56, 0xFE)
        self.assertEqual(words[0] & 0xFF, 0)
        self.assertEqual((words[0] >> 8) & 0xFF, 1)
        self.assertEqual((words[9] >> 24) & 0xFF, 5)
        self.assertEqual((words[11] >> 16) & 0xFF, 0xF9)
        self.assertEqual((words[11] >> 24) & 0xFF, 0)
        self.assertEqual((words[11] >> 32) & 0xFF, 1)
        self.assertEqual((words[11] >> 40) & 0xFF, 2)
        self.assertEqual((words[11] >> 48) & 0xFF, 1)
        self.assertEqual(words[11] >> 56, 0xFD)
        self.assertEqual(words[12:], [0, 0, 0, 0])
        self.assertEqual(WeightSet.from_words(words), weights)

    def test_unlisted_bits_are_ignored(self):
        words = plain_weights(5).to_words()
        words[11] |= 0xF0F0F0F0 << 24
        words[15] = (1 << 64) - 1
        self.assertEqual(WeightSet.from_words(words), plain_weights(5))


class HandWorkedEvent(unittest.TestCase):
    tracks = [Track(1000, 80, -16, 12, 2), Track(300, 88, 8, -4, 1)]

    def test_score(self):
        # h0 = 7 10 0 3 16 31, h1 = 2 11 1 0 8 9, g = 5 11 1 2 12 20 for both.
        # Hidden 70 -> 18, 256 - 70 -> 47, -256 -> 0, 10 -> 3, score 68 -> 34.
        result = run_event(self.tracks, plain_weights(33))
        self.assertEqual(result.scores, {(0, 1): 34, (1, 0): 34})

    def test_threshold_is_strict(self):
        merged = event_jets(self.tracks, plain_weights(33))
        self.assertEqual(merged[0], jet_word(1300, 80, -16, 2, 0))
        self.assertEqual(merged[1:], [0] * 7)
        split = event_jets(self.tracks, plain_weights(34))
        self.assertEqual(split[:2], [jet_word(1000, 80, -16, 1, 0), jet_word(300, 88, 8, 1, 1)])

    def test_jet_fields(self):
        fields = decode_jet(event_jets(self.tracks, plain_weights(33))[0])
        self.assertEqual(fields, {"pt_sum": 1300, "eta": 80, "phi": -16, "tracks": 2, "label": 0, "upper": 0})


class Thresholds(unittest.TestCase):
    def test_minus_128_accepts_every_valid_edge(self):
        groups = [(0, 0), (400, 300), (-400, -300), (400, -600)]
        tracks = [Track(100 + g, eta + k, phi - k) for k in range(8) for g, (eta, phi) in enumerate(groups)]
        result = run_event(tracks, all_edges_weights())
        self.assertEqual(len(result.accepted), 32 * 6)
        self.assertEqual(result.labels, [k % 4 for k in range(32)])
        self.assertEqual([decode_jet(w)["tracks"] for w in result.jets], [8, 8, 8, 8, 0, 0, 0, 0])

    def test_127_accepts_nothing(self):
        tracks = [Track(10 * k, k, k) for k in range(12)]
        result = run_event(tracks, singleton_weights())
        self.assertEqual(result.accepted, [])
        self.assertEqual([decode_jet(w)["label"] for w in result.jets], [11, 10, 9, 8, 7, 6, 5, 4])


class Ordering(unittest.TestCase):
    def test_equal_sums_go_to_the_lower_label(self):
        tracks = [Track(500, 0, 0), Track(700, 100, 0), Track(500, 200, 0), Track(700, 300, 0)]
        labels = [decode_jet(w)["label"] for w in event_jets(tracks, singleton_weights())]
        self.assertEqual(labels, [1, 3, 0, 2, 0, 0, 0, 0])

    def test_equal_sums_of_clusters(self):
        first = [Track(100, 0, k) for k in (0, 1, 2, 3, 4, 5, 6, 7)]
        second = [Track(pt, 500, k) for pt, k in zip((50, 150, 100, 100, 100, 100, 100, 100), range(8))]
        jets = [decode_jet(w) for w in event_jets(second + first, all_edges_weights())]
        self.assertEqual([(j["pt_sum"], j["label"]) for j in jets[:2]], [(800, 0), (800, 8)])

    def test_equal_pt_leading_track_is_the_lower_index(self):
        tracks = [Track(90, 3, 4), Track(120, 5, 6), Track(120, 7, 8), Track(30, 9, 10)]
        jet = decode_jet(event_jets(tracks, all_edges_weights())[0])
        self.assertEqual((jet["eta"], jet["phi"], jet["tracks"], jet["pt_sum"]), (5, 6, 4, 360))

    def test_only_the_eight_highest_sums_leave(self):
        tracks = [Track(100 + k, 50 * k, 0) for k in range(10)]
        labels = [decode_jet(w)["label"] for w in event_jets(tracks, singleton_weights())]
        self.assertEqual(labels, [9, 8, 7, 6, 5, 4, 3, 2])

    def test_largest_sum_fits(self):
        tracks = [Track(16383, k, 0) for k in range(32)]
        jet = decode_jet(event_jets(tracks, all_edges_weights())[0])
        self.assertEqual((jet["pt_sum"], jet["tracks"], jet["label"]), (32 * 16383, 32, 0))


class EmptyEvents(unittest.TestCase):
    def test_zero_tracks(self):
        self.assertEqual(event_jets([], plain_weights(0)), [0] * 8)

    def test_one_track(self):
        self.assertEqual(event_jets([Track(5, -1, -2)], all_edges_weights()),
                         [jet_word(5, -1, -2, 1, 0)] + [0] * 7)


if __name__ == "__main__":
    unittest.main()
