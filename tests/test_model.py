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

# Streams of regions
FIRST = 1 << 63
T = m.CLK_PERIOD_PS


def stream_particles(region):
    particles = [m.Particle(50, 1, 0)] + [m.Particle(0, 0, 0, present=False)] * 127
    return m.particle_beats(particles)


def stream_candidates(region):
    return m.candidate_beats([m.Candidate(50 * (region + 1), 0, 0)] * 16)


def transfers(beats, first_edge):
    return [(first_edge + offset, beat) for offset, beat in enumerate(beats)]


def regions_of(build, count):
    return [beat for region in range(count) for beat in build(region)]


def beat0_ratios(stream):
    return [beat.choices[0][1][0].ratio for beat in stream.beats if beat.beat == 0]


expected_ratio = [128, 64, 42, 32, 25, 21, 18, 16]

# Lock step at full rate
lock = m.expected_stream(transfers(regions_of(stream_particles, 8), 0),
                         transfers(regions_of(stream_candidates, 8), 0))
check("lock step drains every 8 edges", [r.drain_edge for r in lock.regions], [10 + 8 * n for n in range(8)])
check("lock step result beats", len(lock.beats), 64)
check("lock step first result edge", lock.beats[0].edge, 36)
check("lock step result edges consecutive", [b.edge for b in lock.beats[:9]], list(range(36, 44)) + [44])
check("lock step ratios", beat0_ratios(lock), expected_ratio)
check("result beat 3 indices", [r.index for r in lock.beats[3].choices[0][1]], [6, 7])
check("lock step no errors", (lock.frame_errors, lock.status), (0, 0))
check("particle rule", m.drain_starts([9, 17], [7, 15]), [11, 19])
check("candidate rule", m.drain_starts([7, 15], [9, 17]), [12, 20])
check("spacing rule", m.drain_starts([20, 21], [0, 1]), [22, 30])
check("unpaired region does not drain", m.drain_starts([7, 15, 23], [7]), [10])

# Candidates two regions ahead
ahead = m.expected_stream(transfers(regions_of(stream_particles, 4), 16),
                          transfers(regions_of(stream_candidates, 4), 0))
check("ahead drains", [r.drain_edge for r in ahead.regions], [25, 33, 41, 49])
check("ahead pairs by order", [m.region_candidates(r.candidates)[0].pt for r in ahead.regions], [50, 100, 150, 200])
check("ahead ratios", beat0_ratios(ahead), expected_ratio[:4])

# Discarded beats after a reset
tail_beats = stream_particles(0)[3:]
late = m.frame_port(transfers(tail_beats + regions_of(stream_particles, 2), 0), m.PARTICLE_LANES)
check("discarded beats are not errors", late.errors, ())
check("regions after the discard", [(r.first_edge, r.last_edge) for r in late.regions], [(5, 12), (13, 20)])
late_cand = m.frame_port(transfers(stream_candidates(0)[1:] + stream_candidates(1), 0), m.CANDIDATE_LANES)
check("candidate discard after reset", (late_cand.errors, len(late_cand.regions)), ((), 1))

# First flag moved from beat 0 to beat 3 of particle region 5
moved = regions_of(stream_particles, 8)
moved[40] &= ~FIRST
moved[43] |= FIRST
shifted = m.expected_stream(transfers(moved, 0), transfers(regions_of(stream_candidates, 8), 0))
check("unflagged beat 0 and early flag", shifted.particle.errors, (40, 48))
check("particle regions kept", [r.last_edge for r in shifted.particle.regions], [7, 15, 23, 31, 39, 55, 63])
check("candidate port clean", shifted.candidate.errors, ())
check("particle error count", shifted.frame_errors, 2)
check("particle sticky bits", shifted.status, 0b101)
check("drains after the error", [r.drain_edge for r in shifted.regions], [10, 18, 26, 34, 42, 57, 65])
check("drain 2 after the error gives results", [r.gives_results for r in shifted.regions],
      [True] * 5 + [False] * 2)
check("results up to region 4", (len(shifted.beats), shifted.beats[-1].edge), (40, 75))

