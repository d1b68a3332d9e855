#!/usr/bin/env python3
# ============================================================================
# siddon.py : bit-exact reference model of the projector cluster
# ============================================================================

import argparse
import sys
from dataclasses import dataclass, field, fields

from gen_roms import ERF_C0, ERF_C1, ERF_C2, SEED

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

T_ONE = 1 << 23
T_INF = (1 << 26) - 1
EDGE = (1024, 1024, 512)
VOXELS = (32, 32, 16)
BANKS = 16
WORDS = 256
LANES = 4
LOAD_BEATS = 2048
UNLOAD_BEATS = 4096
SUM_MAX = (1 << 32) - 1

OP_ORIGIN = 0x1
OP_KERNEL = 0x2
OP_LOAD = 0x3
OP_CLEAR = 0x4
OP_UNLOAD = 0x5


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, low, high):
    return min(max(value, low), high)


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def rcp(n):
    if not 1 <= n < (1 << 40):
        raise ValueError("RCP operand out of range: %d" % n)
    s = 40 - n.bit_length()
    m = (n << s) >> 8
    y = SEED[(m >> 25) & 63]
    for _ in range(2):
        p = (m * y) >> 32
        e = (1 << 32) - p
        y = min((y * e) >> 31, (1 << 32) - 1)
    return y, s


# ----------------------------------------------------------------------------
# Event beat
# ----------------------------------------------------------------------------

@dataclass
class Event:
    x0: int
    y0: int
    z0: int
    x1: int
    y1: int
    z1: int
    tof: int
    ew: int

    @classmethod
    def decode(cls, word):
        values = [signed(word >> (16 * k), 16) for k in range(7)]
        return cls(*values, (word >> 112) & 0xFFFF)

    def encode(self):
        values = [self.x0, self.y0, self.z0, self.x1, self.y1, self.z1, self.tof, self.ew]
        word = 0
        for k, value in enumerate(values):
            word |= (value & 0xFFFF) << (16 * k)
        return word


# ----------------------------------------------------------------------------
# Voxel map
# ----------------------------------------------------------------------------

def voxel_place(x, y, z):
    lane = ((y >> 4) & 1) << 1 | ((x >> 4) & 1)
    address = (z & 15) << 4 | (y & 15)
    bank = ((x & 15) + 5 * (y & 15) + 3 * (z & 15)) % 16
    return bank, address, lane


def place_voxel(bank, address, lane):
    z = address >> 4
    y = (address & 15) | ((lane >> 1) << 4)
    x = ((bank - 5 * (y & 15) - 3 * z) % 16) | ((lane & 1) << 4)
    return x, y, z


# ----------------------------------------------------------------------------
# Line setup
# ----------------------------------------------------------------------------

@dataclass
class Setup:
    empty: int = 1
    t_enter: int = 0
    t_exit: int = 0
    ix: int = 0
    iy: int = 0
    iz: int = 0
    neg_x: int = 0
    neg_y: int = 0
    neg_z: int = 0
    tx: int = 0
    ty: int = 0
    tz: int = 0
    dtx: int = 0
    dty: int = 0
    dtz: int = 0
    tc: int = 0
    scale: int = 0
    ew: int = 0


SETUP_WIDTHS = {
    "empty": 1, "t_enter": 26, "t_exit": 26,
    "ix": 5, "iy": 5, "iz": 4,
    "neg_x": 1, "neg_y": 1, "neg_z": 1,
    "tx": 26, "ty": 26, "tz": 26,
    "dtx": 26, "dty": 26, "dtz": 26,
    "tc": 24, "scale": 24, "ew": 16,
}


def plane_time(c, a, d, y, s):
    q = (c - a) * sign(d)
    magnitude = (abs(q) * y) >> (48 - s)
    return clamp(magnitude if q >= 0 else -magnitude, -T_INF, T_INF)


