"""Sora-BTAG reference model."""

import numpy as np

RING_BYTES = 465
GATE_ROWS = 48
HIDDEN = 16
FEATURES = 8
JETS = 8
RANKS = 12
SCORES = 3

SCORE_DELAY = 196
CORE_RESET_LAG = 2
IN_FLIGHT_TAIL = 16
GUARD_COUNT = 32

CONFIG_SHAPES = {
    "gate_w": (GATE_ROWS, FEATURES),
    "gate_u": (GATE_ROWS, HIDDEN),
    "gate_b": (GATE_ROWS,),
    "gate_s": (GATE_ROWS,),
    "relu_u": (HIDDEN, HIDDEN),
    "relu_b": (HIDDEN,),
    "relu_s": (HIDDEN,),
    "score_v": (SCORES, HIDDEN),
    "score_b": (SCORES,),
    "score_s": (SCORES,),
}

GATE_Z = 0
GATE_R = 1
GATE_N = 2


# Arithmetic

def ternary(code):
    """Weight value of a 2-bit code: 01 = +1, 11 = -1, 00 and 10 = 0."""
    table = np.array([0, 1, 0, -1], dtype=np.int64)
    result = table[np.asarray(code, dtype=np.int64) & 3]
    return int(result) if result.ndim == 0 else result


def saturate(value, bits):
    """sat_n: clamp to [-2^(n-1), 2^(n-1) - 1]."""
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    result = np.clip(np.asarray(value, dtype=np.int64), low, high)
    return int(result) if result.ndim == 0 else result


def curve(v):
    """Odd 8-segment curve T on a signed 8-bit input, folded on a 9-bit magnitude."""
    value = np.asarray(v, dtype=np.int64)
    magnitude = np.abs(value)
    segment = np.minimum(magnitude >> 4, 7)
    offset = magnitude - 16 * segment
    positive = 128 - (128 >> segment) + ((4 * offset) >> segment)
    result = np.where(value >= 0, positive, -positive)
    return int(result) if result.ndim == 0 else result


def sigmoid(q):
    """Unsigned Q0.8 gate, 1..255."""
    return 128 + curve(q)


def tanh(c):
    """Signed Q0.7 candidate, -127..127."""
    return curve(c)


def round_product(a, b):
    """Exact product, rounded half up by 8 bits (floor shift after +128)."""
    product = np.asarray(a, dtype=np.int64) * np.asarray(b, dtype=np.int64)
    result = (product + 128) >> 8
    return int(result) if result.ndim == 0 else result


def candidate(a, v, r):
    """n = T(sat8(a + sat8(round_product(r, v))))."""
    reset_term = saturate(round_product(r, v), 8)
    return tanh(saturate(np.asarray(a, dtype=np.int64) + reset_term, 8))


def update(h, n, z):
    """h' = sat8(n + round_product(z, h - n)); h - n is kept at 9 bits."""
    difference = np.asarray(h, dtype=np.int64) - np.asarray(n, dtype=np.int64)
    return saturate(np.asarray(n, dtype=np.int64) + round_product(z, difference), 8)


# Recurrent step

def gru_step(config, x, h):
    """New state of all 16 units for a valid track.

    x has shape (..., 8) and h (..., 16); leading dimensions are batched.
    """
    x = np.asarray(x, dtype=np.int64)
    h = np.asarray(h, dtype=np.int64)
    weights_in = np.asarray(config["gate_w"], dtype=np.int64)
    weights_rec = np.asarray(config["gate_u"], dtype=np.int64)
    bias = np.asarray(config["gate_b"], dtype=np.int64)
    shift = np.asarray(config["gate_s"], dtype=np.int64)

    # Form the ternary sums of every row
    input_sum = x @ weights_in.T
    recurrent_sum = h @ weights_rec.T

    # Narrow the z and r rows
    full = saturate(input_sum + recurrent_sum + bias, 12)
    gate_q = saturate(full >> shift, 8)
    z = sigmoid(gate_q[..., GATE_Z::3])
    r = sigmoid(gate_q[..., GATE_R::3])

    # Narrow the two parts of the n rows
    input_part = saturate(saturate(input_sum + bias, 12) >> shift, 8)[..., GATE_N::3]
    recurrent_part = saturate(saturate(recurrent_sum, 12) >> shift, 8)[..., GATE_N::3]

    n = candidate(input_part, recurrent_part, r)
    return update(h, n, z)