# Unflagged candidate beat 0 in region 5
dropped = regions_of(stream_candidates, 8)
dropped[40] &= ~FIRST
for offset, regions_with_results in ((1, 5), (2, 4)):
    stopped = m.expected_stream(transfers(regions_of(stream_particles, 8), offset), transfers(dropped, 0))
    check(f"offset {offset} candidate errors", stopped.candidate.errors, (40,))
    check(f"offset {offset} candidate regions", len(stopped.candidate.regions), 7)
    check(f"offset {offset} registers", (stopped.frame_errors, stopped.status), (1 << 16, 0b110))
    check(f"offset {offset} drain 4", stopped.regions[4].drain_edge, 41 + offset)
    check(f"offset {offset} regions with results", sum(r.gives_results for r in stopped.regions), regions_with_results)
    check(f"offset {offset} result beats", len(stopped.beats), 8 * regions_with_results)
check("results stop at 3 cycles", [m.gives_results(e, 40) for e in (39, 42, 43, 60)], [True, True, False, False])
check("results flow without errors", m.gives_results(10 ** 6, None), True)
check("first error of either port", m.first_error_edge((48, 50), (44,)), 44)

# Error counter
check("counter steps", m.count_frame_error(0), 1)
check("counter reaches 65535", m.count_frame_error(65534), 65535)
check("counter holds at 65535", m.count_frame_error(65535), 65535)
check("port count saturates", m.Framing((), tuple(range(70000))).count, 65535)
check("FRAME_ERRORS fields saturate", m.frame_errors_register(70000, 2), 0x0002FFFF)
check("FRAME_ERRORS both full", m.frame_errors_register(65535, 65535), 0xFFFFFFFF)
check("STATUS candidate only", m.status_register(0, 3), 0b110)

# Threshold write windows
request, ack = 1_000_000, 1_040_000
write = m.ThresholdWrite(request, ack, 0x013, m.threshold_register(100, 2000))
times = [request - 500_000, request + 32 * T, request + 32 * T + 1, ack + 40 * T - 1, ack + 40 * T, ack + 10 ** 6]
choices = m.threshold_choices(times, [write])
old, new = m.RESET_THRESHOLD, (100, 2000)
check("write windows class 3", [c[3] for c in choices],
      [(old,), (old,), (old, new), (old, new), (new,), (new,)])
check("other classes untouched", {c[k] for c in choices for k in range(8) if k != 3}, {(old,)})
check("write to ID ignored", m.threshold_choices([ack + 10 ** 6], [m.ThresholdWrite(request, ack, 0x000, 5)])[0][0], (old,))

# Register reset between writes
fall = 2_000_000
before = [m.ThresholdWrite(0, 40_000, 0x010, m.threshold_register(10, 20)),
          m.ThresholdWrite(50_000, 90_000, 0x011, m.threshold_register(50, 60))]
aborted = m.ThresholdWrite(fall - 20_000, None, 0x012, m.threshold_register(70, 80))
after = m.ThresholdWrite(3_000_000, 3_040_000, 0x010, m.threshold_register(30, 40))
events = before + [m.RegisterReset(fall), aborted, after]
times = [fall + 32 * T, fall + 33 * T, fall + 41 * T - 1, fall + 41 * T, 3_040_000 + 40 * T]
choices = m.threshold_choices(times, events)
check("reset class 0", [c[0] for c in choices],
      [((10, 20),), ((10, 20), old), ((10, 20), old), (old,), ((30, 40),)])
check("reset class 1", [c[1] for c in choices], [((50, 60),), ((50, 60), old), ((50, 60), old), (old,), (old,)])
check("aborted write class 2", [c[2] for c in choices], [(old, (70, 80)), (old, (70, 80)), (old, (70, 80)), (old,), (old,)])
sets = m.threshold_sets(fall + 33 * T, before + [m.RegisterReset(fall)])
check("reset applies to all classes together", [s[:2] for s in sets], [((10, 20), (50, 60)), (old, old)])

# Threshold choice on the result beats
request = m.edge_ps(52 - 33)
changed = m.expected_stream(transfers(regions_of(stream_particles, 4), 0),
                            transfers(regions_of(stream_candidates, 4), 0),
                            [m.ThresholdWrite(request, request + 30_000, 0x010, m.threshold_register(0, 0))])
