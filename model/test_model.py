import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sru_model as model

CASES = os.path.join(model.ROOT, "tests", "cases")
CRC_VECTORS = os.environ.get("SRU_CRC_VECTORS", os.path.join(CASES, "crc_vectors.txt"))
POOL = model.PARAMS["CREDIT_POOL"]
SIX = 0x3F
FIVE = 0x37


def check_crc_vectors(path):
    count = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                raise ValueError("%s:%d: unparsed line" % (path, number))
            payload, expected = (int(field, 16) for field in fields)
            if model.crc16(payload) != expected or model.crc16_bitwise(payload) != expected:
                raise ValueError("%s:%d: CRC of the payload is 0x%04x, the vector says 0x%04x"
                                 % (path, number, model.crc16(payload), expected))
            count += 1
    if not count:
        raise ValueError("%s holds no vector" % path)
    return count


def full_rate(pool, reaction, mask=SIX, offset=0, periods=3):
    transmitter = model.Transmitter(pool, own_mask=mask, ready_cycle=4 + offset)
    transmitter.run(model.Fabric(reaction=reaction), periods * model.PERIOD_CYCLES + 40)
    return transmitter


def lone_flit(cycle):
    transmitter = model.Transmitter(POOL, ready_cycle=4)
    transmitter.run(model.Fabric(start=cycle, total=1), cycle + 20)
    return transmitter.latency(0)


def sent_payloads(transmitter):
    return [transmitter.flit_payload[flit] for flit in range(transmitter.next_flit)]


class FlitFormats(unittest.TestCase):
    def test_crc_contract_values(self):
        counting = int.from_bytes(bytes(range(30)), "big")
        self.assertEqual(model.crc16(0), 0x2A45)
        self.assertEqual(model.crc16(counting), 0x3554)
        self.assertEqual(model.crc16_bitwise(0), 0x2A45)
        self.assertEqual(model.crc16_bitwise(counting), 0x3554)

    def test_crc_vectors(self):
        self.assertEqual(check_crc_vectors(CRC_VECTORS), 2)

    def test_crc_check_rejects_wrong_vector(self):
        with self.assertRaises(ValueError):
            check_crc_vectors(os.path.join(CASES, "crc_vectors_wrong.txt"))

    def test_params_reader_rejects_unparsed_line(self):
        with self.assertRaises(ValueError):
            model.read_params(os.path.join(CASES, "sru_params_unparsed.vh"))

    def test_scrambler_keys(self):
        self.assertEqual(model.beat_key(0), 0x0E3800001F800000380000007FFFFFFF)
        self.assertEqual(model.beat_key(1), 0x80E38E3801F81F800380380007FF8000)

    def test_marker(self):
        flit = model.marker_flit(0x37, 0x3F, 5)
        low = flit & model.BEAT_MASK
        high = flit >> model.BEAT_BITS
        self.assertTrue(model.is_marker_beat(0, low))
        self.assertFalse(model.is_marker_beat(1, low))
        self.assertFalse(model.is_marker_beat(0, low ^ (1 << 9)))
        self.assertEqual(low & 0xFFFF, 0xC837)
        self.assertEqual(high & 0xFFFF, 0xC03F)
        self.assertEqual((high >> 16) & 0xFFFF, 5)
        self.assertTrue(model.crc_ok(flit))

    def test_row_map(self):
        self.assertEqual(model.row_modules(SIX, 6, 7), [0, 1, 2, 3, 4, 5])
        self.assertEqual(model.row_modules(FIVE, 6, 2), [0, 1, 2, 4, 5])
        self.assertEqual(model.row_modules(0x7F, 7, 1), [6, 0, 1, 2, 3, 4])


