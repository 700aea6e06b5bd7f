#!/usr/bin/env python3
# Event-level reference model of the TMC core
#
# We replay the west streams cycle by cycle, framing, numbering and routing the
# items as the ingress does, and search, clean and merge every event when it
# closes. The result is the exact east output of every event, in order.

import sys

NUM_BINS = 80
BIN_UNITS = 32
PHI_PERIOD = 2560
SLICES = 8
STATIONS = 4
PT_BINS = 8
SIDE_BINS = 3
MAX_OWNED_BINS = 10
LOCAL_BINS = 16
BIN_WORDS = 4
SLICE_TRACKS = 32
EVENT_TRACKS = 256
MAX_SHIFT = 32
MAX_WINDOW = 16
STREAMS = 6
TRACK_STREAMS = (4, 5)

# A configuration word closer than this to an event's close may meet the event
# still in flight or already trailed, so the model refuses it.
CONFIG_PAUSE = 600

# Shared registers reach the slices one per cycle, so an event must open this
# long after the last configuration word.
CONFIG_SETTLE = 64

# Events closed this close to a reset may lose part of their output packet.
TRUNCATION_WINDOW = 605

# Bank writes of beats sampled this close to a reset are not judged.
WRITE_GUARD = 6

# The first beats accepted after a reset ends are those of this edge, counted
# from the first edge that samples rst_n high (edge 0)
RESET_ACCEPT = 4

# Configuration words sampled at the first edges of a warm reset are still
# taken, because the reset reaches the top's copy only after them
RESET_CONFIG_EDGES = 2

MASK32 = (1 << 32) - 1


class ModelError(Exception):
    pass


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        return value - (1 << width)
    return value


def saturate(value):
    return min(value, 255)


# word fields

def stub_valid(stub):
    return (stub >> 31) & 1


def stub_phi(stub):
    return (stub >> 19) & 0xFFF


def stub_id(stub):
    return (stub >> 11) & 0xFF


def make_stub(phi, ident, payload=0):
    return (1 << 31) | ((phi & 0xFFF) << 19) | ((ident & 0xFF) << 11) | (payload & 0x7FF)


def track_phi(word):
    return (word >> 50) & 0xFFF


def track_curvature(word):
    return signed(word >> 40, 10)


def track_pt(word):
    return (word >> 37) & 0x7


def make_track(phi, curvature, pt, payload=0):
    return ((1 << 63) | ((phi & 0xFFF) << 50) | ((curvature & 0x3FF) << 40)
            | ((pt & 0x7) << 37) | (payload & ((1 << 37) - 1)))


def make_config(address, value, ignored=0):
    return (1 << 62) | ((address & 0xFF) << 54) | ((ignored & ((1 << 38) - 1)) << 16) | (value & 0xFFFF)


def is_config(word):
    return (word >> 62) == 1


def is_track(word):
    return (word >> 62) == 2


def circular_difference(stub, projection):
    difference = (stub - projection) % PHI_PERIOD
    if difference >= PHI_PERIOD // 2:
        difference -= PHI_PERIOD
    return difference


class Config:
    def __init__(self):
        self.sector = [(10 * k, 10) for k in range(SLICES)]
        self.coef = [20, 40, 60, 80]
        self.window = [[16] * PT_BINS for _ in range(STATIONS)]
        self.min_stations = 2

    def write(self, address, value):
        if address < SLICES:
            self.sector[address] = (value & 0x7F, (value >> 8) & 0xF)
        elif 0x10 <= address < 0x10 + STATIONS:
            self.coef[address - 0x10] = signed(value, 8)
        elif 0x20 <= address < 0x20 + STATIONS * PT_BINS:
            station, pt = divmod(address - 0x20, PT_BINS)
            self.window[station][pt] = value & 0x1F
        elif address == 0x40:
            self.min_stations = value & 0x7

    # sector geometry

    def relative_bin(self, k, global_bin):
        lo, _ = self.sector[k]
        if lo >= NUM_BINS or global_bin >= NUM_BINS:
            return None
        return (global_bin - lo) % NUM_BINS

    def owned_count(self, k):
        return min(self.sector[k][1], MAX_OWNED_BINS)

    def stores(self, k, global_bin):
        relative = self.relative_bin(k, global_bin)
        if relative is None:
            return False
        return relative < self.owned_count(k) + SIDE_BINS or relative >= NUM_BINS - SIDE_BINS

    def owns(self, k, global_bin):
        relative = self.relative_bin(k, global_bin)
        return relative is not None and relative < self.owned_count(k)

    def local_bin(self, k, global_bin):
        return (self.relative_bin(k, global_bin) + SIDE_BINS) % NUM_BINS

    def half_width(self, station, pt):
        return min(self.window[station][pt], MAX_WINDOW)

    def minimum(self):
        return min(self.min_stations, STATIONS)


