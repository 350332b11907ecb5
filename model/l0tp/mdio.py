# MDIO management buses

MDC_HALF_CYCLES = 26
FRAME_BITS = 64
DATA_FIRST_BIT = 48

# A command written to an idle endpoint shows its first MDC rising edge this
# many local_clk cycles after the end of its request on the wire. A command
# for a busy bus starts this many cycles after that bus leaves busy, and a
# command that waited behind it in the endpoint shows its first edge this
# many cycles after the first edge of the held one, the time the endpoint
# takes to hand over the held response.
IDLE_FIRST_CYCLES = 67
BUSY_RESTART_CYCLES = 4
HELD_NEXT_CYCLES = 88
START_BAND_CYCLES = 50


def command_fields(word):
    return dict(bus=word >> 27 & 1, read=bool(word >> 26 & 1), phy=word >> 21 & 0x1F,
                register=word >> 16 & 0x1F, data=word & 0xFFFF)


def reset_value(phy, register):
    # every PHY of the testbench reads this until the register is written
    return 0x5800 | phy << 5 | register


def frame_bits(command, value):
    # What the bus carries: a read releases the first turnaround bit, which
    # the pull-up holds at one, and the PHY drives the second and the data.
    head = '1' * 32 + '01' + ('10' if command['read'] else '01')
    head += format(command['phy'], '05b') + format(command['register'], '05b')
    if command['read']:
        return head + '10' + format(value, '016b')
    return head + '10' + format(command['data'], '016b')


class Buses:
    def __init__(self, local_cycle_ps, actual=None):
        self.cycle_ps = local_cycle_ps
        self.period_ps = 2 * MDC_HALF_CYCLES * local_cycle_ps
        self.phy_registers = [{}, {}]
        self.free_ps = [0.0, 0.0]
        self.endpoint_free_ps = 0.0
        self.frames = []
        self.actual = actual
        self.taken = [0, 0]

    def cycles(self, count):
        return count * self.cycle_ps

    # Schedule one command written by a request that ended on the wire at
    # end_ps. Returns the frame with its times, from the wire when given.
    def command(self, word, end_ps, report):
        command = command_fields(word)
        bus = command['bus']
        ready = max(end_ps, self.endpoint_free_ps)
        first = ready + self.cycles(IDLE_FIRST_CYCLES)
        held = self.free_ps[bus] + self.cycles(BUSY_RESTART_CYCLES + MDC_HALF_CYCLES) > first
        if held:
            first = self.free_ps[bus] + self.cycles(BUSY_RESTART_CYCLES + MDC_HALF_CYCLES)
        first = self.adopt(bus, first, report)
        registers = self.phy_registers[bus]
        key = command['phy'] << 5 | command['register']
        value = registers.get(key, reset_value(command['phy'], command['register']))
        if not command['read']:
            registers[key] = command['data']
        frame = dict(bus=bus, word=word, read=command['read'], value=value,
                     bits=frame_bits(command, value), first_ps=first,
                     last_ps=first + (FRAME_BITS - 1) * self.period_ps,
                     start_ps=first - self.cycles(MDC_HALF_CYCLES))
        frame['end_ps'] = frame['last_ps'] + self.cycles(MDC_HALF_CYCLES)
        self.frames.append(frame)
        self.free_ps[bus] = frame['end_ps']
        if held:
            self.endpoint_free_ps = first + self.cycles(HELD_NEXT_CYCLES - IDLE_FIRST_CYCLES)
        return frame

    def adopt(self, bus, estimate, report):
        # take the first edge from the wire once it lies within the band
        if self.actual is None:
            return estimate
        lines = [line for line in self.actual if line['bus'] == bus]
        if self.taken[bus] >= len(lines):
            report('mdio.txt: bus %d has no frame for the command due at %d ps' % (bus, estimate))
            return estimate
        line = lines[self.taken[bus]]
        self.taken[bus] += 1
        if abs(line['first_ps'] - estimate) > self.cycles(START_BAND_CYCLES):
            report('mdio.txt:%d: first MDC edge at %d ps, %.0f local cycles from the estimate'
                   % (line['line'], line['first_ps'], (line['first_ps'] - estimate) / self.cycle_ps))
        return line['first_ps']

    def busy(self, bus, time_ps):
        return any(frame['start_ps'] <= time_ps < frame['end_ps'] for frame in self.frames
                   if frame['bus'] == bus)

    def read_data(self, bus, since_ps, time_ps):
        # the data of the last read on the bus whose last bit was taken, zero after a base reset
        value = 0
        for frame in self.frames:
            if frame['bus'] == bus and frame['read'] and since_ps < frame['last_ps'] <= time_ps:
                value = frame['value']
        return value

    def edges(self, bus):
        # times at which the status of a bus changes: busy, and the shifting data of a read
        times = []
        for frame in self.frames:
            if frame['bus'] != bus:
                continue
            times += [frame['start_ps'], frame['end_ps']]
            if frame['read']:
                times.append(frame['first_ps'] + (DATA_FIRST_BIT - 1) * self.period_ps)
        return times

    def shifting(self, bus, time_ps):
        return any(frame['first_ps'] + (DATA_FIRST_BIT - 1) * self.period_ps <= time_ps
                   <= frame['last_ps'] for frame in self.frames
                   if frame['bus'] == bus and frame['read'])