class TransmitTiming(unittest.TestCase):
    def test_lone_flit_latency(self):
        marker_edge = model.PERIOD_CYCLES + 2
        self.assertEqual(lone_flit(100), 5)
        self.assertEqual(lone_flit(101), 6)
        self.assertEqual(lone_flit(marker_edge - 4), 7)
        self.assertEqual(lone_flit(marker_edge - 5), 8)

    def test_full_rate_throughput(self):
        for reaction in (0, model.R_MAX):
            transmitter = full_rate(POOL, reaction)
            self.assertAlmostEqual(transmitter.period_throughput(1, 2), 786432 / 1025)
            self.assertEqual(transmitter.empty_slots(1, 2, 6), 0)

    def test_smallest_pool_at_r_max(self):
        for offset in (0, 1):
            self.assertEqual(full_rate(27, model.R_MAX, offset=offset).empty_slots(1, 2, 6), 0)
        self.assertGreater(full_rate(26, model.R_MAX).empty_slots(1, 2, 6), 0)

    def test_five_modules_reach_the_link(self):
        transmitter = full_rate(POOL, model.R_MAX, mask=FIVE)
        self.assertAlmostEqual(transmitter.period_throughput(1, 2), 655360 / 1025)

    def test_slow_fabric_loses_rate_not_flits(self):
        transmitter = full_rate(27, 8)
        queued = sum(len(row.flits) for row in transmitter.rows.values())
        self.assertLess(transmitter.period_throughput(1, 2), 600)
        self.assertEqual(transmitter.accepted, transmitter.released + queued)

    def test_staging_within_params(self):
        transmitter = model.Transmitter(POOL, own_mask=FIVE)
        transmitter.run(model.Fabric(start=40), model.PERIOD_CYCLES)
        self.assertLessEqual(max(staging.peak for staging in transmitter.staging), model.PARAMS["STAGE_DEPTH"])


class StagingSearch(unittest.TestCase):
    def test_search_matches_cycle_model(self):
        for seed in range(4):
            rng = random.Random(seed)
            mask = (SIX, FIVE)[seed % 2]
            transmitter = model.Transmitter(21, own_mask=mask, ready_cycle=4 + seed % 2)
            search = model.StagingSearch(21, [mask], lookahead=seed == 3)
            transmitter.staging = [model.Staging(2, seed == 3) for _ in range(6)]
            counts = []
            fabric = model.Fabric(start=transmitter.ready_cycle,
                                  pattern=lambda cycle: counts[cycle - transmitter.ready_cycle])
            transmitter.run(fabric, transmitter.ready_cycle)
            state = search.initial()
            state = state[:4] + ((transmitter.first_edge - transmitter.ready_cycle) % 2,) + state[5:]
            for _ in range(300):
                options = [option for option in search.successors(state) if not option[1]]
                count, _, (state, _, _) = rng.choice(options)
                counts.append(count)
                transmitter.step(fabric)
                for module in range(6):
                    staging = transmitter.staging[module]
                    fifo, staged, _, leaving, _ = state[7][module]
                    held = [entry for entry in staging.staged if entry[2] is None]
                    self.assertEqual((len(staging.fifo), len(held), len(staging.staged) - len(held)),
                                     (fifo, staged, len(leaving)))

    def test_search_small_pool(self):
        worst, fifo, states = model.StagingSearch(15, [FIVE]).explore()
        self.assertEqual(worst[0], 3)


