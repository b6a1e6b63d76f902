#!/usr/bin/env python3
# Pimento-PEX test case generator

import argparse
import math
import os
import sys
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pex_model as pex

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASE_DIR = os.path.join(REPO, "tests", "cases")
COMMAND = "make cases (python3 model/gen_cases.py)"

# Array geometry in wavelengths: a half-wavelength line along y, odd antennas raised by half a wavelength
ANTENNA_Y = [0.0, 0.5, 1.0, 1.5]
ANTENNA_Z = [0.0, 0.5, 0.0, 0.5]
AZIMUTH_STEP = 7.5
AZIMUTH_ZERO = 8
ELEVATION_STEP = 15.0

BROADSIDE = 8
QUADRATURE = 12

PULSE = [4, 24, 70, 110, 90, 50, 24, 10]
NARROW_PULSE = [0, 6, 40, 120, 64, 16, 4, 0]
WIDE_PULSE = [60, 110, 127, 127, 127, 127, 110, 60]
FULL_SCALE = 2047


# Deterministic noise

class XorShift:
    def __init__(self, seed):
        self.state = (seed * 0x9E3779B97F4A7C15 + 1) & ((1 << 64) - 1) or 1

    def next(self):
        x = self.state
        x ^= (x << 13) & ((1 << 64) - 1)
        x ^= x >> 7
        x ^= (x << 17) & ((1 << 64) - 1)
        self.state = x
        return x

    def uniform(self, count, span):
        return np.array([self.next() % (2 * span + 1) - span for _ in range(count)], dtype=np.float64)


# Array and steering

def direction_angles(direction):
    elevation, azimuth = divmod(direction, 16)
    return (azimuth - AZIMUTH_ZERO) * AZIMUTH_STEP, elevation * ELEVATION_STEP


def array_response(direction, antenna_phase=(0, 0, 0, 0)):
    azimuth, elevation = (math.radians(v) for v in direction_angles(direction))
    u_y = math.cos(elevation) * math.sin(azimuth)
    u_z = math.sin(elevation)
    return np.array([np.exp(2j * math.pi * (ANTENNA_Y[a] * u_y + ANTENNA_Z[a] * u_z)
                            + 1j * math.radians(antenna_phase[a])) for a in range(4)])


def round_half_up(value):
    return int(math.floor(value + 0.5))


def steering_word(direction, antenna_phase=(0, 0, 0, 0)):
    weights = np.conj(array_response(direction, antenna_phase)) * 127
    return pex.pack_steer([(round_half_up(w.real), round_half_up(w.imag)) for w in weights])


def steering_power(word):
    return sum(i * i + q * q for i, q in pex.unpack_steer(word))


def balanced_phase_scale(pulse):
    pairs = [pulse[k] + (pulse[k - 1] if k else 0) for k in range(8)] + [pulse[7]]
    return round_half_up(128 * math.sqrt(sum(v * v for v in pulse) / sum(v * v for v in pairs)))


def subtract_gain(pulse, phase_scale, word, phase=0):
    p0, p1, _, _ = pex.derive_templates(pex.pack_template(pulse), phase_scale, 0)
    energy = sum(v * v for v in (p1 if phase else p0))
    return round_half_up(2 ** 37 / (energy * steering_power(word)))


# Channel synthesis

def pulse_at(pulse, offset):
    # linear interpolation between template taps, zero outside 0..7
    base = math.floor(offset)
    frac = offset - base

    def tap(k):
        return pulse[k] if 0 <= k < 8 else 0
    return tap(base) * (1 - frac) + tap(base + 1) * frac


class Path:
    def __init__(self, delay, direction, amplitude, phase_deg, antenna_phase=(0, 0, 0, 0)):
        self.delay = delay
        self.direction = direction
        self.amplitude = amplitude * np.exp(1j * math.radians(phase_deg))
        self.antenna_phase = antenna_phase


def channel(paths, pulse):
    cir = np.zeros((4, pex.NUM_TAPS), dtype=np.complex128)
    for path in paths:
        response = array_response(path.direction, path.antenna_phase)
        first = max(0, math.floor(path.delay) - 1)
        for tap in range(first, min(pex.NUM_TAPS, first + 11)):
            shape = pulse_at(pulse, tap - path.delay)
            if shape:
                cir[:, tap] += path.amplitude * shape * response
    return cir


# Case construction

class Case:
    def __init__(self, name, description):
        self.name = name
        self.description = description
        self.beats = []
        self.rng = XorShift(zlib.crc32(name.encode()))
        self.clipped = 0
        self.pulse = PULSE

    def config(self, address, value):
        self.beats.append((pex.TAG_CONFIG, pex.pack_config(address, value)))

    def steering(self, words):
        for direction, word in enumerate(words):
            self.config(pex.REG_STEER_BASE + direction, word)

    def full_config(self, paths, threshold=0, phase_scale=None, gain=None, pulse=PULSE):
        self.pulse = pulse
        if phase_scale is None:
            phase_scale = balanced_phase_scale(pulse)
        if gain is None:
            gain = subtract_gain(pulse, phase_scale, STEER[BROADSIDE])
        self.steering(STEER)
        self.config(pex.REG_PATHS, paths - 1)
        self.config(pex.REG_THRESHOLD, threshold)
        self.config(pex.REG_TEMPLATE, pex.pack_template(pulse))
        self.config(pex.REG_PHASE_SCALE, phase_scale)
        self.config(pex.REG_GAIN, gain)

    def segment_taps(self, cir):
        noise_i = self.rng.uniform(4 * pex.NUM_TAPS, 2).reshape(pex.NUM_TAPS, 4)
        noise_q = self.rng.uniform(4 * pex.NUM_TAPS, 2).reshape(pex.NUM_TAPS, 4)
        sample_i = np.floor(cir.real.T + noise_i + 0.5)
        sample_q = np.floor(cir.imag.T + noise_q + 0.5)
        self.clipped += int(np.sum(np.abs(sample_i) > FULL_SCALE) + np.sum(np.abs(sample_q) > FULL_SCALE))
        sample_i = np.clip(sample_i, -2048, 2047).astype(int)
        sample_q = np.clip(sample_q, -2048, 2047).astype(int)
        return [pex.pack_tap([(int(sample_i[t, a]), int(sample_q[t, a])) for a in range(4)])
                for t in range(pex.NUM_TAPS)]

    def packet_taps(self, paths, segments=1, pulse=None):
        cir = channel(paths, pulse or self.pulse)
        taps = []
        for _ in range(segments):
            taps.extend(self.segment_taps(cir))
        return taps

    def packet(self, paths, first_tap, segments=1, pulse=None):
        beats = tap_beats(self.packet_taps(paths, segments, pulse))
        beats.append(trailer(first_tap))
        self.beats.extend(beats)
        return beats

    def probe(self, beats, settings=()):
        # run the stream so far with extra settings ahead of a candidate packet, and return its paths
        model = pex.PexModel()
        model.run(self.beats)
        for address, value in settings:
            model.beat(pex.TAG_CONFIG, pex.pack_config(address, value))
        first = len(model.trace)
        model.run(beats)
        return model.trace[first:]