def projection(config, station, phi, curvature):
    product = config.coef[station] * curvature
    assert -(1 << 17) <= product < (1 << 17)
    shift = max(-MAX_SHIFT, min(MAX_SHIFT, product >> 6))
    return (phi + shift) % PHI_PERIOD


class SliceEvent:
    def __init__(self):
        self.words = [[[] for _ in range(LOCAL_BINS)] for _ in range(STATIONS)]
        self.tracks = []
        self.bin_overflows = 0
        self.track_overflows = 0


class Event:
    def __init__(self, number, open_step, epoch):
        self.number = number
        self.open_step = open_step
        self.close_step = None
        self.epoch = epoch
        self.may_truncate = False
        self.slices = [SliceEvent() for _ in range(SLICES)]
        self.next_id = 0
        self.counts = None
        self.candidates = []
        self.words = []


class BeatRecord:
    def __init__(self, step, station, data):
        self.step = step
        self.station = station
        self.data = data
        self.writes = 0
        self.ordering = False
        self.certain = True


class Step:
    def __init__(self, beats=None, rst_n=1, pll_pulse=False, test_mode=False):
        # beats: six entries of None or (first, last, data)
        self.beats = beats if beats is not None else [None] * STREAMS
        self.rst_n = rst_n
        self.pll_pulse = pll_pulse
        self.test_mode = test_mode


