"""Bit-exact model of koyukuk_tfp as seen at its ports, one event at a time.

The model takes the road stream, the four strip streams, the table contents
and the register settings, and gives every result word, every trailer and the
counters. It has no notion of cycles. Where settings or tables change while
the block runs, the caller says which event sees which values.
"""

import math
from dataclasses import dataclass, field

LAYERS = 4
SLOTS_RANGE = range(6, 13)


# Arithmetic

def rhu(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def signed(value, bits=16):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field16(word, index):
    return (word >> (16 * index)) & 0xFFFF


SIN_TABLE = tuple(math.floor(16384 * math.sin(2 * math.pi * index / 256) + 0.5) for index in range(256))


# Register map

ID = 0x000
CTRL = 0x004
STATUS = 0x008
COMMAND = 0x00C
STICKY = 0x010
CHI2_THR = 0x060
BEAM = 0x064
TBL_SEL = 0x080
TBL_ADDR = 0x084
TBL_DATA_LO = 0x088
TBL_DATA_HI = 0x08C
EVENTS = 0x130
ROADS = 0x134
ROADS_DROPPED = 0x138
FITS = 0x13C
REFITS = 0x140
FAILED = 0x144
MISMATCHES = 0x148


def ch_thr(layer):
    return 0x020 + 0x10 * layer


def ch_dedx_a(layer):
    return 0x024 + 0x10 * layer


def ch_dedx_b(layer):
    return 0x028 + 0x10 * layer


def strips_counter(layer):
    return 0x100 + 4 * layer


def dropped_counter(layer):
    return 0x110 + 4 * layer


def clusters_counter(layer):
    return 0x120 + 4 * layer


COUNTER_ADDRESSES = tuple(
    [strips_counter(layer) for layer in range(LAYERS)]
    + [dropped_counter(layer) for layer in range(LAYERS)]
    + [clusters_counter(layer) for layer in range(LAYERS)]
    + [EVENTS, ROADS, ROADS_DROPPED, FITS, REFITS, FAILED, MISMATCHES])

# writable bits of every read-write register
WRITE_MASKS = {CTRL: 0x1, CHI2_THR: 0xFFFF, BEAM: 0xFFFFFFFF, TBL_SEL: 0x7, TBL_ADDR: 0x1FF,
               TBL_DATA_LO: 0xFFFFFFFF, TBL_DATA_HI: 0xFFFFFFFF}
for _layer in range(LAYERS):
    WRITE_MASKS[ch_thr(_layer)] = 0x1FFFF
    WRITE_MASKS[ch_dedx_a(_layer)] = 0x07FF07FF
    WRITE_MASKS[ch_dedx_b(_layer)] = 0x7FF

RESET_VALUES = {CTRL: 0, CHI2_THR: 0xFFFF, BEAM: 0, TBL_SEL: 0, TBL_ADDR: 0, TBL_DATA_LO: 0, TBL_DATA_HI: 0}
for _layer in range(LAYERS):
    RESET_VALUES[ch_thr(_layer)] = (16 << 8) | 8
    RESET_VALUES[ch_dedx_a(_layer)] = (160 << 16) | 64
    RESET_VALUES[ch_dedx_b(_layer)] = 320

ID_VALUE_WITHOUT_SLOTS = (0x4B54 << 16) | (1 << 8)

STATUS_IDLE = 1
STATUS_RUNNING = 2
STATUS_CORE_RESET = 4
STATUS_RESULTS = 8


def status_value(idle=False, running=False, core_reset=False, results=False, revision=1):
    """STATUS as the given revision of the 117.5 MHz grade reads it.

    RESULTS (a word in the result unit) exists from revision 2 on, and reads 0 while CORE_RESET is set.
    """
    value = STATUS_IDLE * idle | STATUS_RUNNING * running | STATUS_CORE_RESET * core_reset
    if revision >= 2 and results and not core_reset:
        value |= STATUS_RESULTS
    return value


# Tables

LAYER_TABLE = (0, 1, 2, 3)
ROAD_TABLE = 4
COORD_TABLE = 5
MATRIX_TABLE = 6
TABLE_DEPTH = {0: 256, 1: 256, 2: 256, 3: 256, ROAD_TABLE: 512, COORD_TABLE: 512, MATRIX_TABLE: 512}
TABLE_WIDTH = {0: 16, 1: 16, 2: 16, 3: 16, ROAD_TABLE: 64, COORD_TABLE: 64, MATRIX_TABLE: 64}
TABLE_NAMES = {0: "layer0", 1: "layer1", 2: "layer2", 3: "layer3", ROAD_TABLE: "road",
               COORD_TABLE: "coordinate", MATRIX_TABLE: "matrix"}


class MissingEntry(KeyError):
    pass


class Tables:
    """Contents of the seven tables. Entries never written are missing, and reading one is an error."""

    def __init__(self):
        self.memories = {kind: {} for kind in TABLE_DEPTH}
        self.reads = {kind: set() for kind in TABLE_DEPTH}

    def write(self, kind, address, data):
        if not 0 <= address < TABLE_DEPTH[kind]:
            raise ValueError(f"{TABLE_NAMES[kind]} table has no address {address}")
        if data >> TABLE_WIDTH[kind]:
            raise ValueError(f"{TABLE_NAMES[kind]} table entry {address} is wider than the table")
        self.memories[kind][address] = data

    def read(self, kind, address):
        self.reads[kind].add(address)
        try:
            return self.memories[kind][address]
        except KeyError:
            raise MissingEntry(f"{TABLE_NAMES[kind]} table entry {address} is read but was never loaded") from None

    def copy(self):
        other = Tables()
        for kind, memory in self.memories.items():
            other.memories[kind] = dict(memory)
        return other

    def entries(self):
        for kind in sorted(self.memories):
            for address in sorted(self.memories[kind]):
                yield kind, address, self.memories[kind][address]


# Settings

@dataclass(frozen=True)
class ChannelSettings:
    t1: int = 8
    t2: int = 16
    five: bool = False
    d1: int = 64
    d2: int = 160
    d3: int = 320

    def registers(self, layer):
        return {ch_thr(layer): self.t1 | (self.t2 << 8) | (int(self.five) << 16),
                ch_dedx_a(layer): self.d1 | (self.d2 << 16),
                ch_dedx_b(layer): self.d3}


@dataclass(frozen=True)
class FitSettings:
    chi2_thr: int = 0xFFFF
    beam_radius: int = 0
    beam_angle: int = 0

    def registers(self):
        return {CHI2_THR: self.chi2_thr, BEAM: (self.beam_radius & 0xFFFF) | (self.beam_angle << 16)}


@dataclass(frozen=True)
class Settings:
    channels: tuple = (ChannelSettings(),) * LAYERS
    fit: FitSettings = FitSettings()

    def registers(self):
        values = {}
        for layer, channel in enumerate(self.channels):
            values.update(channel.registers(layer))
        values.update(self.fit.registers())
        return values

    @classmethod
    def from_registers(cls, values):
        merged = dict(RESET_VALUES)
        merged.update(values)
        channels = []
        for layer in range(LAYERS):
            thr = merged[ch_thr(layer)]
            dedx_a = merged[ch_dedx_a(layer)]
            channels.append(ChannelSettings(t1=thr & 0xFF, t2=(thr >> 8) & 0xFF, five=bool(thr >> 16 & 1),
                                            d1=dedx_a & 0x7FF, d2=(dedx_a >> 16) & 0x7FF,
                                            d3=merged[ch_dedx_b(layer)] & 0x7FF))
        beam = merged[BEAM]
        fit = FitSettings(chi2_thr=merged[CHI2_THR] & 0xFFFF, beam_radius=signed(beam & 0xFFFF),
                          beam_angle=beam >> 16)
        return cls(tuple(channels), fit)


# Stream words

def strip_word(strip, ph, tag, last=False, empty=False):
    return (strip & 0x7FF) | ((ph & 0xFF) << 11) | ((tag & 7) << 19) | (int(last) << 22) | (int(empty) << 23)


def road_word(index, ident, mset, tag, last=False, empty=False):
    return ((index & 0x1FF) | ((ident & 0x3F) << 9) | ((mset & 0x1F) << 15) | ((tag & 7) << 27)
            | (int(last) << 30) | (int(empty) << 31))


def strip_fields(word):
    return dict(strip=word & 0x7FF, ph=(word >> 11) & 0xFF, tag=(word >> 19) & 7,
                last=bool(word >> 22 & 1), empty=bool(word >> 23 & 1))


def road_fields(word):
    return dict(index=word & 0x1FF, ident=(word >> 9) & 0x3F, mset=(word >> 15) & 0x1F,
                tag=(word >> 27) & 7, last=bool(word >> 30 & 1), empty=bool(word >> 31 & 1))


def road_window(entry, layer):
    window = (entry >> (16 * layer)) & 0xFFFF
    return window & 0x7FF, window >> 11


def make_window(center, half):
    return (center & 0x7FF) | ((half & 0x1F) << 11)


# Road stream

@dataclass
class Road:
    index: int
    ident: int
    mset: int


@dataclass
class RoadEvent:
    tag: int
    roads: list = field(default_factory=list)
    road_flag: bool = False
    after_reset: bool = False


def parse_roads(words, after_reset=True, previous_tag=None):
    """Road events in stream order, and the event still open at the end (or None)."""
    events = []
    current = None
    first = after_reset
    for word in words:
        fields = road_fields(word)
        cut = False
        if current is not None and fields["tag"] != current.tag:
            current.road_flag = True
            events.append(current)
            previous_tag = current.tag
            current = None
            cut = True
        if current is None:
            current = RoadEvent(tag=fields["tag"], after_reset=first)
            if cut or (not first and previous_tag is not None and fields["tag"] != (previous_tag + 1) % 8):
                current.road_flag = True
            first = False
        if not fields["empty"]:
            current.roads.append(Road(fields["index"], fields["ident"], fields["mset"]))
        if fields["last"] or fields["empty"]:
            events.append(current)
            previous_tag = current.tag
            current = None
    return events, current


# Channels

@dataclass
class Centroid:
    pos: int
    dedx: int
    center: int
    den: int


@dataclass
class LayerEvent:
    centroids: list
    flag: bool
    kept: list


def strip_value(tables, layer, strip, ph):
    entry = tables.read(LAYER_TABLE[layer], strip >> 3)
    if entry >> (strip & 7) & 1:
        return 0
    return max(0, ph - (entry >> 8))


def dedx_code(den, channel):
    if den >= channel.d3:
        return 3
    if den >= channel.d2:
        return 2
    if den >= channel.d1:
        return 1
    return 0


def centroid_of(run, channel):
    members = dict(run)
    center, peak = run[0]
    for strip, value in run[1:]:
        if value > peak:
            center, peak = strip, value
    if peak < channel.t2:
        return None
    width = 2 if channel.five else 1
    num = sum(offset * members.get(center + offset, 0) for offset in range(-width, width + 1))
    den = sum(members.get(center + offset, 0) for offset in range(-width, width + 1))
    pos = 4 * center + (8 * num + den) // (2 * den) if den else 4 * center
    assert 0 <= pos < 8192
    return Centroid(pos=pos, dedx=dedx_code(den, channel), center=center, den=den)


def find_centroids(kept, channel):
    runs = []
    current = []
    for strip, value in kept:
        if value >= channel.t1:
            if current and strip != current[-1][0] + 1:
                runs.append(current)
                current = []
            current.append((strip, value))
        elif current:
            runs.append(current)
            current = []
    if current:
        runs.append(current)
    centroids = []
    for run in runs:
        centroid = centroid_of(run, channel)
        if centroid is not None:
            centroids.append(centroid)
    return centroids


def run_layer(layer, words, events, settings_for, tables_for):
    """Closed events of one layer, in order, with its counts and the number of words it consumed."""
    position = 0
    closed_events = []
    counts = {"strips": 0, "dropped": 0, "clusters": 0}
    for number, event in enumerate(events):
        channel = settings_for(number).channels[layer]
        tables = tables_for(number)
        kept = []
        flag = False
        closed = False
        while position < len(words):
            fields = strip_fields(words[position])
            distance = (fields["tag"] - event.tag) % 8
            if 1 <= distance <= 3:
                # newer event: the word waits for the next event
                flag = True
                closed = True
                break
            position += 1
            if not fields["empty"]:
                counts["strips"] += 1
            if distance >= 4:
                counts["dropped"] += 1
                flag = True
                continue
            if fields["empty"]:
                closed = True
                break
            if kept and fields["strip"] <= kept[-1][0]:
                counts["dropped"] += 1
            else:
                kept.append((fields["strip"], strip_value(tables, layer, fields["strip"], fields["ph"])))
            if fields["last"]:
                closed = True
                break
        if not closed:
            break
        centroids = find_centroids(kept, channel)
        counts["clusters"] += len(centroids)
        closed_events.append(LayerEvent(centroids=centroids, flag=flag, kept=kept))
    return closed_events, counts, position


# Hit selection

@dataclass
class Hit:
    layer: int
    pos: int
    dedx: int


def select_hit(layer, centroids, entry):
    center, half = road_window(entry, layer)
    best = None
    best_distance = None
    for centroid in centroids:
        distance = abs(centroid.pos - 4 * center)
        if distance <= 4 * half and (best is None or distance < best_distance):
            best = centroid
            best_distance = distance
    return None if best is None else Hit(layer, best.pos, best.dedx)


# Fit

@dataclass
class Pass:
    used: tuple
    b: int
    kappa: int
    phirel: int
    phi0: int
    terms: dict
    chi2: int


@dataclass
class FitResult:
    hits: int
    failed: bool = False
    refit: bool = False
    excluded: int = 0
    phi0: int = 0
    b: int = 0
    kappa: int = 0
    chi2: int = 0
    dedx: int = 0
    passes: list = field(default_factory=list)
    b_corrected: int = 0


def hit_coordinates(tables, hit):
    entry = tables.read(COORD_TABLE, (hit.layer << 7) | (hit.pos >> 6))
    slope = signed(field16(entry, 1))
    phi = (field16(entry, 0) + rhu(slope * (hit.pos & 63), 6)) & 0xFFFF
    return phi, signed(field16(entry, 2)), signed(field16(entry, 3))


def matrix_set(tables, mset):
    words = [tables.read(MATRIX_TABLE, 16 * mset + index) for index in range(12)]
    fields = [[signed(field16(word, index)) for index in range(4)] for word in words]
    four = [fields[row][:3] for row in range(3)]
    weights = [fields[0][3], fields[1][3], fields[2][3], fields[3][0]]
    three = []
    for excluded in range(LAYERS):
        first = fields[4 + 2 * excluded]
        second = fields[5 + 2 * excluded]
        three.append([[first[0], first[1]], [first[2], first[3]], [second[0], second[1]]])
    return four, three, weights


def fit_pass(used, coordinates, matrix, weights):
    reference = used[0]
    dphi = {reference: 0}
    for layer in used[1:]:
        dphi[layer] = signed(coordinates[layer][0] - coordinates[reference][0])
    accumulators = [sum(matrix[row][k] * dphi[layer] for k, layer in enumerate(used[1:])) for row in range(3)]
    b = sat(rhu(accumulators[0], 10), 16)
    kappa = sat(rhu(accumulators[1], 10), 16)
    phirel = sat(rhu(accumulators[2], 10), 16)
    phi0 = (coordinates[reference][0] + phirel) & 0xFFFF
    terms = {}
    for layer in used:
        _, radius, radius_squared = coordinates[layer]
        error = sat(phirel - dphi[layer], 16)
        residual = sat(b - rhu(kappa * radius_squared, 11) + rhu(error * radius, 11), 16)
        weighted = sat(rhu(weights[layer] * residual, 6), 16)
        terms[layer] = weighted * residual
    chi2 = min(65535, max(0, rhu(sum(terms.values()), 10)))
    return Pass(tuple(used), b, kappa, phirel, phi0, terms, chi2)


def fit_road(hits, mset, fit_settings, tables):
    mask = sum(1 << hit.layer for hit in hits if hit is not None)
    present = [hit.layer for hit in hits if hit is not None]
    result = FitResult(hits=mask)
    if len(present) < 3:
        result.failed = True
        return result
    four, three, weights = matrix_set(tables, mset)
    coordinates = {layer: hit_coordinates(tables, hits[layer]) for layer in present}
    if len(present) == 4:
        final = fit_pass((0, 1, 2, 3), coordinates, four, weights)
        result.passes.append(final)
        if final.chi2 > fit_settings.chi2_thr:
            worst = 0
            for layer in range(1, LAYERS):
                if final.terms[layer] > final.terms[worst]:
                    worst = layer
            used = tuple(layer for layer in range(LAYERS) if layer != worst)
            final = fit_pass(used, coordinates, three[worst], weights)
            result.passes.append(final)
            result.refit = True
            result.excluded = worst
    else:
        missing = next(layer for layer in range(LAYERS) if layer not in present)
        final = fit_pass(tuple(present), coordinates, three[missing], weights)
        result.passes.append(final)
        result.excluded = missing

    angle = (fit_settings.beam_angle - final.phi0) & 0xFFFF
    index = ((angle + 128) >> 8) & 0xFF
    corrected = sat(final.b + rhu(fit_settings.beam_radius * SIN_TABLE[index], 14), 16)
    result.b_corrected = corrected
    result.b = sat(corrected, 13)
    result.kappa = sat(rhu(final.kappa, 1), 9)
    result.phi0 = ((final.phi0 + 8) >> 4) & 0xFFF
    result.chi2 = min(63, final.chi2)
    result.dedx = max(hits[layer].dedx for layer in final.used)
    return result


# Result words

def first_word(tag, ident, fit):
    return ((0b01 << 30) | (tag << 27) | (ident << 21) | (fit.hits << 17) | (int(fit.failed) << 16)
            | (int(fit.refit) << 15) | (fit.excluded << 13) | fit.phi0)


def second_word(fit):
    return (0b10 << 30) | ((fit.b & 0x1FFF) << 17) | ((fit.kappa & 0x1FF) << 8) | (fit.chi2 << 2) | fit.dedx


def trailer_word(tag, fitted, dropped, layer_flags, road_flag, after_reset):
    return ((0b11 << 30) | (tag << 27) | (fitted << 23) | (min(dropped, 15) << 19) | (layer_flags << 15)
            | (int(road_flag) << 14) | (int(after_reset) << 13))


def describe(word):
    kind = word >> 30
    tag = (word >> 27) & 7
    if kind == 1:
        return (f"first tag={tag} id={(word >> 21) & 0x3F} hits={(word >> 17) & 0xF:04b} failed={word >> 16 & 1} "
                f"refit={word >> 15 & 1} excluded={(word >> 13) & 3} phi0={word & 0xFFF}")
    if kind == 2:
        return (f"second b={signed(word >> 17, 13)} kappa={signed(word >> 8, 9)} chi2={(word >> 2) & 0x3F} "
                f"dedx={word & 3}")
    if kind == 3:
        return (f"trailer tag={tag} fitted={(word >> 23) & 0xF} dropped={(word >> 19) & 0xF} "
                f"layers={(word >> 15) & 0xF:04b} road={word >> 14 & 1} after_reset={word >> 13 & 1}")
    return f"bad type 00 word {word:08x}"


# Whole block

@dataclass
class RoadOutcome:
    road: Road
    slot: int
    hits: list
    fit: FitResult
    words: tuple


@dataclass
class EventResult:
    number: int
    tag: int
    roads: list
    trailer: int
    dropped: int
    layer_flags: int
    road_flag: bool
    after_reset: bool

    @property
    def pairs(self):
        return [outcome.words for outcome in self.roads]

    def words(self):
        out = []
        for pair in self.pairs:
            out.extend(pair)
        out.append(self.trailer)
        return out


@dataclass
class Outcome:
    events: list
    counters: dict
    sticky: int
    road_events: int
    open_road_event: bool
    consumed: list
    layer_events: list


def mismatches_of(event):
    """MISMATCHES counts the out-of-step streams: each layer flag and each road flag of an event."""
    return bin(event.layer_flags).count("1") + int(event.road_flag)


def saturate16(value):
    return min(value, 0xFFFF)


def run_block(road_words, strip_words, tables, settings=None, slots=8, after_reset=True):
    """Run the block from a core reset on.

    tables and settings are either fixed or functions of the event number
    (counted from 0 in road-stream order), for runs in which they change
    between events.
    """
    settings = Settings() if settings is None else settings
    settings_for = settings if callable(settings) else (lambda number: settings)
    tables_for = tables if callable(tables) else (lambda number: tables)

    road_events, open_event = parse_roads(road_words, after_reset=after_reset)
    layer_results = []
    layer_counts = []
    consumed = []
    for layer in range(LAYERS):
        closed, counts, position = run_layer(layer, strip_words[layer], road_events, settings_for, tables_for)
        layer_results.append(closed)
        layer_counts.append(counts)
        consumed.append(position)

    complete = min(len(closed) for closed in layer_results)
    events = []
    for number in range(complete):
        road_event = road_events[number]
        tables_now = tables_for(number)
        fit_settings = settings_for(number).fit
        outcomes = []
        for slot, road in enumerate(road_event.roads[:slots]):
            entry = tables_now.read(ROAD_TABLE, road.index)
            hits = [select_hit(layer, layer_results[layer][number].centroids, entry) for layer in range(LAYERS)]
            fit = fit_road(hits, road.mset, fit_settings, tables_now)
            outcomes.append(RoadOutcome(road, slot, hits, fit, (first_word(road_event.tag, road.ident, fit),
                                                                second_word(fit))))
        layer_flags = sum(1 << layer for layer in range(LAYERS) if layer_results[layer][number].flag)
        dropped = max(0, len(road_event.roads) - slots)
        trailer = trailer_word(road_event.tag, len(outcomes), dropped, layer_flags, road_event.road_flag,
                               road_event.after_reset)
        events.append(EventResult(number, road_event.tag, outcomes, trailer, dropped, layer_flags,
                                  road_event.road_flag, road_event.after_reset))

    counters = {}
    for layer in range(LAYERS):
        counters[strips_counter(layer)] = layer_counts[layer]["strips"]
        counters[dropped_counter(layer)] = layer_counts[layer]["dropped"]
        counters[clusters_counter(layer)] = layer_counts[layer]["clusters"]
    counters[EVENTS] = len(events)
    counters[ROADS] = sum(1 for word in road_words if not road_fields(word)["empty"])
    counters[ROADS_DROPPED] = sum(max(0, len(event.roads) - slots) for event in road_events)
    counters[FITS] = sum(len(event.roads) for event in events)
    counters[REFITS] = sum(1 for event in events for outcome in event.roads if outcome.fit.refit)
    counters[FAILED] = sum(1 for event in events for outcome in event.roads if outcome.fit.failed)
    counters[MISMATCHES] = sum(mismatches_of(event) for event in events)
    counters = {address: saturate16(value) for address, value in counters.items()}

    sticky = 0
    for event in events:
        sticky |= event.layer_flags | (int(event.road_flag) << 4) | (int(event.dropped > 0) << 5)
    return Outcome(events=events, counters=counters, sticky=sticky, road_events=len(road_events),
                   open_road_event=open_event is not None, consumed=consumed, layer_events=layer_results)