def tap_beats(taps):
    return [(pex.TAG_TAP_FIRST if n < pex.NUM_TAPS else pex.TAG_TAP_ACC, data) for n, data in enumerate(taps)]


def trailer(first_tap):
    return (pex.TAG_TRAILER, first_tap)


STEER = [steering_word(d) for d in range(pex.NUM_DIRS)]


# Cases

def case_basic():
    case = Case("basic", "two packets, one segment each, two paths each, a broadside and an off-broadside path")
    case.full_config(paths=2)
    case.packet([Path(198, BROADSIDE, 12, 30), Path(209, 19, 8, -100)], first_tap=200)
    case.packet([Path(342, BROADSIDE, 7, 160), Path(326, 45, 11, -20)], first_tap=330)
    return case


def case_seg16_tail():
    case = Case("seg16_tail", "16 segments, TRAILER right after tap 511, first-path tap 505 (w0 472), "
                "three paths, one ending at tap 511")
    case.full_config(paths=3)
    case.packet([Path(503.5, 29, 6, 45), Path(484, BROADSIDE, 5, -60), Path(476.5, 50, 4, 120)],
                first_tap=505, segments=16)
    return case


def case_tap_near0():
    case = Case("tap_near0", "first-path taps 0 and 5 (w0 0), two paths each")
    case.full_config(paths=2)
    case.packet([Path(0, BROADSIDE, 10, 0), Path(9, 35, 7, 75)], first_tap=0)
    case.packet([Path(1, 21, 9, -45), Path(14.5, BROADSIDE, 6, 170)], first_tap=5)
    return case


def case_paths8():
    case = Case("paths8", "one packet of two segments, eight paths, threshold 0")
    case.full_config(paths=8)
    case.packet([Path(150, 23, 6, 10), Path(153.5, 8, 4, -80), Path(158, 40, 3.5, 140),
                 Path(162.5, 13, 3, 60), Path(168, 54, 2.5, -150), Path(171, 3, 2, 100)],
                first_tap=150, segments=2)
    return case


def case_paths1():
    case = Case("paths1", "PATHS 0 (one path per packet), two packets")
    case.full_config(paths=1)
    case.packet([Path(61, 26, 11, 15), Path(70, 8, 6, -30)], first_tap=60)
    case.packet([Path(415.5, 44, 9, 200), Path(408, 17, 8, 90)], first_tap=410)
    return case


def case_thresh_stop():
    case = Case("thresh_stop", "THRESHOLD one above the first winner: end record only; then THRESHOLD "
                "equal to the second winner, so two paths")
    case.full_config(paths=8, threshold=0)
    first = tap_beats(case.packet_taps([Path(270, 24, 10, 50), Path(281, 9, 6, -70)])) + [trailer(268)]
    trace = case.probe(first, [(pex.REG_THRESHOLD, 0)])
    case.config(pex.REG_THRESHOLD, trace[0]["m"] + 1)
    case.beats.extend(first)
    second = tap_beats(case.packet_taps([Path(90, 38, 9, -20), Path(97.5, 8, 7, 110)])) + [trailer(88)]
    trace = case.probe(second, [(pex.REG_THRESHOLD, 0)])
    assert trace[2]["m"] < trace[1]["m"]
    case.config(pex.REG_THRESHOLD, trace[1]["m"])
    case.beats.extend(second)
    return case


def case_errors():
    case = Case("errors", "EMPTY, PARTIAL, TAG (both kinds), COUNT and RESERVED packets, each followed by "
                "a good one-path packet; CONFIG writes to unused addresses")
    case.full_config(paths=1)
    for address, value in ((0x05, (1 << 64) - 1), (0x3F, 0), (0x82, pex.pack_template(NARROW_PULSE)),
                           (0xC8, 0)):
        case.config(address, value)

    def good(index):
        case.packet([Path(180 + 2 * index, BROADSIDE, 10, 40 * index), Path(195, 37, 5, 0)], first_tap=175)

    # empty
    case.beats.append(trailer(100))
    good(0)

    # partial: second segment cut short
    taps = case.packet_taps([Path(120, 30, 8, 0)], segments=2)[:pex.NUM_TAPS + 300]
    case.beats.extend(tap_beats(taps) + [trailer(115)])
    good(1)

    # tag: a short first segment, then a long first segment
    taps = case.packet_taps([Path(120, 30, 8, 0)], segments=2)
    beats = tap_beats(taps)
    beats[511] = (pex.TAG_TAP_ACC, beats[511][1])
    case.beats.extend(beats + [trailer(115)])
    good(2)
    beats = tap_beats(taps)
    beats[512] = (pex.TAG_TAP_FIRST, beats[512][1])
    case.beats.extend(beats + [trailer(115)])
    good(3)

    # count: 17 segments
    taps = case.packet_taps([Path(120, 30, 4, 0)], segments=17)
    case.beats.extend(tap_beats(taps) + [trailer(115)])
    good(4)

    # reserved tags inside a good packet, with payloads that look like full-scale taps
    beats = tap_beats(case.packet_taps([Path(330, 52, 10, -30)]))
    loud = pex.pack_tap([(2047, -2048)] * 4)
    beats.insert(200, (0, loud))
    beats.insert(0, (15, loud))
    beats.insert(len(beats), (9, loud))
    case.beats.extend(beats + [trailer(320)])
    good(5)
    return case


