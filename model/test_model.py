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

        def mark_out(near, far):
            near.own_mask = FIVE

        def mark_in(near, far):
            near.own_mask = SIX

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


if __name__ == "__main__":
    unittest.main()
