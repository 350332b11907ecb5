# Time of a commit's response

from l0tp import formats, model, registers

CYCLE = 8000
SOURCE = (bytes.fromhex('024c30000200'), bytes([10, 48, 2, 1]), 0xC350)

# The frame starts on the next RXC launch (7.78 ns after its time in frames.txt
# in the cases) and the crossing adds 1.52 ns, as in commit_near_sob.
WIRE_OFFSET_PS = 7780 + 1520


class Stimulus:
    def __init__(self, frames):
        self.lines = frames
        self.events = [(10 ** 10, 'END', None)]
        self.clocks = dict(TTC=0.0, OSC=0.0, RXC={})

    def frames(self):
        for line, (port, time_ps, data) in enumerate(self.lines, 1):
            yield port, time_ps, data, None, line


class Outputs:
    def __init__(self, tx6):
        self.tx = {port: [] for port in range(7)}
        self.tx[6] = [dict(ps=int(ps), data=data, line=k + 1) for k, (ps, data) in enumerate(tx6)]
        self.mdio = []


def request(seq, opcode, address, words):
    return formats.register_request(seq, opcode, address, words, *SOURCE)


def response(frame, status=0, words=()):
    payload = frame[42:]
    return formats.register_response(payload[:6], status, list(words), *SOURCE)


def wire_end(time_ps, frame):
    return time_ps + (model.PREAMBLE + len(frame)) * model.BYTE_PS


def free_response(time_ps, frame, cycles=model.COMMIT_CYCLES):
    return wire_end(time_ps, frame) + (model.COMMIT_PUBLISH_BYTES * CYCLE
                                       + model.RX_CLOCK_DELAY_PS + cycles * CYCLE
                                       + WIRE_OFFSET_PS)


def check(frames, tx6):
    base = model.Model(Stimulus(frames), 'A', outputs=Outputs(tx6))
    base.receive()
    base.find_commits()
    base.check_commit_responses()
    return base


def timing(base):
    return [d for d in base.out.differences if d.startswith('timing:')]


COMMIT = request(7, formats.OPCODE_WRITE, registers.REG_CONTROL, [1])
COMMIT_PS = 100e6


# a commit that finds the endpoint idle


def test_free_commit_at_its_time():
    base = check([(6, COMMIT_PS, COMMIT)], [(free_response(COMMIT_PS, COMMIT), response(COMMIT))])
    assert base.out.agreed.get('commit response') == 1
    assert not base.out.differences and not base.out.adopted


def test_free_commit_two_cycles_early_is_a_difference():
    early = free_response(COMMIT_PS, COMMIT) - 2 * CYCLE
    base = check([(6, COMMIT_PS, COMMIT)], [(early, response(COMMIT))])
    assert len(timing(base)) == 1 and 'before the earliest' in timing(base)[0]


def test_free_commit_two_cycles_late_is_a_difference():
    late = free_response(COMMIT_PS, COMMIT) + 2 * CYCLE
    base = check([(6, COMMIT_PS, COMMIT)], [(late, response(COMMIT))])
    assert len(timing(base)) == 1 and 'expected from' in timing(base)[0]


def test_band_spans_one_byte_and_one_cycle():
    end = wire_end(COMMIT_PS, COMMIT)
    low = end + model.COMMIT_PUBLISH_BYTES * CYCLE + model.RX_CLOCK_DELAY_PS \
        + model.COMMIT_CYCLES * CYCLE
    for offset, differs in ((-1, True), (0, False), (16000, False), (16001, True)):
        base = check([(6, COMMIT_PS, COMMIT)], [(low + offset, response(COMMIT))])
        assert bool(timing(base)) == differs


def test_refused_commit_stops_after_the_check():
    bad = request(6, formats.OPCODE_WRITE, registers.REG_HORIZON, [10])
    frames = [(6, COMMIT_PS - 10e6, bad), (6, COMMIT_PS, COMMIT)]
    answer = free_response(COMMIT_PS, COMMIT, model.REFUSED_CYCLES)
    base = check(frames, [(COMMIT_PS - 9e6, response(bad)), (answer, response(COMMIT))])
    assert base.out.agreed.get('commit response') == 1 and not base.out.differences
    base = check(frames, [(COMMIT_PS - 9e6, response(bad)),
                          (free_response(COMMIT_PS, COMMIT), response(COMMIT))])
    assert len(timing(base)) == 1


# a commit that waited behind the request before it


READ = request(6, formats.OPCODE_READ, registers.REG_COMMIT_COUNT, 2)
BANK = request(5, formats.OPCODE_READ, registers.REG_SCALER_EOB, 64)


def held(shift_cycles):
    # the bank read keeps the endpoint busy until after the commit request
    read_ps = COMMIT_PS + 1.5e6
    answer = read_ps + (model.HELD_CYCLES + 8 + 4 * 64 + shift_cycles) * CYCLE
    return check([(6, COMMIT_PS - 200e3, BANK), (6, COMMIT_PS, COMMIT)],
                 [(read_ps, response(BANK, words=range(64))), (answer, response(COMMIT))])


def test_held_commit_follows_the_response_before():
    base = held(0)
    assert base.out.agreed.get('commit response') == 1 and not base.out.differences
    assert len(base.out.adopted) == 1 and 'waited behind' in base.out.adopted[0]


def test_held_commit_two_cycles_early_is_a_difference():
    assert len(timing(held(-2))) == 1 and 'expected at' in timing(held(-2))[0]
    assert len(timing(held(1))) == 1


def test_commit_right_behind_a_request_is_adopted():
    # the read may or may not be done when the commit arrives
    frames = [(6, COMMIT_PS - 680e3, READ), (6, COMMIT_PS, COMMIT)]
    answer = free_response(COMMIT_PS, COMMIT) + 10 * CYCLE
    base = check(frames, [(COMMIT_PS + 0.1e6, response(READ, words=(1, 2))),
                          (answer, response(COMMIT))])
    assert not base.out.differences
    assert len(base.out.adopted) == 1 and 'may still serve' in base.out.adopted[0]


def test_arp_on_phy6_makes_the_time_adopted():
    arp = formats.arp_request(6, SOURCE[0], SOURCE[1])
    frames = [(6, COMMIT_PS, COMMIT), (6, COMMIT_PS + 2e6, arp)]
    answer = free_response(COMMIT_PS, COMMIT) + 84 * CYCLE
    base = check(frames, [(answer, response(COMMIT))])
    assert not base.out.differences
    assert len(base.out.adopted) == 1 and 'ARP request' in base.out.adopted[0]


def test_arp_reply_extends_the_service_of_the_request_before():
    arp = formats.arp_request(6, SOURCE[0], SOURCE[1])
    late = check([(6, COMMIT_PS - 10e6, READ), (6, COMMIT_PS, COMMIT)],
                 []).endpoint_bounds()[2][1]
    frames = [(6, COMMIT_PS - 10e6, READ), (6, COMMIT_PS, COMMIT), (6, COMMIT_PS - 9.3e6, arp)]
    frames.sort(key=lambda frame: frame[1])
    bounds = check(frames, []).endpoint_bounds()
    with_arp = bounds[max(bounds)][1]
    assert with_arp - late == model.ARP_REPLY_CYCLES * CYCLE
