# ==============================================================================
# test_model.py : pytest checks of the jauja_bc reference model
# ==============================================================================

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_cases
import jbc_model as model
import reachable_qualities

# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------


def test_segment_table():
    assert model.SEGMENT_A == (-81, -30, -11, -4, -1, -1, 0, 0)
    assert model.SEGMENT_B == (127, 77, 39, 18, 6, 6, 0, 0)


def test_seed_table_ends():
    assert model.SEED_R0[15] == 8456
    assert model.SEED_R0[63] == 2064
    assert sorted(model.SEED_R0) == list(range(15, 64))


def test_thresholds_bracket_the_exact_value():
    for q, value in model.THRESHOLDS.items():
        exact = 65536 * 10 ** (-q / 10)
        assert value <= exact < value + 1


def test_threshold_examples():
    assert model.THRESHOLDS[1] == 52057
    assert model.THRESHOLDS[10] == 6553
    assert model.THRESHOLDS[21] == 520
    assert model.THRESHOLDS[48] == 1
    assert model.THRESHOLDS[49] == 0

# ------------------------------------------------------------------------------
# Exponential
# ------------------------------------------------------------------------------

# Terms in units of 1/2048 at every segment boundary, from 16*b[k] + a[k]*d
BOUNDARY_TERMS = {
    0: 2032, 1: 1951,
    15: 817, 16: 752, 17: 722,
    31: 302, 32: 272, 33: 261,
    47: 107, 48: 96, 49: 92,
    63: 36, 64: 32, 65: 31,
    79: 17, 80: 16, 81: 15,
    95: 1, 96: 0, 97: 0,
    111: 0, 112: 0, 113: 0,
    127: 0, 128: 0, 129: 0,
    140: 0, 255: 0,
}


@pytest.mark.parametrize("d", sorted(BOUNDARY_TERMS))
def test_exp_term_at_boundaries(d):
    assert model.exp_term(d) == BOUNDARY_TERMS[d]


def test_every_boundary_listed():
    for k in range(1, model.SEGMENTS + 1):
        for d in (16 * k - 1, 16 * k, 16 * k + 1):
            assert d in BOUNDARY_TERMS


def test_terms_never_rise():
    terms = [model.exp_term(d) for d in range(256)]
    assert all(later <= earlier for earlier, later in zip(terms, terms[1:]))


def test_segment_starts_within_half_a_step():
    for k in range(1, model.SEGMENTS):
        start = 16 * model.SEGMENT_B[k] + model.SEGMENT_A[k] * 16 * k
        assert abs(start - 2048 * math.exp(-k)) <= 8


def test_quality_never_falls_as_runner_up_drops():
    for others in ([], [0], [16], [160]):
        qualities = []
        for d in range(256):
            terms = [model.WINNER_TERM, model.exp_term(d)] + [model.exp_term(o) for o in others]
            qualities += [model.quality_of_terms(terms + [0] * (4 - len(terms)))]
        assert all(later >= earlier for earlier, later in zip(qualities, qualities[1:]))


def test_terms_never_negative():
    assert all(model.exp_term(d) >= 0 for d in range(256))

# ------------------------------------------------------------------------------
# Winner, ties and quality
# ------------------------------------------------------------------------------


def test_tie_lowest_channel_wins():
    assert model.softmax_call([10, 10, -50, -50])[0] == 0
    assert model.softmax_call([-50, 10, 10, -50])[0] == 1
    assert model.softmax_call([-50, -50, 10, 10])[0] == 2
    assert model.softmax_call([7, 7, 7, 7])[0] == 0


def test_tied_term_counts_in_loss():
    # S = 4064: i = 31, R0 = 4161, R1 = 4127, e = 2032 * 4127 >> 8 = 32758
    assert model.reciprocal(4064) == 4127
    assert model.error_probability(2032, 4064) == 32758
    assert model.softmax_call([10, 10, -128, -128]) == (0, 3)


def test_four_way_tie():
    # S = 8128: R1 = 2064, e = 6096 * 2064 >> 8 = 49149
    assert model.reciprocal(8128) == 2064
    assert model.error_probability(6096, 8128) == 49149
    assert model.softmax_call([-3, -3, -3, -3]) == (0, 1)


def test_quality_of_zero_error():
    assert model.quality(0) == 63
    assert model.softmax_call([100, -100, -100, -100]) == (0, 63)


