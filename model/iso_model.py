"""Reference model of the isolation engine"""

from dataclasses import dataclass

PT_MAX = (1 << 14) - 1
CLAMP = 127
CLASSES = 8
REGION_CANDIDATES = 16
REGION_PARTICLES = 128
RESET_THRESHOLD = (0, 69 * 69)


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


def passes(particle, candidate, thresholds):
    inner, outer = thresholds[particle.kind]
    return particle.present and inner < delta_r2(particle, candidate) <= outer


def ratio(cone_sum, pt):
    if pt == 0 or cone_sum >= 2 * pt:
        return 255
    return (128 * cone_sum) // pt


def region_results(particles, candidates, thresholds):
    """Results of one region: 128 particles, 16 candidates, 8 (inner, outer) pairs."""
    assert len(particles) == REGION_PARTICLES
    assert len(candidates) == REGION_CANDIDATES
    assert len(thresholds) == CLASSES
    results = []
    for index, candidate in enumerate(candidates):
        cone_sum = sum(p.pt for p in particles if passes(p, candidate, thresholds))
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
