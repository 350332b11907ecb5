# Store, lanes, masks and merge on arrays

import numpy as np

from .rules import NUM_MASKS, NUM_STREAMS, PRESENCE_REQUIRED, PRESENCE_VETOED

NO_MATCH = 1 << 30


class Slots:
    def __init__(self, tick, fine0, id0, fine1, id1, valid1):
        self.tick = tick
        self.fine0 = fine0
        self.id0 = id0
        self.fine1 = fine1
        self.id1 = id1
        self.valid1 = valid1

    @classmethod
    def empty(cls):
        zero = np.zeros(0, dtype=np.int64)
        return cls(zero, zero, zero, zero, zero, np.zeros(0, dtype=bool))

    def __len__(self):
        return len(self.tick)

    def select(self, keep):
        return Slots(self.tick[keep], self.fine0[keep], self.id0[keep], self.fine1[keep],
                     self.id1[keep], self.valid1[keep])

    def between(self, low, high):
        first, last = np.searchsorted(self.tick, [low, high + 1])
        return self.select(slice(first, last))

    def join(self, other):
        return Slots(*(np.concatenate((a, b)) for a, b in zip(
            (self.tick, self.fine0, self.id0, self.fine1, self.id1, self.valid1),
            (other.tick, other.fine0, other.id0, other.fine1, other.id1, other.valid1))))

    def entries(self):
        return int(len(self.tick) + self.valid1.sum())


def build_slots(tick, fine, id):
    tick = np.asarray(tick, dtype=np.int64)
    fine = np.asarray(fine, dtype=np.int64)
    id = np.asarray(id, dtype=np.int64)
    count = len(tick)
    collided = np.zeros(count, dtype=bool)
    if count == 0:
        return Slots.empty(), collided

    # rank each insert within its slot in arrival order
    order = np.argsort(tick, kind='stable')
    sorted_tick = tick[order]
    starts = np.ones(count, dtype=bool)
    starts[1:] = sorted_tick[1:] != sorted_tick[:-1]
    first_of_group = np.maximum.accumulate(np.where(starts, np.arange(count), 0))
    rank = np.arange(count) - first_of_group
    collided[order[rank >= 2]] = True

    # keep the first two and put them in fine-time order
    first = order[rank == 0]
    slot_tick = tick[first]
    second_pos = np.nonzero(rank == 1)[0]
    has_second = np.zeros(len(first), dtype=bool)
    group_index = np.cumsum(starts) - 1
    owner = group_index[second_pos]
    has_second[owner] = True
    fine0 = fine[first].copy()
    id0 = id[first].copy()
    fine1 = np.zeros(len(first), dtype=np.int64)
    id1 = np.zeros(len(first), dtype=np.int64)
    second = order[second_pos]
    fine1[owner] = fine[second]
    id1[owner] = id[second]
    swap = has_second & (fine1 < fine0)
    fine0[swap], fine1[swap] = fine1[swap], fine0[swap].copy()
    id0[swap], id1[swap] = id1[swap], id0[swap].copy()
    return Slots(slot_tick, fine0, id0, fine1, id1, has_second), collided


class Entries:
    def __init__(self, tick, entry, fine, id):
        self.tick = tick
        self.entry = entry
        self.fine = fine
        self.id = id

    def __len__(self):
        return len(self.tick)


def slot_entries(slots, low, high):
    part = slots.between(low, high)
    width = 1 + part.valid1.astype(np.int64)
    first = np.cumsum(width) - width
    total = int(width.sum())
    tick = np.empty(total, dtype=np.int64)
    entry = np.empty(total, dtype=np.int64)
    fine = np.empty(total, dtype=np.int64)
    id = np.empty(total, dtype=np.int64)
    second = first[part.valid1] + 1
    tick[first] = part.tick
    entry[first] = 0
    fine[first] = part.fine0
    id[first] = part.id0
    tick[second] = part.tick[part.valid1]
    entry[second] = 1
    fine[second] = part.fine1[part.valid1]
    id[second] = part.id1[part.valid1]
    return Entries(tick, entry, fine, id)