def test_quality_thresholds():
    assert model.quality(1) == 48
    assert model.quality(520) == 21
    assert model.quality(521) == 20
    assert model.quality(52057) == 1
    assert model.quality(52058) == 0


def test_smallest_loss_gives_33():
    # S = 2033: i = 15, R0 = 8456, R1 = 8247, e = 8247 >> 8 = 32
    assert model.reciprocal(2033) == 8247
    assert model.quality_of_terms([2032, 1, 0, 0]) == 33
    assert model.quality_of_terms([2032, 16, 0, 0]) == 21


def test_reachable_qualities():
    expected = list(range(1, 29)) + [30, 33, 63]
    assert reachable_qualities.reachable_qualities() == expected

# ------------------------------------------------------------------------------
# Reciprocal
# ------------------------------------------------------------------------------


def reciprocal_worst_error():
    worst = 0.0
    for total in range(2032, 8129):
        exact = (1 << 24) / total
        error = (model.reciprocal(total) - exact) / exact
        worst = min(worst, error) if error < 0 else max(worst, error)
    return worst


def test_reciprocal_error_bound():
    worst = reciprocal_worst_error()
    print(f"worst relative error of R1: {worst:.6f}")
    assert abs(worst) < 1.2e-3


def test_reciprocal_from_below():
    # One Newton step from any seed lands at or below 1/S, and truncation only lowers it
    for total in range(2032, 8129):
        assert model.reciprocal(total) * total <= 1 << 24
        assert (1 << 25) - total * model.SEED_R0[total >> 7] > 0

# ------------------------------------------------------------------------------
# Requantization
# ------------------------------------------------------------------------------


def param(multiplier=1, shift=0, relu=0, bias=0):
    return model.Param(bias=bias, multiplier=multiplier, shift=shift, relu=relu)


@pytest.mark.parametrize("acc, shift, expected", [
    (5, 1, 2), (7, 1, 4), (1, 1, 0), (3, 1, 2),
    (-5, 1, -2), (-7, 1, -4), (-1, 1, 0), (-3, 1, -2),
    (10, 2, 2), (6, 2, 2), (-10, 2, -2), (-6, 2, -2),
    (9, 2, 2), (11, 2, 3), (-9, 2, -2), (-11, 2, -3),
])
def test_round_half_even(acc, shift, expected):
    assert model.requantize(acc, param(shift=shift)) == expected


def test_shift_zero_is_exact():
    assert model.requantize(100, param()) == 100
    assert model.requantize(-100, param()) == -100
    assert model.requantize(3, param(multiplier=40)) == 120


def test_saturation():
    assert model.requantize(128, param()) == 127
    assert model.requantize(-129, param()) == -128
    assert model.requantize((1 << 31) - 1, param(multiplier=65535)) == 127
    assert model.requantize(-(1 << 31), param(multiplier=65535)) == -128
    assert model.requantize(-(1 << 31), param(multiplier=65535, shift=63)) == 0
    assert model.requantize(255, param(shift=1)) == 127
    assert model.requantize(-257, param(shift=1)) == -128


def test_relu():
    assert model.requantize(-5, param(relu=1)) == 0
    assert model.requantize(-1, param(shift=1, relu=1)) == 0
    assert model.requantize(5, param(shift=1, relu=1)) == 2
    assert model.requantize(300, param(shift=1, relu=1)) == 127


def test_multiplier_is_unsigned():
    assert model.requantize(1, param(multiplier=0x8000, shift=15)) == 1
    assert model.requantize(-1, param(multiplier=0xFFFF, shift=16)) == -1


def test_rounding_against_fractions():
    rng = random.Random(7)
    for _ in range(20000):
        acc = rng.randint(-(1 << 31), (1 << 31) - 1) >> rng.randrange(32)
        multiplier = rng.randrange(1 << 16)
        shift = rng.randrange(64)
        exact = round(Fraction(acc * multiplier, 1 << shift))
        assert model.scale(acc, param(multiplier, shift)) == exact


def test_param_word_fields():
    word = 0xFF00_0000_0000_0000 | (0x3 << 54) | (21 << 48) | (0x8001 << 32) | 0xFFFFFFFE
    unpacked = model.unpack_param(word)
    assert unpacked == model.Param(bias=-2, multiplier=0x8001, shift=21, relu=1)


