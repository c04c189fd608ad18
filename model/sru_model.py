import bisect
import copy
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
            if not text or text.startswith("//"):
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
QUIET_SLOTS = 64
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

# marker bit 160, loaded with the marker's command and taken by the far ready
# logic some cycles after its beat 1 is on the far port
ALIGNED_BIT = 160
ALIGNED_LEAD = 3
FAR_STATE_DELAY = 5

# alignment, in cycles after beat 0 of the deciding marker on its module's
# port: confirmed start, read of that beat, known beat 1 check, and error
# report; the decision on the next marker comes 3 cycles before its read, and
# an added module joins from a marker 4 to 128 cycles before that read
ALIGNED_DELAY = 6
READ_DELAY = 4
CHECK_DELAY = 5
ERROR_DELAY = 2
DECISION_LEAD = 3
JOIN_LEAD = 4
BUFFER_DEPTH = 128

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


def marker_flit(mask, own, sequence, aligned=False):
    low = (mask & 0xFF) | ((~mask & 0xFF) << 8) | (MARKER_PATTERN << 16)
    high = (own & 0xFF) | ((~own & 0xFF) << 8) | ((sequence & 0xFFFF) << 16)
    high |= int(bool(aligned)) << (ALIGNED_BIT - BEAT_BITS)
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


# ready logic of the mask control

class ReadyControl:
    def __init__(self, copy_cycle=0, use_far_state=True, receive=None, gated=True):
        self.copy_cycle = copy_cycle
        self.use_far_state = use_far_state
        self.receive = receive if gated else None
        self.far_seen = None
        self.reports = {}
        self.receiving = False
        self.evaluated = None
        self.armed = None

    # beat 1 of a far marker passed its checks on this module's port in this
    # cycle; the mask control sees it 3 cycles later
    def far_marker(self, cycle, aligned, module=None):
        if self.far_seen is None:
            self.far_seen = cycle + 4
        self.reports.setdefault(cycle + FAR_STATE_DELAY - 2, []).append((module, bool(aligned)))

    def sample_counts(self, cycle):
        return cycle >= self.copy_cycle and self.far_seen is not None and self.far_seen <= cycle

    # far state register in a cycle, from the reports of the receive mask and
    # clear while this receive path is not aligned; a clear report wins
    def far_receiving(self, cycle):
        first = cycle - 1 if self.evaluated is None else self.evaluated + 1
        for evaluated in range(first, cycle):
            aligned, mask = self.receive(evaluated) if self.receive else (True, None)
            reports = [state for module, state in self.reports.pop(evaluated, ())
                       if mask is None or module is None or (mask >> module) & 1]
            if not aligned or not all(reports):
                self.receiving = False
            elif reports:
                self.receiving = True
            self.evaluated = evaluated
        return self.receiving

    def ready(self, cycle):
        if self.armed is None or cycle - 1 < self.armed:
            return False
        receiving = self.far_receiving(cycle - 1)
        return receiving or not self.use_far_state


