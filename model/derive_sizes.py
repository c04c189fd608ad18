import argparse
import multiprocessing
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import sru_model as model

SIX = 0x3F
FIVE = 0x37
MEASURED_PERIODS = 2

# a pool well above C0, to show how staging grows with the pool
LARGER_POOL = 42


class DerivationError(Exception):
    pass


def full_rate(pool, reaction, offset, mask=SIX, cycles=None, rng=None):
    transmitter = model.Transmitter(pool, own_mask=mask, ready_cycle=4 + offset)
    fabric = model.Fabric(reaction=reaction, rng=rng)
    transmitter.run(fabric, cycles or (MEASURED_PERIODS + 1) * model.PERIOD_CYCLES + 40)
    return transmitter, fabric


def phase_name(transmitter, reaction):
    first = transmitter.ready_cycle + 1 + reaction
    return "favourable" if (first + model.EDGE_ROW_MIN - transmitter.first_edge) % 2 == 0 else "unfavourable"


def sustains(pool, reaction, offset, mask=SIX):
    transmitter, _ = full_rate(pool, reaction, offset, mask)
    width = min(model.popcount(mask), model.MAX_ROW_WIDTH)
    return transmitter.empty_slots(1, MEASURED_PERIODS, width) == 0, transmitter


def section(title):
    print()
    print(title)
    print("-" * len(title))


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    print("  ".join(str(item).rjust(width) for item, width in zip(header, widths)))
    for row in rows:
        print("  ".join(str(item).rjust(width) for item, width in zip(row, widths)))


def run_length(steps):
    parts = []
    for count, marker in steps:
        label = "%d%s" % (count, "m" if marker else "")
        if parts and parts[-1][0] == label:
            parts[-1][1] += 1
        else:
            parts.append([label, 1])
    return " ".join(label if times == 1 else "%sx%d" % (label, times) for label, times in parts)


# credit pool