class Timeline:
    def __init__(self, slots, low, high):
        entries = slot_entries(slots, low - 1, high + 1)
        self.entries = entries
        self.time = entries.tick * 256 + entries.fine
        self.fine = entries.fine
        self.id = entries.id

    def centre(self, low, high):
        first, last = np.searchsorted(self.entries.tick, [low, high + 1])
        entries = self.entries
        return Entries(entries.tick[first:last], entries.entry[first:last],
                       entries.fine[first:last], entries.id[first:last])


def lane(ref, timeline, half_window):
    count = len(ref)
    if not isinstance(timeline, Timeline):
        low = int(ref.tick.min()) if count else 0
        high = int(ref.tick.max()) if count else 0
        timeline = Timeline(timeline, low, high)
    zero = np.zeros(count, dtype=np.int64)
    size = len(timeline.time)
    if count == 0 or size == 0:
        return np.zeros(count, dtype=bool), zero, zero, zero

    # Take the nearest entry on either side of the reference, because entries are kept
    # in time order.
    target = ref.tick * 256 + ref.fine
    above = np.searchsorted(timeline.time, target, side='left')
    below = above - 1
    has_above = above < size
    has_below = below >= 0
    above = np.minimum(above, size - 1)
    below = np.maximum(below, 0)

    # resolve an equal time below to its lower entry
    twin = (below > 0) & (timeline.time[below] == timeline.time[np.maximum(below - 1, 0)])
    below = below - twin
    up = np.where(has_above, timeline.time[above] - target, NO_MATCH)
    down = np.where(has_below, target - timeline.time[below], NO_MATCH)
    take_below = down <= up
    index = np.where(take_below, below, above)
    diff = np.where(take_below, -down, up)
    found = np.abs(diff) <= half_window
    return (found, np.where(found, timeline.fine[index], 0), np.where(found, timeline.id[index], 0),
            np.where(found, diff, 0))


class Results:
    def __init__(self, ref, stream, searched, found, fine, id, diff):
        self.ref = ref
        self.stream = stream
        self.searched = searched
        self.found = found
        self.fine = fine
        self.id = id
        self.diff = diff


def reference_results(stream, ref, dense_by_stream, config, search):
    count = len(ref)
    found = np.zeros((NUM_STREAMS, count), dtype=bool)
    fine = np.zeros((NUM_STREAMS, count), dtype=np.int64)
    id = np.zeros((NUM_STREAMS, count), dtype=np.int64)
    diff = np.zeros((NUM_STREAMS, count), dtype=np.int64)
    found[stream] = True
    fine[stream] = ref.fine
    id[stream] = ref.id
    searched = 1 << stream
    if search:
        for other in range(NUM_STREAMS):
            if other == stream:
                continue
            found[other], fine[other], id[other], diff[other] = lane(
                ref, dense_by_stream[other], config['half_window'][other])
            searched |= 1 << other
    return Results(ref, stream, searched, found, fine, id, diff)


def downscale(hits, factor, count):
    positions = np.nonzero(hits)[0]
    sequence = count + np.arange(1, len(positions) + 1)
    passed = np.zeros(len(hits), dtype=bool)
    passed[positions[sequence % factor == 0]] = True
    return passed, int((count + len(positions)) % factor)


def mask_hits(mask, results):
    hits = np.ones(len(results.ref), dtype=bool)
    for stream in range(NUM_STREAMS):
        presence = mask['presence'][stream]
        if presence == PRESENCE_REQUIRED:
            id = results.id[stream]
            hits &= results.found[stream]
            hits &= (id & mask['require'][stream]) == mask['require'][stream]
            hits &= (id & mask['forbid'][stream]) == 0
        elif presence == PRESENCE_VETOED:
            hits &= ~results.found[stream]
    return hits


