# Late-primitive spy

import heapq
from collections import deque

import numpy as np

from . import credit, formats, registers
from .rules import MASK32, signed32
from .stops import SOB_OFFSET

STREAMS = 5
STAGING_DEPTH = 32
FIFO_DEPTH = 512
GUARD = 4
TAKE_LIMITS = dict(T=formats.TRIGGER_SPY_ENTRIES, S=formats.SPY_RECORD_ENTRIES,
                   E=formats.SPY_RECORD_ENTRIES)

# A queued entry is written into its staging FIFO in the cycle after its
# count and can leave it in the cycle after that. A moved entry takes a place
# of the spy FIFO at once, is written two cycles later, when its wait starts,
# and is counted for the builder from the cycle after the write.
STAGE_CYCLES = 2
WRITE_CYCLES = 2

# Cycles from the take of a trigger record, and of a spy record, to the
# commit of its last word, which releases its entries
TRIGGER_COMMIT_CYCLES = 25
SPY_COMMIT_CYCLES = 26

# Cycles from phase 0 of the tick that a PRIM line names to the count of a
# late primitive and its SPY line
COUNT_CYCLES = 1

# Ticks from the take of a spy record to its release to the packetizer, which
# like that of a trigger record comes 12.5 ticks before its last word
RELEASE_TICKS = 0.5

# Without a trace, a trigger record is taken this long after its outcome
OWN_TAKE_TICKS = 26

# The builder compares the head's wait with its flush time in two registered
# steps, so it sees the head of two cycles earlier
FLUSH_SEEN_CYCLES = 2

# An end-of-burst series starts no earlier than this before the estimated copy
BOUNDARY_BAND_TICKS = 64

# Spy records of one end-of-burst series follow each other more closely than
# this, and two boundaries lie further apart
SERIES_GAP_CYCLES = 4096

# A SPYDISC line follows its core reset within this time
DISCARD_BAND_TICKS = 16


def lateness(t, n, horizon, guard=GUARD):
    # ticks past the late edge L + G, with L = n - D + 1 the last slot swept
    return min(signed32(n - horizon + 1 + guard - t), formats.LATENESS_MAX)


class Entry:
    __slots__ = ('stream', 't', 'fine', 'id', 'late', 'ready', 'entered', 'counted', 'source')

    def __init__(self, stream, t, fine, id, late, source=None):
        self.stream = stream
        self.t = t & MASK32
        self.fine = fine
        self.id = id
        self.late = late
        self.ready = None
        self.entered = None
        self.counted = None
        self.source = source

    def data(self):
        return formats.spy_entry(self.stream, self.t, self.fine, self.id, self.late)

    def name(self):
        return '%x/%x/%x/%x' % (self.stream, self.t, self.fine, self.id)


