import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"


def run_check(script, *args):
    return subprocess.run([sys.executable, str(ROOT / "checks" / script), *map(str, args)],
                          capture_output=True, text=True)


def test_slvt_share_fails_over_limit():
    result = run_check("slvt_share.py", CASES / "slvt" / "over_limit.v")
    assert result.returncode == 1
    assert "FAIL: SLVT share 60.00%" in result.stdout


def test_slvt_share_passes_within_limit():
    result = run_check("slvt_share.py", CASES / "slvt" / "within_limit.v")
    assert result.returncode == 0
    assert "FIGURE slvt_pct 25.00" in result.stdout


def test_slvt_share_fails_on_missing_or_empty_netlist(tmp_path):
    empty = tmp_path / "empty.v"
    empty.write_text("module empty;\nendmodule\n")
    assert run_check("slvt_share.py", empty).returncode == 1
    assert run_check("slvt_share.py", tmp_path / "missing.v").returncode != 0
