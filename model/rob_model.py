#!/usr/bin/env python3
"""Packet-level reference model of the accumulate reorder buffer, after the interface
specification's sections Classification, Commit order and Resets."""

import argparse
import json
import sys
from dataclasses import dataclass, field

SEQ_BITS = 14
SEQ_MODULUS = 1 << SEQ_BITS
HALF_RANGE = SEQ_MODULUS // 2
WINDOW = 64
ENTRIES = 24
SLICES = 4
HELD_BEATS = 7


def signature(line):
    return (line & 0xFFFFF) ^ ((line >> 20) & 0xFFFFF) ^ ((line >> 40) & 0x1FFFF)


def distance(high, low):
    return (high - low) % SEQ_MODULUS


def beat_count(mask):
    return (1 if mask & 0x00FF else 0) + (1 if mask & 0xFF00 else 0)


@dataclass
class Packet:
    origin: int
    seq: int
    pred: int | None
    line: int
    mask: int
    opcode: int = 0
    beats: tuple | None = None

    def __post_init__(self):
        if not 0 <= self.origin < 4096:
            raise ValueError(f"origin {self.origin} out of range")
        if not 0 <= self.seq < SEQ_MODULUS:
            raise ValueError(f"seq {self.seq} out of range")
        if self.pred is not None and not 0 <= self.pred < SEQ_MODULUS:
            raise ValueError(f"pred {self.pred} out of range")
        if not 0 < self.mask < 1 << 16:
            raise ValueError(f"mask {self.mask:#x} must be nonzero and 16 bits")
        if self.beats is not None:
            self.beats = tuple(self.beats)
            if len(self.beats) != beat_count(self.mask):
                raise ValueError(f"mask {self.mask:#06x} needs {beat_count(self.mask)} beats, "
                                 f"{len(self.beats)} given")

    @property
    def slice(self):
        return self.origin & (SLICES - 1)


def blocks(older, newer):
    """True when packet `older` blocks packet `newer` under the commit-order rule.

    Which of the two was admitted first does not matter. The reach of `newer` runs from its
    predecessor down to 8,191 below its own sequence number, so a packet that names no
    predecessor, or one further back than that, is blocked by nothing.
    """
    if older.origin != newer.origin or newer.pred is None:
        return False
    back = distance(newer.seq, older.seq)
    if not distance(newer.seq, newer.pred) <= back < HALF_RANGE:
        return False
    return signature(older.line) == signature(newer.line) and older.mask & newer.mask != 0


@dataclass
class Admitted:
    ident: int
    packet: Packet
    credited: bool
    pred_passed: bool
    early: bool | None = None
    committed: bool = False


@dataclass
class Outcome:
    ident: int
    origin: int
    seq: int
    epoch: int
    result: str
    credited: bool = False
    early: bool | None = None


@dataclass
class Window:
    edge: int = 0
    bitmap: int = 0

    def classify(self, packet):
        d = distance(packet.seq, self.edge)
        if d >= HALF_RANGE or (d < WINDOW and self.bitmap >> d & 1):
            return "duplicate", d
        if d >= WINDOW:
            return "nack_window", d
        if packet.pred is not None and distance(packet.pred, self.edge) < d:
            return "pred_waiting", d
        return "pred_passed", d

    def record(self, d):
        self.bitmap |= 1 << d
        advance = 0
        while self.bitmap & 1:
            self.bitmap >>= 1
            advance += 1
        old_edge = self.edge
        self.edge = (self.edge + advance) % SEQ_MODULUS
        return old_edge, advance


