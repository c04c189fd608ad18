import os
import re
from collections import deque

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PARAMS_FILE = os.path.join(ROOT, "rtl", "sru_params.vh")


def parse_number(text):
    text = text.strip()
    sized = re.fullmatch(r"(\d+)'([hdb])([0-9a-fA-F_]+)", text)
    if sized:
        base = {"h": 16, "d": 10, "b": 2}[sized.group(2)]
        return int(sized.group(3).replace("_", ""), base)
    if re.fullmatch(r"\d+", text):
        return int(text)
    raise ValueError("unparsed value " + text)


def read_params(path=PARAMS_FILE):
    values = {}
    pattern = re.compile(r"localparam\s+(?:\[\d+:0\]\s+)?(\w+)\s*=\s*([^;]+);")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text:
                continue
            match = pattern.fullmatch(text)
            if not match:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            values[match.group(1)] = parse_number(match.group(2))
    return values


PARAMS = read_params()
FLIT_BITS = PARAMS["FLIT_BITS"]
DATA_BITS = PARAMS["DATA_BITS"]
BEAT_BITS = PARAMS["BEAT_BITS"]
ROWS_PER_PERIOD = PARAMS["ROWS_PER_PERIOD"]
SLOTS_PER_PERIOD = ROWS_PER_PERIOD + 1
MASK_SAMPLE_SLOT = PARAMS["MASK_SAMPLE_SLOT"]
BEATS_PER_PERIOD = PARAMS["BEATS_PER_PERIOD"]
MIN_ACTIVE = PARAMS["MIN_ACTIVE"]
ALIGN_WINDOW = PARAMS["ALIGN_WINDOW"]
MARKER_PATTERN = PARAMS["MARKER_PATTERN"]
CRC_POLY = PARAMS["CRC_POLY"]
CRC_INIT = PARAMS["CRC_INIT"]

# contract constants that the RTL does not read
R_MAX = 4
MAX_ROW_WIDTH = 6
FABRIC_SLOTS = 3
CREDITS_PER_CYCLE = 3
PERIOD_CYCLES = 2 * SLOTS_PER_PERIOD
FULL_RATE_BITS = FLIT_BITS * MAX_ROW_WIDTH * ROWS_PER_PERIOD / PERIOD_CYCLES

# transmit pipeline, in edges after the fabric cycle of a flit
EDGE_STAGING = 2
EDGE_ROW_MIN = 4

# receive pipeline, in cycles after the last module's second beat
RX_LATENCY_LOW = 7
RX_LATENCY_HIGH = 8

BEAT_MASK = (1 << BEAT_BITS) - 1
DATA_MASK = (1 << DATA_BITS) - 1


# crc-16

def crc16_bitwise(payload, width=DATA_BITS, crc=CRC_INIT):
    for bit in range(width - 1, -1, -1):
        feedback = ((crc >> 15) ^ (payload >> bit)) & 1
        crc = (crc << 1) & 0xFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def _crc_byte(byte):
    crc = byte << 8
    for _ in range(8):
        crc = ((crc << 1) ^ CRC_POLY) if crc & 0x8000 else (crc << 1)
        crc &= 0xFFFF
    return crc


CRC_TABLE = [_crc_byte(byte) for byte in range(256)]


def crc16(payload):
    crc = CRC_INIT
    for byte in (payload & DATA_MASK).to_bytes(DATA_BITS // 8, "big"):
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ byte]
    return crc


def crc_ok(flit):
    return crc16(flit & DATA_MASK) == (flit >> DATA_BITS)


# scrambler

_keystream = []


def beat_key(beat):
    if not _keystream:
        total = BEAT_BITS * 2 * ROWS_PER_PERIOD
        bits = bytearray(total)
        for n in range(total):
            bits[n] = 1 if n < 31 else bits[n - 28] ^ bits[n - 31]
        for word in range(2 * ROWS_PER_PERIOD):
            chunk = bits[word * BEAT_BITS:(word + 1) * BEAT_BITS]
            _keystream.append(_pack(chunk))
    return _keystream[beat]