class Link(unittest.TestCase):
    def run_link(self, cycles, skews, flips=()):
        transmitter = model.Transmitter(POOL, record_beats=True)
        transmitter.run(model.Fabric(reaction=2, rng=random.Random(3), payloads=True), cycles)
        streams = [model.apply_link(transmitter.beats[module], skews[module],
                                    [(cycle, bit) for target, cycle, bit in flips if target == module])
                   for module in range(6)]
        return transmitter, model.Receiver(streams)

    def test_skewed_link_in_order(self):
        transmitter, receiver = self.run_link(3 * model.PERIOD_CYCLES + 200, [0, 60, 3, 17, 110, 9])
        received = [flit["payload"] for flit in receiver.delivered]
        self.assertGreater(len(received), 2 * 6144)
        self.assertEqual(received, sent_payloads(transmitter)[:len(received)])
        self.assertEqual(max(flit["cycle"] - flit["row_beat"] for flit in receiver.delivered), 8)

    def test_crc_error_flagged(self):
        cycle = 3000
        transmitter, receiver = self.run_link(2 * model.PERIOD_CYCLES + 200, [0] * 6, [(2, cycle, 77)])
        sent = sent_payloads(transmitter)
        errors = [index for index, flit in enumerate(receiver.delivered) if flit["error"]]
        self.assertEqual(len(errors), 1)
        self.assertEqual(receiver.counters(2)["CRC_ERRORS"], 1)
        for index, flit in enumerate(receiver.delivered):
            self.assertEqual(flit["payload"] == sent[index], index not in errors)

    def test_damaged_marker(self):
        marker = model.PERIOD_CYCLES + 2
        transmitter, receiver = self.run_link(3 * model.PERIOD_CYCLES + 200, [0] * 6,
                                              [(4, marker, 40), (1, marker + 1, 12)])
        received = [flit["payload"] for flit in receiver.delivered]
        self.assertEqual(received, sent_payloads(transmitter)[:len(received)])
        self.assertGreater(len(received), 2 * 6144)
        self.assertEqual(receiver.counters(4), {"CRC_ERRORS": 1, "MARKERS": 3, "MARKERS_MISSED": 1})
        self.assertEqual(receiver.counters(1), {"CRC_ERRORS": 1, "MARKERS": 4, "MARKERS_MISSED": 0})
        self.assertEqual(receiver.far_own, SIX)
        self.assertEqual(receiver.realigns, 0)

    def test_no_loss_across_mask_change(self):
        near = model.Transmitter(POOL, record_beats=True, first_edge=2, ready_cycle=4)
        far = model.Transmitter(POOL, record_beats=True, first_edge=5, ready_cycle=7)
        pair = model.LinkPair(near, far, [0, 4, 9, 2, 30, 11], [7, 1, 0, 25, 3, 3])
        fabrics = (model.Fabric(reaction=4, rng=random.Random(1), payloads=True),
                   model.Fabric(reaction=3, rng=random.Random(2), payloads=True))

        def mark_out(pair):
            pair.ends[0].own_mask = FIVE

        def mark_in(pair):
            pair.ends[0].own_mask = SIX

        pair.run(6 * model.PERIOD_CYCLES, fabrics, {1000: mark_out, 3 * model.PERIOD_CYCLES + 500: mark_in})
        self.assertEqual([near.period_mask[period] for period in range(6)], [SIX, FIVE, FIVE, FIVE, SIX, SIX])
        self.assertEqual([far.period_mask[period] for period in range(6)], [SIX, SIX, FIVE, FIVE, FIVE, SIX])
        for transmitter, receiver in zip(pair.ends, pair.receivers()):
            received = [flit["payload"] for flit in receiver.delivered]
            complete = sum(count for slot, count in transmitter.slot_data.items()
                           if slot < 5 * model.SLOTS_PER_PERIOD)
            self.assertEqual(received, sent_payloads(transmitter)[:len(received)])
            self.assertGreaterEqual(len(received), complete)
            self.assertFalse(any(flit["error"] for flit in receiver.delivered))
            self.assertEqual(receiver.realigns, 0)


def in_order(received, sent):
    position = {payload: index for index, payload in enumerate(sent)}
    indices = [position.get(payload, -1) for payload in received]
    return -1 not in indices and indices == sorted(set(indices))


def accepted_between(transmitter, first, last):
    return [transmitter.flit_payload[flit] for flit in range(transmitter.next_flit)
            if first <= transmitter.flit_cycle[flit] < last]


def first_cycle(log, value, start=0):
    return next(cycle for cycle in range(start, len(log)) if log[cycle] == value)


class MarkerBits(unittest.TestCase):
    def test_aligned_bit(self):
        for aligned in (False, True):
            flit = model.marker_flit(0x3F, 0x3F, 9, aligned)
            self.assertEqual((flit >> model.ALIGNED_BIT) & 1, int(aligned))
            self.assertEqual(flit & ((1 << 160) - 1), model.marker_flit(0x3F, 0x3F, 9) & ((1 << 160) - 1))
            self.assertTrue(model.crc_ok(flit))
            self.assertEqual(flit >> 161 & ((1 << 79) - 1), 0)

    def test_aligned_bit_from_receive_state(self):
        states = []
        transmitter = model.Transmitter(POOL, record_beats=True,
                                        receive_aligned=lambda cycle: states.append(cycle) or cycle > 2000)
        transmitter.run(model.Fabric(total=0), 2 * model.PERIOD_CYCLES + 10)
        second = model.PERIOD_CYCLES + 2
        self.assertEqual(states, [2 - model.ALIGNED_LEAD, second - model.ALIGNED_LEAD,
                                  second + model.PERIOD_CYCLES - model.ALIGNED_LEAD])
        bits = [(transmitter.beats[0][cycle + 1][1] >> 32) & 1 for cycle in (2, second)]
        self.assertEqual(bits, [0, 1])
        decoder = model.ModuleDecoder(transmitter.beats[3])
        self.assertEqual([marker["aligned"] for marker in decoder.markers], [False, True, True])