def case_offbroadside():
    case = Case("offbroadside", "one path with antenna phases 0, 90, 180 and 270 degrees, gain set for it, "
                "THRESHOLD between the first and second winner")
    gain = subtract_gain(PULSE, balanced_phase_scale(PULSE), STEER[QUADRATURE])
    case.full_config(paths=2, gain=gain)
    beats = tap_beats(case.packet_taps([Path(257, QUADRATURE, 12, 70)])) + [trailer(250)]
    trace = case.probe(beats, [(pex.REG_THRESHOLD, 0)])
    first, second = trace[0]["m"], trace[1]["m"]
    assert trace[0]["dir"] == QUADRATURE and 100 * second < first, trace
    case.config(pex.REG_THRESHOLD, math.isqrt(first * second))
    case.beats.extend(beats)
    return case


def case_halftap():
    case = Case("halftap", "pulses midway between taps with a balanced PHASE_SCALE: odd winning delays, "
                "also with w0 472")
    phase_scale = balanced_phase_scale(PULSE)
    case.full_config(paths=2, gain=subtract_gain(PULSE, phase_scale, STEER[BROADSIDE], phase=1))
    case.packet([Path(102.5, BROADSIDE, 11, 20), Path(121.5, 33, 7, -140)], first_tap=100)
    case.packet([Path(484.5, 14, 10, 95), Path(496.5, 41, 8, -10)], first_tap=480)
    return case


