#!/usr/bin/env python3
# ============================================================================
# check_model.py : reference model against exact arithmetic
# ============================================================================

import argparse
import math
import random
import sys
from fractions import Fraction

import gen_cases
import siddon
from gen_roms import ERF_TABLE, SEED, erf_max_error
from siddon import EDGE, T_ONE, Cluster, Event

RESULTS = []


def record(name, samples, worst, limit, unit=""):
    RESULTS.append((name, samples, worst, limit, unit, worst <= limit))


def phi_scaled(u):
    return 32768.0 * (1.0 + math.erf(u / math.sqrt(2.0)))


# ----------------------------------------------------------------------------
# Events
# ----------------------------------------------------------------------------

def random_event(rng, origin):
    base = [32 * o for o in origin]

    # a third of the lines come from the scanner ring, the rest are short lines
    # near the box with some axis-parallel and tied directions
    if rng.random() < 0.35:
        return gen_cases.scanner_line(rng, origin, rng.choice([64, 96, 320]), spread=rng.random())
    start = [b + rng.randrange(-400, size + 400) for b, size in zip(base, EDGE)]
    end = [b + rng.randrange(-400, size + 400) for b, size in zip(base, EDGE)]
    kind = rng.randrange(6)
    if kind == 0:
        axis = rng.randrange(3)
        for other in range(3):
            if other != axis:
                end[other] = start[other]
    elif kind == 1:
        span = rng.randrange(1, 900)
        end = [value + span * rng.choice((-1, 1)) for value in start]
    tof = rng.randrange(-32768, 32768)
    return Event(*start, *end, tof, rng.choice([1, 2, rng.randrange(65536)]))


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def check_rcp(rng, count):
    worst = 0.0
    samples = [1, 2, 3, (1 << 40) - 1, 1 << 39, (1 << 39) - 1]
    samples += [rng.randrange(1, 1 << rng.randrange(1, 41)) for _ in range(count)]
    for n in samples:
        y, s = siddon.rcp(n)
        error = abs(Fraction(y * n, 1 << (71 - s)) - 1)
        worst = max(worst, float(error) * 2 ** 32)
    # A 7-bit seed and two Newton steps leave about 2^-28
    record("RCP relative error", len(samples), worst, 20.0, "2^-32")


def check_rne(rng, count):
    wrong = 0
    for _ in range(count):
        h = rng.randrange(16, 56)
        q = rng.randrange(1 << rng.randrange(1, 64))
        if rng.random() < 0.3:
            q = (q >> h << h) | (1 << (h - 1))
        if siddon.rne(q, h) != round(Fraction(q, 1 << h)):
            wrong += 1
    record("RNE against round-half-even", count, wrong, 0, "cases")


# ----------------------------------------------------------------------------
# Line setup and stepper
# ----------------------------------------------------------------------------

def exact_window(event, origin):
    ends = ((event.x0, event.x1), (event.y0, event.y1), (event.z0, event.z1))
    low = Fraction(0)
    high = Fraction(1)
    for axis in range(3):
        a = ends[axis][0] - 32 * origin[axis]
        d = ends[axis][1] - ends[axis][0]
        if d == 0:
            if not 0 <= a < EDGE[axis]:
                return None
            continue
        near = Fraction(-a, d)
        far = Fraction(EDGE[axis] - a, d)
        low = max(low, min(near, far))
        high = min(high, max(near, far))
    return low, high


