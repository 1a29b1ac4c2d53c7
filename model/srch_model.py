# ----------------------------------------------------------------------
# srch_model.py
# Bit-exact reference model of the sync searcher
# ----------------------------------------------------------------------

import math
from collections import Counter, namedtuple
from operator import mul

HYPOTHESES = 32
CP_LENGTH = 18
PERIOD = 256
LIST_LENGTH = 8
MAX_BURSTS = 8
PHASE_BITS = 24

SINE_TABLE = [int(math.floor(2047 * math.sin(2 * math.pi * k / 256) + 0.5)) for k in range(65)]
CORDIC_ANGLES = [int(math.floor(math.atan(2.0 ** -i) * 65536 / (2 * math.pi) + 0.5)) for i in range(16)]

Entry = namedtuple("Entry", "energy hyp offset angle")
Timing = namedtuple("Timing", "offset angle magnitude")
SearchResult = namedtuple("SearchResult",
                          "entries timing burst_timing offset_angles offset_magnitudes events saturation "
                          "insertions")


class ModelRangeError(Exception):
    pass


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def check_signed(value, bits, what):
    limit = 1 << (bits - 1)
    if not -limit <= value < limit:
        raise ModelRangeError("%s = %d does not fit signed %d bits" % (what, value, bits))
    return value


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


# ----------------------------------------------------------------------
# NCO and derotator
# ----------------------------------------------------------------------

def nco_phase(index, increment):
    return (index * increment) % (1 << PHASE_BITS)


def rotation(phase):
    top = (phase >> 16) & 0xFF
    quadrant = top >> 6
    index = top & 0x3F
    sine = SINE_TABLE[index]
    cosine = SINE_TABLE[64 - index]
    if quadrant == 0:
        return cosine, sine
    if quadrant == 1:
        return -sine, cosine
    if quadrant == 2:
        return -cosine, -sine
    return sine, -cosine


def derotate(a, b, cosine, sine, counter=None):
    check_signed(a, 12, "sample I")
    check_signed(b, 12, "sample Q")
    product_i = check_signed(a * cosine + b * sine, 25, "derotator I product")
    product_q = check_signed(b * cosine - a * sine, 25, "derotator Q product")
    rounded_i = (product_i + (1 << 14)) >> 15
    rounded_q = (product_q + (1 << 14)) >> 15
    out_i = saturate(rounded_i, -128, 127)
    out_q = saturate(rounded_q, -128, 127)
    if counter is not None:
        counter["derotator_clamp"] += (out_i != rounded_i) + (out_q != rounded_q)
    return out_i, out_q


def derotate_sample(sample, phase, counter=None):
    cosine, sine = rotation(phase)
    ant0_i, ant0_q = derotate(sample[0], sample[1], cosine, sine, counter)
    ant1_i, ant1_q = derotate(sample[2], sample[3], cosine, sine, counter)
    return ant0_i, ant0_q, ant1_i, ant1_q


# ----------------------------------------------------------------------
# CP autocorrelator
# ----------------------------------------------------------------------

def cp_product(newest, delayed):
    product_i = 0
    product_q = 0
    for antenna in (0, 2):
        new_i, new_q = newest[antenna], newest[antenna + 1]
        old_i, old_q = delayed[antenna], delayed[antenna + 1]
        product_i += new_i * old_i + new_q * old_q
        product_q += new_q * old_i - new_i * old_q
    check_signed(product_i, 18, "CP product I")
    check_signed(product_q, 18, "CP product Q")
    return (product_i + 2) >> 2, (product_q + 2) >> 2


def moving_sums(derotated):
    # Samples before the arm read as zero, as a delay line entry not yet written does
    zero = (0, 0, 0, 0)
    products = []
    sums = []
    sum_i = 0
    sum_q = 0
    for index, sample in enumerate(derotated):
        delayed = derotated[index - PERIOD] if index >= PERIOD else zero
        product = cp_product(sample, delayed)
        products.append(product)
        sum_i += product[0]
        sum_q += product[1]
        if index >= CP_LENGTH:
            sum_i -= products[index - CP_LENGTH][0]
            sum_q -= products[index - CP_LENGTH][1]
        check_signed(sum_i, 20, "moving sum I")
        check_signed(sum_q, 20, "moving sum Q")
        sums.append((sum_i, sum_q))
    return sums


# ----------------------------------------------------------------------
# CORDIC vectoring
# ----------------------------------------------------------------------

def cordic(sum_i, sum_q):
    if sum_i < 0:
        x, y, z = -sum_i, -sum_q, 0x8000
    else:
        x, y, z = sum_i, sum_q, 0
    for i in range(16):
        check_signed(x, 23, "CORDIC x")
        check_signed(y, 23, "CORDIC y")
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - CORDIC_ANGLES[i]
        z &= 0xFFFF
    if not 0 <= x < 1 << 22:
        raise ModelRangeError("CORDIC magnitude %d out of 22 bits" % x)
    return z, x


# ----------------------------------------------------------------------
# Correlator and energy
# ----------------------------------------------------------------------

