#!/usr/bin/env python3
import argparse
import json
import sys

FP32_NAN = 0x7FC00000
BF16_NAN = 0x7FC0
FP32_INF = 0x7F800000
BF16_INF = 0x7F80

NODES = 1024
FEATURES = 16
PARTITIONS = 4
SLICE = FEATURES // PARTITIONS
WEIGHT_ROWS = 128
DROPPED_MAX = 0xFFFF

REG_CTRL = 0x000
REG_STATUS = 0x001
REG_DROPPED = 0x002
REG_COUNT = 0x400
REG_WEIGHT = 0x800


# FORMATS

class Format:
    def __init__(self, exponent_bits, fraction_bits):
        self.fraction_bits = fraction_bits
        self.width = 1 + exponent_bits + fraction_bits
        self.bias = (1 << (exponent_bits - 1)) - 1
        self.exponent_max = (1 << exponent_bits) - 1
        self.inf = self.exponent_max << fraction_bits

    def sign_bit(self, sign):
        return sign << (self.width - 1)


FP32 = Format(8, 23)
BF16 = Format(8, 7)

ZERO, FINITE, INF, NAN = range(4)


def unpack(bits, fmt):
    """Return (kind, sign, significand, exponent), value = significand * 2**exponent.

    Subnormal encodings are read as a zero of the same sign.
    """
    sign = (bits >> (fmt.width - 1)) & 1
    exponent = (bits >> fmt.fraction_bits) & fmt.exponent_max
    fraction = bits & ((1 << fmt.fraction_bits) - 1)
    if exponent == fmt.exponent_max:
        return (NAN if fraction else INF), sign, 0, 0
    if exponent == 0:
        return ZERO, sign, 0, 0
    significand = (1 << fmt.fraction_bits) | fraction
    return FINITE, sign, significand, exponent - fmt.bias - fmt.fraction_bits


def round_pack(sign, significand, exponent, fmt):
    """Round sign * significand * 2**exponent (significand > 0) to fmt.

    Round to nearest even, overflow to infinity, and a result below the smallest
    normal flushed to zero of the same sign.
    """
    precision = fmt.fraction_bits + 1
    shift = significand.bit_length() - precision
    if shift > 0:
        kept = significand >> shift
        rest = significand & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> precision:
            kept >>= 1
            shift += 1
    else:
        kept = significand << -shift
    unbiased = exponent + shift + fmt.fraction_bits
    biased = unbiased + fmt.bias
    if biased >= fmt.exponent_max:
        return fmt.sign_bit(sign) | fmt.inf
    if biased <= 0:
        return fmt.sign_bit(sign)
    fraction = kept & ((1 << fmt.fraction_bits) - 1)
    return fmt.sign_bit(sign) | (biased << fmt.fraction_bits) | fraction


# ARITHMETIC

def bf16_mul(a, b):
    """BF16 a times BF16 b, exact product rounded to FP32 bits."""
    kind_a, sign_a, sig_a, exp_a = unpack(a & 0xFFFF, BF16)
    kind_b, sign_b, sig_b, exp_b = unpack(b & 0xFFFF, BF16)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INF or kind_b == INF:
        if kind_a == ZERO or kind_b == ZERO:
            return FP32_NAN
        return FP32.sign_bit(sign) | FP32_INF
    if kind_a == ZERO or kind_b == ZERO:
        return FP32.sign_bit(sign)
    return round_pack(sign, sig_a * sig_b, exp_a + exp_b, FP32)


