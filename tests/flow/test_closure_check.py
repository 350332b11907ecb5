"""Closure verdict of flow/closure_check.py on verdict files."""

import os
import subprocess
import sys

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "..", "flow", "closure_check.py")


def run(tmp_path, lines, *extra):
    path = tmp_path / "closure.txt"
    path.write_text("".join(line + "\n" for line in lines))
    done = subprocess.run([sys.executable, SCRIPT, str(path), "--committed", "1", "--seeds", "1", "2", "3", "4",
                           *extra], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def verdicts(missed=()):
    return [f"{variant} {seed} {'not met' if (variant, seed) in missed else 'met'}"
            for variant in "AB" for seed in (1, 2, 3, 4)]


def test_every_run_met_passes(tmp_path):
    status, text = run(tmp_path, verdicts())
    assert status == 0
    assert "closure: PASS" in text


def test_committed_seed_and_one_other_pass(tmp_path):
    status, text = run(tmp_path, verdicts(missed={("B", 2), ("B", 4), ("A", 3)}))
    assert status == 0
    assert "closure: B met on seeds 1, 3, not met on 2, 4 (committed seed 1): closed" in text


def test_committed_seed_missed_fails(tmp_path):
    status, text = run(tmp_path, verdicts(missed={("B", 1)}))
    assert status == 1
    assert "closure: B met on seeds 2, 3, 4, not met on 1 (committed seed 1): not closed" in text
    assert "closure: FAIL" in text


def test_committed_seed_alone_fails(tmp_path):
    status, text = run(tmp_path, verdicts(missed={("A", 2), ("A", 3), ("A", 4)}))
    assert status == 1
    assert "A met on seeds 1, not met on 2, 3, 4" in text


def test_missing_run_fails(tmp_path):
    status, text = run(tmp_path, verdicts()[:-1])
    assert status != 0
    assert "no verdict for B seed 4" in text


def test_repeated_run_fails(tmp_path):
    status, text = run(tmp_path, verdicts() + ["A 1 met"])
    assert status != 0
    assert "reported twice" in text


def test_unparsed_line_fails(tmp_path):
    status, text = run(tmp_path, verdicts()[:-1] + ["B 4 routed"])
    assert status != 0
    assert "unparsed line 'B 4 routed'" in text


def test_missing_file_fails(tmp_path):
    done = subprocess.run([sys.executable, SCRIPT, str(tmp_path / "none.txt"), "--committed", "1", "--seeds", "1"],
                          capture_output=True, text=True)
    assert done.returncode != 0
    assert "cannot read" in done.stderr


def run_per_variant(tmp_path, lines, committed):
    path = tmp_path / "closure.txt"
    path.write_text("".join(line + "\n" for line in lines))
    done = subprocess.run([sys.executable, SCRIPT, str(path), "--committed", *committed,
                           "--seeds", "1", "2", "3", "4"], capture_output=True, text=True)
    return done.returncode, done.stdout + done.stderr


def test_committed_seed_per_variant(tmp_path):
    status, text = run_per_variant(tmp_path, verdicts(missed={("A", 1), ("B", 2)}), ["A=2", "B=1"])
    assert status == 0, text
    assert "closure: A met on seeds 2, 3, 4, not met on 1 (committed seed 2): closed" in text
    assert "closure: B met on seeds 1, 3, 4, not met on 2 (committed seed 1): closed" in text


def test_committed_seed_per_variant_missed_fails(tmp_path):
    status, text = run_per_variant(tmp_path, verdicts(missed={("A", 2)}), ["A=2", "B=1"])
    assert status == 1
    assert "A met on seeds 1, 3, 4, not met on 2 (committed seed 2): not closed" in text


def test_committed_seed_per_variant_malformed_fails(tmp_path):
    assert "no committed seed for B" in run_per_variant(tmp_path, verdicts(), ["A=2"])[1]
    assert "given twice" in run_per_variant(tmp_path, verdicts(), ["A=2", "A=1", "B=1"])[1]
    status, text = run_per_variant(tmp_path, verdicts(), ["C=2", "B=1"])
    assert status != 0 and "neither a seed nor VARIANT=SEED" in text
    status, text = run_per_variant(tmp_path, verdicts(), ["A=5", "B=1"])
    assert status != 0 and "committed seed 5 of A is not among the seeds" in text
