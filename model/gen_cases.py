# ==============================================================================
# gen_cases.py : writes the testbench cases under tests/cases
# ==============================================================================

import argparse
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import jbc_model as model

REPOSITORY = Path(__file__).resolve().parent.parent
CASES      = REPOSITORY / "tests" / "cases"

ALL_VALID       = 0xFFFFFFFF
QUARTER_MASK    = 0x42424242
GROUPS_02_MASK  = 0x00FF00FF
SPLIT_MASK      = 0xC3245A81
RESERVED_SHIFT  = 50
RESERVED_BITS   = 14
IGNORED_PARAM   = (0x3 << 54) | (0x7F << 57)

# ------------------------------------------------------------------------------
# Beat stream
# ------------------------------------------------------------------------------


def header_word(mask, cycle, start=False, end=False, reserved=0):
    return (mask
            | (cycle & 0xFFFF) << 32
            | int(start) << 48
            | int(end) << 49
            | reserved << RESERVED_SHIFT)


def data_words(pixels):
    words = []
    for group in range(model.LANE_GROUPS):
        for channel in range(model.CHANNELS):
            for step in range(model.PIXELS):
                word = 0
                for lane in range(model.LANES):
                    value = pixels[model.LANES * group + lane][channel][step]
                    word |= (value & 0xFF) << (8 * lane)
                words.append(word)
    return words


def good_frame(header, pixels):
    data = data_words(pixels)
    beats = [(0, header)]
    beats += [(int(beat == model.DATA_BEATS - 1), word) for beat, word in enumerate(data)]
    return beats


def early_frame(header, pixels, last_beat):
    data = data_words(pixels)[:last_beat + 1]
    beats = [(0, header)]
    beats += [(int(beat == last_beat), word) for beat, word in enumerate(data)]
    return beats


def header_only_frame(header):
    return [(1, header)]


def long_frame(header, pixels, length):
    data = data_words(pixels)
    filler = [data[beat % model.DATA_BEATS] for beat in range(length - 1)]
    beats = [(0, header)]
    beats += [(int(beat == length - 2), word) for beat, word in enumerate(filler)]
    return beats

# ------------------------------------------------------------------------------
# Patch scenes
# ------------------------------------------------------------------------------

PSF = (0.15, 0.35, 0.15,
       0.35, 1.00, 0.35,
       0.15, 0.35, 0.15)

CROSSTALK = ((1.00, 0.15, 0.00, 0.00),
             (0.12, 1.00, 0.00, 0.00),
             (0.00, 0.00, 1.00, 0.10),
             (0.00, 0.00, 0.08, 1.00))

PHASING    = 0.10
PREPHASING = 0.05


@dataclass
class Cluster:
    brightness: float
    background: float
    noise: float
    second_share: float


def make_clusters(rng):
    clusters = []
    for _ in range(model.CLUSTERS):
        mixed = rng.random() < 0.15
        clusters.append(Cluster(brightness=rng.uniform(20.0, 95.0),
                                background=rng.uniform(-6.0, 6.0),
                                noise=rng.uniform(3.0, 9.0),
                                second_share=rng.uniform(0.3, 0.7) if mixed else 0.0))
    return clusters


def make_sequences(rng, cycles):
    # one extra base at each end for phasing
    return [[rng.randrange(model.CHANNELS) for _ in range(cycles + 2)]
            for _ in range(2 * model.CLUSTERS)]


def channel_amplitudes(sequence, t):
    amplitude = [0.0] * model.CHANNELS
    amplitude[sequence[t + 1]] += 1.0
    amplitude[sequence[t]] += PHASING
    amplitude[sequence[t + 2]] += PREPHASING
    return amplitude


def cluster_pixels(rng, cluster, first, second, t):
    own = channel_amplitudes(first, t)
    other = channel_amplitudes(second, t)
    mixed = [(1.0 - cluster.second_share) * a + cluster.second_share * b
             for a, b in zip(own, other)]
    pixels = []
    for channel in range(model.CHANNELS):
        signal = sum(mixed[source] * CROSSTALK[source][channel] for source in range(model.CHANNELS))
        row = []
        for step in range(model.PIXELS):
            value = cluster.background + cluster.brightness * signal * PSF[step]
            value += rng.gauss(0.0, cluster.noise)
            row.append(model.clamp(round(value), -128, 127))
        pixels.append(row)
    return pixels


def make_scene(seed, cycles):
    """Pixels [cycle][cluster][channel][step] of one batch over several cycles."""
    rng = random.Random(seed)
    clusters = make_clusters(rng)
    sequences = make_sequences(rng, cycles)
    scene = []
    for t in range(cycles):
        scene.append([cluster_pixels(rng, clusters[index], sequences[index],
                                     sequences[model.CLUSTERS + index], t)
                      for index in range(model.CLUSTERS)])
    return scene

# ------------------------------------------------------------------------------
# Networks
# ------------------------------------------------------------------------------


def feature_index(position, channel, row):
    return model.FILTERS * (model.CHANNELS * position + channel) + row


def small(rng, span):
    return rng.randint(-span, span)