class Candidates:
    FIELDS = ('tick', 'fine', 'stream', 'entry', 'fired', 'triggered', 'control',
              'searched', 'found', 'rfine', 'rid', 'rdiff')

    def __init__(self, **arrays):
        for name in self.FIELDS:
            setattr(self, name, arrays[name])

    def __len__(self):
        return len(self.tick)

    @classmethod
    def concat(cls, parts):
        if not parts:
            zero = np.zeros(0, dtype=np.int64)
            return cls(tick=zero, fine=zero, stream=zero, entry=zero, fired=zero,
                       triggered=zero, control=np.zeros(0, dtype=bool), searched=zero,
                       found=np.zeros((NUM_STREAMS, 0), dtype=bool),
                       rfine=np.zeros((NUM_STREAMS, 0), dtype=np.int64),
                       rid=np.zeros((NUM_STREAMS, 0), dtype=np.int64),
                       rdiff=np.zeros((NUM_STREAMS, 0), dtype=np.int64))
        arrays = {}
        for name in cls.FIELDS:
            axis = 1 if name in ('found', 'rfine', 'rid', 'rdiff') else 0
            arrays[name] = np.concatenate([getattr(p, name) for p in parts], axis=axis)
        return cls(**arrays)

    def take(self, index):
        arrays = {}
        for name in self.FIELDS:
            value = getattr(self, name)
            arrays[name] = value[:, index] if value.ndim == 2 else value[index]
        return Candidates(**arrays)

    def results(self, position):
        return [(bool(self.found[j, position]), int(self.rfine[j, position]),
                 int(self.rid[j, position]), int(self.rdiff[j, position]))
                for j in range(NUM_STREAMS)]


class Core:
    def __init__(self, config, variant):
        self.config = config
        self.variant = variant
        self.masks = [dict(m, reference=0 if variant == 'A' else m['reference'])
                      for m in config['masks']]
        self.mask_count = [0] * NUM_MASKS
        self.control_count = 0
        self.counters = dict(fired=np.zeros(NUM_MASKS, dtype=np.int64),
                             triggered=np.zeros(NUM_MASKS, dtype=np.int64),
                             evaluated=np.zeros(NUM_MASKS, dtype=np.int64),
                             swept=np.zeros(NUM_STREAMS, dtype=np.int64),
                             control_primitives=0, control_triggers=0, candidates=0)

    def references(self):
        if self.variant == 'A':
            return [0]
        return list(range(NUM_STREAMS))

    def sweep(self, slots_by_stream, low, high, block=1 << 20):
        parts = []
        while low <= high:
            stop = min(high, low + block - 1)
            parts.append(self.sweep_block(slots_by_stream, low, stop))
            low = stop + 1
        return Candidates.concat(parts)

    def sweep_block(self, slots_by_stream, low, high, entry_limit=1):
        control_stream = self.config['control_stream']
        dense = [Timeline(slots, low, high) for slots in slots_by_stream]
        parts = []
        for stream in range(NUM_STREAMS):
            entries = dense[stream].centre(low, high)
            self.counters['swept'][stream] += len(entries)
            if entry_limit < 1:
                # evaluate entry 0 alone, as a reset cuts the tick between its phases
                keep = entries.entry <= entry_limit
                entries = Entries(entries.tick[keep], entries.entry[keep], entries.fine[keep],
                                  entries.id[keep])
            uses_masks = stream in self.references() and any(
                m['enable'] and m['reference'] == stream for m in self.masks)
            is_control = stream == control_stream
            if not len(entries) or not (uses_masks or is_control):
                continue
            search = stream in self.references()
            results = reference_results(stream, entries, dense, self.config, search)

            # evaluate masks and downscale in entry order
            fired = np.zeros(len(entries), dtype=np.int64)
            triggered = np.zeros(len(entries), dtype=np.int64)
            for index, mask in enumerate(self.masks):
                if not mask['enable'] or mask['reference'] != stream:
                    continue
                hits = mask_hits(mask, results)
                passed, self.mask_count[index] = downscale(hits, mask['factor'],
                                                           self.mask_count[index])
                fired |= hits.astype(np.int64) << index
                triggered |= passed.astype(np.int64) << index
                self.counters['evaluated'][index] += len(entries)
                self.counters['fired'][index] += int(hits.sum())
                self.counters['triggered'][index] += int(passed.sum())

            # downscale the control stream
            control = np.zeros(len(entries), dtype=bool)
            if is_control:
                control, self.control_count = downscale(
                    np.ones(len(entries), dtype=bool), self.config['control_factor'],
                    self.control_count)
                self.counters['control_primitives'] += len(entries)
                self.counters['control_triggers'] += int(control.sum())

            chosen = np.nonzero((triggered != 0) | control)[0]
            if not len(chosen):
                continue
            parts.append(Candidates(
                tick=entries.tick[chosen], fine=entries.fine[chosen],
                stream=np.full(len(chosen), stream, dtype=np.int64),
                entry=entries.entry[chosen], fired=fired[chosen],
                triggered=triggered[chosen], control=control[chosen],
                searched=np.full(len(chosen), results.searched, dtype=np.int64),
                found=results.found[:, chosen], rfine=results.fine[:, chosen],
                rid=results.id[:, chosen], rdiff=results.diff[:, chosen]))
        candidates = Candidates.concat(parts)
        order = np.lexsort((candidates.entry, candidates.stream, candidates.fine,
                            candidates.tick))
        candidates = candidates.take(order)
        self.counters['candidates'] += len(candidates)
        return candidates