def check_lines(rng, count):
    window_error = 0.0
    window_count = 0
    step_error = 0.0
    step_ratio = 0.0
    step_count = 0
    voxel_miss = 0
    voxel_count = 0
    empty_disagree = 0
    early = 0
    erf_error = 0.0
    erf_count = 0
    update_error = 0.0
    update_count = 0
    early_weight = 0
    update_wrong = 0
    rounded_count = 0

    for number in range(count):
        origin = (rng.randrange(-40, 40), rng.randrange(-40, 40), rng.randrange(-20, 20))
        event = random_event(rng, origin)
        kscale = rng.choice([0, 1, 100, 205, 683, 1024, 4000, 0xFFFF])
        setup = siddon.line_setup(event, origin, kscale)
        window = exact_window(event, origin)
        delta = (event.x1 - event.x0, event.y1 - event.y0, event.z1 - event.z0)
        local = (event.x0 - 32 * origin[0], event.y0 - 32 * origin[1], event.z0 - 32 * origin[2])

        # An exact window shorter than 4 LSB may round either way
        exact_empty = window is None or window[1] <= window[0] or delta == (0, 0, 0)
        if exact_empty != bool(setup.empty):
            if window is None or delta == (0, 0, 0) or abs(window[1] - window[0]) * T_ONE > 4:
                empty_disagree += 1
            continue
        if setup.empty:
            continue

        # entry and exit
        for value, exact in ((setup.t_enter, window[0]), (setup.t_exit, window[1])):
            window_error = max(window_error, abs(float(value - exact * T_ONE)))
            window_count += 1

        # interior boundaries against exact plane crossings, voxels against midpoints
        steps = siddon.boundaries(setup)
        taken = [0, 0, 0]
        for k in range(1, len(steps) - 1):
            voxel = steps[k][1]
            following = steps[k + 1][1]
            axis = [m for m in range(3) if voxel[m] != following[m]][0]
            taken[axis] += 1
            plane = 32 * max(voxel[axis], following[axis])
            exact = Fraction(plane - local[axis], delta[axis]) * T_ONE
            error = abs(float(steps[k][0] - exact))
            limit = 2 + taken[axis]
            step_error = max(step_error, error)
            step_ratio = max(step_ratio, error / limit)
            step_count += 1
        # weights from t_enter on
        for k in range(1, len(steps)):
            start = max(steps[k - 1][0], setup.t_enter)
            if steps[k][0] < setup.t_enter:
                early += 1
            if steps[k][0] <= start:
                continue
            middle = Fraction(start + steps[k][0], 2 * T_ONE)
            voxel = steps[k][1]
            for axis in range(3):
                position = local[axis] + delta[axis] * middle
                if not 32 * voxel[axis] - 1 <= position <= 32 * voxel[axis] + 33:
                    voxel_miss += 1
                    break
            voxel_count += 1

        # kernel values against 65536 Phi
        for boundary, _ in steps:
            u = siddon.kernel_argument(boundary, setup)
            if -16384 < u < 16383:
                erf_error = max(erf_error, abs(siddon.erf_value(u) - phi_scaled(u / 4096.0)))
                erf_count += 1

        # unsaturated updates against w ew / F
        modulus = rng.choice([2, 7, 5000, 65536])
        trace = siddon.trace_event(event, origin, kscale, lambda x, y, z: (x * 7 + y * 13 + z * 29) * 2654435761 % modulus)
        if trace.skip:
            continue
        for previous, item in zip(trace.steps, trace.steps[1:]):
            if item.weight == 0:
                continue
            if previous.boundary < setup.t_enter:
                early_weight = max(early_weight, item.weight)
            exact = Fraction(item.weight * event.ew, trace.forward)
            update = min(siddon.rne(item.weight * trace.ratio, trace.shift), 65535)
            rounded_count += 1
            if abs(update - min(round(exact), 65535)) > 1:
                update_wrong += 1
            if exact > 65535:
                continue
            model = Fraction(item.weight * trace.ratio, 1 << trace.shift)
            update_error = max(update_error, float(abs(model - exact)))
            update_count += 1

    record("empty decision against exact window", count, empty_disagree, 0, "lines")
    record("t_enter, t_exit against exact", window_count, window_error, 2.0, "T LSB")
    record("plane crossings against exact", step_count, step_ratio, 1.0, "of 2 + steps")
    RESULTS.append(("  largest crossing error", step_count, step_error, None, "T LSB", True))
    record("voxel against segment midpoint", voxel_count, voxel_miss, 0, "voxels")
    record("boundaries before t_enter", voxel_count, early, 0, "boundaries")
    record("weight before t_enter", voxel_count, early_weight, 0, "LSB")
    record("E(U) against 65536 Phi", erf_count, erf_error, 3.0, "LSB")
    record("R w 2^-h against w ew / F", update_count, update_error, 2.0, "LSB")
    record("update off round(w ew / F) by > 1", rounded_count, update_wrong, 0, "updates")


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