def head(config, h):
    """Scores (b, c, light) of a final state h (16 values)."""
    h = np.asarray(h, dtype=np.int64)
    relu_sum = np.asarray(config["relu_u"], dtype=np.int64) @ h + np.asarray(config["relu_b"], dtype=np.int64)
    relu = np.maximum(0, saturate(saturate(relu_sum, 12) >> np.asarray(config["relu_s"], dtype=np.int64), 8))
    score_sum = np.asarray(config["score_v"], dtype=np.int64) @ relu + np.asarray(config["score_b"], dtype=np.int64)
    scores = saturate(saturate(score_sum, 12) >> np.asarray(config["score_s"], dtype=np.int64), 8)
    return tuple(int(value) for value in scores)


def jet_states(config, slots):
    """Final state of each jet (8 x 16) after ranks 0 to 11; absent slots are null steps."""
    state = np.zeros((JETS, HIDDEN), dtype=np.int64)
    for rank in range(RANKS):
        features = np.zeros((JETS, FEATURES), dtype=np.int64)
        valid = np.zeros(JETS, dtype=bool)
        for jet in range(JETS):
            if (jet, rank) in slots:
                features[jet] = slots[(jet, rank)]
                valid[jet] = True

        # Carry the state through null steps
        state = np.where(valid[:, None], gru_step(config, features, state), state)
    return state


def track_counts(slots):
    """Number of valid slots of each jet."""
    counts = [0] * JETS
    for jet, rank in slots:
        counts[jet] += 1
    return counts


def event_scores(config, slots):
    """The 8 score words of one event, jet 0 first; slots maps (jet, rank) to 8 features."""
    states = jet_states(config, slots)
    counts = track_counts(slots)
    words = []
    for jet in range(JETS):
        words.append(score_word(head(config, states[jet]), jet, counts[jet]))
    return words


# Port words

def track_word(features, jet, rank, first):
    """80-bit trk_data: f_i at [8i+7:8i], jet [66:64], rank [70:67], first-of-event [71]."""
    word = 0
    for index, value in enumerate(features):
        word |= (int(value) & 0xFF) << (8 * index)
    word |= (jet & 0x7) << 64
    word |= (rank & 0xF) << 67
    word |= (1 if first else 0) << 71
    return word


def unpack_track_word(word):
    """(features, jet, rank, first) of an 80-bit track word."""
    features = []
    for index in range(FEATURES):
        byte = (word >> (8 * index)) & 0xFF
        features.append(byte - 256 if byte & 0x80 else byte)
    return features, (word >> 64) & 0x7, (word >> 67) & 0xF, (word >> 71) & 0x1


def score_word(scores, jet, count):
    """32-bit score_data: b [7:0], c [15:8], light [23:16], jet [26:24], first jet [27], count [31:28]."""
    word = 0
    for index, value in enumerate(scores):
        word |= (int(value) & 0xFF) << (8 * index)
    word |= (jet & 0x7) << 24
    word |= (1 if jet == 0 else 0) << 27
    word |= (count & 0xF) << 28
    return word


def unpack_score_word(word):
    """(scores, jet, first, count) of a 32-bit score word."""
    scores = []
    for index in range(SCORES):
        byte = (word >> (8 * index)) & 0xFF
        scores.append(byte - 256 if byte & 0x80 else byte)
    return tuple(scores), (word >> 24) & 0x7, (word >> 27) & 0x1, (word >> 28) & 0xF


# Configuration ring