def case_gain_order():
    case = Case("gain_order", "TEMPLATE then GAIN then a packet, then only GAIN halved between two packets")
    phase_scale = balanced_phase_scale(PULSE)
    gain = subtract_gain(PULSE, phase_scale, STEER[BROADSIDE])
    case.steering(STEER)
    case.config(pex.REG_PATHS, 1)
    case.config(pex.REG_THRESHOLD, 0)
    case.config(pex.REG_PHASE_SCALE, phase_scale)
    case.config(pex.REG_TEMPLATE, pex.pack_template(PULSE))
    case.config(pex.REG_GAIN, gain)
    paths = [Path(232, BROADSIDE, 12, 0), Path(240, 40, 5, 60)]
    case.packet(paths, first_tap=220)
    case.config(pex.REG_GAIN, gain // 2)
    case.packet(paths, first_tap=220)
    return case


def case_last_step():
    case = Case("last_step", "the winner at d 63 and dir 63, the last step of the scan")
    case.full_config(paths=2)
    case.packet([Path(323.5, 63, 12, -35), Path(300, BROADSIDE, 6, 80)], first_tap=300)
    return case


# Packets of the flattened last tile: first-path tap, then paths as (tap offset from w0, direction,
# amplitude, phase). With three lanes, direction 3s + l of delay 63 is scored on lane l in step s.
FLAT_TILE_PACKETS = (
    (150, ((31.5, 4, 12, 30), (31.5, 56, 9, -110), (28, 40, 6, 75))),
    (400, ((31.5, 61, 12, -50), (31.5, 8, 9, 200), (28, 26, 6, -20))),
)
FLAT_TILE_LANES = 3


def case_flat_tile():
    case = Case("flat_tile", "winners at d 63 on lanes 1 and 2 of the flattened last tile, each followed by "
                "a path of the same packet that reads the taps of its replica")
    phase_scale = balanced_phase_scale(PULSE)
    case.full_config(paths=3, gain=subtract_gain(PULSE, phase_scale, STEER[BROADSIDE], phase=1))

    # place the d 63 pulses half a tap after w0 + 31
    for first_tap, paths in FLAT_TILE_PACKETS:
        w0 = pex.window_start(first_tap)
        case.packet([Path(w0 + offset, direction, amplitude, phase)
                     for offset, direction, amplitude, phase in paths], first_tap=first_tap)
    return case

CALIBRATION = (0, 40, -25, 60)


def case_config_behind():
    case = Case("config_behind", "packets A and B back to back, then a new TEMPLATE, GAIN and the elevation 0 "
                "STEER words, then packet C")
    case.full_config(paths=2)
    case.packet([Path(140, 20, 10, 0), Path(151.5, 8, 6, 45)], first_tap=130)
    case.packet([Path(236, 5, 11, -60), Path(247, 11, 7, 30)], first_tap=230)

    phase_scale = balanced_phase_scale(NARROW_PULSE)
    case.config(pex.REG_TEMPLATE, pex.pack_template(NARROW_PULSE))
    case.config(pex.REG_PHASE_SCALE, phase_scale)
    calibrated = [steering_word(d, CALIBRATION) for d in range(16)]
    case.config(pex.REG_GAIN, subtract_gain(NARROW_PULSE, phase_scale, calibrated[BROADSIDE]))
    for direction, word in enumerate(calibrated):
        case.config(pex.REG_STEER_BASE + direction, word)
    case.pulse = NARROW_PULSE
    case.packet([Path(238, 5, 11, -60, CALIBRATION), Path(250.5, 11, 7, 30, CALIBRATION)], first_tap=230)
    return case


def case_workload():
    case = Case("workload", "sustained stream: four packets of eight paths, one or two segments each")
    case.full_config(paths=8)
    case.packet([Path(84, BROADSIDE, 9, 0), Path(90.5, 22, 6, 70), Path(97, 36, 5, -100),
                 Path(103, 49, 3, 20), Path(78.5, 4, 2.5, 160)], first_tap=80)
    case.packet([Path(205, 27, 5, 30), Path(209.5, 10, 4, -30), Path(216, 59, 3, 90),
                 Path(223, 8, 2.5, 180), Path(199.5, 43, 2, -90)], first_tap=200, segments=2)
    case.packet([Path(346, 17, 10, -45), Path(351, 31, 7, 45), Path(360.5, 8, 5, 135),
                 Path(368, 62, 3, -135), Path(355, 2, 2, 0)], first_tap=350)
    case.packet([Path(470.5, 12, 5, 10), Path(474, 24, 4, -170), Path(486, 38, 3, 60),
                 Path(461, 53, 3, -60), Path(479.5, 8, 2, 0), Path(465.5, 1, 2, 120)],
                first_tap=465, segments=2)
    return case


def case_reset_post():
    case = Case("reset_post", "two one-path packets for use after a reset, THRESHOLD left at its reset value 0")
    phase_scale = balanced_phase_scale(PULSE)
    case.steering(STEER)
    case.config(pex.REG_PATHS, 0)
    case.config(pex.REG_TEMPLATE, pex.pack_template(PULSE))
    case.config(pex.REG_PHASE_SCALE, phase_scale)
    case.config(pex.REG_GAIN, subtract_gain(PULSE, phase_scale, STEER[BROADSIDE]))
    case.packet([Path(51.5, BROADSIDE, 10, 0)], first_tap=45)
    case.packet([Path(280, 34, 9, 120)], first_tap=270)
    return case


def case_saturation():
    case = Case("saturation", "strong coherent paths: correlations, beamscan sums and the residual subtraction "
                "saturate in packet A at gain 255; one part of y saturates with unsaturated correlations in "
                "packet B at the matched gain")
    phase_scale = balanced_phase_scale(WIDE_PULSE)
    case.full_config(paths=3, gain=255, pulse=WIDE_PULSE)

    # Drive the correlations of both signs past 18 bits with eight segments. Gain 255 makes the replica
    # twice the path, so the subtraction runs past 16 bits in both directions.
    case.packet([Path(104, BROADSIDE, 14, 45), Path(113.5, 27, 12, 225)], first_tap=104, segments=8)

    # Saturate one part of y at a time: -I, +Q and +I, with the other part below full scale
    case.config(pex.REG_GAIN, subtract_gain(WIDE_PULSE, phase_scale, STEER[BROADSIDE]))
    case.packet([Path(304, BROADSIDE, 10, 25), Path(316, 40, 10, 200), Path(328, 20, 10, 65)],
                first_tap=308, segments=7)
    return case


# Directions whose STEER words the bench's steer_reset run interrupts with a core reset. Each carries one path
# of the case's packet, so a word that the reset loses moves or drops that path's record.
STEER_RESET_DIRECTIONS = (11, 30, 52)


def case_steer_reset():
    case = Case("steer_reset", "a table load that the bench interrupts with core resets at the STEER words of "
                "directions 11, 30 and 52, then one packet with a path at each of them")
    case.full_config(paths=3)
    case.packet([Path(152, 11, 10, 20), Path(163.5, 30, 8, -110), Path(171, 52, 6, 70)], first_tap=150)
    return case


CASES = [case_basic, case_seg16_tail, case_tap_near0, case_paths8, case_paths1, case_thresh_stop,
         case_errors, case_offbroadside, case_halftap, case_gain_order, case_last_step, case_config_behind,
         case_workload, case_reset_post, case_saturation, case_flat_tile, case_steer_reset]


# First step of the scan. With three lanes, d 0, 1 and 2 of direction 0 are the first hypotheses of lanes 0,
# 1 and 2, whose pipelines and gated clocks start from idle there. Each packet gives the first-path tap, the
# winner's tap offset from w0, its amplitude and phase, and a weaker path.
FIRST_STEP_PACKETS = (
    (60, 0.0, 10, 40, (13, 29, 5, -120)),
    (300, 0.5, 11, -70, (9.5, 42, 6, 30)),
    (420, 1.0, 9, 160, (17, 11, 5, 75)),
)


def case_first_step():
    case = Case("first_step", "winners at d 0, 1 and 2 in direction 0, the first hypothesis of lanes 0, 1 "
                "and 2 in every scan, one path per packet")
    case.full_config(paths=1)
    for first_tap, offset, amplitude, phase, (other_offset, other_dir, other_amplitude, other_phase) \
            in FIRST_STEP_PACKETS:
        w0 = pex.window_start(first_tap)
        beats = tap_beats(case.packet_taps([Path(w0 + offset, 0, amplitude, phase),
                                            Path(w0 + other_offset, other_dir, other_amplitude, other_phase)]))
        beats.append(trailer(first_tap))
        trace = case.probe(beats)
        assert (trace[0]["d"], trace[0]["dir"]) == (round(2 * offset), 0), trace[0]
        case.beats.extend(beats)
    return case


# Template writes that wait behind a running search and execute just ahead of the next TRAILER
def case_template_ahead():
    case = Case("template_ahead", "packet A searched for three paths while packet B streams in, then "
                "TEMPLATE, PHASE_SCALE and GAIN for B held behind search A, the GAIN write directly ahead "
                "of B's TRAILER")
    case.full_config(paths=3)
    case.packet([Path(181, BROADSIDE, 11, 20), Path(188.5, 30, 7, -60), Path(176, 47, 5, 150)], first_tap=178)

    # stream B's taps, which fill the other bank during search A, then its configuration
    phase_scale = balanced_phase_scale(NARROW_PULSE)
    gain = subtract_gain(NARROW_PULSE, phase_scale, STEER[BROADSIDE], phase=1)
    taps = tap_beats(case.packet_taps([Path(262.5, BROADSIDE, 10, -30), Path(270, 36, 7, 100),
                                       Path(257, 19, 5, 45)], pulse=NARROW_PULSE))
    settings = [(pex.REG_TEMPLATE, pex.pack_template(NARROW_PULSE)), (pex.REG_PHASE_SCALE, phase_scale),
                (pex.REG_GAIN, gain)]

    # B's records must differ from a search that runs with A's templates
    with_new = case.probe(taps + [trailer(258)], settings)
    with_old = case.probe(taps + [trailer(258)])
    records = [(t["d"], t["dir"], t["y_i"], t["y_q"]) for t in with_new]
    assert len(with_new) == 3 and with_new[0]["d"] % 2 == 1, with_new
    assert records != [(t["d"], t["dir"], t["y_i"], t["y_q"]) for t in with_old], records

    case.beats.extend(taps)
    for address, value in settings:
        case.config(address, value)
    case.beats.append(trailer(258))
    return case


CASES += [case_first_step, case_template_ahead]


# Saturation counts of the search arithmetic

Y_LIMITS = (-32768, 32767)


class SaturationModel(pex.PexModel):
    """The model's search, counting for each path the values that the sat18 of c, the sat16 of y and the
    sat16 of the subtraction limit, by sign."""

    def search(self, residual_i, residual_q, w0, packet=0):
        weights = [pex.unpack_steer(word) for word in self.steer]
        steer_i = np.array([[w[0] for w in row] for row in weights], dtype=np.int64)
        steer_q = np.array([[w[1] for w in row] for row in weights], dtype=np.int64)
        p0, p1, s0, s1 = self.derived
        delays = np.arange(pex.NUM_DELAYS)
        taps = w0 + (delays >> 1)[:, None] + np.arange(pex.TMPL_TAPS)[None, :]
        phase = np.where((delays & 1)[:, None] == 1, np.array(p1, dtype=np.int64), np.array(p0, dtype=np.int64))
        records = []
        while len(records) < self.paths + 1:
            # correlation before sat18
            raw_i = (residual_i[:, taps] * phase[None, :, :]).sum(axis=2) >> 6
            raw_q = (residual_q[:, taps] * phase[None, :, :]).sum(axis=2) >> 6
            c_i, c_q = pex.correlate(residual_i, residual_q, w0, p0, p1)
            assert (np.clip(raw_i, -(1 << 17), (1 << 17) - 1) == c_i).all()
            counts = {"c": sign_counts(raw_i, raw_q, 18)}

            # beamscan sums before sat16
            big_i = (c_i.T @ steer_i.T - c_q.T @ steer_q.T) >> 10
            big_q = (c_q.T @ steer_i.T + c_i.T @ steer_q.T) >> 10
            counts["y"] = sign_counts(big_i, big_q, 16)
            y_i, y_q, metric = pex.beamscan(c_i, c_q, steer_i, steer_q)
            delay, direction = pex.pick_winner(metric)
            best = int(metric[delay, direction])
            yi, yq = int(y_i[delay, direction]), int(y_q[delay, direction])
            accepted = best >= self.threshold
            self.trace.append({"packet": packet, "path": len(records), "w0": w0, "d": delay, "dir": direction,
                               "m": best, "y_i": yi, "y_q": yq, "accepted": accepted, "saturation": counts})
            if not accepted:
                break
            records.append(pex.path_record(2 * w0 + delay, direction, yi, yq))

            # subtraction before sat16
            scaled = s1 if delay & 1 else s0
            before_i, before_q = residual_i.copy(), residual_q.copy()
            pex.subtract(residual_i, residual_q, w0, delay, weights[direction], yi, yq, scaled)
            high = low = 0
            for antenna, (w_i, w_q) in enumerate(weights[direction]):
                z_i = pex.sat((yi * w_i + yq * w_q) >> 6, 18)
                z_q = pex.sat((yq * w_i - yi * w_q) >> 6, 18)
                for k in range(pex.TMPL_TAPS):
                    tap = w0 + (delay >> 1) + k
                    for before, z in ((before_i, z_i), (before_q, z_q)):
                        value = int(before[antenna, tap]) - ((z * scaled[k]) >> 8)
                        high += value > 32767
                        low += value < -32768
            counts["subtract"] = {"high": high, "low": low}
        return records


def sign_counts(raw_i, raw_q, bits):
    high, low = (1 << (bits - 1)) - 1, -(1 << (bits - 1))
    return {"I+": int((raw_i > high).sum()), "I-": int((raw_i < low).sum()),
            "Q+": int((raw_q > high).sum()), "Q-": int((raw_q < low).sum())}


def saturation_profile(case, records):
    model = SaturationModel()
    assert model.run(case.beats) == records, f"{case.name}: counting search differs from the model"
    return model.trace


def check_saturation(case, records):
    trace = saturation_profile(case, records)
    totals = {}
    for entry in trace:
        for stage, counts in entry["saturation"].items():
            for sign, count in counts.items():
                totals[f"{stage} {sign}"] = totals.get(f"{stage} {sign}", 0) + count
    missing = [name for name, count in totals.items() if count == 0]
    assert not missing, f"{case.name}: no saturation of {', '.join(missing)}"
    winners = {(part, value) for t in trace for part in ("y_i", "y_q") for value in Y_LIMITS if t[part] == value}
    assert len(winners) == 4, f"{case.name}: winning amplitudes reach only {sorted(winners)}"
    one_part = [t for t in trace if (t["y_i"] in Y_LIMITS) != (t["y_q"] in Y_LIMITS)
                and not any(t["saturation"]["c"].values())]
    assert len(one_part) >= 3, f"{case.name}: {len(one_part)} winners with one part of y saturated alone"
    return trace


# Replicas built from the wrong weights

class SwappedReplicaModel(pex.PexModel):
    """The model's search, with the replica of one path built from the weights of another direction."""

    def __init__(self, packet, path, direction):
        self.swap = (packet, path, direction)
        super().__init__()

    def search(self, residual_i, residual_q, w0, packet=0):
        weights = [pex.unpack_steer(word) for word in self.steer]
        steer_i = np.array([[w[0] for w in row] for row in weights], dtype=np.int64)
        steer_q = np.array([[w[1] for w in row] for row in weights], dtype=np.int64)
        p0, p1, s0, s1 = self.derived
        records = []
        while len(records) < self.paths + 1:
            c_i, c_q = pex.correlate(residual_i, residual_q, w0, p0, p1)
            y_i, y_q, metric = pex.beamscan(c_i, c_q, steer_i, steer_q)
            delay, direction = pex.pick_winner(metric)
            if int(metric[delay, direction]) < self.threshold:
                break
            yi, yq = int(y_i[delay, direction]), int(y_q[delay, direction])
            if (packet, len(records)) == self.swap[:2]:
                direction = self.swap[2]
            records.append(pex.path_record(2 * w0 + delay, direction, yi, yq))
            pex.subtract(residual_i, residual_q, w0, delay, weights[direction], yi, yq, s1 if delay & 1 else s0)
        return records


def check_flat_tile(case, records):
    packets = first_paths(records)
    found = [[(r["delay"], r["dir"]) for r in paths] for paths, _ in packets]
    planned = [[(2 * pex.window_start(first_tap) + 63, direction) for _, direction, _, _ in paths[:2]]
               for first_tap, paths in FLAT_TILE_PACKETS]
    assert [f[:2] for f in found] == planned and all(len(f) == 3 for f in found), found
    assert all(d % FLAT_TILE_LANES for p in planned for _, d in p), planned

    # a replica from another direction of the same step must change the packet's next record
    for packet, winners in enumerate(planned):
        for path, (_, direction) in enumerate(winners):
            step = direction - direction % FLAT_TILE_LANES
            for other in range(step, min(step + FLAT_TILE_LANES, pex.NUM_DIRS)):
                if other == direction:
                    continue
                swapped = first_paths(SwappedReplicaModel(packet, path, other).run(case.beats))
                assert swapped[packet][0][path + 1] != packets[packet][0][path + 1], (packet, path, other)


# Final-revision cases: sub-bin refinement

class SubbinCase(Case):
    subbin = True


def window_path(first_tap, bin_delay, direction, amplitude, phase):
    # a path at a fractional hypothesis delay (half taps from w0) and a fractional direction
    return Path(pex.window_start(first_tap) + bin_delay / 2, direction, amplitude, phase)


def subbin_packets(case, packets):
    for first_tap, paths in packets:
        case.packet([window_path(first_tap, *path) for path in paths], first_tap=first_tap)


# Packets as (first-path tap, paths as (hypothesis delay, direction, amplitude, phase)), with the
# direction 16 x elevation + azimuth. Each case's intent check reads the planned winners from here.
SUBBIN_MIDWAY = (
    (200, ((20.5, 8.5, 10, 30), (44, 37, 7, -60))),
    (330, ((31.5, 20.5, 11, 100), (10.25, 43.25, 8, 20))),
)
SUBBIN_WINDOW_ENDS = (
    (200, ((0, 5, 10, 0), (63, 26.3, 8, 60))),
    (3, ((-0.5, 40.3, 10, -20), (40, 8, 6, 150))),
    (505, ((64.5, 22.7, 10, 80), (20, 50, 7, -100))),
)
SUBBIN_AZIMUTH_ENDS = (
    (200, ((12, 16.3, 10, 10), (40.3, 46.7, 8, -70))),
    (330, ((20.4, 15, 10, 45), (50, 48, 8, 170))),
)
SUBBIN_FIRST_LANE = (
    (200, ((5.7, 8.3, 10, 0), (33.7, 21, 7, 50))),
    (300, ((8.7, 37.6, 10, -40), (30.3, 8, 7, 120))),
    (150, ((5.3, 24, 10, 70), (44.7, 8.4, 7, -30))),
    (400, ((62.3, 9.3, 10, 20), (24, 40, 7, 90))),
    (250, ((62.7, 5.3, 10, -80), (30, 24, 7, 10))),
    (350, ((62.8, 3.3, 10, 160), (12, 30, 7, -50))),
    (450, ((62.8, 3.7, 10, 30), (36, 8, 7, 0))),
    (120, ((62.8, 31, 10, -120), (20, 45, 7, 40))),
    (260, ((29.7, 63, 10, 40), (14, 20, 7, -30))),
)
SUBBIN_LAST_STEP = (
    (300, ((63, 62.4, 12, -35), (20, 8, 6, 80))),
    (200, ((63, 63, 12, 60), (20.4, 8.4, 9, 0))),
)
FLAT_PULSE_PACKETS = ((200, 8, 45), (330, 24, 135))

# Paths an eighth of a bin below a delay and an azimuth give DELAY_FINE and AZ_FINE of -1, which set every bit of
# [15:8]. Two paths a packet leave three records, so the eight path records fill each of the four FIFO entries
# twice, whatever entry the case starts in.
EIGHTH = 1 / 8
SUBBIN_ONES = (
    (200, ((19 - EIGHTH, 8 - EIGHTH, 10, 30), (45 - EIGHTH, 37 - EIGHTH, 7, -60))),
    (330, ((31 - EIGHTH, 21 - EIGHTH, 11, 100), (9 - EIGHTH, 52 - EIGHTH, 8, 20))),
    (120, ((26 - EIGHTH, 42 - EIGHTH, 10, -150), (50 - EIGHTH, 3 - EIGHTH, 7, 75))),
    (450, ((62 - EIGHTH, 25 - EIGHTH, 10, 170), (12 - EIGHTH, 58 - EIGHTH, 8, -40))),
)
FIFO_ENTRIES = 4
FINE_BITS = 0xFF00


def case_subbin_midway():
    case = SubbinCase("subbin_midway", "final revision: paths midway between two delays and two azimuths, "
                      "and a quarter bin off, against a path on its bin")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_MIDWAY)
    return case