def test_accumulator_wraps():
    weights = model.Weights([[[0] * 9 for _ in range(4)] for _ in range(20)],
                            [[0] * 80 for _ in range(8)], [[0] * 8 for _ in range(4)])
    weights.spatial[0][0][4] = 1
    params = [param(bias=(1 << 31) - 1) for _ in range(model.PARAM_WORDS)]
    window = [model.zero_pixels() for _ in range(model.POSITIONS)]
    window[0][0][4] = 1
    assert model.spatial_accumulators(window, weights, params)[0] == -(1 << 31)

# ------------------------------------------------------------------------------
# Weight image and call word
# ------------------------------------------------------------------------------


def test_weight_byte_placement():
    weights = model.Weights([[[0] * 9 for _ in range(4)] for _ in range(20)],
                            [[0] * 80 for _ in range(8)], [[0] * 8 for _ in range(4)])
    weights.spatial[1][2][3] = -1
    weights.temporal[5][7] = 0x11
    weights.output[3][7] = 0x22
    words = model.pack_weights(weights)
    assert words[6] == 0xFF << 16
    assert words[133] == 0x11 << 40
    assert words[173] == 0x22 << 56
    assert model.unpack_weights(words) == weights


def test_weight_schedule_order():
    address = 0
    for tile in range(model.SPATIAL_TILES):
        for step in range(model.PIXELS):
            for row in range(model.FILTERS):
                assert model.spatial_address(tile, row, step) == address
                address += 1
    for tile in range(2):
        for step in range(model.SPATIAL_OUTPUTS):
            for row in range(model.FILTERS):
                assert model.temporal_address(4 * tile + row, step) == address
                address += 1
    for step in range(model.TEMPORAL_OUTPUTS):
        for row in range(model.FILTERS):
            assert model.output_address(row, step) == address
            address += 1
    assert address == model.WEIGHT_BYTES == 8 * model.WEIGHT_WORDS


def test_call_word_fields():
    word = model.call_word(3, 63, 31, 0xFFFF)
    assert word == 0x1FFF_FFFF
    assert model.decode_call(word) == {"base": 3, "quality": 63, "cluster": 31, "cycle": 0xFFFF}

# ------------------------------------------------------------------------------
# Frames and runs
# ------------------------------------------------------------------------------

CLUSTER = 5
PRESENT_QUALITY = 63
ZERO_CALL = (0, 1)


def base_pixels(bases):
    """Pixels where cluster j has its centre pixel at 127 in channel bases[j] and -127 elsewhere."""
    pixels = []
    for cluster in range(model.CLUSTERS):
        channels = []
        for channel in range(model.CHANNELS):
            centre = 127 if channel == bases[cluster] else -127
            channels.append([centre if step == 4 else 0 for step in range(model.PIXELS)])
        pixels.append(channels)
    return pixels


def uniform_pixels(base):
    return base_pixels([base] * model.CLUSTERS)


def frame(cycle, base, mask=1 << CLUSTER, start=False, end=False):
    header = gen_cases.header_word(mask, cycle, start=start, end=end)
    return gen_cases.good_frame(header, uniform_pixels(base))


def early(cycle, base, last_beat, mask=1 << CLUSTER, start=False, end=False):
    header = gen_cases.header_word(mask, cycle, start=start, end=end)
    return gen_cases.early_frame(header, uniform_pixels(base), last_beat)


def run_probe(beats, position):
    network = gen_cases.probe_network(position, 5)
    return model.run_engine(network.weights, network.params, beats)


def calls_of(result):
    return [(fields["cycle"], fields["cluster"], fields["base"], fields["quality"])
            for fields in map(model.decode_call, result.calls)]


def seen(result):
    return [(cycle, (base, quality)) for cycle, _, base, quality in calls_of(result)]


def present(base):
    return (base, PRESENT_QUALITY)


def test_probe_network_reads_one_position():
    beats = frame(10, 1, start=True) + frame(11, 2) + frame(12, 3, end=True)
    assert seen(run_probe(beats, 2)) == [(10, present(1)), (11, present(2)), (12, present(3))]
    assert seen(run_probe(beats, 3)) == [(10, present(2)), (11, present(3)), (12, ZERO_CALL)]
    assert seen(run_probe(beats, 0)) == [(10, ZERO_CALL), (11, ZERO_CALL), (12, present(1))]


