# ==============================================================================
# jbc_model.py : bit-exact reference model of the jauja_bc engine
# ==============================================================================

import math
import sys
from dataclasses import dataclass, field
from pathlib import Path

# ------------------------------------------------------------------------------
# Sizes
# ------------------------------------------------------------------------------

CLUSTERS         = 32
LANES            = 8
LANE_GROUPS      = 4
CHANNELS         = 4
PIXELS           = 9
POSITIONS        = 5
CENTRE_POSITION  = 2
DATA_BEATS       = 144
BEATS_PER_GROUP  = 36

SPATIAL_TILES    = 20
SPATIAL_OUTPUTS  = 80
TEMPORAL_OUTPUTS = 8
LOGITS           = 4
FILTERS          = 4

WEIGHT_BYTES     = 1392
WEIGHT_WORDS     = 174
PARAM_WORDS      = 92
TEMPORAL_BASE    = 720
OUTPUT_BASE      = 1360

CYCLE_MODULUS    = 1 << 16
ORDER_WINDOW     = 32767

SEGMENTS         = 8
SEGMENT_WIDTH    = 16
WINNER_TERM      = 2032
QUALITY_MAX      = 63
RECIPROCAL_SHIFT = 24
SEED_FIRST       = 15
SEED_LAST        = 63

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def round_nearest(value):
    return math.floor(value + 0.5)


def saturate_int8(value):
    return max(-128, min(127, value))


def segment_table():
    """Segment k: its value at u = k and its chord slope through e^-k and
    e^-(k+1), each rounded to Q1.7; the intercept follows from the two.

    Rounding the value at the segment's start, rather than the intercept,
    keeps every segment after the first within 1/256 of e^-k at its start
    (the first starts at 127/128, saturated), so that the term never rises
    as d grows (checked below).
    """
    slopes = []
    intercepts = []
    for k in range(SEGMENTS):
        start = saturate_int8(round_nearest(128 * math.exp(-k)))
        slope = saturate_int8(round_nearest(128 * (math.exp(-(k + 1)) - math.exp(-k))))
        slopes.append(slope)
        intercepts.append(saturate_int8(start - k * slope))
    return tuple(slopes), tuple(intercepts)


