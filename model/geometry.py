"""Bench geometry: a four-layer barrel sector, its tables, and tracks with their strips."""

import math
from dataclasses import dataclass

import numpy

from koyukuk_model import LAYERS, make_window

# Layer radii in micrometres. The strip pitch and the sector size are the
# bench's own choice, and the resolutions follow the STT track fit summary,
# section 2.2 (15 um for high-pT tracks, 30 um from the beam spot).
RADII = (27000.0, 46000.0, 75000.0, 95000.0)
PITCH = 50.0
STRIPS = 2048
SECTOR_CENTER = 0.0

# curvature range of the same section, 0.003 per cm
KAPPA_LIMIT = 0.003 / 1.0e4

PHI_UNITS = 65536 / (2 * math.pi)
KAPPA_UNIT = 2.0 ** -30

# The tables count lengths in units of 2 um, so that the impact-parameter row
# of the three-hit matrix without layer 0 stays within 16 bits.
LENGTH_UNIT = 2.0

# matrix sets: assumed resolution per layer in micrometres
RESOLUTIONS = (
    (15, 15, 15, 15),
    (15, 20, 25, 30),
    (20, 20, 20, 20),
    (30, 25, 20, 15),
    (15, 15, 30, 30),
    (25, 15, 15, 25),
    (30, 30, 30, 30),
    (20, 15, 15, 20),
)


def sigmas_of_set(mset):
    return RESOLUTIONS[mset % len(RESOLUTIONS)]


# Strip coordinates
#
# Strip s covers [s, s + 1) along the layer, so a centroid pos (quarter strips,
# weighted mean of strip numbers) sits at pos / 4 + 0.5.

def phi_of_coordinate(layer, coordinate):
    return SECTOR_CENTER + (coordinate - STRIPS / 2) * PITCH / RADII[layer]


def coordinate_of_phi(layer, phi):
    return (phi - SECTOR_CENTER) * RADII[layer] / PITCH + STRIPS / 2


def phi_of_pos(layer, pos):
    return phi_of_coordinate(layer, pos / 4 + 0.5)


def to_units(phi):
    return round(phi * PHI_UNITS) & 0xFFFF


# Coordinate table

def coordinate_entry(layer, segment):
    radius = RADII[layer]
    phi_start = to_units(phi_of_pos(layer, 64 * segment))
    slope = round(64 * PHI_UNITS * PITCH / 4 / radius)
    radius_field = round(radius / LENGTH_UNIT * 2 * math.pi / 65536 * 2 ** 11)
    radius_squared = round((radius / LENGTH_UNIT) ** 2 * 2.0 ** -18)
    for value in (slope, radius_field, radius_squared):
        assert -32768 <= value <= 32767
    return (phi_start | ((slope & 0xFFFF) << 16) | ((radius_field & 0xFFFF) << 32)
            | ((radius_squared & 0xFFFF) << 48))


# Matrix sets

def design_rows(layers):
    rows = []
    for layer in layers:
        radius = RADII[layer] / LENGTH_UNIT
        rows.append([1.0, -radius * radius * KAPPA_UNIT * LENGTH_UNIT, radius / PHI_UNITS])
    return numpy.array(rows)


def least_squares_matrix(layers, sigmas):
    """Rows b, kappa, phirel against the phi residuals of all but the lowest used layer."""
    design = design_rows(layers)
    weights = numpy.diag([1.0 / sigmas[layer] ** 2 for layer in layers])
    gain = numpy.linalg.inv(design.T @ weights @ design) @ design.T @ weights
    matrix = gain @ numpy.diag([RADII[layer] / LENGTH_UNIT / PHI_UNITS for layer in layers])
    return matrix[:, 1:]


@dataclass
class MatrixReport:
    largest: dict
    clamped: list


def to_field(value, name, report):
    scaled = round(value * 1024)
    largest = report.largest.get(name, 0)
    report.largest[name] = max(largest, abs(scaled))
    if scaled > 32767 or scaled < -32768:
        report.clamped.append((name, scaled))
        scaled = max(-32768, min(32767, scaled))
    return scaled


def pack(fields):
    word = 0
    for index, value in enumerate(fields):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def matrix_words(mset, report):
    sigmas = sigmas_of_set(mset)
    four = least_squares_matrix((0, 1, 2, 3), sigmas)
    weights = [round(65536 / (sigma / LENGTH_UNIT) ** 2) for sigma in sigmas]
    words = []
    for row in range(3):
        words.append(pack([to_field(four[row][k], "M4", report) for k in range(3)] + [weights[row]]))
    words.append(pack([weights[3], 0, 0, 0]))
    for excluded in range(LAYERS):
        used = tuple(layer for layer in range(LAYERS) if layer != excluded)
        three = least_squares_matrix(used, sigmas)
        name = f"M3 without layer {excluded}"
        fields = [[to_field(three[row][k], name, report) for k in range(2)] for row in range(3)]
        words.append(pack([fields[0][0], fields[0][1], fields[1][0], fields[1][1]]))
        words.append(pack([fields[2][0], fields[2][1], 0, 0]))
    words.extend([0] * 4)
    return words


