BINS = 256
WORD_MASK = 0xFFFFFFFF

FORMAT_INT32 = 0
FORMAT_FP32 = 1
FORMATS = (FORMAT_INT32, FORMAT_FP32)

OP_NONE = 0
OP_COUNT = 1
OP_ADD = 2
OP_SUBTRACT = 3

FP32_SIGN = 0x80000000
FP32_ONE = 0x3F800000
FP32_INFINITY = 0x7F800000
FP32_CANONICAL_NAN = 0x7FC00000

IDENTITY = {FORMAT_INT32: 0x00000000, FORMAT_FP32: 0x80000000}


# FP32 ADDITION

def _fp32_fields(x):
    return x >> 31, (x >> 23) & 0xFF, x & 0x7FFFFF


def fp32_is_nan(x):
    _, exponent, fraction = _fp32_fields(x)
    return exponent == 0xFF and fraction != 0


def fp32_add(a, b):
    a &= WORD_MASK
    b &= WORD_MASK
    sign_a, exponent_a, fraction_a = _fp32_fields(a)
    sign_b, exponent_b, fraction_b = _fp32_fields(b)

    # NaN and infinity
    if fp32_is_nan(a) or fp32_is_nan(b):
        return FP32_CANONICAL_NAN
    infinite_a = exponent_a == 0xFF
    infinite_b = exponent_b == 0xFF
    if infinite_a and infinite_b:
        return a if sign_a == sign_b else FP32_CANONICAL_NAN
    if infinite_a:
        return a
    if infinite_b:
        return b

    # zeros, with subnormal inputs taken as zero of their sign
    zero_a = exponent_a == 0
    zero_b = exponent_b == 0
    if zero_a and zero_b:
        return FP32_SIGN if sign_a and sign_b else 0
    if zero_a:
        return b
    if zero_b:
        return a

    # exact sum as a signed integer times 2^low
    significand_a = (1 << 23) | fraction_a
    significand_b = (1 << 23) | fraction_b
    low = min(exponent_a, exponent_b)
    total = ((-1) ** sign_a) * (significand_a << (exponent_a - low))
    total += ((-1) ** sign_b) * (significand_b << (exponent_b - low))
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)

    # round to nearest even on 24 bits, exponent unbounded
    shift = magnitude.bit_length() - 24
    if shift > 0:
        quotient = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient >> 24:
            quotient >>= 1
            shift += 1
        magnitude = quotient
    else:
        magnitude <<= -shift

    # value is magnitude * 2^(low + shift - 150), magnitude in [2^23, 2^24)
    exponent = low + shift
    if exponent >= 0xFF:
        return (sign << 31) | FP32_INFINITY
    if exponent <= 0:
        return sign << 31
    return (sign << 31) | (exponent << 23) | (magnitude & 0x7FFFFF)


# INT32 ADDITION

def int32_add(a, b):
    return (a + b) & WORD_MASK


def add(fmt, a, b):
    if fmt == FORMAT_FP32:
        return fp32_add(a, b)
    if fmt == FORMAT_INT32:
        return int32_add(a, b)
    raise ValueError(f"unknown format {fmt}")


# ADDENDS

def addend(op, weight, fmt):
    weight &= 0xFFFF
    if op == OP_NONE:
        return None
    if fmt == FORMAT_FP32:
        if op == OP_COUNT:
            return FP32_ONE
        if op == OP_ADD:
            return weight << 16
        if op == OP_SUBTRACT:
            return (weight << 16) ^ FP32_SIGN
    elif fmt == FORMAT_INT32:
        signed = weight - 0x10000 if weight & 0x8000 else weight
        if op == OP_COUNT:
            return 1
        if op == OP_ADD:
            return signed & WORD_MASK
        if op == OP_SUBTRACT:
            return -signed & WORD_MASK
    raise ValueError(f"unknown op {op} or format {fmt}")


# CONFLICT DETECTION

def leaders(bins, ops):
    seen = set()
    result = []
    for lane, (bin_index, op) in enumerate(zip(bins, ops)):
        if op == OP_NONE or bin_index in seen:
            continue
        seen.add(bin_index)
        result.append(lane)
    return result