def seed_table():
    """R0 for i = S >> 7, taken at the centre of the bin (128*i + 64)."""
    return {i: (1 << RECIPROCAL_SHIFT) // (128 * i + 64) for i in range(SEED_FIRST, SEED_LAST + 1)}


def threshold(q):
    """floor(65536 * 10^(-q/10)), settled in integers: largest n with n^10 * 10^q <= 65536^10."""
    limit = 65536 ** 10
    n = math.floor(65536 * 10 ** (-q / 10))
    while (n + 1) ** 10 * 10 ** q <= limit:
        n += 1
    while n ** 10 * 10 ** q > limit:
        n -= 1
    return n


def threshold_table():
    return {q: threshold(q) for q in range(1, QUALITY_MAX + 1)}


SEGMENT_A, SEGMENT_B = segment_table()
SEED_R0 = seed_table()
THRESHOLDS = threshold_table()

assert SEGMENT_A == (-81, -30, -11, -4, -1, -1, 0, 0)
assert SEGMENT_B == (127, 77, 39, 18, 6, 6, 0, 0)
assert 16 * SEGMENT_B[0] == WINNER_TERM
assert all(0 < r0 < (1 << 14) for r0 in SEED_R0.values())
assert THRESHOLDS[48] == 1 and THRESHOLDS[49] == 0 and THRESHOLDS[63] == 0

# ------------------------------------------------------------------------------
# Integer helpers
# ------------------------------------------------------------------------------


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def wrap32(value):
    return signed(value, 32)


def clamp(value, low, high):
    return max(low, min(high, value))

# ------------------------------------------------------------------------------
# Memory images
# ------------------------------------------------------------------------------


@dataclass
class Param:
    bias: int
    multiplier: int
    shift: int
    relu: int


@dataclass
class Weights:
    spatial: list       # [tile][row][step]
    temporal: list      # [output][feature]
    output: list        # [logit][temporal feature]


def unpack_param(word):
    return Param(bias=signed(word, 32),
                 multiplier=(word >> 32) & 0xFFFF,
                 shift=(word >> 48) & 0x3F,
                 relu=(word >> 56) & 1)


def pack_param(param):
    return ((param.bias & 0xFFFFFFFF)
            | (param.multiplier << 32)
            | (param.shift << 48)
            | (param.relu << 56))


def unpack_params(words):
    assert len(words) == PARAM_WORDS
    return [unpack_param(word) for word in words]


def weight_bytes(words):
    assert len(words) == WEIGHT_WORDS
    image = []
    for word in words:
        for byte in range(8):
            image.append(signed(word >> (8 * byte), 8))
    return image


def spatial_address(tile, row, step):
    return 36 * tile + FILTERS * step + row


def temporal_address(output, feature):
    return TEMPORAL_BASE + 320 * (output // FILTERS) + FILTERS * feature + output % FILTERS


def output_address(logit, feature):
    return OUTPUT_BASE + FILTERS * feature + logit


def unpack_weights(words):
    image = weight_bytes(words)
    spatial = [[[image[spatial_address(tile, row, step)] for step in range(PIXELS)]
                for row in range(FILTERS)]
               for tile in range(SPATIAL_TILES)]
    temporal = [[image[temporal_address(output, feature)] for feature in range(SPATIAL_OUTPUTS)]
                for output in range(TEMPORAL_OUTPUTS)]
    output = [[image[output_address(logit, feature)] for feature in range(TEMPORAL_OUTPUTS)]
              for logit in range(LOGITS)]
    return Weights(spatial, temporal, output)


def pack_weights(weights):
    image = [0] * WEIGHT_BYTES
    for tile in range(SPATIAL_TILES):
        for row in range(FILTERS):
            for step in range(PIXELS):
                image[spatial_address(tile, row, step)] = weights.spatial[tile][row][step]
    for output in range(TEMPORAL_OUTPUTS):
        for feature in range(SPATIAL_OUTPUTS):
            image[temporal_address(output, feature)] = weights.temporal[output][feature]
    for logit in range(LOGITS):
        for feature in range(TEMPORAL_OUTPUTS):
            image[output_address(logit, feature)] = weights.output[logit][feature]
    words = []
    for index in range(WEIGHT_WORDS):
        word = 0
        for byte in range(8):
            word |= (image[8 * index + byte] & 0xFF) << (8 * byte)
        words.append(word)
    return words

# ------------------------------------------------------------------------------
# Requantization
# ------------------------------------------------------------------------------


def round_half_even_shift(value, shift):
    if shift == 0:
        return value
    floor_part = value >> shift
    remainder = value - (floor_part << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and floor_part & 1):
        return floor_part + 1
    return floor_part


def scale(acc, param):
    return round_half_even_shift(acc * param.multiplier, param.shift)


def requantize(acc, param):
    low = 0 if param.relu else -128
    return clamp(scale(acc, param), low, 127)


def requantize_layer(accs, params, layer, trace):
    outputs = []
    for acc, param in zip(accs, params):
        output = requantize(acc, param)
        if trace is not None:
            trace.append((layer, scale(acc, param), output, param.relu))
        outputs.append(output)
    return outputs

# ------------------------------------------------------------------------------
# Network
# ------------------------------------------------------------------------------


def spatial_accumulators(window, weights, params):
    accs = []
    for tile in range(SPATIAL_TILES):
        position = tile // CHANNELS
        channel = tile % CHANNELS
        pixels = window[position][channel]
        for row in range(FILTERS):
            acc = params[FILTERS * tile + row].bias
            for step in range(PIXELS):
                acc = wrap32(acc + weights.spatial[tile][row][step] * pixels[step])
            accs.append(acc)
    return accs


def temporal_accumulators(features, weights, params):
    accs = []
    for output in range(TEMPORAL_OUTPUTS):
        acc = params[SPATIAL_OUTPUTS + output].bias
        for feature in range(SPATIAL_OUTPUTS):
            acc = wrap32(acc + weights.temporal[output][feature] * features[feature])
        accs.append(acc)
    return accs


def output_accumulators(features, weights, params):
    accs = []
    for logit in range(LOGITS):
        acc = params[SPATIAL_OUTPUTS + TEMPORAL_OUTPUTS + logit].bias
        for feature in range(TEMPORAL_OUTPUTS):
            acc = wrap32(acc + weights.output[logit][feature] * features[feature])
        accs.append(acc)
    return accs


def spatial_layer(window, weights, params, trace=None):
    accs = spatial_accumulators(window, weights, params)
    return requantize_layer(accs, params[:SPATIAL_OUTPUTS], "spatial", trace)


def temporal_layer(features, weights, params, trace=None):
    accs = temporal_accumulators(features, weights, params)
    return requantize_layer(accs, params[SPATIAL_OUTPUTS:SPATIAL_OUTPUTS + TEMPORAL_OUTPUTS],
                            "temporal", trace)


def output_layer(features, weights, params, trace=None):
    accs = output_accumulators(features, weights, params)
    return requantize_layer(accs, params[SPATIAL_OUTPUTS + TEMPORAL_OUTPUTS:], "output", trace)


def network(window, weights, params, trace=None):
    spatial = spatial_layer(window, weights, params, trace)
    temporal = temporal_layer(spatial, weights, params, trace)
    return output_layer(temporal, weights, params, trace)

# ------------------------------------------------------------------------------
# Softmax and quality
# ------------------------------------------------------------------------------


def winner(logits):
    best = max(logits)
    return logits.index(best)


def exp_term(d):
    if d >= SEGMENTS * SEGMENT_WIDTH:
        return 0
    k = d // SEGMENT_WIDTH
    return max(0, SEGMENT_WIDTH * SEGMENT_B[k] + SEGMENT_A[k] * d)


def reciprocal(total):
    r0 = SEED_R0[total >> 7]
    estimate = total * r0
    correction = (1 << 25) - estimate
    return (r0 * correction) >> RECIPROCAL_SHIFT


def error_probability(others, total):
    return (others * reciprocal(total)) >> 8


def quality(error):
    for q in range(QUALITY_MAX, 0, -1):
        if error <= THRESHOLDS[q]:
            return q
    return 0


def quality_of_terms(terms):
    total = sum(terms)
    others = total - WINNER_TERM
    return quality(error_probability(others, total))


def softmax_call(logits):
    base = winner(logits)
    top = logits[base]
    terms = [exp_term(top - logit) for logit in logits]
    return base, quality_of_terms(terms)

# ------------------------------------------------------------------------------
# Call word
# ------------------------------------------------------------------------------


def call_word(base, quality_value, cluster, cycle):
    return base | (quality_value << 2) | (cluster << 8) | (cycle << 13)


def decode_call(word):
    return {"base": word & 3,
            "quality": (word >> 2) & 0x3F,
            "cluster": (word >> 8) & 0x1F,
            "cycle": (word >> 13) & 0xFFFF}

# ------------------------------------------------------------------------------
# Frames
# ------------------------------------------------------------------------------

GOOD         = "good"
EARLY_LAST   = "early tlast"
MISSING_LAST = "missing tlast"
TRUNCATED    = "truncated"


@dataclass
class Header:
    mask: int
    cycle: int
    start: bool
    end: bool


@dataclass
class Frame:
    header: Header
    data: list
    status: str


def decode_header(word):
    return Header(mask=word & 0xFFFFFFFF,
                  cycle=(word >> 32) & 0xFFFF,
                  start=bool((word >> 48) & 1),
                  end=bool((word >> 49) & 1))


def skip_to_last(beats, index):
    while index < len(beats):
        last, _ = beats[index]
        index += 1
        if last:
            break
    return index


def split_frames(beats):
    frames = []
    index = 0
    while index < len(beats):
        last, header_word = beats[index]
        index += 1
        data = []
        status = EARLY_LAST if last else None
        while status is None and index < len(beats):
            last, word = beats[index]
            index += 1
            data.append(word)
            if len(data) == DATA_BEATS:
                status = GOOD if last else MISSING_LAST
            elif last:
                status = EARLY_LAST
        if status == MISSING_LAST:
            index = skip_to_last(beats, index)
        frames.append(Frame(decode_header(header_word), data, status or TRUNCATED))
    return frames


def pixel(frame, cluster, channel, step):
    beat = BEATS_PER_GROUP * (cluster // LANES) + PIXELS * channel + step
    return signed(frame.data[beat] >> (8 * (cluster % LANES)), 8)


def frame_pixels(frame, cluster):
    return [[pixel(frame, cluster, channel, step) for step in range(PIXELS)]
            for channel in range(CHANNELS)]


def zero_pixels():
    return [[0] * PIXELS for _ in range(CHANNELS)]

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------


@dataclass
class Run:
    frames: dict = field(default_factory=dict)     # offset from the START cycle -> frame
    last_offset: int = 0
    last_cycle: int = 0

    def add(self, offset, frame):
        self.frames[offset] = frame
        self.last_offset = offset
        self.last_cycle = frame.header.cycle


@dataclass
class Counters:
    frames: int = 0
    frame_drops: int = 0
    order_drops: int = 0
    run_closes: int = 0
    calls: int = 0

    def registers(self):
        return {"FRAMES": self.frames & 0xFFFF,
                "FRAME_DROPS": self.frame_drops & 0xFFFF,
                "ORDER_DROPS": self.order_drops & 0xFFFF,
                "RUN_CLOSES": self.run_closes & 0xFFFF,
                "CALLS": self.calls & 0xFFFF}


def cycle_step(run, cycle):
    return (cycle - run.last_cycle) % CYCLE_MODULUS


def in_order(run, cycle):
    return 1 <= cycle_step(run, cycle) <= ORDER_WINDOW


def cluster_window(run, offset, cluster):
    window = []
    for position in range(POSITIONS):
        neighbour = run.frames.get(offset + position - CENTRE_POSITION)
        if neighbour is None:
            window.append(zero_pixels())
        else:
            window.append(frame_pixels(neighbour, cluster))
    return window


def cycle_calls(run, offset, weights, params, trace=None):
    frame = run.frames[offset]
    calls = []
    for cluster in range(CLUSTERS):
        if frame.header.mask >> cluster & 1:
            window = cluster_window(run, offset, cluster)
            logits = network(window, weights, params, trace)
            base, quality_value = softmax_call(logits)
            calls.append(call_word(base, quality_value, cluster, frame.header.cycle))
    return calls


def run_calls(run, weights, params, last_offset, trace=None):
    calls = []
    for offset in sorted(run.frames):
        if offset <= last_offset:
            calls.extend(cycle_calls(run, offset, weights, params, trace))
    return calls

# ------------------------------------------------------------------------------
# Engine
# ------------------------------------------------------------------------------


@dataclass
class Result:
    calls: list
    counters: Counters
    pending_cycles: list


def close_run(run, weights, params, trace):
    return run_calls(run, weights, params, run.last_offset, trace)


def run_engine(weight_words, param_words, beats, trace=None):
    """Calls and counters for a beat stream of (tlast, tdata) pairs."""
    weights = unpack_weights(weight_words)
    params = unpack_params(param_words)
    counters = Counters()
    calls = []
    run = None

    for frame in split_frames(beats):
        header = frame.header

        # START closes the open run at the header beat
        if header.start and run is not None:
            calls.extend(close_run(run, weights, params, trace))
            counters.run_closes += 1
            run = None

        if frame.status == TRUNCATED:
            break
        if frame.status != GOOD:
            counters.frame_drops += 1
            continue

        # run order
        if header.start:
            run = Run()
            run.add(0, frame)
        elif run is not None and in_order(run, header.cycle):
            run.add(run.last_offset + cycle_step(run, header.cycle), frame)
        else:
            counters.order_drops += 1
            continue
        counters.frames += 1

        if header.end:
            calls.extend(close_run(run, weights, params, trace))
            run = None

    # An open run at the end of the stream computes only the cycles whose
    # whole window is known, because later frames could still fill it.
    pending = []
    if run is not None:
        complete = run.last_offset - (POSITIONS - 1 - CENTRE_POSITION)
        calls.extend(run_calls(run, weights, params, complete, trace))
        pending = [run.frames[offset].header.cycle for offset in sorted(run.frames)
                   if offset > complete]

    counters.calls = len(calls)
    return Result(calls, counters, pending)


def calls_by_cycle(calls):
    groups = []
    for word in calls:
        cycle = decode_call(word)["cycle"]
        if not groups or groups[-1][0] != cycle:
            groups.append((cycle, []))
        groups[-1][1].append(word)
    return groups

# ------------------------------------------------------------------------------
# Case files
# ------------------------------------------------------------------------------


def read_hex(path):
    values = [int(line, 16) for line in Path(path).read_text().split()]
    count = values[0]
    if len(values) != count + 1:
        raise ValueError(f"{path}: count {count} but {len(values) - 1} entries")
    return values[1:]


def read_beats(path):
    return [(value >> 64 & 1, value & ((1 << 64) - 1)) for value in read_hex(path)]


def run_case(folder):
    folder = Path(folder)
    return run_engine(read_hex(folder / "weights.hex"),
                      read_hex(folder / "params.hex"),
                      read_beats(folder / "frames.hex"))


def main(arguments):
    if len(arguments) != 1:
        print("usage: python3 model/jbc_model.py tests/cases/CASE")
        return 2
    folder = Path(arguments[0])
    result = run_case(folder)
    for cycle, words in calls_by_cycle(result.calls):
        print(f"cycle {cycle:5d}  {len(words):2d} calls  "
              + " ".join(f"{word:08x}" for word in words))
    for name, value in result.counters.registers().items():
        print(f"{name:12s} {value}")
    if result.pending_cycles:
        print("pending cycles", result.pending_cycles)
    expected = read_hex(folder / "calls.hex")
    if expected != result.calls:
        print("MISMATCH with calls.hex")
        return 1
    print("calls.hex matches")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