def case_subbin_window_ends():
    case = SubbinCase("subbin_window_ends", "final revision: winners at delays 0 and 63 of the window, "
                      "also with the pulse outside the window and with w0 at 0 and 472")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_WINDOW_ENDS)
    return case


def case_subbin_azimuth_ends():
    case = SubbinCase("subbin_azimuth_ends", "final revision: winners at azimuths 0 and 15, where the "
                      "azimuth is clamped, not wrapped, and never crosses an elevation")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_AZIMUTH_ENDS)
    return case


def case_subbin_first_lane():
    case = SubbinCase("subbin_first_lane", "final revision: winners in lane 0 of full tiles, whose d - 1 is "
                      "recomputed, also in a tile's last step, in lane 2 before a tile edge and in the flattened "
                      "tile")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_FIRST_LANE)
    return case


def case_subbin_last_step():
    case = SubbinCase("subbin_last_step", "final revision: an azimuth neighbour in the last step of "
                      "the scan, and the best moving to (63, 63) in the last step")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_LAST_STEP)
    return case


def case_subbin_flat():
    case = SubbinCase("subbin_flat", "final revision: saturated y gives a flat top, m(d + 1) equal to "
                      "the winner's metric")
    phase_scale = balanced_phase_scale(WIDE_PULSE)
    case.full_config(paths=1, pulse=WIDE_PULSE,
                     gain=subtract_gain(WIDE_PULSE, phase_scale, STEER[BROADSIDE]))
    for first_tap, direction, phase in FLAT_PULSE_PACKETS:
        case.packet([Path(first_tap, direction, 14, phase)], first_tap=first_tap, segments=8)
    return case