def test_dropped_end_then_start():
    beats = frame(10, 1, start=True) + frame(11, 2) + early(12, 3, 60, end=True)
    beats += frame(20, 0, start=True) + frame(21, 3, end=True)
    result = run_probe(beats, 3)
    assert seen(result) == [(10, present(2)), (11, ZERO_CALL), (20, present(3)), (21, ZERO_CALL)]
    assert result.counters.registers() == {"FRAMES": 4, "FRAME_DROPS": 1, "ORDER_DROPS": 0,
                                           "RUN_CLOSES": 1, "CALLS": 4}


def test_missing_cycle_reads_zero_and_gives_no_calls():
    beats = frame(30, 1, start=True) + frame(31, 2) + early(32, 3, 142)
    beats += frame(33, 0) + frame(34, 1, end=True)
    after = run_probe(beats, 3)
    before = run_probe(beats, 1)
    assert seen(after) == [(30, present(2)), (31, ZERO_CALL), (33, present(1)), (34, ZERO_CALL)]
    assert seen(before) == [(30, ZERO_CALL), (31, present(1)), (33, ZERO_CALL), (34, present(0))]
    assert after.counters.frame_drops == 1


def test_missing_cycles_by_index():
    beats = frame(40, 1, start=True) + frame(41, 2) + frame(44, 3, end=True)
    assert seen(run_probe(beats, 3)) == [(40, present(2)), (41, ZERO_CALL), (44, ZERO_CALL)]
    assert seen(run_probe(beats, 4)) == [(40, ZERO_CALL), (41, ZERO_CALL), (44, ZERO_CALL)]
    assert seen(run_probe(beats, 0)) == [(40, ZERO_CALL), (41, ZERO_CALL), (44, ZERO_CALL)]


def test_mask_change_uses_called_cycles_mask():
    first = base_pixels([(cluster + 1) % 4 for cluster in range(model.CLUSTERS)])
    second = base_pixels([(cluster + 2) % 4 for cluster in range(model.CLUSTERS)])
    third = base_pixels([(cluster + 3) % 4 for cluster in range(model.CLUSTERS)])
    beats = gen_cases.good_frame(gen_cases.header_word(1 << 4, 50, start=True), first)
    beats += gen_cases.good_frame(gen_cases.header_word(1 << 3, 51), second)
    beats += gen_cases.good_frame(gen_cases.header_word(1 << 4, 52, end=True), third)
    expected_before = [(50, 4, 0, 1), (51, 3, 0, 63), (52, 4, 2, 63)]
    expected_after = [(50, 4, 2, 63), (51, 3, 2, 63), (52, 4, 0, 1)]
    assert calls_of(run_probe(beats, 1)) == expected_before
    assert calls_of(run_probe(beats, 3)) == expected_after


def test_frames_without_start_are_order_drops():
    beats = frame(5, 0) + frame(6, 1) + frame(7, 2, start=True, end=True)
    result = run_probe(beats, 2)
    assert seen(result) == [(7, present(2))]
    assert result.counters.order_drops == 2
    assert result.counters.frames == 1


def test_order_window():
    beats = frame(100, 0, start=True) + frame(100, 1) + frame(99, 1) + frame(100 + 32768, 1)
    beats += frame(100 + 32767, 2) + frame(100 + 32768, 3, end=True)
    result = run_probe(beats, 2)
    assert seen(result) == [(100, present(0)), (100 + 32767, present(2)), (100 + 32768, present(3))]
    assert result.counters.order_drops == 3


def test_cycle_index_wraps():
    beats = frame(65534, 0, start=True) + frame(65535, 1) + frame(0, 2) + frame(1, 3, end=True)
    result = run_probe(beats, 3)
    assert seen(result) == [(65534, present(1)), (65535, present(2)), (0, present(3)), (1, ZERO_CALL)]


def test_start_closes_open_run():
    beats = frame(10, 0, start=True) + frame(11, 1) + frame(12, 2, start=True, end=True)
    result = run_probe(beats, 3)
    assert seen(result) == [(10, present(1)), (11, ZERO_CALL), (12, ZERO_CALL)]
    assert result.counters.run_closes == 1


def test_dropped_start_frame_leaves_no_run():
    beats = frame(10, 0, start=True) + early(20, 1, 5, start=True) + frame(21, 2, end=True)
    result = run_probe(beats, 2)
    assert seen(result) == [(10, present(0))]
    assert result.counters.registers() == {"FRAMES": 1, "FRAME_DROPS": 1, "ORDER_DROPS": 1,
                                           "RUN_CLOSES": 1, "CALLS": 1}


