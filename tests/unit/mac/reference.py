import argparse
import os
import random


def requantize(value, shift):
    rounded = value if shift == 0 else (value + (1 << (shift - 1))) >> shift
    return min(max(rounded, 0), 127)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def features(word):
    pt = word & 0x3FFF
    eta = signed(word >> 14, 11)
    phi = signed(word >> 25, 11)
    z0 = signed(word >> 36, 10)
    quality = (word >> 46) & 0xF
    return [pt >> 7, eta >> 3, phi >> 3, z0 >> 2, quality * 8, min(pt >> 5, 127)]


def neighbour_lists(words, count):
    lists = []
    for query in range(32):
        entries = []
        if query < count:
            eta_q = signed(words[query] >> 14, 11)
            phi_q = signed(words[query] >> 25, 11)
            for candidate in range(count):
                if candidate == query:
                    continue
                deta = eta_q - signed(words[candidate] >> 14, 11)
                dphi = ((phi_q - signed(words[candidate] >> 25, 11) + 1024) % 2048) - 1024
                distance = deta * deta + dphi * dphi
                position = len(entries)
                while position > 0 and distance < entries[position - 1][0]:
                    position -= 1
                entries.insert(position, (distance, candidate))
                del entries[6:]
        word = 0
        for entry, (_, candidate) in enumerate(entries):
            word |= candidate << (5 * entry)
            word |= 1 << (30 + entry)
        lists.append(word)
    return lists


def list_entry(word, entry):
    return (word >> (5 * entry)) & 31, (word >> (30 + entry)) & 1


class WeightSet:
    # Biases are kept small so that the products, not the bias, decide the outputs.
    def __init__(self, rng):
        self.node_bias = [rng.randint(-24, 48) for _ in range(6)]
        self.node_weight = [[rng.randint(-128, 127) for _ in range(6)] for _ in range(6)]
        self.hidden_bias = [rng.randint(-24, 48) for _ in range(4)]
        self.hidden_weight = [[rng.randint(-128, 127) for _ in range(10)] for _ in range(4)]
        self.score_bias = rng.randint(-24, 48)
        self.score_weight = [rng.randint(-64, 127) for _ in range(4)]
        self.shift_node = 0
        self.shift_sum = 0
        self.shift_hidden = 0
        self.shift_score = 0
        self.threshold = 0

    def words(self, rng):
        data = [rng.randint(0, 255) for _ in range(128)]
        for neuron in range(6):
            data[7 * neuron] = self.node_bias[neuron] & 0xFF
            for step in range(6):
                data[7 * neuron + 1 + step] = self.node_weight[neuron][step] & 0xFF
        for neuron in range(4):
            data[42 + 11 * neuron] = self.hidden_bias[neuron] & 0xFF
            for step in range(10):
                data[43 + 11 * neuron + step] = self.hidden_weight[neuron][step] & 0xFF
        data[86] = self.score_bias & 0xFF
        for step in range(4):
            data[87 + step] = self.score_weight[step] & 0xFF
        data[91] = (data[91] & 0xF0) | self.shift_node
        data[92] = (data[92] & 0xF0) | self.shift_sum
        data[93] = (data[93] & 0xF0) | self.shift_hidden
        data[94] = (data[94] & 0xF0) | self.shift_score
        data[95] = self.threshold & 0xFF
        return [sum(data[8 * word + b] << (8 * b) for b in range(8)) for word in range(16)]