def case_subbin_ones():
    case = SubbinCase("subbin_ones", "final revision: paths an eighth of a bin below a delay and an azimuth, "
                      "so that DELAY_FINE and AZ_FINE are -1 and bits [15:8] are all 1, in eight path records "
                      "that fill each of the four FIFO entries twice")
    case.full_config(paths=2)
    subbin_packets(case, SUBBIN_ONES)
    return case


def case_subbin_full_scale():
    case = SubbinCase("subbin_full_scale", "final revision: a winner at m = 2^31 with zero neighbours on both "
                      "axes, so that D = 2^32 on the delay and the azimuth axis")
    words = [0] * pex.NUM_DIRS
    words[7] = 0x8080808080808080
    case.steering(words)
    case.config(pex.REG_PATHS, 0)
    case.config(pex.REG_THRESHOLD, 0)
    case.config(pex.REG_TEMPLATE, 0x0000007F7F000000)
    case.config(pex.REG_PHASE_SCALE, 0)
    case.config(pex.REG_GAIN, 0)
    taps = [pex.pack_tap([(2047 if t in (7, 8) else 0, 0)] * 4) for t in range(pex.NUM_TAPS)]
    case.beats.extend(tap_beats(taps * 16))
    case.beats.append(trailer(8))
    return case


SUBBIN_CASES = [case_subbin_full_scale, case_subbin_midway, case_subbin_window_ends, case_subbin_azimuth_ends, case_subbin_first_lane,
                case_subbin_last_step, case_subbin_flat, case_subbin_ones]
