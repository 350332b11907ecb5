# Trigger rules

MASK32 = 0xFFFFFFFF
NUM_STREAMS = 5
NUM_MASKS = 16

PRESENCE_IGNORED = 0
PRESENCE_REQUIRED = 1
PRESENCE_VETOED = 2

FRAME_OVERHEAD = 78
PRIMITIVE_BYTES = 6


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def classify(t, n, horizon, guard=4, future=512):
    last_read = n - horizon + 1

    # test future before late
    if signed32(t - n) > future:
        return 'F'
    if signed32(t - last_read) <= guard:
        return 'L'
    return 'A'


def sequence_gaps(numbers):
    # count every frame number of one board that is not the one expected
    gaps = 0
    for previous, number in zip(numbers, numbers[1:]):
        gaps += (previous + 1) & 0xFFFF != number
    return gaps


def forced_end(now, horizon, sob_offset=4):
    # An SOB without EOB ends the sweep one slot short of S = now - D, because
    # the read that would centre S is dropped when now jumps. The burst counts
    # the ticks from its own SOB to that of the new SOB, both included.
    return now - horizon - 1, now - sob_offset + 1


def ttc_too_old(timestamp, trigger_tick, max_age):
    return signed32(timestamp - trigger_tick) > max_age


def slot_insert(entries, fine, id):
    entries = list(entries)

    # drop a third primitive, keep fine-time order
    if len(entries) >= 2:
        return entries, True
    new = (fine, id)
    if entries and fine < entries[0][0]:
        return [new, entries[0]], False
    return entries + [new], False


def lane_key(diff, slot_offset, entry_index):
    return (abs(diff), 0 if diff < 0 else 1, slot_offset, entry_index)


def lane_search(ref_fine, hits, half_window):
    # keep the best candidate inside the half-window
    best = None
    for slot_offset, entry_index, fine, id in hits:
        diff = 256 * slot_offset + fine - ref_fine
        if abs(diff) > half_window:
            continue
        key = lane_key(diff, slot_offset, entry_index)
        if best is None or key < best[0]:
            best = (key, (fine, id, diff))
    return None if best is None else best[1]


def condition_holds(presence, require, forbid, found, id):
    if presence == PRESENCE_REQUIRED:
        return bool(found) and (id & require) == require and (id & forbid) == 0
    if presence == PRESENCE_VETOED:
        return not found
    return True


def mask_fires(mask, results, ref_stream):
    # evaluate only enabled masks of this reference
    if not mask['enable'] or mask['reference'] != ref_stream:
        return False
    for stream in range(NUM_STREAMS):
        found, id = results[stream]
        if not condition_holds(mask['presence'][stream], mask['require'][stream],
                               mask['forbid'][stream], found, id):
            return False
    return True


class Downscaler:
    def __init__(self, factor):
        if not 1 <= factor <= 0xFFFF:
            raise ValueError('downscale factor %d outside 1 to 65535' % factor)
        self.factor = factor
        self.count = 0

    def step(self):
        if self.count == self.factor - 1:
            self.count = 0
            return True
        self.count += 1
        return False

    def reset(self):
        self.count = 0


def order_key(fine, stream, entry):
    return (fine, stream, entry)


def candidate_key(candidate, origin=0):
    return (signed32(candidate['tick'] - origin),) + order_key(
        candidate['fine'], candidate['stream'], candidate['entry'])


def _open_trigger(candidate):
    stream = candidate['stream']
    return dict(tick=candidate['tick'], fine=candidate['fine'], reference=stream,
                members=1 << stream, merged=False, fired=candidate['fired'],
                triggered=candidate['triggered'], control=bool(candidate['control']),
                results=candidate['results'], searched=candidate.get('searched', 0x1F))


def merge(candidates, window):
    # order by time from the first candidate, so that a timestamp wrap keeps the order
    triggers = []
    current = None
    candidates = list(candidates)
    origin = candidates[0]['tick'] if candidates else 0
    for candidate in sorted(candidates, key=lambda c: candidate_key(c, origin)):
        # join the open trigger or close it
        if current is not None:
            distance = (signed32(candidate['tick'] - current['tick']) * 256
                        + candidate['fine'] - current['fine'])
            bit = 1 << candidate['stream']
            if distance <= window and not current['members'] & bit:
                current['members'] |= bit
                current['fired'] |= candidate['fired']
                current['triggered'] |= candidate['triggered']
                current['control'] = current['control'] or bool(candidate['control'])
                current['merged'] = True
                continue
            triggers.append(current)
        current = _open_trigger(candidate)
    if current is not None:
        triggers.append(current)
    return triggers


def lowest_mask(triggered):
    for mask in range(NUM_MASKS):
        if triggered >> mask & 1:
            return mask
    return 0


def trigger_word(triggered, control):
    word = lowest_mask(triggered)
    if triggered:
        word |= 0x40
    if control:
        word |= 0x80
    return word


def link_cost(n):
    return PRIMITIVE_BYTES + FRAME_OVERHEAD / n