class Transmitter:
    def __init__(self, pool, num_modules=6, own_mask=None, far_mask=None, first_edge=2,
                 ready_cycle=None, bypass_hold=2, lookahead=False, credit_lag=0, record_beats=False,
                 quiet_slots=QUIET_SLOTS, control=None, receive_aligned=None, beats=None, cycle=0):
        full = (1 << num_modules) - 1
        self.pool = pool
        self.num_modules = num_modules
        self.own_mask = full if own_mask is None else own_mask
        self.far_mask = full if far_mask is None else far_mask
        self.first_edge = first_edge
        self.quiet_slots = quiet_slots
        self.reset_exit = first_edge - 2 * quiet_slots
        self.ready_cycle = first_edge + 2 if ready_cycle is None else ready_cycle
        self.control = control
        self.receive_aligned = receive_aligned
        self.options = (bypass_hold, lookahead, credit_lag, record_beats)
        self.record_beats = record_beats
        self.cycle = cycle
        self.period_mask = {0: self.own_mask & self.far_mask}
        self.marker_own = {}
        self.marker_aligned = {}
        self.next_slot = 1
        self.open_row = None
        self.rows = {}
        self.pending = 0
        self.was_ready = False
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
        self.ready_log = []
        self.beats = [[] for _ in range(num_modules)] if beats is None else beats
        self.sent_rows = {}

    # a core reset from this cycle on; flits not yet on the port are lost
    def restart(self, exit_cycle, control=None):
        bypass_hold, lookahead, credit_lag, record_beats = self.options
        after = Transmitter(self.pool, self.num_modules, self.own_mask, self.far_mask,
                            first_edge=exit_cycle + 2 * self.quiet_slots, ready_cycle=None,
                            bypass_hold=bypass_hold, lookahead=lookahead, credit_lag=credit_lag,
                            record_beats=record_beats, quiet_slots=self.quiet_slots,
                            control=control,
                            receive_aligned=self.receive_aligned, beats=self.beats, cycle=self.cycle)
        after.reset_exit = exit_cycle
        after.next_flit = self.next_flit
        after.flit_payload = self.flit_payload
        after.flit_cycle = self.flit_cycle
        after.credit_log = self.credit_log
        after.ready_log = self.ready_log
        return after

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
        usable = popcount(combined) >= MIN_ACTIVE
        if not usable:
            combined = self.period_mask[period]
        self.period_mask[period + 1] = combined

        # ready may rise after the first marker that carries a combined mask
        # sampled once the copy of TX_MASK and a far marker were in
        control = self.control
        if control is not None and control.armed is None and usable and control.sample_counts(self.cycle):
            control.armed = self.slot_edge((period + 1) * SLOTS_PER_PERIOD) + 2

    def ready(self):
        if self.control is not None:
            return self.control.ready(self.cycle)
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
            # from each rise the pool less the flits accepted and not yet released
            if not self.was_ready:
                self.pending = self.pool - (self.accepted - self.released - released)
                self.lagged = {}
            else:
                self.lagged[cycle + self.credit_lag] = self.lagged.get(cycle + self.credit_lag, 0) + released
            self.pending += self.lagged.pop(cycle, 0)
            credit = min(CREDITS_PER_CYCLE, self.pending)
            self.pending -= credit
        self.was_ready = ready
        self.released += released
        self.credit_log.append(credit)
        self.ready_log.append(ready)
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
            # zero in reset, then idle rows keyed as if a marker had just gone
            quiet = cycle - self.reset_exit
            beat = beat_key(quiet) if quiet >= 0 else 0
            for module in range(self.num_modules):
                self.beats[module].append((0, beat))
            return
        slot = offset // 2
        half = offset % 2
        position = slot % SLOTS_PER_PERIOD
        if position == 0:
            if half == 0:
                self.marker_own[slot] = self.own_mask
                aligned = self.receive_aligned
                self.marker_aligned[slot] = bool(aligned(cycle - ALIGNED_LEAD)) if aligned else False
            flit = marker_flit(self.mask_for_slot(slot + 1), self.marker_own[slot], slot // SLOTS_PER_PERIOD,
                               self.marker_aligned[slot])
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
                "sequence": (high >> 16) & 0xFFFF, "aligned": bool((high >> (ALIGNED_BIT - BEAT_BITS)) & 1)}

    def take(self, marker):
        self.markers_seen += 1
        marker["seen"] = True
        self.markers.append(marker)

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
                self.take(marker)
                last = beat
                missed = 0
                beat += 2
                continue

            # rows of the period after the last marker, seen or predicted
            start = last
            end = min(start + BEATS_PER_PERIOD, len(stream) - 1)
            misplaced = None
            for first in range(start + 2, end, 2):
                if first + 1 >= len(stream):
                    break
                index = (first - start - 2) // 2
                valid0, beat0 = stream[first]
                valid1, beat1 = stream[first + 1]
                for place in (first, first + 1):
                    if misplaced is None and place < end and is_marker_beat(*stream[place]):
                        misplaced = place
                if misplaced is not None:
                    break
                flit = (beat0 ^ beat_key(2 * index)) | ((beat1 ^ beat_key(2 * index + 1)) << BEAT_BITS)
                if valid0:
                    good = crc_ok(flit)
                    if not good:
                        self.crc_errors += 1
                    self.rows[(start, index)] = ("data", flit & DATA_MASK, good, first + 1)
                else:
                    self.rows[(start, index)] = ("idle", 0, True, first + 1)

            # a marker out of its predicted place is reported, and the
            # prediction starts again from it
            if misplaced is not None:
                self.errors.append(("misplaced marker", misplaced))
                self.take(self.marker_at(misplaced))
                missed = 0
                last = misplaced
                beat = misplaced + 2
                continue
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
                self.take(marker)
                missed = 0
            last = predicted
            beat = predicted + 2


