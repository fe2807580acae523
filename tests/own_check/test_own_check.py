"""Own-check wrapper against stand-in checks"""

import subprocess
import sys
from pathlib import Path

import pytest

WRAPPER = Path(__file__).resolve().parents[2] / "scripts" / "own_check.py"
FUNC = "FAIL: func SS: pclk insertion 383.4 ps over 350 ps"
CAPTURE = "FAIL: capture SS: pclk insertion 383.4 ps over 350 ps"
ROW = ("clock_tree  [func SS: pclk insertion 383.4 ps over 350 ps] "
       "[capture SS: pclk insertion 383.4 ps over 350 ps] pclk misses insertion at SS\n")
CASES = {
    "listed misses": (ROW, [FUNC, CAPTURE.replace("383.4", "380.0")], 1, "OPEN"),
    "unlisted skew and SRAM pins": (ROW, [FUNC, CAPTURE, "FAIL: func SS lclk skew 95.0 ps over 80 ps",
                                          "FAIL: func SS: 18 SRAM clock pins, 0 on pclk"], 1, "FAIL"),
    "worse figure": (ROW, [FUNC.replace("383.4", "383.5"), CAPTURE], 1, "FAIL"),
    "changed limit": (ROW, [FUNC.replace("350", "360"), CAPTURE], 1, "FAIL"),
    "listed item passes": (ROW, [FUNC], 1, "FAIL"),
    "pass with a row": (ROW, ["check: done"], 0, "FAIL"),
    "pass without a row": ("", ["check: done"], 0, "PASS"),
    "key not listed": ("", [FUNC], 1, "FAIL"),
    "row without items": ("clock_tree  pclk misses insertion\n", [FUNC], 1, "FAIL"),
    "exit 1 without a failure line": (ROW, ["check: openroad not found"], 1, "FAIL"),
    "exit 2": (ROW, [FUNC, CAPTURE], 2, "FAIL"),
    "crash": (ROW, [FUNC, CAPTURE, "Traceback (most recent call last):"], 1, "FAIL"),
    "named failure line": ("clock_tree  [4 of 4: a b c d] every case fails\n",
                           ["RESET CASES FAIL 4 of 4: a b c d"], 1, "OPEN"),
    "named failure line, other count": ("clock_tree  [4 of 4: a b c d] every case fails\n",
                                        ["RESET CASES FAIL 4 of 5: a b c d"], 1, "FAIL"),
}


@pytest.mark.parametrize("case", CASES)
def test_verdict(tmp_path, case):
    pending, lines, status, verdict = CASES[case]
    path = tmp_path / "pending"
    path.write_text(pending)
    script = "".join(f"print({line!r})\n" for line in lines) + f"raise SystemExit({status})\n"
    result = subprocess.run([sys.executable, str(WRAPPER), "--pending", str(path), "clock_tree",
                             sys.executable, "-c", script], capture_output=True, text=True)
    last = result.stdout.splitlines()[-1]
    assert last.startswith(f"own_check: {verdict} clock_tree")
    assert result.returncode == (1 if verdict == "FAIL" else 0)