def spatial_filters_a(rng):
    gain = rng.randint(44, 60)
    matched = [round(gain * weight) + small(rng, 2) for weight in PSF]
    surround = [40 + small(rng, 3) if step == 4 else (-12 if step % 2 else -5) + small(rng, 2)
                for step in range(model.PIXELS)]
    gradient = [20 * (step // 3 - 1) + small(rng, 5) for step in range(model.PIXELS)]
    scatter = [small(rng, 30) for _ in range(model.PIXELS)]
    return [matched, surround, gradient, scatter]


def spatial_filters_b(rng):
    gain = rng.randint(30, 42)
    matched = [round(gain * weight) + small(rng, 3) for weight in PSF]
    cross = [(30 if step in (1, 3, 4, 5, 7) else -8) + small(rng, 4) for step in range(model.PIXELS)]
    scatter = [small(rng, 40) for _ in range(model.PIXELS)]
    centre = [60 + small(rng, 4) if step == 4 else small(rng, 3) for step in range(model.PIXELS)]
    return [matched, cross, scatter, centre]


def temporal_weights_a(rng):
    weights = [[small(rng, 2) for _ in range(model.SPATIAL_OUTPUTS)]
               for _ in range(model.TEMPORAL_OUTPUTS)]
    for base in range(model.CHANNELS):
        detector = weights[base]
        for channel in range(model.CHANNELS):
            if channel == base:
                detector[feature_index(2, channel, 0)] = 40 + small(rng, 4)
                detector[feature_index(2, channel, 1)] = 25 + small(rng, 4)
                detector[feature_index(1, channel, 0)] = -6 + small(rng, 1)
                detector[feature_index(3, channel, 0)] = -3 + small(rng, 1)
            else:
                detector[feature_index(2, channel, 0)] = -10 + small(rng, 2)
                detector[feature_index(2, channel, 1)] = -6 + small(rng, 2)
        neighbours = weights[model.CHANNELS + base]
        for feature in range(model.SPATIAL_OUTPUTS):
            neighbours[feature] = small(rng, 4)
        neighbours[feature_index(1, base, 0)] = 20 + small(rng, 3)
        neighbours[feature_index(3, base, 0)] = 20 + small(rng, 3)
    return weights


def temporal_weights_b(rng):
    weights = [[small(rng, 3) for _ in range(model.SPATIAL_OUTPUTS)]
               for _ in range(model.TEMPORAL_OUTPUTS)]
    for base in range(model.CHANNELS):
        detector = weights[base]
        against = weights[model.CHANNELS + base]
        for channel in range(model.CHANNELS):
            if channel == base:
                detector[feature_index(2, channel, 0)] = 35 + small(rng, 5)
                detector[feature_index(2, channel, 3)] = 20 + small(rng, 5)
                detector[feature_index(1, channel, 3)] = -8 + small(rng, 2)
                detector[feature_index(3, channel, 3)] = -4 + small(rng, 2)
                against[feature_index(2, channel, 0)] = -20 + small(rng, 3)
            else:
                detector[feature_index(2, channel, 0)] = -8 + small(rng, 2)
                against[feature_index(2, channel, 0)] = 15 + small(rng, 3)
                against[feature_index(2, channel, 3)] = 8 + small(rng, 3)
    return weights


def output_weights_a(rng):
    weights = []
    for base in range(model.LOGITS):
        row = [small(rng, 4) for _ in range(model.TEMPORAL_OUTPUTS)]
        for channel in range(model.CHANNELS):
            row[channel] = 50 + small(rng, 4) if channel == base else -18 + small(rng, 3)
        row[model.CHANNELS + base] = -6 + small(rng, 2)
        weights.append(row)
    return weights


def output_weights_b(rng):
    weights = []
    for base in range(model.LOGITS):
        row = [small(rng, 6) for _ in range(model.TEMPORAL_OUTPUTS)]
        row[base] = 45 + small(rng, 4)
        row[model.CHANNELS + base] = -30 + small(rng, 4)
        weights.append(row)
    return weights


def make_weights(seed, spatial_filters, temporal_weights, output_weights):
    rng = random.Random(seed)
    spatial = [spatial_filters(rng) for _ in range(model.SPATIAL_TILES)]
    return model.Weights(spatial, temporal_weights(rng), output_weights(rng))

# ------------------------------------------------------------------------------
# Parameter calibration
# ------------------------------------------------------------------------------

# Scaled value of the 99th percentile of each output (positive side under ReLU)
PERCENTILE         = 0.99
SPATIAL_TARGET     = 100
TEMPORAL_TARGET    = 100
LOGIT_TARGET       = 110
CALIBRATION_CYCLES = 10

# The second set moves its logits down so that losing logits reach the -128 clamp
SECOND_LOGIT_OFFSET = -0.4


def percentile(values, share):
    ordered = sorted(values)
    return ordered[int(share * (len(ordered) - 1))]


def multiplier_shift(factor, rng):
    """M and S with M / 2^S close to factor, M taking 14 to 16 bits."""
    shift = 0
    while shift < 63 and factor * (1 << (shift + 1)) < 65535:
        shift += 1
    shift = max(0, shift - rng.randrange(3))
    multiplier = max(1, min(65535, round(factor * (1 << shift))))
    return multiplier, shift


def calibrate_output(accs, relu, target, offset, rng):
    spread = percentile([abs(acc) for acc in accs], PERCENTILE) or 1
    bias = round(rng.uniform(-0.08, 0.04) * spread)
    shifted = [acc + bias for acc in accs]
    if relu:
        positive = [value for value in shifted if value > 0]
        reference = percentile(positive, PERCENTILE) if positive else spread
    else:
        reference = percentile([abs(value) for value in shifted], PERCENTILE) or 1
    bias += round(offset * reference)
    multiplier, shift = multiplier_shift(target / reference, rng)
    return model.Param(bias=bias, multiplier=multiplier, shift=shift, relu=int(relu))


def calibrate_layer(accs_per_window, relu, target, rng, offset=0.0):
    outputs = len(accs_per_window[0])
    return [calibrate_output([accs[index] for accs in accs_per_window], relu, target, offset, rng)
            for index in range(outputs)]


def scene_windows(scene):
    windows = []
    for t in range(len(scene)):
        for cluster in range(model.CLUSTERS):
            window = []
            for position in range(model.POSITIONS):
                source = t + position - model.CENTRE_POSITION
                if 0 <= source < len(scene):
                    window.append(scene[source][cluster])
                else:
                    window.append(model.zero_pixels())
            windows.append(window)
    return windows


def zero_params():
    return [model.Param(bias=0, multiplier=1, shift=0, relu=1) for _ in range(model.PARAM_WORDS)]


def calibrate(weights, windows, seed, logit_offset):
    """Bias, M and S per output from the accumulators seen on calibration windows."""
    rng = random.Random(seed)
    params = zero_params()

    spatial_accs = [model.spatial_accumulators(window, weights, params) for window in windows]
    params[:model.SPATIAL_OUTPUTS] = calibrate_layer(spatial_accs, True, SPATIAL_TARGET, rng)
    spatial = [model.spatial_layer(window, weights, params) for window in windows]

    temporal_accs = [model.temporal_accumulators(features, weights, params) for features in spatial]
    temporal_slice = slice(model.SPATIAL_OUTPUTS, model.SPATIAL_OUTPUTS + model.TEMPORAL_OUTPUTS)
    params[temporal_slice] = calibrate_layer(temporal_accs, True, TEMPORAL_TARGET, rng)
    temporal = [model.temporal_layer(features, weights, params) for features in spatial]

    output_accs = [model.output_accumulators(features, weights, params) for features in temporal]
    params[temporal_slice.stop:] = calibrate_layer(output_accs, False, LOGIT_TARGET, rng, logit_offset)
    return params


def param_words(params, ignored_seed=None):
    words = [model.pack_param(param) for param in params]
    if ignored_seed is None:
        return words
    rng = random.Random(ignored_seed)
    return [word | (rng.getrandbits(64) & IGNORED_PARAM) for word in words]


@dataclass
class NetworkSet:
    weights: list
    params: list


def network_set(weight_seed, calibration_seed, styles, logit_offset=0.0, ignored_seed=None):
    weights = make_weights(weight_seed, *styles)
    windows = scene_windows(make_scene(calibration_seed, CALIBRATION_CYCLES))
    params = calibrate(weights, windows, calibration_seed, logit_offset)
    return NetworkSet(model.pack_weights(weights), param_words(params, ignored_seed))


def probe_network(position, seed, logit_bias=(0, 0, 0, 0)):
    """Network whose logit r is the centre pixel of channel r at one window position.

    Spatial filter 0 of each tile at that position takes +2 times the centre
    pixel and filter 1 takes -2 times it, halved by S = 1 under ReLU. The
    temporal layer passes both through (M = 4, S = 2) and the output layer
    subtracts them, so logit r = centre pixel, limited to -127, plus
    logit_bias[r]. All other spatial filters get random weights and
    parameters whose features carry no temporal weight.
    """
    rng = random.Random(seed)
    spatial = [[[small(rng, 40) for _ in range(model.PIXELS)] for _ in range(model.FILTERS)]
               for _ in range(model.SPATIAL_TILES)]
    temporal = [[0] * model.SPATIAL_OUTPUTS for _ in range(model.TEMPORAL_OUTPUTS)]
    output = [[0] * model.TEMPORAL_OUTPUTS for _ in range(model.LOGITS)]
    params = [model.Param(bias=small(rng, 500), multiplier=rng.randint(1, 65535),
                          shift=rng.randint(22, 25), relu=1)
              for _ in range(model.SPATIAL_OUTPUTS)]

    for channel in range(model.CHANNELS):
        tile = model.CHANNELS * position + channel
        spatial[tile][0] = [2 if step == 4 else 0 for step in range(model.PIXELS)]
        spatial[tile][1] = [-2 if step == 4 else 0 for step in range(model.PIXELS)]
        for row in (0, 1):
            params[model.FILTERS * tile + row] = model.Param(bias=0, multiplier=1, shift=1, relu=1)
        temporal[channel][feature_index(position, channel, 0)] = 1
        temporal[model.CHANNELS + channel][feature_index(position, channel, 1)] = 1
        output[channel][channel] = 1
        output[channel][model.CHANNELS + channel] = -1

    params += [model.Param(bias=0, multiplier=4, shift=2, relu=1)
               for _ in range(model.TEMPORAL_OUTPUTS)]
    params += [model.Param(bias=bias, multiplier=1, shift=0, relu=0) for bias in logit_bias]
    weights = model.Weights(spatial, temporal, output)
    return NetworkSet(model.pack_weights(weights), param_words(params))

# ------------------------------------------------------------------------------
# Case content
# ------------------------------------------------------------------------------


@dataclass
class Case:
    name: str
    network: NetworkSet
    beats: list
    summary: str
    extra: str = ""
    files: dict = field(default_factory=dict)


def run_frames(scene, first_cycle, masks, start=True, end=True, reserved=None):
    beats = []
    cycles = len(scene)
    for t in range(cycles):
        header = header_word(masks[t], first_cycle + t,
                             start=start and t == 0,
                             end=end and t == cycles - 1,
                             reserved=reserved[t] if reserved else 0)
        beats += good_frame(header, scene[t])
    return beats


def workload_network():
    return network_set(11, 12, (spatial_filters_a, temporal_weights_a, output_weights_a))


def second_network():
    return network_set(21, 22, (spatial_filters_b, temporal_weights_b, output_weights_b),
                       logit_offset=SECOND_LOGIT_OFFSET, ignored_seed=23)


def case_workload(network):
    scene = make_scene(101, 12)
    beats = run_frames(scene, 16, [ALL_VALID] * 12)
    return Case("workload", network, beats,
                "One run of 12 cycles (16 to 27, START on 16, END on 27) with all 32 "
                "clusters valid, realistic patch data and the workload weights")


def case_quarter(network):
    scene = make_scene(101, 12)
    beats = run_frames(scene, 16, [QUARTER_MASK] * 12)
    return Case("quarter", network, beats,
                "The pixel data and weights of workload (cycles 16 to 27) with only clusters "
                "8g+1 and 8g+6 valid in every lane group (mask 0x42424242), so its calls are "
                "the matching subset of the workload calls")


def case_groups_13_empty(network):
    scene = make_scene(102, 6)
    beats = run_frames(scene, 40, [GROUPS_02_MASK] * 6)
    return Case("groups_13_empty", network, beats,
                "One run of 6 cycles (40 to 45) with mask 0x00FF00FF, so lane groups 1 and 3 "
                "hold no valid cluster and are skipped while their bytes are still streamed")


def case_split_lanes(network):
    scene = make_scene(103, 6)
    rng = random.Random(1031)
    reserved = [rng.getrandbits(RESERVED_BITS) for _ in range(6)]
    beats = run_frames(scene, 60, [SPLIT_MASK] * 6, reserved=reserved)
    return Case("split_lanes", network, beats,
                "One run of 6 cycles (60 to 65) with mask bytes 0x81, 0x5A, 0x24 and 0xC3 for "
                "lane groups 0 to 3 (mask 0xC3245A81), so valid lanes sit on both sides of "
                "invalid ones in every group, and with random reserved header bits 63:50, "
                "which must be ignored")


def mask_change_masks():
    rng = random.Random(1041)
    masks = [rng.getrandbits(32) for _ in range(7)]
    masks[4] = 0
    return masks


def case_mask_change(network):
    scene = make_scene(104, 7)
    masks = mask_change_masks()
    rng = random.Random(1042)
    reserved = [rng.getrandbits(RESERVED_BITS) for _ in range(7)]
    beats = run_frames(scene, 80, masks, reserved=reserved)
    listed = ", ".join(f"0x{mask:08X}" for mask in masks)
    return Case("mask_change", network, beats,
                f"One run of 7 cycles (80 to 86) whose masks change every cycle ({listed}), so "
                "clusters turn valid and invalid between neighbouring cycles and every call "
                "reads the streamed bytes of its neighbours whatever their own masks. Cycle 84 "
                "has no valid cluster and gives no calls, while its bytes still fill the "
                "windows of cycles 82, 83, 85 and 86. Reserved header bits 63:50 are random")


def case_drop_end(network):
    scene = make_scene(105, 9)
    run_a = run_frames(scene[:4], 100, [ALL_VALID] * 4, end=False)
    dropped = early_frame(header_word(ALL_VALID, 104, end=True), scene[4], 71)
    run_b = run_frames(scene[5:], 0, [ALL_VALID] * 4)
    return Case("drop_end", network, run_a + dropped + run_b,
                "Run A starts on cycle 100 and its END frame (cycle 104) has tlast on data "
                "beat 71, so it is dropped and run A stays open with cycles 100 to 103 until the "
                "START of run B (cycles 0 to 3, END on 3) closes it. Cycles 102 and 103 read "
                "zeros for the positions after 103")


def case_no_start(network):
    scene = make_scene(106, 6)
    orphans = run_frames(scene[:2], 5, [ALL_VALID] * 2, start=False, end=False)
    beats = orphans + run_frames(scene[2:], 7, [ALL_VALID] * 4)
    return Case("no_start", network, beats,
                "Two frames without START (cycles 5 and 6) while no run is open, which are "
                "dropped for order, then one run of 4 cycles (7 to 10)")


def case_drop_mid(network):
    scene = make_scene(107, 8)
    beats = []
    for t in range(8):
        header = header_word(ALL_VALID, 200 + t, start=t == 0, end=t == 7)
        if t == 3:
            beats += early_frame(header, scene[t], 142)
        else:
            beats += good_frame(header, scene[t])
    return Case("drop_mid", network, beats,
                "One run of 8 cycles (200 to 207) whose fourth frame (cycle 203) has tlast on "
                "data beat 142, one beat early, so cycle 203 is missing. It gives no calls and "
                "reads as zeros in the windows of cycles 201, 202, 204 and 205")


def case_index_gap(network):
    scene = make_scene(108, 6)
    cycles = [300, 301, 302, 305, 306, 307]
    beats = []
    for t, cycle in enumerate(cycles):
        header = header_word(ALL_VALID, cycle, start=t == 0, end=t == 5)
        beats += good_frame(header, scene[t])
    return Case("index_gap", network, beats,
                "One run of 6 frames with cycle indices 300, 301, 302, 305, 306 and 307, so "
                "cycles 303 and 304 are missing by index and read as zeros in the windows of "
                "cycles 301, 302, 305 and 306")


def case_malformed(network):
    scene = make_scene(109, 9)
    beats = []
    for t in range(6):
        cycle = 400 + t
        if t == 1:
            beats += header_only_frame(header_word(ALL_VALID, cycle))
        if t == 3:
            beats += long_frame(header_word(ALL_VALID, cycle), scene[6], 200)
        if t == 5:
            beats += early_frame(header_word(ALL_VALID, cycle, end=True), scene[8], 100)
        header = header_word(ALL_VALID, cycle, start=t == 0, end=t == 5)
        beats += good_frame(header, scene[t])
    return Case("malformed", network, beats,
                "One run of 6 cycles (400 to 405). Before the frames of cycles 401, 403 and 405 "
                "comes a malformed frame with the same cycle index: a header with tlast, a frame "
                "of 200 beats with tlast only on its last beat, and a frame with END and tlast on "
                "data beat 100. All three are dropped for framing and the END of the last has "
                "no effect")


def case_close_by_start(network):
    scene = make_scene(110, 7)
    run_a = run_frames(scene[:4], 500, [ALL_VALID] * 4, end=False)
    run_b = run_frames(scene[4:], 600, [ALL_VALID] * 3)
    return Case("close_by_start", network, run_a + run_b,
                "Run A of 4 cycles (500 to 503) without END, closed by the START of run B "
                "(600 to 602, END on 602), so cycles 502 and 503 read zeros after 503")


def case_single(network):
    scene = make_scene(111, 2)
    beats = good_frame(header_word(ALL_VALID, 700, start=True, end=True), scene[0])
    beats += good_frame(header_word(ALL_VALID, 701, start=True, end=True), scene[1])
    return Case("single", network, beats,
                "Two one-cycle runs (cycles 700 and 701, START and END on each frame). The "
                "indices follow one another but the runs are separate, so every window holds "
                "its own cycle only and zeros elsewhere")


def case_index_wrap(network):
    scene = make_scene(112, 5)
    cycles = [65534, 65535, 0, 1, 2]
    beats = []
    for t, cycle in enumerate(cycles):
        header = header_word(ALL_VALID, cycle, start=t == 0, end=t == 4)
        beats += good_frame(header, scene[t])
    return Case("index_wrap", network, beats,
                "One run of 5 cycles across the wrap of the 16-bit cycle index "
                "(65534, 65535, 0, 1, 2)")


def case_weights2(network):
    scene = make_scene(101, 12)
    beats = run_frames(scene, 16, [ALL_VALID] * 12)
    return Case("weights2", network, beats,
                "The frames of workload (cycles 16 to 27, all valid) with a second weight and "
                "parameter set of other filter shapes and scales. Its logit biases sit lower, so "
                "that some losing logits reach the -128 clamp, and its parameter words carry "
                "random values in the ignored bits 55:54 and 63:57")


def case_run_b(network):
    scene = make_scene(113, 6)
    beats = run_frames(scene, 1200, [ALL_VALID] * 6)
    return Case("run_b", network, beats,
                "A second run of 6 cycles (1200 to 1205) with all clusters valid and the "
                "workload weights, for use after a reset")

# ------------------------------------------------------------------------------
# Margin sweep
# ------------------------------------------------------------------------------

SWEEP_CYCLES = 3
SWEEP_FIRST  = 1000
FAR          = (160, 200, 254)


def sweep_margins():
    margins = [0, 1]
    for k in range(1, model.SEGMENTS + 1):
        margins += [16 * k - 1, 16 * k, 16 * k + 1]
    margins += [d for d in range(80, 96) if d not in margins]
    margins.append(140)
    return sorted(margins)


def sweep_distances():
    """d of every channel per call (winner 0): the margin sweep, then term mixes."""
    calls = []
    for index, margin in enumerate(sweep_margins()):
        winner = index % model.CHANNELS
        runner = (winner + 1 + index // model.CHANNELS % 3) % model.CHANNELS
        distances = [FAR[(index + channel) % 3] for channel in range(model.CHANNELS)]
        distances[winner] = 0
        distances[runner] = margin
        calls.append(distances)

    calls += [[0, 0, 0, 0], [0, 0, 0, 140], [30, 0, 0, 0], [40, 40, 0, 0],
              [0, 1, 1, 1], [15, 0, 16, 17], [63, 64, 0, 65], [0, 79, 80, 96],
              [111, 112, 113, 0], [0, 47, 48, 49], [127, 0, 128, 95], [254, 254, 254, 0]]

    rng = random.Random(1141)
    interesting = sorted(set(sweep_margins() + [2, 8, 24, 40, 56, 72, 104, 120, 200]))
    while len(calls) < SWEEP_CYCLES * model.CLUSTERS:
        distances = [rng.choice(interesting) for _ in range(model.CHANNELS)]
        distances[rng.randrange(model.CHANNELS)] = 0
        calls.append(distances)
    return calls


def sweep_logits(distances, rng):
    top_low = max(distances) - 127
    top = rng.randint(top_low, 127)
    return [top - d for d in distances]


def sweep_scene():
    rng = random.Random(1142)
    calls = sweep_distances()
    scene = []
    for t in range(SWEEP_CYCLES):
        batch = []
        for cluster in range(model.CLUSTERS):
            logits = sweep_logits(calls[model.CLUSTERS * t + cluster], rng)
            pixels = [[small(rng, 40) for _ in range(model.PIXELS)] for _ in range(model.CHANNELS)]
            for channel in range(model.CHANNELS):
                pixels[channel][4] = logits[channel]
            batch.append(pixels)
        scene.append(batch)
    return scene


def case_margin_sweep():
    network = probe_network(model.CENTRE_POSITION, 1143)
    scene = sweep_scene()
    beats = run_frames(scene, SWEEP_FIRST, [ALL_VALID] * SWEEP_CYCLES)
    lines = ["call  cycle  cluster  logits A C G T      d A C G T        runner-up d  quality"]
    calls = sweep_distances()
    for index, distances in enumerate(calls):
        t, cluster = divmod(index, model.CLUSTERS)
        logits = [scene[t][cluster][channel][4] for channel in range(model.CHANNELS)]
        top = max(logits)
        actual = [top - logit for logit in logits]
        runner = sorted(actual)[1]
        _, quality = model.softmax_call(logits)
        lines.append(f"{index:4d}  {SWEEP_FIRST + t:5d}  {cluster:7d}  "
                     + " ".join(f"{logit:4d}" for logit in logits) + "  "
                     + " ".join(f"{d:3d}" for d in actual) + f"  {runner:11d}  {quality:7d}")
    return Case("margin_sweep", network, beats,
                f"One run of {SWEEP_CYCLES} cycles ({SWEEP_FIRST} to "
                f"{SWEEP_FIRST + SWEEP_CYCLES - 1}, all valid) with crafted weights and "
                "parameters that make logit r equal to the centre pixel of channel r at window "
                "position 2 (limited to -127), so that the margin d = m - logit of every "
                "channel is set by the frames. The first calls sweep the runner-up margin over "
                f"{', '.join(str(d) for d in sweep_margins())} with the other losers at d of "
                "160 or more, the next ones mix terms across segment boundaries and ties, and "
                "the rest are random mixes of boundary values. The table below lists the "
                "logits, the d of every channel and the expected quality of each call in "
                "calls.hex order",
                "\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# Runner-up sweep
# ------------------------------------------------------------------------------

RUNNER_CYCLES = 8
RUNNER_FIRST  = 1100
RUNNER_FAR    = 160
LETTERS       = "ACGT"

# A ReLU feature stops at 127, so a centre pixel of -128 still gives a logit
# of -127. C, G and T take an output bias of -1, which lets them reach -128
# and d = 255 below an A at 127.
RUNNER_BIAS   = (0, -1, -1, -1)
RUNNER_PAIRS  = [(winner, runner) for winner in range(model.CHANNELS)
                 for runner in range(model.CHANNELS) if runner != winner]


def logit_range(channel):
    return -127 + RUNNER_BIAS[channel], 127 + RUNNER_BIAS[channel]


def reach(winner, loser):
    return logit_range(winner)[1] - logit_range(loser)[0]


def runner_up_calls():
    """Winner, swept channel and d of every channel for d = 0 to 255, in call order.

    The winner and runner-up walk through the twelve ordered pairs. A d that
    the pair cannot reach takes the first pair that can. The other losers sit
    at d of 160 or more and no nearer than the runner-up, or as far as their
    logits go.
    """
    rng = random.Random(1161)
    calls = []
    for d in range(RUNNER_CYCLES * model.CLUSTERS):
        winner, runner = RUNNER_PAIRS[d % len(RUNNER_PAIRS)]
        if reach(winner, runner) < d:
            winner, runner = next(pair for pair in RUNNER_PAIRS if reach(*pair) >= d)
        distances = [0] * model.CHANNELS
        distances[runner] = d
        for other in range(model.CHANNELS):
            if other not in (winner, runner):
                nearest = max(RUNNER_FAR, d)
                farthest = reach(winner, other)
                distances[other] = rng.randint(nearest, farthest) if nearest <= farthest else farthest
        calls.append((winner, runner, distances))
    return calls


def runner_up_logits(winner, distances, rng):
    lowest = max(logit_range(channel)[0] + distances[channel] for channel in range(model.CHANNELS))
    top = rng.randint(lowest, logit_range(winner)[1])
    return [top - d for d in distances]


def runner_up_scene():
    rng = random.Random(1162)
    calls = runner_up_calls()
    scene = []
    for t in range(RUNNER_CYCLES):
        batch = []
        for cluster in range(model.CLUSTERS):
            winner, _, distances = calls[model.CLUSTERS * t + cluster]
            logits = runner_up_logits(winner, distances, rng)
            pixels = [[small(rng, 40) for _ in range(model.PIXELS)] for _ in range(model.CHANNELS)]
            for channel in range(model.CHANNELS):
                pixels[channel][4] = logits[channel] - RUNNER_BIAS[channel]
            batch.append(pixels)
        scene.append(batch)
    return scene


def runner_up_logit_rows(scene):
    rows = []
    for t, batch in enumerate(scene):
        for cluster, pixels in enumerate(batch):
            logits = [pixels[channel][4] + RUNNER_BIAS[channel] for channel in range(model.CHANNELS)]
            rows.append((RUNNER_FIRST + t, cluster, logits))
    return rows


def case_runner_up_sweep():
    network = probe_network(model.CENTRE_POSITION, 1163, RUNNER_BIAS)
    scene = runner_up_scene()
    beats = run_frames(scene, RUNNER_FIRST, [ALL_VALID] * RUNNER_CYCLES)
    calls = runner_up_calls()
    lines = ["call  cycle  cluster  logits A C G T      d A C G T swept    d  quality"]
    words = []
    for index, (cycle, cluster, logits) in enumerate(runner_up_logit_rows(scene)):
        _, runner, _ = calls[index]
        top = max(logits)
        actual = [top - logit for logit in logits]
        _, quality = model.softmax_call(logits)
        lines.append(f"{index:4d}  {cycle:5d}  {cluster:7d}  "
                     + " ".join(f"{logit:4d}" for logit in logits) + "  "
                     + " ".join(f"{d:3d}" for d in actual)
                     + f"  {LETTERS[runner]:>5s}  {actual[runner]:3d}  {quality:7d}")
        words.append(cycle << 13 | cluster << 8 | actual[runner])
    return Case("runner_up_sweep", network, beats,
                f"One run of {RUNNER_CYCLES} cycles ({RUNNER_FIRST} to "
                f"{RUNNER_FIRST + RUNNER_CYCLES - 1}, all valid) with the crafted weights of "
                "margin_sweep, except that logits C, G and T take an output bias of -1, so "
                "that they reach -128 and d = 255 below an A at 127. Call 32t + c (cycle "
                f"{RUNNER_FIRST} + t, cluster c) puts one swept loser at d = 32t + c, so d "
                "runs from 0 to 255 once. The winner and swept loser walk through the "
                "twelve ordered channel pairs, except that d = 255, which only an A winner "
                "reaches, takes A over C. The other losers sit at d of 160 or more and no nearer "
                "than the swept one, or at the logit limit where that is not reachable. "
                "distances.hex holds one word per call, cycle << 13 | cluster << 8 | d, with "
                "the d of the swept loser. The table below lists the logits, the d of every "
                "channel and the expected quality of each call in calls.hex order",
                "\n".join(lines) + "\n",
                {"distances.hex": hex_lines(words)})

# ------------------------------------------------------------------------------
# Rounding ties
# ------------------------------------------------------------------------------

TIES_CYCLES         = 3
TIES_FIRST          = 1500
TIES_HIDDEN_SHIFTS  = (1, 1, 2, 3)
TIES_OUTPUT_SHIFTS  = (1, 2)
TIES_LAYERS         = ("spatial", "temporal", "output")


def ties_scene():
    rng = random.Random(1151)
    return [[[[small(rng, 16) for _ in range(model.PIXELS)] for _ in range(model.CHANNELS)]
             for _ in range(model.CLUSTERS)]
            for _ in range(TIES_CYCLES)]


def ties_network(scene):
    """Weights of -2..2 and shifts of 1 to 3, so that acc * M often ends exactly on a half.

    M is 1 for S = 1 and 1 or 3 otherwise. The logit biases are set from the
    median accumulators over the case's own windows, so that every base wins
    some calls.
    """
    rng = random.Random(1152)
    spatial = [[[small(rng, 2) for _ in range(model.PIXELS)] for _ in range(model.FILTERS)]
               for _ in range(model.SPATIAL_TILES)]
    temporal = [[small(rng, 1) for _ in range(model.SPATIAL_OUTPUTS)]
                for _ in range(model.TEMPORAL_OUTPUTS)]
    output = [[small(rng, 2) for _ in range(model.TEMPORAL_OUTPUTS)] for _ in range(model.LOGITS)]
    weights = model.Weights(spatial, temporal, output)

    hidden = model.SPATIAL_OUTPUTS + model.TEMPORAL_OUTPUTS
    params = []
    for index in range(model.PARAM_WORDS):
        shift = rng.choice(TIES_HIDDEN_SHIFTS if index < hidden else TIES_OUTPUT_SHIFTS)
        multiplier = rng.choice((1, 3)) if shift > 1 else 1
        bias = small(rng, 8) if index < hidden else 0
        params.append(model.Param(bias=bias, multiplier=multiplier, shift=shift, relu=int(index < hidden)))

    # centre the logits
    accs = [model.output_accumulators(model.temporal_layer(model.spatial_layer(window, weights, params),
                                                           weights, params), weights, params)
            for window in scene_windows(scene)]
    for logit in range(model.LOGITS):
        median = percentile([acc[logit] for acc in accs], 0.5)
        params[hidden + logit].bias = -median + small(rng, 2)
    return weights, params


def even_ties(weights, params, windows):
    """Outputs, exact ties and ties with an even floor left visible by the clamp, per layer and row."""
    counts = {(layer, row): [0, 0, 0] for layer in TIES_LAYERS for row in range(model.FILTERS)}
    first = {"spatial": 0, "temporal": model.SPATIAL_OUTPUTS,
             "output": model.SPATIAL_OUTPUTS + model.TEMPORAL_OUTPUTS}

    def count(layer, accs):
        for index, acc in enumerate(accs):
            param = params[first[layer] + index]
            entry = counts[(layer, index % model.FILTERS)]
            entry[0] += 1
            if param.shift == 0:
                continue
            product = acc * param.multiplier
            floor_part = product >> param.shift
            if product - (floor_part << param.shift) != 1 << (param.shift - 1):
                continue
            entry[1] += 1
            low = 0 if param.relu else -128
            if floor_part % 2 == 0 and low <= floor_part < 127:
                entry[2] += 1

    for window in windows:
        accs = model.spatial_accumulators(window, weights, params)
        count("spatial", accs)
        spatial = model.spatial_layer(window, weights, params)
        accs = model.temporal_accumulators(spatial, weights, params)
        count("temporal", accs)
        temporal = model.temporal_layer(spatial, weights, params)
        count("output", model.output_accumulators(temporal, weights, params))
    return counts


def case_rounding_ties():
    scene = ties_scene()
    weights, params = ties_network(scene)
    network = NetworkSet(model.pack_weights(weights), param_words(params))
    beats = run_frames(scene, TIES_FIRST, [ALL_VALID] * TIES_CYCLES)
    counts = even_ties(weights, params, scene_windows(scene))
    lines = ["layer     row  outputs  ties  even floor"]
    for (layer, row), (outputs, ties, even) in counts.items():
        lines.append(f"{layer:8s}  {row:3d}  {outputs:7d}  {ties:4d}  {even:10d}")
    return Case("rounding_ties", network, beats,
                f"One run of {TIES_CYCLES} cycles ({TIES_FIRST} to {TIES_FIRST + TIES_CYCLES - 1}, "
                "all valid) with pixels of -16..16, weights of -2..2 and shifts S of 1 to 3, so "
                "that y = acc * M often lies exactly halfway between two integers after the shift "
                "in every layer and on every array row. Round half to even and round half up "
                "then differ whenever the floor is even, which moves features and logits by one "
                "and changes many calls. The table below counts per layer and row the outputs, "
                "the exact ties and the ties with an even floor that the clamp leaves visible",
                "\n".join(lines) + "\n")

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------


def hex_lines(values):
    return "".join(f"{value:017x}\n" for value in [len(values), *values])


def beat_values(beats):
    return [(last << 64) | data for last, data in beats]


def clamp_shares(trace):
    shares = {}
    for layer in ("spatial", "temporal", "output"):
        entries = [entry for entry in trace if entry[0] == layer]
        saturated = sum(1 for _, q, _, relu in entries if q > 127 or (not relu and q < -128))
        zeroed = sum(1 for _, q, _, relu in entries if relu and q < 0)
        shares[layer] = (100.0 * saturated / len(entries), 100.0 * zeroed / len(entries))
    return shares


def call_spread(calls):
    bases = [0] * model.CHANNELS
    qualities = []
    for word in calls:
        fields = model.decode_call(word)
        bases[fields["base"]] += 1
        qualities.append(fields["quality"])
    return bases, qualities


def readme_text(case, result, shares):
    counters = result.counters.registers()
    bases, qualities = call_spread(result.calls)
    counter_text = ", ".join(f"{name} = {value}" for name, value in counters.items())
    text = (f"Generated by model/gen_cases.py, do not edit. {case.summary}. "
            f"The model expects {len(result.calls)} calls and the counters {counter_text}.")
    if result.calls:
        text += (f" Calls per base A/C/G/T are {'/'.join(str(count) for count in bases)}, "
                 f"with qualities {min(qualities)} to {max(qualities)} "
                 f"({len(set(qualities))} distinct).")
        text += (" Outputs saturated at the clamp limits: "
                 + ", ".join(f"{layer} {saturated:.1f}%" for layer, (saturated, _) in shares.items())
                 + ". Set to 0 by ReLU: "
                 + ", ".join(f"{layer} {zeroed:.1f}%" for layer, (_, zeroed) in shares.items()
                             if layer != "output")
                 + ".")
    return text + "\n" + ("\n" + case.extra if case.extra else "")


def write_case(case, root):
    trace = []
    result = model.run_engine(case.network.weights, case.network.params, case.beats, trace)
    shares = clamp_shares(trace) if trace else {}
    folder = root / case.name
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "weights.hex").write_text(hex_lines(case.network.weights))
    (folder / "params.hex").write_text(hex_lines(case.network.params))
    (folder / "frames.hex").write_text(hex_lines(beat_values(case.beats)))
    (folder / "calls.hex").write_text(hex_lines(result.calls))
    (folder / "readme.txt").write_text(readme_text(case, result, shares))
    for name, text in case.files.items():
        (folder / name).write_text(text)
    return result, shares


def all_cases():
    workload = workload_network()
    second = second_network()
    return [case_workload(workload),
            case_quarter(workload),
            case_groups_13_empty(workload),
            case_split_lanes(workload),
            case_mask_change(workload),
            case_drop_end(workload),
            case_no_start(workload),
            case_drop_mid(workload),
            case_index_gap(workload),
            case_malformed(workload),
            case_close_by_start(workload),
            case_single(workload),
            case_index_wrap(workload),
            case_margin_sweep(),
            case_runner_up_sweep(),
            case_rounding_ties(),
            case_weights2(second),
            case_run_b(workload)]


def generate(root, verbose=False):
    root = Path(root)
    for case in all_cases():
        result, shares = write_case(case, root)
        if verbose:
            share_text = " ".join(f"{layer}={saturated:.1f}%" for layer, (saturated, _) in shares.items())
            print(f"{case.name:16s} {len(result.calls):4d} calls  {share_text}")


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=str(CASES), help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    generate(arguments.out, verbose=True)


if __name__ == "__main__":
    main()
