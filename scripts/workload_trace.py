#!/usr/bin/env python3
# ============================================================================
# workload_trace.py : event latency and occupancy from the workload trace
# ============================================================================

import argparse
import collections
import math
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import siddon

PERIOD_NS = 0.9375
TILES = 10
BANKS = 16

# Within one edge, the earlier stages of an event are taken first
ORDER = {kind: rank for rank, kind in enumerate("ADPLFKBSQGWOEIC")}

STAGES = [
    ("accepted to dispatched", "accept", "dispatch"),
    ("dispatched to setup start", "dispatch", "setup"),
    ("line setup", "setup", "line"),
    ("line ready to forward pass", "line", "forward"),
    ("forward pass start to back pass start", "forward", "back"),
    ("back pass start to last update at the tile port", "back", "port_last"),
    ("last update at the tile port to last write-back", "port_last", "write_last"),
]


class TraceError(Exception):
    pass


class Event:
    def __init__(self, number, accept):
        self.number = number
        self.accept = accept
        self.tile = None
        self.dispatch = None
        self.setup = None
        self.line = None
        self.forward = None
        self.back = None
        self.outcome = None
        self.boundaries = 0
        self.issued = 0
        self.written = 0
        self.port_last = None
        self.write_last = None
        self.updates = collections.Counter()


def pop(queue, what):
    if not queue:
        raise TraceError(f"{what} with nothing waiting")
    return queue.popleft()


def percentile(values, fraction):
    ordered = sorted(values)
    rank = max(1, math.ceil(fraction * len(ordered)))
    return ordered[rank - 1]


def summary(values):
    return (min(values), sum(values) / len(values), percentile(values, 0.99), max(values))


def read_trace(path):
    lines = []
    with open(path) as trace:
        for position, text in enumerate(trace):
            fields = text.split()
            if len(fields) < 2 or fields[1] not in ORDER:
                raise TraceError(f"{path}: line {position + 1} not understood: {text.strip()}")
            lines.append((int(fields[0]), ORDER[fields[1]], position, fields[1], fields[2:]))
    lines.sort()
    return lines


def read_log(path):
    with open(path) as log:
        text = log.read()
    figure = re.search(r"^FIGURE cycles_per_event ([0-9.]+)$", text, re.M)
    span = re.search(r"^  first event to the final UNLOAD's first beat (\d+) cycles", text, re.M)
    events = re.search(r"^  input beats \d+, output beats \d+, events (\d+),", text, re.M)
    verdict = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE "))]
    if not figure or not span or not events:
        raise TraceError(f"{path}: no FIGURE, event count or span line")
    return {
        "figure": float(figure.group(1)),
        "span": int(span.group(1)),
        "events": int(events.group(1)),
        "verdict": verdict[-1] if verdict else "none",
    }


# ----------------------------------------------------------------------------
# Event tracking
# ----------------------------------------------------------------------------

