"""Stripes of the core band that keep each searched stream's cells together in B."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import floorplan  # noqa: E402


class Cell:
    def __init__(self, kind):
        self.type = kind


class FakeNetlist:
    """The parts of floorplan.Netlist that assign_regions uses."""

    def __init__(self, names, outputs=None):
        self.cells = {name: Cell(kind) for name, kind in names.items()}
        self.outputs = outputs or {}

    def key(self, name):
        return name

    def fco_user(self, name):
        return None

    def di_driver(self, name):
        return None

    def output(self, name):
        return self.outputs.get(name)


LANE = "u_core.reference_stream[3].searched_stream[2].lane.u_lane.pick_LUT4_Z"
PART = "u_core.u_masks.stream_part[4].quad[1].mask[0].pick_id_TRELLIS_FF_Q"
ORDER = "u_core.u_order.slot_TRELLIS_FF_Q"
SHELL = "u_timebase.tick_TRELLIS_FF_Q"
MERGE = "u_core.merging.u_merge.held_TRELLIS_FF_Q"
WINDOW = "u_core.window_d2_TRELLIS_FF_Q_99"
HALF = "u_core.half_window_TRELLIS_FF_Q_11"


def test_stripes_tile_the_core_band():
    x0, y0, x1, y1 = floorplan.CORE_RECT
    columns = []
    for stream in range(floorplan.STREAM_STRIPES):
        left, top, right, bottom = floorplan.stripe_rect(stream)
        assert (top, bottom) == (y0, y1)
        columns.extend(range(left, right + 1))
    assert columns == list(range(x0, x1 + 1))


def test_stripes_hold_a_fifth_of_the_band_each():
    band = floorplan.region_tiles()[floorplan.CORE_REGION]
    for stream in range(floorplan.STREAM_STRIPES):
        tiles = floorplan.slice_tiles(*floorplan.stripe_rect(stream))
        assert abs(tiles - band / floorplan.STREAM_STRIPES) <= band * 0.03


def test_stream_of_names():
    assert floorplan.stream_of(LANE) == 2
    assert floorplan.stream_of(PART) == 4
    assert floorplan.stream_of("u_core.u_config.require_st[1]_TRELLIS_FF_Q_5") == 1
    assert floorplan.stream_of("u_core.u_config.forbid_st[0]_TRELLIS_FF_Q") == 0
    # condition groups start at group 6, four groups per stream
    assert floorplan.stream_of("u_core.u_config.g_group[6].data_TRELLIS_FF_Q") == 0
    assert floorplan.stream_of("u_core.u_config.g_group[13].g_condition.g_mask[1].forbid_in") == 1
    assert floorplan.stream_of("u_core.u_config.g_group[25].hit_TRELLIS_FF_Q") == 4
    assert floorplan.stream_of("u_core.u_config.g_group[5].g_common.g_mask[0].factor_in") is None
    assert floorplan.stream_of(ORDER) is None
    assert floorplan.stream_of(SHELL) is None


def test_window_registers_take_their_stream_from_the_output():
    assert floorplan.window_stream(WINDOW, "u_core.window_d2[457]") == 3
    assert floorplan.window_stream(WINDOW, "u_core.window_d2[0]") == 0
    assert floorplan.window_stream(HALF, "u_core.half_window[39]") == 4
    assert floorplan.window_stream(WINDOW, None) is None
    assert floorplan.window_stream(LANE, "u_core.window_d2[457]") is None


def test_b_core_cells_go_to_their_stripes():
    netlist = FakeNetlist({LANE: "TRELLIS_COMB", PART: "TRELLIS_FF", ORDER: "TRELLIS_FF",
                           SHELL: "TRELLIS_FF", MERGE: "TRELLIS_FF", WINDOW: "TRELLIS_FF"},
                          {WINDOW: "u_core.window_d2[310]"})
    regions, _ = floorplan.assign_regions(netlist)
    assert regions[LANE] == floorplan.stripe_region(2)
    assert regions[PART] == floorplan.stripe_region(4)
    assert regions[WINDOW] == floorplan.stripe_region(2)
    assert regions[ORDER] == floorplan.CORE_REGION
    assert regions[MERGE] == floorplan.CORE_REGION
    assert regions[SHELL] == floorplan.SHELL_REGION


def test_a_core_keeps_the_whole_band():
    netlist = FakeNetlist({LANE: "TRELLIS_COMB", PART: "TRELLIS_FF", ORDER: "TRELLIS_FF",
                           SHELL: "TRELLIS_FF"})
    regions, _ = floorplan.assign_regions(netlist)
    assert regions[LANE] == floorplan.CORE_REGION
    assert regions[PART] == floorplan.CORE_REGION
    assert regions[SHELL] == floorplan.SHELL_REGION


def test_fill_table_counts_stripes_inside_the_band():
    netlist = FakeNetlist({LANE: "TRELLIS_COMB", PART: "TRELLIS_FF", ORDER: "TRELLIS_FF",
                           SHELL: "TRELLIS_FF", MERGE: "TRELLIS_FF"})
    regions, _ = floorplan.assign_regions(netlist)
    rows = {row[0]: row for row in floorplan.fill_table(netlist, regions)}
    assert rows[floorplan.CORE_REGION][2:4] == (1, 3)
    assert rows[floorplan.stripe_region(2)][2:4] == (1, 0)
    assert rows[floorplan.stripe_region(4)][2:4] == (0, 1)
    assert rows[floorplan.SHELL_REGION][2:4] == (0, 1)


STORE_WINDOW = "g_stream[3].u_store.window_TRELLIS_FF_Q_7"
TOP_WINDOW = "window_TRELLIS_FF_Q_12"


def test_shell_window_registers_take_their_stream_from_the_output():
    assert floorplan.shell_window_stream(STORE_WINDOW, "g_stream[3].u_store.window[149]") == 3
    assert floorplan.shell_window_stream(TOP_WINDOW, "window[600]") == 4
    assert floorplan.shell_window_stream(TOP_WINDOW, "window_valid[0]") is None
    assert floorplan.shell_window_stream(SHELL, "u_timebase.tick") is None


def test_shell_window_regions_sit_above_their_stripes():
    for stream in range(floorplan.STREAM_STRIPES):
        left, top, right, bottom = floorplan.shell_window_rect(stream)
        assert (left, right) == (floorplan.stripe_rect(stream)[0], floorplan.stripe_rect(stream)[2])
        assert floorplan.CORE_RECT[3] < top <= bottom <= floorplan.SHELL_RECT[3]


def test_shell_window_registers_go_to_their_strips_only_when_asked(monkeypatch):
    names = {STORE_WINDOW: "TRELLIS_FF", TOP_WINDOW: "TRELLIS_FF", SHELL: "TRELLIS_FF"}
    outputs = {STORE_WINDOW: "g_stream[3].u_store.window[5]", TOP_WINDOW: "window[160]"}
    monkeypatch.delenv("L0TP_SHELL_WINDOWS", raising=False)
    regions, _ = floorplan.assign_regions(FakeNetlist(names, outputs))
    assert set(regions.values()) == {floorplan.SHELL_REGION}
    monkeypatch.setenv("L0TP_SHELL_WINDOWS", "1")
    netlist = FakeNetlist(names, outputs)
    regions, _ = floorplan.assign_regions(netlist)
    assert regions[STORE_WINDOW] == floorplan.shell_window_region(3)
    assert regions[TOP_WINDOW] == floorplan.shell_window_region(1)
    assert regions[SHELL] == floorplan.SHELL_REGION
    rows = {row[0]: row for row in floorplan.fill_table(netlist, regions)}
    assert rows[floorplan.SHELL_REGION][3] == 3
    assert rows[floorplan.shell_window_region(3)][3] == 1
