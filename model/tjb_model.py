"""Bit-exact reference model of the track-jet builder, from the interface note."""

from dataclasses import dataclass

MAX_TRACKS = 32
NEIGHBOURS = 6
JETS = 8
SET_WORDS = 16
SET_BYTES = 128
SETS = 8


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# TRACK WORDS

@dataclass(frozen=True)
class Track:
    pt: int
    eta: int
    phi: int
    z0: int = 0
    quality: int = 0

    def word(self):
        return ((self.pt & 0x3FFF)
                | (self.eta & 0x7FF) << 14
                | (self.phi & 0x7FF) << 25
                | (self.z0 & 0x3FF) << 36
                | (self.quality & 0xF) << 46)


def decode_track(word):
    return Track(pt=word & 0x3FFF,
                 eta=signed(word >> 14, 11),
                 phi=signed(word >> 25, 11),
                 z0=signed(word >> 36, 10),
                 quality=(word >> 46) & 0xF)


# WEIGHT SETS

@dataclass
class WeightSet:
    node_bias: list       # B1[o]
    node_weights: list    # W1[o][t]
    hidden_bias: list     # B2[m]
    hidden_weights: list  # W2[m][t]
    score_bias: int       # B3
    score_weights: list   # W3[m]
    shift_node: int
    shift_sum: int
    shift_hidden: int
    shift_score: int
    threshold: int

    def to_bytes(self):
        data = bytearray(SET_BYTES)
        for o in range(6):
            data[7 * o] = self.node_bias[o] & 0xFF
            for t in range(6):
                data[7 * o + 1 + t] = self.node_weights[o][t] & 0xFF
        for m in range(4):
            data[42 + 11 * m] = self.hidden_bias[m] & 0xFF
            for t in range(10):
                data[43 + 11 * m + t] = self.hidden_weights[m][t] & 0xFF
        data[86] = self.score_bias & 0xFF
        for m in range(4):
            data[87 + m] = self.score_weights[m] & 0xFF
        data[91] = self.shift_node & 0xF
        data[92] = self.shift_sum & 0xF
        data[93] = self.shift_hidden & 0xF
        data[94] = self.shift_score & 0xF
        data[95] = self.threshold & 0xFF
        return bytes(data)

    def to_words(self):
        data = self.to_bytes()
        return [int.from_bytes(data[8 * w:8 * w + 8], "little") for w in range(SET_WORDS)]

    @classmethod
    def from_bytes(cls, data):
        def sb(b):
            return signed(data[b], 8)
        return cls(node_bias=[sb(7 * o) for o in range(6)],
                   node_weights=[[sb(7 * o + 1 + t) for t in range(6)] for o in range(6)],
                   hidden_bias=[sb(42 + 11 * m) for m in range(4)],
                   hidden_weights=[[sb(43 + 11 * m + t) for t in range(10)] for m in range(4)],
                   score_bias=sb(86),
                   score_weights=[sb(87 + m) for m in range(4)],
                   shift_node=data[91] & 0xF,
                   shift_sum=data[92] & 0xF,
                   shift_hidden=data[93] & 0xF,
                   shift_score=data[94] & 0xF,
                   threshold=sb(95))

    @classmethod
    def from_words(cls, words):
        return cls.from_bytes(b"".join(w.to_bytes(8, "little") for w in words))


# ARITHMETIC

ACC_MIN = -(1 << 19)
ACC_MAX = (1 << 19) - 1


def requantize(acc, shift):
    if not ACC_MIN <= acc <= ACC_MAX:
        raise ValueError(f"accumulator {acc} leaves the 20-bit range")
    rounded = acc if shift == 0 else (acc + (1 << (shift - 1))) >> shift
    return min(max(rounded, 0), 127)


def neuron(bias, weights, inputs, shift):
    return requantize(bias * 256 + sum(w * x for w, x in zip(weights, inputs)), shift)


# NEIGHBOUR GRAPH

def distance(a, b):
    deta = a.eta - b.eta
    dphi = ((a.phi - b.phi + 1024) % 2048) - 1024
    return deta * deta + dphi * dphi