class Triggers:
    def __init__(self, candidates, opener, members, merged, fired, triggered, control,
                 last=None):
        self.last = opener if last is None else last
        self.joins = np.zeros(0, dtype=np.int64)
        self.tick = candidates.tick[opener]
        self.fine = candidates.fine[opener]
        self.reference = candidates.stream[opener]
        self.members = members
        self.merged = merged
        self.fired = fired
        self.triggered = triggered
        self.control = control
        self.searched = candidates.searched[opener]
        self.found = candidates.found[:, opener]
        self.rfine = candidates.rfine[:, opener]
        self.rid = candidates.rid[:, opener]
        self.rdiff = candidates.rdiff[:, opener]

    def __len__(self):
        return len(self.tick)

    def as_dicts(self):
        out = []
        for k in range(len(self.tick)):
            out.append(dict(
                tick=int(self.tick[k]), fine=int(self.fine[k]),
                reference=int(self.reference[k]), members=int(self.members[k]),
                merged=bool(self.merged[k]), fired=int(self.fired[k]),
                triggered=int(self.triggered[k]), control=bool(self.control[k]),
                searched=int(self.searched[k]),
                results=[(bool(self.found[j, k]), int(self.rfine[j, k]), int(self.rid[j, k]),
                          int(self.rdiff[j, k])) for j in range(NUM_STREAMS)]))
        return out


def pass_through(candidates):
    return Triggers(candidates, np.arange(len(candidates)), 1 << candidates.stream,
                    np.zeros(len(candidates), dtype=bool), candidates.fired.copy(),
                    candidates.triggered.copy(), candidates.control.copy()), 0


def merge_candidates(candidates, window):
    count = len(candidates)
    if count == 0:
        return pass_through(candidates)
    time = candidates.tick * 256 + candidates.fine
    near = np.zeros(count, dtype=bool)
    near[1:] = time[1:] - time[:-1] <= window
    if not near.any():
        return pass_through(candidates)

    # run the sequential rule only inside groups closer than the window
    group = np.cumsum(~near) - 1
    sizes = np.bincount(group)
    single = sizes[group] == 1
    opener = list(np.nonzero(single)[0])
    last = list(opener)
    members = list(1 << candidates.stream[single])
    fired = list(candidates.fired[single])
    triggered = list(candidates.triggered[single])
    control = list(candidates.control[single])
    joins = []
    stream = candidates.stream
    current = None
    for index in np.nonzero(~single)[0].tolist():
        bit = 1 << int(stream[index])
        if near[index] and current is not None \
                and time[index] - time[opener[current]] <= window \
                and not members[current] & bit:
            members[current] |= bit
            fired[current] |= int(candidates.fired[index])
            triggered[current] |= int(candidates.triggered[index])
            control[current] = control[current] or bool(candidates.control[index])
            last[current] = index
            joins.append(index)
            continue
        current = len(opener)
        opener.append(index)
        last.append(index)
        members.append(bit)
        fired.append(int(candidates.fired[index]))
        triggered.append(int(candidates.triggered[index]))
        control.append(bool(candidates.control[index]))
    order = np.argsort(np.array(opener, dtype=np.int64), kind='stable')
    opener = np.array(opener, dtype=np.int64)[order]
    last = np.array(last, dtype=np.int64)[order]
    members = np.array(members, dtype=np.int64)[order]
    merged = (members & (members - 1)) != 0
    triggers = Triggers(candidates, opener, members, merged,
                        np.array(fired, dtype=np.int64)[order],
                        np.array(triggered, dtype=np.int64)[order],
                        np.array(control, dtype=bool)[order], last)
    triggers.joins = np.array(joins, dtype=np.int64)
    return triggers, len(joins)