def test_malformed_frames_resynchronize():
    header = gen_cases.header_word(1 << CLUSTER, 11)
    beats = frame(10, 0, start=True)
    beats += gen_cases.header_only_frame(header)
    beats += gen_cases.long_frame(header, uniform_pixels(3), 200)
    beats += early(11, 3, 100, end=True)
    beats += frame(11, 1) + frame(12, 2, end=True)
    result = run_probe(beats, 2)
    assert seen(result) == [(10, present(0)), (11, present(1)), (12, present(2))]
    assert result.counters.frame_drops == 3


def test_end_and_start_on_one_frame():
    beats = frame(700, 1, start=True, end=True) + frame(701, 2, start=True, end=True)
    for position in (0, 1, 3, 4):
        assert seen(run_probe(beats, position)) == [(700, ZERO_CALL), (701, ZERO_CALL)]
    assert run_probe(beats, 2).counters.run_closes == 0


def test_open_run_at_end_of_stream():
    beats = frame(10, 0, start=True) + frame(11, 1) + frame(12, 2) + frame(13, 3)
    result = run_probe(beats, 2)
    assert seen(result) == [(10, present(0)), (11, present(1))]
    assert result.pending_cycles == [12, 13]

# ------------------------------------------------------------------------------
# Committed cases
# ------------------------------------------------------------------------------

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
CASE_NAMES = ["workload", "quarter", "groups_13_empty", "split_lanes", "mask_change",
              "drop_end", "no_start", "drop_mid", "index_gap", "malformed", "close_by_start",
              "single", "index_wrap", "margin_sweep", "runner_up_sweep", "rounding_ties", "weights2",
              "run_b"]
CASE_FILES = ["weights.hex", "params.hex", "frames.hex", "calls.hex", "readme.txt"]


def test_committed_cases_are_current(tmp_path):
    gen_cases.generate(tmp_path)
    assert sorted(path.name for path in tmp_path.iterdir()) == sorted(CASE_NAMES)
    assert sorted(path.name for path in CASES.iterdir()) == sorted(CASE_NAMES)
    for name in CASE_NAMES:
        file_names = sorted(path.name for path in (tmp_path / name).iterdir())
        assert sorted(path.name for path in (CASES / name).iterdir()) == file_names
        for file_name in file_names:
            fresh = (tmp_path / name / file_name).read_bytes()
            committed = (CASES / name / file_name).read_bytes()
            assert fresh == committed, f"{name}/{file_name} differs from the generator"


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_format(name):
    for file_name in CASE_FILES[:4]:
        lines = (CASES / name / file_name).read_text().splitlines()
        assert all(len(line) == 17 and int(line, 16) >= 0 for line in lines)
        assert int(lines[0], 16) == len(lines) - 1
    assert int((CASES / name / "weights.hex").read_text().split()[0], 16) == 174
    assert int((CASES / name / "params.hex").read_text().split()[0], 16) == 92


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_calls_match_model(name):
    result = model.run_case(CASES / name)
    assert result.calls == model.read_hex(CASES / name / "calls.hex")
    assert result.pending_cycles == []


def test_quarter_is_subset_of_workload():
    workload = model.read_hex(CASES / "workload" / "calls.hex")
    quarter = model.read_hex(CASES / "quarter" / "calls.hex")
    clusters = {8 * group + lane for group in range(4) for lane in (1, 6)}
    assert quarter == [word for word in workload if model.decode_call(word)["cluster"] in clusters]


def test_margin_sweep_covers_boundaries():
    runner_up = {sorted(distances)[1] for distances in gen_cases.sweep_distances()}
    for k in range(model.SEGMENTS + 1):
        for d in (16 * k - 1, 16 * k, 16 * k + 1):
            assert d < 0 or d in runner_up
    assert set(range(80, 96)) <= runner_up
    assert 140 in runner_up


def test_margin_sweep_logits_are_centre_pixels():
    scene = gen_cases.sweep_scene()
    expected = []
    for t, batch in enumerate(scene):
        for cluster, pixels in enumerate(batch):
            logits = [pixels[channel][4] for channel in range(model.CHANNELS)]
            base, quality = model.softmax_call(logits)
            expected.append(model.call_word(base, quality, cluster, gen_cases.SWEEP_FIRST + t))
    assert model.read_hex(CASES / "margin_sweep" / "calls.hex") == expected