def check_hypotheses(hypotheses):
    # Groups of eight, and hypothesis numbers that fit the six bits of res_hyp
    if hypotheses % 8 or not 8 <= hypotheses <= 64:
        raise ValueError("%d hypotheses is not a multiple of 8 from 8 to 64" % hypotheses)
    return hypotheses


def hypothesis_shift(hyp, hypotheses=HYPOTHESES):
    # Subcarriers of 15 kHz by which hypothesis hyp turns the reference
    return hyp - hypotheses // 2


def reference_signs(ref_words, hypotheses=HYPOTHESES):
    check_hypotheses(hypotheses)
    if len(ref_words) != PERIOD:
        raise ValueError("reference needs %d words" % PERIOD)
    if any(not 0 <= word < 1 << (2 * hypotheses) for word in ref_words):
        raise ValueError("reference word wider than %d bits" % (2 * hypotheses))
    signs = []
    for hyp in range(hypotheses):
        sign_i = [-1 if (word >> (2 * hyp)) & 1 else 1 for word in ref_words]
        sign_q = [-1 if (word >> (2 * hyp + 1)) & 1 else 1 for word in ref_words]
        signs.append((sign_i, sign_q))
    return signs


def correlate(window, signs):
    # window: PERIOD derotated 4-tuples; returns (I0, Q0, I1, Q1) per hypothesis
    columns = list(zip(*window))
    results = []
    for sign_i, sign_q in signs:
        lanes = []
        for antenna in (0, 2):
            re = columns[antenna]
            im = columns[antenna + 1]
            lane_i = sum(map(mul, re, sign_i)) + sum(map(mul, im, sign_q))
            lane_q = sum(map(mul, im, sign_i)) - sum(map(mul, re, sign_q))
            lanes.append(check_signed(lane_i, 18, "lane I"))
            lanes.append(check_signed(lane_q, 18, "lane Q"))
        results.append(tuple(lanes))
    return results


def energy(i0, q0, i1, q1, shift, counter=None):
    if not 0 <= shift <= 31:
        raise ValueError("shift %d out of range" % shift)
    total = i0 * i0 + q0 * q0 + i1 * i1 + q1 * q1
    if total >= 1 << 35:
        raise ModelRangeError("energy sum exceeds 35 bits")
    shifted = total >> shift
    if counter is not None and shifted > 0xFFFF:
        counter["energy_clamp"] += 1
    return min(0xFFFF, shifted)


def profile_add(old, value, first, counter=None):
    total = value if first else old + value
    if counter is not None and total > 0xFFFF:
        counter["profile_clamp"] += 1
    return min(0xFFFF, total)


# ----------------------------------------------------------------------
# Sticky core flags
# ----------------------------------------------------------------------

# STATUS bit of each flag. SATURATED is new in release 1.1, and bit 15 reads 0 in 1.0.
# ENERGY_SATURATED is new in release 1.2, and bit 7 reads 0 in 1.0 and 1.1.
FLAG_BITS = {
    "energy_saturated": 7,
    "overrun": 11,
    "strobe_ignored": 12,
    "arm_refused": 13,
    "ref_refused": 14,
    "saturated": 15,
}


class CoreFlags:
    # One clock() call is one core cycle. A flag event in the cycle of a FLAG_CLEAR leaves the flag set.

    def __init__(self):
        self.raised = set()

    def clock(self, events=(), flag_clear=False):
        events = set(events)
        unknown = events - set(FLAG_BITS)
        if unknown:
            raise ValueError("unknown flag events %s" % sorted(unknown))
        if flag_clear:
            self.raised = events
        else:
            self.raised |= events

    def core_reset(self):
        self.raised = set()

    def status(self):
        return sum(1 << FLAG_BITS[name] for name in self.raised)


def saturated_burst(result):
    # First burst with an energy or profile saturation, or None
    for burst, offsets in enumerate(result.saturation):
        if any(energy_mask or profile_mask for energy_mask, profile_mask in offsets):
            return burst
    return None


def energy_saturated_burst(result):
    # First burst with an energy saturation, or None
    for burst, offsets in enumerate(result.saturation):
        if any(energy_mask for energy_mask, _ in offsets):
            return burst
    return None


# ----------------------------------------------------------------------
# Candidate list
# ----------------------------------------------------------------------

class CandidateList:
    # Valid entries are kept as a sorted prefix, invalid ones are simply absent

    def __init__(self):
        self.entries = []

    def clear(self):
        self.entries = []

    def insert(self, energy_value, hyp, offset, angle):
        new = Entry(energy_value, hyp, offset, angle)

        for index, entry in enumerate(self.entries):
            if entry.hyp == hyp:
                if energy_value <= entry.energy:
                    return "repeat_equal" if energy_value == entry.energy else "repeat_dropped"
                del self.entries[index]
                self.entries.insert(self._place(energy_value), new)
                return "repeat_replaced"

        place = self._place(energy_value)
        if place >= LIST_LENGTH:
            return "dropped_full_tie" if energy_value == self.entries[-1].energy else "dropped_full"
        tie = any(entry.energy == energy_value for entry in self.entries[:place])
        self.entries.insert(place, new)
        if len(self.entries) > LIST_LENGTH:
            self.entries.pop()
            return "inserted_tie_evict" if tie else "inserted_evict"
        return "inserted_tie" if tie else "inserted"

    def _place(self, energy_value):
        for index, entry in enumerate(self.entries):
            if entry.energy < energy_value:
                return index
        return len(self.entries)


