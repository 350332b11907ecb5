# Generator output at full rate

import math
import re
import shutil
import struct
from collections import Counter, defaultdict

import pytest

from l0tp import formats, generator

import netframes as nf

CASE = nf.ROOT_CASES / "unit" / "full_rate_100us.yaml"
TICK_PS = 25_000
BYTE_PS = 8_000
DURATION_TICKS = 4000

# rate in MHz, boards k and T_f in ticks, from the stream table
STREAMS = {
    0: (13.0, 2, 320),
    1: (13.8, 2, 320),
    2: (13.8, 2, 320),
    3: (13.8, 2, 320),
    4: (3.3, 1, 640),
}

# t - n must stay below D - 1 - G = 1195 ticks to be accepted at the default
# horizon, and 40 ticks are kept back for the MAC, frame FIFO and unpack.
AGE_LIMIT = 1195 - 40

FRAME_LINE = re.compile(r"F ([0-6]) (\d+) ((?:[0-9a-fA-F]{2})+)(?: ER (\d+))?")
EVENT_LINE = re.compile(
    r"(\d+) (SOB|EOB|END|TTC_STOP|TTC_START|OSC_STOP|OSC_START"
    r"|(?:CHOKE|ERROR|BUSY) [01]|RXC_(?:STOP|START) [0-6])")
CLOCK_LINE = re.compile(r"(TTC|OSC) -?\d+(\.\d+)?|RXC [0-6] -?\d+(\.\d+)? -?\d+(\.\d+)?")


@pytest.fixture(scope="module")
def stimulus(build_dir):
    out = build_dir / "generator" / "full_rate_100us"
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)
    print(f"\ngenerating {CASE.name} into {out}")
    generator.generate(generator.load_case(str(CASE)), str(out))
    return out


def read_lines(path, pattern):
    lines = path.read_text().splitlines()
    assert lines, f"{path.name} is empty"
    matches = []
    for number, line in enumerate(lines, 1):
        match = pattern.fullmatch(line.strip())
        assert match, f"{path.name}:{number}: cannot parse {line[:60]!r}"
        matches.append(match)
    return matches


@pytest.fixture(scope="module")
def frames(stimulus):
    out = []
    last_start = {}
    for match in read_lines(stimulus / "frames.txt", FRAME_LINE):
        port, start = int(match.group(1)), int(match.group(2))
        assert start >= last_start.get(port, 0), f"port {port} out of order at {start}"
        last_start[port] = start
        out.append((port, start, bytes.fromhex(match.group(3)), match.group(4)))
    return out


@pytest.fixture(scope="module")
def events(stimulus):
    out = [(int(m.group(1)), m.group(2)) for m in read_lines(stimulus / "events.txt", EVENT_LINE)]
    assert [t for t, _ in out] == sorted(t for t, _ in out)
    return out


def sob_ps(events):
    starts = [t for t, name in events if name == "SOB"]
    assert len(starts) == 1
    return starts[0]


def wire_schedule(frames):
    """Start and end of every frame as the testbench sends it."""
    free = defaultdict(int)
    for port, start, frame, _ in frames:
        begin = max(start, free[port])
        end = begin + (8 + len(frame)) * BYTE_PS
        free[port] = end + 12 * BYTE_PS
        yield port, begin, end, frame


@pytest.fixture(scope="module")
def primitives(frames, events):
    """Per stream, every primitive as (t, id, frame index, age at arrival)."""
    sob = sob_ps(events)
    out = defaultdict(list)
    for index, (port, begin, end, frame) in enumerate(wire_schedule(frames)):
        if port > 4:
            continue
        parsed = formats.parse_detector_frame(frame, port=port)
        base = nf.pick(parsed, "base")
        prims = nf.pick(parsed, "primitives")
        arrival = math.ceil((end - sob) / TICK_PS)
        for order, prim in enumerate(prims):
            offset, ident = prim[0], prim[2]
            t = base + offset
            out[port].append((t, ident, index, arrival + order - t))
    return out


def test_files_parse(stimulus, frames, events):
    read_lines(stimulus / "clocks.txt", CLOCK_LINE)
    assert events[-1][1] == "END"
    assert sum(1 for _, name in events if name == "EOB") == 1
    print(f"{len(frames)} frames, {len(events)} events")


def test_every_frame_is_sound(frames):
    # FCS residue, IPv4 checksum and no receive error in a clean case
    for port, start, frame, error in frames:
        assert error is None
        assert 64 <= len(frame) <= 1518
        assert nf.crc32(frame) == nf.RESIDUE, f"bad FCS at port {port}, {start} ps"
        assert frame[12:14] == b"\x08\x00"
        assert nf.ones_sum_ok(frame[14:34])
        assert frame[0:6] == nf.port_mac(port)


