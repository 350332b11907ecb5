"""Stall decision of flow/pnr_race.py on router2 progress lines."""

import os
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import pnr_race  # noqa: E402


def progress(pairs):
    return "\n".join("Info:     iter=%d wires=980000 overused=%d overuse=%d archfail=NA" % (i, o, o + 5)
                     for i, o in pairs)


def test_placing_until_the_router_reports():
    assert pnr_race.verdict("Info: Running main analytical placer\n", 20, 1000) == "placing"


def test_converging_run_keeps_going():
    log = progress([(5, 8484), (10, 1837), (15, 403), (20, 158), (25, 62)])
    assert pnr_race.verdict(log, 20, 1000) == "routing"


def test_high_overuse_before_the_bound_iteration_keeps_going():
    log = progress([(5, 13872), (9, 7853)])
    assert pnr_race.verdict(log, 20, 1000) == "routing"


def test_stalled_run_is_stopped():
    log = progress([(5, 12278), (10, 4952), (15, 3458), (20, 3393)])
    assert pnr_race.verdict(log, 20, 1000) == "stalled"


def test_last_line_decides():
    log = progress([(20, 3393), (21, 900)])
    assert pnr_race.verdict(log, 20, 1000) == "routing"


def test_unparsed_progress_line_fails():
    log = progress([(5, 8484)]) + "\nInfo:     iter=6 wires=9 overused=many"
    with pytest.raises(ValueError):
        pnr_race.verdict(log, 20, 1000)