def line_setup(event, origin, kscale):
    ends = ((event.x0, event.x1), (event.y0, event.y1), (event.z0, event.z1))
    local = []
    delta = []
    recip = []
    low = []
    high = []
    empty = False

    # per axis: local endpoint, difference, box limits
    for axis in range(3):
        a = ends[axis][0] - 32 * origin[axis]
        d = ends[axis][1] - ends[axis][0]
        local.append(a)
        delta.append(d)
        if d == 0:
            recip.append(None)
            low.append(-T_INF)
            high.append(T_INF)
            if not 0 <= a < EDGE[axis]:
                empty = True
            continue
        y, s = rcp(abs(d))
        recip.append((y, s))
        near = plane_time(0, a, d, y, s)
        far = plane_time(EDGE[axis], a, d, y, s)
        low.append(near if d > 0 else far)
        high.append(far if d > 0 else near)

    t_enter = max(0, *low)
    t_exit = min(T_ONE, *high)
    if empty or t_enter >= t_exit or delta == [0, 0, 0]:
        return Setup()

    # first voxel, next crossing and increment; a first voxel that lags the
    # entry point by one voxel on an axis steps once along it
    index = []
    cross = []
    step = []
    for axis in range(3):
        a = local[axis]
        d = delta[axis]
        if d == 0:
            index.append(clamp(a >> 5, 0, VOXELS[axis] - 1))
            cross.append(T_INF)
            step.append(T_INF)
            continue
        p = a + sign(d) * ((t_enter * abs(d)) >> 23)
        i = clamp(p >> 5, 0, VOXELS[axis] - 1)
        y, s = recip[axis]
        c = 32 * (i + 1) if d > 0 else 32 * i
        t = clamp(plane_time(c, a, d, y, s), 0, T_INF)
        dt = min(y >> (43 - s), T_INF)
        if t < t_enter:
            i += sign(d)
            t = min(t + dt, T_INF)
        index.append(i)
        cross.append(t)
        step.append(dt)

    # TOF centre and kernel scale
    sizes = [abs(d) for d in delta]
    length = (5 * max(sizes) + 3 * sum(sizes)) >> 3
    scale = min((length * kscale) >> 9, (1 << 24) - 1)
    tc = (1 << 22) + (event.tof << 7)

    return Setup(
        empty=0, t_enter=t_enter, t_exit=t_exit,
        ix=index[0], iy=index[1], iz=index[2],
        neg_x=int(delta[0] < 0), neg_y=int(delta[1] < 0), neg_z=int(delta[2] < 0),
        tx=cross[0], ty=cross[1], tz=cross[2],
        dtx=step[0], dty=step[1], dtz=step[2],
        tc=tc, scale=scale, ew=event.ew,
    )


# Setup dump line, most significant field first, 73 hex digits with two zero
# pad bits on top (290 bits, ew in bits 15:0):
#   empty 1, t_enter 26, t_exit 26, ix 5, iy 5, iz 4, neg_x 1, neg_y 1, neg_z 1,
#   tx 26, ty 26, tz 26, dtx 26, dty 26, dtz 26, tc 24, scale 24, ew 16
# An empty line dumps empty = 1 and zero in every other field, so a bench
# compares only empty for it.
def pack_setup(setup):
    word = 0
    for item in fields(Setup):
        width = SETUP_WIDTHS[item.name]
        value = getattr(setup, item.name)
        if not 0 <= value < (1 << width):
            raise ValueError("setup field %s out of range: %d" % (item.name, value))
        word = (word << width) | value
    return "%073X" % word


# ----------------------------------------------------------------------------
# Stepper
# ----------------------------------------------------------------------------

def boundaries(setup):
    if setup.empty:
        return []
    cross = [setup.tx, setup.ty, setup.tz]
    step = [setup.dtx, setup.dty, setup.dtz]
    direction = [-1 if setup.neg_x else 1, -1 if setup.neg_y else 1, -1 if setup.neg_z else 1]
    index = [setup.ix, setup.iy, setup.iz]
    result = [(setup.t_enter, None)]
    while True:
        axis = min(range(3), key=lambda k: (cross[k], k))
        moved = index[axis] + direction[axis]
        if cross[axis] >= setup.t_exit or not 0 <= moved < VOXELS[axis]:
            result.append((setup.t_exit, tuple(index)))
            return result
        result.append((cross[axis], tuple(index)))
        cross[axis] = min(cross[axis] + step[axis], T_INF)
        index[axis] = moved


