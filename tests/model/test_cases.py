"""The committed case files are exactly what the generator writes."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)], check=True,
                   capture_output=True)
    committed = sorted(path.relative_to(ROOT / "tests" / "cases") for path in (ROOT / "tests" / "cases").rglob("*.hex"))
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert committed == generated
    for name in generated:
        assert (tmp_path / name).read_text() == (ROOT / "tests" / "cases" / name).read_text(), name