def follow_events(lines):
    events = []
    dispatch_order = collections.deque()
    waiting = [collections.deque() for _ in range(TILES)]
    in_setup = [collections.deque() for _ in range(TILES)]
    forward_order = [collections.deque() for _ in range(TILES)]
    back_order = [collections.deque() for _ in range(TILES)]
    passes = [collections.deque() for _ in range(TILES)]
    current = [None] * TILES
    boundaries = [collections.deque() for _ in range(TILES)]
    requests = [collections.deque() for _ in range(TILES)]
    outstanding = collections.defaultdict(collections.deque)
    bank_queue = [collections.deque() for _ in range(BANKS)]
    shared_keys = 0

    for edge, _, _, kind, fields in lines:
        if kind in ("O", "E", "I", "C"):
            continue
        values = [int(field) for field in fields]

        if kind == "A":
            event = Event(len(events), edge)
            events.append(event)
            dispatch_order.append(event)

        elif kind == "D":
            event = pop(dispatch_order, f"dispatch at edge {edge}")
            event.tile = values[0]
            event.dispatch = edge
            waiting[values[0]].append(event)

        elif kind == "P":
            event = pop(waiting[values[0]], f"setup start in tile {values[0]} at edge {edge}")
            event.setup = edge
            in_setup[values[0]].append(event)

        elif kind == "L":
            tile, empty = values
            event = pop(in_setup[tile], f"line result in tile {tile} at edge {edge}")
            event.line = edge
            if empty:
                event.outcome = "missed"
            else:
                forward_order[tile].append(event)
                back_order[tile].append(event)

        elif kind == "F":
            tile, back = values
            order = back_order if back else forward_order
            event = pop(order[tile], f"pass start in tile {tile} at edge {edge}")
            if back:
                event.back = edge
            else:
                event.forward = edge
            passes[tile].append((event, back))

        elif kind == "K":
            tile = values[0]
            event = pop(back_order[tile], f"skip in tile {tile} at edge {edge}")
            event.outcome = "skip"

        elif kind == "B":
            tile, back, first, _ = values
            if first:
                current[tile] = pop(passes[tile], f"first boundary in tile {tile} at edge {edge}")
            if current[tile] is None or current[tile][1] != back:
                raise TraceError(f"boundary of tile {tile} at edge {edge} does not match its pass")
            current[tile][0].boundaries += back
            boundaries[tile].append(current[tile])

        elif kind == "S":
            tile, valid, write = values
            event, back = pop(boundaries[tile], f"request slot in tile {tile} at edge {edge}")
            if valid:
                if write != back:
                    raise TraceError(f"request of tile {tile} at edge {edge} is not of its pass")
                requests[tile].append((event, write))

        elif kind == "Q":
            tile, write, bank, address, lane, data = values
            event, pushed = pop(requests[tile], f"port request of tile {tile} at edge {edge}")
            if write != pushed:
                raise TraceError(f"port request of tile {tile} at edge {edge} left out of order")
            if write:
                outstanding[(tile, bank, address, lane, data)].append(event)
                event.updates[(bank, address, lane, data)] += 1
                event.issued += 1
                event.port_last = edge

        elif kind == "G":
            bank, tile, address, lane, data = values
            owners = outstanding[(tile, bank, address, lane, data)]
            if len({id(owner) for owner in owners}) > 1:
                shared_keys += 1
            event = pop(owners, f"grant of bank {bank} to tile {tile} at edge {edge}")
            bank_queue[bank].append(event)

        elif kind == "W":
            bank = values[0]
            event = pop(bank_queue[bank], f"write-back in bank {bank} at edge {edge}")
            event.written += 1
            event.write_last = edge

    leftovers = sum(len(queue) for queue in bank_queue) + sum(len(owners) for owners in outstanding.values())
    if dispatch_order or leftovers:
        raise TraceError(f"{len(dispatch_order)} events not dispatched, {leftovers} updates not written")
    for event in events:
        if event.written != event.issued:
            raise TraceError(f"event {event.number}: {event.issued} updates issued, {event.written} written")
        if event.outcome is None:
            event.outcome = "updated" if event.issued else "no update"
    return events, shared_keys


# The model's updates of each event must be the ones that the trace gave it
# at the tile port, which checks the attribution through setup and passes
def check_model(events, stream):
    cluster = siddon.Cluster()
    cluster.run(siddon.stream_beats(stream))
    if len(cluster.traces) != len(events):
        raise TraceError(f"the model traced {len(cluster.traces)} events, the trace has {len(events)}")
    for event, trace in zip(events, cluster.traces):
        expected = collections.Counter((*place, update) for place, update in trace.updates)
        if expected != event.updates:
            raise TraceError(f"event {event.number}: updates at the tile port differ from the model's")
    return len(events)


# ----------------------------------------------------------------------------
# Occupancy and conflicts
# ----------------------------------------------------------------------------