def spread_shift(values):
    # Pick the shift that puts the upper quarter of the positive accumulators near
    # 127, so that zeros, middle values and saturation all occur.
    positive = sorted(value for value in values if value > 0) or [1]
    top = positive[(3 * len(positive)) // 4]
    shift = 0
    while shift < 15 and (top >> shift) > 127:
        shift += 1
    return shift


def compute_event(weights, words, lists, choose, sum_shift=None):
    node_sums = []
    for word in words:
        feature = features(word)
        node_sums.append([weights.node_bias[o] * 256 + sum(weights.node_weight[o][t] * feature[t] for t in range(6))
                          for o in range(6)])
    if choose:
        weights.shift_node = spread_shift([a for row in node_sums for a in row])
    h = [[requantize(a, weights.shift_node) for a in row] for row in node_sums]

    totals = []
    for query in range(32):
        total = list(h[query])
        for entry in range(6):
            neighbour, valid = list_entry(lists[query], entry)
            if valid:
                total = [total[o] + h[neighbour][o] for o in range(6)]
        totals.append(total)
    if sum_shift is not None:
        weights.shift_sum = sum_shift
    elif choose:
        weights.shift_sum = spread_shift([a for row in totals for a in row])
    g = [[requantize(a, weights.shift_sum) for a in row] for row in totals]

    edges = []
    hidden_sums = []
    for edge in range(192):
        query, entry = divmod(edge, 6)
        neighbour, valid = list_entry(lists[query], entry)
        x = g[query][0:6] + g[neighbour][0:4]
        sums = [weights.hidden_bias[m] * 256 + sum(weights.hidden_weight[m][t] * x[t] for t in range(10))
                for m in range(4)]
        hidden_sums.append(sums)
        edges.append([query, neighbour, valid])
    if choose:
        weights.shift_hidden = spread_shift([a for row in hidden_sums for a in row])
    score_sums = []
    for sums in hidden_sums:
        u = [requantize(a, weights.shift_hidden) for a in sums]
        score_sums.append(weights.score_bias * 256 + sum(weights.score_weight[m] * u[m] for m in range(4)))
    if choose:
        weights.shift_score = spread_shift(score_sums)
    for edge, a in enumerate(score_sums):
        edges[edge].append(requantize(a, weights.shift_score))
    return h, g, edges


def hex_line(value, bits):
    return format(value & ((1 << bits) - 1), "0%dx" % ((bits + 3) // 4))


def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ARRAY CASE
# Four events pass W1 in windows 0 to 3 and W2 in windows 1 to 4. Event 1 has five
# tracks and streams no words past them, event 2 accepts nothing, and events 2 and 3
# use different sets, so the tail of event 2's edge pass at 22 and 23 lanes meets
# event 3's set and settings. Events 2 and 3 fix the neighbour-sum shift, so that
# its rounding sees large shifts and many ties.
EVENTS = [
    {"set": 2, "tracks": 32, "stream_all": 1, "threshold": "median", "shift_sum": None},
    {"set": 5, "tracks": 5, "stream_all": 0, "threshold": -128, "shift_sum": None},
    {"set": 7, "tracks": 32, "stream_all": 1, "threshold": 127, "shift_sum": 9},
    {"set": 3, "tracks": 27, "stream_all": 1, "threshold": "median", "shift_sum": 4},
]


def array_case(out, seed):
    rng = random.Random(seed)
    sets = [WeightSet(rng) for _ in range(8)]
    scenario = []
    event_lines = []
    for event in EVENTS:
        words = []
        for _ in range(32):
            word = rng.getrandbits(64)
            if rng.random() < 0.2:
                word = (word & ~0x3FFF) | rng.choice([0, 0x3FFF, 0x1000, 0x0FE0, 0x0FFF])
            words.append(word)
        lists = neighbour_lists(words, event["tracks"])
        # Draw the set again until every layer has a fair share of values strictly
        # between 0 and 127, so that the case does not end in all zeros.
        for _ in range(200):
            weights = WeightSet(rng)
            h, g, edges = compute_event(weights, words, lists, True, event["shift_sum"])
            layers = [[v for row in h[:event["tracks"]] for v in row],
                      [v for row in g[:event["tracks"]] for v in row],
                      [e[3] for e in edges if e[2]]]
            wanted = [3, 3 if event["shift_sum"] is None else 1000, 3]
            if all(sum(0 < v < 127 for v in layer) * share >= len(layer) for layer, share in zip(layers, wanted)):
                break
        sets[event["set"]] = weights
        scores = sorted(edge[3] for edge in edges if edge[2])
        if event["threshold"] == "median":
            weights.threshold = scores[len(scores) // 2] - 1 if scores else 0
        else:
            weights.threshold = event["threshold"]
        accepted = sum(1 for edge in edges if edge[2] and edge[3] > weights.threshold)
        def share(values, low, high):
            values = [value for row in values for value in row]
            return "%d/%d/%d" % (sum(v <= low for v in values), sum(low < v < high for v in values),
                                 sum(v >= high for v in values))
        print("event set %d tracks %d shifts %d %d %d %d threshold %d valid %d accepted %d" % (
            event["set"], event["tracks"], weights.shift_node, weights.shift_sum, weights.shift_hidden,
            weights.shift_score, weights.threshold, len(scores), accepted))
        print("  zero/middle/127: h %s g %s score %s" % (share(h, 0, 127), share(g, 0, 127),
                                                       share([[e[3] for e in edges if e[2]]], 0, 127)))
        scenario.append(hex_line(event["set"] | (event["tracks"] << 3) | (event["stream_all"] << 9), 16))
        event_lines += [hex_line(word, 64) for word in words]
        event_lines += [hex_line(word, 64) for word in lists]
        event_lines += [hex_line(sum(h[n][o] << (7 * o) for o in range(6)), 64) for n in range(32)]
        event_lines += [hex_line(sum(g[n][o] << (8 * o) for o in range(6)), 64) for n in range(32)]
        event_lines += [hex_line(edge[3] | (edge[1] << 7) | (edge[0] << 12) | (edge[2] << 17)
                                 | (int(edge[2] and edge[3] > weights.threshold) << 18), 64) for edge in edges]
    weight_lines = []
    for weights in sets:
        weight_lines += [hex_line(word, 64) for word in weights.words(rng)]
    write_lines(os.path.join(out, "weights.hex"), weight_lines)
    write_lines(os.path.join(out, "scenario.hex"), scenario)
    write_lines(os.path.join(out, "events.hex"), event_lines)


# LANE CASE
# A lane program is a list of groups, each with its operand bank, its edge tag and
# its neurons (bias, shift, steps of (pick, weight)). Picks 0 to 9 are bank bytes and
# 10 to 12 result bytes 0 to 2 as they stand in the cycle of the select. The timing
# is the lane's: select and weight in cycle S, first in S+1, bias in S+2, last and
# shift in S+3, result from S+4.
STIMULUS_FIELDS = [("load_low", 1), ("load_high", 1), ("data", 48), ("query", 5), ("neighbour", 5),
                   ("valid", 1), ("bank_move", 1), ("lane_enable", 1), ("chain_enable", 1), ("turn", 1), ("pick", 13),
                   ("weight", 8), ("first", 1), ("bias", 8), ("last", 1), ("shift", 4), ("chain_in", 18)]

MIN_GROUP_STEPS = 10


def bank_value(bank, pick):
    return signed(bank[pick], 8) if pick < 6 else bank[pick] & 0x7F


def targeted_neuron(target, shift):
    # An exact accumulator value from the bias and terms on bank byte 1 (-128) and
    # bank byte 0 (1).
    bias = max(-128, min(127, (target + 128) // 256))
    rest = target - 256 * bias
    steps = []
    while abs(rest) > 127 and len(steps) < 9:
        weight = -min(128, rest // 128) if rest > 0 else min(127, (-rest) // 128)
        rest += 128 * weight
        steps.append((1, weight))
    if abs(rest) > 127:
        return None
    steps.append((0, rest))
    return {"bias": bias, "shift": shift, "steps": steps}


def pad_group(neurons):
    # Zero-weight steps keep every group long enough for the next bank and tag loads.
    while sum(len(n["steps"]) for n in neurons) < MIN_GROUP_STEPS:
        neurons[0]["steps"].append((0, 0))
    return neurons


def lane_groups(rng):
    groups = []
    special_bank = [1, 0x80, 127, 0x7F, 0, 0x40, 0x7F, 0x01, 0x00, 0x55]
    targets = []
    for shift in range(16):
        half = (1 << shift) >> 1
        for level in [-3, -2, -1, 0, 1, 2, 63, 126, 127, 128, 129]:
            for delta in [-1, 0, 1]:
                targets.append((level * (1 << shift) + half + delta, shift))
    targets += [(-170000, 0), (170000, 0), (32767, 8), (32640, 8), (32639, 8), (130560, 10), (130559, 10),
                (-170000, 15), (170000, 15)]
    neurons = []
    for target, shift in targets:
        neuron = targeted_neuron(target, shift)
        if neuron is not None:
            neurons.append(neuron)
    skipped = len(targets) - len(neurons)
    while neurons:
        chunk, neurons = neurons[:6], neurons[6:]
        groups.append({"bank": special_bank, "neurons": pad_group(chunk)})
    for index in range(90):
        bank = [rng.randint(0, 255) for _ in range(6)] + [rng.randint(0, 127) for _ in range(4)]
        kind = index % 3
        if kind == 0:
            shift = rng.randint(0, 15)
            neurons = [{"bias": rng.randint(-128, 127), "shift": shift,
                        "steps": [(k, rng.randint(-128, 127)) for k in range(6)]} for _ in range(6)]
        elif kind == 1:
            shift = rng.randint(0, 15)
            neurons = [{"bias": rng.randint(-128, 127), "shift": shift,
                        "steps": [(k, rng.randint(-128, 127)) for k in range(10)]} for _ in range(4)]
            neurons.append({"bias": rng.randint(-128, 127), "shift": rng.randint(0, 15),
                            "steps": [(12, rng.randint(-128, 127)), (11, rng.randint(-128, 127)),
                                      (10, rng.randint(-128, 127)), (10, rng.randint(-128, 127))]})
        else:
            neurons = [{"bias": rng.randint(-128, 127), "shift": rng.randint(0, 15),
                        "steps": [(rng.randint(0, 9), rng.randint(-128, 127)) for _ in range(rng.randint(1, 10))]}
                       for _ in range(rng.randint(1, 5))]
            neurons = pad_group(neurons)
        groups.append({"bank": bank, "neurons": neurons})
    return groups, len(targets) - skipped, skipped


def lane_case(out, seed):
    rng = random.Random(seed)
    groups, targeted, skipped = lane_groups(rng)
    cycles = []

    def cycle(index):
        while len(cycles) <= index:
            cycles.append(dict((name, 0) for name, _ in STIMULUS_FIELDS))
            cycles[-1]["lane_enable"] = 1
            cycles[-1]["chain_enable"] = 1
        return cycles[index]

    # Groups run back to back. Bank and tag load during the group before, the bank
    # moves in the cycle before the group, and the tag moves (with the chain load)
    # three cycles into the group.
    results = []
    tags = []
    turns = []
    start = 8
    for number, group in enumerate(groups):
        bank = group["bank"]
        tag = (rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 1))
        tags.append(tag)
        low = cycle(start - 4)
        low["load_low"] = 1
        low["data"] = sum((bank[b] & 0xFF) << (8 * b) for b in range(6))
        low["query"] = tag[0]
        high = cycle(start - 5)
        high["load_high"] = 1
        high["data"] = sum((bank[6 + b] | (rng.randint(0, 1) << 7)) << (8 * b) for b in range(4))
        high["data"] |= rng.getrandbits(16) << 32
        high["neighbour"] = tag[1]
        high["valid"] = tag[2]
        cycle(start - 1)["bank_move"] = 1
        turns.append(start + 3)
        select = start
        for neuron in group["neurons"]:
            total = neuron["bias"] * 256
            for position, (pick, weight) in enumerate(neuron["steps"]):
                if pick < 10:
                    operand = bank_value(bank, pick)
                else:
                    written = [value for valid_from, value in results if valid_from <= select]
                    operand = written[-1 - (pick - 10)]
                total += operand * weight
                cycle(select)["pick"] = 1 << pick
                cycle(select)["weight"] = weight & 0xFF
                if position == 0:
                    cycle(select + 1)["first"] = 1
                    cycle(select + 2)["bias"] = neuron["bias"] & 0xFF
                if position == len(neuron["steps"]) - 1:
                    cycle(select + 3)["last"] = 1
                    cycle(select + 3)["shift"] = neuron["shift"]
                    results.append((select + 4, requantize(total, neuron["shift"])))
                select += 1
        start = select
    turns.append(start + 3)
    end = start + 40
    cycle(end)
    for turn in turns:
        cycle(turn)["turn"] = 1

    # Cycles with the chain gate off: the chain and tag must hold. The pipeline gate
    # goes off only in the idle cycles at the end.
    for index, inputs in enumerate(cycles):
        inputs["chain_in"] = rng.getrandbits(18)
        if not inputs["turn"] and rng.random() < 0.2:
            inputs["chain_enable"] = 0
        if index > end - 20 and rng.random() < 0.3:
            inputs["lane_enable"] = 0

    stimulus = []
    expect = []
    chain = None
    tag_current = None
    turn_number = 0
    for index, inputs in enumerate(cycles):
        written = [value for valid_from, value in results if valid_from <= index][-6:]
        result_word = 0
        result_mask = 0
        for position, value in enumerate(reversed(written)):
            result_word |= value << (7 * position)
            result_mask |= 0x7F << (7 * position)
        chain_check = 0 if chain is None else 1
        chain_word = 0 if chain is None else chain
        expect.append(hex_line((chain_check << 102) | (chain_word << 84) | (result_mask << 42) | result_word, 104))
        word = 0
        for name, bits in STIMULUS_FIELDS:
            word = (word << bits) | (inputs[name] & ((1 << bits) - 1))
        stimulus.append(hex_line(word, 120))
        if not inputs["chain_enable"]:
            continue
        if inputs["turn"]:
            score = written[-1] if written else None
            if tag_current is None or score is None:
                chain = None
            else:
                chain = (score << 11) | (tag_current[0] << 6) | (tag_current[1] << 1) | tag_current[2]
            tag_current = tags[turn_number] if turn_number < len(tags) else None
            turn_number += 1
        else:
            chain = inputs["chain_in"]
    write_lines(os.path.join(out, "lane_stimulus.hex"), stimulus)
    write_lines(os.path.join(out, "lane_expect.hex"), expect)
    write_lines(os.path.join(out, "lane_count.hex"), [hex_line(len(stimulus), 32)])
    print("lane cycles %d groups %d neurons %d targeted %d unreachable %d" % (
        len(stimulus), len(groups), len(results), targeted, skipped))


# NEIGHBOUR SUM CASE
# One window per shift 0 to 15. Nodes 16 to 31 hold 127 in every byte and have no
# neighbours, so node i below 16 with n valid neighbours from them sums to
# h[i] + 127n. That reaches any sum from 0 to 889, and each window picks its sums on
# the ties and clamp limits of its shift.
def sum_targets(shift):
    # The limit and tie values come first, then every other tie and its neighbours.
    step = 1 << shift
    half = step >> 1
    special = [0, 1, 889, half - 1, half, half + 1, step + half - 1, step + half, step + half + 1,
               127 * step - 1, 127 * step, 127 * step + half - 1, 127 * step + half, 127 * step + half + 1,
               128 * step - 1, 128 * step]
    rest = []
    for level in range(0, 890 // step + 2):
        for delta in [-1, 0, 1]:
            rest += [level * step + delta, level * step + half + delta]
    return [t for t in special if 0 <= t <= 889], [t for t in rest if 0 <= t <= 889]


def aggregate_case(out, seed):
    rng = random.Random(seed)
    shifts = []
    h_lines = []
    list_lines = []
    g_lines = []
    covered = 0
    for shift in range(16):
        special, rest = sum_targets(shift)
        pools = []
        for count in range(7):
            low, high = 127 * count, 127 * count + 127
            first = [t for t in special if low <= t <= high]
            others = [t for t in rest if low <= t <= high]
            rng.shuffle(first)
            rng.shuffle(others)
            pools.append(first + others or [low])
        taken = [0] * 7
        h = [[127] * 6 for _ in range(32)]
        lists = [0] * 32
        for node in range(16):
            count = node % 7
            chosen = []
            for _ in range(6):
                chosen.append(pools[count][taken[count] % len(pools[count])])
                taken[count] += 1
            h[node] = [t - 127 * count for t in chosen]
            neighbours = rng.sample(range(16, 32), 6)
            word = 0
            for entry, neighbour in enumerate(neighbours):
                word |= neighbour << (5 * entry)
                if entry < count:
                    word |= 1 << (30 + entry)
            lists[node] = word
            covered += 6
        for node in range(16, 32):
            lists[node] = sum(rng.randint(0, 31) << (5 * entry) for entry in range(6))
        shifts.append(hex_line(shift, 4))
        for node in range(32):
            total = list(h[node])
            for entry in range(6):
                neighbour, valid = list_entry(lists[node], entry)
                if valid:
                    total = [total[o] + h[neighbour][o] for o in range(6)]
            g = [requantize(t, shift) for t in total]
            h_lines.append(hex_line(sum(h[node][o] << (7 * o) for o in range(6)), 64))
            list_lines.append(hex_line(lists[node], 64))
            g_lines.append(hex_line(sum(g[o] << (8 * o) for o in range(6)), 64))
    write_lines(os.path.join(out, "sum_shift.hex"), shifts)
    write_lines(os.path.join(out, "sum_h.hex"), h_lines)
    write_lines(os.path.join(out, "sum_lists.hex"), list_lines)
    write_lines(os.path.join(out, "sum_g.hex"), g_lines)
    print("neighbour sum windows 16 directed sums %d" % covered)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=["lane", "array", "aggregate"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.case == "lane":
        lane_case(arguments.out, arguments.seed)
    elif arguments.case == "aggregate":
        aggregate_case(arguments.out, arguments.seed)
    else:
        array_case(arguments.out, arguments.seed)


if __name__ == "__main__":
    main()