def _unpack_codes(ring, start, count):
    codes = []
    for index in range(count):
        codes.append((ring[start + index // 4] >> (2 * (index % 4))) & 3)
    return ternary(np.array(codes))


def _pack_codes(ring, start, values):
    for index, value in enumerate(values):
        code = {0: 0, 1: 1, -1: 3}[int(value)]
        ring[start + index // 4] |= code << (2 * (index % 4))


def _signed_byte(byte):
    return byte - 256 if byte & 0x80 else byte


def decode_config(ring):
    """Configuration (a dict of arrays, see CONFIG_SHAPES) held by the 465 ring bytes, ring position = index."""
    ring = [int(byte) & 0xFF for byte in ring]
    if len(ring) != RING_BYTES:
        raise ValueError("ring holds %d bytes, not %d" % (len(ring), RING_BYTES))
    config = {}

    # Read the weights
    config["gate_w"] = np.array([_unpack_codes(ring, 6 * row, FEATURES) for row in range(GATE_ROWS)])
    config["gate_u"] = np.array([_unpack_codes(ring, 6 * row + 2, HIDDEN) for row in range(GATE_ROWS)])
    config["relu_u"] = np.array([_unpack_codes(ring, 288 + 4 * row, HIDDEN) for row in range(HIDDEN)])
    config["score_v"] = np.array([_unpack_codes(ring, 352 + 4 * row, HIDDEN) for row in range(SCORES)])

    # Read the biases
    config["gate_b"] = np.array([_signed_byte(ring[364 + row]) for row in range(GATE_ROWS)])
    config["relu_b"] = np.array([_signed_byte(ring[412 + row]) for row in range(HIDDEN)])
    config["score_b"] = np.array([_signed_byte(ring[428 + row]) for row in range(SCORES)])

    # Read the shifts
    shifts = [(ring[431 + row // 2] >> (4 * (row % 2))) & 0xF for row in range(GATE_ROWS + HIDDEN + SCORES)]
    config["gate_s"] = np.array(shifts[:GATE_ROWS])
    config["relu_s"] = np.array(shifts[GATE_ROWS:GATE_ROWS + HIDDEN])
    config["score_s"] = np.array(shifts[GATE_ROWS + HIDDEN:])
    return config


def encode_config(config):
    """The 465 ring bytes of a configuration; zero weights use code 00, the unused nibble is 0."""
    for key, shape in CONFIG_SHAPES.items():
        if np.shape(config[key]) != shape:
            raise ValueError("%s has shape %s, not %s" % (key, np.shape(config[key]), shape))
    ring = [0] * RING_BYTES

    # Pack the weights
    for row in range(GATE_ROWS):
        _pack_codes(ring, 6 * row, config["gate_w"][row])
        _pack_codes(ring, 6 * row + 2, config["gate_u"][row])
    for row in range(HIDDEN):
        _pack_codes(ring, 288 + 4 * row, config["relu_u"][row])
    for row in range(SCORES):
        _pack_codes(ring, 352 + 4 * row, config["score_v"][row])

    # Pack the biases
    biases = list(config["gate_b"]) + list(config["relu_b"]) + list(config["score_b"])
    for index, value in enumerate(biases):
        ring[364 + index] = int(value) & 0xFF

    # Pack the shifts
    shifts = list(config["gate_s"]) + list(config["relu_s"]) + list(config["score_s"])
    for index, value in enumerate(shifts):
        ring[431 + index // 2] |= (int(value) & 0xF) << (4 * (index % 2))
    return ring


def ring_send_order(ring):
    """Bytes in the order a loader drives them on ring_din: position 464 first, position 0 last."""
    return [int(byte) & 0xFF for byte in reversed(list(ring))]


def ring_shift(ring, sent):
    """Ring after one shift per sent byte, and ring_dout before each shift."""
    ring = [int(byte) & 0xFF for byte in ring]
    outputs = []
    for byte in sent:
        outputs.append(ring[RING_BYTES - 1])
        ring = [int(byte) & 0xFF] + ring[:RING_BYTES - 1]
    return ring, outputs


# Framing

def event_period(phases):
    """EP = 100 * P core cycles."""
    if phases not in (2, 4):
        raise ValueError("phases must be 2 or 4")
    return 100 * phases


def score_delay(phases):
    """D of S_j = c + D + P * j; 196 at P = 2 and 375 at P = 4, set by the engine's pipeline."""
    event_period(phases)
    return {2: SCORE_DELAY, 4: 375}[phases]


def _cycle_set(intervals, lag=0):
    cycles = set()
    for start, stop in intervals:
        cycles.update(range(start + lag, stop + lag))
    return cycles


class Framing:
    """Cycle-level model of framing, errors and score timing.

    words:      iterable of (cycle, trk_data) for the cycles where trk_valid is high
    config:     a configuration, or a list of (cycle, configuration); an event uses
                the last entry whose cycle is at or before its open cycle
    resets:     half-open (start, stop) cycles with core_rst_n low at the pin; the
                reset inside is asserted CORE_RESET_LAG cycles later on both ends, and
                a track word from the cycle after the first low cycle on is dropped
                without an error, since the design judges it when the reset inside acts
    ring_flag:  half-open (start, stop) cycles with the synchronized ring flag high
    guard_init: guard counter in cycle 0 (the RTL counter starts random)

    Results:
    events      closed events, each a dict with open, close, slots, counts,
                undefined (error 2 case b), reset (first reset cycle after open,
                or None), scores (list of (cycle, word or None) that leave)
    scores      every score word that leaves, (cycle, word), word None if undefined
    open_window the window still open at the last cycle modelled, or None
    errors      (cycle, bit) for each cycle where a sticky error bit is set
    error_bits(cycle)  sticky bits held after the clock edge that ends that cycle
    """

    def __init__(self, words, config, resets=(), ring_flag=(), phases=2, guard_init=0, end=None):
        self.phases = phases
        self.period = event_period(phases)
        self.early = self.period - 2 * phases
        self.delay = score_delay(phases)
        if isinstance(config, dict):
            self.configs = [(0, config)]
        else:
            self.configs = sorted(config, key=lambda item: item[0])

        self.words = {}
        for cycle, word in words:
            if cycle in self.words:
                raise ValueError("two words in cycle %d" % cycle)
            self.words[cycle] = word
        self.reset_cycles = _cycle_set(resets, CORE_RESET_LAG)
        self.drop_cycles = _cycle_set(resets, 1)
        self.flag_cycles = _cycle_set(ring_flag)

        # Run past the last input until every event has left
        last = max([0] + list(self.words) + list(self.reset_cycles) + list(self.flag_cycles))
        if end is None:
            end = last + self.period + self.delay + JETS * phases + IN_FLIGHT_TAIL + 1
        self.end = end

        self.events = []
        self.errors = []
        self._run(guard_init)
        self._score()

    def _in_flight_end(self, event):
        return event["close"] + self.delay + (JETS - 1) * self.phases + IN_FLIGHT_TAIL

    def _set_error(self, cycle, bit):
        if not self._sticky & (1 << bit):
            self._sticky |= 1 << bit
            self.errors.append((cycle, bit))

    def _close(self, window, cycle):
        window["close"] = cycle
        window["counts"] = track_counts(window["slots"])
        self.events.append(window)

    def _run(self, guard_init):
        guard = guard_init
        window = None
        discard = True
        in_flight = []
        self._sticky = 0
        self._bits = []

        for cycle in range(self.end + 1):
            flag = cycle in self.flag_cycles
            guard_ok = guard >= GUARD_COUNT

            # Count the guard, set expired by the inside reset one cycle after the reset cycle
            if cycle - 1 in self.reset_cycles:
                guard = GUARD_COUNT
            elif flag:
                guard = 0
            elif guard < GUARD_COUNT:
                guard += 1

            # Clear framing, errors and events in flight
            if cycle in self.reset_cycles:
                for event in in_flight:
                    event["reset"] = cycle
                window = None
                discard = True
                in_flight = []
                self._sticky = 0
                self._bits.append(0)
                continue

            # Retire events past their in-flight end
            in_flight = [event for event in in_flight
                         if event["close"] is None or self._in_flight_end(event) >= cycle]

            # Close the window on time
            if window is not None and cycle == window["open"] + self.period:
                self._close(window, cycle)
                window = None

            if cycle in self.words and cycle not in self.drop_cycles:
                features, jet, rank, first = unpack_track_word(self.words[cycle])
                if first:
                    if window is not None and cycle < window["open"] + self.early:
                        self._set_error(cycle, 1)
                        if flag or not guard_ok:
                            self._set_error(cycle, 2)
                        discard = True
                    else:
                        if window is not None:
                            self._close(window, cycle)
                            window = None
                        if flag or not guard_ok:
                            self._set_error(cycle, 2)
                            discard = True
                        else:
                            discard = False
                            window = {"open": cycle, "close": None, "slots": {}, "counts": None,
                                      "undefined": False, "reset": None, "scores": []}
                            in_flight.append(window)
                            if rank > RANKS - 1:
                                self._set_error(cycle, 0)
                            else:
                                window["slots"][(jet, rank)] = tuple(features)
                elif not discard:
                    if window is None or rank > RANKS - 1:
                        self._set_error(cycle, 0)
                    else:
                        window["slots"][(jet, rank)] = tuple(features)

            # Mark events in flight while the ring is active
            if flag and in_flight:
                for event in in_flight:
                    event["undefined"] = True
                self._set_error(cycle, 2)

            self._bits.append(self._sticky)

        # Keep a window that never closed
        self.open_window = window

    def _config_for(self, cycle):
        chosen = None
        for start, config in self.configs:
            if start <= cycle:
                chosen = config
        if chosen is None:
            raise ValueError("no configuration in effect at cycle %d" % cycle)
        return chosen

    def _score(self):
        self.scores = []
        for event in self.events:
            words = event_scores(self._config_for(event["open"]), event["slots"])
            for jet in range(JETS):
                cycle = event["close"] + self.delay + self.phases * jet
                if event["reset"] is not None and cycle > event["reset"]:
                    continue
                word = None if event["undefined"] else words[jet]
                event["scores"].append((cycle, word))
                self.scores.append((cycle, word))
        self.scores.sort(key=lambda item: item[0])

    def error_bits(self, cycle):
        """score_err value held after the clock edge that ends this cycle."""
        if cycle < 0:
            return 0
        return self._bits[min(cycle, self.end)]
