#!/usr/bin/env python3
# Testbench vector generator

import argparse
import math
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

import btag_model as model  # noqa: E402

# Cycles per step of the design under test (16 / LANES); every period, gap and offset follows from it
PHASES = 4
PERIOD = model.event_period(PHASES)
EARLY = PERIOD - 2 * PHASES
DELAY = model.score_delay(PHASES)
LAST_SCORE = DELAY + (model.JETS - 1) * PHASES
TAIL = model.IN_FLIGHT_TAIL
GUARD = model.GUARD_COUNT
RING_BYTES = model.RING_BYTES

# Ring clock in core cycles; the bench runs the core at 1 ns and the ring at 10 ns
RING_CYCLES = 10
LOAD_LEAD = 7
CORE_RESET_CYCLES = 48
RING_RESET_CYCLES = 40
RING_RESET_LAG = 2
CHECK_QUIET = 24

# Cycles from the head's first phase of a jet to its score word, plus the reset synchronizer's two
HEAD_LEAD = PHASES + 4 + 2

# Arrival jitter of back-to-back events, in cycles; an early arrival must stay within the early close
JITTER_EARLY = 4
JITTER_LATE = 8
if JITTER_EARLY > PERIOD - EARLY:
    raise ValueError("early arrival of %d cycles would close a window before its early-close age" % JITTER_EARLY)

# Record types of the vector file
TRK = 1
SCORE = 2
ERR = 3
CRST = 4
RRST = 5
LOAD = 6
SYNC = 7
END = 8
CLOCK = 9

# Ring flag runs: the first-of-event word after a load comes in the first cycle that starts 50 ns after
# the last shifting edge, and the ring reset pin falls 9.5 ns after the core reset pin
GUARD_GAP_NS = 50
RING_RESET_LAG_PS = 9500
GUARD_EDGE_FRACTION = 900
RESET_EDGE_FRACTION = 400
SDC = os.path.join(HERE, "..", "constraints", "sora_btag_func.sdc")


def flag_bound_cycles():
    """Core cycles that cover the ring flag's crossing bound in the functional constraints."""
    with open(SDC) as handle:
        found = re.findall(r"^\s*set\s+ring_flag_bound\s+(\d+(?:\.\d+)?)\s*$", handle.read(), re.M)
    if len(found) != 1:
        raise ValueError("%s: expected one 'set ring_flag_bound <ps>', found %d" % (SDC, len(found)))
    return math.ceil(float(found[0]) / 1000.0)