def check_memories(rng):
    places = {siddon.voxel_place(x, y, z) for x in range(32) for y in range(32) for z in range(16)}
    back = all(siddon.place_voxel(*siddon.voxel_place(x, y, z)) == (x, y, z)
               for x in range(32) for y in range(32) for z in range(16))
    record("voxel map is one to one", 16384, 16384 - len(places) + (0 if back else 1), 0, "collisions")

    volume = gen_cases.uniform_volume(rng)
    cluster = Cluster()
    cluster.run([(siddon.header(siddon.OP_LOAD), 1, 0)] + [(word, 1, 0) for word in siddon.load_words(volume)])
    wrong = sum(1 for x in range(32) for y in range(32) for z in range(16)
                if cluster.read_voxel(x, y, z) != volume[x][y][z])
    record("LOAD places every voxel", 16384, wrong, 0, "voxels")

    for bank in range(16):
        for address in range(256):
            cluster.ratio[bank][address] = [(bank << 24) | (address << 8) | lane for lane in range(4)]
    beats = cluster.beat(siddon.header(siddon.OP_UNLOAD), 1, 1)
    wrong = 0
    for j, word in enumerate(beats):
        for lane in range(4):
            if (word >> (32 * lane)) & 0xFFFFFFFF != ((j & 15) << 24) | ((j >> 4) << 8) | lane:
                wrong += 1
    record("UNLOAD order", len(beats) * 4, wrong, 0, "sums")


def check_order(rng):
    case = gen_cases.case_backpressure()
    events = [beat for beat in case.beats if beat[1] == 0]
    prologue = case.beats[:case.beats.index(events[0])]
    shuffled = list(events)
    rng.shuffle(shuffled)
    unload = (siddon.header(siddon.OP_UNLOAD), 1, 1)
    direct = Cluster().run(prologue + events + [unload])
    mixed = Cluster().run(prologue + shuffled + [unload])
    record("UNLOAD independent of event order", len(events), int(direct != mixed), 0, "differences")


def check_roms():
    seeds = sum(1 for i, value in enumerate(SEED) if value != (1 << 63) // ((1 << 31) + i * (1 << 25) + (1 << 24)))
    record("seed ROM formula", 64, seeds, 0, "entries")
    record("erf ROM max error", 32 * 1024, erf_max_error(ERF_TABLE), 3.0, "LSB")


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the reference model against exact arithmetic.")
    parser.add_argument("--events", type=int, default=3000)
    parser.add_argument("--seed", type=int, default=7)
    args = parser.parse_args()
    rng = random.Random(args.seed)

    check_roms()
    check_rcp(rng, 20000)
    check_rne(rng, 20000)
    check_lines(rng, args.events)
    check_memories(rng)
    check_order(rng)

    print("%-40s %8s %12s %8s  %-12s %s" % ("check", "samples", "worst", "limit", "unit", "result"))
    failed = 0
    for name, samples, worst, limit, unit, passed in RESULTS:
        limit_text = "-" if limit is None else "%g" % limit
        print("%-40s %8d %12.4g %8s  %-12s %s" % (name, samples, worst, limit_text, unit, "pass" if passed else "FAIL"))
        failed += not passed
    if failed:
        print("MODEL CHECK FAIL: %d checks" % failed)
        sys.exit(1)
    print("MODEL CHECK PASS")


if __name__ == "__main__":
    main()
