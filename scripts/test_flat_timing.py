# Tests of the flat timing table

import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent

REPORT = """view {view} mode {mode} corner {corner} parasitic_drivers_missing 0 unloaded_inputs 66
figure setup all -22.1
worst setup -22.1 u_tile0/col_lane[1] u_tile0/g_lane[0].u_buffer.u_gate_0.u_icg/ENA
figure setup into -22.1
figure setup out 12.6
figure hold all 24.6
figure hold into 24.6
figure hold out 66.6
figure setup within 40.2
figure hold within 10.5
path setup -22.1 u_tile0/col_lane[1] u_tile0/g_lane[0].u_buffer.u_gate_0.u_icg/ENA
path hold 24.6 u_tile3/col_data[55] u_tile3/g_lane[4].u_buffer.word_0[55]$_DFF_P_/D
"""


def write_reports(folder, corners=("slow",)):
    for corner in corners:
        for mode in ("func", "shift"):
            for view in ("flat", "abstract", "tile"):
                text = REPORT.format(view=view, mode=mode, corner=corner)
                (folder / f"{view}_{mode}_{corner}.rpt").write_text(text)


def run(folder, *words):
    command = [sys.executable, str(SCRIPTS / "flat_timing.py"), str(folder), "--modes", "func shift", "--corners", "slow", *words]
    return subprocess.run(command, capture_output=True, text=True)


def test_table_of_complete_reports(tmp_path):
    write_reports(tmp_path)
    record = tmp_path / "flat_timing.rst"
    record.write_text("Flat timing\n===========\n\nNotes above.\n\n.. begin: written by scripts/flat_timing.py\n"
                      "stale figures\n.. end: written by scripts/flat_timing.py\n\nNotes below.\n")
    result = run(tmp_path, "--record", str(record))
    assert result.returncode == 0, result.stdout
    text = record.read_text()
    assert "Notes above." in text and "Notes below." in text and "stale figures" not in text
    assert "func   slow    -22.1" in text
    assert "setup    -22.1  u_tile0/col_lane[1] -> u_tile0/g_lane[0].u_buffer.u_gate_0.u_icg/ENA" in text
    assert "func  slow    setup    -22.1  u_tile0/col_lane[1]" in text


def test_missing_report_fails(tmp_path):
    write_reports(tmp_path)
    (tmp_path / "flat_shift_slow.rpt").unlink()
    result = run(tmp_path)
    assert result.returncode == 1
    assert "missing report" in result.stdout


def test_unparsed_line_fails(tmp_path):
    write_reports(tmp_path)
    path = tmp_path / "abstract_func_slow.rpt"
    path.write_text(path.read_text().replace("figure hold out 66.6", "figure hold out 66.6 ps"))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "unparsed line" in result.stdout


def test_report_without_a_figure_fails(tmp_path):
    write_reports(tmp_path)
    path = tmp_path / "tile_func_slow.rpt"
    path.write_text(path.read_text().replace("figure setup out 12.6\n", ""))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "no figure for setup out" in result.stdout


def test_drivers_without_parasitics_fail(tmp_path):
    write_reports(tmp_path)
    path = tmp_path / "flat_func_slow.rpt"
    path.write_text(path.read_text().replace("parasitic_drivers_missing 0 ", "parasitic_drivers_missing 12 "))
    result = run(tmp_path)
    assert result.returncode == 1
    assert "12 drivers without parasitics" in result.stdout
