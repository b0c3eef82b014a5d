"""The control repair's case files are exactly what the generator writes with --repair, and nothing else."""

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
FOLDER = ROOT / "repair" / "cases"


def test_repair_case_files_are_current(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--repair", "--out", str(tmp_path)],
                   check=True, capture_output=True)
    committed = sorted(path.relative_to(FOLDER) for path in FOLDER.rglob("*.hex"))
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*.hex"))
    assert {path.parent.name for path in generated} == {"stop_cut", "reset_settings"}
    assert committed == generated
    for name in generated:
        assert (tmp_path / name).read_text() == (FOLDER / name).read_text(), name


def test_repair_cases_stay_out_of_the_other_folders(tmp_path):
    result = subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path),
                             "stop_cut"], capture_output=True, text=True)
    assert result.returncode != 0
    assert "--repair" in result.stderr
    assert not any(tmp_path.iterdir())
