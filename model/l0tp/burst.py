# Full-rate burst in memory

import math
import time

import numpy as np

from . import core, generator
from .model import FRAME_HEADER_TICKS, PRIM_PIPELINE_TICKS, SOB_LATENCY_TICKS, SOB_OFFSET
from .rules import FRAME_OVERHEAD, PRIMITIVE_BYTES

CHUNK_US = 1000.0
PROGRESS_PS = 0.5e12
BYTE_PS = generator.BYTE_PS
TICK_PS = generator.TICK_PS
FRAME_BYTES = 58
GUARD = 4
FUTURE = 512
AGE_PERCENTILES = (50, 90, 99, 99.9, 100)
AGE_BINS = 4096

DEFAULT_CONFIG = dict(
    control_stream=2, control_factor=400, merge_window=64,
    half_window=[64, 64, 64, 64, 128],
    masks=[
        dict(reference=0, factor=8, presence=[1, 1, 0, 0, 0]),
        dict(reference=0, factor=1, presence=[1, 1, 0, 1, 2]),
        dict(reference=0, factor=10, presence=[1, 0, 1, 0, 0], require=[0, 0, 1, 0, 0]),
        dict(reference=1, factor=20, presence=[0, 1, 0, 1, 0]),
        dict(reference=3, factor=8, presence=[0, 0, 0, 1, 1]),
    ])


class Board:
    def __init__(self, rate_hz, flush_ps):
        self.rate_hz = rate_hz
        self.flush_ps = flush_ps
        self.times = np.zeros(0)

    def frames(self, rng, start_ps, stop_ps, source_ps):
        span = max(0.0, min(stop_ps, source_ps) - start_ps)
        count = rng.poisson(self.rate_hz * span * 1e-12)
        fresh = np.sort(rng.random(count) * span + start_ps)
        times = np.concatenate((self.times, fresh))

        # follow the frame chain: 243 primitives or the oldest T_f old
        limit = np.searchsorted(times, times + self.flush_ps, side='left')
        chain = np.minimum(limit, np.arange(len(times)) + generator.MAX_PRIMITIVES).tolist()
        firsts = []
        index = 0
        total = len(times)
        while index < total:
            firsts.append(index)
            index = chain[index]
        firsts = np.array(firsts, dtype=np.int64)
        stops = np.array([chain[i] for i in firsts.tolist()], dtype=np.int64)
        full = stops - firsts == generator.MAX_PRIMITIVES
        close = np.where(full, times[np.maximum(stops - 1, 0)], times[firsts] + self.flush_ps)

        # keep the open frame for the next chunk
        done = close < stop_ps
        keep = int(firsts[~done][0]) if (~done).any() else total
        self.times = times[keep:]
        return times[:keep], firsts[done], stops[done], close[done]


class Stream:
    def __init__(self, index, rate_hz, rng):
        self.index = index
        self.rate_hz = rate_hz
        self.boards = [Board(rate_hz / generator.BOARDS[index],
                             generator.FLUSH_US[index] * 1e6)
                       for _ in range(generator.BOARDS[index])]
        self.link_free = 0.0
        self.last_n = -(1 << 40)
        self.wire_bytes = 0
        self.frames = 0
        self.received = 0
        self.late = 0
        self.future = 0
        self.accepted = 0
        self.collided = 0
        self.ages = np.zeros(AGE_BINS, dtype=np.int64)
        self.pending = [np.zeros(0, dtype=np.int64)] * 3
        self.rng = rng

    def arrivals(self, start_ps, stop_ps, source_ps, tick_ps):
        pools = []
        firsts = []
        counts = []
        closes = []
        offset = 0
        for board in self.boards:
            board_times, first, stop, close = board.frames(self.rng, start_ps, stop_ps, source_ps)
            pools.append(board_times)
            firsts.append(first + offset)
            counts.append(stop - first)
            closes.append(close)
            offset += len(board_times)
        counts = np.concatenate(counts)
        if not len(counts):
            return None
        order = np.argsort(np.concatenate(closes), kind='stable')
        counts = counts[order]
        closes = np.concatenate(closes)[order]
        firsts = np.concatenate(firsts)[order]
        pool = np.concatenate(pools)

        # serialize on the link, a max-plus scan over frames
        slot = (PRIMITIVE_BYTES * counts + FRAME_OVERHEAD) * BYTE_PS
        wire = (generator.PREAMBLE + FRAME_BYTES + PRIMITIVE_BYTES * counts) * BYTE_PS
        before = np.concatenate(([0.0], np.cumsum(slot)[:-1]))
        lead = closes - before
        lead[0] = max(closes[0], self.link_free)
        start = before + np.maximum.accumulate(lead)
        end = start + wire
        self.link_free = float(start[-1] + slot[-1])
        self.wire_bytes += int((PRIMITIVE_BYTES * counts + FRAME_OVERHEAD).sum())
        self.frames += len(counts)

        # unpack one primitive a tick behind the frame's end
        frame_of = np.repeat(np.arange(len(counts)), counts)
        position = np.arange(len(frame_of)) - np.repeat(np.cumsum(counts) - counts, counts)
        primitive_times = pool[firsts[frame_of] + position]
        ready = (np.floor(end / tick_ps).astype(np.int64) + SOB_OFFSET - SOB_LATENCY_TICKS
                 + PRIM_PIPELINE_TICKS)
        lower = ready[frame_of] + position
        header = np.where(position == 0, FRAME_HEADER_TICKS, 0)
        chain = np.arange(len(lower)) + np.cumsum(header)
        lead = lower - chain
        lead[0] = max(lower[0], self.last_n + 1 + header[0]) - chain[0]
        n = chain + np.maximum.accumulate(lead)
        self.last_n = int(n[-1])
        t = np.floor(primitive_times / tick_ps).astype(np.int64)
        fine = np.floor((primitive_times / tick_ps - t) * 256).astype(np.int64)
        return t, fine, n