@dataclass
class Model:
    observed: bool = False
    open: bool = False
    credit_limit: int = ENTRIES
    epoch: int = 0
    windows: dict = field(default_factory=dict)
    outstanding: dict = field(default_factory=dict)
    by_seq: dict = field(default_factory=dict)
    waiting: dict = field(default_factory=dict)
    credits_in_use: list = field(default_factory=lambda: [0] * SLICES)
    outcomes: list = field(default_factory=list)
    epochs: list = field(default_factory=lambda: [[]])
    order: list = field(default_factory=list)
    violation: str | None = None

    def fail(self, text):
        if self.violation is None:
            self.violation = text

    # control events
    def core_reset(self):
        self.windows.clear()
        self.outstanding.clear()
        self.by_seq.clear()
        self.waiting.clear()
        self.credits_in_use = [0] * SLICES
        self.open = False
        self.epoch += 1
        self.epochs.append([])

    def write_open(self, value):
        self.open = bool(value)

    def set_credit_limit(self, value):
        if not 0 <= value < 64:
            raise ValueError(f"CREDIT_LIMIT {value} is not a 6-bit value")
        self.credit_limit = min(value, ENTRIES)

    def register_reset(self):
        self.credit_limit = ENTRIES

    def outstanding_entries(self, origin, line):
        return self.outstanding.get((origin, signature(line)), [])

    # packets
    def accept(self, ident, packet, nack_credit=False):
        outcome = Outcome(ident, packet.origin, packet.seq, self.epoch, "discarded")
        self.outcomes.append(outcome)
        if not self.open:
            if nack_credit:
                self.fail(f"event {ident}: credit NACK while the ingress is closed")
            return outcome

        window = self.windows.setdefault(packet.origin, Window())
        result, d = window.classify(packet)
        if result in ("duplicate", "nack_window"):
            outcome.result = result
            if nack_credit:
                self.fail(f"event {ident}: credit NACK for a packet that is a {result}")
            return outcome

        credited = result == "pred_waiting"
        in_use = self.credits_in_use[packet.slice]
        if nack_credit:
            outcome.result = "nack_credit"
            if not credited:
                self.fail(f"event {ident}: credit NACK for origin {packet.origin} seq {packet.seq}, "
                          f"whose predecessor has passed")
            elif self.observed and in_use < self.credit_limit:
                self.fail(f"event {ident}: credit NACK with {in_use} of {self.credit_limit} "
                          f"credits of slice {packet.slice} in use")
            return outcome
        if credited and self.credit_limit == 0:
            self.fail(f"event {ident}: credited admission with CREDIT_LIMIT 0")
        elif credited and self.observed and in_use >= self.credit_limit + HELD_BEATS:
            self.fail(f"event {ident}: credited admission with {in_use} credited packets "
                      f"of slice {packet.slice} outstanding, limit {self.credit_limit}")

        entry = Admitted(ident, packet, credited, pred_passed=not credited)
        self.order_against_outstanding(entry)
        self.advance_edge(packet.origin, window, d)
        self.outstanding.setdefault((packet.origin, signature(packet.line)), []).append(entry)
        self.by_seq.setdefault((packet.origin, packet.seq), []).append(entry)
        self.epochs[self.epoch].append(entry)
        if credited:
            self.waiting.setdefault(packet.origin, []).append(entry)
            self.credits_in_use[packet.slice] += 1
        outcome.result = "admitted"
        outcome.credited = credited
        outcome.early = entry.early
        return outcome

    def order_against_outstanding(self, entry):
        packet = entry.packet
        waits = []
        for other in self.outstanding_entries(packet.origin, packet.line):
            if blocks(other.packet, packet):
                self.order.append((other.ident, entry.ident))
                waits.append(other)
            # an older entry whose predecessor has passed may already have left unseen
            if blocks(packet, other.packet) and (self.observed or not other.pred_passed):
                self.order.append((entry.ident, other.ident))
        if not entry.pred_passed:
            entry.early = False
        elif not waits:
            entry.early = True
        elif self.observed or any(not other.pred_passed for other in waits):
            entry.early = False

    def advance_edge(self, origin, window, d):
        old_edge, advance = window.record(d)
        waiting = self.waiting.get(origin, [])
        for other in waiting:
            if distance(other.packet.pred, old_edge) < advance:
                other.pred_passed = True
        self.waiting[origin] = [other for other in waiting if not other.pred_passed]

    # observed commits
    def commit(self, ident, origin, seq, line=None, mask=None, opcode=None, beats=None):
        candidates = self.by_seq.get((origin, seq))
        if not candidates:
            self.fail(f"event {ident}: commit of origin {origin} seq {seq}, which is not "
                      f"admitted and outstanding in epoch {self.epoch}")
            return
        entry = candidates.pop(0)
        packet = entry.packet
        if not entry.pred_passed:
            self.fail(f"event {ident}: origin {origin} seq {seq} committed before its "
                      f"predecessor {packet.pred} was recorded")
        for other in self.outstanding_entries(origin, packet.line):
            if other is not entry and blocks(other.packet, packet):
                self.fail(f"event {ident}: origin {origin} seq {seq} committed ahead of "
                          f"seq {other.packet.seq} (event {other.ident}), which blocks it")
                break
        for name, value in (("line", line), ("mask", mask), ("opcode", opcode)):
            if value is not None and value != getattr(packet, name):
                self.fail(f"event {ident}: origin {origin} seq {seq} committed with {name} "
                          f"{value:#x}, admitted with {getattr(packet, name):#x}")
        if beats is not None and packet.beats is not None and tuple(beats) != packet.beats:
            self.fail(f"event {ident}: origin {origin} seq {seq} committed with other payload")

        entry.committed = True
        self.outstanding[(origin, signature(packet.line))].remove(entry)
        if not entry.pred_passed:
            self.waiting[origin].remove(entry)
        if entry.credited:
            self.credits_in_use[packet.slice] -= 1

    def finish(self):
        for entry in self.epochs[-1]:
            if not entry.committed:
                self.fail(f"event {entry.ident}: origin {entry.packet.origin} seq "
                          f"{entry.packet.seq} was admitted and never committed")
                return