class Collector:
    # Staging FIFOs of 32 entries, one a stream, feed the spy FIFO of 512
    # entries through a round-robin that moves one entry a cycle. A decision
    # in cycle c sees the state at the start of c, and the move of cycle c
    # lands behind any take of that cycle. The FIFO holds entries on their way
    # in too, because they take its places. After the builder's cut at an end
    # of burst, the round-robin serves only the streams that still stage an
    # entry queued before the cut, until every such entry has moved.
    def __init__(self):
        self.cycle = 0
        self.last_empty = 0
        self.clear()

    def clear(self):
        self.staging = [deque() for _ in range(STREAMS)]
        self.fifo = deque()
        self.served = STREAMS - 1
        self.blocked = None
        self.old = [0] * STREAMS

    def held(self):
        return sum(len(queue) for queue in self.staging) + len(self.fifo)

    def staged(self, stream):
        return len(self.staging[stream])

    @staticmethod
    def queued_at(entry):
        # an entry put into the spy FIFO without its count was queued long ago
        return entry.ready - STAGE_CYCLES if entry.ready is not None else -1

    def queued_before(self, cycle):
        # entries held anywhere in the collector that were queued before the cycle
        held = [entry for queue in self.staging for entry in queue] + list(self.fifo)
        return sum(1 for entry in held if self.queued_at(entry) < cycle)

    def sort_from(self, before):
        # hold back the staged entries queued from the cut on
        self.old = [sum(1 for entry in queue if self.queued_at(entry) < before)
                    for queue in self.staging]

    def eligible(self, stream):
        return self.old[stream] > 0 or not any(self.old)

    def count(self, cycle=None):
        # entries that the builder sees at the start of the cycle
        cycle = self.cycle if cycle is None else cycle
        waiting = 0
        for entry in reversed(self.fifo):
            if entry.counted <= cycle:
                break
            waiting += 1
        return len(self.fifo) - waiting

    def note_empty(self, upto):
        # the collector holds no entry at the start of the cycle in which the oldest is queued
        heads = [queue[0] for queue in self.staging if queue] + list(self.fifo)[:1]
        if not heads:
            self.last_empty = max(self.last_empty, upto)
        else:
            queued = min(self.queued_at(entry) for entry in heads)
            self.last_empty = max(self.last_empty, min(queued, upto))

    def advance(self, cycle):
        # carry out the moves of every cycle before the given one
        while self.cycle < cycle:
            heads = [queue[0].ready for stream, queue in enumerate(self.staging)
                     if queue and self.eligible(stream)]
            first = cycle
            if heads and len(self.fifo) < FIFO_DEPTH:
                first = min(cycle, max(self.cycle, min(heads)))
            self.note_empty(first)
            if first >= cycle:
                break
            if first != self.blocked:
                self.move(first)
            self.cycle = first + 1
        self.cycle = max(self.cycle, cycle)
        self.note_empty(self.cycle)

    def move(self, cycle):
        for step in range(1, STREAMS + 1):
            stream = (self.served + step) % STREAMS
            queue = self.staging[stream]
            if queue and queue[0].ready <= cycle and self.eligible(stream):
                if self.old[stream]:
                    self.old[stream] -= 1
                entry = queue.popleft()
                entry.entered = cycle + WRITE_CYCLES
                entry.counted = entry.entered + 1
                self.fifo.append(entry)
                self.served = stream
                return entry
        return None

    def offer(self, cycle, entry, enabled, decision=None):
        # queue or refuse a late primitive, or follow a given decision
        self.advance(cycle)
        own = 'Q' if enabled and self.staged(entry.stream) < STAGING_DEPTH else 'R'
        if (decision or own) == 'Q':
            entry.ready = cycle + STAGE_CYCLES
            self.staging[entry.stream].append(entry)
        return own

    def take(self, cycle, limit, count=None):
        # take entries from the head for a record, min(limit, N) unless a count is given
        self.advance(cycle)
        available = self.count()
        if len(self.fifo) >= FIFO_DEPTH:
            self.blocked = cycle
        own = min(limit, available)
        taken = [self.fifo.popleft() for _ in range(min(available, own if count is None
                                                        else count))]
        return available, own, taken

    def head(self):
        return self.fifo[0] if self.count() else None

    def reset(self, cycle):
        self.advance(cycle)
        held = self.held()
        self.clear()
        self.last_empty = cycle
        return held


class SpyRecord(dict):
    # a spy record in the builder's order, with the fields the farm step reads
    pass


