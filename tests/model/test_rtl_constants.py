"""Constants typed into the RTL, against the formulas of the specification."""

import math
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]


def test_sine_table_matches_the_formula():
    text = (ROOT / "rtl" / "sine_table.sv").read_text()
    entries = {int(index): int(value) for index, value in re.findall(r"6'd(\d+): quarter = 15'd(\d+);", text)}
    assert sorted(entries) == list(range(64))
    for index, value in entries.items():
        assert value == math.floor(16384 * math.sin(2 * math.pi * index / 256) + 0.5)