def occupancy(lines, first, last):
    cycles = last - first + 1
    sums = collections.defaultdict(int)
    peaks = collections.defaultdict(int)
    full = collections.defaultdict(int)
    ratio = collections.Counter()
    image = collections.Counter()
    written = 0
    boundaries = 0

    def add(name, value, limit=None):
        sums[name] += value
        peaks[name] = max(peaks[name], value)
        if limit is not None and value >= limit:
            full[name] += 1

    for edge, _, _, kind, fields in lines:
        if edge < first or edge > last:
            continue
        values = [int(field) for field in fields] if kind != "C" else fields
        if kind == "O":
            _, buffer, contexts, pool, fifo, reads, updates = values
            add("event buffer", buffer, 2)
            add("line contexts", contexts, 3)
            add("stepper pool credits out", pool, 20)
            add("request FIFO", fifo, 20)
            add("read link credits out", reads, 8)
            add("update link credits out", updates, 8)
        elif kind == "E":
            for value in values:
                add("event credits out", value, 2)
        elif kind == "I":
            add("read ingress queue", values[1], 8)
            add("update ingress queue", values[2], 8)
        elif kind == "C":
            offers, winners, advance, queued = (int(field) for field in values[2:])
            if values[1] == "r":
                ratio["offers"] += offers
                ratio["granted"] += winners
                ratio["lost to a tile"] += offers - winners if advance else 0
                ratio["bank queue full"] += 0 if advance else offers
                ratio["contended cycles"] += offers > 1
                ratio["offer cycles"] += offers > 0
                add("ratio bank input queue", queued, 3)
            else:
                image["offers"] += offers
                image["granted"] += winners
                image["contended cycles"] += offers > 1
                image["offer cycles"] += offers > 0
        elif kind == "W":
            written += 1
        elif kind == "B":
            boundaries += 1

    counts = {
        "event buffer": TILES, "line contexts": TILES, "stepper pool credits out": TILES,
        "request FIFO": TILES, "read link credits out": TILES, "update link credits out": TILES,
        "event credits out": TILES, "read ingress queue": TILES, "update ingress queue": TILES,
        "ratio bank input queue": BANKS,
    }
    limits = {
        "event buffer": 2, "line contexts": 3, "stepper pool credits out": 20, "request FIFO": 20,
        "read link credits out": 8, "update link credits out": 8, "event credits out": 2,
        "read ingress queue": 8, "update ingress queue": 8, "ratio bank input queue": 3,
    }
    table = []
    for name, units in counts.items():
        table.append((name, limits[name], sums[name] / (cycles * units), peaks[name], full[name] / (cycles * units)))
    return cycles, table, ratio, image, written, boundaries


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report(events, shared_keys, checked, lines, log, out):
    updated = [event for event in events if event.outcome == "updated"]
    if len(events) != log["events"]:
        raise TraceError(f"trace has {len(events)} events, the bench accepted {log['events']}")
    if not updated:
        raise TraceError("no event wrote an update")

    first = min(event.accept for event in events)
    last = max(event.write_last for event in updated)
    cycles, table, ratio, image, written, boundaries = occupancy(lines, first, last)
    latency = [event.write_last - event.accept for event in updated]
    outcomes = collections.Counter(event.outcome for event in events)
    rate = 1e9 / PERIOD_NS / log["figure"]

    print(f"bench verdict             {log['verdict']}", file=out)
    print(f"cycles_per_event          {log['figure']:.3f}", file=out)
    print(f"first event to UNLOAD     {log['span']} cycles", file=out)
    print(f"events per second         {rate / 1e6:.2f} M at {1 / PERIOD_NS:.4f} GHz", file=out)
    print(f"events                    {len(events)}: {outcomes['updated']} updated, "
          f"{outcomes['missed']} missed the subset, {outcomes['skip']} skipped, "
          f"{outcomes['no update']} with every update zero", file=out)
    print(f"updates written           {sum(event.written for event in events)}, "
          f"{sum(event.written for event in updated) / len(updated):.1f} an updated event", file=out)
    print(f"updates against the model {checked} events with the model's updates at the tile port", file=out)
    print(f"updates matched by order  {shared_keys} grants with two events on one voxel of one tile", file=out)
    print(f"window                    edges {first} to {last}, {cycles} cycles", file=out)
    print(file=out)

    print("latency, accepted input beat to last ratio write-back (cycles)", file=out)
    print(f"  {'':48s} {'min':>6s} {'mean':>8s} {'p99':>6s} {'max':>6s}", file=out)
    low, mean, high, peak = summary(latency)
    print(f"  {'total':48s} {low:6d} {mean:8.1f} {high:6d} {peak:6d}", file=out)
    for name, start, end in STAGES:
        low, mean, high, peak = summary([getattr(event, end) - getattr(event, start) for event in updated])
        print(f"  {name:48s} {low:6d} {mean:8.1f} {high:6d} {peak:6d}", file=out)
    print(file=out)

    print("occupancy over the window (mean and peak per unit, share of unit cycles at the limit)", file=out)
    print(f"  {'':28s} {'limit':>5s} {'mean':>7s} {'peak':>5s} {'at limit':>9s}", file=out)
    for name, limit, mean, peak, share in table:
        print(f"  {name:28s} {limit:5d} {mean:7.2f} {peak:5d} {100 * share:8.1f}%", file=out)
    print(file=out)

    print("bank arbitration over the window", file=out)
    print(f"  image offers {image['offers']}, granted {image['granted']}, refused "
          f"{image['offers'] - image['granted']} ({100 * (image['offers'] - image['granted']) / image['offers']:.1f}%), "
          f"contended bank cycles {image['contended cycles']} of {image['offer cycles']}", file=out)
    print(f"  ratio offers {ratio['offers']}, granted {ratio['granted']}, lost to another tile "
          f"{ratio['lost to a tile']} ({100 * ratio['lost to a tile'] / ratio['offers']:.1f}%), "
          f"bank queue full {ratio['bank queue full']} ({100 * ratio['bank queue full'] / ratio['offers']:.1f}%), "
          f"contended bank cycles {ratio['contended cycles']} of {ratio['offer cycles']}", file=out)
    print(f"  stepper boundaries {boundaries}, {boundaries / (cycles * TILES):.3f} a tile cycle of 1", file=out)
    print(f"  image reads {image['granted'] / cycles:.2f} a cycle of 16, ratio write-backs "
          f"{written / cycles:.2f} a cycle of 8 ({100 * written / cycles / 8:.1f}%)", file=out)