SUBBIN_LANES = 3


def refined_winners(trace):
    found = []
    for entry in trace:
        if entry["accepted"]:
            fine = pex.decode_fine(entry["fine"])
            found.append(dict(entry, **fine))
    return found


def planned_winners(packets):
    return [(packet, first_tap, path) for packet, (first_tap, paths) in enumerate(packets) for path in paths]


def near(value, target, tolerance=2 / 8):
    return abs(value - target) <= tolerance


def check_subbin_plan(name, packets, trace):
    """Returns (winner, planned delay, planned azimuth), matched by packet and order."""
    winners = refined_winners(trace)
    plan = planned_winners(packets)
    assert len(winners) == len(plan), f"{name}: {len(winners)} winners for {len(plan)} planned paths"
    pairs = []
    for winner, (packet, first_tap, (delay, direction, _, _)) in zip(winners, plan):
        azimuth = direction % 16
        assert winner["packet"] == packet and winner["dir"] // 16 == direction // 16, (name, winner, direction)
        assert abs(winner["d"] - min(max(delay, 0), 63)) <= 0.5, (name, winner, delay)
        assert abs(winner["dir"] % 16 - azimuth) <= 0.5, (name, winner, direction)
        pairs.append((winner, delay, azimuth))
    return pairs


def check_subbin(case, trace):
    name = case.name
    if name == "subbin_full_scale":
        winners = refined_winners(trace)
        assert len(winners) == 1 and winners[0]["m"] == 2 ** 31 and list(winners[0]["around"]) == [0] * 4, winners
        return
    if name == "subbin_flat":
        winners = refined_winners(trace)
        assert len(winners) == len(FLAT_PULSE_PACKETS), winners
        for winner in winners:
            assert winner["around"][1] == winner["m"] and winner["delay_fine"] == 4, (name, winner)
            assert winner["y_i"] in Y_LIMITS and winner["y_q"] in Y_LIMITS, (name, winner)
        return
    packets = {"subbin_midway": SUBBIN_MIDWAY, "subbin_window_ends": SUBBIN_WINDOW_ENDS,
               "subbin_azimuth_ends": SUBBIN_AZIMUTH_ENDS, "subbin_first_lane": SUBBIN_FIRST_LANE,
               "subbin_last_step": SUBBIN_LAST_STEP, "subbin_ones": SUBBIN_ONES}[name]
    for winner, delay, azimuth in check_subbin_plan(name, packets, trace):
        d, az = winner["d"], winner["dir"] % 16
        assert winner["zero"] == 0
        assert winner["delay_end"] == (d in (0, 63)) and winner["az_end"] == (az in (0, 15)), (name, winner)
        if winner["delay_end"]:
            assert winner["delay_fine"] == 0, (name, winner)
        elif 0 <= delay <= 63:
            assert near(d + winner["delay_fine"] / 8, delay), (name, winner, delay)
        if winner["az_end"]:
            assert winner["az_fine"] == 0, (name, winner)
        else:
            assert near(az + winner["az_fine"] / 8, azimuth), (name, winner, azimuth)

    # the cases reach the neighbours that the scan cannot supply, or supplies late
    winners = [(w["d"], w["dir"], w["delay_fine"], w["az_fine"]) for w, _, _ in
               check_subbin_plan(name, packets, trace)]
    if name == "subbin_first_lane":
        # lane 0 at even and odd delays, whose d - 1 is recomputed, and lane 2 before a tile edge
        first = [(d, fine) for d, _, fine, _ in winners if d % SUBBIN_LANES == 0 and 0 < d < 63]
        assert {d % 2 for d, fine in first if fine < 0} == {0, 1}, winners
        assert any(d % SUBBIN_LANES == 2 and d < 62 and fine > 0 for d, _, fine, _ in winners), winners
        assert any(d == 62 and fine > 0 for d, _, fine, _ in winners), winners

        # the best moving to lane 0 at the last report of a full tile, as the previous-tile copy is reloaded
        assert any(d % SUBBIN_LANES == 0 and 0 < d < 63 and direction == 63 and fine < 0
                   for d, direction, fine, _ in winners), winners

        # the flattened tile on every lane, and at an azimuth end within it
        flattened = [(direction, az) for d, direction, _, az in winners if d == 63]
        assert {direction % SUBBIN_LANES for direction, az in flattened if az} == {0, 1, 2}, winners
        assert any(direction % 16 == 15 and az == 0 for direction, az in flattened), winners
    if name == "subbin_last_step":
        assert (63, 62) in [(d, direction) for d, direction, _, _ in winners], winners
        assert any(d == 63 and direction == 62 and az > 0 for d, direction, _, az in winners), winners
        assert (63, 63) in [(d, direction) for d, direction, _, _ in winners], winners
    if name == "subbin_ones":
        assert all(fine == -1 and az == -1 for _, _, fine, az in winners), winners
    if name == "subbin_midway":
        assert sum(abs(fine) >= 3 and abs(az) >= 3 for _, _, fine, az in winners) >= 2, winners
        for winner, delay, azimuth in check_subbin_plan(name, packets, trace):
            if delay % 1 == 0.5 and azimuth % 1 == 0.5:
                assert near(winner["d"] + winner["delay_fine"] / 8, delay, 1 / 8), winner
                assert near(winner["dir"] % 16 + winner["az_fine"] / 8, azimuth, 1 / 8), winner