# ------------------------------------------------------------------------------
# Runner-up sweep case
# ------------------------------------------------------------------------------

PREVIOUS_SEGMENT_B = (127, 77, 39, 18, 8, 4, 2, 1)


def runner_up_qualities():
    """Model quality per swept d over the case's own logits."""
    qualities = [None] * 256
    distances = model.read_hex(CASES / "runner_up_sweep" / "distances.hex")
    for word, (_, _, logits) in zip(distances, gen_cases.runner_up_logit_rows(gen_cases.runner_up_scene())):
        qualities[word & 0xFF] = model.softmax_call(logits)[1]
    return qualities


def test_runner_up_sweep_lists_every_d_once():
    distances = model.read_hex(CASES / "runner_up_sweep" / "distances.hex")
    calls = model.read_hex(CASES / "runner_up_sweep" / "calls.hex")
    assert sorted(word & 0xFF for word in distances) == list(range(256))
    assert [word >> 8 for word in distances] == [word >> 8 for word in calls]


def test_runner_up_sweep_logits():
    expected = []
    distances = model.read_hex(CASES / "runner_up_sweep" / "distances.hex")
    rows = gen_cases.runner_up_logit_rows(gen_cases.runner_up_scene())
    for word, (winner, runner, planned), (cycle, cluster, logits) in zip(distances, gen_cases.runner_up_calls(), rows):
        assert [logits[winner] - logit for logit in logits] == planned
        assert planned[runner] == word & 0xFF
        for other in range(model.CHANNELS):
            if other not in (winner, runner):
                assert planned[other] >= gen_cases.RUNNER_FAR
                assert planned[other] >= planned[runner] or logits[other] == gen_cases.logit_range(other)[0]
        base, quality = model.softmax_call(logits)
        expected.append(model.call_word(base, quality, cluster, cycle))
    assert model.read_hex(CASES / "runner_up_sweep" / "calls.hex") == expected


def test_runner_up_sweep_quality_never_falls():
    qualities = runner_up_qualities()
    assert all(later >= earlier for earlier, later in zip(qualities, qualities[1:]))


def test_runner_up_sweep_finds_previous_table(monkeypatch):
    monkeypatch.setattr(model, "SEGMENT_B", PREVIOUS_SEGMENT_B)
    qualities = runner_up_qualities()
    falls = [d for d in range(1, 256) if qualities[d] < qualities[d - 1]]
    assert falls == [64, 96]
    assert (qualities[63], qualities[64], qualities[95], qualities[96]) == (17, 15, 63, 18)


# ------------------------------------------------------------------------------
# Rounding ties case
# ------------------------------------------------------------------------------

# Visible ties with an even floor needed per layer and array row
TIES_NEEDED = {"spatial": 100, "temporal": 5, "output": 15}


def round_half_up_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def test_rounding_ties_in_every_layer_and_row():
    scene = gen_cases.ties_scene()
    weights, params = gen_cases.ties_network(scene)
    counts = gen_cases.even_ties(weights, params, gen_cases.scene_windows(scene))
    for (layer, row), (_, _, even) in counts.items():
        assert even >= TIES_NEEDED[layer], f"{layer} row {row}: {even} ties with an even floor"


@pytest.mark.parametrize("row", range(model.FILTERS))
def test_rounding_ties_tell_half_even_from_half_up(row, monkeypatch):
    """Rounding ties up on one array row, in every layer, changes calls of the case."""
    def half_up_layer(accs, params, layer, trace):
        outputs = []
        for index, (acc, param) in enumerate(zip(accs, params)):
            if index % model.FILTERS == row:
                value = round_half_up_shift(acc * param.multiplier, param.shift)
                outputs.append(model.clamp(value, 0 if param.relu else -128, 127))
            else:
                outputs.append(model.requantize(acc, param))
        return outputs

    expected = model.read_hex(CASES / "rounding_ties" / "calls.hex")
    monkeypatch.setattr(model, "requantize_layer", half_up_layer)
    changed = model.run_case(CASES / "rounding_ties").calls
    assert len(changed) == len(expected)
    assert sum(a != b for a, b in zip(changed, expected)) >= 5
