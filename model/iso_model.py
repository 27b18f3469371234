"""Reference model of the isolation engine"""

from dataclasses import dataclass
from typing import NamedTuple

PT_MAX = (1 << 14) - 1
CLAMP = 127
CLASSES = 8
REGION_CANDIDATES = 16
REGION_PARTICLES = 128
RESET_THRESHOLD = (0, 69 * 69)
RESET_PT_MIN = 0


@dataclass(frozen=True)
class Particle:
    pt: int
    eta: int
    phi: int
    kind: int = 0
    present: bool = True


@dataclass(frozen=True)
class Candidate:
    pt: int
    eta: int
    phi: int


@dataclass(frozen=True)
class Result:
    index: int
    cone_sum: int
    ratio: int


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def delta_r2(particle, candidate):
    deta = min(abs(particle.eta - candidate.eta), CLAMP)
    dphi = min(abs(particle.phi - candidate.phi), CLAMP)
    return deta * deta + dphi * dphi


def passes(particle, candidate, thresholds, pt_min=None):
    inner, outer = thresholds[particle.kind]
    least = RESET_PT_MIN if pt_min is None else pt_min[particle.kind]
    return particle.present and particle.pt >= least and inner < delta_r2(particle, candidate) <= outer


def ratio(cone_sum, pt):
    if pt == 0 or cone_sum >= 2 * pt:
        return 255
    return (128 * cone_sum) // pt


def region_results(particles, candidates, thresholds, pt_min=None):
    """Results of one region: 128 particles, 16 candidates, 8 (inner, outer) pairs.

    pt_min holds the least pT of each class, all at the reset value 0 when not given.
    """
    assert len(particles) == REGION_PARTICLES
    assert len(candidates) == REGION_CANDIDATES
    assert len(thresholds) == CLASSES
    assert pt_min is None or len(pt_min) == CLASSES
    results = []
    for index, candidate in enumerate(candidates):
        cone_sum = sum(p.pt for p in particles if passes(p, candidate, thresholds, pt_min))
        results.append(Result(index, cone_sum, ratio(cone_sum, candidate.pt)))
    return results


# Port words

def particle_word(particle, first=False):
    word = particle.pt & PT_MAX
    word |= (particle.eta & 0x3FF) << 14
    word |= (particle.phi & 0x3FF) << 24
    word |= (particle.kind & 0x7) << 34
    word |= int(particle.present) << 37
    word |= int(first) << 63
    return word


def candidate_word(candidate, first=False):
    word = candidate.pt & PT_MAX
    word |= (candidate.eta & 0x3FF) << 14
    word |= (candidate.phi & 0x3FF) << 24
    word |= int(first) << 63
    return word


def particle_from_word(word):
    return Particle(word & PT_MAX, signed(word >> 14, 10), signed(word >> 24, 10),
                    (word >> 34) & 0x7, bool((word >> 37) & 1))


def candidate_from_word(word):
    return Candidate(word & PT_MAX, signed(word >> 14, 10), signed(word >> 24, 10))


def particle_beats(particles):
    """The 8 beats of 1,024 bits that carry a region's particles."""
    beats = []
    for beat in range(8):
        value = 0
        for lane in range(16):
            index = 16 * beat + lane
            value |= particle_word(particles[index], first=(beat == 0 and lane == 0)) << (64 * lane)
        beats.append(value)
    return beats


def candidate_beats(candidates):
    """The 8 beats of 128 bits that carry a region's candidates."""
    beats = []
    for beat in range(8):
        low = candidate_word(candidates[2 * beat], first=(beat == 0))
        high = candidate_word(candidates[2 * beat + 1])
        beats.append(low | high << 64)
    return beats


def threshold_register(inner, outer):
    return (inner & 0x7FFF) | (outer & 0x7FFF) << 16


def threshold_from_register(value):
    return value & 0x7FFF, (value >> 16) & 0x7FFF


def pt_min_from_register(value):
    return value & PT_MAX


# Stream timing and counters

CLK_PERIOD_PS = 891
REG_CLK_PERIOD_PS = 10_000
REGION_BEATS = 8
PARTICLE_LANES = 16
CANDIDATE_LANES = 2
COUNT_MAX = 0xFFFF
DRAIN_AFTER_PARTICLE = 2
DRAIN_AFTER_CANDIDATE = 3
DRAIN_SPACING = 8
FIRST_RESULT_EDGE = 26
STOP_MARGIN = 3
WRITE_OLD_CYCLES = 32
WRITE_NEW_CYCLES = 40
RESET_OLD_CYCLES = 32
RESET_NEW_CYCLES = 41
THRESHOLD_BASE = 0x010
PT_MIN_BASE = 0x018