# Expected outcomes that the cases are built for

def first_paths(records):
    packets, current = [], []
    for record in map(pex.decode_record, records):
        if record["end"]:
            packets.append((current, record))
            current = []
        else:
            current.append(record)
    return packets


def check_fifo_entries(records):
    # from every start entry, each entry of the record FIFO carries a record with all of [15:8] set
    for start in range(FIFO_ENTRIES):
        entries = {(start + n) % FIFO_ENTRIES for n, record in enumerate(records) if record & FINE_BITS == FINE_BITS}
        assert len(entries) == FIFO_ENTRIES, (start, sorted(entries))


def check_intent(case, records, trace):
    packets = first_paths(records)
    name = case.name
    assert case.clipped == 0, f"{name}: {case.clipped} clipped samples"
    if name == "subbin_ones":
        check_fifo_entries(records)
    if name == "subbin_full_scale":
        assert records[0] == 0x0207800080000000, f"{records[0]:016x}"
    if name.startswith("subbin_"):
        return check_subbin(case, trace)
    if name == "saturation":
        return check_saturation(case, records)
    assert all(abs(t["y_i"]) < 32767 and abs(t["y_q"]) < 32767 for t in trace), f"{name}: y saturates"
    if name == "basic":
        assert [(r["delay"], r["dir"]) for r in packets[0][0]] == [(396, BROADSIDE), (418, 19)], packets[0]
    if name == "steer_reset":
        assert sorted(r["dir"] for r in packets[0][0]) == list(STEER_RESET_DIRECTIONS), packets[0]
    if name == "seg16_tail":
        assert packets[0][0][0]["delay"] == 2 * 472 + 63, packets[0]
    if name == "tap_near0":
        assert packets[0][0][0]["delay"] == 0, packets[0]
    if name == "halftap":
        assert all(r["delay"] % 2 for p in packets for r in p[0]), packets
    if name == "last_step":
        assert (packets[0][0][0]["delay"], packets[0][0][0]["dir"]) == (2 * 292 + 63, 63), packets[0]
    if name == "thresh_stop":
        assert [p[1]["count"] for p in packets] == [0, 2], packets
    if name == "offbroadside":
        assert [p[1]["count"] for p in packets] == [1], packets
    if name == "errors":
        flags = [p[1]["flags"] for p in packets]
        assert flags == [1, 0, 2, 0, 4, 0, 4, 0, 8, 0, 16, 0], flags
    if name == "gain_order":
        assert packets[0][0][1]["dir"] != packets[1][0][1]["dir"], packets
    if name == "flat_tile":
        check_flat_tile(case, records)


def build(case_function):
    case = case_function()
    model = pex.PexModel(subbin=getattr(case, "subbin", False))
    records = model.run(case.beats)
    counted = check_intent(case, records, model.trace)
    return case, records, counted or model.trace


def render(case, records):
    header = [f"// Pimento-PEX test case {case.name}: {case.description}",
              f"// written by model/gen_cases.py with {COMMAND}"]
    beats = header + [f"{tag:01x}{data:024x}" for tag, data in case.beats]
    recs = header + [f"{record:016x}" for record in records]
    size = header + [f"{len(case.beats):08x}", f"{len(records):08x}"]
    return {f"{case.name}.beats.hex": "\n".join(beats) + "\n",
            f"{case.name}.records.hex": "\n".join(recs) + "\n",
            f"{case.name}.size.hex": "\n".join(size) + "\n"}


# Final-revision records of the base revision's cases

def final_records():
    """Expected records of the base revision's cases in the final revision, which fills bits [15:0] of every
    path record with the sub-bin fields. The subbin_ cases hold final-revision records already."""
    files = {}
    for case_function in CASES:
        case = case_function()
        base = pex.run_beats(case.beats)
        records = pex.run_beats(case.beats, subbin=True)
        assert [r >> 16 for r in records] == [r >> 16 for r in base], f"{case.name}: records differ above bit 16"
        header = [f"// Pimento-PEX test case {case.name}, final revision: {case.description}",
                  f"// written by model/gen_cases.py with {COMMAND}"]
        files[f"{case.name}.final.records.hex"] = "\n".join(header + [f"{r:016x}" for r in records]) + "\n"
    return files


def generate(verbose=True):
    files, summary = {}, []
    for case_function in CASES + SUBBIN_CASES:
        case, records, trace = build(case_function)
        files.update(render(case, records))
        paths = sum(1 for r in records if not pex.decode_record(r)["end"])
        summary.append((case.name, len(case.beats), len(records), paths, len(trace)))
        if verbose:
            print(f"case {case.name:14s} beats {len(case.beats):6d} records {len(records):3d} "
                  f"paths {paths:2d} searched {len(trace):2d}", flush=True)
            for entry in trace:
                if "saturation" in entry:
                    print(f"    packet {entry['packet']} path {entry['path']} d {entry['d']} dir {entry['dir']} "
                          f"y ({entry['y_i']}, {entry['y_q']}): " + "; ".join(
                              f"{stage} " + " ".join(f"{sign} {count}" for sign, count in counts.items())
                              for stage, counts in entry["saturation"].items()), flush=True)
    files.update(final_records())
    return files, summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=CASE_DIR)
    args = parser.parse_args()
    files, summary = generate()
    os.makedirs(args.out, exist_ok=True)
    for name, text in sorted(files.items()):
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"wrote {len(files)} files for {len(summary)} cases to {args.out}, "
          f"{sum(s[3] for s in summary)} path records, {sum(s[4] for s in summary)} searched paths")


if __name__ == "__main__":
    main()