def write_events(events, path, generator):
    with open(path, "w") as table:
        table.write(f"# generated by {generator}\n")
        table.write("event,tile,outcome,accept,dispatch,setup,line,forward,back,port_last,write_last,back_boundaries,updates,latency\n")
        for event in events:
            latency = event.write_last - event.accept if event.write_last is not None else ""
            fields = [event.number, event.tile, event.outcome, event.accept, event.dispatch, event.setup,
                      event.line, event.forward, event.back, event.port_last, event.write_last,
                      event.boundaries, event.written, latency]
            table.write(",".join("" if field is None else str(field) for field in fields) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("trace")
    parser.add_argument("log")
    parser.add_argument("--events", required=True)
    parser.add_argument("--stream", default="tests/cases/workload/stream.hex")
    parser.add_argument("--generator", default="scripts/workload_trace.py")
    arguments = parser.parse_args()

    try:
        lines = read_trace(arguments.trace)
        log = read_log(arguments.log)
        events, shared_keys = follow_events(lines)
        checked = check_model(events, arguments.stream)
        report(events, shared_keys, checked, lines, log, sys.stdout)
        write_events(events, arguments.events, arguments.generator)
    except (TraceError, OSError, IndexError, ZeroDivisionError) as error:
        print(f"WORKLOAD FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