class Receiver:
    def __init__(self, streams, num_modules=6, first_cycle=0, last_cycle=None,
                 sequence_check=True, all_missed_realign=True):
        # a core reset ignores the beats outside [first_cycle, last_cycle)
        if first_cycle or last_cycle is not None:
            streams = [[(0, 0)] * first_cycle + list(stream[first_cycle:last_cycle]) for stream in streams]
        self.num_modules = num_modules
        self.first_cycle = first_cycle
        self.sequence_check = sequence_check
        self.all_missed_realign = all_missed_realign
        self.end = min(len(stream) for stream in streams)
        self.decoders = [ModuleDecoder(stream) for stream in streams]
        self.delivered = []
        self.realigns = 0
        self.lost_rows = 0
        self.aligned_at = None
        self.far_own = None
        self.intervals = []
        self.stops = []
        self.masks = []
        self.merge()

    def aligned_in(self, cycle):
        return any(start <= cycle and (stop is None or cycle < stop) for start, stop in self.intervals)

    # the aligner's receive mask in a cycle
    def mask_in(self, cycle):
        index = bisect.bisect_right([start for start, mask in self.masks], cycle)
        return self.masks[index - 1][1] if index else 0

    def merge(self):
        resume = self.first_cycle
        lost_from = None
        while True:
            found = self.align(resume)
            if found is None:
                break
            if isinstance(found, int):
                # abandoned or withdrawn, and never reported aligned
                resume = found
                continue
            mask, sequence, beats = found
            last = max(beats.values())
            if self.aligned_at is None:
                self.aligned_at = last
            start = last + ALIGNED_DELAY
            if lost_from is not None:
                self.lost_rows += (start - lost_from) // 2
            self.intervals.append((start, None))
            self.masks.append((last + 1, mask))
            stop = self.read_periods(mask, sequence, beats, last + READ_DELAY)
            if stop is None:
                return
            self.intervals[-1] = (start, stop[0])
            self.stops.append(stop)
            self.realigns += 1
            lost_from = stop[0]
            resume = stop[0]
        if lost_from is not None:
            self.lost_rows += (self.end - lost_from) // 2

    # a marker counts for an alignment or a join only with a checked beat 1
    # that carries the expected sequence number
    def check_good(self, marker, sequence):
        if not self.sequence_check:
            return True
        return marker["own_ok"] and marker["sequence"] == sequence

    # the first marker to land gives the mask and the sequence number, and the
    # last of the mask must land within the window; a failed check abandons
    # the alignment when it is known, 4 cycles after the detect
    def align(self, resume):
        lists = [decoder.markers for decoder in self.decoders]
        first = None
        for markers in lists:
            for marker in markers:
                if marker["seen"] and marker["beat"] >= resume:
                    if first is None or marker["beat"] < first["beat"]:
                        first = marker
                    break
        if first is None or first["beat"] + ALIGN_WINDOW + CHECK_DELAY >= self.end:
            return None
        mask = first["mask"]
        sequence = first["sequence"] if first["own_ok"] else None
        failures = []
        if self.sequence_check and sequence is None:
            failures.append(first["beat"] + CHECK_DELAY)
        beats = {}
        for module in active_modules(mask, self.num_modules):
            for marker in lists[module]:
                if marker["beat"] > first["beat"] + ALIGN_WINDOW:
                    break
                if marker["seen"] and marker["beat"] >= first["beat"]:
                    beats[module] = marker["beat"]
                    if not self.check_good(marker, sequence):
                        failures.append(marker["beat"] + CHECK_DELAY)
                    break
        if mask and len(beats) == popcount(mask):
            if not failures:
                return mask, sequence, beats
            return min(failures)
        return min(failures + [first["beat"] + ALIGN_WINDOW + 1])

    def marker_of(self, module, beat):
        for marker in self.decoders[module].markers:
            if marker["beat"] == beat:
                return marker
        return None

    def read_periods(self, mask, sequence, beats, read):
        decoders = self.decoders
        current = dict(beats)
        while True:
            members = sorted(current)
            following_read = read + BEATS_PER_PERIOD
            decision = following_read - DECISION_LEAD

            # errors of the running modules, and a marker missed on all of them
            stops = []
            for module in members:
                for kind, beat in decoders[module].errors:
                    if current[module] < beat <= current[module] + BEATS_PER_PERIOD:
                        stops.append((beat + ERROR_DELAY + 1, kind, beat + ERROR_DELAY))
            if stops:
                stop = min(stops)
                if not self.deliver(mask, current, read, stop):
                    return None
                return stop
            following = {module: self.marker_of(module, current[module] + BEATS_PER_PERIOD) for module in members}
            if any(marker is None for marker in following.values()):
                self.deliver(mask, current, read, None)
                return None
            seen = sorted((marker["beat"], module) for module, marker in following.items() if marker["seen"])
            if not seen and self.all_missed_realign:
                stops.append((decision + 1, "marker missed on every module", decision + 1))
            stop = min(stops) if stops else None
            if not self.deliver(mask, current, read, stop):
                return None
            if stop is not None:
                return stop

            # mask in use from the first detect of a running module
            new_mask = following[seen[0][1]]["mask"] if seen else mask
            for beat, module in seen:
                if following[module]["own_ok"]:
                    self.far_own = following[module]["own"]
            if sequence is not None:
                sequence = (sequence + 1) & 0xFFFF
            self.masks.append((decision + 1, new_mask))
            read = following_read
            joined = {module: following[module]["beat"] for module in members if (new_mask >> module) & 1}

            # joins in step, withdrawn joins and pauses
            late = []
            withdrawals = []
            for module in active_modules(new_mask, self.num_modules):
                if module in joined:
                    continue
                marker = self.latest_marker(module, read - BUFFER_DEPTH, read - JOIN_LEAD)
                if marker is not None and not self.check_good(marker, sequence):
                    if marker["beat"] + CHECK_DELAY <= decision:
                        marker = None
                    else:
                        withdrawals.append(marker["beat"] + CHECK_DELAY + 1)
                if marker is None:
                    late.append(module)
                else:
                    joined[module] = marker["beat"]
            if withdrawals and not late:
                cycle = min(withdrawals)
                return (cycle, "join withdrawn", cycle)
            if late:
                window_end = seen[0][0] + ALIGN_WINDOW if seen else decision
                for module in late:
                    marker = self.first_marker(module, read - JOIN_LEAD + 1, window_end)
                    if marker is None:
                        if window_end + 2 >= self.end:
                            return None
                        return (window_end + 2, "pause window over", window_end + 2)
                    if not self.check_good(marker, sequence):
                        cycle = marker["beat"] + CHECK_DELAY + 1
                        return (cycle, "restart withdrawn", cycle)
                    joined[module] = marker["beat"]
                read = max(joined[module] for module in late) + READ_DELAY
            mask = new_mask
            current = joined

    def latest_marker(self, module, earliest, latest):
        found = None
        for marker in self.decoders[module].markers:
            if marker["beat"] > latest:
                break
            if marker["seen"] and marker["beat"] >= earliest:
                found = marker
        return found

    def first_marker(self, module, earliest, latest):
        for marker in self.decoders[module].markers:
            if marker["beat"] > latest:
                break
            if marker["seen"] and marker["beat"] >= earliest:
                return marker
        return None

    # rows read before the stop; one read in an error's cycle counts as lost
    def deliver(self, mask, current, read, stop):
        decoders = self.decoders
        members = sorted(current)
        for index in range(ROWS_PER_PERIOD):
            second_read = read + 3 + 2 * index
            if stop is not None and second_read >= stop[2]:
                if second_read < stop[0]:
                    self.lost_rows += 1
                break
            if any((current[module], index) not in decoders[module].rows for module in members):
                return False
            last_beat = max(decoders[module].rows[(current[module], index)][3] for module in members)
            for position, module in enumerate(row_modules(mask, self.num_modules, index)):
                kind, payload, good, beat = decoders[module].rows[(current[module], index)]
                if kind != "data":
                    continue
                latency = 3 if position < FABRIC_SLOTS else 4
                self.delivered.append({"payload": payload, "error": not good, "cycle": second_read + latency,
                                       "slot": position % FABRIC_SLOTS, "position": position,
                                       "row_beat": last_beat})
        return True

    def counters(self, module):
        decoder = self.decoders[module]
        return {"CRC_ERRORS": decoder.crc_errors, "MARKERS": decoder.markers_seen,
                "MARKERS_MISSED": decoder.markers_missed}

    def throughput(self, first_cycle, periods):
        last_cycle = first_cycle + periods * PERIOD_CYCLES
        flits = sum(1 for flit in self.delivered if first_cycle <= flit["cycle"] < last_cycle)
        return flits * FLIT_BITS / (periods * PERIOD_CYCLES)