# ----------------------------------------------------------------------------
# Voxel weight
# ----------------------------------------------------------------------------

def kernel_argument(boundary, setup):
    return clamp(((boundary - setup.tc) * setup.scale) >> 18, -16384, 16383)


def erf_value(u):
    v = u + 16384
    i = v >> 10
    f = v & 1023
    value = ERF_C0[i] + ((f * (ERF_C1[i] + ((ERF_C2[i] * f) >> 10))) >> 10)
    return clamp(value, 0, 65535)


def rne(q, h):
    return (q + (1 << (h - 1)) - 1 + ((q >> h) & 1)) >> h


# ----------------------------------------------------------------------------
# Event trace
# ----------------------------------------------------------------------------

@dataclass
class Step:
    boundary: int
    voxel: tuple
    u: int
    e: int
    weight: int


@dataclass
class Trace:
    event: Event
    setup: Setup
    steps: list = field(default_factory=list)
    reads: list = field(default_factory=list)
    forward: int = 0
    skip: int = 1
    ratio: int = 0
    shift: int = 0
    updates: list = field(default_factory=list)

    @property
    def voxels(self):
        return max(len(self.steps) - 1, 0)


def ratio_job(forward, ew):
    if forward == 0:
        return 1, 0, 0
    y, s = rcp(forward)
    ratio = (ew * y) >> 16
    if ratio == 0:
        return 1, 0, 0
    return 0, ratio, 55 - s


def trace_event(event, origin, kscale, read_voxel):
    setup = line_setup(event, origin, kscale)
    trace = Trace(event, setup)
    if setup.empty:
        return trace

    # forward pass
    previous = None
    for boundary, voxel in boundaries(setup):
        u = kernel_argument(boundary, setup)
        e = erf_value(u)
        weight = 0 if previous is None else max(0, e - previous)
        previous = e
        trace.steps.append(Step(boundary, voxel, u, e, weight))
        if voxel is not None and weight > 0:
            value = read_voxel(*voxel)
            trace.forward += value * weight
            trace.reads.append((voxel_place(*voxel), weight, value))

    # ratio and back pass
    trace.skip, trace.ratio, trace.shift = ratio_job(trace.forward, setup.ew)
    if trace.skip:
        return trace
    for item in trace.steps[1:]:
        update = min(rne(item.weight * trace.ratio, trace.shift), 65535)
        if update > 0:
            trace.updates.append((voxel_place(*item.voxel), update))
    return trace


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

class Cluster:
    def __init__(self):
        self.image = [[[0] * LANES for _ in range(WORDS)] for _ in range(BANKS)]
        self.ratio = [[[0] * LANES for _ in range(WORDS)] for _ in range(BANKS)]
        self.traces = []
        self.reset()

    def reset(self):
        self.origin = (0, 0, 0)
        self.kscale = 0
        self.load_beat = None

    def read_voxel(self, x, y, z):
        bank, address, lane = voxel_place(x, y, z)
        return self.image[bank][address][lane]

    def event(self, word):
        trace = trace_event(Event.decode(word), self.origin, self.kscale, self.read_voxel)
        for (bank, address, lane), update in trace.updates:
            word_sums = self.ratio[bank][address]
            word_sums[lane] = min(word_sums[lane] + update, SUM_MAX)
        self.traces.append(trace)
        return trace

    def load_data(self, word):
        j = self.load_beat
        address = j >> 3
        pair = j & 7
        for half in range(2):
            bits = word >> (64 * half)
            self.image[2 * pair + half][address] = [(bits >> (16 * lane)) & 0xFFFF for lane in range(LANES)]
        self.load_beat = j + 1 if j + 1 < LOAD_BEATS else None

    def unload(self):
        beats = []
        for j in range(UNLOAD_BEATS):
            sums = self.ratio[j & 15][j >> 4]
            beats.append(sum(value << (32 * lane) for lane, value in enumerate(sums)))
        return beats

    def clear(self):
        for bank in self.ratio:
            for sums in bank:
                sums[:] = [0] * LANES

    # returns the output beats of an UNLOAD, else an empty list
    def beat(self, tdata, tuser, tlast=0):
        if self.load_beat is not None:
            self.load_data(tdata)
            return []
        if not tuser:
            self.event(tdata)
            return []
        code = tdata & 0xF
        if code == OP_ORIGIN:
            self.origin = tuple(signed(tdata >> shift, 16) for shift in (16, 32, 48))
        elif code == OP_KERNEL:
            self.kscale = (tdata >> 16) & 0xFFFF
        elif code == OP_LOAD:
            self.load_beat = 0
        elif code == OP_CLEAR:
            self.clear()
        elif code == OP_UNLOAD:
            return self.unload()
        return []

    def run(self, beats):
        output = []
        for tdata, tuser, tlast in beats:
            output += self.beat(tdata, tuser, tlast)
        return output