def expected_loss(rate_hz, tick_ps):
    mean = rate_hz * tick_ps * 1e-12
    p0 = math.exp(-mean)
    p1 = mean * p0
    return 1 - (p1 + 2 * (1 - p0 - p1)) / mean


def burst_config(case):
    if case:
        return generator.case_config(generator.load_case(case))
    return generator.case_config(dict(config=DEFAULT_CONFIG))


def main(variant, seconds, intensity=1.0, seed=1, case=None):
    config = burst_config(case)
    horizon = config['horizon']
    rng = np.random.default_rng(seed)
    tick_ps = float(TICK_PS)
    streams = [Stream(j, generator.TABLE_RATE_MHZ[j] * 1e6 * intensity, rng) for j in range(5)]
    engine = core.Core(config, variant)
    carried = [core.Slots.empty() for _ in range(5)]
    held = core.Candidates.concat([])
    swept_to = SOB_OFFSET - horizon - 1
    totals = dict(candidates=0, joined=0, triggers=0)
    stop_ps = seconds * 1e12
    chunk_ps = CHUNK_US * 1e6
    started = time.perf_counter()
    print('burst: variant %s, %.4f s at intensity %.2f, seed %d, horizon %d ticks'
          % (variant, seconds, intensity, seed, horizon))

    chunk_start = 0.0
    drain_ps = stop_ps + (2 * max(generator.FLUSH_US) + 20) * 1e6
    while True:
        chunk_stop = chunk_start + chunk_ps
        last = chunk_stop >= drain_ps
        now_end = int(chunk_stop // tick_ps) + SOB_OFFSET - SOB_LATENCY_TICKS
        cutoff = now_end - horizon + GUARD

        # classify arrivals and record their age
        for stream in streams:
            arrived = stream.arrivals(chunk_start, chunk_stop, stop_ps, tick_ps)
            if arrived is None or not len(arrived[0]):
                continue
            t, fine, n = arrived
            stream.received += len(t)
            age = n - t
            stream.ages += np.bincount(np.clip(age, 0, AGE_BINS - 1), minlength=AGE_BINS)
            future = t - n > FUTURE
            late = ~future & (t - (n - horizon + 1) <= GUARD)
            stream.future += int(future.sum())
            stream.late += int(late.sum())
            keep = ~future & ~late
            ids = rng.integers(1, 0x10000, int(keep.sum()))
            stream.pending = [np.concatenate((p, v)) for p, v in
                              zip(stream.pending, (t[keep], fine[keep], ids))]
            stream.accepted += int(keep.sum())

        # build complete slots and sweep them
        slots = []
        high = cutoff - 1 if not last else max(
            [swept_to] + [int(s.pending[0].max()) + 1 for s in streams if len(s.pending[0])])
        for index, stream in enumerate(streams):
            t, fine, ids = stream.pending
            ready = t <= high + 1
            built, collided = core.build_slots(t[ready], fine[ready], ids[ready])
            stream.collided += int(collided.sum())
            stream.pending = [t[~ready], fine[~ready], ids[~ready]]
            slots.append(carried[index].join(built))
        candidates = engine.sweep(slots, swept_to + 1, high)
        carried = [s.between(high, high + 1) for s in slots]
        swept_to = high

        # merge, holding back the run that may continue in the next chunk
        candidates = core.Candidates.concat([held, candidates])
        if variant == 'B' and len(candidates) and not last:
            time_fine = candidates.tick * 256 + candidates.fine
            gaps = np.nonzero(time_fine[1:] - time_fine[:-1] > config['merge_window'])[0]
            cut = int(gaps[-1]) + 1 if len(gaps) else 0
            if time_fine[-1] + config['merge_window'] < (high + 1) * 256:
                cut = len(candidates)
            held = candidates.take(np.arange(cut, len(candidates)))
            candidates = candidates.take(np.arange(cut))
        else:
            held = core.Candidates.concat([])
        if variant == 'B':
            triggers, joined = core.merge_candidates(candidates, config['merge_window'])
        else:
            triggers, joined = core.pass_through(candidates)
        totals['joined'] += joined
        totals['triggers'] += len(triggers)
        chunk_start = chunk_stop
        if chunk_start % PROGRESS_PS < chunk_ps and chunk_start < stop_ps:
            print('burst: %.2f s of beam after %.1f s' % (chunk_start * 1e-12,
                                                          time.perf_counter() - started),
                  flush=True)
        if last:
            break

    elapsed = time.perf_counter() - started
    totals['candidates'] = engine.counters['candidates']
    report(variant, seconds, streams, engine, totals, elapsed, tick_ps)
    return 0


def percentile(histogram, fraction):
    cumulative = np.cumsum(histogram)
    return int(np.searchsorted(cumulative, fraction * cumulative[-1], side='left'))


def report(variant, seconds, streams, engine, totals, elapsed, tick_ps):
    print('burst: %d primitives in %.2f s of wall time' % (
        sum(s.received for s in streams), elapsed))
    print('stream  rate MHz  bytes/prim  received    late %     collision %  expected %  '
          'swept')
    for stream in streams:
        loss = 100.0 * stream.collided / max(stream.accepted, 1)
        print('%6d  %8.2f  %10.2f  %9d  %8.4f  %12.3f  %10.3f  %9d' % (
            stream.index, stream.rate_hz * 1e-6,
            stream.wire_bytes / max(stream.received, 1), stream.received,
            100.0 * stream.late / max(stream.received, 1), loss,
            100.0 * expected_loss(stream.rate_hz, tick_ps), engine.counters['swept'][stream.index]))
        conserved = stream.accepted == engine.counters['swept'][stream.index] + stream.collided
        if not conserved:
            print('        accepted %d differs from swept plus collisions' % stream.accepted)
    print('age at insert in microseconds, percentiles %s' % ' / '.join(
        str(p) for p in AGE_PERCENTILES))
    for stream in streams:
        if stream.received:
            values = [percentile(stream.ages, p / 100.0) * tick_ps * 1e-6
                      for p in AGE_PERCENTILES]
            print('%6d  %s' % (stream.index, '  '.join('%6.2f' % v for v in values)))
    print('mask  reference  evaluated  fired      efficiency %  triggered  trigger rate kHz')
    for index, mask in enumerate(engine.masks):
        evaluated = int(engine.counters['evaluated'][index])
        if not mask['enable'] or not evaluated:
            continue
        fired = int(engine.counters['fired'][index])
        triggered = int(engine.counters['triggered'][index])
        print('%4d  %9d  %9d  %9d  %12.3f  %9d  %16.1f' % (
            index, mask['reference'], evaluated, fired, 100.0 * fired / evaluated, triggered,
            triggered / seconds * 1e-3))
    print('control primitives %d, control triggers %d' % (
        engine.counters['control_primitives'], engine.counters['control_triggers']))
    print('candidates %d, merged %d, triggers %d (%.1f kHz)' % (
        totals['candidates'], totals['joined'], totals['triggers'],
        totals['triggers'] / seconds * 1e-3))
    print('burst: %.3f s of wall time for %.4f s of beam, %.1f s extrapolated to 4.3 s'
          % (elapsed, seconds, elapsed * 4.3 / seconds))