# two ends of one link

class FarMarkerWatch:
    def __init__(self, num_modules):
        self.previous = [(1, 0)] * num_modules

    # own mask and bit 160 of a marker whose beat 1 passes its checks
    def beat(self, module, valid, data):
        previous = self.previous[module]
        self.previous[module] = (valid, data)
        if not is_marker_beat(*previous):
            return None
        own = data & 0xFF
        if ((data >> 8) & 0xFF) != (~own & 0xFF) or not crc_ok(previous[1] | (data << BEAT_BITS)):
            return None
        return own, bool((data >> (ALIGNED_BIT - BEAT_BITS)) & 1)


class LinkPair:
    def __init__(self, near, far, near_skews, far_skews, ready_rule=False, use_far_state=True, gated=True):
        self.pristine = (copy.deepcopy(near), copy.deepcopy(far)) if ready_rule else None
        self.ends = [near, far]
        self.skews = (near_skews, far_skews)
        self.watches = [FarMarkerWatch(far.num_modules), FarMarkerWatch(near.num_modules)]
        self.resets = [[], []]
        self.exits = [max(near.reset_exit, 0), max(far.reset_exit, 0)]
        self.ready_rule = ready_rule
        self.use_far_state = use_far_state
        self.gated = gated
        self.timelines = None

    def source(self, index):
        return self.ends[1 - index], self.skews[1 - index]

    def receiver(self, index, first_cycle=None, last_cycle=None):
        source, skews = self.source(index)
        end = self.ends[index]
        streams = [apply_link(source.beats[module], skews[module]) for module in range(source.num_modules)]
        first = max(end.reset_exit, 0) if first_cycle is None else first_cycle
        return Receiver(streams, end.num_modules, first, last_cycle)

    # each end's receivers between its core resets
    def segments(self, index):
        segments = []
        first = self.exits[index]
        for start, exit_cycle in self.resets[index]:
            segments.append((first, start, self.receiver(index, first, start)))
            first = exit_cycle
        segments.append((first, None, self.receiver(index, first)))
        return segments

    # a receive path's state and mask in a cycle, from the rehearsal
    def receive_state(self, index):
        def state(cycle):
            for first, last, receiver in self.timelines[index]:
                if first <= cycle and (last is None or cycle < last):
                    return receiver.aligned_in(cycle), receiver.mask_in(cycle)
            return False, 0
        return state

    def attach(self, index, end):
        end.control = ReadyControl(max(end.reset_exit, 0), self.use_far_state, self.receive_state(index), self.gated)
        end.receive_aligned = lambda cycle: self.receive_state(index)(cycle)[0]

    # a core reset of one end from this cycle until exit_cycle
    def reset(self, index, exit_cycle):
        self.resets[index].append((self.ends[index].cycle, exit_cycle))
        self.ends[index] = self.ends[index].restart(exit_cycle)
        if self.ready_rule and self.timelines is not None:
            self.attach(index, self.ends[index])
        self.watches[index] = FarMarkerWatch(self.source(index)[0].num_modules)

    def run(self, cycles, fabrics, events=None):
        # the receive paths do not depend on the traffic, so a rehearsal
        # without it gives their states for bit 160 and the ready rule
        if self.ready_rule:
            rehearsal = LinkPair(self.pristine[0], self.pristine[1], *self.skews)
            rehearsal.run(cycles, (Fabric(total=0), Fabric(total=0)), events)
            self.timelines = [rehearsal.segments(0), rehearsal.segments(1)]
            for index, end in enumerate(self.ends):
                self.attach(index, end)
        for _ in range(cycles):
            cycle = self.ends[0].cycle
            if events and cycle in events:
                events[cycle](self)
            for end, fabric in zip(self.ends, fabrics):
                end.step(fabric)

            # each end learns the far end's own mask and receive state from its checked markers
            for sink in (0, 1):
                source, skews = self.source(sink)
                end = self.ends[sink]
                if cycle < end.reset_exit:
                    continue
                for module, skew in enumerate(skews):
                    if cycle - skew >= 0:
                        report = self.watches[sink].beat(module, *source.beats[module][cycle - skew])
                        if report is not None:
                            end.far_mask = report[0]
                            if end.control is not None:
                                end.control.far_marker(cycle, report[1], module)

    def receivers(self):
        return self.receiver(1), self.receiver(0)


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