check("alternatives per region", [len(r.alternatives) for r in changed.regions], [1, 1, 2, 2])
check("region 2 ratio old or new", [c[1][0].ratio for c in changed.beats[16].choices], [42, 0])
check("choice names its thresholds", changed.beats[16].choices[1][0][0], (0, 0))

# Release 1.1 cases with every least pT at 0
CASES = Path(__file__).resolve().parent / "cases"


def hex_lines(name):
    lines = (CASES / name).read_text().splitlines()
    return [int(line, 16) for line in lines if line and not line.startswith("//")]


def words_of(beats, lanes):
    return [(beat >> (64 * lane)) & ((1 << 64) - 1) for beat in beats for lane in range(lanes)]


groups, regions_per_group = hex_lines("layout.hex")
case_thresholds = [m.threshold_from_register(word) for word in hex_lines("thresholds.hex")]
case_particles = hex_lines("particles.hex")
case_candidates = hex_lines("candidates.hex")
case_results = hex_lines("results.hex")
differing = 0
for region in range(groups * regions_per_group):
    group = region // regions_per_group
    particles = [m.particle_from_word(w) for w in words_of(case_particles[8 * region:8 * region + 8], 16)]
    candidates = [m.candidate_from_word(w) for w in words_of(case_candidates[8 * region:8 * region + 8], 2)]
    thresholds = case_thresholds[8 * group:8 * group + 8]
    committed = case_results[16 * region:16 * region + 16]
    for pt_min in ([0] * m.CLASSES, None):
        words = [r.index << 29 | r.cone_sum << 8 | r.ratio
                 for r in m.region_results(particles, candidates, thresholds, pt_min)]
        differing += words != committed
check("1.1 case regions", (groups * regions_per_group, len(case_results)), (24, 384))
check("1.1 case results with every least pT at 0", differing, 0)

# Least pT of one class
near = m.Candidate(100, 0, 0)
least = [0] * m.CLASSES
least[2] = 500
check("pT equal to the least pT passes", m.passes(m.Particle(500, 1, 0, kind=2), near, reset, least), True)
check("pT one below fails", m.passes(m.Particle(499, 1, 0, kind=2), near, reset, least), False)
check("pT one above passes", m.passes(m.Particle(501, 1, 0, kind=2), near, reset, least), True)
check("other classes keep least pT 0", m.passes(m.Particle(0, 1, 0, kind=3), near, reset, least), True)
check("least pT does not rescue a failed window", m.passes(m.Particle(900, 69, 1, kind=2), near, reset, least), False)
check("empty slot above the least pT adds nothing",
      m.passes(m.Particle(9000, 1, 0, kind=2, present=False), near, reset, least), False)
top = [m.PT_MAX] * m.CLASSES
check("least pT 0x3FFF passes pT 0x3FFF", m.passes(m.Particle(m.PT_MAX, 1, 0, kind=7), near, reset, top), True)
check("least pT 0x3FFF fails pT 0x3FFE", m.passes(m.Particle(m.PT_MAX - 1, 1, 0, kind=7), near, reset, top), False)
check("least pT register keeps bits 13 to 0", m.pt_min_from_register(0xFFFF_FFFF), 0x3FFF)
check("least pT register ignores bits 31 to 14", m.pt_min_from_register(0xFFFF_C000), 0)

# Eight classes against eight different least values
values = [0, 1, 63, 256, 1000, 4095, 9000, 16382]
particles = []
for kind, value in enumerate(values):
    for offset in (-1, 0, 1):
        pt = value + offset
        if 0 <= pt <= m.PT_MAX:
            particles.append(m.Particle(pt, 2, 1, kind))
    particles.append(m.Particle(min(value + 7, m.PT_MAX), 2, 1, kind, present=False))
passing = [p.pt for p in particles if p.present and p.pt >= values[p.kind]]
particles += [m.Particle(0, 0, 0, present=False)] * (128 - len(particles))
candidates = [m.Candidate(m.PT_MAX, 0, 0)] * 16
per_class = m.region_results(particles, candidates, reset, values)
check("each class against its own least pT", per_class[0].cone_sum, sum(passing))
check("each class at least pT 0", m.region_results(particles, candidates, reset)[0].cone_sum,
      sum(p.pt for p in particles if p.present))