def _pack(bits):
    value = 0
    for bit in reversed(bits):
        value = (value << 1) | bit
    return value


# flit formats

def data_flit(payload):
    payload &= DATA_MASK
    return payload | (crc16(payload) << DATA_BITS)


def marker_flit(mask, own, sequence):
    low = (mask & 0xFF) | ((~mask & 0xFF) << 8) | (MARKER_PATTERN << 16)
    high = (own & 0xFF) | ((~own & 0xFF) << 8) | ((sequence & 0xFFFF) << 16)
    payload = low | (high << BEAT_BITS)
    return payload | (crc16(payload) << DATA_BITS)


def is_marker_beat(valid, beat):
    if valid:
        return False
    if (beat >> 16) & ((1 << 112) - 1) != MARKER_PATTERN:
        return False
    return ((beat >> 8) & 0xFF) == (~beat & 0xFF)


def active_modules(mask, num_modules):
    return [module for module in range(num_modules) if (mask >> module) & 1]


def row_modules(mask, num_modules, row_index):
    active = active_modules(mask, num_modules)
    count = len(active)
    width = min(count, MAX_ROW_WIDTH)
    return [active[(width * row_index + position) % count] for position in range(width)]


def popcount(value):
    return bin(value).count("1")


# partition staging and transmit fifo

class Staging:
    def __init__(self, bypass_hold=2, lookahead=False):
        self.bypass_hold = bypass_hold
        self.lookahead = lookahead
        self.staged = []
        self.fifo = deque()
        self.target = None
        self.peak = 0
        self.fifo_peak = 0

    def edge(self, edge, command, arrivals, next_command=False):
        # mover write decided in the cycle before this edge
        target = self.target
        if target is not None:
            target[1] += 1
            if target[1] == 2:
                self.staged.remove(target)
                self.fifo.append(target[0])
        if len(self.fifo) > self.fifo_peak:
            self.fifo_peak = len(self.fifo)

        # row command for the slot that starts at the next edge
        if command is not None:
            if self.fifo:
                flit = self.fifo.popleft()
            else:
                entry = None
                for candidate in self.staged:
                    if candidate[2] is None:
                        entry = candidate
                        break
                if entry is None:
                    raise AssertionError("row command at edge %d finds no flit queued" % edge)
                entry[2] = edge + self.bypass_hold
                flit = entry[0]
            if flit != command:
                raise AssertionError("row command at edge %d sends flit %d, expected %d" % (edge, flit, command))

        # arrivals and bypass departures
        for flit in arrivals:
            self.staged.append([flit, 0, None])
        if any(entry[2] == edge for entry in self.staged):
            self.staged = [entry for entry in self.staged if entry[2] != edge]
        if len(self.staged) > self.peak:
            self.peak = len(self.staged)

        # mover works oldest first and may start on a flit that is about to be bypassed
        self.target = None
        skip = self.lookahead and next_command and not self.fifo
        for entry in self.staged:
            if entry[2] is None:
                if skip and entry[1] == 0:
                    skip = False
                    continue
                self.target = entry
                break


# fabric transmit side

class Fabric:
    def __init__(self, reaction=0, pattern=None, start=0, total=None, rng=None, payloads=False):
        self.reaction = reaction
        self.pattern = pattern
        self.start = start
        self.total = total
        self.rng = rng
        self.payloads = payloads
        self.usable = deque()
        self.sent = 0
        self.log = []

    def credit(self, cycle, count, ready):
        if not ready:
            self.usable.clear()
            return
        for _ in range(count):
            reaction = self.reaction(self.rng) if callable(self.reaction) else self.reaction
            self.usable.append(cycle + 1 + reaction)

    def limit(self, cycle):
        if cycle < self.start:
            return 0
        if self.pattern is None:
            return FABRIC_SLOTS
        if callable(self.pattern):
            return self.pattern(cycle)
        return self.pattern[(cycle - self.start) % len(self.pattern)]

    def present(self, cycle, ready):
        if not ready:
            return []
        available = sum(1 for usable in self.usable if usable <= cycle)
        count = min(FABRIC_SLOTS, available, self.limit(cycle))
        if self.total is not None:
            count = min(count, self.total - self.sent)
        if count <= 0:
            return []
        ordered = sorted(self.usable)
        for usable in ordered[:count]:
            self.usable.remove(usable)
        flits = []
        for _ in range(count):
            payload = self.rng.getrandbits(DATA_BITS) if self.payloads else None
            flits.append(payload)
            self.sent += 1
        self.log.append((cycle, count))
        return flits