class QuietSlots(unittest.TestCase):
    def test_idle_slots_before_first_marker(self):
        exit_cycle = 10
        quiet = 2 * model.QUIET_SLOTS
        transmitter = model.Transmitter(POOL, record_beats=True, first_edge=exit_cycle + quiet,
                                        ready_cycle=10 ** 6)
        transmitter.run(model.Fabric(total=0), exit_cycle + quiet + 4)
        self.assertEqual(model.QUIET_SLOTS, 64)
        for beats in transmitter.beats:
            self.assertEqual(beats[:exit_cycle], [(0, 0)] * exit_cycle)
            self.assertEqual(beats[exit_cycle:exit_cycle + quiet], [(0, model.beat_key(k)) for k in range(quiet)])
            self.assertTrue(model.is_marker_beat(*beats[exit_cycle + quiet]))
        decoder = model.ModuleDecoder(transmitter.beats[0])
        self.assertEqual([marker["beat"] for marker in decoder.markers], [exit_cycle + quiet])
        self.assertEqual(decoder.markers[0]["sequence"], 0)


class ReadyRule(unittest.TestCase):
    def test_far_state_delay_and_clear_first(self):
        control = model.ReadyControl()
        control.armed = 50
        control.far_marker(100, True)
        self.assertEqual([control.ready(cycle) for cycle in (104, 105)], [False, True])
        control.far_marker(300, True)
        control.far_marker(300, False)
        self.assertEqual([control.ready(cycle) for cycle in (304, 305)], [True, False])
        control.far_marker(400, True)
        self.assertTrue(control.ready(405))
        self.assertFalse(model.ReadyControl().ready(405))

    def test_far_state_from_receive_mask_while_aligned(self):
        control = model.ReadyControl(receive=lambda cycle: (cycle < 500, 0b011))
        control.armed = 0
        control.far_marker(100, True, 2)
        self.assertFalse(control.ready(110))
        control.far_marker(200, True, 1)
        self.assertEqual([control.ready(cycle) for cycle in (204, 205, 501, 502)], [False, True, True, False])

    def test_rise_after_marker_with_combined_mask_and_far_aligned(self):
        quiet = 2 * model.QUIET_SLOTS
        near = model.Transmitter(POOL, record_beats=True, first_edge=quiet)
        far = model.Transmitter(POOL, record_beats=True, first_edge=quiet)
        pair = model.LinkPair(near, far, [0, 3, 1, 7, 2, 5], [4, 0, 9, 1, 1, 2], ready_rule=True)
        pair.run(quiet + model.PERIOD_CYCLES + 100, (model.Fabric(total=0), model.Fabric(total=0)))
        second_marker = quiet + model.PERIOD_CYCLES
        self.assertEqual(near.control.armed, second_marker + 2)
        # far's second marker is the first to report it aligned
        self.assertEqual(first_cycle(near.ready_log, True), second_marker + 1 + 0 + model.FAR_STATE_DELAY)
        self.assertEqual(first_cycle(far.ready_log, True), second_marker + 1 + 0 + model.FAR_STATE_DELAY)