# ----------------------------------------------------------------------------
# Beat and image helpers
# ----------------------------------------------------------------------------

def header(code, payload=0):
    return (payload << 16) | code


def origin_header(ox, oy, oz):
    return header(OP_ORIGIN, (ox & 0xFFFF) | (oy & 0xFFFF) << 16 | (oz & 0xFFFF) << 32)


def kernel_header(kscale):
    return header(OP_KERNEL, kscale & 0xFFFF)


def load_words(volume):
    words = []
    for j in range(LOAD_BEATS):
        address = j >> 3
        pair = j & 7
        word = 0
        for half in range(2):
            for lane in range(LANES):
                x, y, z = place_voxel(2 * pair + half, address, lane)
                word |= volume[x][y][z] << (64 * half + 16 * lane)
        words.append(word)
    return words


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(int(text, 16))
    return values


def stream_beats(path):
    return [(value & ((1 << 128) - 1), (value >> 128) & 1, (value >> 129) & 1) for value in read_hex(path)]


def image_volume(path):
    words = [value & ((1 << 128) - 1) for value in read_hex(path)]
    if len(words) != LOAD_BEATS:
        sys.exit("%s: expected %d LOAD beats, found %d" % (path, LOAD_BEATS, len(words)))
    cluster = Cluster()
    cluster.load_beat = 0
    for word in words:
        cluster.load_data(word)
    return cluster.read_voxel


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def print_trace(trace, origin, kscale):
    event = trace.event
    print("event   x0 %d y0 %d z0 %d x1 %d y1 %d z1 %d tof %d ew %d" % (
        event.x0, event.y0, event.z0, event.x1, event.y1, event.z1, event.tof, event.ew))
    print("config  origin %d,%d,%d kscale %d" % (origin + (kscale,)))
    print()
    print("setup")
    for item in fields(Setup):
        value = getattr(trace.setup, item.name)
        digits = (SETUP_WIDTHS[item.name] + 3) // 4
        print("  %-8s %10d  0x%0*X" % (item.name, value, digits, value))
    if trace.setup.empty:
        print()
        print("empty line: no requests")
        return

    print()
    print("boundaries")
    print("  %3s  %9s %7s  %-12s %4s %4s %4s  %6s %5s %5s" % (
        "k", "T", "T hex", "voxel", "bank", "addr", "lane", "U", "E", "w"))
    for k, item in enumerate(trace.steps):
        if item.voxel is None:
            place = ("-", "-", "-")
            voxel = "first"
        else:
            place = voxel_place(*item.voxel)
            voxel = "%d,%d,%d" % item.voxel
        print("  %3d  %9d %07X  %-12s %4s %4s %4s  %6d %5d %5d" % (
            (k, item.boundary, item.boundary, voxel) + tuple(place) + (item.u, item.e, item.weight)))

    print()
    print("reads")
    for (bank, address, lane), weight, value in trace.reads:
        print("  bank %2d addr %3d lane %d  w %5d  v %5d" % (bank, address, lane, weight, value))
    print()
    print("F       %d  0x%010X" % (trace.forward, trace.forward))
    print("skip    %d" % trace.skip)
    print("R       %d  0x%08X" % (trace.ratio, trace.ratio))
    print("h       %d" % trace.shift)
    print()
    print("updates")
    for (bank, address, lane), update in trace.updates:
        print("  bank %2d addr %3d lane %d  update %5d" % (bank, address, lane, update))