def fp32_add(a, b):
    """FP32 a plus FP32 b, bits in and out."""
    kind_a, sign_a, sig_a, exp_a = unpack(a & 0xFFFFFFFF, FP32)
    kind_b, sign_b, sig_b, exp_b = unpack(b & 0xFFFFFFFF, FP32)
    if kind_a == NAN or kind_b == NAN:
        return FP32_NAN
    if kind_a == INF and kind_b == INF:
        return FP32_NAN if sign_a != sign_b else FP32.sign_bit(sign_a) | FP32_INF
    if kind_a == INF:
        return FP32.sign_bit(sign_a) | FP32_INF
    if kind_b == INF:
        return FP32.sign_bit(sign_b) | FP32_INF
    if kind_a == ZERO and kind_b == ZERO:
        return FP32.sign_bit(sign_a & sign_b)
    if kind_a == ZERO:
        return b & 0xFFFFFFFF
    if kind_b == ZERO:
        return a & 0xFFFFFFFF

    # exact sum on a common exponent
    exponent = min(exp_a, exp_b)
    value_a = (sig_a << (exp_a - exponent)) * (-1 if sign_a else 1)
    value_b = (sig_b << (exp_b - exponent)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return 0
    return round_pack(1 if total < 0 else 0, abs(total), exponent, FP32)


def bf16_round(f32):
    """FP32 bits to BF16 bits."""
    kind, sign, significand, exponent = unpack(f32 & 0xFFFFFFFF, FP32)
    if kind == NAN:
        return BF16_NAN
    if kind == INF:
        return BF16.sign_bit(sign) | BF16_INF
    if kind == ZERO:
        return BF16.sign_bit(sign)
    return round_pack(sign, significand, exponent, BF16)


def relu(f32):
    """ReLU on FP32 bits: NaN stays canonical, any set sign bit gives +0."""
    f32 &= 0xFFFFFFFF
    if unpack(f32, FP32)[0] == NAN:
        return FP32_NAN
    if f32 >> 31:
        return 0
    return f32


# LINK LAYOUTS

def encode_in_data(node, coef, features):
    if len(features) != FEATURES:
        raise ValueError("a message carries 16 features")
    word = (node & 0x3FF) | ((coef & 0xFFFF) << 10)
    for index, feature in enumerate(features):
        word |= (feature & 0xFFFF) << (26 + 16 * index)
    return word


def decode_in_data(word):
    """Return (node, coef, features); bits [287:282] are ignored."""
    node = word & 0x3FF
    coef = (word >> 10) & 0xFFFF
    features = [(word >> (26 + 16 * index)) & 0xFFFF for index in range(FEATURES)]
    return node, coef, features


def encode_out_data(node, flit, values):
    if len(values) != 4:
        raise ValueError("a flit carries 4 outputs")
    word = (node & 0x3FF) | ((flit & 3) << 10)
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (12 + 16 * lane)
    return word


def decode_out_data(word):
    return {
        "node": word & 0x3FF,
        "flit": (word >> 10) & 3,
        "values": [(word >> (12 + 16 * lane)) & 0xFFFF for lane in range(4)],
        "zero": (word >> 76) & 0xF,
    }


def node_flits(node, outputs):
    return [encode_out_data(node, flit, outputs[4 * flit:4 * flit + 4]) for flit in range(4)]


def readback_slice(sums, partition):
    """rb_data of one partition for a node's 16 FP32 sums."""
    word = 0
    for lane in range(SLICE):
        word |= (sums[SLICE * partition + lane] & 0xFFFFFFFF) << (32 * lane)
    return word


# NODE UPDATE

def node_update(sums, weights):
    """weights[o][j] in BF16 bits; returns (x, y) in BF16 bits."""
    x = [bf16_round(total) for total in sums]
    y = []
    for output in range(FEATURES):
        acc = 0
        for j in range(FEATURES):
            acc = fp32_add(acc, bf16_mul(weights[output][j], x[j]))
        y.append(bf16_round(relu(acc)))
    return x, y


def weight_row_index(weight_set, m, j):
    return 64 * weight_set + 16 * m + j


def rows_from_matrix(matrix):
    """Sixteen 64-bit rows of one weight set from W[o][j] (BF16 bits)."""
    rows = []
    for m in range(4):
        for j in range(FEATURES):
            row = 0
            for lane in range(4):
                row |= (matrix[4 * m + lane][j] & 0xFFFF) << (16 * lane)
            rows.append(row)
    return rows


# TILE

class Tile:
    """The tile as seen at its ports, one message at a time.

    Node updates are computed when a node completes, so a test that changes the
    weights or CTRL.WSET must do it while no completed node awaits its update.
    Weight rows and expected counts start unknown (None), as after power-up.
    """

    def __init__(self):
        self.weights = [None] * WEIGHT_ROWS
        self.expected = [None] * NODES
        self.arrived = [0] * NODES
        self.sums = [[None] * FEATURES for _ in range(NODES)]
        self.weight_set = 0
        self.held_word = 0
        self.dropped = 0
        self.completed = []
        self.edges = []
        self.flits = []

    # reset

    def core_reset(self):
        """Core reset and count walk: expected counts and weight rows are kept."""
        self.arrived = [0] * NODES
        self.sums = [[None] * FEATURES for _ in range(NODES)]
        self.weight_set = 0
        self.held_word = 0
        self.dropped = 0

    # weights

    def load_row(self, row, value):
        self.weights[row] = value & 0xFFFFFFFFFFFFFFFF

    def load_matrix(self, weight_set, matrix):
        for index, row in enumerate(rows_from_matrix(matrix)):
            self.load_row(64 * weight_set + index, row)

    def matrix(self, weight_set):
        matrix = [[0] * FEATURES for _ in range(FEATURES)]
        for m in range(4):
            for j in range(FEATURES):
                row_index = weight_row_index(weight_set, m, j)
                row = self.weights[row_index]
                if row is None:
                    raise ValueError("weight row %d was never loaded" % row_index)
                for lane in range(4):
                    matrix[4 * m + lane][j] = (row >> (16 * lane)) & 0xFFFF
        return matrix

    # registers

    def write_register(self, address, data):
        address &= 0xFFF
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.weight_set = data & 1
        elif address == REG_DROPPED:
            self.dropped = 0
        elif REG_COUNT <= address < REG_COUNT + NODES:
            self.expected[address - REG_COUNT] = data & 0xFFFF
        elif REG_WEIGHT <= address < REG_WEIGHT + 2 * WEIGHT_ROWS:
            word = address - REG_WEIGHT
            if word & 1:
                self.load_row(word >> 1, (data << 32) | self.held_word)
            else:
                self.held_word = data

    def read_register(self, address):
        address &= 0xFFF
        if address == REG_CTRL:
            return self.weight_set
        if address == REG_STATUS:
            return 1
        if address == REG_DROPPED:
            return self.dropped
        if REG_COUNT <= address < REG_COUNT + NODES:
            node = address - REG_COUNT
            if self.expected[node] is None:
                raise ValueError("expected count of node %d was never written" % node)
            return (self.arrived[node] << 16) | self.expected[node]
        if REG_WEIGHT <= address < REG_WEIGHT + 2 * WEIGHT_ROWS:
            word = address - REG_WEIGHT
            row = self.weights[word >> 1]
            if row is None:
                raise ValueError("weight row %d was never loaded" % (word >> 1))
            return (row >> (32 * (word & 1))) & 0xFFFFFFFF
        return 0

    def set_expected(self, node, count):
        self.expected[node] = count & 0xFFFF

    # messages

    def accept(self, node, coef, features):
        """One message from the router; returns what the count stage decided."""
        expected = self.expected[node]
        if expected is None:
            raise ValueError("expected count of node %d was never written" % node)
        if expected == 0:
            self.dropped = min(self.dropped + 1, DROPPED_MAX)
            event = {"node": node, "dropped": True, "first": False, "done": False}
            self.edges.append(event)
            return event

        arrived = self.arrived[node]
        first = arrived == 0
        done = arrived + 1 >= expected
        self.arrived[node] = 0 if done else arrived + 1

        products = [bf16_mul(coef, feature) for feature in features]
        if first:
            self.sums[node] = products
        else:
            self.sums[node] = [fp32_add(total, product) for total, product in zip(self.sums[node], products)]

        if done:
            self._update(node)
        event = {"node": node, "dropped": False, "first": first, "done": done}
        self.edges.append(event)
        return event

    def accept_word(self, word):
        return self.accept(*decode_in_data(word))

    def _update(self, node):
        sums = list(self.sums[node])
        x, y = node_update(sums, self.matrix(self.weight_set))
        self.completed.append({"node": node, "sums": sums, "x": x, "y": y, "weight_set": self.weight_set})
        self.flits.extend(node_flits(node, y))

    def collect(self):
        """Output flits (out_data words) produced since the last call, in link order."""
        flits = self.flits
        self.flits = []
        return flits


# SCENARIO FILES

def parse_int(value):
    if isinstance(value, int):
        return value
    return int(value, 16)


def run_scenario(scenario):
    """Apply a scenario dict; returns the tile and its out_data words in order.

    Keys, all optional: "weights" {set: W[o][j] hex}, "wset", "expected" {node: count},
    "steps" [{"op": "message", "node", "coef", "features"} or {"op": "message", "data"},
    {"op": "write", "address", "data"}, {"op": "reset"}].
    Numbers in strings are hexadecimal.
    """
    tile = Tile()
    for weight_set, matrix in scenario.get("weights", {}).items():
        tile.load_matrix(int(weight_set), [[parse_int(w) for w in row] for row in matrix])
    tile.weight_set = int(scenario.get("wset", 0)) & 1
    for node, count in scenario.get("expected", {}).items():
        tile.set_expected(int(node), int(count))

    for step in scenario.get("steps", []):
        op = step["op"]
        if op == "message":
            if "data" in step:
                tile.accept_word(parse_int(step["data"]))
            else:
                tile.accept(int(step["node"]), parse_int(step["coef"]), [parse_int(f) for f in step["features"]])
        elif op == "write":
            tile.write_register(parse_int(step["address"]), parse_int(step["data"]))
        elif op == "reset":
            tile.core_reset()
        else:
            raise ValueError("unknown step %r" % op)
    return tile, tile.collect()


# SELF-TEST

def _bf16_of(value):
    """BF16 bits of a value that BF16 holds exactly (test expectations only)."""
    import struct
    bits = struct.unpack(">I", struct.pack(">f", value))[0]
    if bits & 0xFFFF:
        raise ValueError("%r is not exact in BF16" % value)
    return bits >> 16


def self_test():
    failures = []
    count = [0]

    def check(name, got, want):
        count[0] += 1
        if got != want:
            failures.append("%s: got 0x%X, want 0x%X" % (name, got, want))

    # products
    check("1.0*1.0", bf16_mul(0x3F80, 0x3F80), 0x3F800000)
    check("1.5*1.5", bf16_mul(0x3FC0, 0x3FC0), 0x40100000)
    check("-2*3", bf16_mul(0xC000, 0x4040), 0xC0C00000)
    check("1.0078125*1.0078125", bf16_mul(0x3F81, 0x3F81), 0x3F820200)
    check("-0*5", bf16_mul(0x8000, 0x40A0), 0x80000000)
    check("inf*0", bf16_mul(0x7F80, 0x0000), FP32_NAN)
    check("inf*subnormal", bf16_mul(0x7F80, 0x0001), FP32_NAN)
    check("inf*-2", bf16_mul(0x7F80, 0xC000), 0xFF800000)
    check("nan*1", bf16_mul(0x7FC1, 0x3F80), FP32_NAN)
    check("2^127*2", bf16_mul(0x7F00, 0x4000), FP32_INF)
    check("-max*max", bf16_mul(0xFF7F, 0x7F7F), 0xFF800000)
    check("2^-126*0.5", bf16_mul(0x0080, 0x3F00), 0x00000000)
    check("-2^-126*0.5", bf16_mul(0x8080, 0x3F00), 0x80000000)
    check("2^-126*1", bf16_mul(0x0080, 0x3F80), 0x00800000)
    check("subnormal*1", bf16_mul(0x0040, 0x3F80), 0x00000000)
    check("-subnormal*1", bf16_mul(0x8040, 0x3F80), 0x80000000)

    # sums
    check("1+1", fp32_add(0x3F800000, 0x3F800000), 0x40000000)
    check("3+-3", fp32_add(0x40400000, 0xC0400000), 0x00000000)
    check("-3+3", fp32_add(0xC0400000, 0x40400000), 0x00000000)
    check("-0+-0", fp32_add(0x80000000, 0x80000000), 0x80000000)
    check("+0+-0", fp32_add(0x00000000, 0x80000000), 0x00000000)
    check("-0+2", fp32_add(0x80000000, 0x40000000), 0x40000000)
    check("1+2^-24 tie to even", fp32_add(0x3F800000, 0x33800000), 0x3F800000)
    check("(1+ulp)+2^-24 tie to even", fp32_add(0x3F800001, 0x33800000), 0x3F800002)
    check("1+above half ulp", fp32_add(0x3F800000, 0x33800001), 0x3F800001)
    check("1-2^-25 rounds to 1", fp32_add(0x3F800000, 0xB3000000), 0x3F800000)
    check("1-2^-24 exact", fp32_add(0x3F800000, 0xB3800000), 0x3F7FFFFF)
    check("subnormal result", fp32_add(0x00C00000, 0x80800000), 0x00000000)
    check("negative subnormal result", fp32_add(0x80C00000, 0x00800000), 0x80000000)
    check("subnormal inputs", fp32_add(0x00000001, 0x00000001), 0x00000000)
    check("-subnormal+-0", fp32_add(0x80000001, 0x80000000), 0x80000000)
    check("subnormal+1", fp32_add(0x00400000, 0x3F800000), 0x3F800000)
    check("max+max", fp32_add(0x7F7FFFFF, 0x7F7FFFFF), FP32_INF)
    check("max+half ulp", fp32_add(0x7F7FFFFF, 0x73000000), FP32_INF)
    check("max+below half ulp", fp32_add(0x7F7FFFFF, 0x72FFFFFF), 0x7F7FFFFF)
    check("inf+-inf", fp32_add(FP32_INF, 0xFF800000), FP32_NAN)
    check("inf+1", fp32_add(FP32_INF, 0x3F800000), FP32_INF)
    check("-inf+-inf", fp32_add(0xFF800000, 0xFF800000), 0xFF800000)
    check("nan+1", fp32_add(0x7F800001, 0x3F800000), FP32_NAN)

    # rounding to BF16
    check("bf16 tie down", bf16_round(0x3F808000), 0x3F80)
    check("bf16 tie up", bf16_round(0x3F818000), 0x3F82)
    check("bf16 above tie", bf16_round(0x3F808001), 0x3F81)
    check("bf16 overflow", bf16_round(0x7F7FFFFF), BF16_INF)
    check("bf16 subnormal", bf16_round(0x00400000), 0x0000)
    check("bf16 -subnormal", bf16_round(0x80400000), 0x8000)
    check("bf16 nan", bf16_round(0x7FA00000), BF16_NAN)
    check("bf16 -inf", bf16_round(0xFF800000), 0xFF80)
    check("bf16 carry into exponent", bf16_round(0x3FFF8000), 0x4000)

    # relu
    check("relu -1", relu(0xBF800000), 0)
    check("relu -0", relu(0x80000000), 0)
    check("relu -inf", relu(0xFF800000), 0)
    check("relu -nan", relu(0xFFC00000), FP32_NAN)
    check("relu 1", relu(0x3F800000), 0x3F800000)

    # links
    word = encode_in_data(0x2A5, 0xBF80, list(range(0x100, 0x110)))
    check("in_data node", word & 0x3FF, 0x2A5)
    check("in_data coef", (word >> 10) & 0xFFFF, 0xBF80)
    check("in_data feature 15", (word >> 266) & 0xFFFF, 0x10F)
    check("in_data reserved", word >> 282, 0)
    check("in_data round trip", encode_in_data(*decode_in_data(word | (0x3F << 282))), word)
    flit = encode_out_data(0x3FF, 3, [0x1111, 0x2222, 0x3333, 0x4444])
    check("out_data", flit, 0x4444333322221111FFF)

    # two nodes by hand
    # W[o][j] = 1.0 for j <= o. Node 5 gets 0.5*(j+1) and then 0.25*2.0, so
    # sum j = 0.5*j + 1 and y[o] = (o+1)*(o+4)/4. Node 7 gets one edge of
    # -1.0*(j+1), so every output is negative and ReLU gives +0. Node 9 has an
    # expected count of zero and is dropped.
    one = _bf16_of(1.0)
    lower = [[one if j <= o else 0 for j in range(FEATURES)] for o in range(FEATURES)]
    tile = Tile()
    tile.load_matrix(0, lower)
    tile.load_matrix(1, [[0] * FEATURES for _ in range(FEATURES)])
    tile.set_expected(5, 2)
    tile.set_expected(7, 1)
    tile.set_expected(9, 0)
    counting = [_bf16_of(float(j + 1)) for j in range(FEATURES)]
    twos = [_bf16_of(2.0)] * FEATURES

    event = tile.accept(5, _bf16_of(0.5), counting)
    check("node 5 first", event["first"], True)
    check("node 5 not done", event["done"], False)
    check("node 5 arrived", tile.read_register(REG_COUNT + 5), 0x00010002)
    check("node 9 dropped", tile.accept(9, one, twos)["dropped"], True)
    event = tile.accept(7, _bf16_of(-1.0), counting)
    check("node 7 first and done", event["first"] and event["done"], True)
    event = tile.accept_word(encode_in_data(5, _bf16_of(0.25), twos))
    check("node 5 done", event["done"], True)
    check("node 5 arrived back to zero", tile.read_register(REG_COUNT + 5), 0x00000002)
    check("dropped", tile.read_register(REG_DROPPED), 1)

    flits = tile.collect()
    check("flit count", len(flits), 8)
    want = node_flits(7, [0] * FEATURES)
    want += node_flits(5, [_bf16_of((o + 1) * (o + 4) / 4) for o in range(FEATURES)])
    for index, (got, expected) in enumerate(zip(flits, want)):
        check("flit %d" % index, got, expected)
    check("node 5 sum 3", tile.completed[1]["sums"][3], 0x40200000)
    check("node 5 readback 0", readback_slice(tile.completed[1]["sums"], 0) & 0xFFFFFFFF, 0x3F800000)

    # weight words and the second set
    tile.write_register(REG_WEIGHT + 2 * 64, 0x3F803F80)
    check("held word not written", tile.read_register(REG_WEIGHT + 2 * 64), 0)
    tile.write_register(REG_WEIGHT + 2 * 64 + 1, 0x00004000)
    check("row 64 low", tile.read_register(REG_WEIGHT + 2 * 64), 0x3F803F80)
    check("row 64 high", tile.read_register(REG_WEIGHT + 2 * 64 + 1), 0x00004000)
    tile.write_register(REG_CTRL, 1)
    tile.accept(7, one, twos)
    y = tile.completed[-1]["y"]
    check("set 1 y0", y[0], _bf16_of(2.0))
    check("set 1 y2", y[2], _bf16_of(4.0))
    check("set 1 y4", y[4], 0)

    # saturation of DROPPED
    tile.dropped = DROPPED_MAX - 1
    tile.accept(9, one, twos)
    tile.accept(9, one, twos)
    check("dropped saturates", tile.read_register(REG_DROPPED), DROPPED_MAX)
    tile.write_register(REG_DROPPED, 0x1234)
    check("dropped cleared", tile.read_register(REG_DROPPED), 0)

    for line in failures:
        print("FAIL " + line)
    print("%d passed, %d failed" % (count[0] - len(failures), len(failures)))
    return not failures


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(description="Abovyan-MPE reference model")
    parser.add_argument("scenario", nargs="?", help="JSON scenario file")
    parser.add_argument("--self-test", action="store_true", help="run the built-in checks")
    parser.add_argument("--decode", action="store_true", help="print flit fields as well")
    args = parser.parse_args(argv)

    if args.self_test:
        return 0 if self_test() else 1
    if not args.scenario:
        parser.error("give a scenario file or --self-test")

    with open(args.scenario) as handle:
        scenario = json.load(handle)
    tile, flits = run_scenario(scenario)
    for word in flits:
        if args.decode:
            fields = decode_out_data(word)
            values = " ".join("%04x" % value for value in fields["values"])
            print("%020x node %d flit %d %s" % (word, fields["node"], fields["flit"], values))
        else:
            print("%020x" % word)
    print("dropped %d" % tile.dropped, file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
