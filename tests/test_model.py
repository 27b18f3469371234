#!/usr/bin/env python3
# Self-check of the reference model
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import iso_model as m  # noqa: E402

failures = 0


def check(name, seen, expected):
    global failures
    if seen == expected:
        print(f"ok    {name}: {seen}")
    else:
        failures += 1
        print(f"FAIL  {name}: {seen}, expected {expected}")


def dr2(deta, dphi):
    return m.delta_r2(m.Particle(1, deta, dphi), m.Candidate(1, 0, 0))


# Clamp on each axis
check("eta 127", dr2(127, 0), 16129)
check("eta 128 clamps", dr2(128, 0), 16129)
check("eta 1023 apart clamps", m.delta_r2(m.Particle(1, -512, 0), m.Candidate(1, 511, 0)), 16129)
check("phi 127", dr2(0, 127), 16129)
check("phi -128 clamps", dr2(0, -128), 16129)
check("phi 1023 apart clamps", m.delta_r2(m.Particle(1, 0, 511), m.Candidate(1, 0, -512)), 16129)
check("both axes beyond the clamp", dr2(300, -300), 32258)
check("126 and 127", dr2(126, 127), 126 * 126 + 16129)

# Window edges
reset = [m.RESET_THRESHOLD] * m.CLASSES
check("dr2 0 fails inner 0", m.passes(m.Particle(5, 0, 0), m.Candidate(1, 0, 0), reset), False)
check("dr2 4761 passes", m.passes(m.Particle(5, 69, 0), m.Candidate(1, 0, 0), reset), True)
check("dr2 4762 fails", m.passes(m.Particle(5, 69, 1), m.Candidate(1, 0, 0), reset), False)
wide = [(0, 16129)] * m.CLASSES
check("beyond clamp on one axis passes 16129", m.passes(m.Particle(5, 400, 0), m.Candidate(1, 0, 0), wide), True)
check("beyond clamp on both fails 16129", m.passes(m.Particle(5, 400, 400), m.Candidate(1, 0, 0), wide), False)
check("beyond clamp on both passes 32767", m.passes(m.Particle(5, 400, 400), m.Candidate(1, 0, 0), [(0, 32767)] * 8), True)
check("inner >= outer passes nothing", m.passes(m.Particle(5, 10, 0), m.Candidate(1, 0, 0), [(100, 100)] * 8), False)
check("absent particle adds nothing", m.passes(m.Particle(5, 1, 0, present=False), m.Candidate(1, 0, 0), reset), False)

# Divider
check("ratio 150/100", m.ratio(150, 100), 192)
check("ratio 5/3", m.ratio(5, 3), 213)
check("ratio pT 0", m.ratio(0, 0), 255)
check("ratio pT 0 with a sum", m.ratio(1234, 0), 255)
check("ratio sum 2 pT saturates", m.ratio(200, 100), 255)
check("ratio sum 2 pT - 1", m.ratio(199, 100), 254)
check("ratio at the largest sum", m.ratio(128 * m.PT_MAX, m.PT_MAX), 255)
check("ratio 1/129", m.ratio(1, 129), 0)
check("ratio 1/128", m.ratio(1, 128), 1)

# Whole region, saturated sum and words
particles = [m.Particle(m.PT_MAX, 1, 0, kind=k % 8) for k in range(128)]
candidates = [m.Candidate(m.PT_MAX, 0, 0)] + [m.Candidate(0, 0, 0)] * 15
results = m.region_results(particles, candidates, reset)
check("all 128 particles pass", results[0].cone_sum, 128 * m.PT_MAX)
check("saturated ratio", results[0].ratio, 255)
check("absent candidate ratio", results[15].ratio, 255)
word = m.particle_word(m.Particle(16383, -512, 511, 7, True), first=True)
check("particle word round trip", m.particle_from_word(word), m.Particle(16383, -512, 511, 7, True))
check("first flag in bit 63", word >> 63, 1)
check("candidate beat lanes", m.candidate_beats([m.Candidate(k, 0, 0) for k in range(16)])[3] & 0x3FFF, 6)

print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
sys.exit(1 if failures else 0)
