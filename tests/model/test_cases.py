"""The committed case files are exactly what the generator writes."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def check_generated(folder, tmp_path, *options):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path), *options],
                   check=True, capture_output=True)
    committed = sorted(path.relative_to(folder) for path in folder.rglob("*.hex"))
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert generated
    assert committed == generated
    for name in generated:
        assert (tmp_path / name).read_text() == (folder / name).read_text(), name


def test_case_files_are_current(tmp_path):
    check_generated(ROOT / "tests" / "cases", tmp_path)


def test_revision_2_case_files_are_current(tmp_path):
    check_generated(ROOT / "eco" / "version2" / "cases", tmp_path, "--revision", "2")