def search_slice(config, k, part):
    """Best stub per station for every stored track, then the cleaning."""
    results = []
    for slot, (ident, word) in enumerate(part.tracks):
        phi = track_phi(word)
        owned = config.owns(k, phi // BIN_UNITS)
        best = [None] * STATIONS
        for station in range(STATIONS):
            projected = projection(config, station, phi, track_curvature(word))
            proj_bin, position = divmod(projected, BIN_UNITS)
            if position < BIN_UNITS // 2:
                neighbour = (proj_bin - 1) % NUM_BINS
            else:
                neighbour = (proj_bin + 1) % NUM_BINS
            if not (config.stores(k, proj_bin) and config.stores(k, neighbour)):
                if owned:
                    raise ModelError("owned track with a void station")
                continue
            half_width = config.half_width(station, track_pt(word))
            for global_bin in (proj_bin, neighbour):
                local = config.local_bin(k, global_bin)
                for word_index, data in enumerate(part.words[station][local]):
                    for half in (0, 1):
                        stub = (data >> (32 * half)) & MASK32
                        if not stub_valid(stub):
                            continue
                        difference = circular_difference(stub_phi(stub), projected)
                        if abs(difference) > half_width:
                            continue
                        index = (local << 3) | (word_index << 1) | half
                        key = (abs(difference), index)
                        if best[station] is None or key < best[station][0]:
                            best[station] = (key, stub, difference)
        results.append([ident, word, owned, best])

    # cleaning: every claimed stub goes to the smallest difference, then lowest ID
    for station in range(STATIONS):
        holder = {}
        for entry in results:
            match = entry[3][station]
            if match is None:
                continue
            distance, index = match[0]
            rank = (distance, entry[0])
            if index not in holder or rank < holder[index][0]:
                holder[index] = (rank, entry[0])
        for entry in results:
            match = entry[3][station]
            if match is not None and holder[match[0][1]][1] != entry[0]:
                entry[3][station] = None

    candidates = []
    for ident, word, owned, best in sorted(results, key=lambda entry: entry[0]):
        kept = [match for match in best if match is not None]
        if owned and len(kept) >= config.minimum():
            candidates.append(candidate_word(ident, word, best))
    return candidates


def candidate_word(ident, word, best):
    value = 0b01 << 126
    value |= ident << 118
    value |= track_phi(word) << 106
    value |= (track_curvature(word) & 0x3FF) << 96
    value |= track_pt(word) << 93
    for station, match in enumerate(best):
        if match is None:
            continue
        value |= 1 << (64 + station)
        field = (stub_id(match[1]) << 8) | (match[2] & 0x3F)
        value |= field << (16 * station)
    return (ident, value)


def trailer_word(number, sent, counts):
    value = 0b10 << 126
    value |= (number & 0xFFFF) << 110
    value |= sent << 101
    value |= saturate(counts["duplicates"]) << 48
    value |= saturate(counts["config_drops"]) << 40
    value |= saturate(counts["id_overflows"]) << 32
    value |= saturate(counts["track_overflows"]) << 24
    value |= saturate(counts["bin_overflows"]) << 16
    value |= saturate(counts["ordering"]) << 8
    value |= saturate(counts["framing"])
    return value


class Model:
    def __init__(self):
        self.config = Config()
        self.events = []
        self.beats = []
        self.current = None
        self.done = [False] * STREAMS
        self.accumulator = self.fresh_counts()
        self.event_number = 0
        self.epoch = 0
        self.last_close = None
        self.last_config = None
        self.rst_previous = 0
        self.accept_from = None
        self.guards = []
        self.resets = []

    @staticmethod
    def fresh_counts():
        return {"framing": 0, "ordering": 0, "id_overflows": 0, "config_drops": 0}

    # resets

    def reset(self, step, cold):
        self.epoch += 1
        self.resets.append(step)
        for event in self.events:
            if event.epoch == self.epoch - 1 and event.close_step + TRUNCATION_WINDOW > step:
                event.may_truncate = True
        self.current = None
        self.done = [False] * STREAMS
        self.accumulator = self.fresh_counts()
        self.event_number = 0
        self.last_close = None
        if cold:
            self.config = Config()
            self.last_config = None

    def run(self, steps):
        for index, step in enumerate(steps):
            self.step(index, step)
        for beat in self.beats:
            for start, end in self.guards:
                if start <= beat.step < end:
                    beat.certain = False
        return self

    def step(self, index, step):
        records = {}
        for station in range(STATIONS):
            beat = step.beats[station]
            if beat is not None:
                record = BeatRecord(index, station, beat[2])
                self.beats.append(record)
                records[station] = record

        # In test mode the core runs from the test clock and the lock no longer
        # resets it. We only model an idle core there.
        if step.test_mode:
            if any(beat is not None for beat in step.beats) or not step.rst_n or self.rst_previous == 0:
                raise ModelError("beat or warm reset in test mode at step %d" % index)
            if (self.current is not None or (self.last_close is not None and index - self.last_close < TRUNCATION_WINDOW)
                    or (self.last_config is not None and index - self.last_config < CONFIG_SETTLE)):
                raise ModelError("event or configuration in flight in test mode at step %d" % index)
            return
        if step.pll_pulse:
            self.reset(index, cold=True)
            self.guards.append((index - WRITE_GUARD, index + RESET_ACCEPT))
            if step.rst_n:
                self.accept_from = index + RESET_ACCEPT
        if step.rst_n == 0:
            if self.rst_previous == 1 and not step.pll_pulse:
                self.late_config = (index + RESET_CONFIG_EDGES, self.config_state(index))
                self.reset(index, cold=False)
                self.fall_step = index
            self.accept_from = None
        elif self.rst_previous == 0:
            self.accept_from = index + RESET_ACCEPT
            start = getattr(self, "fall_step", 0) - WRITE_GUARD
            self.guards.append((start, index + RESET_ACCEPT))
        self.rst_previous = step.rst_n
        late = getattr(self, "late_config", None)
        if late is not None and index < late[0]:
            self.late_words(index, step, late[1])
        if self.accept_from is None or index < self.accept_from:
            return
        self.accepted(index, step, records)

    def config_state(self, index):
        if self.current is not None:
            return "busy"
        if self.last_close is not None and index - self.last_close < CONFIG_PAUSE:
            return "unknown"
        return "idle"

    def late_words(self, index, step, state):
        """Configuration words of the first edges of a warm reset"""
        for stream in TRACK_STREAMS:
            beat = step.beats[stream]
            if beat is None or not is_config(beat[2]):
                continue
            first, last, data = beat
            if first or last:
                raise ModelError("configuration word with first or last at step %d" % index)
            if state == "unknown":
                raise ModelError("configuration word at the start of a reset near a close at step %d" % index)
            if state == "idle":
                address = (data >> 54) & 0xFF
                self.config.write(address, data & 0xFFFF)
                if address >= SLICES:
                    self.last_config = index

    def accepted(self, index, step, records):
        beats = step.beats
        valid = [beat is not None for beat in beats]
        config = [valid[i] and i in TRACK_STREAMS and is_config(beats[i][2]) for i in range(STREAMS)]

        # configuration words, track0's before track1's
        for stream in TRACK_STREAMS:
            if not config[stream]:
                continue
            first, last, data = beats[stream]
            if first or last:
                raise ModelError("configuration word with first or last at step %d" % index)
            if self.current is not None:
                self.accumulator["config_drops"] += 1
            else:
                if self.last_close is not None and index - self.last_close < CONFIG_PAUSE:
                    raise ModelError("configuration word %d cycles after a close at step %d"
                                     % (index - self.last_close, index))
                address = (data >> 54) & 0xFF
                self.config.write(address, data & 0xFFFF)
                if address >= SLICES:
                    self.last_config = index

        items = [valid[i] and not config[i] for i in range(STREAMS)]
        firsts = [items[i] and beats[i][0] for i in range(STREAMS)]
        common = all(valid[i] and beats[i][0] for i in range(STREAMS)) and not any(config)

        if common:
            if self.last_config is not None and index - self.last_config < CONFIG_SETTLE:
                raise ModelError("event %d cycles after a configuration word at step %d"
                                 % (index - self.last_config, index))
            if self.current is not None:
                self.count_framing(1)
                before = dict(self.accumulator)
                self.close(index)
            else:
                before = None
            self.open(index)
            for stream in range(STREAMS):
                self.take(index, stream, beats[stream], records)
            self.done = [bool(beats[i][1]) for i in range(STREAMS)]
            if before is not None and any(self.accumulator[key] for key in
                                          ("ordering", "id_overflows", "config_drops")):
                raise ModelError("ingress error counted in a cycle that closes and opens at step %d" % index)
            if all(self.done):
                self.close(index)
            return

        if any(firsts):
            self.count_framing(sum(firsts))
            if self.current is not None:
                for stream in range(STREAMS):
                    if items[stream] and not firsts[stream]:
                        raise ModelError("stray first beside other beats in an open event at step %d" % index)
                self.close(index)
            return

        if self.current is None:
            return

        offences = 0
        for stream in range(STREAMS):
            if not items[stream]:
                continue
            if self.done[stream]:
                offences += 1
                continue
            self.take(index, stream, beats[stream], records)
            if beats[stream][1]:
                self.done[stream] = True
        if offences:
            self.count_framing(offences)
        if all(self.done):
            self.close(index)

    def count_framing(self, offences):
        self.accumulator["framing"] += offences

    # ingress

    def open(self, index):
        self.current = Event(self.event_number, index, self.epoch)
        self.event_number = (self.event_number + 1) & 0xFFFF

    def take(self, index, stream, beat, records):
        data = beat[2]
        event = self.current
        if stream < STATIONS:
            record = records[stream]
            stub_a = data & MASK32
            stub_b = data >> 32
            if stub_valid(stub_a):
                global_bin = stub_phi(stub_a) // BIN_UNITS
                if stub_valid(stub_b) and stub_phi(stub_b) // BIN_UNITS != global_bin:
                    self.accumulator["ordering"] += 1
                    record.ordering = True
                    stub_b &= 0x7FFFFFFF
            elif stub_valid(stub_b):
                global_bin = stub_phi(stub_b) // BIN_UNITS
            else:
                return
            if global_bin >= NUM_BINS:
                return
            word = (stub_b << 32) | stub_a
            for k in range(SLICES):
                if not self.config.stores(k, global_bin):
                    continue
                part = event.slices[k]
                words = part.words[stream][self.config.local_bin(k, global_bin)]
                if len(words) < BIN_WORDS:
                    words.append(word)
                    record.writes += 1
                else:
                    part.bin_overflows += 1
            return

        if not is_track(data):
            if data >> 63:
                raise ModelError("track word with both top bits set at step %d" % index)
            return
        if event.next_id >= EVENT_TRACKS:
            self.accumulator["id_overflows"] += 1
            return
        ident = event.next_id
        event.next_id += 1
        global_bin = track_phi(data) // BIN_UNITS
        if global_bin >= NUM_BINS:
            return
        for k in range(SLICES):
            if not self.config.stores(k, global_bin):
                continue
            part = event.slices[k]
            if len(part.tracks) < SLICE_TRACKS:
                part.tracks.append((ident, data))
            else:
                part.track_overflows += 1

    # search, cleaning and merge of one closed event

    def close(self, index):
        event = self.current
        self.current = None
        self.done = [False] * STREAMS
        self.last_close = index
        event.close_step = index
        counts = dict(self.accumulator)
        self.accumulator = self.fresh_counts()

        sent = set()
        duplicates = 0
        for k in range(SLICES):
            for ident, value in search_slice(self.config, k, event.slices[k]):
                if ident in sent:
                    duplicates += 1
                    continue
                sent.add(ident)
                event.candidates.append(value)
        counts["duplicates"] = duplicates
        counts["bin_overflows"] = sum(part.bin_overflows for part in event.slices)
        counts["track_overflows"] = sum(part.track_overflows for part in event.slices)
        event.counts = counts

        words = [[0, 0, value] for value in event.candidates]
        words.append([0, 1, trailer_word(event.number, len(event.candidates), counts)])
        words[0][0] = 1
        event.words = [tuple(word) for word in words]
        self.events.append(event)


# self-test with hand-worked cases

def build_event(stations, tracks, track_offset=0):
    """Steps of one event: stub beats per station and track words in pairs."""
    length = max([len(beats) for beats in stations] + [track_offset + (len(tracks) + 1) // 2, 1])
    steps = [Step() for _ in range(length)]
    for station in range(STATIONS):
        beats = stations[station] or [0]
        for offset, data in enumerate(beats):
            steps[offset].beats[station] = (offset == 0, offset == len(beats) - 1, data)
    streams = {4: [], 5: []}
    for position, word in enumerate(tracks):
        streams[4 + position % 2].append((track_offset + position // 2, word))
    for stream, items in streams.items():
        if not items or items[0][0] != 0:
            items.insert(0, (0, 0))
        for number, (offset, data) in enumerate(items):
            steps[offset].beats[stream] = (number == 0, number == len(items) - 1, data)
    return steps


def reset_steps():
    return [Step(rst_n=0) for _ in range(4)] + [Step() for _ in range(RESET_ACCEPT)]


def run_steps(*parts):
    steps = []
    for part in parts:
        steps.extend(part)
    return Model().run(steps)


def gap(count):
    return [Step() for _ in range(count)]


def check(name, got, want):
    if got != want:
        raise AssertionError("%s: got %s, want %s" % (name, hex(got) if isinstance(got, int) else got,
                                                     hex(want) if isinstance(want, int) else want))


def self_test():
    # one track at phi 100 (bin 3, slice 0) with curvature 8 and pt 2
    # shifts: 20*8>>6 = 2, 40*8>>6 = 5, 60*8>>6 = 7, 80*8>>6 = 10
    # projections 102, 105, 107, 110; stubs 1 to 4 phi units off
    track = make_track(100, 8, 2)
    stubs = [make_stub(103, 0x11), make_stub(101, 0x22), make_stub(111, 0x33), make_stub(106, 0x44)]
    stations = [[stub] for stub in stubs]
    model = run_steps(reset_steps(), build_event(stations, [track]))
    event = model.events[0]
    # differences +1, -4, +4, -4 (6-bit two's complement 0x01, 0x3c, 0x04, 0x3c)
    want = ((1 << 126) | (100 << 106) | (8 << 96) | (2 << 93) | (0xF << 64)
            | (0x1101 << 0) | (0x223C << 16) | (0x3304 << 32) | (0x443C << 48))
    check("candidate", event.words[0][2], want)
    check("first flag", event.words[0][0], 1)
    check("trailer", event.words[1][2], (2 << 126) | (1 << 101))

    # negative curvature clamps: -512*80>>6 = -640 -> -32 at station 3
    # track at phi 5 (bin 0): station 3 projects to 2533, bin 79 of slice 7
    config = Config()
    check("clamp", projection(config, 3, 5, -512), 2533)
    check("floor shift", projection(config, 0, 5, -1), 4)

    # two tracks claim one stub at equal distance: the lower ID keeps it
    # tracks 0 and 1 at phi 300 and 310 with curvature 0, stub at 305 in
    # stations 0 and 1, so track 1 ends with nothing and track 0 with both
    tracks = [make_track(300, 0, 0), make_track(310, 0, 0)]
    stations = [[make_stub(305, 1)], [make_stub(305, 2)], [], []]
    model = run_steps(reset_steps(), build_event(stations, tracks))
    words = model.events[0].words
    check("tie count", len(words), 2)
    check("tie winner", (words[0][2] >> 118) & 0xFF, 0)
    check("tie mask", (words[0][2] >> 64) & 0xF, 0x3)

    # cleaning across a sector boundary: track A (ID 0, bin 9, slice 0) and
    # track C (ID 1, bin 10, slice 1), stubs at 322; C is 2 away, A is 10 away,
    # so C keeps all four stubs in both slices and A gives no candidate
    tracks = [make_track(312, 0, 0), make_track(324, 0, 0)]
    stations = [[make_stub(322, 10 + s)] for s in range(STATIONS)]
    model = run_steps(reset_steps(), build_event(stations, tracks))
    words = model.events[0].words
    check("boundary count", len(words), 2)
    check("boundary winner", (words[0][2] >> 118) & 0xFF, 1)
    check("boundary difference", words[0][2] & 0x3F, 0x3E)

    # a copy void at a station: track in bin 12 (slice 1 owner, slice 0 copy)
    # with curvature 200: shifts 62, 125, 187, 250 clamp to 32, so every
    # projection lands in bin 13 at position 20 and reads bins 13 and 14,
    # which slice 0 does not store; the owner still matches
    track = make_track(12 * 32 + 20, 200, 0)
    stations = [[make_stub(13 * 32 + 22, s)] for s in range(STATIONS)]
    model = run_steps(reset_steps(), build_event(stations, [track]))
    check("void copy", len(model.events[0].words), 2)
    check("void owner mask", (model.events[0].words[0][2] >> 64) & 0xF, 0xF)

    # framing: an event without track1's last is closed by the next common
    # first, which counts one framing error in the closed event
    first = build_event([[make_stub(40, 1)]] + [[]] * 3, [make_track(40, 0, 0)])
    first[0].beats[5] = (1, 0, 0)
    second = build_event([[]] * 4, [])
    model = run_steps(reset_steps(), first, gap(500), second)
    check("framed events", len(model.events), 2)
    check("framing count", model.events[0].counts["framing"], 1)
    check("closing step", model.events[0].close_step, len(reset_steps()) + 1 + 500)
    check("event numbers", [event.number for event in model.events], [0, 1])

    # bin overflow near a boundary counts in both slices, and an ordering
    # error drops stub B
    beats = [make_stub(300, n) | (make_stub(301, n + 100) << 32) for n in range(5)]
    beats.append(make_stub(200, 9) | (make_stub(600, 10) << 32))
    model = run_steps(reset_steps(), build_event([beats, [], [], []], []))
    counts = model.events[0].counts
    check("bin overflows", counts["bin_overflows"], 2)
    check("ordering errors", counts["ordering"], 1)
    check("writes", [beat.writes for beat in model.beats if beat.station == 0], [2, 2, 2, 2, 0, 1])

    # overlapping sectors: slice 1 also owns bins 8 and 9, so a track in bin
    # 9 gives two candidates and the second is a duplicate
    steps = reset_steps()
    config_step = Step()
    config_step.beats[4] = (0, 0, make_config(0x01, (10 << 8) | 8))
    config_step.beats[5] = (0, 0, make_config(0x40, 1))
    steps.append(config_step)
    steps.extend(gap(64))
    stations = [[make_stub(300, 7)], [], [], []]
    model = run_steps(steps, build_event(stations, [make_track(298, 0, 0)]))
    counts = model.events[0].counts
    check("duplicates", counts["duplicates"], 1)
    check("duplicate candidates", len(model.events[0].candidates), 1)

    # track ID overflow: the 257th track gets no ID and reaches no slice
    tracks = [make_track(3000, 0, 0)] * 256 + [make_track(100, 0, 0)]
    model = run_steps(reset_steps(), build_event([[make_stub(100, 1)], [make_stub(100, 2)], [], []], tracks))
    counts = model.events[0].counts
    check("id overflow", counts["id_overflows"], 1)
    check("id overflow candidates", len(model.events[0].candidates), 0)

    print("model self-test passed")


if __name__ == "__main__":
    if "--self-test" in sys.argv[1:]:
        self_test()
    else:
        print("usage: tmc_model.py --self-test", file=sys.stderr)
        sys.exit(2)