def neighbour_lists(tracks):
    """Six nearest tracks of each track, nearest first, ties to the lower index."""
    lists = []
    for i, query in enumerate(tracks):
        entries = []
        for j, candidate in enumerate(tracks):
            if j == i:
                continue
            dr2 = distance(query, candidate)
            for k, (other, _) in enumerate(entries):
                if dr2 < other:
                    entries.insert(k, (dr2, j))
                    break
            else:
                entries.append((dr2, j))
            del entries[NEIGHBOURS:]
        lists.append([j for _, j in entries])
    return lists


# EDGE NETWORK

def features(track):
    return [track.pt >> 7,
            track.eta >> 3,
            track.phi >> 3,
            track.z0 >> 2,
            track.quality * 8,
            min(track.pt >> 5, 127)]


def node_sums(tracks, lists, weights):
    embedding = []
    for track in tracks:
        f = features(track)
        embedding.append([neuron(weights.node_bias[o], weights.node_weights[o], f, weights.shift_node)
                          for o in range(6)])
    sums = []
    for i, neighbours in enumerate(lists):
        sums.append([requantize(embedding[i][o] + sum(embedding[j][o] for j in neighbours), weights.shift_sum)
                     for o in range(6)])
    return sums


def edge_score(sums, i, j, weights):
    x = sums[i][0:6] + sums[j][0:4]
    hidden = [neuron(weights.hidden_bias[m], weights.hidden_weights[m], x, weights.shift_hidden)
              for m in range(4)]
    return neuron(weights.score_bias, weights.score_weights, hidden, weights.shift_score)


# CLUSTERS AND JETS

def cluster_labels(count, edges):
    labels = list(range(count))
    for i, j in edges:
        low, high = sorted((labels[i], labels[j]))
        labels = [low if label == high else label for label in labels]
    return labels


def jet_word(pt_sum, eta, phi, tracks, label):
    return ((pt_sum & 0x7FFFF)
            | (eta & 0x7FF) << 19
            | (phi & 0x7FF) << 30
            | (tracks & 0x3F) << 41
            | (label & 0x1F) << 47)


def decode_jet(word):
    return {"pt_sum": word & 0x7FFFF,
            "eta": signed(word >> 19, 11),
            "phi": signed(word >> 30, 11),
            "tracks": (word >> 41) & 0x3F,
            "label": (word >> 47) & 0x1F,
            "upper": word >> 52}


@dataclass
class EventResult:
    lists: list
    scores: dict
    accepted: list
    labels: list
    jets: list


def run_event(tracks, weights):
    """Returns the eight jet words of one event and the steps that led to them."""
    if len(tracks) > MAX_TRACKS:
        raise ValueError("an event holds at most 32 tracks")
    lists = neighbour_lists(tracks)
    sums = node_sums(tracks, lists, weights)

    scores = {}
    accepted = []
    for i, neighbours in enumerate(lists):
        for j in neighbours:
            score = edge_score(sums, i, j, weights)
            scores[(i, j)] = score
            if score > weights.threshold:
                accepted.append((i, j))
    labels = cluster_labels(len(tracks), accepted)

    clusters = {}
    for index, track in enumerate(tracks):
        jet = clusters.setdefault(labels[index], {"pt_sum": 0, "tracks": 0, "lead": track})
        jet["pt_sum"] += track.pt
        jet["tracks"] += 1
        if track.pt > jet["lead"].pt:
            jet["lead"] = track
    ranked = sorted(clusters.items(), key=lambda item: (-item[1]["pt_sum"], item[0]))
    words = [jet_word(jet["pt_sum"], jet["lead"].eta, jet["lead"].phi, jet["tracks"], label)
             for label, jet in ranked[:JETS]]
    words += [0] * (JETS - len(words))
    return EventResult(lists, scores, accepted, labels, words)


def event_jets(tracks, weights):
    return run_event(tracks, weights).jets


# SETTINGS TRANSFER

PULL_HOLDOFF = 40   # cycles after the core reset ends before the first request


def first_request(due, reset_end, holdoff=PULL_HOLDOFF):
    """Cycle in which the first request after a core reset starts, from the cycle in which the pull
    falls due and the first cycle out of reset. A pull that falls due during the hold-off stays due and
    starts once the hold-off has passed. By then the ring has dropped the acknowledge of any transfer
    that the reset cut, so this transfer completes in the first window after the reset. An event whose
    trk_first comes in that window takes the settings that the station holds when it answers this
    request, and the reset value (set 0) only when the ring answers with it."""
    return max(due, reset_end + holdoff)