def member_masks(bins, ops):
    masks = {}
    for leader in leaders(bins, ops):
        mask = 0
        for lane in range(leader, len(bins)):
            if ops[lane] != OP_NONE and bins[lane] == bins[leader]:
                mask |= 1 << lane
        masks[leader] = mask
    return masks


# COMBINING TREE

def tree_width(lanes):
    width = 1
    while width < lanes:
        width <<= 1
    return width


def tree_sum(values, leader, fmt, prune_padding=False):
    """Sum values over the padded balanced tree as leader's tree computes it.

    An adder whose inputs all sit at positions below the leader is absent and
    passes its other input through. With prune_padding, adders that see only
    padding positions are dropped as well, which gives the same copy contents.
    """
    lanes = len(values)
    width = tree_width(lanes)
    identity = IDENTITY[fmt]
    padded = list(values) + [identity] * (width - lanes)

    def node(low, high):
        if high - low == 1:
            return padded[low]
        middle = (low + high) // 2
        if middle <= leader:
            return node(middle, high)
        if prune_padding and middle >= lanes:
            return node(low, middle)
        return add(fmt, node(low, middle), node(middle, high))

    return node(0, width)


def adder_count(lanes, leader=None, prune_padding=False):
    if leader is None:
        return sum(adder_count(lanes, i, prune_padding) for i in range(lanes))
    width = tree_width(lanes)

    def node(low, high):
        if high - low == 1:
            return 0
        middle = (low + high) // 2
        if middle <= leader:
            return node(middle, high)
        if prune_padding and middle >= lanes:
            return node(low, middle)
        return 1 + node(low, middle) + node(middle, high)

    return node(0, width)


def leader_sums(bins, weights, ops, fmt, lanes=None, prune_padding=False):
    if lanes is None:
        lanes = len(bins)
    if not len(bins) == len(weights) == len(ops) == lanes:
        raise ValueError("bins, weights and ops must have one entry a lane")
    identity = IDENTITY[fmt]
    sums = {}
    for leader, mask in member_masks(bins, ops).items():
        values = []
        for lane in range(lanes):
            if mask >> lane & 1:
                values.append(addend(ops[lane], weights[lane], fmt))
            else:
                values.append(identity)
        sums[leader] = (bins[leader], tree_sum(values, leader, fmt, prune_padding))
    return sums


# MERGE

def merge(copy_values, fmt):
    lanes = len(copy_values)
    half = lanes // 2
    row_a = copy_values[0]
    for copy in range(1, half):
        row_a = add(fmt, row_a, copy_values[copy])
    row_b = copy_values[lanes - 1]
    for copy in range(lanes - 2, half - 1, -1):
        row_b = add(fmt, row_b, copy_values[copy])
    return add(fmt, row_a, row_b)


# HISTOGRAM

class Histogram:
    def __init__(self, lanes=8):
        if lanes % 2 or not 6 <= lanes <= 10:
            raise ValueError(f"lanes must be even and 6 to 10, not {lanes}")
        self.lanes = lanes
        self.reset()

    def reset(self):
        self.clear(FORMAT_INT32)

    def clear(self, next_fmt):
        if next_fmt not in FORMATS:
            raise ValueError(f"unknown format {next_fmt}")
        self.copies = [[0] * BINS for _ in range(self.lanes)]
        self.fmt = next_fmt

    def apply_beat(self, bins, weights, ops):
        sums = leader_sums(bins, weights, ops, self.fmt, self.lanes)
        for copy, (bin_index, value) in sums.items():
            stored = self.copies[copy][bin_index]
            self.copies[copy][bin_index] = add(self.fmt, stored, value)
        return sums

    def flush(self, next_fmt):
        result = []
        for bin_index in range(BINS):
            values = [self.copies[copy][bin_index] for copy in range(self.lanes)]
            result.append(merge(values, self.fmt))
        self.clear(next_fmt)
        return result


# COMMANDS AND EPOCHS

COMMAND_FLUSH = 1
COMMAND_CLEAR = 2

FIELD_OP = 0x3
FIELD_FORMAT = 0x10

IRQ_DONE = 0x1
IRQ_DROPPED = 0x2