# ----------------------------------------------------------------------
# Whole search
# ----------------------------------------------------------------------

def check_config(increment, window, bursts, shift, samples, t0_list):
    if not 1 <= window <= PERIOD:
        raise ValueError("W = %d out of range" % window)
    if not 1 <= bursts <= MAX_BURSTS:
        raise ValueError("B = %d out of range" % bursts)
    if not 0 <= shift <= 31:
        raise ValueError("shift = %d out of range" % shift)
    if not -(1 << 23) <= increment < 1 << 24:
        raise ValueError("NCO increment does not fit 24 bits")
    if len(t0_list) != bursts:
        raise ValueError("need one t0 per burst")
    if t0_list[0] < 0:
        raise ValueError("t0 must not be negative")
    for previous, following in zip(t0_list, t0_list[1:]):
        if following < previous + window + PERIOD - 1:
            raise ValueError("t0 %d starts before burst at %d has ended" % (following, previous))
    if len(samples) < t0_list[-1] + window + PERIOD - 1:
        raise ValueError("samples end before the last offset")


def run_search(increment, window, bursts, shift, ref_words, samples, t0_list, flags=None,
               hypotheses=HYPOTHESES, reloads=None):
    # A CoreFlags given as flags is clocked once per hypothesis, in the order the energy unit delivers them.
    # reloads maps a burst to the reference words loaded before it, which hold from that burst on.
    check_config(increment, window, bursts, shift, samples, t0_list)
    reloads = reloads or {}
    for burst in reloads:
        if not 1 <= burst < bursts:
            raise ValueError("reload before burst %d, which is not a later burst" % burst)
    events = Counter()
    signs = reference_signs(ref_words, hypotheses)

    derotated = [derotate_sample(sample, nco_phase(index, increment), events) for index, sample in enumerate(samples)]
    sums = moving_sums(derotated)

    profile = {}
    candidates = CandidateList()
    burst_timing = []
    offset_angles = []
    offset_magnitudes = []
    saturation = []
    insertions = []

    for burst, t0 in enumerate(t0_list):
        if burst in reloads:
            signs = reference_signs(reloads[burst], hypotheses)
        first = burst == 0
        last = burst == bursts - 1
        best = Timing(0, 0, 0)
        angles = []
        magnitudes = []
        burst_saturation = []

        for offset in range(window):
            newest = t0 + offset + PERIOD - 1
            angle, magnitude = cordic(*sums[newest])
            angles.append(angle)
            magnitudes.append(magnitude)
            if magnitude > best.magnitude:
                best = Timing(offset, angle, magnitude)

            lanes = correlate(derotated[t0 + offset:newest + 1], signs)
            energy_mask = 0
            profile_mask = 0
            for hyp, lane in enumerate(lanes):
                energy_clamps = events["energy_clamp"]
                profile_clamps = events["profile_clamp"]
                value = energy(*lane, shift, events)
                total = profile_add(profile.get((hyp, offset), 0), value, first, events)
                profile[(hyp, offset)] = total

                # SATURATED events, from energy unit stage 4 and the profile's accumulate, and
                # ENERGY_SATURATED events from energy unit stage 4 alone
                flag_events = set()
                if events["energy_clamp"] > energy_clamps:
                    energy_mask |= 1 << hyp
                    flag_events |= {"saturated", "energy_saturated"}
                if events["profile_clamp"] > profile_clamps:
                    profile_mask |= 1 << hyp
                    flag_events.add("saturated")
                if flags is not None:
                    flags.clock(flag_events)

                if last:
                    if offset == 0 and hyp == 0:
                        candidates.clear()
                    outcome = candidates.insert(total, hyp, offset, angle)
                    events[outcome] += 1
                    insertions.append((hyp, offset, outcome))
            burst_saturation.append((energy_mask, profile_mask))

        burst_timing.append(best)
        saturation.append(burst_saturation)
        offset_angles = angles
        offset_magnitudes = magnitudes

    entries = list(candidates.entries)
    if len(entries) != LIST_LENGTH:
        raise ModelRangeError("list holds %d entries at the end" % len(entries))
    return SearchResult(entries, burst_timing[-1], burst_timing, offset_angles, offset_magnitudes, events,
                        saturation, insertions)


def search(increment, window, bursts, shift, ref_words, samples, t0_list, hypotheses=HYPOTHESES):
    result = run_search(increment, window, bursts, shift, ref_words, samples, t0_list, hypotheses=hypotheses)
    return result.entries, result.timing
