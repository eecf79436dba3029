#!/usr/bin/env python3
# Vertex engine reference model

import argparse
import signal
import sys
from dataclasses import dataclass, field

# Event timeline
EVENT_SPACING = 864
LAST_WORD_TIME = 863
OUTPUT_TIME = 1728
MAX_TRACKS = 128

# Fit schedule, relative to fit start
FIRST_READ_DELAY = 16
PASS_CYCLES = 16
STRIP_LOOP = 32
DECISION_DELAY = 28

# Arithmetic limits
DET_MIN = 1 << 26
CHI2_BITS = 18
RECIPROCAL_TABLE = tuple((1 << 24) // (257 + 2 * index) for index in range(128))

# Configuration registers: address, name, width, default
CONFIG_REGISTERS = (
    (0x00, "CUT", 18, 144),
    (0x01, "VTX_CAP", 3, 4),
    (0x02, "FIT_CAP", 4, 14),
    (0x03, "MIN_TRACKS", 8, 2),
    (0x04, "FIT_BUDGET", 10, 824),
)

COUNTER_NAMES = (
    "EVENTS",
    "TRACKS",
    "DROP_EVENTS",
    "DROP_TRACKS",
    "BUDGET_STOPS",
    "FITS",
    "MAX_EVENT_CYCLES",
    "MAX_LOOP_CYCLES",
)
COUNTER_BASE = 0x10

# Vertex word flags, in bit order from bit 56
FLAG_NAMES = ("empty", "singular", "budget", "fit_cap", "dropped", "no_tlast", "overflow", "unconverged")

# Case file records: kind in bits 127:124, cycle 123:100, last 96 and data 95:0
KIND_TRACK = 1
KIND_VERTEX = 2
KIND_CONFIG = 3
KIND_COUNTER = 4
KIND_END = 15


class ModelError(Exception):
    pass


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sh(value, shift):
    if shift >= 0:
        return value >> shift
    return value << -shift


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def usat(value, bits):
    return max(0, min((1 << bits) - 1, value))


def field_signed(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def field_unsigned(word, low, bits):
    return (word >> low) & ((1 << bits) - 1)


def plural(count, noun, nouns=None):
    return f"{count} {noun if count == 1 else nouns or noun + 's'}"


def position(x, y, z):
    return f"x {x / 512:+.4f} y {y / 512:+.4f} z {z / 512:+8.3f} mm"


@dataclass(frozen=True)
class LaneRecord:
    ntx: int
    nty: int
    nzx: int
    nzy: int
    dt: int
    dz: int
    res_t: int
    res_z: int

    def pack(self):
        word = self.ntx & 0x1FF
        word |= (self.nty & 0x1FF) << 9
        word |= (self.nzx & 0x3FF) << 18
        word |= (self.nzy & 0x3FF) << 28
        word |= (self.dt & 0xFF) << 38
        word |= (self.dz & 0x3FFF) << 46
        word |= self.res_t << 60
        word |= self.res_z << 62
        return word


def lane_record(track_word):
    cos_phi = field_signed(track_word, 0, 16)
    sin_phi = field_signed(track_word, 16, 16)
    cot_theta = field_signed(track_word, 32, 16)
    z0 = field_signed(track_word, 48, 16)
    d0 = field_signed(track_word, 64, 16)
    res_t = field_unsigned(track_word, 80, 2)
    res_z = field_unsigned(track_word, 82, 2)
    return LaneRecord(
        ntx=sat(rnd(-sin_phi, 7), 9),
        nty=sat(rnd(cos_phi, 7), 9),
        nzx=sat(rnd(-(cot_theta * cos_phi), 19), 10),
        nzy=sat(rnd(-(cot_theta * sin_phi), 19), 10),
        dt=sat(d0, 8),
        dz=sat(z0, 14),
        res_t=res_t,
        res_z=res_z,
    )


def weight_terms(record):
    transverse = (record.ntx, record.nty, 0)
    longitudinal = (record.nzx, record.nzy, 64)
    shift_t = 6 - record.res_t
    shift_z = 2 * record.res_z

    # Information matrix, upper triangle in row order
    matrix = []
    for i in range(3):
        for j in range(i, 3):
            product_t = transverse[i] * transverse[j]
            product_z = longitudinal[i] * longitudinal[j]
            matrix.append((product_t << shift_t) + rnd(product_z, shift_z))

    # Information vector
    vector = []
    for i in range(3):
        part_t = (record.dt * transverse[i]) << (5 - record.res_t)
        part_z = rnd(record.dz * longitudinal[i], 2 + shift_z)
        vector.append(part_t + part_z)

    return tuple(matrix + vector)


def weight_row(terms):
    row = 0
    for index, term in enumerate(terms):
        row |= (term & ((1 << 28) - 1)) << (28 * index)
    return row


def add_terms(sums, terms, sign=1):
    return tuple(total + sign * term for total, term in zip(sums, terms))


ZERO_SUMS = (0,) * 9


@dataclass(frozen=True)
class Solution:
    singular: bool
    x: int
    y: int
    z: int
    det: int


def solve(sums):
    a00, a01, a02, a11, a12, a22, b0, b1, b2 = sums
    diagonal = a00 | a11 | a22
    if min(a00, a11, a22) < 0:
        raise ModelError("negative diagonal fit sum")

    # Normalize
    shift = diagonal.bit_length() - 22
    a00, a01, a02, a11, a12, a22 = (sat(sh(v, shift), 24) for v in (a00, a01, a02, a11, a12, a22))
    b0, b1, b2 = (sat(sh(v, shift + 5), 24) for v in (b0, b1, b2))

    # Cofactors
    c00 = sat((a11 * a22 - a12 * a12) >> 22, 24)
    c01 = sat((a02 * a12 - a01 * a22) >> 22, 24)
    c02 = sat((a01 * a12 - a02 * a11) >> 22, 24)
    c11 = sat((a00 * a22 - a02 * a02) >> 22, 24)
    c12 = sat((a01 * a02 - a00 * a12) >> 22, 24)
    c22 = sat((a00 * a11 - a01 * a01) >> 22, 24)

    # Determinant and numerators
    det = a00 * c00 + a01 * c01 + a02 * c02
    numerators = (
        c00 * b0 + c01 * b1 + c02 * b2,
        c01 * b0 + c11 * b1 + c12 * b2,
        c02 * b0 + c12 * b1 + c22 * b2,
    )
    if det < DET_MIN:
        return Solution(True, 0, 0, 0, det)

    # Reciprocal with one Newton step
    exponent = det.bit_length() - 1
    mantissa = det >> (exponent - 23)
    seed = RECIPROCAL_TABLE[(mantissa >> 16) % 128]
    correction = ((1 << 40) - mantissa * seed) >> 16
    reciprocal = (seed * correction) >> 15

    # Vertex product and rounding
    vertex = [(sat(n >> (exponent - 23), 25) * reciprocal + (1 << 29)) >> 30 for n in numerators]
    return Solution(False, sat(vertex[0], 14), sat(vertex[1], 14), sat(vertex[2], 18), det)


def chi_square(record, x, y, z):
    rt = record.ntx * x + record.nty * y - (record.dt << 11)
    rz = record.nzx * x + record.nzy * y + (z << 6) - (record.dz << 10)
    rt = sat(rt >> 7, 16)
    rz = sat(rz >> 6, 20)
    return usat((rt * rt >> (4 + record.res_t)) + (rz * rz >> (12 + 2 * record.res_z)), CHI2_BITS)


@dataclass
class Config:
    registers: dict = field(default_factory=lambda: {address: default for address, _, _, default in CONFIG_REGISTERS})

    def write(self, address, value):
        for register, _, width, _ in CONFIG_REGISTERS:
            if register == address:
                self.registers[address] = value & ((1 << width) - 1)
                return
        raise ModelError(f"configuration write to address 0x{address:02x}, which is not a configuration register")

    @property
    def cut(self):
        return self.registers[0x00]

    @property
    def vtx_cap(self):
        return min(max(self.registers[0x01], 1), 4)

    @property
    def fit_cap(self):
        return min(max(self.registers[0x02], 1), 14)

    @property
    def min_tracks(self):
        return max(self.registers[0x03], 2)

    @property
    def fit_budget(self):
        return self.registers[0x04]

    def describe(self):
        return " ".join(f"{name}={self.registers[address]}" for address, name, _, _ in CONFIG_REGISTERS)


def decision_cycles(fit):
    # Fit k decides at D_k = F + 16 + 47 (k - 1) + 28, counted inclusively from F
    return FIRST_READ_DELAY + (fit - 1) * (PASS_CYCLES - 1 + STRIP_LOOP) + DECISION_DELAY + 1


@dataclass
class FitStep:
    fit: int
    vertex: int
    active: int
    solution: Solution
    worst: int
    worst_chi2: int
    tied: int
    action: str


@dataclass
class FitResult:
    vertices: list
    fits: int
    stop: str
    event_cycles: int
    longest_loop: int
    steps: list
    rejected: int = 0


def encode_vertex(x=0, y=0, z=0, ntrk=0, index=0, flags=()):
    word = (x & 0x3FFF) | ((y & 0x3FFF) << 14) | ((z & 0x3FFFF) << 28)
    word |= ntrk << 46
    word |= index << 54
    for flag in flags:
        word |= 1 << (56 + FLAG_NAMES.index(flag))
    return word


def decode_vertex(word):
    return {
        "x": field_signed(word, 0, 14),
        "y": field_signed(word, 14, 14),
        "z": field_signed(word, 28, 18),
        "ntrk": field_unsigned(word, 46, 8),
        "index": field_unsigned(word, 54, 2),
        "flags": [name for bit, name in enumerate(FLAG_NAMES) if word >> (56 + bit) & 1],
    }


def fit_event(records, config):
    count = len(records)
    kmin = config.min_tracks
    terms = [weight_terms(record) for record in records]
    vertices = []
    trace = []

    # Check the track count and the first fit's budget
    if count < kmin:
        return FitResult(vertices, 0, None, 0, 0, trace)
    if decision_cycles(1) > config.fit_budget:
        return FitResult(vertices, 0, "budget", 0, 0, trace)

    def refusal(next_fit):
        if next_fit > config.fit_cap:
            return "fit_cap"
        if decision_cycles(next_fit) > config.fit_budget:
            return "budget"
        return None

    active = list(range(count))
    fit_sums = ZERO_SUMS
    for index in active:
        fit_sums = add_terms(fit_sums, terms[index])
    seed = []
    seed_sums = ZERO_SUMS
    fit = 1
    stop = None
    rejected = 0

    while True:
        solution = solve(fit_sums)
        vertex = (0, 0, 0) if solution.singular else (solution.x, solution.y, solution.z)

        # Pass over the active tracks, lowest index first
        worst = -1
        worst_chi2 = -1
        tied = 0
        for index in active:
            chi2 = chi_square(records[index], *vertex)
            if chi2 > worst_chi2:
                worst = index
                worst_chi2 = chi2
                tied = 1
            elif chi2 == worst_chi2:
                tied += 1

        # Decide
        step = FitStep(fit, len(vertices), len(active), solution, worst, worst_chi2, tied, "close")
        trace.append(step)
        above_cut = not solution.singular and worst_chi2 > config.cut
        unconverged = False
        if above_cut and len(active) - 1 >= kmin:
            stop = refusal(fit + 1)
            if stop is None:
                step.action = "strip"
                active.remove(worst)
                seed.append(worst)
                fit_sums = add_terms(fit_sums, terms[worst], -1)
                seed_sums = add_terms(seed_sums, terms[worst])
                fit += 1
                continue
            step.action = f"close unconverged, {stop}"
            unconverged = True

        # Reject a vertex that cannot strip below the cut, or close it
        number = len(vertices)
        if above_cut and not unconverged:
            step.action = "reject"
            rejected += 1
        elif solution.singular:
            vertices.append(dict(ntrk=len(active), index=number, flags=["empty", "singular"]))
        else:
            flags = ["unconverged"] if unconverged else []
            vertices.append(dict(x=solution.x, y=solution.y, z=solution.z, ntrk=len(active), index=number,
                                 flags=flags))
        if stop is not None:
            break

        # Start the next vertex from the seed
        if len(vertices) < config.vtx_cap and len(seed) >= kmin:
            stop = refusal(fit + 1)
            if stop is not None:
                step.action += f", seed refused by {stop}"
                break
            step.action += ", start seed"
            active = sorted(seed)
            fit_sums = seed_sums
            seed = []
            seed_sums = ZERO_SUMS
            fit += 1
            continue
        if seed:
            reason = "VTX_CAP reached" if len(seed) >= kmin else "too small"
            step.action += f", seed of {len(seed)} left, {reason}"
        break

    longest_loop = STRIP_LOOP if fit > 1 else 0
    return FitResult(vertices, fit, stop, decision_cycles(fit), longest_loop, trace, rejected)


@dataclass
class Event:
    start: int
    tracks: list = field(default_factory=list)
    overflow: bool = False
    no_tlast: bool = False
    result: FitResult = None


@dataclass
class DroppedEvent:
    start: int
    words: int = 0
    output: int = None


class Engine:
    def __init__(self, config):
        self.config = config

        # Start as after a core reset, discarding words through the next TLAST
        self.mode = "discard"
        self.event = None
        self.last_accepted = None
        self.last_output = ()
        self.pending_drop = None
        self.events = []
        self.dropped = []
        self.outputs = {}
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)

    def count(self, name, amount=1):
        self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF

    def emit(self, cycle, word, last):
        if cycle in self.outputs:
            raise ModelError(f"two vertex words fall in cycle {cycle}")
        self.outputs[cycle] = (word, last)

    def advance(self, cycle):
        # Close an event that has no TLAST by t = 863
        if self.mode == "event" and cycle - self.event.start > LAST_WORD_TIME:
            self.event.no_tlast = True
            self.close_event()
            self.mode = "discard"

    def word(self, cycle, data, last):
        self.advance(cycle)

        if self.mode in ("discard", "dropping"):
            self.count("DROP_TRACKS")
            if self.mode == "dropping":
                self.dropped[-1].words += 1
            if last:
                self.mode = "idle"
            return

        if self.mode == "idle":
            if self.last_accepted is None or cycle - self.last_accepted >= EVENT_SPACING:
                self.last_accepted = cycle
                self.event = Event(cycle)
                self.count("EVENTS")
                self.mode = "event"
            else:
                self.drop_event(cycle)
                self.count("DROP_TRACKS")
                self.mode = "idle" if last else "dropping"
                return

        # Accepted event word
        if len(self.event.tracks) < MAX_TRACKS:
            self.event.tracks.append(data)
            self.count("TRACKS")
        else:
            self.event.overflow = True
            self.count("DROP_TRACKS")
        if last:
            self.close_event()
            self.mode = "idle"

    def drop_event(self, cycle):
        dropped = DroppedEvent(cycle, 1)
        self.dropped.append(dropped)
        self.count("DROP_EVENTS")

        # Send one dropped word unless another one is waiting
        output = cycle + OUTPUT_TIME
        waiting = self.pending_drop is not None and cycle <= self.pending_drop
        if waiting:
            return
        dropped.output = output
        self.pending_drop = output
        self.emit(output, encode_vertex(flags=("empty", "dropped")), True)

    def close_event(self):
        event = self.event
        records = [lane_record(word) for word in event.tracks]
        result = fit_event(records, self.config)
        event.result = result
        self.events.append(event)

        # Counters
        self.count("FITS", result.fits)
        if result.stop == "budget":
            self.count("BUDGET_STOPS")
        self.counters["MAX_EVENT_CYCLES"] = max(self.counters["MAX_EVENT_CYCLES"], result.event_cycles)
        self.counters["MAX_LOOP_CYCLES"] = max(self.counters["MAX_LOOP_CYCLES"], result.longest_loop)

        # Vertex words with the event flags
        flags = []
        if result.stop is not None:
            flags.append(result.stop)
        if event.no_tlast:
            flags.append("no_tlast")
        if event.overflow:
            flags.append("overflow")
        vertices = result.vertices or [dict(flags=["empty"])]
        first = event.start + OUTPUT_TIME
        cycles = []
        for offset, vertex in enumerate(vertices):
            word = encode_vertex(
                x=vertex.get("x", 0),
                y=vertex.get("y", 0),
                z=vertex.get("z", 0),
                ntrk=vertex.get("ntrk", 0),
                index=vertex.get("index", 0),
                flags=vertex["flags"] + flags,
            )
            last = offset == len(vertices) - 1
            self.emit(first + offset, word, last)
            cycles.append(first + offset)
        self.last_output = tuple(cycles)

    def finish(self):
        if self.mode == "event":
            self.event.no_tlast = True
            self.close_event()
            self.mode = "discard"


def replay(config, words):
    engine = Engine(config)
    previous = -1
    for cycle, data, last in words:
        if cycle <= previous:
            raise ModelError(f"track word at cycle {cycle} is not after cycle {previous}")
        previous = cycle
        engine.word(cycle, data, last)
    engine.finish()
    return engine


@dataclass
class CaseRecord:
    kind: int
    cycle: int
    last: int
    data: int


def pack_record(kind, cycle, last, data):
    return f"{(kind << 124) | (cycle << 100) | (last << 96) | data:032x}"


def parse_case(lines, name):
    records = []
    for number, line in enumerate(lines, 1):
        text = line.strip()
        if not text or text.startswith("//"):
            continue
        if len(text) != 32 or any(c not in "0123456789abcdefABCDEF" for c in text):
            raise ModelError(f"{name}:{number}: expected 32 hex digits, got '{text}'")
        value = int(text, 16)
        if value >> 97 & 0x7:
            raise ModelError(f"{name}:{number}: bits 99:97 are not zero")
        record = CaseRecord(value >> 124, value >> 100 & 0xFFFFFF, value >> 96 & 1, value & ((1 << 96) - 1))
        if record.kind not in (KIND_TRACK, KIND_VERTEX, KIND_CONFIG, KIND_COUNTER, KIND_END):
            raise ModelError(f"{name}:{number}: unknown record kind {record.kind}")
        records.append(record)
    if not records or records[-1].kind != KIND_END:
        raise ModelError(f"{name}: the last record is not an end-of-case record")
    if any(record.kind == KIND_END for record in records[:-1]):
        raise ModelError(f"{name}: end-of-case record before the end")
    return records


def read_case(path):
    with open(path) as handle:
        return parse_case(handle.read().splitlines(), path)


def run_case(records):
    config = Config()
    words = []
    for record in records:
        if record.kind == KIND_CONFIG:
            config.write(record.data >> 32 & 0xFF, record.data & 0xFFFFFFFF)
        elif record.kind == KIND_TRACK:
            words.append((record.cycle, record.data, record.last))
    return config, replay(config, words)


def print_prediction(engine, records, trace, show_records):
    expected_words = {r.cycle: (r.data & ((1 << 64) - 1), r.last) for r in records if r.kind == KIND_VERTEX}
    expected_counters = {r.data >> 32 & 0xFF: r.data & 0xFFFFFFFF for r in records if r.kind == KIND_COUNTER}
    mismatches = 0

    # Events
    for number, event in enumerate(engine.events):
        result = event.result
        flags = [name for name, present in (("no_tlast", event.no_tlast), ("overflow", event.overflow)) if present]
        if result.stop:
            flags.insert(0, result.stop)
        print(f"event {number} at cycle {event.start}: {plural(len(event.tracks), 'track')}, "
              f"{plural(result.fits, 'fit')}, {plural(len(result.vertices), 'vertex', 'vertices')} closed, "
              f"{result.rejected} rejected, flags {','.join(flags) or '-'}")
        if show_records:
            for index, word in enumerate(event.tracks):
                record = lane_record(word)
                print(f"  track {index:3d} word {word:024x} record {record.pack():016x} "
                      f"weights {weight_row(weight_terms(record)):064x}")
        if trace:
            for step in result.steps:
                solution = step.solution
                where = "singular" if solution.singular else position(solution.x, solution.y, solution.z)
                tied = f" ({step.tied} tied)" if step.tied > 1 else ""
                print(f"  fit {step.fit:2d} vertex {step.vertex} active {step.active:3d} det {solution.det} {where}"
                      f" worst {step.worst} chi2 {step.worst_chi2 / 16:.2f}{tied}: {step.action}")
    for dropped in engine.dropped:
        sent = f"word at cycle {dropped.output}" if dropped.output is not None else "counted only"
        print(f"early event at cycle {dropped.start}: {plural(dropped.words, 'word')} dropped, {sent}")

    # Vertex words
    for cycle in sorted(set(engine.outputs) | set(expected_words)):
        predicted = engine.outputs.get(cycle)
        expected = expected_words.get(cycle)
        if predicted is None:
            print(f"cycle {cycle:7d}  no word predicted, case expects {expected[0]:016x}  MISMATCH")
            mismatches += 1
            continue
        word, last = predicted
        fields = decode_vertex(word)
        flags = ",".join(fields["flags"]) or "-"
        text = (f"cycle {cycle:7d}  {word:016x}  index {fields['index']} ntrk {fields['ntrk']:3d} "
                f"{position(fields['x'], fields['y'], fields['z'])} flags {flags}{'  last' if last else ''}")
        if expected_words and expected != predicted:
            text += "  MISMATCH"
            mismatches += 1
        print(text)

    # Counters
    for offset, name in enumerate(COUNTER_NAMES):
        value = engine.counters[name]
        text = f"{name:17s} {value:10d}"
        expected = expected_counters.get(COUNTER_BASE + offset)
        if expected is not None and expected != value:
            text += f"  MISMATCH, case expects {expected}"
            mismatches += 1
        print(text)
    return mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay a case's input records through the reference model.")
    parser.add_argument("case", help="case file (tests/cases/NAME.hex)")
    parser.add_argument("--trace", action="store_true", help="print every fit of every event")
    parser.add_argument("--records", action="store_true", help="print each track's lane record and weight row")
    arguments = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    signal.signal(signal.SIGPIPE, signal.SIG_DFL)

    try:
        records = read_case(arguments.case)
        config, engine = run_case(records)
    except (OSError, ModelError) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2

    print(f"case {arguments.case}: configuration {config.describe()}")
    mismatches = print_prediction(engine, records, arguments.trace, arguments.records)
    if mismatches:
        print(f"{mismatches} predictions differ from the case's expected records")
        return 1
    print("predictions match the case's expected records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
