"""Packing check of flow/pack_check.py on utilisation sections."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "flow"))
import pack_check  # noqa: E402


def log(comb=42879, extra=""):
    rows = [("TRELLIS_IO", 130, 365), ("DCCA", 10, 56), ("DP16KD", 106, 208), ("EHXPLLL", 2, 4),
            ("TRELLIS_FF", 43842, 83640), ("TRELLIS_COMB", comb, 83640), ("TRELLIS_RAMW", 424, 10455)]
    body = "\n".join(f"Info: \t{name:>20}: {used:7d}/{total:7d}    {100 * used // total}%" for name, used, total in rows)
    return f"Info: Packing IOs..\nInfo: Device utilisation:\n{body}\n{extra}\nInfo: Program finished normally.\n"


def test_design_that_fits_passes():
    rows, problems = pack_check.check(log())
    assert problems == []
    assert rows["TRELLIS_COMB"] == (42879, 83640)


def test_overfull_resource_fails():
    rows, problems = pack_check.check(log(comb=90000))
    assert problems == ["TRELLIS_COMB needs 90000 of 83640"]


def test_missing_section_fails():
    rows, problems = pack_check.check("Info: Packing IOs..\nInfo: Program finished normally.\n")
    assert problems == ["the log has no device utilisation section"]


def test_unparsed_line_fails():
    text = log().replace("Info: \t        TRELLIS_RAMW", "Info: \t        TRELLIS RAMW")
    rows, problems = pack_check.check(text)
    assert problems and problems[0].startswith("unparsed utilisation line")


def test_unfinished_run_fails():
    rows, problems = pack_check.check(log().replace("Info: Program finished normally.\n", ""))
    assert problems == ["nextpnr did not finish normally"]


def test_missing_resource_fails():
    rows, problems = pack_check.check(log().replace("EHXPLLL", "EHXPLLX"))
    assert "EHXPLLL is missing from the utilisation" in problems
