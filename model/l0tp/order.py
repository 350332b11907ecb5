# Ordering buffer of the variant core

import numpy as np

SLOTS = 8

# Cycles from the phase 0 load of a tick to the release of an empty tick's
# slot, and to the first cycle in which the sender can take its candidates
EMPTY_RELEASE_CYCLES = 7
SEND_CYCLES = 8

# Cycles from the phase 0 load of a tick to the cycle that counts a join of
# one of its candidates that left the buffer without waiting
JOIN_COUNT_CYCLES = SEND_CYCLES + 5

# Cycles after the cycle of an SOB without EOB that the old burst still counts
FREEZE_CYCLES = 2

# Cycles from the load of a tick to the first cycle that can count its
# candidates, and the most that are counted in one cycle
COUNT_CYCLES = 10
COUNTS_PER_CYCLE = 7

# Busy slots of ticks with candidates below which no tick can find the buffer
# full, since at most four empty ticks hold a slot at any load
SAFE_BUSY = SLOTS - 4


class Buffer:
    # Each loaded tick takes a slot at its phase 0 load when the buffer was not
    # full in the cycle before. An empty tick frees it in the seventh cycle
    # after the load, and a tick with candidates once the sender has sent its
    # last one, a candidate a cycle.
    def __init__(self):
        self.held = []
        self.empty = []
        self.sender_free = None
        self.last_load = None

    def drop_free(self, cycle):
        self.held = [release for release in self.held if release >= cycle]
        self.empty = [release for release in self.empty if release >= cycle]

    def load(self, cycle, count):
        self.drop_free(cycle - 1)
        if len(self.held) + len(self.empty) >= SLOTS:
            return False, 0
        if count:
            start = cycle + SEND_CYCLES
            if self.sender_free is not None:
                start = max(start, self.sender_free)
            self.sender_free = start + count
            self.held.append(start + count)
            return True, start - cycle - SEND_CYCLES
        self.empty.append(cycle + EMPTY_RELEASE_CYCLES)
        return True, 0

    def skip(self, first, stop, base, low):
        # load the empty ticks first to stop - 1, exactly while the buffer may
        # be full, and then only the last four, which still hold slots at stop
        tick = first
        while tick < stop:
            cycle = base + 2 * (tick - low)
            self.drop_free(cycle - 1)
            if len(self.held) < SAFE_BUSY:
                break
            self.load(cycle, 0)
            tick += 1
        for tick in range(max(tick, stop - 4), stop):
            self.load(base + 2 * (tick - low), 0)

    def run(self, ticks, counts, base, low, high):
        # Return for each tick with candidates whether it found a slot and the
        # cycles its candidates waited for the sender. Every tick from low to
        # high is loaded, tick t in cycle base + 2 (t - low).
        has = np.ones(len(ticks), dtype=bool)
        wait = np.zeros(len(ticks), dtype=np.int64)
        following = low
        for index, (tick, count) in enumerate(zip(ticks.tolist(), counts.tolist())):
            self.skip(following, tick, base, low)
            has[index], wait[index] = self.load(base + 2 * (tick - low), count)
            following = tick + 1
        self.skip(following, high + 1, base, low)
        self.last_load = base + 2 * (high - low)
        return has, wait


def load_cycle(tick, horizon):
    # phase 0 load of centre tick t, in cycles 2 now + phase of its burst
    return 2 * (tick + horizon + 1) + 5


def freeze_cycle(now, phase):
    return 2 * now + phase + FREEZE_CYCLES


def join_cycles(joins, ticks, wait, horizon):
    return load_cycle(ticks[joins], horizon) + JOIN_COUNT_CYCLES + wait[joins]


def counted_by(arrivals, counts, deadline):
    # counts taken at most seven a cycle, in order of arrival, up to the deadline
    backlog = served = 0
    cycle = None
    for arrival, count in zip(arrivals.tolist(), counts.tolist()):
        if arrival > deadline:
            break
        if cycle is not None:
            done = min(backlog, COUNTS_PER_CYCLE * (arrival - cycle))
            backlog -= done
            served += done
        backlog += count
        cycle = arrival
    if cycle is not None:
        served += min(backlog, COUNTS_PER_CYCLE * (deadline - cycle + 1))
    return served