class Engine:
    """Command-level view of the block: epochs, result banks and the command word.

    Time is not modelled. A beat belongs to the epoch that is open when it is
    accepted, and a flush that finds both banks full keeps the ingress open
    until the older bank has streamed out.
    """

    def __init__(self, lanes=8):
        self.histogram = Histogram(lanes)
        self.banks = []                 # filled banks in stream order
        self.fills = 0
        self.streamed = 0               # beats of banks[0] already taken
        self.taken = None               # core copy of the command word
        self.command_word = 0
        self.request = False
        self.irq_status = 0

    @property
    def fmt(self):
        return self.histogram.fmt

    @property
    def busy(self):
        return self.request or self.taken is not None

    @property
    def waiting(self):
        return self.taken is not None

    def bank_full(self):
        full = [False, False]
        for index in range(len(self.banks)):
            full[(self.fills - len(self.banks) + index) % 2] = True
        return full

    # APB SIDE

    def write_command(self, word):
        op = word & FIELD_OP
        if op not in (COMMAND_FLUSH, COMMAND_CLEAR) or self.busy:
            return False
        self.command_word = word & (FIELD_OP | FIELD_FORMAT)
        self.request = True
        self.taken = self.command_word
        self._advance()
        return True

    def clear_irq(self, mask):
        self.irq_status &= ~mask

    # The core keeps its copy of the word and completes the command alone.
    # The APB side has no request left, so that completion is not reported.
    def apb_reset(self):
        self.command_word = 0
        self.request = False
        self.irq_status = 0

    # CORE SIDE

    def accept_beat(self, bins, weights, ops):
        self.histogram.apply_beat(bins, weights, ops)

    def take_result(self):
        if not self.banks:
            return None
        bin_index = self.streamed
        value = self.banks[0][bin_index]
        self.streamed += 1
        if self.streamed == BINS:
            self.banks.pop(0)
            self.streamed = 0
            self._advance()
        return bin_index, value, bin_index == BINS - 1

    def core_reset(self):
        if self.request:
            self.irq_status |= IRQ_DROPPED
        self.request = False
        self.taken = None
        self.banks = []
        self.fills = 0
        self.streamed = 0
        self.histogram.reset()

    def _advance(self):
        if self.taken is None:
            return
        op = self.taken & FIELD_OP
        next_fmt = FORMAT_FP32 if self.taken & FIELD_FORMAT else FORMAT_INT32
        if op == COMMAND_FLUSH:
            if len(self.banks) == 2:
                return
            self.banks.append(self.histogram.flush(next_fmt))
            self.fills += 1
        else:
            self.histogram.clear(next_fmt)
        if self.request:
            self.irq_status |= IRQ_DONE
        self.request = False
        self.taken = None


# BEAT ENCODING

def pack_beat(bins, weights, ops):
    bin_bus = 0
    weight_bus = 0
    op_bus = 0
    for lane, (bin_index, weight, op) in enumerate(zip(bins, weights, ops)):
        bin_bus |= (bin_index & 0xFF) << (8 * lane)
        weight_bus |= (weight & 0xFFFF) << (16 * lane)
        op_bus |= (op & 0x3) << (2 * lane)
    return bin_bus, weight_bus, op_bus


def unpack_beat(bin_bus, weight_bus, op_bus, lanes):
    bins = [(bin_bus >> (8 * lane)) & 0xFF for lane in range(lanes)]
    weights = [(weight_bus >> (16 * lane)) & 0xFFFF for lane in range(lanes)]
    ops = [(op_bus >> (2 * lane)) & 0x3 for lane in range(lanes)]
    return bins, weights, ops


def beat_word(bins, weights, ops):
    """Concatenate {req_op, req_weight, req_bin} into one integer."""
    lanes = len(bins)
    bin_bus, weight_bus, op_bus = pack_beat(bins, weights, ops)
    return (op_bus << (24 * lanes)) | (weight_bus << (8 * lanes)) | bin_bus


def split_beat_word(word, lanes):
    bin_bus = word & ((1 << (8 * lanes)) - 1)
    weight_bus = (word >> (8 * lanes)) & ((1 << (16 * lanes)) - 1)
    op_bus = (word >> (24 * lanes)) & ((1 << (2 * lanes)) - 1)
    return unpack_beat(bin_bus, weight_bus, op_bus, lanes)