shifted = values[1:] + values[:1]
check("least pT follows the class, not the slot",
      m.region_results(particles, candidates, reset, shifted)[0].cone_sum == per_class[0].cone_sum, False)

# Least pT write windows
request, ack = 1_000_000, 1_040_000
write = m.ThresholdWrite(request, ack, 0x01B, 0xFFFF_C000 | 700)
times = [request - 500_000, request + 32 * T, request + 32 * T + 1, ack + 40 * T - 1, ack + 40 * T, ack + 10 ** 6]
choices = m.pt_min_choices(times, [write])
check("least pT windows class 3", [c[3] for c in choices], [(0,), (0,), (0, 700), (0, 700), (700,), (700,)])
check("least pT write leaves other classes", {c[k] for c in choices for k in range(8) if k != 3}, {(0,)})
check("least pT write leaves the thresholds", m.threshold_choices(times, [write])[-1][3], (old,))
check("write to 0x020 changes nothing", m.setting_updates(m.ThresholdWrite(0, 1, 0x020, 5)), [])
check("write to 0x017 is a threshold", m.setting_updates(m.ThresholdWrite(0, 1, 0x017, 5)), [(7, (5, 0))])

# Threshold and least pT of one class, one write after the other
first = m.ThresholdWrite(1_000_000, 1_040_000, 0x01C, 300)
second = m.ThresholdWrite(1_050_000, 1_090_000, 0x014, m.threshold_register(10, 900))


def class_4_pairs(result_ps):
    return [(s.pt_min[4], s.thresholds[4]) for s in m.setting_sets(result_ps, [first, second])]


check("first write undecided, second old", class_4_pairs(1_075_000), [(0, old), (300, old)])
check("first write new, second undecided", class_4_pairs(1_080_000), [(300, old), (300, (10, 900))])
check("between the windows only the pair in between", class_4_pairs(1_076_000), [(300, old)])
check("never the new threshold with the old least pT",
      any((0, (10, 900)) in class_4_pairs(t) for t in range(1_000_000, 1_200_000, 500)), False)
check("new pair after both windows",
      [(s.pt_min[4], s.thresholds[4]) for s in m.setting_sets(1_090_000 + 40 * T, [first, second])],
      [(300, (10, 900))])

# Register reset of the least pT values
fall = 2_000_000
events = [m.ThresholdWrite(0, 40_000, 0x018, 250), m.ThresholdWrite(50_000, 90_000, 0x010, m.threshold_register(1, 2)),
          m.RegisterReset(fall)]
sets = m.setting_sets(fall + 33 * T, events)
check("reset takes all sixteen registers together",
      [(s.pt_min[0], s.thresholds[0]) for s in sets], [(250, (1, 2)), (0, old)])
check("reset values from 41 cycles", m.setting_sets(fall + 41 * T, events), [m.Settings((old,) * 8, (0,) * 8)])
check("old values up to 32 cycles", [s.pt_min[0] for s in m.setting_sets(fall + 32 * T, events)], [250])

# Least pT choice on the result beats
request = m.edge_ps(52 - 33)
least_write = m.ThresholdWrite(request, request + 30_000, 0x018, 51)
changed = m.expected_stream(transfers(regions_of(stream_particles, 4), 0),
                            transfers(regions_of(stream_candidates, 4), 0), [least_write])
check("least pT alternatives per region", [len(r.alternatives) for r in changed.regions], [1, 1, 2, 2])
check("region 2 ratio old or new least pT", [c.results[0].ratio for c in changed.beats[16].choices], [42, 0])
check("choice names its least pT", [c.pt_min[0] for c in changed.beats[16].choices], [0, 51])
late = m.expected_stream(transfers(regions_of(stream_particles, 4), 0),
                         transfers(regions_of(stream_candidates, 4), 0), initial_pt_min=[50] * 8)
check("initial least pT equal to the particle pT", beat0_ratios(late), expected_ratio[:4])

print(f"{'PASS' if failures == 0 else 'FAIL'}: {failures} failures")
sys.exit(1 if failures else 0)
