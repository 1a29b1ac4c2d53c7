# ----------------------------------------------------------------------
# test_model.py
# Self-checks of the searcher reference model
# ----------------------------------------------------------------------

import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import srch_model as model


def angle_error(measured, expected):
    difference = (measured - expected) % 65536
    return min(difference, 65536 - difference)


def phase_of(top_bits):
    return top_bits << 16


# ----------------------------------------------------------------------
# Derotator
# ----------------------------------------------------------------------

def test_sine_table():
    assert len(model.SINE_TABLE) == 65
    assert model.SINE_TABLE[0] == 0
    assert model.SINE_TABLE[16] == 783
    assert model.SINE_TABLE[32] == 1447
    assert model.SINE_TABLE[64] == 2047


def test_rotation_quadrants():
    assert model.rotation(phase_of(0)) == (2047, 0)
    assert model.rotation(phase_of(32)) == (1447, 1447)
    assert model.rotation(phase_of(64)) == (0, 2047)
    assert model.rotation(phase_of(128)) == (-2047, 0)
    assert model.rotation(phase_of(192)) == (0, -2047)
    assert model.rotation(phase_of(224)) == (1447, -1447)


def test_derotation_extremes():
    # Full-scale corners clamp, the negative corner at zero phase just fits
    assert model.derotate(2047, 2047, 2047, 0) == (127, 127)
    assert model.derotate(-2048, -2048, 2047, 0) == (-128, -128)
    assert model.derotate(2047, 2047, 1447, 1447) == (127, 0)
    assert model.derotate(-2048, -2048, 1447, 1447) == (-128, 0)
    assert model.derotate(2047, -2048, 1447, 1447) == (0, -128)

    # Rounding is half up on the product scale of 2^15
    assert model.derotate(8, 0, 2048, 0) == (1, 0)
    assert model.derotate(-8, 0, 2048, 0) == (0, 0)
    assert model.derotate(-9, 0, 2048, 0) == (-1, 0)


def test_nco_wraps_signed_increment():
    increment = (-65536) & 0xFFFFFF
    assert model.nco_phase(1, increment) == 0xFF0000
    assert model.nco_phase(256, increment) == 0
    assert model.nco_phase(3, -65536) == model.nco_phase(3, increment)


# ----------------------------------------------------------------------
# CORDIC
# ----------------------------------------------------------------------

def test_cordic_angle_table():
    assert model.CORDIC_ANGLES[0] == 8192
    assert model.CORDIC_ANGLES[1] == 4836
    assert model.CORDIC_ANGLES[15] == 0


def cordic_of(radius, degrees):
    radians = math.radians(degrees)
    return model.cordic(int(round(radius * math.cos(radians))), int(round(radius * math.sin(radians))))


def test_cordic_quadrants():
    gain = 1.6467602581
    for degrees in (0, 30, 45, 89, 90, 135, 180, 200, 225, 269, 270, 300, 315, 359):
        for radius in (150000, 400000):
            angle, magnitude = cordic_of(radius, degrees)
            expected = int(round(degrees * 65536 / 360)) % 65536
            assert angle_error(angle, expected) <= 2, (degrees, radius, angle, expected)
            assert abs(magnitude - gain * radius) <= 8, (degrees, radius, magnitude)


def test_cordic_sweep():
    # Rounded angle constants and truncated shifts cost up to 3 LSB on large vectors
    for radius in (50000, 294912):
        for step in range(0, 3600, 7):
            angle, _ = cordic_of(radius, step / 10)
            assert angle_error(angle, int(round(step / 10 * 65536 / 360)) % 65536) <= 3, (radius, step)


def test_cordic_zero_vector():
    angle, magnitude = model.cordic(0, 0)
    assert magnitude == 0
    assert angle == sum(model.CORDIC_ANGLES) & 0xFFFF


# ----------------------------------------------------------------------
# Energy and profile
# ----------------------------------------------------------------------

def test_energy_saturation():
    assert model.energy(255, 0, 0, 0, 0) == 65025
    assert model.energy(256, 0, 0, 0, 0) == 65535
    assert model.energy(65536, 65536, -65536, -65536, 0) == 65535
    assert model.energy(65536, 65536, -65536, -65536, 19) == 32768
    assert model.energy(65536, 65536, -65536, -65536, 31) == 8
    assert model.energy(3, 4, 0, 0, 1) == 12


def test_profile_saturation():
    assert model.profile_add(65000, 600, False) == 65535
    assert model.profile_add(65000, 535, False) == 65535
    assert model.profile_add(65000, 534, False) == 65534
    assert model.profile_add(65000, 600, True) == 600