@dataclass(frozen=True)
class Beat:
    edge: int
    words: tuple


@dataclass(frozen=True)
class FramedRegion:
    words: tuple
    first_edge: int
    last_edge: int


@dataclass(frozen=True)
class Framing:
    regions: tuple
    errors: tuple

    @property
    def count(self):
        """FRAME_ERRORS field of this port, saturated."""
        value = 0
        for _ in self.errors:
            value = count_frame_error(value)
        return value


def beat_words(data, lanes):
    """The 64-bit words of one beat, lane 0 first, from an integer or a word sequence."""
    if isinstance(data, int):
        return tuple((data >> (64 * lane)) & ((1 << 64) - 1) for lane in range(lanes))
    words = tuple(data)
    assert len(words) == lanes
    return words


def as_beat(beat, lanes):
    if isinstance(beat, Beat):
        return Beat(beat.edge, beat_words(beat.words, lanes))
    edge, data = beat
    return Beat(edge, beat_words(data, lanes))


def first_flag(words):
    return bool((words[0] >> 63) & 1)


def frame_port(beats, lanes):
    """Framing of one port's transferred beats, in order, from a compute reset on.

    Each beat is a Beat or an (edge, data) pair, where data is the whole beat as
    an integer or its 64-bit words, lane 0 first. Use lanes 16 for the particle
    port and 2 for the candidate port. Returns the complete regions (their
    8 * lanes words and the edges of their first and last beats) and the edge of
    every beat that is a framing error.
    """
    regions, errors = [], []
    current = []
    hunting = True
    last_edge = None
    for beat in (as_beat(b, lanes) for b in beats):
        assert last_edge is None or beat.edge > last_edge
        last_edge = beat.edge
        flagged = first_flag(beat.words)

        # hunt for a first beat, after a reset or an unflagged beat 0
        if hunting:
            if flagged:
                current, hunting = [beat], False
            continue

        # beat 0 expected
        if not current:
            if flagged:
                current = [beat]
            else:
                errors.append(beat.edge)
                hunting = True
            continue

        # beats 1 to 7 expected
        if flagged:
            errors.append(beat.edge)
            current = [beat]
            continue
        current.append(beat)
        if len(current) == REGION_BEATS:
            words = tuple(word for b in current for word in b.words)
            regions.append(FramedRegion(words, current[0].edge, current[-1].edge))
            current = []
    return Framing(tuple(regions), tuple(errors))


def count_frame_error(count):
    """One step of a FRAME_ERRORS field, which holds at 65,535."""
    return min(count + 1, COUNT_MAX)


def frame_errors_register(particle_count, candidate_count):
    return min(particle_count, COUNT_MAX) | min(candidate_count, COUNT_MAX) << 16


def status_register(particle_count, candidate_count):
    particle = int(particle_count > 0)
    candidate = int(candidate_count > 0)
    return particle | candidate << 1 | (particle | candidate) << 2


def region_particles(region):
    return [particle_from_word(word) for word in region.words]


def region_candidates(region):
    return [candidate_from_word(word) for word in region.words]


# Pairing and drain

def drain_starts(particle_last_edges, candidate_last_edges):
    """Drain start edges of the paired regions.

    Region n pairs the n-th complete particle region with the n-th complete
    candidate region, and the lists give the edges of their last beats. A region
    with no partner yet does not drain, so the result is as long as the shorter
    list.
    """
    starts = []
    for particle_edge, candidate_edge in zip(particle_last_edges, candidate_last_edges):
        start = max(particle_edge + DRAIN_AFTER_PARTICLE, candidate_edge + DRAIN_AFTER_CANDIDATE)
        if starts:
            start = max(start, starts[-1] + DRAIN_SPACING)
        starts.append(start)
    return starts


def first_error_edge(particle_errors, candidate_errors):
    edges = list(particle_errors) + list(candidate_errors)
    return min(edges) if edges else None


def gives_results(drain_edge, error_edge):
    """Whether a region that starts to drain at drain_edge drives its results.

    error_edge is the edge of the first framing error on either port, or None.
    """
    return error_edge is None or drain_edge < error_edge + STOP_MARGIN


def result_edges(drain_edge):
    """Edges that drive result beats 0 to 7 of a region."""
    return [drain_edge + FIRST_RESULT_EDGE + beat for beat in range(REGION_BEATS)]


# Threshold changes