def extreme_matrix_words(kind):
    """A set that drives the fit into saturation: full-scale fields, or negative chi-square weights."""
    if kind == "full scale":
        signs = (1, -1, 1, -1)
        fields = [[32767 * signs[(row + column) % 4] for column in range(3)] for row in range(3)]
        words = [pack(fields[row] + [32767]) for row in range(3)]
        words.append(pack([32767, 0, 0, 0]))
        for excluded in range(LAYERS):
            words.append(pack([32767, 32767, -32768, 32767]))
            words.append(pack([32767, -32768, 0, 0]))
    else:
        words = matrix_words(0, MatrixReport({}, []))[:12]
        weights = (-291, -150, -32768, -1)
        for row in range(3):
            words[row] = (words[row] & 0xFFFFFFFFFFFF) | ((weights[row] & 0xFFFF) << 48)
        words[3] = weights[3] & 0xFFFF
    return words + [0] * 4


# Tracks

@dataclass
class Track:
    phi0: float
    b: float
    kappa: float
    beam_b: float = 0.0

    def phi_at(self, layer):
        radius = RADII[layer]
        return self.phi0 + self.b / radius - self.kappa * KAPPA_UNIT * radius

    def coordinate(self, layer):
        return coordinate_of_phi(layer, self.phi_at(layer))


def random_track(rng, phi_low, phi_high, beam=(0.0, 0.0), b_sigma=30.0, displaced=0.1):
    """A track from the beam spot, b relative to the beam spot, with a tail of displaced ones."""
    phi0 = rng.uniform(phi_low, phi_high)
    beam_b = rng.gauss(0.0, b_sigma)
    if rng.random() < displaced:
        beam_b = rng.uniform(-400.0, 400.0)
    kappa = rng.uniform(-KAPPA_LIMIT, KAPPA_LIMIT) / KAPPA_UNIT
    radius, angle = beam
    # a track through the point at radius, angle has b = radius sin(angle - phi0) at the origin
    b = beam_b + radius * math.sin(angle - phi0)
    return Track(phi0=phi0, b=b, kappa=kappa, beam_b=beam_b)


def beam_register(radius, angle):
    """BEAM radius and angle fields for a beam spot at (radius, angle); the correction adds r_B sin(phi_B - phi0)."""
    return -round(radius / LENGTH_UNIT), round(angle * PHI_UNITS) & 0xFFFF


# Road table

def road_entry(track, half_widths):
    """Windows centred on the strips of a seed track."""
    entry = 0
    for layer in range(LAYERS):
        coordinate = track.coordinate(layer)
        center = min(STRIPS - 1, max(0, math.floor(coordinate)))
        entry |= make_window(center, half_widths[layer]) << (16 * layer)
    return entry


# Strip content

def layer_table_entry(rng, bad_fraction=0.01, pedestal_range=(4, 24)):
    bad = 0
    for bit in range(8):
        if rng.random() < bad_fraction:
            bad |= 1 << bit
    return bad | (rng.randint(*pedestal_range) << 8)


def deposit(rng, coordinate):
    """Signal per strip (before pedestal) of one track crossing at a coordinate."""
    charge = min(240.0, 60.0 + rng.expovariate(1 / 45.0))
    width = rng.uniform(0.3, 1.3)
    low = coordinate - width / 2
    high = coordinate + width / 2
    signals = {}
    for strip in range(math.floor(low), math.floor(high) + 1):
        overlap = min(high, strip + 1) - max(low, strip)
        if overlap > 0 and 0 <= strip < STRIPS:
            signals[strip] = signals.get(strip, 0.0) + charge * overlap / width
    return signals


def wide_deposit(rng, coordinate, spread=(0.9, 1.5)):
    """Signal per strip of a track that shares its charge over about five strips (a shallow crossing)."""
    charge = min(200.0, 70.0 + rng.expovariate(1 / 40.0))
    sigma = rng.uniform(*spread)
    center = math.floor(coordinate)
    weights = {}
    for strip in range(center - 3, center + 4):
        if 0 <= strip < STRIPS:
            weights[strip] = math.exp(-0.5 * ((strip + 0.5 - coordinate) / sigma) ** 2)
    total = sum(weights.values())
    return {strip: charge * weight / total for strip, weight in weights.items()}


def pulse_heights(signals, layer_table, rng, noise=1.5):
    """Pulse heights of the strips with signal, pedestals added."""
    heights = {}
    for strip, signal in signals.items():
        pedestal = layer_table[strip >> 3] >> 8
        heights[strip] = max(0, min(255, round(signal + pedestal + rng.gauss(0.0, noise))))
    return heights