class FarReset(unittest.TestCase):
    def reset_far(self, quiet_slots, use_far_state=True, gated=True):
        quiet = 2 * quiet_slots
        near = model.Transmitter(POOL, record_beats=True, first_edge=quiet, quiet_slots=quiet_slots)
        far = model.Transmitter(POOL, record_beats=True, first_edge=quiet, quiet_slots=quiet_slots)
        pair = model.LinkPair(near, far, [0] * 6, [0, 0, 0, 0, 0, 110], ready_rule=True,
                              use_far_state=use_far_state, gated=gated)
        reset = quiet + 2 * model.PERIOD_CYCLES + 2
        fabrics = (model.Fabric(reaction=2, rng=random.Random(5), payloads=True), model.Fabric(total=0))
        pair.run(reset + 3 * model.PERIOD_CYCLES + quiet + 400, fabrics,
                 {reset: lambda pair: pair.reset(1, reset + 4)})
        return pair, reset

    # flits accepted after ready's first fall and well before the run's end
    # that the far receiver did not deliver
    def lost_after(self, pair, start):
        near = pair.ends[0]
        received = set(flit["payload"] for flit in pair.receiver(1).delivered)
        later = accepted_between(near, start, near.cycle - 300)
        return later, [payload for payload in later if payload not in received]

    def test_ready_falls_and_no_flit_lost_after(self):
        pair, reset = self.reset_far(model.QUIET_SLOTS)
        near = pair.ends[0]
        fall = first_cycle(near.ready_log, False, reset)
        # the first new marker is out of place, and the receive path stops;
        # ready returns with the first far marker after both paths align
        first_marker = reset + 4 + 2 * model.QUIET_SLOTS
        self.assertEqual(fall, first_marker + model.ERROR_DELAY + 3)
        realigned = pair.receiver(0).intervals[1][0]
        rise = first_cycle(near.ready_log, True, fall)
        self.assertGreater(realigned, first_marker + model.PERIOD_CYCLES)
        self.assertEqual(rise, first_marker + 2 * model.PERIOD_CYCLES + 1 + model.FAR_STATE_DELAY)
        self.assertGreater(rise, pair.receiver(1).intervals[0][0])
        later, lost = self.lost_after(pair, fall)
        self.assertGreater(len(later), 1000)
        self.assertEqual(lost, [])
        received = [flit["payload"] for flit in pair.receiver(1).delivered]
        self.assertTrue(in_order(received, sent_payloads(near)))

    def test_far_state_ignored_loses_flits(self):
        pair, reset = self.reset_far(model.QUIET_SLOTS, use_far_state=False)
        self.assertTrue(all(pair.ends[0].ready_log[reset:]))
        later, lost = self.lost_after(pair, reset + 400)
        self.assertGreater(len(lost), 1000)

    # the last marker before the reset lands on the late module after the
    # first one after it, and raises ready until that one lands there too
    def test_no_quiet_slots_raise_ready_early(self):
        pair, reset = self.reset_far(0, gated=False)
        near = pair.ends[0]
        fall = first_cycle(near.ready_log, False, reset)
        self.assertEqual(fall, reset + 4 + 1 + model.FAR_STATE_DELAY)
        rise = first_cycle(near.ready_log, True, fall)
        self.assertEqual(rise, reset - 2 + 110 + 1 + model.FAR_STATE_DELAY)
        self.assertLess(rise, pair.receiver(1).intervals[0][0])
        later, lost = self.lost_after(pair, fall)
        self.assertGreater(len(lost), 0)

    # taken only while aligned, the stale report finds this receive path
    # stopped by the out-of-place first marker
    def test_receive_state_holds_ready_without_quiet_slots(self):
        pair, reset = self.reset_far(0)
        near = pair.ends[0]
        fall = first_cycle(near.ready_log, False, reset)
        self.assertEqual(fall, reset + 4 + model.ERROR_DELAY + 3)
        self.assertGreater(first_cycle(near.ready_log, True, fall), pair.receiver(1).intervals[0][0])
        later, lost = self.lost_after(pair, fall)
        self.assertEqual(lost, [])