@dataclass(frozen=True)
class ThresholdWrite:
    """A register write.

    request_ps is the reg_clk edge that takes the request and ack_ps the edge at
    which reg_ack rises, or None for a write that a register reset aborted.
    Writes to other addresses than THRESHOLD_0 to THRESHOLD_7 and PT_MIN_0 to
    PT_MIN_7 change nothing.
    """
    request_ps: int
    ack_ps: object
    address: int
    data: int


@dataclass(frozen=True)
class RegisterReset:
    fall_ps: int


def edge_ps(edge, clk_origin_ps=0):
    """Time of a clk edge, in picoseconds, with edge 0 at clk_origin_ps."""
    return clk_origin_ps + edge * CLK_PERIOD_PS


def first_result_ps(drain_edge, clk_origin_ps=0):
    """Time at which a region's first result leaves.

    Taken as the edge that drives result beat 0 (drain start + 26), the edge at
    which res_valid rises, not the edge after it that samples the beat.
    """
    return edge_ps(drain_edge + FIRST_RESULT_EDGE, clk_origin_ps)


def threshold_updates(event):
    """The (class, (inner, outer)) pairs that one event would set."""
    if isinstance(event, RegisterReset):
        return [(c, RESET_THRESHOLD) for c in range(CLASSES)]
    c = event.address - THRESHOLD_BASE
    if 0 <= c < CLASSES:
        return [(c, threshold_from_register(event.data))]
    return []


def pt_min_updates(event):
    """The (class, least pT) pairs that one event would set."""
    if isinstance(event, RegisterReset):
        return [(c, RESET_PT_MIN) for c in range(CLASSES)]
    c = event.address - PT_MIN_BASE
    if 0 <= c < CLASSES:
        return [(c, pt_min_from_register(event.data))]
    return []


def setting_updates(event):
    """The (register, value) pairs that one event would set.

    Registers 0 to 7 are THRESHOLD_0 to THRESHOLD_7 as (inner, outer) pairs and
    8 to 15 are PT_MIN_0 to PT_MIN_7.
    """
    return threshold_updates(event) + [(CLASSES + c, value) for c, value in pt_min_updates(event)]


def event_time(event):
    return event.fall_ps if isinstance(event, RegisterReset) else event.request_ps


def ordered_events(events):
    """Events in the order in which they apply, a reset after a write at the same time."""
    return sorted(events, key=lambda e: (event_time(e), isinstance(e, RegisterReset)))


def event_status(event, result_ps):
    """'old', 'new' or 'either' for a region whose first result leaves at result_ps.

    All times are in picoseconds on one time base, clk period 891 ps and reg_clk
    period 10 ns. A write is old up to and including 32 clk periods after the
    request edge and new from 40 clk periods after reg_ack rises. A register
    reset is old up to and including 32 clk periods after reg_rst_n falls and
    new from 41 periods after it. A region whose first result leaves before the
    event is old. An aborted write is never new.
    """
    if isinstance(event, RegisterReset):
        old_end = event.fall_ps + RESET_OLD_CYCLES * CLK_PERIOD_PS
        new_start = event.fall_ps + RESET_NEW_CYCLES * CLK_PERIOD_PS
    else:
        old_end = event.request_ps + WRITE_OLD_CYCLES * CLK_PERIOD_PS
        new_start = None if event.ack_ps is None else event.ack_ps + WRITE_NEW_CYCLES * CLK_PERIOD_PS
    if result_ps <= old_end:
        return "old"
    if new_start is not None and result_ps >= new_start:
        return "new"
    return "either"


class Settings(NamedTuple):
    """The thresholds and least pT values of all eight classes at one instant."""
    thresholds: tuple
    pt_min: tuple


def setting_sets(result_ps, events, initial=None, initial_pt_min=None):
    """Every complete set of thresholds and least pT values a region may use.

    result_ps is the time its first result leaves, initial the thresholds and
    initial_pt_min the least pT values before the first event (the reset values
    by default). Each write applies or not on its own, by its own window, and a
    register reset applies to all sixteen registers together. Within one
    register the later applied event wins. The first set is the one with none
    of the undecided events applied. Because a change applies from a region
    boundary, a later region never goes back to a value that an earlier region
    has left. The sets here are per region and do not enforce that, so a
    checker that wants it must track the choice itself.
    """
    start = list(initial) if initial is not None else [RESET_THRESHOLD] * CLASSES
    start += list(initial_pt_min) if initial_pt_min is not None else [RESET_PT_MIN] * CLASSES
    ordered = [e for e in ordered_events(events) if setting_updates(e)]
    status = [event_status(e, result_ps) for e in ordered]
    undecided = [i for i, s in enumerate(status) if s == "either"]
    sets = []
    for mask in range(1 << len(undecided)):
        chosen = {undecided[bit] for bit in range(len(undecided)) if mask >> bit & 1}
        values = list(start)
        for index, event in enumerate(ordered):
            if status[index] == "new" or index in chosen:
                for register, value in setting_updates(event):
                    values[register] = value
        settings = Settings(tuple(values[:CLASSES]), tuple(values[CLASSES:]))
        if settings not in sets:
            sets.append(settings)
    return sets


