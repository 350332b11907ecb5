# MDIO frames and MDIO_STATUS

from l0tp import mdio, model, registers

CYCLE = 8000
PERIOD = 2 * mdio.MDC_HALF_CYCLES * CYCLE


class Stimulus:
    def __init__(self):
        self.events = [(10 ** 12, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        return iter(())


class Outputs:
    def __init__(self, lines):
        self.mdio = lines


def command(bus, read, phy, register, data=0):
    return bus << 27 | int(read) << 26 | phy << 21 | register << 16 | data


def collect():
    reports = []
    return reports, reports.append


# frame bits


def test_write_frame_bits():
    bits = mdio.frame_bits(mdio.command_fields(command(0, False, 1, 4, 0x1234)), 0)
    assert bits == '1' * 32 + '01' + '01' + '00001' + '00100' + '10' + '0001001000110100'


def test_read_frame_releases_the_first_turnaround_bit():
    bits = mdio.frame_bits(mdio.command_fields(command(1, True, 31, 17)), 0x8001)
    assert bits == '1' * 32 + '01' + '10' + '11111' + '10001' + '10' + '1000000000000001'


def test_read_returns_the_written_value_and_otherwise_the_reset_value():
    buses = mdio.Buses(CYCLE)
    reports, report = collect()
    buses.command(command(0, False, 5, 0, 0xA5C3), 0.0, report)
    assert buses.command(command(0, True, 5, 0), 0.0, report)['value'] == 0xA5C3
    assert buses.command(command(1, True, 5, 0), 0.0, report)['value'] == 0x58A0
    assert not reports


# timing


def test_command_for_a_busy_bus_starts_after_it_and_holds_the_endpoint():
    buses = mdio.Buses(CYCLE)
    reports, report = collect()
    first = buses.command(command(0, False, 1, 1, 1), 0.0, report)
    second = buses.command(command(0, True, 1, 1), 1e6, report)
    assert first['last_ps'] - first['first_ps'] == 63 * PERIOD
    assert second['first_ps'] == first['end_ps'] + (mdio.BUSY_RESTART_CYCLES
                                                    + mdio.MDC_HALF_CYCLES) * CYCLE
    other = buses.command(command(1, False, 1, 1, 1), 2e6, report)
    assert other['first_ps'] == second['first_ps'] + mdio.HELD_NEXT_CYCLES * CYCLE
    assert not reports


def test_a_frame_far_from_its_estimate_is_reported():
    lines = [dict(first_ps=10e6, last_ps=10e6 + 63 * PERIOD, bus=0, bits='', line=1)]
    buses = mdio.Buses(CYCLE, lines)
    reports, report = collect()
    frame = buses.command(command(0, False, 1, 1, 1), 0.0, report)
    assert frame['first_ps'] == 10e6 and len(reports) == 1
    reports.clear()
    buses.command(command(0, False, 1, 1, 1), 0.0, report)
    assert 'no frame' in reports[0]


# compare and status


def predicted(lines=None):
    base = model.Model(Stimulus(), 'A')
    base.outputs = Outputs(lines or [])
    frame = base.buses.command(command(1, True, 2, 31), 0.0, lambda text: None)
    base.out.mdio = base.buses.frames
    return base, frame


def test_compare_passes_the_predicted_frame():
    base, frame = predicted()
    base.outputs.mdio = [dict(frame, line=1)]
    base.compare_mdio()
    assert not base.out.differences


def test_compare_fails_on_one_flipped_bit():
    base, frame = predicted()
    bits = frame['bits'][:50] + ('1' if frame['bits'][50] == '0' else '0') + frame['bits'][51:]
    base.outputs.mdio = [dict(frame, bits=bits, line=1)]
    base.compare_mdio()
    assert 'first difference at bit 50' in base.out.differences[0]


def test_compare_fails_on_a_slow_frame_and_a_missing_one():
    base, frame = predicted()
    base.outputs.mdio = [dict(frame, last_ps=frame['last_ps'] + CYCLE, line=1)]
    base.compare_mdio()
    assert len(base.out.differences) == 1
    base.out.differences.clear()
    base.outputs.mdio = []
    base.compare_mdio()
    assert 'carries 0 frames' in base.out.differences[0]


def test_status_shows_busy_then_the_read_data():
    base, frame = predicted()
    state = base.register_state(0.0)
    state['mdio_command'] = frame['word']
    assert base.read_mdio_status(frame['start_ps'] + 500 * CYCLE, state) == 0x10000
    assert base.read_mdio_status(frame['end_ps'] + 1000 * CYCLE, state) == 0x585F
    assert not base.out.differences
    state['mdio_command'] = 0
    assert base.read_mdio_status(frame['end_ps'] + 1000 * CYCLE, state) == 0


def test_status_read_near_a_change_is_reported():
    base, frame = predicted()
    state = base.register_state(0.0)
    state['mdio_command'] = frame['word']
    base.read_mdio_status(frame['last_ps'] - 4 * PERIOD, state)
    assert base.out.differences[0].startswith('timing:')


def test_status_data_is_cleared_by_a_base_reset():
    base, frame = predicted()
    state = base.register_state(frame['end_ps'] + 10 * CYCLE)
    state['mdio_command'] = frame['word']
    assert base.read_mdio_status(frame['end_ps'] + 1000 * CYCLE, state) == 0
    assert registers.REG_MDIO_STATUS == 0x21