# ----------------------------------------------------------------------
# SATURATED and ENERGY_SATURATED flags
# ----------------------------------------------------------------------

SATURATED = 1 << 15
ENERGY_SATURATED = 1 << 7
ALL_HYPOTHESES = (1 << model.HYPOTHESES) - 1


def test_flag_bits():
    assert sorted(model.FLAG_BITS.values()) == [7, 11, 12, 13, 14, 15]
    assert model.FLAG_BITS["energy_saturated"] == 7
    assert model.FLAG_BITS["saturated"] == 15


def test_flag_set_hold_and_clear():
    flags = model.CoreFlags()
    assert flags.status() == 0
    flags.clock({"saturated"})
    flags.clock()
    assert flags.status() == SATURATED
    flags.clock({"strobe_ignored"})
    assert flags.status() == SATURATED | 1 << 12
    flags.clock(flag_clear=True)
    assert flags.status() == 0


def test_flag_event_wins_over_clear():
    flags = model.CoreFlags()
    flags.clock({"saturated", "overrun"})
    flags.clock({"saturated"}, flag_clear=True)
    assert flags.status() == SATURATED
    flags.core_reset()
    assert flags.status() == 0


def test_energy_flag_event_wins_over_clear():
    flags = model.CoreFlags()
    flags.clock({"saturated", "energy_saturated"})
    flags.clock(flag_clear=True)
    assert flags.status() == 0
    flags.clock({"saturated", "energy_saturated"})
    flags.clock({"saturated", "energy_saturated"}, flag_clear=True)
    assert flags.status() == SATURATED | ENERGY_SATURATED
    flags.clock({"saturated"}, flag_clear=True)
    assert flags.status() == SATURATED
    flags.clock({"energy_saturated", "saturated"})
    flags.core_reset()
    assert flags.status() == 0


def test_flag_names():
    try:
        model.CoreFlags().clock({"saturate"})
    except ValueError:
        return
    raise AssertionError("unknown flag accepted")


def tone_search(shift, bursts, flags=None, hypotheses=model.HYPOTHESES, reloads=None):
    # Derotated (70, 0) and (0, 70) against an all-zero reference: every energy is 19600 << (16 - shift)
    window = 2
    t0_list = [5 + burst * (window + model.PERIOD - 1) for burst in range(bursts)]
    samples = [(1120, 0, 0, 1120)] * (t0_list[-1] + window + model.PERIOD - 1)
    return model.run_search(0, window, bursts, shift, [0] * model.PERIOD, samples, t0_list, flags,
                            hypotheses=hypotheses, reloads=reloads)


def test_energy_saturation_sets_flag():
    flags = model.CoreFlags()
    result = tone_search(14, 1, flags)
    assert result.saturation == [[(ALL_HYPOTHESES, 0)] * 2]
    assert model.saturated_burst(result) == 0
    assert model.energy_saturated_burst(result) == 0
    assert flags.status() == SATURATED | ENERGY_SATURATED


def test_profile_saturation_sets_flag():
    flags = model.CoreFlags()
    result = tone_search(15, 2, flags)
    assert result.saturation == [[(0, 0)] * 2, [(0, ALL_HYPOTHESES)] * 2]
    assert model.saturated_burst(result) == 1
    assert model.energy_saturated_burst(result) is None
    assert [entry.energy for entry in result.entries] == [65535] * 8
    assert flags.status() == SATURATED


def test_no_saturation_leaves_flag():
    flags = model.CoreFlags()
    result = tone_search(16, 2, flags)
    assert result.entries[0].energy == 39200
    assert model.saturated_burst(result) is None
    assert model.energy_saturated_burst(result) is None
    assert flags.status() == 0


# ----------------------------------------------------------------------
# Candidate list
# ----------------------------------------------------------------------

def listed(candidates):
    return [(entry.energy, entry.hyp) for entry in candidates.entries]


def test_list_fills_and_keeps_ties_in_order():
    candidates = model.CandidateList()
    assert candidates.insert(0, 5, 0, 0) == "inserted"
    for hyp, value in ((1, 10), (2, 10), (3, 7)):
        candidates.insert(value, hyp, 0, 0)
    assert candidates.insert(10, 4, 0, 0) == "inserted_tie"
    assert listed(candidates) == [(10, 1), (10, 2), (10, 4), (7, 3), (0, 5)]


def test_list_repeats():
    candidates = model.CandidateList()
    for hyp, value in ((0, 9), (1, 8), (2, 6), (3, 4)):
        candidates.insert(value, hyp, 0, 0)
    assert candidates.insert(4, 3, 1, 0) == "repeat_equal"
    assert candidates.insert(3, 2, 1, 0) == "repeat_dropped"
    assert candidates.insert(8, 3, 2, 0) == "repeat_replaced"
    assert listed(candidates) == [(9, 0), (8, 1), (8, 3), (6, 2)]
    assert candidates.entries[2].offset == 2
    assert candidates.insert(20, 2, 3, 0) == "repeat_replaced"
    assert listed(candidates) == [(20, 2), (9, 0), (8, 1), (8, 3)]