def derive_pool():
    section("Credit pool C0 at six modules, every non-marker slot full")
    print("Lower bound per R: a credit returns no sooner than 4 + R cycles after its flit,")
    print("so C0 >= 3 x 1024/1025 x (R + 4).  Each R is scanned up from that bound.")
    rows = []
    smallest = {}
    for reaction in range(model.R_MAX + 1):
        pool = -(-3 * 1024 * (reaction + 4) // 1025)
        while True:
            results = [sustains(pool, reaction, offset) for offset in (0, 1)]
            if all(ok for ok, _ in results):
                break
            pool += 1
            if pool > 80:
                raise DerivationError("no pool up to 80 sustains R = %d" % reaction)
        below = [full_rate(pool - 1, reaction, offset)[0] for offset in (0, 1)]
        smallest[reaction] = pool
        for offset, (ok, transmitter) in zip((0, 1), results):
            rows.append((reaction, phase_name(transmitter, reaction), pool,
                         "%.2f" % transmitter.period_throughput(1, MEASURED_PERIODS),
                         pool - 1, "%.2f" % below[offset].period_throughput(1, MEASURED_PERIODS),
                         below[offset].empty_slots(1, MEASURED_PERIODS, 6)))
    table(("R", "first flit phase", "smallest", "bits/cycle", "one less", "bits/cycle", "short slots"), rows)
    pool = max(smallest.values())
    setting = max(smallest, key=lambda reaction: (smallest[reaction], reaction))
    print()
    print("C0 = %d, set by R = %d (= R_MAX)." % (pool, setting))
    return pool


def loop_trace(pool):
    section("Credit loop at R = R_MAX, cycle by cycle, C0 = %d" % pool)
    transmitter, fabric = full_rate(pool, model.R_MAX, 0)
    slot = model.SLOTS_PER_PERIOD + 200
    flits = [flit for flit, target in transmitter.flit_slot.items() if target == slot]
    cycles = sorted(set(transmitter.flit_cycle[flit] for flit in flits))
    edge = transmitter.slot_edge(slot)
    release = edge - 1
    credits = transmitter.credit_log
    print("Row of slot %d (row %d of period 1), beat 0 at edge %d." % (slot, slot % model.SLOTS_PER_PERIOD - 1, edge))
    rows = []
    for cycle in cycles:
        count = sum(1 for flit in flits if transmitter.flit_cycle[flit] == cycle)
        rows.append((cycle, count, cycle + 1, cycle + 2, release, credits[release] if cycle == cycles[0] else credits[release + 1],
                     release if cycle == cycles[0] else release + 1))
    table(("presented", "flits", "input reg", "staging", "command", "credits", "in cycle"), rows)
    used = {cycle: count for cycle, count in fabric.log}
    first_use = release + 1 + model.R_MAX
    print("Credits of cycle %d are usable from %d and, at R = %d, used in %d (%d flits); those of %d in %d (%d flits)."
          % (release, release + 1, model.R_MAX, first_use, used.get(first_use, 0), release + 1, first_use + 1,
             used.get(first_use + 1, 0)))
    loop = first_use - cycles[0]
    print("A credit therefore travels %d cycles.  A flit of the row's first half takes 4 cycles to the row"
          % loop)
    print("command (input register, staging, a cycle for the second half, command); a flit of the second")
    print("half takes 3, and its credit waits a cycle because only three return per cycle.  The credit is")
    print("then usable in the next cycle and used R = %d cycles later." % model.R_MAX)
    print("Three flits a cycle over a %d-cycle loop need 3 x %d = %d credits." % (loop, loop, 3 * loop))
    if 3 * loop != pool:
        raise DerivationError("loop of %d cycles does not match C0 = %d" % (loop, pool))


def check_pool(pool):
    section("Checks of C0 = %d" % pool)
    rows = []
    for reaction in range(model.R_MAX + 1):
        failures = [offset for offset in range(4) if not sustains(pool, reaction, offset)[0]]
        rows.append(("fixed R = %d, ready offsets 0 to 3" % reaction, "full" if not failures else "short at %s" % failures))
    larger = [candidate for candidate in range(pool + 1, 43)
              if not all(sustains(candidate, model.R_MAX, offset)[0] for offset in (0, 1))]
    rows.append(("C0 + 1 to 42 at R = %d" % model.R_MAX, "full" if not larger else "short at %s" % larger))
    short = []
    for seed in range(4):
        rng = random.Random(seed)
        transmitter, _ = full_rate(pool, lambda generator: generator.randint(0, model.R_MAX), seed % 2, rng=rng)
        if transmitter.empty_slots(1, MEASURED_PERIODS, 6):
            short.append(seed)
    rows.append(("R drawn per credit from 0 to %d, seeds 0 to 3" % model.R_MAX, "full" if not short else "short at %s" % short))
    table(("case", "result"), rows)
    if any(result != "full" for _, result in rows):
        raise DerivationError("C0 = %d does not hold in every case" % pool)


def throughput_cases(pool):
    section("Throughput at C0 = %d over whole marker periods 1 and 2" % pool)
    rows = []
    for mask, name in ((SIX, "6"), (FIVE, "5")):
        width = min(model.popcount(mask), model.MAX_ROW_WIDTH)
        limit = model.FLIT_BITS * width * model.ROWS_PER_PERIOD / model.PERIOD_CYCLES
        for reaction in list(range(model.R_MAX + 1)) + [8]:
            for offset in (0, 1):
                transmitter, _ = full_rate(pool, reaction, offset, mask)
                figure = transmitter.period_throughput(1, MEASURED_PERIODS)
                queued = sum(len(row.flits) for row in transmitter.rows.values())
                lost = transmitter.accepted - transmitter.released - queued
                rows.append((name, reaction, phase_name(transmitter, reaction), "%.4f" % figure, "%.4f" % limit,
                             transmitter.empty_slots(1, MEASURED_PERIODS, width), lost))
                if reaction <= model.R_MAX and abs(figure - limit) > 1e-9:
                    raise DerivationError("%s modules at R = %d miss the link limit" % (name, reaction))
                if lost:
                    raise DerivationError("flits lost at R = %d" % reaction)
    table(("modules", "R", "first flit phase", "bits/cycle", "link limit", "short slots", "lost"), rows)
    print()
    print("Six modules reach 768 x 1024/1025 = %.4f bits per cycle and five reach 640 x 1024/1025 = %.4f"
          % (model.FULL_RATE_BITS, 640 * 1024 / 1025))
    print("for every R up to R_MAX.  R = 8 is beyond R_MAX: throughput falls, and no flit is lost.")


def variants(pool):
    section("Variants, cycle model only")
    rows = []
    for lag in (1, 2):
        candidate = pool
        while True:
            results = []
            for offset in (0, 1):
                transmitter = model.Transmitter(candidate, ready_cycle=4 + offset, credit_lag=lag)
                transmitter.run(model.Fabric(reaction=model.R_MAX), (MEASURED_PERIODS + 1) * model.PERIOD_CYCLES + 40)
                results.append(transmitter.empty_slots(1, MEASURED_PERIODS, 6) == 0)
            if all(results):
                break
            candidate += 1
        rows.append(("credit %d cycle%s after release, R = %d" % (lag, "s" if lag > 1 else "", model.R_MAX),
                     "smallest pool %d" % candidate))
    for modules in (7, 8):
        for reaction in range(model.R_MAX + 1):
            for start in (0, 40):
                transmitter = model.Transmitter(pool, num_modules=modules, ready_cycle=4)
                transmitter.run(model.Fabric(reaction=reaction, start=start),
                                (MEASURED_PERIODS + 1) * model.PERIOD_CYCLES + 40)
                rows.append(("%d modules, R = %d, full rate from cycle %d" % (modules, reaction, start),
                             "%.4f bits/cycle, %d short slots, staging %d, fifo %d"
                             % (transmitter.period_throughput(1, MEASURED_PERIODS),
                                transmitter.empty_slots(1, MEASURED_PERIODS, 6),
                                max(staging.peak for staging in transmitter.staging),
                                max(staging.fifo_peak for staging in transmitter.staging))))
    table(("case", "result"), rows)


# staging

def search_case(arguments):
    name, pool, masks, options, sets_depth = arguments
    start = time.time()
    search = model.StagingSearch(pool, masks, **options)
    (peak, state, count, marker), fifo, states = search.explore()
    steps = search.trace(state) + [(count, marker)]
    final = search.replay(steps, parity=search.initial()[4])[-1][0]
    outside = final[0] + final[1]
    queued = sum(fill for _, fill, _ in final[2])
    return (name, peak, fifo, states, run_length(steps), len(steps), time.time() - start, outside, queued,
            sets_depth)


def staging_cases(pool, full):
    cases = [
        ("six modules", pool, [SIX], {}, True),
        ("five modules", pool, [FIVE], {}, True),
        ("six to five (module 3 out)", pool, [SIX, FIVE], {}, True),
        ("five to six (module 3 in)", pool, [FIVE, SIX], {}, True),
    ]
    if full:
        cases += [
            ("six to five (module 0 out)", pool, [SIX, 0x3E], {}, True),
            ("six to five (module 5 out)", pool, [SIX, 0x1F], {}, True),
            ("five to six (module 0 in)", pool, [0x3E, SIX], {}, True),
            ("six, five, six", pool, [SIX, FIVE, SIX], {}, True),
            ("five, six, five", pool, [FIVE, SIX, FIVE], {}, True),
            ("five, markers 16 slots apart", pool, [FIVE], {"marker_spacing": 16}, True),
            ("five, markers 64 slots apart", pool, [FIVE], {"marker_spacing": 64}, True),
            ("five, bypassed flit leaves at S", pool, [FIVE], {"bypass_hold": 1}, False),
            ("five, look-ahead mover", pool, [FIVE], {"lookahead": True}, False),
            ("six, look-ahead mover", pool, [SIX], {"lookahead": True}, False),
            ("five, pool of %d" % LARGER_POOL, LARGER_POOL, [FIVE], {}, False),
        ]
    return cases


def pattern_peaks(pool):
    patterns = []
    for mask, name in ((SIX, "6"), (FIVE, "5")):
        for reaction in range(model.R_MAX + 1):
            patterns.append(("%s, full rate, R = %d" % (name, reaction), mask, {"reaction": reaction}))
        patterns.append(("%s, idle 40 cycles then full rate" % name, mask, {"start": 40}))
        patterns.append(("%s, valids 001 then 111" % name, mask, {"pattern": [1, 3]}))
        patterns.append(("%s, 001 then 111 x 8, then idle 4" % name, mask, {"pattern": [1] + [3] * 8 + [0] * 4}))
        patterns.append(("%s, lone flits every cycle" % name, mask, {"pattern": [1]}))
        patterns.append(("%s, lone flits every 3 cycles" % name, mask, {"pattern": [1, 0, 0]}))
        for seed in range(3):
            rng = random.Random(seed)
            patterns.append(("%s, random valids and R, seed %d" % (name, seed), mask,
                             {"reaction": lambda generator: generator.randint(0, 8),
                              "pattern": lambda cycle, generator=rng: generator.choice([0, 1, 2, 3, 3]),
                              "rng": rng}))
    rows = []
    for label, mask, options in patterns:
        for offset in (0, 1):
            transmitter = model.Transmitter(pool, own_mask=mask, ready_cycle=4 + offset)
            fabric = model.Fabric(**options)
            transmitter.run(fabric, model.PERIOD_CYCLES + 400)
            rows.append((label, offset, max(staging.peak for staging in transmitter.staging),
                         max(staging.fifo_peak for staging in transmitter.staging)))
    return rows


def derive_staging(pool, full):
    section("Staging depth at C0 = %d, every legal fabric behaviour" % pool)
    print("Each case is a search of every state reachable from ready's rise, with any number of valid")
    print("slots up to the credits held in every cycle, and a marker at any slot (at least 32 apart).")
    context = multiprocessing.get_context("fork")
    with context.Pool(2) as workers:
        results = workers.map(search_case, staging_cases(pool, full))
    rows = [(result[0], result[1], result[2], result[3], "yes" if result[9] else "no", "%.0f s" % result[6])
            for result in results]
    table(("case", "staging", "fifo", "states", "sets depth", "time"), rows)
    worst = max((result for result in results if result[9]), key=lambda result: result[1])
    print()
    print("Setting case: %s, %d flits, first reached %d cycles after ready's rise." % (worst[0], worst[1], worst[5]))
    print("Valid slots per cycle on the way (m: a marker takes the row's slot): %s" % worst[4])

    section("Staging in the cycle model, named fabric patterns, C0 = %d" % pool)
    peaks = pattern_peaks(pool)
    table(("pattern", "ready offset", "staging", "fifo"), peaks)
    searched = {result[0]: result[1] for result in results}
    for label, _, peak, _ in peaks:
        bound = searched["six modules"] if label.startswith("6") else searched["five modules"]
        if peak > bound:
            raise DerivationError("pattern '%s' reaches %d, above the search's %d" % (label, peak, bound))
    depth = max(result[1] for result in results if result[9])
    print()
    print("STAGE_DEPTH = %d flits per module." % depth)
    print()
    outside, queued = worst[7], worst[8]
    print("Bound: at five modules each module takes 3 of every 5 flits of a full-rate burst, while the mover")
    print("and the link each take one flit per module per slot.  The fifo therefore never gets ahead of the")
    print("link, and a module's backlog waits in staging.  The backlog is what the pool leaves outside the")
    print("credit loop.  At the setting case's peak the fabric holds or is owed %d credits, so the queued"
          % outside)
    print("rows hold %d - %d = %d flits (%d counted), at most %d on the module that leads the rotation."
          % (pool, outside, pool - outside, queued, -(-(pool - outside) // 5)))
    print("At six modules the fabric's rate equals the link's, and staging holds a flit being bypassed")
    print("and the next one.")
    return depth


# latency

def lone_flit(pool, cycle, first_edge=2):
    transmitter = model.Transmitter(pool, first_edge=first_edge, ready_cycle=4)
    fabric = model.Fabric(start=cycle, total=1)
    transmitter.run(fabric, cycle + 20)
    return transmitter


def latency_cases(pool):
    section("Latency of a lone flit")
    rows = []
    marker_edge = model.PERIOD_CYCLES + 2
    cases = (
        ("favourable phase", 100),
        ("unfavourable phase", 101),
        ("marker holds the slot, favourable", marker_edge - 4),
        ("marker holds the slot, unfavourable", marker_edge - 5),
    )
    for label, cycle in cases:
        transmitter = lone_flit(pool, cycle)
        flit = 0
        slot = transmitter.flit_slot[flit]
        rows.append((label, cycle, transmitter.slot_edge(slot), transmitter.slot_edge(slot) + 1,
                     transmitter.latency(flit)))
    table(("case", "presented", "beat 0 cycle", "beat 1 cycle", "transmit latency"), rows)
    worst = max(row[-1] for row in rows)
    print()
    print("The worst transmit latency is %d: a marker can delay a flit of the unfavourable phase by" % worst)
    print("one slot only, because the row takes the first slot that starts at edge t + 4 or later.")
    if [row[-1] for row in rows] != [5, 6, 7, 8]:
        raise DerivationError("lone flit latencies differ from 5, 6, 7 and 8")
    receive = receive_latency(pool)
    print("Receive latency, lone rows through the link and the receiver: %s by position." % receive)
    return worst, max(receive.values())


def receive_latency(pool):
    latencies = {}
    for start in (100, 101):
        transmitter = model.Transmitter(pool, record_beats=True, ready_cycle=4)
        fabric = model.Fabric(start=start, total=6, rng=random.Random(start), payloads=True)
        transmitter.run(fabric, model.PERIOD_CYCLES + 40)
        streams = [model.apply_link(transmitter.beats[module], 3 * module) for module in range(6)]
        receiver = model.Receiver(streams)
        for flit in receiver.delivered:
            latencies[flit["position"]] = flit["cycle"] - flit["row_beat"]
    return dict(sorted(latencies.items()))


def bench_figures(pool, latencies):
    section("Figures as the testbench measures them")
    rng = random.Random(1)
    transmitter = model.Transmitter(pool, record_beats=True, ready_cycle=4)
    fabric = model.Fabric(reaction=model.R_MAX, rng=rng, payloads=True)
    transmitter.run(fabric, 3 * model.PERIOD_CYCLES + 64)
    skews = [0, 5, 11, 2, 30, 7]
    streams = [model.apply_link(transmitter.beats[module], skews[module]) for module in range(6)]
    receiver = model.Receiver(streams)
    first = transmitter.slot_edge(model.SLOTS_PER_PERIOD)
    beats = sum(valid for module in range(6)
                for valid, _ in transmitter.beats[module][first:first + MEASURED_PERIODS * model.PERIOD_CYCLES])
    tx_figure = beats * model.BEAT_BITS / (MEASURED_PERIODS * model.PERIOD_CYCLES)
    rx_first = first + max(skews) + model.RX_LATENCY_LOW
    rx_figure = receiver.throughput(rx_first, MEASURED_PERIODS)
    sent = [transmitter.flit_payload[flit] for flit in range(transmitter.next_flit)]
    received = [flit["payload"] for flit in receiver.delivered]
    if received != sent[:len(received)]:
        raise DerivationError("receive order differs from transmit order")
    rows = [
        ("tx_bits_per_cycle", "data beats on phy_tx_valid x 128 / cycles, from edge %d" % first, "%.4f" % tx_figure),
        ("rx_bits_per_cycle", "valid slots on fab_rx_valid x 256 / cycles, from cycle %d" % rx_first, "%.4f" % rx_figure),
        ("tx_latency_cycles", "largest over lone flits of both phases and behind a marker", latencies[0]),
        ("rx_latency_cycles", "largest over positions 0 to 5 of lone rows", latencies[1]),
    ]
    table(("figure", "measured as", "value"), rows)
    print("Windows are %d whole marker periods (%d cycles) at R = %d and C0 = %d, skews %s."
          % (MEASURED_PERIODS, MEASURED_PERIODS * model.PERIOD_CYCLES, model.R_MAX, pool, skews))


def main():
    parser = argparse.ArgumentParser(description="derive the credit pool and the staging depth")
    parser.add_argument("--full", action="store_true", help="search every mask change and staging variant")
    arguments = parser.parse_args()
    start = time.time()
    try:
        pool = derive_pool()
        loop_trace(pool)
        check_pool(pool)
        throughput_cases(pool)
        if arguments.full:
            variants(pool)
        depth = derive_staging(pool, arguments.full)
        latencies = latency_cases(pool)
        bench_figures(pool, latencies)
    except DerivationError as error:
        print()
        print("FAILED: %s" % error)
        return 1
    section("Result")
    print("C0 = %d" % pool)
    print("STAGE_DEPTH = %d" % depth)
    print("rtl/sru_params.vh holds CREDIT_POOL = %d and STAGE_DEPTH = %d."
          % (model.PARAMS["CREDIT_POOL"], model.PARAMS["STAGE_DEPTH"]))
    print("finished in %.0f s" % (time.time() - start))
    return 0


if __name__ == "__main__":
    sys.exit(main())