def number(value):
    if value is None or isinstance(value, int):
        return value
    return int(value, 0)


def packet_from(event):
    beats = event.get("beats")
    if beats is not None:
        beats = tuple(number(beat) for beat in beats)
    return Packet(origin=number(event["origin"]), seq=number(event["seq"]),
                  pred=number(event.get("pred")), line=number(event["line"]),
                  mask=number(event["mask"]), opcode=number(event.get("opcode", 0)), beats=beats)


def run(events, complete=False):
    model = Model(observed=any(event["event"] == "commit" for event in events))
    for ident, event in enumerate(events):
        kind = event["event"]
        if kind == "packet":
            model.accept(ident, packet_from(event), bool(event.get("nack_credit", False)))
        elif kind == "commit":
            model.commit(ident, number(event["origin"]), number(event["seq"]),
                         number(event.get("line")), number(event.get("mask")),
                         number(event.get("opcode")),
                         None if event.get("beats") is None else
                         tuple(number(beat) for beat in event["beats"]))
        elif kind in ("core_reset", "bist_start"):
            model.core_reset()
        elif kind == "open":
            model.write_open(True)
        elif kind == "close":
            model.write_open(False)
        elif kind == "credit_limit":
            model.set_credit_limit(number(event["value"]))
        elif kind == "register_reset":
            model.register_reset()
        else:
            raise ValueError(f"event {ident}: unknown event {kind!r}")
    if complete and model.observed:
        model.finish()
    return model


def predict(events):
    """Outcomes, commit sets and ordered pairs for a stimulus."""
    model = run(events)
    return {
        "outcomes": model.outcomes,
        "commit_sets": [[entry.ident for entry in epoch] for epoch in model.epochs],
        "order": sorted(set(model.order)),
        "violation": model.violation,
    }


def first_violation(events, complete=True):
    """First fault in a log of stimulus and observed commits in cycle order, or None."""
    return run(events, complete).violation


def check_order(prediction, commits, complete=True):
    """First fault of an observed commit sequence against a prediction, or None.

    Each commit names its epoch (default 0) and the identifier of the packet that it commits,
    or its origin and seq, which match the oldest uncommitted packet of that epoch.
    """
    epoch_of = {}
    for epoch, members in enumerate(prediction["commit_sets"]):
        for ident in members:
            epoch_of[ident] = epoch
    by_ident = {outcome.ident: outcome for outcome in prediction["outcomes"]}
    before = {}
    for first, second in prediction["order"]:
        before.setdefault(second, []).append(first)

    done = set()
    for position, commit in enumerate(commits):
        epoch = commit.get("epoch", 0)
        ident = commit.get("id")
        if ident is None:
            matches = [i for i in prediction["commit_sets"][epoch] if i not in done
                       and by_ident[i].origin == commit["origin"] and by_ident[i].seq == commit["seq"]]
            ident = min(matches) if matches else None
        if ident is None or epoch_of.get(ident) != epoch or ident in done:
            return f"commit {position}: {commit} is not an uncommitted packet of epoch {epoch}"
        for first in before.get(ident, []):
            if first not in done:
                return (f"commit {position}: packet {ident} (seq {by_ident[ident].seq}) left "
                        f"before packet {first} (seq {by_ident[first].seq}), which blocks it")
        done.add(ident)

    if complete:
        for ident in prediction["commit_sets"][-1]:
            if ident not in done:
                return f"packet {ident} (seq {by_ident[ident].seq}) was never committed"
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description="Reference model of the reorder buffer.")
    parser.add_argument("events", help="JSON file with a list of events")
    parser.add_argument("--complete", action="store_true",
                        help="traffic has drained: every packet of the last epoch must commit")
    args = parser.parse_args(argv)

    with open(args.events) as handle:
        events = json.load(handle)
    try:
        model = run(events, args.complete)
    except (ValueError, KeyError) as error:
        print(f"bad event list: {error}", file=sys.stderr)
        return 2

    report = {
        "outcomes": [vars(outcome) for outcome in model.outcomes],
        "commit_sets": [[entry.ident for entry in epoch] for epoch in model.epochs],
        "order": sorted(set(model.order)),
        "violation": model.violation,
    }
    json.dump(report, sys.stdout, indent=1)
    print()
    return 1 if model.violation else 0


if __name__ == "__main__":
    sys.exit(main())