def test_list_full():
    candidates = model.CandidateList()
    for hyp in range(8):
        candidates.insert(100 - hyp, hyp, 0, 0)
    assert candidates.insert(93, 20, 0, 0) == "dropped_full_tie"
    assert candidates.insert(50, 21, 0, 0) == "dropped_full"
    assert candidates.insert(150, 22, 0, 0) == "inserted_evict"
    assert [entry.hyp for entry in candidates.entries] == [22, 0, 1, 2, 3, 4, 5, 6]
    assert candidates.insert(99, 23, 0, 0) == "inserted_tie_evict"
    assert [entry.hyp for entry in candidates.entries] == [22, 0, 1, 23, 2, 3, 4, 5]


# ----------------------------------------------------------------------
# Datapath against direct formulas
# ----------------------------------------------------------------------

def random_derotated(generator, count):
    return [tuple(generator.randint(-128, 127) for _ in range(4)) for _ in range(count)]


def test_correlator_matches_complex_sum():
    generator = random.Random(7)
    window = random_derotated(generator, model.PERIOD)
    ref_words = [generator.getrandbits(64) for _ in range(model.PERIOD)]
    lanes = model.correlate(window, model.reference_signs(ref_words))
    for hyp in (0, 13, 31):
        for antenna in (0, 1):
            total = 0
            for k in range(model.PERIOD):
                sample = complex(window[k][2 * antenna], window[k][2 * antenna + 1])
                sign_i = -1 if (ref_words[k] >> (2 * hyp)) & 1 else 1
                sign_q = -1 if (ref_words[k] >> (2 * hyp + 1)) & 1 else 1
                total += sample * complex(sign_i, -sign_q)
            assert lanes[hyp][2 * antenna] == int(total.real)
            assert lanes[hyp][2 * antenna + 1] == int(total.imag)


def test_correlator_extreme_fits():
    window = [(-128, -128, -128, -128)] * model.PERIOD
    ref_words = [0x5555555555555555] * model.PERIOD
    lanes = model.correlate(window, model.reference_signs(ref_words))
    assert lanes[0] == (0, 65536, 0, 65536)


def test_moving_sum_matches_direct_sum():
    generator = random.Random(11)
    derotated = random_derotated(generator, 600)
    sums = model.moving_sums(derotated)
    for n in (0, 17, 18, 255, 256, 273, 274, 599):
        total_i = 0
        total_q = 0
        for m in range(max(0, n - 17), n + 1):
            delayed = derotated[m - 256] if m >= 256 else (0, 0, 0, 0)
            product_i, product_q = model.cp_product(derotated[m], delayed)
            total_i += product_i
            total_q += product_q
        assert sums[n] == (total_i, total_q), n
    assert sums[255] == (0, 0)


# ----------------------------------------------------------------------
# Whole search
# ----------------------------------------------------------------------

def test_silent_search():
    samples = [(0, 0, 0, 0)] * 300
    entries, timing = model.search(0, 2, 1, 0, [0] * model.PERIOD, samples, [5])
    assert [(entry.energy, entry.hyp, entry.offset) for entry in entries] == [(0, hyp, 0) for hyp in range(8)]
    assert timing == model.Timing(0, 0, 0)


def test_config_checks():
    samples = [(0, 0, 0, 0)] * 800
    for window, t0_list in ((4, [5, 263]), (0, [5])):
        try:
            model.search(0, window, len(t0_list), 0, [0] * model.PERIOD, samples, t0_list)
        except ValueError:
            continue
        raise AssertionError("configuration W=%d t0=%s accepted" % (window, t0_list))


# ----------------------------------------------------------------------
# Forty hypotheses
# ----------------------------------------------------------------------

def test_hypothesis_counts():
    assert model.check_hypotheses(40) == 40
    for count in (36, 0, 72):
        try:
            model.check_hypotheses(count)
        except ValueError:
            continue
        raise AssertionError("%d hypotheses accepted" % count)
    assert model.hypothesis_shift(0) == -16
    assert model.hypothesis_shift(31) == 15
    assert model.hypothesis_shift(0, 40) == -20
    assert model.hypothesis_shift(39, 40) == 19