class Run:
    def __init__(self, name, seed):
        self.name = name
        self.seed = seed
        self.rng = random.Random("%s:%d" % (name, seed))
        self.words = {}
        self.resets = []
        self.records = []
        self.ring_entries = []
        self.ring = [None] * RING_BYTES
        self.configs = []
        self.flags = []
        self.checks = []
        self.counted = set()
        self.undefined_open = set()
        self.defined_open = set()
        self.flag_delay = 0
        self.end = 0

    # Stimulus

    def word(self, cycle, features, jet, rank, first):
        if cycle in self.words:
            raise ValueError("%s: two words in cycle %d" % (self.name, cycle))
        self.words[cycle] = model.track_word(features, jet, rank, first)
        self.end = max(self.end, cycle)

    def core_reset(self, start, length=CORE_RESET_CYCLES):
        self.resets.append((start, start + length))
        self.records.append((start, CRST, length))
        self.end = max(self.end, start + length)

    def ring_reset(self, start, garbage=False, hold=False, lag_ps=0):
        """Ring reset pin low for 4 ring cycles from lag_ps after cycle start.

        garbage: ring_shift high on the second and third edges after the fall.
        hold: ring_shift high from the fall until the ring takes shifts again.
        """
        payload = RING_RESET_CYCLES | int(garbage) << 32 | int(hold) << 33 | lag_ps << 48
        self.records.append((start, RRST, payload))
        self.end = max(self.end, start + RING_RESET_CYCLES)

    def ring_phase(self, fraction):
        """Place every ring edge this many thousandths of a core cycle after a core edge."""
        self.records.append((0, CLOCK, fraction))

    def delay_flag(self, cycles):
        """Require the same results with the flag up to this many cycles late at the synchronizer."""
        self.flag_delay = cycles

    def sync(self, cycle, target):
        """Stall the bench while idle so that a ring edge falls in cycle target."""
        self.records.append((cycle, SYNC, target))

    def load(self, data, request=None, edge=None, landed=None, after_reset=None, check=True):
        """Queue a ring load and return its first and last possible flag cycles.

        request: cycle of the load record, first shift 5 to 15 cycles later.
        edge: exact cycle of the first shift (after a sync), record at edge - LOAD_LEAD.
        after_reset: (rise cycle, exact) for a load started on the third ring edge after
        a ring reset pin rises; exact gives the rise relative to a synced edge.
        landed: shifts that land before a ring reset aborts the load.
        """
        data = [int(byte) & 0xFF for byte in data]
        if landed is None:
            landed = len(data)
        offset = len(self.ring_entries)
        flags = int(after_reset is not None) << 48 | int(check) << 49

        # Place the first shift
        if edge is not None:
            first_lo = first_hi = edge
            cycle = edge - LOAD_LEAD
        elif after_reset is not None:
            rise, synced_edge = after_reset
            if synced_edge is not None:
                steps = -(-(rise - synced_edge) // RING_CYCLES)
                first_lo = first_hi = synced_edge + RING_CYCLES * (steps + RING_RESET_LAG)
            else:
                first_lo = rise + RING_CYCLES * RING_RESET_LAG
                first_hi = rise + RING_CYCLES * (RING_RESET_LAG + 1)
            cycle = request if request is not None else rise - 1
        else:
            first_lo = request + 5
            first_hi = request + 15
            cycle = request
        self.records.append((cycle, LOAD, offset | (len(data) << 32) | flags))

        # Shift the tracked ring and note ring_dout before each shift
        for index, byte in enumerate(data):
            known = index < landed
            out = self.ring[RING_BYTES - 1] if known else None
            if out is None:
                self.ring_entries.append(byte)
            else:
                self.ring_entries.append(byte | out << 8 | 1 << 16)
            if known:
                self.ring = [byte] + self.ring[:RING_BYTES - 1]

        # Record the synchronized flag and the configuration that follows
        last_lo = first_lo + RING_CYCLES * landed
        last_hi = first_hi + RING_CYCLES * landed
        self.flags.append((first_lo, first_hi, last_lo, last_hi))
        if None not in self.ring:
            self.configs.append((last_hi + 3, model.decode_config(self.ring)))
        self.end = max(self.end, last_hi)
        return first_lo, first_hi, last_lo, last_hi

    def checkpoint(self, cycle, mask=7, expect=None):
        self.checks.append((cycle, mask, expect))
        self.end = max(self.end, cycle)

    # Events

    def features(self, extreme=0.15):
        values = []
        for _ in range(model.FEATURES):
            pick = self.rng.random()
            if pick < extreme / 2:
                values.append(-128)
            elif pick < extreme:
                values.append(127)
            else:
                values.append(self.rng.randint(-128, 127))
        return values

    def slots(self, empty=0.15, null=0.25, full_jets=(), empty_jets=(), feature=None):
        slots = {}
        for jet in range(model.JETS):
            if jet in empty_jets or (jet not in full_jets and self.rng.random() < empty):
                continue
            for rank in range(model.RANKS):
                if jet in full_jets or self.rng.random() >= null:
                    slots[(jet, rank)] = feature() if feature else self.features()
        if not slots:
            slots[(self.rng.randrange(model.JETS), 0)] = self.features()
        return slots

    def event(self, foe, slots, span=EARLY, duplicates=3, extra=(), opener=True):
        """Send an event's words from cycle foe within span cycles, in random order."""
        writes = list(slots.items())
        self.rng.shuffle(writes)

        # Add earlier words that a later word of the same slot overwrites
        for _ in range(duplicates if len(writes) > 2 else 0):
            target = self.rng.randrange(2, len(writes))
            writes.insert(self.rng.randrange(1, target), (writes[target][0], self.features()))
        for item in extra:
            writes.insert(self.rng.randrange(1, len(writes) + 1), item)

        cycles = [foe] + sorted(self.rng.sample(range(foe + 1, foe + span), len(writes) - 1))
        for cycle, ((jet, rank), values) in zip(cycles, writes):
            self.word(cycle, values, jet, rank, opener and cycle == foe)
        return foe + PERIOD + LAST_SCORE

    # Expected results

    def framing(self, variant):
        intervals = []
        for first_lo, first_hi, last_lo, last_hi in self.flags:
            if variant == "nominal":
                intervals.append((first_lo + 2, last_lo + 2))
            elif variant == "narrow":
                if last_lo + 1 > first_hi + 3:
                    intervals.append((first_hi + 3, last_lo + 1))
            elif variant == "wide":
                intervals.append((first_lo + 1, last_hi + 3))
            else:
                intervals.append((first_lo + 1, last_hi + 3 + self.flag_delay))
        end = self.end + PERIOD + LAST_SCORE + TAIL + 40
        return model.Framing(sorted(self.words.items()), self.configs, resets=self.resets,
                             ring_flag=intervals, phases=PHASES, guard_init=0, end=end)

    def build(self, strict=True):
        variants = ("nominal", "narrow", "wide") + (("late",) if self.flag_delay else ())
        runs = {variant: self.framing(variant) for variant in variants}
        nominal = runs["nominal"]

        # Merge the score words of the flag timings
        scores = {}
        for variant, result in runs.items():
            for event in result.events:
                if event["open"] in self.defined_open:
                    # A load after the last score word leaves the scores as they were computed
                    config = [entry for start, entry in self.configs if start <= event["open"]][-1]
                    words = model.event_scores(config, event["slots"])
                    event["scores"] = [(cycle, words[jet]) for jet, (cycle, _) in enumerate(event["scores"])]
                for jet, (cycle, word) in enumerate(event["scores"]):
                    if word is None:
                        word = ("undefined", model.score_word((0, 0, 0), jet, event["counts"][jet]))
                    scores.setdefault(cycle, {})[variant] = (event["open"], word, len(event["scores"]))
        events = {}
        for cycle, seen in sorted(scores.items()):
            if len(seen) != len(runs) or len({item[0] for item in seen.values()}) != 1:
                raise ValueError("%s: score in cycle %d depends on the ring flag timing" % (self.name, cycle))
            words = {item[1] for item in seen.values()}
            fields = {(item[1] if isinstance(item[1], int) else item[1][1]) >> 24 for item in seen.values()}
            opened = seen["nominal"][0]
            complete = seen["nominal"][2] == model.JETS
            undefined = (len(words) != 1 or any(isinstance(word, tuple) for word in words)
                         or opened in self.undefined_open)
            if len(fields) != 1 or (len(words) != 1 and strict and opened not in self.undefined_open):
                raise ValueError("%s: score in cycle %d depends on the ring flag timing" % (self.name, cycle))
            word = seen["nominal"][1]
            word = word if isinstance(word, int) else word[1]
            events.setdefault(opened, []).append((cycle, word, undefined, complete))

        # Number the events and write their score records
        total = 0
        for number, opened in enumerate(sorted(events)):
            words = events[opened]
            for position, (cycle, word, undefined, complete) in enumerate(words):
                last = complete and position == len(words) - 1
                payload = (word | number << 32 | int(undefined) << 48 | int(opened in self.counted) << 49
                           | int(last) << 50 | opened << 60)
                self.records.append((cycle, SCORE, payload))
            total += 1
        self.event_total = total
        self.score_words = sum(len(words) for words in events.values())
        self.undefined_words = sum(1 for words in events.values() for item in words if item[2])

        # Check the sticky error bits where they have settled
        for cycle, mask, expect in self.checks:
            values = set()
            for result in runs.values():
                window = {result.error_bits(c) for c in range(cycle - CHECK_QUIET, cycle)}
                if len(window) != 1:
                    raise ValueError("%s: error bits change before checkpoint %d" % (self.name, cycle))
                values |= window
            if len(values) != 1:
                differ = 0
                for value in values:
                    differ |= value ^ next(iter(values))
                if strict and mask & differ:
                    raise ValueError("%s: error bits at %d depend on the ring flag timing" % (self.name, cycle))
                mask &= ~differ
            value = nominal.error_bits(cycle - 1)
            if expect is not None and (value & mask) != (expect & mask):
                raise ValueError("%s: model gives error bits %d at %d, the case expects %d"
                                 % (self.name, value, cycle, expect))
            self.records.append((cycle, ERR, value | mask << 4))

        # Check that every sync stalls an idle core
        for cycle, kind, payload in self.records:
            if kind != SYNC:
                continue
            for event in nominal.events:
                busy_end = event["close"] + LAST_SCORE + TAIL
                if event["open"] <= cycle <= busy_end:
                    raise ValueError("%s: sync at %d while an event is in flight" % (self.name, cycle))
            if nominal.open_window is not None:
                raise ValueError("%s: window left open" % self.name)

        for cycle, word in self.words.items():
            self.records.append((cycle, TRK, word))
        last = max([cycle for cycle, _, _ in self.records] + [self.end])
        self.records.append((last + 40, END, len(self.counted) | total << 32))
        self.records.sort(key=lambda item: (item[0], item[1]))
        return nominal

    def write(self, directory):
        stem = os.path.join(directory, "%s_%d" % (self.name, self.seed))
        title = ("// Generated by tests/gen_cases.py (seed %d), run %s, %d cycles per step; do not edit\n"
                 % (self.seed, self.name, PHASES))
        with open(stem + ".hex", "w") as handle:
            handle.write(title)
            for cycle, kind, payload in self.records:
                if payload >> 92 or cycle >> 32:
                    raise ValueError("record out of range")
                handle.write("%032x\n" % (kind << 124 | cycle << 92 | payload))
        with open(stem + "_ring.hex", "w") as handle:
            handle.write(title)
            for entry in self.ring_entries or [0]:
                handle.write("%05x\n" % entry)
        print("%-10s seed %d: %5d records, %3d events, %4d score words (%d undefined), %5d ring bytes, end %d"
              % (self.name, self.seed, len(self.records), self.event_total, self.score_words,
                 self.undefined_words, len(self.ring_entries), self.records[-1][0]))


# Configurations

def random_config(rng, shift_low=2, shift_high=6, zero=0.4):
    def weights(shape):
        return [[0 if rng.random() < zero else rng.choice((-1, 1)) for _ in range(shape[1])]
                for _ in range(shape[0])]

    def values(count, low, high):
        return [rng.randint(low, high) for _ in range(count)]

    config = {
        "gate_w": weights((48, 8)), "gate_u": weights((48, 16)),
        "gate_b": values(48, -128, 127), "gate_s": values(48, shift_low, shift_high),
        "relu_u": weights((16, 16)), "relu_b": values(16, -128, 127), "relu_s": values(16, shift_low, shift_high),
        "score_v": weights((3, 16)), "score_b": values(3, -128, 127), "score_s": values(3, shift_low, shift_high),
    }
    return config


def ring_bytes(rng, config):
    """Ring image of a configuration with zero weights coded as 00 or 10 and a random unused nibble."""
    ring = model.encode_config(config)
    for index in range(364):
        for code in range(4):
            if (ring[index] >> (2 * code)) & 3 == 0 and rng.random() < 0.5:
                ring[index] |= 2 << (2 * code)
    ring[464] |= rng.randrange(16) << 4

    # Check that the alternative codes decode to the same configuration
    decoded = model.decode_config(ring)
    for key in model.CONFIG_SHAPES:
        if decoded[key].tolist() != [list(row) if isinstance(row, list) else row for row in config[key]]:
            raise ValueError("ring image of %s does not decode back" % key)
    return ring


def full_load(run, request, config=None):
    config = config or random_config(run.rng)
    image = ring_bytes(run.rng, config)
    first_lo, first_hi, last_lo, last_hi = run.load(model.ring_send_order(image), request=request)
    return last_hi + GUARD + 12


def start(run, config=None):
    """Reset both domains, load a configuration and return the first free cycle."""
    run.core_reset(0, CORE_RESET_CYCLES)
    run.ring_reset(0)
    run.checkpoint(CORE_RESET_CYCLES + 20, expect=0)
    return full_load(run, CORE_RESET_CYCLES + 30, config)


def after_event(last_score):
    """First load request after an event's last score word."""
    return last_score + TAIL + 8


def burst(run, first, count, counted=True, feature=None, empty=0.15, null=0.25):
    """Back-to-back events with arrival jitter; returns the last score cycle.

    Every event after the first follows its predecessor back to back, so the bench
    measures the sustained rate over those (counted) events.
    """
    offset = 0
    foe = first
    last = first
    for number in range(count):
        if number:
            offset = run.rng.randint(max(-JITTER_EARLY, offset - JITTER_EARLY), JITTER_LATE)
            foe = first + PERIOD * number + offset
        slots = run.slots(empty=empty, null=null, feature=feature)
        last = run.event(foe, slots)
        if counted and number:
            run.counted.add(foe)
    return last


# Runs

def workload(seed):
    run = Run("workload", seed)
    cycle = start(run)
    for _ in range(4):
        last = burst(run, cycle, 5)
        run.checkpoint(last + 10, expect=0)
        cycle = full_load(run, after_event(last))
    run.checkpoint(cycle, expect=0)
    return run


def extreme_config(rng, kind):
    config = random_config(rng, 0, 0, zero=0.0)
    if kind == "positive":
        for key in ("gate_w", "gate_u", "relu_u", "score_v"):
            config[key] = [[1] * len(row) for row in config[key]]
        for key in ("gate_b", "relu_b", "score_b"):
            config[key] = [127] * len(config[key])
    elif kind == "negative":
        for key in ("gate_w", "gate_u", "relu_u", "score_v"):
            config[key] = [[-1] * len(row) for row in config[key]]
        for key in ("gate_b", "relu_b", "score_b"):
            config[key] = [-128] * len(config[key])
    elif kind == "mixed":
        config["gate_w"] = [[1] * 8 for _ in range(48)]
        config["gate_u"] = [[-1] * 16 for _ in range(48)]
        config["relu_u"] = [[(-1) ** (row + column) for column in range(16)] for row in range(16)]
        config["score_v"] = [[1] * 16, [-1] * 16, [1] * 8 + [-1] * 8]
        config["gate_b"] = [rng.choice((-128, 127)) for _ in range(48)]
        config["relu_b"] = [127] * 16
        config["score_b"] = [127, -128, 0]
        config["gate_s"] = [rng.choice((0, 15)) for _ in range(48)]
        config["score_s"] = [0, 0, 15]
    return config


def transparent_config(rng, units):
    """Random gate rows and a head whose three scores equal the final state of three hidden units.

    ReLU rows 2t and 2t + 1 take +1 and -1 times unit units[t], with no bias and no shift, so score t,
    their difference, is that unit's state (-128 reads as -127). A one-LSB error in the state then
    reaches the score word instead of being rounded or clipped away by the head.
    """
    config = random_config(rng)
    relu_u = [[0] * model.HIDDEN for _ in range(model.HIDDEN)]
    score_v = [[0] * model.HIDDEN for _ in range(model.SCORES)]
    for score, unit in enumerate(units):
        relu_u[2 * score][unit] = 1
        relu_u[2 * score + 1][unit] = -1
        score_v[score][2 * score] = 1
        score_v[score][2 * score + 1] = -1
    for row in range(2 * len(units), model.HIDDEN):
        relu_u[row] = [rng.choice((-1, 0, 1)) for _ in range(model.HIDDEN)]
    config["relu_u"] = relu_u
    config["relu_b"][:2 * len(units)] = [0] * (2 * len(units))
    config["relu_s"][:2 * len(units)] = [0] * (2 * len(units))
    config["score_v"] = score_v
    config["score_b"] = [0] * model.SCORES
    config["score_s"] = [0] * model.SCORES
    return config


def extremes(seed):
    run = Run("extremes", seed)
    top = lambda: [127] * 8
    bottom = lambda: [-128] * 8
    swing = lambda: [run.rng.choice((-128, 127, 0)) for _ in range(8)]
    cycle = None
    for kind in ("positive", "negative", "mixed", "random", "random"):
        if kind == "random":
            config = random_config(run.rng, 0, 2, zero=0.1)
        else:
            config = extreme_config(run.rng, kind)
        cycle = start(run, config) if cycle is None else full_load(run, cycle, config)
        foe = cycle
        for feature in (top, bottom, swing):
            last = run.event(foe, run.slots(empty=0.0, null=0.1, feature=feature), duplicates=0)
            foe += PERIOD
        run.checkpoint(last + 10, expect=0)
        cycle = after_event(last)

    # Expose every hidden unit at the scores, three units per configuration
    for group in range(6):
        units = [(3 * group + index) % model.HIDDEN for index in range(model.SCORES)]
        cycle = full_load(run, cycle, transparent_config(run.rng, units))
        foe = cycle
        for _ in range(2):
            last = run.event(foe, run.slots(empty=0.0, null=0.1))
            foe += PERIOD
        run.checkpoint(last + 10, expect=0)
        cycle = after_event(last)
    run.checkpoint(cycle, expect=0)
    return run


def framing(seed):
    run = Run("framing", seed)
    cycle = start(run)

    # Bit 0: a word after the window closed
    last = run.event(cycle, run.slots())
    run.word(cycle + PERIOD + 3, run.features(), 2, 5, False)
    run.checkpoint(cycle + PERIOD + 40, expect=1)
    run.checkpoint(last + 20, expect=1)
    run.core_reset(last + 30)
    cycle = last + 30 + CORE_RESET_CYCLES + 2
    run.checkpoint(cycle + 10, expect=0)

    # Bit 0: ranks above 11, one of them on the first word
    foe = cycle + 20
    extra = [((jet, rank), run.features()) for jet, rank in ((0, 12), (3, 15), (7, 13))]
    run.event(foe, run.slots(), span=EARLY - 1, extra=extra)
    run.word(foe + EARLY - 1, run.features(), 1, 14, False)
    foe += PERIOD
    run.word(foe, run.features(), 4, 13, True)
    last = run.event(foe + 1, run.slots(), span=EARLY - 1, opener=False) - 1
    run.checkpoint(last + 10, expect=1)
    run.core_reset(last + 20)
    cycle = last + 20 + CORE_RESET_CYCLES + 2
    run.checkpoint(cycle + 10, expect=0)

    # Bit 1: an early first-of-event word and its dropped event
    slots = run.slots(empty=0.0)
    first = cycle + 20
    run.event(first, slots, span=PERIOD // 2)
    # Send the intruder's words before the open window closes, so that discard alone drops them
    span = PERIOD - EARLY + 1
    places = run.rng.sample([(jet, rank) for jet in range(model.JETS) for rank in range(model.RANKS)], span - 1)
    intruder = {place: run.features() for place in places}
    run.event(first + EARLY - 1, intruder, span=span, duplicates=0)
    run.checkpoint(first + EARLY + 24, expect=2)
    last = run.event(first + PERIOD, run.slots())
    run.checkpoint(last + 10, expect=2)
    run.core_reset(last + 20)
    cycle = last + 20 + CORE_RESET_CYCLES + 2
    run.checkpoint(cycle + 10, expect=0)

    # Early close at every age from EP - 2P to EP - 1, then a full window and a late event
    foe = cycle + 20
    for gap in list(range(EARLY, PERIOD)) + [PERIOD, PERIOD + JITTER_LATE - 1]:
        last = run.event(foe, run.slots())
        foe += gap
    last = run.event(foe, run.slots())
    run.checkpoint(last + 10, expect=0)

    # Bit 2 case a: an event offered during a load and within the guard
    sync_at = after_event(last)
    edge = sync_at + 20
    run.sync(sync_at, edge)
    first_lo, first_hi, last_lo, last_hi = run.load(random_bytes(run, 20), edge=edge)
    run.event(first_hi + 30, run.slots(null=0.7), span=60, duplicates=0)

    # Clear the bit with a core reset that ends while the flag is still high
    run.checkpoint(first_hi + 95, expect=4)
    run.core_reset(first_hi + 100)
    run.word(last_hi + 2 + GUARD - 4, run.features(), 0, 0, True)
    run.word(last_hi + 2 + GUARD - 3, run.features(), 0, 1, False)
    run.checkpoint(last_hi + GUARD + 30, expect=4)
    run.core_reset(last_hi + GUARD + 40)
    cycle = last_hi + GUARD + 40 + CORE_RESET_CYCLES + 2
    run.checkpoint(cycle + 10, expect=0)
    last = run.event(cycle + 20, run.slots())
    run.checkpoint(last + 10, expect=0)

    # Bit 2 case b: a load while an event is in flight, then an early close refused while its flag is high
    sync_at = after_event(last)
    foe = sync_at + 30
    refused = foe + EARLY + 1
    edge = refused - 97
    run.sync(sync_at, edge)
    run.event(foe, run.slots(), span=edge - foe + 50)
    run.load([run.rng.randrange(256) for _ in range(12)], edge=edge)
    run.undefined_open.add(foe)
    run.word(refused, run.features(), 5, 5, True)
    run.word(refused + 1, run.features(), 5, 6, False)
    last = refused + LAST_SCORE
    run.checkpoint(last + 10, expect=4)
    run.core_reset(last + 20)
    cycle = last + 20 + CORE_RESET_CYCLES + 2
    run.checkpoint(cycle + 10, expect=0)

    # Core reset in mid-event: the rest of its words are dropped silently
    slots = run.slots(empty=0.0, null=0.0)
    foe = cycle + 20
    run.event(foe, slots, span=EARLY, duplicates=0)
    run.core_reset(foe + 60)
    for cycle in range(foe + 60, foe + EARLY):
        if cycle not in run.words:
            run.word(cycle, run.features(), 1, 1, False)
    run.checkpoint(foe + PERIOD + 40, expect=0)
    last = run.event(foe + PERIOD + 50, run.slots())
    run.checkpoint(last + 10, expect=0)
    return run


def load_edge(seed):
    run = Run("load_edge", seed)
    cycle = start(run)
    for offset in range(-4 * PHASES, TAIL + 6):
        sync_at = cycle
        foe = cycle + 30
        last = run.event(foe, run.slots(empty=0.3, null=0.6), duplicates=0)
        edge = last + offset
        run.sync(sync_at, edge)
        run.load([run.rng.randrange(256) for _ in range(4)], edge=edge)

        # Bit 2 is set for a first shift up to 2 cycles after the last score word, clear from
        # 17 cycles after it, and free in between, where the scores are already out
        if offset <= 0:
            expect, mask = 4, 7
            run.undefined_open.add(foe)
        elif offset <= 2:
            expect, mask = 4, 7
            run.defined_open.add(foe)
        elif offset <= TAIL:
            expect, mask = None, 3
            run.defined_open.add(foe)
        else:
            expect, mask = 0, 7
        check = edge + 60
        run.checkpoint(check, mask, expect)
        run.core_reset(check + 2)
        cycle = check + 2 + CORE_RESET_CYCLES + 2
        run.checkpoint(cycle + 8, expect=0)
        cycle += 10
    return run


def empty_jet(seed):
    run = Run("empty_jet", seed)
    cycle = start(run)
    for _ in range(2):
        foe = cycle
        empties = run.rng.sample(range(model.JETS), 4)
        plan = [
            run.slots(full_jets=range(8)),
            run.slots(),
            run.slots(empty_jets=empties, empty=0.0, null=0.0),
            run.slots(empty_jets=[jet for jet in range(8) if jet not in empties], empty=0.0, null=0.0),
            run.slots(full_jets=range(8)),
            run.slots(empty_jets=range(1, 8)),
        ]
        for slots in plan:
            last = run.event(foe, slots)
            foe += PERIOD
        run.checkpoint(last + 10, expect=0)
        cycle = full_load(run, after_event(last))
    return run


def random_bytes(run, count):
    return [run.rng.randrange(256) for _ in range(count)]


def reset_run(name, seed, core, ring):
    run = Run(name, seed)
    cycle = start(run)
    length = CORE_RESET_CYCLES

    # Reset in mid-traffic
    for number in range(3):
        last = run.event(cycle + PERIOD * number, run.slots(empty=0.0))
    foe = cycle + PERIOD * 2
    if core:
        # Offer words while the reset is asserted; the rest of the event after it is dropped silently
        pin = foe + run.rng.randint(20 * PHASES, 45 * PHASES)
        for c in range(pin, pin + length + 2, 3):
            if c not in run.words:
                run.word(c, run.features(), 3, c % 12, c % 2 == 0)
        run.core_reset(pin, length)
        if ring:
            run.ring_reset(pin, garbage=True)
        last = run.event(foe + PERIOD, run.slots(), duplicates=0)
        run.checkpoint(last + 10, expect=0)
        cycle = after_event(last)
    else:
        # Shifts offered while the ring reset is asserted must not land
        pin = last - 3 - RING_RESET_CYCLES
        run.ring_reset(pin, garbage=True)
        image = ring_bytes(run.rng, random_config(run.rng))
        first_lo, first_hi, last_lo, last_hi = run.load(model.ring_send_order(image),
                                                        after_reset=(pin + RING_RESET_CYCLES, None))
        run.checkpoint(last + 10, expect=0)
        cycle = last_hi + GUARD + 12
    last = run.event(cycle, run.slots())
    run.checkpoint(last + 10, expect=0)
    cycle = after_event(last)

    # Reset while the head computes jet j, its inside reset landing on each of the head's phases
    if core:
        for phase in range(PHASES):
            last = run.event(cycle, run.slots(empty=0.0))
            jet = run.rng.randrange(1, model.JETS)
            pin = last - (model.JETS - 1 - jet) * PHASES - HEAD_LEAD + phase
            run.core_reset(pin, length)
            if ring:
                run.ring_reset(pin)
            cycle = pin + length + 2
            last = run.event(cycle, run.slots())
            run.checkpoint(last + 10, expect=0)
            cycle = after_event(last)

    # Reset in each cycle of the ring flag transfer, rising and falling, and once across the fall,
    # where the reset opens the guard before it has counted out
    for step in range(9 if core and not ring else 8):
        rising = step < 4
        offset = step % 4 if step < 8 else -30
        ring_access = ring and (not core or step % 2 == 0)

        # Start a load and reset against the rise of its flag, or against its fall
        edge = cycle + 20
        run.sync(cycle, edge)
        if rising:
            run.load(random_bytes(run, 12), edge=edge, landed=1 if ring else None)
            pin = edge + offset
        else:
            run.load(random_bytes(run, 6), edge=edge)
            pin = edge + RING_CYCLES * 6 + offset
        if core:
            run.core_reset(pin, length)
        if ring:
            run.ring_reset(pin)
        flag_end = edge + RING_CYCLES * (1 if ring and rising else 12 if rising else 6)
        if ring_access:
            first_lo, first_hi, last_lo, last_hi = run.load(
                random_bytes(run, 4), after_reset=(pin + RING_RESET_CYCLES, edge), request=pin + 1)
            flag_end = last_hi

        # Access in the first cycle after the core reset ends
        access = pin + length + 2
        blocked = core and rising and not ring
        if blocked:
            # The flag is still high, so the event is refused
            run.word(access, run.features(), run.rng.randrange(8), 0, True)
            run.word(access + 1, run.features(), 0, 1, False)
            run.checkpoint(access + 40, expect=4)
            cycle = access + 50
            run.core_reset(cycle)
            cycle = max(cycle + CORE_RESET_CYCLES, flag_end + GUARD) + 12
        elif core:
            # The event is taken, and a ring access after the ring reset then meets it in flight
            last = run.event(access, run.slots(), duplicates=0)
            if ring_access:
                run.undefined_open.add(access)
            run.checkpoint(last + 10, expect=4 if ring_access else 0)
            cycle = after_event(last)
            if ring_access:
                run.core_reset(cycle)
                cycle += CORE_RESET_CYCLES + 12
        else:
            run.checkpoint(access + 40, expect=0)
            cycle = max(access + 40, flag_end + GUARD + 12)
        if not core or blocked:
            last = run.event(cycle, run.slots(), duplicates=0)
            run.checkpoint(last + 10, expect=0)
            cycle = after_event(last)
    run.checkpoint(cycle, expect=0)
    return run


def flag_guard(seed):
    run = Run("flag_guard", seed)
    run.ring_phase(GUARD_EDGE_FRACTION)
    run.delay_flag(flag_bound_cycles())
    cycle = start(run)
    last = run.event(cycle, run.slots())
    run.checkpoint(last + 10, expect=0)
    cycle = after_event(last)

    # Load a configuration, then a few bytes, each followed by an event 50 ns after its last shift.
    # The ring edge falls inside its cycle, so the first cycle that starts 50 ns after it is 51 cycles on.
    image = ring_bytes(run.rng, random_config(run.rng))
    for data in (model.ring_send_order(image), random_bytes(run, 4)):
        edge = cycle + 20
        run.sync(cycle, edge)
        first_lo, first_hi, last_lo, last_hi = run.load(data, edge=edge)
        last = run.event(last_hi - RING_CYCLES + GUARD_GAP_NS + 1, run.slots(), duplicates=0)
        run.checkpoint(last + 10, expect=0)
        cycle = after_event(last)
    run.checkpoint(cycle, expect=0)
    return run


def flag_reset(seed):
    run = Run("flag_reset", seed)
    run.ring_phase(RESET_EDGE_FRACTION)
    run.delay_flag(flag_bound_cycles())
    cycle = start(run)
    last = run.event(cycle, run.slots())
    run.checkpoint(last + 10, expect=0)
    cycle = after_event(last)

    # Cut a load with both resets. The ring pin falls just after the load's fourth edge, in cycle
    # pin + 9, and the two shifts after it still land, so the flag falls on the edge in cycle pin + 39.
    edge = cycle + 20
    run.sync(cycle, edge)
    pin = edge + 3 * RING_CYCLES - 9
    run.load(random_bytes(run, 12), edge=edge, landed=6)
    run.core_reset(pin)
    run.ring_reset(pin, hold=True, lag_ps=RING_RESET_LAG_PS)

    # Open an event in cycle b + 2 of the core reset
    last = run.event(pin + CORE_RESET_CYCLES + 2, run.slots(), duplicates=0)
    run.checkpoint(last + 10, expect=0)
    cycle = after_event(last)
    run.checkpoint(cycle, expect=0)
    return run


RUNS = {
    "workload": workload,
    "extremes": extremes,
    "framing": framing,
    "load_edge": load_edge,
    "empty_jet": empty_jet,
    "reset_core": lambda seed: reset_run("reset_core", seed, True, False),
    "reset_ring": lambda seed: reset_run("reset_ring", seed, False, True),
    "reset_both": lambda seed: reset_run("reset_both", seed, True, True),
    "flag_guard": flag_guard,
    "flag_reset": flag_reset,
}

PLAN = [("workload", 1), ("workload", 2), ("extremes", 1), ("framing", 1), ("load_edge", 1),
        ("empty_jet", 1), ("reset_core", 1), ("reset_ring", 1), ("reset_both", 1), ("flag_guard", 1),
        ("flag_reset", 1)]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    parser.add_argument("--only", help="one run name")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for name, seed in PLAN:
        if arguments.only and name != arguments.only:
            continue
        run = RUNS[name](seed)
        run.build(strict=name != "load_edge")
        run.write(arguments.out)



if __name__ == "__main__":
    main()
