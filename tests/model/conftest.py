# Model test setup

import os
import sys
from pathlib import Path

import pytest

# Keep bytecode out of the source tree, because model/ is shared with other work.
sys.dont_write_bytecode = True

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(Path(__file__).resolve().parent))

# plant one known bug in the model, for the mutant run only
if os.environ.get("L0TP_MUTANT"):
    import mutants
    mutants.plant(os.environ["L0TP_MUTANT"])


@pytest.fixture(scope="session")
def build_dir():
    path = ROOT / "build" / "modeltest"
    path.mkdir(parents=True, exist_ok=True)
    return path
