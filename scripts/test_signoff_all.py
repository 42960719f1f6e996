# Tests of the release sign-off sequence

import pathlib
import subprocess
import sys

import signoff_all

SCRIPTS = pathlib.Path(__file__).resolve().parent


def run(tmp_path, *words):
    return subprocess.run([sys.executable, str(SCRIPTS / "signoff_all.py"), *words, "--logs", "logs"], cwd=tmp_path,
                          capture_output=True, text=True)


def test_open_rows_are_not_passes():
    assert signoff_all.judge(0, "reading x\npass  SLVT 5%\n") == "passed"
    assert signoff_all.judge(0, "open  VDD 2.5% (ir_total_VDD: grid)\n") == "open"
    assert signoff_all.judge(0, "...\nSIGNOFF OPEN syrk_top: 27 passed; open: slack\n") == "open"
    assert signoff_all.judge(1, "SIGNOFF FAIL syrk_top (not signed off)\n") == "failed"
    assert signoff_all.judge(0, "the open items are listed\n") == "passed"


def test_failed_steps_are_counted_and_the_run_goes_on(tmp_path):
    # Neither script exists here, so both steps fail
    result = run(tmp_path, "ir-total", "shares-tile")
    assert result.returncode == 1
    assert "ir-total: python3" in result.stdout and "shares-tile: python3" in result.stdout
    assert result.stdout.count("FAILED (exit 2)") == 2
    assert result.stdout.rstrip().endswith("signoff: 0 passed, 0 open, 2 failed, 0 stubbed")
    assert (tmp_path / "logs" / "shares-tile.log").is_file()


def test_stubbed_run_never_passes(tmp_path):
    result = run(tmp_path, "signoff-tile", "signoff-top", "--stub", "signoff-tile,signoff-top")
    assert result.returncode == 1
    assert "signoff-top: STUBBED, not run" in result.stdout
    assert "0 passed, 0 open, 0 failed, 2 stubbed (a dry run" in result.stdout


def test_unknown_step_is_refused(tmp_path):
    result = run(tmp_path, "--stub", "signoff-middle")
    assert result.returncode == 2
    assert "unknown steps: signoff-middle" in result.stdout


def test_power_target_is_taken_from_the_option(tmp_path):
    result = run(tmp_path, "--list", "--power-target", "power-gates", "power-ratio")
    assert result.returncode == 0
    assert "make --no-print-directory power-gates" in result.stdout