def test_reference_width_follows_hypotheses():
    assert len(model.reference_signs([1 << 79] * model.PERIOD, 40)) == 40
    for hypotheses, word in ((40, 1 << 80), (32, 1 << 64)):
        try:
            model.reference_signs([word] * model.PERIOD, hypotheses)
        except ValueError:
            continue
        raise AssertionError("word 0x%x accepted at %d hypotheses" % (word, hypotheses))


def tone_reference(hypotheses):
    # Every chip at 45 degrees, so hypothesis h is a bare turn of h - H/2 subcarriers
    words = []
    for k in range(model.PERIOD):
        word = 0
        for hyp in range(hypotheses):
            phase = (32 + model.hypothesis_shift(hyp, hypotheses) * k) % 256
            if 64 < phase < 192:
                word |= 1 << (2 * hyp)
            if phase > 128:
                word |= 1 << (2 * hyp + 1)
        words.append(word)
    return words


def tone_entries(subcarriers, hypotheses):
    samples = []
    for n in range(5 + model.PERIOD):
        value = 1000 * cmath.exp(2j * math.pi * (32 + subcarriers * n) / 256)
        sample_i = int(round(value.real))
        sample_q = int(round(value.imag))
        samples.append((sample_i, sample_q, sample_i, sample_q))
    entries, _ = model.search(0, 1, 1, 16, tone_reference(hypotheses), samples, [5], hypotheses)
    return entries


def test_tone_wins_at_its_hypothesis():
    for subcarriers, hypotheses, winner in ((19, 40, 39), (-20, 40, 0), (0, 40, 20), (15, 32, 31), (-16, 32, 0)):
        entries = tone_entries(subcarriers, hypotheses)
        assert entries[0].hyp == winner, (subcarriers, hypotheses, entries[0])
        assert entries[0].energy > 5 * entries[1].energy, (subcarriers, hypotheses, entries[:2])


def test_correlator_at_40():
    generator = random.Random(13)
    window = random_derotated(generator, model.PERIOD)
    ref_words = [generator.getrandbits(80) for _ in range(model.PERIOD)]
    lanes = model.correlate(window, model.reference_signs(ref_words, 40))
    assert len(lanes) == 40
    for hyp in (0, 31, 32, 39):
        for antenna in (0, 1):
            total = 0
            for k in range(model.PERIOD):
                sample = complex(window[k][2 * antenna], window[k][2 * antenna + 1])
                sign_i = -1 if (ref_words[k] >> (2 * hyp)) & 1 else 1
                sign_q = -1 if (ref_words[k] >> (2 * hyp + 1)) & 1 else 1
                total += sample * complex(sign_i, -sign_q)
            assert lanes[hyp][2 * antenna] == int(total.real)
            assert lanes[hyp][2 * antenna + 1] == int(total.imag)


def test_saturation_masks_at_40():
    flags = model.CoreFlags()
    result = tone_search(14, 1, flags, hypotheses=40)
    assert result.saturation == [[((1 << 40) - 1, 0)] * 2]
    assert flags.status() == SATURATED | ENERGY_SATURATED
    result = tone_search(15, 2, hypotheses=40)
    assert result.saturation[1] == [(0, (1 << 40) - 1)] * 2


def test_reload_between_bursts():
    # From word 128 on the reload turns every hypothesis but 39, whose burst-1 sums then cancel
    turned = ((1 << 80) - 1) ^ (3 << 78)
    reload = [0] * 128 + [turned] * 128
    plain = tone_search(16, 2, hypotheses=40)
    assert [(entry.energy, entry.hyp) for entry in plain.entries] == [(39200, hyp) for hyp in range(8)]
    result = tone_search(16, 2, hypotheses=40, reloads={1: reload})
    assert (result.entries[0].energy, result.entries[0].hyp) == (39200, 39)
    assert [entry.energy for entry in result.entries[1:]] == [19600] * 7
    try:
        tone_search(16, 2, hypotheses=40, reloads={0: reload})
    except ValueError:
        return
    raise AssertionError("reload before burst 0 accepted")


def test_list_merges_hypothesis_39():
    candidates = model.CandidateList()
    for hyp in range(8):
        candidates.insert(100 - hyp, hyp, 0, 0)
    assert candidates.insert(150, 39, 1, 0) == "inserted_evict"
    assert candidates.insert(120, 39, 2, 0) == "repeat_dropped"
    assert candidates.insert(180, 39, 3, 0) == "repeat_replaced"
    assert [(entry.hyp, entry.offset) for entry in candidates.entries[:2]] == [(39, 3), (0, 0)]
    assert [entry.hyp for entry in candidates.entries].count(39) == 1


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
        except Exception as error:
            failures += 1
            print("FAIL %s: %r" % (name, error))
        else:
            print("pass %s" % name)
    print("%d of %d passed" % (len(tests) - failures, len(tests)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