# transmit direction, cycle by cycle

class Row:
    __slots__ = ("slot", "edge", "modules", "flits")

    def __init__(self, slot, edge, modules):
        self.slot = slot
        self.edge = edge
        self.modules = modules
        self.flits = []


class Transmitter:
    def __init__(self, pool, num_modules=6, own_mask=None, far_mask=None, first_edge=2,
                 ready_cycle=None, bypass_hold=2, lookahead=False, credit_lag=0, record_beats=False):
        full = (1 << num_modules) - 1
        self.pool = pool
        self.num_modules = num_modules
        self.own_mask = full if own_mask is None else own_mask
        self.far_mask = full if far_mask is None else far_mask
        self.first_edge = first_edge
        self.ready_cycle = first_edge + 2 if ready_cycle is None else ready_cycle
        self.record_beats = record_beats
        self.cycle = 0
        self.period_mask = {0: self.own_mask & self.far_mask}
        self.marker_own = {}
        self.next_slot = 1
        self.open_row = None
        self.rows = {}
        self.pending = 0
        self.credit_lag = credit_lag
        self.lagged = {}
        self.released = 0
        self.accepted = 0
        self.next_flit = 0
        self.flit_cycle = {}
        self.flit_slot = {}
        self.flit_payload = {}
        self.slot_data = {}
        self.arrivals = {}
        self.staging = [Staging(bypass_hold, lookahead) for _ in range(num_modules)]
        self.credit_log = []
        self.beats = [[] for _ in range(num_modules)]
        self.sent_rows = {}

    # slots and masks

    def slot_edge(self, slot):
        return self.first_edge + 2 * slot

    def mask_for_slot(self, slot):
        period = slot // SLOTS_PER_PERIOD
        if period not in self.period_mask:
            raise AssertionError("row for slot %d opened before the mask of its period was sampled" % slot)
        return self.period_mask[period]

    def sample_mask(self):
        offset = self.cycle - self.first_edge
        if offset < 0 or offset % 2:
            return
        slot = offset // 2
        if slot % SLOTS_PER_PERIOD != 1 + MASK_SAMPLE_SLOT:
            return
        period = slot // SLOTS_PER_PERIOD
        combined = self.own_mask & self.far_mask
        if popcount(combined) < MIN_ACTIVE:
            combined = self.period_mask[period]
        self.period_mask[period + 1] = combined

    def ready(self):
        return self.cycle >= self.ready_cycle

    # row scheduler

    def new_row(self, cycle):
        slot = self.next_slot
        while self.slot_edge(slot) < cycle + EDGE_ROW_MIN or slot % SLOTS_PER_PERIOD == 0:
            slot += 1
        self.next_slot = slot + 1
        mask = self.mask_for_slot(slot)
        index = slot % SLOTS_PER_PERIOD - 1
        row = Row(slot, self.slot_edge(slot), row_modules(mask, self.num_modules, index))
        self.rows[row.edge] = row
        return row

    def schedule(self, cycle, payloads):
        if self.open_row is not None and self.open_row.edge < cycle + EDGE_ROW_MIN:
            self.open_row = None
        for payload in payloads:
            row = self.open_row
            if row is None:
                row = self.new_row(cycle)
                self.open_row = row
            flit = self.next_flit
            self.next_flit += 1
            module = row.modules[len(row.flits)]
            row.flits.append(flit)
            self.flit_cycle[flit] = cycle
            self.flit_slot[flit] = row.slot
            if payload is not None:
                self.flit_payload[flit] = payload
            self.arrivals.setdefault(cycle + EDGE_STAGING, []).append((module, flit))
            if len(row.flits) == len(row.modules):
                self.open_row = None
        self.accepted += len(payloads)

    # one cycle

    def step(self, fabric):
        cycle = self.cycle
        self.sample_mask()
        ready = self.ready()

        # release at the row command, one cycle before beat 0
        row = self.rows.get(cycle + 1)
        released = len(row.flits) if row is not None else 0
        credit = 0
        if ready:
            if cycle == self.ready_cycle:
                self.pending = self.pool
            self.lagged[cycle + self.credit_lag] = self.lagged.get(cycle + self.credit_lag, 0) + released
            self.pending += self.lagged.pop(cycle, 0)
            credit = min(CREDITS_PER_CYCLE, self.pending)
            self.pending -= credit
        self.released += released
        self.credit_log.append(credit)
        fabric.credit(cycle, credit, ready)

        payloads = fabric.present(cycle, ready)
        if payloads:
            self.schedule(cycle, payloads)

        if self.record_beats:
            self.emit_beats(cycle)

        # partitions at the edge that ends this cycle
        edge = cycle + 1
        command_row = self.rows.get(edge + 1)
        next_row = self.rows.get(edge + 2)
        arrivals = self.arrivals.pop(edge, ())
        for module, staging in enumerate(self.staging):
            command = None
            if command_row is not None and module in command_row.modules:
                position = command_row.modules.index(module)
                if position < len(command_row.flits):
                    command = command_row.flits[position]
            next_command = (next_row is not None and module in next_row.modules
                            and next_row.modules.index(module) < len(next_row.flits))
            here = [flit for target, flit in arrivals if target == module]
            staging.edge(edge, command, here, next_command)

        if row is not None:
            self.slot_data[row.slot] = released
            del self.rows[cycle + 1]
            if self.record_beats:
                self.sent_rows[row.slot] = row
        self.cycle += 1

    def run(self, fabric, cycles):
        for _ in range(cycles):
            self.step(fabric)

    # phy beats

    def emit_beats(self, cycle):
        offset = cycle - self.first_edge
        if offset < 0:
            for module in range(self.num_modules):
                self.beats[module].append((0, 0))
            return
        slot = offset // 2
        half = offset % 2
        position = slot % SLOTS_PER_PERIOD
        if position == 0:
            if half == 0:
                self.marker_own[slot] = self.own_mask
            flit = marker_flit(self.mask_for_slot(slot + 1), self.marker_own[slot], slot // SLOTS_PER_PERIOD)
            beat = (flit >> (BEAT_BITS * half)) & BEAT_MASK
            for module in range(self.num_modules):
                self.beats[module].append((0, beat))
            return
        row = self.sent_rows.get(slot)
        if half:
            self.sent_rows.pop(slot, None)
        key = beat_key(2 * (position - 1) + half)
        for module in range(self.num_modules):
            flit = 0
            valid = 0
            if row is not None and module in row.modules:
                index = row.modules.index(module)
                if index < len(row.flits):
                    flit = data_flit(self.flit_payload[row.flits[index]])
                    valid = 1
            beat = ((flit >> (BEAT_BITS * half)) & BEAT_MASK) ^ key
            self.beats[module].append((valid, beat))

    # figures

    def period_throughput(self, first_period, periods):
        first = first_period * SLOTS_PER_PERIOD
        last = first + periods * SLOTS_PER_PERIOD
        flits = sum(self.slot_data.get(slot, 0) for slot in range(first, last))
        return flits * FLIT_BITS / (periods * PERIOD_CYCLES)

    def empty_slots(self, first_period, periods, width):
        first = first_period * SLOTS_PER_PERIOD
        last = first + periods * SLOTS_PER_PERIOD
        return sum(1 for slot in range(first, last)
                   if slot % SLOTS_PER_PERIOD and self.slot_data.get(slot, 0) < width)

    def latency(self, flit):
        return self.slot_edge(self.flit_slot[flit]) + 1 - self.flit_cycle[flit]


# link

def apply_link(beats, skew=0, flips=()):
    delayed = [(0, 0)] * skew + list(beats)
    for cycle, bit in flips:
        valid, beat = delayed[cycle]
        delayed[cycle] = (valid, beat ^ (1 << bit))
    return delayed


# receive direction, flit by flit

class ModuleDecoder:
    def __init__(self, stream):
        self.stream = stream
        self.markers = []
        self.rows = {}
        self.crc_errors = 0
        self.markers_seen = 0
        self.markers_missed = 0
        self.errors = []
        self.decode()

    def marker_at(self, beat):
        valid, low = self.stream[beat]
        if not is_marker_beat(valid, low):
            return None
        high = self.stream[beat + 1][1] if beat + 1 < len(self.stream) else 0
        flit = low | (high << BEAT_BITS)
        own = high & 0xFF
        own_ok = ((high >> 8) & 0xFF) == (~own & 0xFF) and crc_ok(flit)
        if not own_ok:
            self.crc_errors += 1
        return {"beat": beat, "cycle": beat, "mask": low & 0xFF, "own": own, "own_ok": own_ok,
                "sequence": (high >> 16) & 0xFFFF}

    def decode(self):
        stream = self.stream
        beat = 0
        last = None
        missed = 0
        while beat + 1 < len(stream):
            if last is None:
                marker = self.marker_at(beat)
                if marker is None:
                    beat += 1
                    continue
                self.markers_seen += 1
                marker["seen"] = True
                self.markers.append(marker)
                last = beat
                missed = 0
                beat += 2
                continue

            # rows of the period after the last marker, seen or predicted
            start = last
            end = min(start + BEATS_PER_PERIOD, len(stream) - 1)
            for first in range(start + 2, end, 2):
                if first + 1 >= len(stream):
                    break
                index = (first - start - 2) // 2
                valid0, beat0 = stream[first]
                valid1, beat1 = stream[first + 1]
                if not valid0 and is_marker_beat(valid0, beat0):
                    self.errors.append(("misplaced marker", first))
                flit = (beat0 ^ beat_key(2 * index)) | ((beat1 ^ beat_key(2 * index + 1)) << BEAT_BITS)
                if valid0:
                    good = crc_ok(flit)
                    if not good:
                        self.crc_errors += 1
                    self.rows[(start, index)] = ("data", flit & DATA_MASK, good, first + 1)
                else:
                    self.rows[(start, index)] = ("idle", 0, True, first + 1)
            predicted = start + BEATS_PER_PERIOD
            if predicted + 1 >= len(stream):
                break
            marker = self.marker_at(predicted)
            if marker is None:
                # a missed marker is still stored and checked as a flit
                self.markers_missed += 1
                if not crc_ok(stream[predicted][1] | (stream[predicted + 1][1] << BEAT_BITS)):
                    self.crc_errors += 1
                missed += 1
                self.markers.append({"beat": predicted, "cycle": predicted, "seen": False})
                if missed == 2:
                    self.errors.append(("two missed markers", predicted))
                    last = None
                    beat = predicted + 2
                    continue
            else:
                self.markers_seen += 1
                marker["seen"] = True
                self.markers.append(marker)
                missed = 0
            last = predicted
            beat = predicted + 2


class Receiver:
    def __init__(self, streams, num_modules=6):
        self.num_modules = num_modules
        self.decoders = [ModuleDecoder(stream) for stream in streams]
        self.delivered = []
        self.realigns = 0
        self.lost_rows = 0
        self.aligned_at = None
        self.far_own = None
        self.merge()

    def merge(self):
        decoders = self.decoders
        markers = [dict((marker["beat"], marker) for marker in decoder.markers) for decoder in decoders]
        order = [[marker["beat"] for marker in decoder.markers] for decoder in decoders]
        cursor = [0] * self.num_modules
        mask = None
        reference = None
        while True:
            if reference is None:
                # the first marker to land gives the mask, and every module of it must land in the window
                candidates = [(order[m][cursor[m]], m) for m in range(self.num_modules)
                              if cursor[m] < len(order[m]) and markers[m][order[m][cursor[m]]].get("seen")]
                if not candidates:
                    return
                first, module = min(candidates)
                mask = markers[module][first]["mask"]
                expected = active_modules(mask, self.num_modules)
                period = self.find_period(order, markers, cursor, first, expected)
                if not all(m in period and markers[m][period[m]].get("seen") for m in expected):
                    cursor[module] += 1
                    continue
                if self.aligned_at is None:
                    self.aligned_at = max(period.values())
                else:
                    self.realigns += 1
                reference = first

            # the marker of this period on every module, seen or predicted
            period = self.find_period(order, markers, cursor, reference, range(self.num_modules))
            members = [m for m in active_modules(mask, self.num_modules) if m in period]
            seen = [markers[m][period[m]] for m in members if markers[m][period[m]].get("seen")]
            if seen:
                mask = seen[0]["mask"]
                for marker in seen:
                    if marker["own_ok"]:
                        self.far_own = marker["own"]
            members = active_modules(mask, self.num_modules)
            if any(m not in period for m in members):
                return
            complete = all((period[m], ROWS_PER_PERIOD - 1) in decoders[m].rows for m in members)
            broken = any(period[m] < error[1] <= period[m] + BEATS_PER_PERIOD
                         for m in members for error in decoders[m].errors)
            if broken:
                self.lost_rows += ROWS_PER_PERIOD
                for m in period:
                    cursor[m] += 1
                reference = None
                continue
            if not complete:
                return

            for index in range(ROWS_PER_PERIOD):
                last_beat = max(decoders[m].rows[(period[m], index)][3] for m in members)
                for position, module in enumerate(row_modules(mask, self.num_modules, index)):
                    kind, payload, good, beat = decoders[module].rows[(period[module], index)]
                    if kind != "data":
                        continue
                    latency = RX_LATENCY_LOW if position < FABRIC_SLOTS else RX_LATENCY_HIGH
                    self.delivered.append({"payload": payload, "error": not good, "cycle": last_beat + latency,
                                           "slot": position % FABRIC_SLOTS, "position": position,
                                           "row_beat": last_beat})
            for m in period:
                cursor[m] += 1
            reference += BEATS_PER_PERIOD

    def find_period(self, order, markers, cursor, reference, modules):
        period = {}
        for m in modules:
            while cursor[m] < len(order[m]) and order[m][cursor[m]] < reference - ALIGN_WINDOW:
                cursor[m] += 1
            if cursor[m] < len(order[m]) and order[m][cursor[m]] <= reference + ALIGN_WINDOW:
                period[m] = order[m][cursor[m]]
        return period

    def counters(self, module):
        decoder = self.decoders[module]
        return {"CRC_ERRORS": decoder.crc_errors, "MARKERS": decoder.markers_seen,
                "MARKERS_MISSED": decoder.markers_missed}

    def throughput(self, first_cycle, periods):
        last_cycle = first_cycle + periods * PERIOD_CYCLES
        flits = sum(1 for flit in self.delivered if first_cycle <= flit["cycle"] < last_cycle)
        return flits * FLIT_BITS / (periods * PERIOD_CYCLES)


# two ends of one link

class FarMaskWatch:
    def __init__(self, num_modules):
        self.previous = [(1, 0)] * num_modules

    def beat(self, module, valid, data):
        previous = self.previous[module]
        self.previous[module] = (valid, data)
        if not is_marker_beat(*previous):
            return None
        own = data & 0xFF
        if ((data >> 8) & 0xFF) != (~own & 0xFF) or not crc_ok(previous[1] | (data << BEAT_BITS)):
            return None
        return own


class LinkPair:
    def __init__(self, near, far, near_skews, far_skews):
        self.ends = (near, far)
        self.skews = (near_skews, far_skews)
        self.watches = (FarMaskWatch(far.num_modules), FarMaskWatch(near.num_modules))

    def run(self, cycles, fabrics, events=None):
        for _ in range(cycles):
            cycle = self.ends[0].cycle
            if events and cycle in events:
                events[cycle](*self.ends)
            for end, fabric in zip(self.ends, fabrics):
                end.step(fabric)

            # each transmitter learns the far end's own mask from the markers it receives
            for source, sink, skews, watch in ((0, 1, self.skews[0], self.watches[0]),
                                               (1, 0, self.skews[1], self.watches[1])):
                beats = self.ends[source].beats
                for module, skew in enumerate(skews):
                    if cycle - skew >= 0:
                        own = watch.beat(module, *beats[module][cycle - skew])
                        if own is not None:
                            self.ends[sink].far_mask = own

    def receivers(self):
        near, far = self.ends
        at_far = Receiver([apply_link(near.beats[m], self.skews[0][m]) for m in range(near.num_modules)],
                          far.num_modules)
        at_near = Receiver([apply_link(far.beats[m], self.skews[1][m]) for m in range(far.num_modules)],
                           near.num_modules)
        return at_far, at_near


# exhaustive search of the transmit staging

class StagingSearch:
    # States are relative to the current cycle: fabric credits, credits owed, rows as (edge offset,
    # fill, mask), next free slot, slot parity, last marker, mask index, per-module fifo and staging,
    # and the input register.  Markers may come as close as marker_spacing slots, nearer than the
    # real 1,025, so every alignment of the real markers is covered.

    def __init__(self, pool, masks, num_modules=6, bypass_hold=2, lookahead=False, marker_spacing=32):
        self.pool = pool
        self.num_modules = num_modules
        self.maps = []
        for mask in masks:
            modules = active_modules(mask, num_modules)
            if len(modules) > MAX_ROW_WIDTH:
                raise ValueError("the search holds no row index, so at most six active modules")
            self.maps.append(tuple(modules))
        self.bypass_hold = bypass_hold
        self.lookahead = lookahead
        self.spacing = 2 * marker_spacing
        self.edge_cache = {}

    def initial(self):
        modules = tuple((0, 0, 0, (), 0) for _ in range(self.num_modules))
        return (0, self.pool, (), 0, 0, -self.spacing, 0, modules, 0)

    def successors(self, state):
        credits, pending, rows, next_free, parity, marker, mask_index, modules, inflight = state

        # release one cycle before beat 0
        released = 0
        if rows and rows[0][0] == 1:
            released = rows[0][1]
            rows = rows[1:]
        pending += released
        credit = min(CREDITS_PER_CYCLE, pending)
        pending -= credit

        # partitions at the edge that ends this cycle, the same for every fabric choice
        commanded = 0
        following = 0
        for offset, fill, index in rows:
            if offset == 2 or (offset == 3 and self.lookahead):
                bits = 0
                for position in range(fill):
                    bits |= 1 << self.maps[index][position]
                if offset == 2:
                    commanded = bits
                else:
                    following = bits
        key = (modules, commanded, inflight, following)
        edge = self.edge_cache.get(key)
        if edge is None:
            edge = self.partitions_edge(modules, commanded, inflight, following)
            self.edge_cache[key] = edge
        updated, peak, fifo_peak = edge

        room = 0
        if rows:
            offset, fill, index = rows[-1]
            if offset >= EDGE_ROW_MIN:
                room = len(self.maps[index]) - fill
        next_marker = max(marker - 1, -self.spacing)
        results = []
        for count in range(min(FABRIC_SLOTS, credits) + 1):
            choices = (False, True) if count > room else (False,)
            for place_marker in choices:
                scheduled = self.schedule(rows, next_free, parity, marker, mask_index, count, room, place_marker)
                if scheduled is None:
                    continue
                new_rows, new_free, new_marker, new_index, arriving = scheduled
                successor = (credits - count + credit, pending, new_rows, new_free, 1 - parity,
                             new_marker if place_marker else next_marker, new_index, updated, arriving)
                results.append((count, place_marker, (successor, peak, fifo_peak)))
        return results

    def schedule(self, rows, next_free, parity, marker, mask_index, count, room, place_marker):
        rows = list(rows)
        arriving = 0
        if count and room:
            offset, fill, index = rows[-1]
            take = min(count, room)
            for position in range(fill, fill + take):
                arriving |= 1 << self.maps[index][position]
            rows[-1] = (offset, fill + take, index)
            count -= take
        if count:
            candidate = next_free
            if candidate < EDGE_ROW_MIN:
                candidate = EDGE_ROW_MIN if EDGE_ROW_MIN % 2 == parity else EDGE_ROW_MIN + 1
            if place_marker:
                if candidate - marker < self.spacing:
                    return None
                marker = candidate
                candidate += 2
                if mask_index + 1 < len(self.maps):
                    mask_index += 1
            rows.append((candidate, count, mask_index))
            next_free = candidate + 2
            for position in range(count):
                arriving |= 1 << self.maps[mask_index][position]
        rows = tuple((offset - 1, fill, index) for offset, fill, index in rows)
        next_free = next_free - 1 if next_free > EDGE_ROW_MIN else 0
        return rows, next_free, marker - 1, mask_index, arriving

    def partitions_edge(self, modules, commanded, inflight, following):
        peak = 0
        fifo_peak = 0
        updated = []
        for module in range(self.num_modules):
            after, occupancy, fifo = self.module_edge(modules[module], (commanded >> module) & 1,
                                                     (inflight >> module) & 1, (following >> module) & 1)
            if occupancy > peak:
                peak = occupancy
            if fifo > fifo_peak:
                fifo_peak = fifo
            updated.append(after)
        return tuple(updated), peak, fifo_peak

    def module_edge(self, module, commanded, arriving, following=0):
        fifo, staged, words, leaving, skip = module

        # mover write; with skip set it works on the second staged flit
        if staged > skip:
            words += 1
            if words == 2:
                staged -= 1
                fifo += 1
                words = 0
        fifo_after_write = fifo
        if leaving:
            leaving = tuple(hold - 1 for hold in leaving if hold > 1)

        # row command
        if commanded:
            if fifo:
                fifo -= 1
            else:
                if not staged:
                    raise AssertionError("row command finds no flit queued")
                staged -= 1
                leaving = leaving + (self.bypass_hold,)
                if skip:
                    skip = 0
                else:
                    words = 0
        if arriving:
            staged += 1

        # the look-ahead mover leaves a flit that the next command will bypass
        if self.lookahead and following and not fifo and not skip and not words and staged:
            skip = 1
        return (fifo, staged, words, leaving, skip), staged + len(leaving), fifo_after_write

    def explore(self, limit=None):
        start = self.initial()
        parents = {start: None}
        frontier = [start]
        worst = (0, None, None, None)
        fifo_worst = 0
        while frontier:
            following = []
            for state in frontier:
                for count, place_marker, (successor, peak, fifo_peak) in self.successors(state):
                    if fifo_peak > fifo_worst:
                        fifo_worst = fifo_peak
                    if peak > worst[0]:
                        worst = (peak, state, count, place_marker)
                    if successor not in parents:
                        parents[successor] = (state, count, place_marker)
                        following.append(successor)
            frontier = following
            if limit is not None and len(parents) > limit:
                raise RuntimeError("search passed %d states" % limit)
        self.parents = parents
        return worst, fifo_worst, len(parents)

    def trace(self, state):
        steps = []
        while self.parents[state] is not None:
            previous, count, place_marker = self.parents[state]
            steps.append((count, place_marker))
            state = previous
        return list(reversed(steps))

    def replay(self, steps, parity=0):
        state = self.initial()
        state = state[:4] + (parity,) + state[5:]
        states = []
        for count, place_marker in steps:
            for option, marker_option, (successor, peak, fifo_peak) in self.successors(state):
                if option == count and marker_option == place_marker:
                    state = successor
                    break
            else:
                raise ValueError("step %r is not legal here" % ((count, place_marker),))
            states.append((state, peak))
        return states
