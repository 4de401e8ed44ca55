#!/usr/bin/env python3
# ===========================================================================
# selfcheck.py : reference model and case file checks
# ===========================================================================

import filecmp
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import correlator_model as model  # noqa: E402
import make_cases  # noqa: E402

CASE_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                              "..", "tests", "cases")


def random_matrix(rng):
    pixels = set()
    for _ in range(rng.randint(0, 80)):
        width = rng.randint(1, 5)
        column = rng.randrange(model.COLUMNS)
        row = rng.randrange(model.ROWS)
        height = rng.choice((1, 1, 1, 2, 3))
        for r in range(row, min(row + height, model.ROWS)):
            for c in range(column, min(column + width, model.COLUMNS)):
                pixels.add((c, r))
    masked = set()
    if pixels and rng.random() < 0.5:
        masked = set(rng.sample(sorted(pixels), min(4, len(pixels))))
    return pixels, masked


def seam_matrices():
    """Shapes across every seam and both chip ends, column by column."""
    shapes = [
        [(0, 0), (1, 0), (1, 1)],
        [(0, 4), (1, 4), (0, 5), (1, 5)],
        [(0, 2), (0, 3), (0, 4)],
        [(0, 7), (1, 7), (2, 7), (1, 8)],
        [(0, 9), (1, 9), (2, 9), (3, 9)],
        [(0, 12), (2, 12), (1, 13)],
    ]
    for boundary in (0, 30, 60, 90, 120):
        for shift in range(-4, 3):
            pixels = set()
            for shape in shapes:
                for column, row in shape:
                    c = boundary + shift + column
                    if 0 <= c < model.COLUMNS:
                        pixels.add((c, row))
            yield pixels, set()


def check_cross(count, seed):
    """Per-quarter clustering matches clustering of the whole matrix."""
    rng = random.Random(seed)
    cases = list(seam_matrices())
    cases += [random_matrix(rng) for _ in range(count)]
    failures = 0
    for pixels, masked in cases:
        for width_cut in range(4):
            flags, centroids = model.cross_check(model.hit_rows(pixels),
                                                 masked, width_cut)
            if flags or centroids:
                failures += 1
                print(f"cross-check: width cut {width_cut}, pixels "
                      f"{sorted(pixels)}, masked {sorted(masked)}: "
                      f"{sorted(flags)} {sorted(centroids)}")
    return failures == 0


def check_empty_code():
    """The broadcast empty code 0x100 stands for the empty lane words only."""
    for low in range(-16, 16):
        for high in range(-16, 16):
            for word in range(256):
                code = model.broadcast_code(model.correct_strip(word, low,
                                                                high))
                if (code == model.EMPTY_STRIP) != (word >= 240):
                    print(f"empty code: word {word}, offsets {low} {high}")
                    return False
    return True


# Out-of-step pulses after a trigger in crossing t, worked out by hand from
# the phase register: pulses in cycles 3t + 2, 3t + 4 and so on, the edge
# after 3t at which the read leaves, and the edge that loads word 0
TRAIN_STARTS = ((0, 3, 12), (4, 12, 18), (5, 15, 21))
TRAIN_TRIGGER = 100
TRAIN_LATENCY = 40


def train_stimulus(pulses):
    t = TRAIN_TRIGGER
    stimulus = model.Stimulus(crossings=t + 100, triggers={t, t + 8})
    stimulus.writes = [(0, "top", model.ADDRESS_LATENCY_LOW, TRAIN_LATENCY),
                       (0, "top", model.ADDRESS_LATENCY_HIGH, 0)]
    for k in range(pulses):
        cycle = 3 * t + 2 + 2 * k
        if cycle % 3 == 2:
            stimulus.extra_sync.add((cycle // 3, 2))
        elif cycle % 3 == 1:
            stimulus.sync[cycle // 3] = 1
    return stimulus


def check_frame_start():
    """Frames behind trains of pulses wait for the strip word, four edges
    after the read leaves, and the next frame follows back to back."""
    failures = 0
    c = 3 * TRAIN_TRIGGER
    for pulses, leave, start in TRAIN_STARTS:
        run = model.Run(train_stimulus(pulses))
        control = run.control
        first, queued = run.frames
        seen = (control.next_phase0(c + 1) - c,
                control.boundaries[first.index] - c,
                queued.index - first.index)
        if seen != (leave, start, run.frame_length):
            failures += 1
            print(f"frame start: {pulses} pulses, read, word 0 and next "
                  f"frame expected at {leave}, {start}, "
                  f"{run.frame_length}, seen {seen}")
        if first.free or queued.free or first.start_held != (pulses > 0):
            failures += 1
            print(f"frame start: {pulses} pulses, words "
                  f"{sorted(first.free | queued.free)} free")
    return failures == 0


def check_cases():
    """The committed case files are exactly what the generator writes."""
    with tempfile.TemporaryDirectory() as directory:
        names = []
        for build in make_cases.CASES:
            case = build(model.DEFAULT_SLOTS)
            case.write_files(directory)
            names += [case.name + ".stim", case.name + ".exp"]
        match, mismatch, errors = filecmp.cmpfiles(
            directory, CASE_DIRECTORY, names, shallow=False)
    for name in mismatch + errors:
        print(f"case files: tests/cases/{name} differs from the generator")
    return not mismatch and not errors


def main():
    results = [check_cross(3000, seed=11), check_empty_code(),
               check_frame_start(), check_cases()]
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