def threshold_sets(result_ps, events, initial=None):
    """Every complete set of eight thresholds a region may use, as setting_sets gives them."""
    sets = []
    for settings in setting_sets(result_ps, events, initial):
        if settings.thresholds not in sets:
            sets.append(settings.thresholds)
    return sets


def threshold_choices(result_times_ps, events, initial=None):
    """For each region, by the time its first result leaves, the allowed values per class.

    Returns one list per region of eight tuples, each holding the distinct
    (inner, outer) values that class may use, the older value first.
    """
    choices = []
    for result_ps in result_times_ps:
        sets = threshold_sets(result_ps, events, initial)
        per_class = []
        for c in range(CLASSES):
            values = []
            for thresholds in sets:
                if thresholds[c] not in values:
                    values.append(thresholds[c])
            per_class.append(tuple(values))
        choices.append(per_class)
    return choices


def pt_min_choices(result_times_ps, events, initial_pt_min=None):
    """For each region, by the time its first result leaves, the allowed least pT per class.

    Returns one list per region of eight tuples, each holding the distinct least
    pT values that class may use, the older value first.
    """
    choices = []
    for result_ps in result_times_ps:
        sets = setting_sets(result_ps, events, initial_pt_min=initial_pt_min)
        per_class = []
        for c in range(CLASSES):
            values = []
            for settings in sets:
                if settings.pt_min[c] not in values:
                    values.append(settings.pt_min[c])
            per_class.append(tuple(values))
        choices.append(per_class)
    return choices


# Expected result stream

class Choice(NamedTuple):
    """Results under one complete set: thresholds, results and least pT values."""
    thresholds: tuple
    results: tuple
    pt_min: tuple


@dataclass(frozen=True)
class RegionOutcome:
    index: int
    particles: FramedRegion
    candidates: FramedRegion
    drain_edge: int
    gives_results: bool
    alternatives: tuple


@dataclass(frozen=True)
class ResultBeat:
    edge: int
    region: int
    beat: int
    choices: tuple


@dataclass(frozen=True)
class Stream:
    particle: Framing
    candidate: Framing
    regions: tuple
    beats: tuple

    @property
    def frame_errors(self):
        return frame_errors_register(self.particle.count, self.candidate.count)

    @property
    def status(self):
        return status_register(self.particle.count, self.candidate.count)


def expected_stream(particle_transfers, candidate_transfers, events=(), initial=None, clk_origin_ps=0,
                    initial_pt_min=None):
    """Expected result beats for both ports' transfers after one compute reset.

    Transfers go to frame_port, events are ThresholdWrite and RegisterReset records
    with times in picoseconds, and clk edge n is at clk_origin_ps + 891 * n.
    Every paired region is listed with its drain edge and its alternatives, each
    a Choice of thresholds, the 16 results and least pT values. Every result
    beat carries its drive edge and its choices, each a Choice whose results are
    (even result, odd result), one per complete set the region may use.
    """
    particle = frame_port(particle_transfers, PARTICLE_LANES)
    candidate = frame_port(candidate_transfers, CANDIDATE_LANES)
    drains = drain_starts([r.last_edge for r in particle.regions],
                          [r.last_edge for r in candidate.regions])
    error_edge = first_error_edge(particle.errors, candidate.errors)

    regions, beats = [], []
    for index, drain in enumerate(drains):
        particles = particle.regions[index]
        candidates = candidate.regions[index]
        allowed = gives_results(drain, error_edge)
        alternatives = ()
        if allowed:
            sets = setting_sets(first_result_ps(drain, clk_origin_ps), events, initial, initial_pt_min)
            alternatives = tuple(
                Choice(settings.thresholds,
                       tuple(region_results(region_particles(particles), region_candidates(candidates),
                                            settings.thresholds, settings.pt_min)),
                       settings.pt_min)
                for settings in sets)
            for beat, edge in enumerate(result_edges(drain)):
                choices = tuple(Choice(thresholds, (results[2 * beat], results[2 * beat + 1]), pt_min)
                                for thresholds, results, pt_min in alternatives)
                beats.append(ResultBeat(edge, index, beat, choices))
        regions.append(RegionOutcome(index, particles, candidates, drain, allowed, alternatives))
    return Stream(particle, candidate, tuple(regions), tuple(beats))