class AlignmentRules(unittest.TestCase):
    def stream(self, cycles, mask=SIX, events=None):
        transmitter = model.Transmitter(POOL, own_mask=mask, record_beats=True)
        fabric = model.Fabric(reaction=2, rng=random.Random(7), payloads=True)
        for cycle in range(cycles):
            if events and cycle in events:
                events[cycle](transmitter)
            transmitter.step(fabric)
        return transmitter

    def streams(self, transmitter, skews, flips=()):
        return [model.apply_link(transmitter.beats[module], skews[module],
                                 [(cycle, bit) for target, cycle, bit in flips if target == module])
                for module in range(6)]

    def test_sequence_check_keeps_periods_apart(self):
        late = model.BEATS_PER_PERIOD - 100
        transmitter = self.stream(2 * model.PERIOD_CYCLES + late + 300)
        streams = self.streams(transmitter, [0, 0, 0, 0, 0, late])
        sent = sent_payloads(transmitter)
        checked = model.Receiver(streams)
        self.assertEqual((checked.delivered, checked.intervals), ([], []))
        unchecked = model.Receiver(streams, sequence_check=False)
        received = [flit["payload"] for flit in unchecked.delivered]
        self.assertEqual(unchecked.aligned_at, 2 + model.BEATS_PER_PERIOD)
        self.assertGreater(len(received), 1000)
        self.assertFalse(in_order(received, sent))

    def test_first_marker_beat1_failing_abandons(self):
        transmitter = self.stream(2 * model.PERIOD_CYCLES + 300)
        receiver = model.Receiver(self.streams(transmitter, [0, 2, 0, 5, 1, 0], [(0, 3, 12)]))
        self.assertEqual(receiver.aligned_at, 2 + model.BEATS_PER_PERIOD + 5)
        self.assertEqual(receiver.intervals[0][0], receiver.aligned_at + model.ALIGNED_DELAY)
        self.assertEqual(receiver.realigns, 0)
        self.assertTrue(in_order([flit["payload"] for flit in receiver.delivered], sent_payloads(transmitter)))

    def test_marker_missed_on_every_module_realigns(self):
        def mark_in(transmitter):
            transmitter.own_mask = SIX
        transmitter = self.stream(4 * model.PERIOD_CYCLES + 300, FIVE, {model.PERIOD_CYCLES + 100: mark_in})
        self.assertEqual([transmitter.period_mask[period] for period in range(3)], [FIVE, FIVE, SIX])
        marker = 2 + 2 * model.PERIOD_CYCLES
        streams = self.streams(transmitter, [0] * 6, [(module, marker, 40) for module in (0, 1, 2, 4, 5)])
        sent = sent_payloads(transmitter)
        receiver = model.Receiver(streams)
        received = [flit["payload"] for flit in receiver.delivered]
        read = marker + model.READ_DELAY
        self.assertEqual(receiver.stops, [(read - model.DECISION_LEAD + 1, "marker missed on every module",
                                           read - model.DECISION_LEAD + 1)])
        self.assertEqual(receiver.intervals[1][0], marker + model.BEATS_PER_PERIOD + model.ALIGNED_DELAY)
        self.assertTrue(in_order(received, sent))

        # kept under the old mask, module 3's flits of that period vanish without a realignment
        kept = model.Receiver(streams, all_missed_realign=False)
        delivered = set(flit["payload"] for flit in kept.delivered)
        period = range(2 * model.SLOTS_PER_PERIOD, 3 * model.SLOTS_PER_PERIOD)
        vanished = [flit for flit in range(transmitter.next_flit)
                    if transmitter.flit_slot[flit] in period and sent[flit] not in delivered]
        self.assertEqual((kept.stops, kept.realigns), ([], 0))
        self.assertGreater(len(vanished), 1000)

    def test_rows_dropped_from_an_error(self):
        transmitter = self.stream(3 * model.PERIOD_CYCLES + 300)
        streams = self.streams(transmitter, [0] * 6)
        marker = 2 + model.PERIOD_CYCLES
        misplaced = marker + 2 + 2 * 500
        streams[2][misplaced] = streams[2][marker]
        sent = sent_payloads(transmitter)
        receiver = model.Receiver(streams)
        error = misplaced + model.ERROR_DELAY
        self.assertEqual(receiver.stops, [(error + 1, "misplaced marker", error)])
        self.assertEqual(receiver.intervals[0][1], error + 1)
        # rows whose second beat is read from the error's cycle on are dropped
        read = marker + model.READ_DELAY
        kept_rows = (error - read - 3 + 1) // 2
        self.assertEqual(kept_rows, 499)
        cutoff = model.SLOTS_PER_PERIOD + 1 + kept_rows
        expected = [transmitter.flit_payload[flit] for flit in range(transmitter.next_flit)
                    if transmitter.flit_slot[flit] < cutoff]
        received = [flit["payload"] for flit in receiver.delivered]
        self.assertEqual(received[:len(expected)], expected)
        resumed = sent.index(received[len(expected)])
        self.assertGreaterEqual(transmitter.flit_slot[resumed], 2 * model.SLOTS_PER_PERIOD)
        self.assertTrue(in_order(received, sent))
        self.assertEqual(receiver.realigns, 1)
        next_start = receiver.intervals[1][0]
        self.assertEqual(receiver.lost_rows, (next_start - error - 1) // 2)


if __name__ == "__main__":
    unittest.main()