def parse_origin(text):
    parts = [int(value, 0) for value in text.split(",")]
    if len(parts) != 3:
        raise argparse.ArgumentTypeError("origin is ox,oy,oz")
    return tuple(parts)


def command_trace(args):
    if args.image:
        read_voxel = image_volume(args.image)
    else:
        def read_voxel(x, y, z):
            return args.fill
    event = Event.decode(int(args.event, 16))
    trace = trace_event(event, args.origin, args.kscale, read_voxel)
    print_trace(trace, args.origin, args.kscale)


def command_setup(args):
    lines = []
    if args.stream:
        cluster = Cluster()
        for tdata, tuser, tlast in stream_beats(args.stream):
            if cluster.load_beat is None and not tuser:
                lines.append(pack_setup(line_setup(Event.decode(tdata), cluster.origin, cluster.kscale)))
            cluster.beat(tdata, tuser, tlast)
    else:
        for word in read_hex(args.events):
            event = Event.decode(word & ((1 << 128) - 1))
            lines.append(pack_setup(line_setup(event, args.origin, args.kscale)))
    with open(args.out, "w") as handle:
        handle.write("// generated by model/siddon.py\n")
        handle.write("\n".join(lines) + "\n")
    print("%d setup results written to %s" % (len(lines), args.out))


def command_run(args):
    cluster = Cluster()
    output = cluster.run(stream_beats(args.stream))
    print("%5s %5s %6s %5s %7s %12s %4s %10s %2s" % (
        "event", "empty", "voxels", "reads", "updates", "F", "skip", "R", "h"))
    for number, trace in enumerate(cluster.traces):
        print("%5d %5d %6d %5d %7d %12d %4d %10d %2d" % (
            number, trace.setup.empty, trace.voxels, len(trace.reads), len(trace.updates),
            trace.forward, trace.skip, trace.ratio, trace.shift))
    if args.expect:
        expected = read_hex(args.expect)
        if expected != output:
            sys.exit("UNLOAD data differs from %s" % args.expect)
        print("UNLOAD data matches %s (%d beats)" % (args.expect, len(output)))


def main():
    parser = argparse.ArgumentParser(description="Projector cluster reference model.")
    commands = parser.add_subparsers(dest="command", required=True)

    trace = commands.add_parser("trace", help="trace one event")
    trace.add_argument("--event", required=True, help="event beat, 32 hex digits")
    trace.add_argument("--origin", type=parse_origin, default=(0, 0, 0), help="ox,oy,oz in voxels")
    trace.add_argument("--kscale", type=lambda text: int(text, 0), default=0)
    trace.add_argument("--image", help="LOAD data beats, 2048 hex lines")
    trace.add_argument("--fill", type=lambda text: int(text, 0), default=1, help="voxel value without --image")
    trace.set_defaults(handler=command_trace)

    setup = commands.add_parser("setup", help="dump line setup results")
    source = setup.add_mutually_exclusive_group(required=True)
    source.add_argument("--events", help="event beats, one a line")
    source.add_argument("--stream", help="stream.hex of a case, configuration applied")
    setup.add_argument("--origin", type=parse_origin, default=(0, 0, 0))
    setup.add_argument("--kscale", type=lambda text: int(text, 0), default=0)
    setup.add_argument("--out", required=True)
    setup.set_defaults(handler=command_setup)

    run = commands.add_parser("run", help="run a stream and list its events")
    run.add_argument("--stream", required=True)
    run.add_argument("--expect", help="compare UNLOAD data with this file")
    run.set_defaults(handler=command_run)

    # Join "--origin -10,5,3" so that argparse does not take the value for an option
    argv = sys.argv[1:]
    for k in range(len(argv) - 1):
        if argv[k] == "--origin":
            argv[k:k + 2] = ["--origin=" + argv[k + 1], ""]
    args = parser.parse_args([item for item in argv if item != ""])
    args.handler(args)


if __name__ == "__main__":
    main()