def test_detector_frames_parse(frames):
    for port, start, frame, _ in frames:
        if port <= 4:
            parsed = formats.parse_detector_frame(frame, port=port)
            assert nf.pick(parsed, "stream") == port
            count = len(nf.pick(parsed, "primitives"))
            assert 1 <= count <= 243
            assert len(frame) == 58 + 6 * count


def test_register_frames(frames):
    control = [frame for port, _, frame, _ in frames if port == 6]
    for frame in control:
        assert struct.unpack(">H", frame[36:38])[0] == nf.CONTROL_PORT
        udp_length = struct.unpack(">H", frame[38:40])[0]
        opcode, count = frame[44], frame[45]
        assert opcode in (1, 2) and 1 <= count <= 64
        assert udp_length == 16 + (4 * count if opcode == 2 else 0)
    print(f"{len(control)} register requests")


def test_bytes_per_primitive(frames):
    wire = Counter()
    prims = Counter()
    for port, _, frame, _ in frames:
        if port <= 4:
            wire[port] += 8 + len(frame) + 12
            prims[port] += (len(frame) - 58) // 6
    for stream in STREAMS:
        cost = wire[stream] / prims[stream]
        print(f"stream {stream}: {prims[stream]} primitives, {cost:.2f} bytes each")
        assert cost <= 8.0


def test_boards_and_sequence(frames):
    sequence = {}
    boards = defaultdict(set)
    for port, _, frame, _ in frames:
        if port > 4:
            continue
        board, seq = frame[43], struct.unpack(">H", frame[44:46])[0]
        boards[port].add(board)
        if (port, board) in sequence:
            assert seq == (sequence[port, board] + 1) & 0xFFFF, f"gap on {port}/{board}"
        sequence[port, board] = seq
    for stream, (_, k, _) in STREAMS.items():
        assert len(boards[stream]) == k


def test_frames_close_within_t_f(frames):
    for port, _, frame, _ in frames:
        if port > 4:
            continue
        parsed = formats.parse_detector_frame(frame, port=port)
        times = [nf.pick(parsed, "base") + p[0] for p in nf.pick(parsed, "primitives")]
        assert max(times) - min(times) <= STREAMS[port][2]


@pytest.mark.parametrize("stream", STREAMS)
def test_poisson_counts(primitives, stream):
    rate = STREAMS[stream][0]
    times = [t for t, _, _, _ in primitives[stream]]
    assert min(times) >= 0 and max(times) < DURATION_TICKS
    assert all(ident != 0 for _, ident, _, _ in primitives[stream])

    # count within 4 sigma of rate x 100 µs
    mean = rate * 100
    print(f"stream {stream}: {len(times)} primitives, expected {mean:.0f}")
    assert abs(len(times) - mean) <= 4 * math.sqrt(mean)

    # empty ticks within 5 sigma of P0
    rt = rate * 0.025
    p0 = math.exp(-rt)
    per_tick = Counter(times)
    empty = 1 - len(per_tick) / DURATION_TICKS
    assert abs(empty - p0) <= 5 * math.sqrt(p0 * (1 - p0) / DURATION_TICKS)

    # counts in 1 µs bins have variance near their mean
    bins = Counter(t // 40 for t in times)
    counts = [bins.get(i, 0) for i in range(DURATION_TICKS // 40)]
    average = sum(counts) / len(counts)
    variance = sum((c - average) ** 2 for c in counts) / (len(counts) - 1)
    print(f"stream {stream}: dispersion {variance / average:.2f}, empty ticks {empty:.3f}")
    assert 0.5 <= variance / average <= 1.6

    # third and later primitives of a tick, against 1 - (P1 + 2 (1 - P0 - P1)) / rT
    p1 = rt * p0
    expected = len(times) * (1 - (p1 + 2 * (1 - p0 - p1)) / rt)
    lost = sum(n - 2 for n in per_tick.values() if n > 2)
    print(f"stream {stream}: {lost} beyond two a slot, expected {expected:.1f}")
    assert abs(lost - expected) <= 4 * math.sqrt(expected) + 2


@pytest.mark.parametrize("stream", STREAMS)
def test_no_primitive_late_at_default_horizon(primitives, stream):
    ages = [age for _, _, _, age in primitives[stream]]
    print(f"stream {stream}: oldest on arrival {max(ages) * 0.025:.1f} µs")
    assert max(ages) <= AGE_LIMIT
    assert min(ages) >= 0


def test_same_seed_same_stimulus(stimulus, build_dir):
    again = build_dir / "generator" / "full_rate_100us_again"
    shutil.rmtree(again, ignore_errors=True)
    again.mkdir(parents=True)
    generator.generate(generator.load_case(str(CASE)), str(again))
    for name in ("frames.txt", "events.txt", "clocks.txt"):
        assert (again / name).read_bytes() == (stimulus / name).read_bytes(), name