class Spy:
    def __init__(self, model):
        self.model = model
        self.cycle_ps = model.tick_ps / 2
        self.collector = Collector()
        self.records = []
        self.tails = {}
        self.take_cycles = {}
        self.times = []
        self.lates = []

    def cycle_of(self, time_ps):
        return int(round(time_ps / self.cycle_ps))

    def ps_of(self, cycle):
        return cycle * self.cycle_ps

    def trace_lines(self, kind):
        # a run of the stimulus cut short for a snapshot reads the trace up to the cut
        lines = self.model.trace_lines(kind)
        cutoff = self.model.cutoff_ps
        if lines is None or cutoff is None:
            return lines
        return [lines[index] for index in range(len(lines)) if lines[index]['ps'] < cutoff]

    def config_at(self, cycle):
        burst = self.model.burst_at(self.ps_of(cycle) + self.cycle_ps / 4)
        return burst.config if burst is not None else registers.decode(
            registers.default_words())

    # every primitive classified late, in order of classification per stream
    def late_primitives(self):
        model = self.model
        lates = []
        for burst in model.out.bursts:
            horizon = burst.config['horizon']
            for stream in range(STREAMS):
                prims = burst.streams[stream]
                for k in np.nonzero(prims.decision == ord('L'))[0].tolist():
                    n = int(prims.n[k])
                    t = int(prims.t[k])
                    lates.append(dict(
                        burst=burst, stream=stream, t=t, fine=int(prims.fine[k]),
                        id=int(prims.id[k]), n=n, after=bool(prims.after[k]),
                        late=lateness(t, n, horizon), line=None,
                        cycle=self.cycle_of(model.ps_at(burst, n)) + COUNT_CYCLES))
        return lates

    # take the cycle of every late primitive from its SPY line
    def match_lines(self, lates):
        model = self.model
        lines = self.trace_lines('SPY')
        if lines is None:
            return
        theirs = {stream: [] for stream in range(STREAMS)}
        for index in range(len(lines)):
            line = lines[index]
            if line['stream'] >= STREAMS:
                model.differ('SPY', 'line %d names stream %d' % (line['line'], line['stream']))
                continue
            theirs[line['stream']].append(line)
        for stream in range(STREAMS):
            ours = [late for late in lates if late['stream'] == stream]
            for late, line in zip(ours, theirs[stream]):
                key = (late['t'] & MASK32, late['fine'], late['id'])
                if key != (line['t'], line['fine'], line['id']):
                    model.differ('SPY', 'stream %d: line %d names %x/%x/%x, the next late '
                                 'primitive is %x/%x/%x' % ((stream, line['line'], line['t'],
                                                            line['fine'], line['id']) + key))
                    break
                late['line'] = line
                late['cycle'] = self.cycle_of(line['ps'])
                if line['late'] != late['late']:
                    model.differ('SPY', 'line %d: lateness %x, model %x (t %x at now %x)'
                                 % (line['line'], line['late'], late['late'], late['t'],
                                    late['n'] & MASK32))
                offset = 2 * signed32(line['now'] - late['n']) + line['phase']
                if offset != COUNT_CYCLES:
                    model.differ('SPY', 'line %d counts stream %d t %x %d cycles after its '
                                 'classification, the specification %d'
                                 % (line['line'], stream, late['t'], offset, COUNT_CYCLES))
            if len(ours) != len(theirs[stream]):
                model.differ('SPY', 'stream %d has %d SPY lines for %d late primitives'
                             % (stream, len(theirs[stream]), len(ours)))

    # trigger records in the order in which the builder takes them
    def record_order(self):
        order = []
        for burst in self.model.out.bursts:
            for view in burst.records:
                order.append((burst.index, view))
        return order

    def resets(self):
        return [stop for stop in self.model.stops if stop.resets_core]

    # A T line is printed only for a trigger record that takes entries, so the
    # farm frames show which record that is, as (burst, seq).
    def wire_carriers(self):
        outputs = self.model.outputs
        carriers = deque()
        if outputs is None:
            return carriers
        for _, frame in formats.farm_frames(outputs.tx[5]):
            for record in frame['records']:
                if record[0] == 0x01 and record[formats.SPY_TAIL_OFFSET]:
                    carriers.append((int.from_bytes(record[18:20], 'big'),
                                     int.from_bytes(record[8:12], 'big')))
        return carriers

    def run(self):
        model = self.model
        self.lates = lates = self.late_primitives()
        self.match_lines(lates)
        take_lines = self.trace_lines('SPYTAKE')
        traced = take_lines is not None
        self.order = self.record_order()
        self.per_record = traced and any(take_lines[k]['record'] == 'T'
                                         and take_lines[k]['count'] == 0
                                         for k in range(len(take_lines)))
        self.carriers = self.wire_carriers() if traced and not self.per_record else deque()
        self.next_record = 0
        self.last_take_cycle = -1
        self.recent = []
        self.boundary = 0
        self.series = None
        self.last_spy = None
        self.builder_free = -1
        self.last_take = {}
        self.drained = set()
        self.discarded = []

        # gather the events of the collector and the builder
        events = []
        for index, late in enumerate(lates):
            events.append((late['cycle'], 1, index, 'late', late))
        if traced:
            for index in range(len(take_lines)):
                line = take_lines[index]
                events.append((self.cycle_of(line['ps']), 2, index, 'take', line))
        else:
            events += self.own_takes()
        for index, stop in enumerate(self.resets()):
            events.append((self.cycle_of(stop.ps), 0, index, 'reset', stop))
        heapq.heapify(events)
        polls = set()
        while events:
            cycle, _, index, kind, item = heapq.heappop(events)
            if kind == 'late':
                self.offer(cycle, item)
            elif kind == 'take':
                self.take(cycle, item['record'], item)
            elif kind == 'own':
                if self.take(cycle, item['record'], None, item) is False:
                    heapq.heappush(events, (cycle + 1, 2, index, 'own', item))
                    continue
                if item['record'] == 'E' and self.series['taken'] < self.series['total']:
                    heapq.heappush(events, (cycle + SPY_COMMIT_CYCLES + 2, 2, index, 'own', item))
            elif kind == 'poll':
                polls.discard(cycle)
                self.poll(cycle)
            elif kind == 'reset':
                self.reset(cycle, item)
            if not traced:
                due = self.spy_due(cycle)
                if due is not None and due not in polls:
                    polls.add(due)
                    heapq.heappush(events, (due, 3, 0, 'poll', None))
        self.finish(traced)

    # late primitives
    def offer(self, cycle, late):
        model = self.model
        burst = late['burst']
        enabled = burst.config['spy_enable'][late['stream']]
        line = late['line']
        entry = Entry(late['stream'], late['t'], late['fine'], late['id'], late['late'], late)
        own = self.collector.offer(cycle, entry, enabled, None if line is None
                                   else line['decision'])
        decision = own if line is None else line['decision']
        if decision != own:
            model.differ('SPY', 'line %d: stream %d t %x %s, model %s with %d entries staged '
                         'and the spy %s' % (line['line'], late['stream'], late['t'], decision,
                                             own, self.collector.staged(late['stream'])
                                             - (decision == 'Q'),
                                             'enabled' if enabled else 'disabled'))
        elif line is not None:
            model.agree('SPY')
        late['decision'] = decision
        counters = burst.after if late['after'] else burst.counters
        index = registers.SC_SPY_QUEUED if decision == 'Q' else registers.SC_SPY_REFUSED
        counters[16 * late['stream'] + index] += 1
        self.times.append(self.ps_of(cycle))
        if model.emit_trace:
            now = late['n'] + COUNT_CYCLES // 2
            model.out.trace.append((int(self.ps_of(cycle)), 'SPY %x %x %x %x %x %s %x %x' % (
                late['stream'], late['t'] & MASK32, late['fine'], late['id'], late['late'],
                decision, now & MASK32, COUNT_CYCLES % 2)))

    # builder takes
    def take(self, cycle, kind, line, own=None):
        model = self.model
        collector = self.collector
        name = 'SPYTAKE' if line is None else 'SPYTAKE line %d' % line['line']
        collector.advance(cycle)
        head = self.flushed_head(cycle)
        if kind == 'E':
            if self.series is not None and cycle - self.series['last'] > SERIES_GAP_CYCLES:
                self.end_series(cycle, 'the end-of-burst series stopped')
            if self.series is None:
                self.start_series(cycle)
            self.series['last'] = cycle
            if line is not None:
                self.fit_series(line)
            limit = min(TAKE_LIMITS['E'], self.series['total'] - self.series['taken'])
            if own is not None and collector.count(cycle - 1) < limit and \
                    cycle - self.series['cycle'] < SERIES_GAP_CYCLES:
                # wait until the spy FIFO holds the share, seen a cycle late
                return False
        else:
            if self.series is not None:
                self.end_series(cycle, '%s (%s) before the end-of-burst series was written'
                                % (name, kind))
            limit = TAKE_LIMITS[kind]
        available, count, taken = collector.take(cycle, limit, None if line is None
                                                 else line['count'])
        if line is not None and line['count'] != count:
            model.differ('SPYTAKE', 'line %d: %s takes %d entries, model %d of %d'
                         % (line['line'], kind, line['count'], count, available))
        elif line is not None:
            model.agree('SPYTAKE')
        self.last_take_cycle = cycle
        if taken:
            self.recent.append((cycle, taken[0]))
            del self.recent[:-4]
        if kind == 'E':
            self.series['taken'] += len(taken)
        take = dict(kind=kind, cycle=cycle, ps=self.ps_of(cycle), entries=taken, line=line,
                    available=available)
        if kind == 'T':
            self.take_trigger(take, name, None if own is None else own.get('view'))
        else:
            self.take_spy(take, head, name)
        self.builder_free = cycle + SPY_COMMIT_CYCLES + 1
        if model.emit_trace:
            burst = model.burst_at(take['ps'])
            now, phase = self.now_phase(burst, cycle)
            model.out.trace.append((int(take['ps']), 'SPYTAKE %x %x %s %x'
                                    % (now, phase, kind, len(taken))))

    def flushed_head(self, cycle):
        # The builder sees whether the head had waited its flush time two
        # cycles late, so the head of that cycle may since have been taken.
        since = [entry for taken, entry in self.recent
                 if cycle - FLUSH_SEEN_CYCLES <= taken < cycle]
        if since:
            return since[0]
        head = self.collector.head()
        if head is not None and head.counted > cycle - FLUSH_SEEN_CYCLES:
            return None
        return head

    def now_phase(self, burst, cycle):
        if burst is None:
            return 0, 0
        start = self.cycle_of(burst.sob_ps)
        return (SOB_OFFSET + (cycle - start) // 2) & MASK32, (cycle - start) % 2

    def take_trigger(self, take, name, view=None):
        model = self.model
        order = self.order
        stop_ps = take['ps']
        if view is not None:
            while self.next_record < len(order) and order[self.next_record][1] is not view:
                self.next_record += 1
        elif self.carriers:
            # the wire names the next record that carries entries
            burst_number, seq = self.carriers.popleft()
            found = next((k for k in range(self.next_record, len(order))
                          if (model.out.bursts[order[k][0]].number & 0xFFFF,
                              order[k][1]['seq'] & MASK32) == (burst_number, seq)), None)
            if found is None:
                model.differ('SPYTAKE', '%s: the farm record of burst %d seq %d that carries '
                             'entries is no record of the model' % (name, burst_number, seq))
            else:
                self.next_record = found

        # records of a burst that a core reset ended are never taken after it
        while self.next_record < len(order):
            burst = model.out.bursts[order[self.next_record][0]]
            if burst.stop is not None and burst.stop.resets_core and burst.stop.ps < stop_ps:
                self.next_record += 1
                continue
            break
        if self.next_record >= len(order):
            model.differ('SPYTAKE', '%s takes %d entries for a trigger record that the model '
                         'does not have' % (name, len(take['entries'])))
            return
        index, view = order[self.next_record]
        self.next_record += 1
        self.pass_boundaries(index, take['cycle'])
        key = (id(view.table), view.index)
        self.tails[key] = take['entries']
        self.take_cycles[key] = take['cycle']
        self.last_take[index] = take['cycle']
        take['record'] = view

    def take_spy(self, take, head, name):
        model = self.model
        cycle = take['cycle']
        config = self.config_at(cycle)
        if take['kind'] == 'S':
            if not take['entries']:
                model.differ('SPYTAKE', '%s: spy record from an empty spy FIFO' % name)
            if head is None and take['entries']:
                model.differ('SPYTAKE', '%s: the spy FIFO held no entry two cycles before'
                             % name)
            elif head is not None:
                flush = config['spy_flush'][head.stream]
                waited = cycle - FLUSH_SEEN_CYCLES - head.entered
                if waited < 2 * flush - 1:
                    model.differ('SPYTAKE', '%s: the head entry %s waited %d cycles, its flush '
                                 'time is %d ticks' % (name, head.name(), waited, flush))
            if self.last_spy is not None:
                interval = config['spy_interval']
                since = cycle - self.last_spy
                if since < 2 * interval - 1:
                    model.differ('SPYTAKE', '%s: spy record %d cycles after the last, the '
                                 'interval is %d ticks' % (name, since, interval))
            burst = self.builder_burst(take['ps'])
        else:
            burst = model.out.bursts[self.series['burst']]
        self.last_spy = cycle
        if burst is None:
            model.differ('SPYTAKE', '%s: spy record before the first SOB' % name)
            return
        if not take['entries']:
            return
        seen_ps = None
        if burst.loss_ps is not None:
            seen_ps = burst.stop.ps - model.tick_ps / 2 if burst.stop is not None \
                else burst.loss_ps
        record = SpyRecord(
            kind=take['kind'], cycle=cycle, ps=take['ps'], burst=burst,
            entries=take['entries'], end_of_burst=take['kind'] == 'E',
            ttc_loss=seen_ps is not None and take['ps'] >= seen_ps,
            release_ps=take['ps'] + model.ticks(RELEASE_TICKS), freed_ps=np.inf,
            written_ps=take['ps'] + (SPY_COMMIT_CYCLES + 1) * self.cycle_ps, cut=False,
            after_marker=None)
        self.records.append(record)

    def builder_burst(self, time_ps):
        # The builder steps to a new burst at its SOB boundary, once it has taken
        # every trigger record from before that SOB.
        model = self.model
        burst = model.burst_at(time_ps)
        while burst is not None and burst.index > 0 and self.next_record < len(self.order):
            index = self.order[self.next_record][0]
            stop = model.out.bursts[index].stop
            if index >= burst.index or (stop is not None and stop.resets_core
                                        and stop.ps < time_ps):
                break
            burst = model.out.bursts[burst.index - 1]
        return burst

    # end-of-burst series
    def start_series(self, cycle):
        model = self.model
        bursts = model.out.bursts
        band = model.ticks(BOUNDARY_BAND_TICKS)
        ps = self.ps_of(cycle)
        chosen = None
        for index in range(self.boundary, len(bursts)):
            burst = bursts[index]
            if burst.sob_ps > ps:
                break
            close = self.close_ps(burst)
            if close is not None and close <= ps + band and not burst.lost:
                chosen = index
        if chosen is None:
            model.differ('SPYTAKE', 'end-of-burst spy record at %d ps, where no burst ends'
                         % ps)
            chosen = max(self.boundary, 0)
        self.pass_boundaries(chosen, cycle)

        # The builder cuts the spy in its first idle cycle at the boundary and
        # writes every entry queued before that cycle, in the staging FIFOs, on
        # its way or in the spy FIFO. Its first take comes two cycles after the
        # cut at the earliest, later when the spy FIFO does not yet hold the
        # share, so the model cuts two cycles before the first take and adopts
        # an earlier cut where a take shows one. From the cut on the staged
        # entries from before it move first.
        close = self.close_ps(bursts[chosen])
        first = self.last_take_cycle + 1
        if close is not None:
            first = max(first, self.cycle_of(close - band))
        collector = self.collector
        total = collector.queued_before(cycle - 2)
        low = collector.queued_before(min(first, cycle - 2))
        high = collector.queued_before(cycle)
        self.series = dict(burst=chosen, total=total, taken=0, cycle=cycle, low=low, high=high)
        collector.sort_from(cycle - 2)
        self.drained.add(chosen)

    def fit_series(self, line):
        # adopt an earlier count at the boundary where the take shows one
        series = self.series
        count = line['count']
        if count == min(TAKE_LIMITS['E'], series['total'] - series['taken']):
            return
        fits = [total for total in range(series['low'], series['high'] + 1)
                if total - series['taken'] >= count
                and min(TAKE_LIMITS['E'], total - series['taken']) == count]
        if fits:
            self.model.adopt('SPYTAKE', 'line %d: the builder counted %d entries at the '
                             'boundary, %d at the cycle before the first take'
                             % (line['line'], max(fits), series['total']))
            series['total'] = max(fits)

    def end_series(self, cycle, problem):
        series = self.series
        left = series['total'] - series['taken']
        if problem is not None and left > 0:
            if series['low'] <= series['taken'] <= series['high']:
                self.model.adopt('SPYTAKE', 'the builder counted %d entries at the boundary, '
                                 '%d at the cycle before the first take'
                                 % (series['taken'], series['total']))
            else:
                self.model.differ('SPYTAKE', '%s, %d entries short' % (problem, left))
        self.boundary = max(self.boundary, series['burst'] + 1)
        self.series = None

    def close_ps(self, burst):
        # the earliest time at which the builder can reach the burst's boundary
        following = self.model.following(burst)
        if burst.forced_now is not None and following is not None:
            return following.sob_ps
        return burst.close_ps

    def pass_boundaries(self, index, cycle):
        # The builder has passed the boundary of every burst before index. One
        # that wrote no end-of-burst series must have found the spy FIFO empty.
        bursts = self.model.out.bursts
        for before in range(self.boundary, min(index, len(bursts))):
            self.check_drained(bursts[before], cycle)
        self.boundary = max(self.boundary, index)

    def check_drained(self, burst, cycle):
        model = self.model
        if burst.index in self.drained or burst.lost:
            return
        self.drained.add(burst.index)
        close = self.close_ps(burst)
        if close is None:
            return
        start = max(self.cycle_of(close - model.ticks(BOUNDARY_BAND_TICKS)),
                    self.last_take.get(burst.index, -1) + TRIGGER_COMMIT_CYCLES)
        self.collector.advance(cycle)
        if self.collector.last_empty < start:
            model.differ('SPYTAKE', 'burst %d: the spy FIFO held entries from %d ps to %d ps '
                         'and no end-of-burst spy record took them'
                         % (burst.number, self.ps_of(start), self.ps_of(cycle)))

    # core and base resets
    def reset(self, cycle, stop):
        model = self.model
        unfinished = [record for record in self.records if not record['cut']
                      and record['cycle'] + SPY_COMMIT_CYCLES >= cycle]
        for record in unfinished:
            record['cut'] = True
        held = self.collector.reset(cycle)
        count = held + sum(len(record['entries']) for record in unfinished)
        for key, taken_cycle in self.take_cycles.items():
            if taken_cycle + TRIGGER_COMMIT_CYCLES >= cycle and taken_cycle <= cycle:
                count += len(self.tails[key])
                self.tails[key] = []
        self.last_spy = None
        self.series = None
        self.discarded.append(dict(stop=stop, count=count, cycle=cycle))
        if stop.kind == 'core_reset':
            model.count(stop.ps, registers.SC_SPY_DISCARDED, count)
        if model.emit_trace and stop.kind == 'core_reset':
            model.out.trace.append((int(stop.ps), 'SPYDISC %x' % count))

    def check_discards(self):
        model = self.model
        lines = self.trace_lines('SPYDISC')
        if lines is None:
            return
        # the power-up reset prints its line before the first SOB
        first_sob = next((event[0] for event in model.stim.events if event[1] == 'SOB'),
                         float('inf'))
        taken = {index for index in range(len(lines)) if lines[index]['ps'] < first_sob}
        for item in self.discarded:
            stop = item['stop']
            found = None
            for index in range(len(lines)):
                line = lines[index]
                if index not in taken and stop.ps <= line['ps'] <= stop.ps + model.ticks(
                        DISCARD_BAND_TICKS):
                    found = index
                    break
            if found is None:
                if stop.kind == 'core_reset':
                    model.differ('SPYDISC', 'core reset at %d ps discards %d entries in the model '
                                 'and has no line' % (stop.ps, item['count']))
                continue
            taken.add(found)
            line = lines[found]
            if stop.kind != 'core_reset':
                model.differ('SPYDISC', 'line %d at the base reset of %d ps'
                             % (line['line'], stop.ps))
                continue
            if line['count'] != item['count']:
                model.differ('SPYDISC', 'line %d discards %d entries, model %d'
                             % (line['line'], line['count'], item['count']))
            else:
                model.agree('SPYDISC')
        for index in range(len(lines)):
            if index not in taken:
                model.differ('SPYDISC', 'line %d belongs to no reset of the model'
                             % lines[index]['line'])

    # the builder's own takes, when the trace gives none
    def own_takes(self):
        model = self.model
        events = []
        free = None
        ends = {}
        for index, view in self.order:
            outcome = view['outcome_ps']
            if not np.isfinite(outcome):
                continue
            start = self.cycle_of(outcome + model.ticks(OWN_TAKE_TICKS)) + credit.FETCH_CYCLES
            if free is not None:
                start = max(start, free)
            free = start + credit.WRITE_CYCLES
            ends[index] = free
            events.append((start, 2, len(events), 'own', dict(record='T', view=view)))
        for burst in model.out.bursts:
            close = self.close_ps(burst)
            if close is None or burst.lost or (burst.stop is not None
                                               and burst.stop.resets_core):
                continue
            start = max(self.cycle_of(close), ends.get(burst.index, 0))
            events.append((start, 2, len(events), 'own', dict(record='E', burst=burst.index)))
        return events

    def spy_due(self, cycle):
        # the first cycle after this one in which the rules may allow a spy record
        collector = self.collector
        head = collector.head()
        if self.series is not None:
            return None
        if head is None:
            ready = [queue[0].ready for queue in collector.staging if queue]
            return max(cycle + 1, min(ready) + 1) if ready else None
        config = self.config_at(cycle)
        due = max(cycle + 1, head.entered + 2 * config['spy_flush'][head.stream],
                  self.builder_free)
        if self.last_spy is not None:
            due = max(due, self.last_spy + 2 * config['spy_interval'])
        return due

    def poll(self, cycle):
        self.collector.advance(cycle)
        due = self.spy_due(cycle - 1)
        if due is not None and due <= cycle and self.collector.head() is not None:
            self.take(cycle, 'S', None)

    def finish(self, traced):
        model = self.model
        if self.series is not None:
            self.end_series(self.collector.cycle, 'the trace ends')
        end = self.cycle_of(model.end_ps)
        self.pass_boundaries(len(model.out.bursts), end)
        self.check_discards()

        # every trigger record that left the builder needs its take
        for burst_number, seq in self.carriers:
            model.differ('SPYTAKE', 'the farm record of burst %d seq %d carries entries and has '
                         'no T line' % (burst_number, seq))
        if self.per_record:
            for index, view in self.order[self.next_record:]:
                burst = model.out.bursts[index]
                if burst.stop is None or not burst.stop.resets_core:
                    model.differ('SPYTAKE', 'trigger record %x/%x of burst %d has no T line'
                                 % (view['tick'] & MASK32, view['fine'], burst.number))

        # number the spy records of every burst and count those written
        seq = {}
        for record in self.records:
            if record['cut']:
                continue
            burst = record['burst']
            record['seq'] = seq.get(burst.index, 0)
            seq[burst.index] = record['seq'] + 1
            record['data'] = formats.spy_record(
                [entry.data() for entry in record['entries']], record['seq'], burst.number,
                model.variant, record['end_of_burst'], record['ttc_loss'])
            model.count(record['written_ps'], registers.SC_SPY_RECORDS)
            self.times.append(record['written_ps'])

    def tail(self, view):
        entries = self.tails.get((id(view.table), view.index), [])
        return formats.trigger_tail([entry.data() for entry in entries])

    def take_cycle(self, view):
        return self.take_cycles.get((id(view.table), view.index))

    def burst_records(self, burst):
        return [record for record in self.records if record['burst'] is burst
                and not record['cut']]

    def starts(self):
        # start times of spy records in the trace, for the record crossing
        lines = self.trace_lines('SPYTAKE')
        if lines is None:
            return []
        return [(lines[index]['ps'], lines[index]['record']) for index in range(len(lines))
                if lines[index]['record'] != 'T' and lines[index]['count']]
