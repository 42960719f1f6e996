# Tests of the summed drop on small run folders

import json
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent

LOG = """[INFO PSM-0040] All shapes on net {net} are connected.
########## IR report #################
Net              : {net}
Corner           : default
Total power      : {power:.2e} W
Supply voltage   : {supply:.2e} V
Worstcase voltage: {worst_v:.2e} V
Average voltage  : {average_v:.2e} V
Average IR drop  : {average:.2e} V
Worstcase IR drop: {drop:.2e} V
Percentage drop  : {pct:.2f} %
######################################
SCRIPT FINISHED
"""


def write_run(folder, level, drops_mv, macros=()):
    """A sign-off run folder with one drop per rail and the given macro instances."""
    (folder / "ir").mkdir(parents=True)
    (folder / "power").mkdir()
    figures = {"bench_window_start_ns": 100.0, "bench_window_end_ns": 300.0, "workload_ns": 200.0, "power_mw": 20.0}
    (folder / "report.json").write_text(json.dumps({"name": level, "verdict": "PASS", "figures": figures}))
    table = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w", "u_and\tAND2x2_ASAP7_75t_R\t0\t0\t0\t1e-6"]
    watts = ['"u_and" "1e-6"']
    for name, cell, liberty_w, added_w in macros:
        table.append(f"{name}\t{cell}\t0\t0\t0\t{liberty_w}")
        watts.append(f'"{name.replace("[", chr(92) + "[").replace("]", chr(92) + "]")}" "{liberty_w + added_w}"')
    (folder / "power" / "instances.tsv").write_text("\n".join(table) + "\n")
    for net, drop_mv in zip(("VDD", "VSS"), drops_mv):
        drop = drop_mv / 1e3
        worst = 0.7 - drop if net == "VDD" else drop
        quiet = 0.7 - drop / 10 if net == "VDD" else drop / 10
        (folder / "ir" / f"{net}.log").write_text(LOG.format(
            net=net, power=0.02, supply=0.7 if net == "VDD" else 0.0, worst_v=worst, average_v=quiet,
            average=drop / 10, drop=drop, pct=100 * drop / 0.7))
        rows = ["Instance,Terminal,Layer,X location,Y location,Voltage",
                f"u_and,{net},M1,1.0,2.0,{worst:.6f}", f"FILLER_0_1,{net},M1,3.0,2.0,{quiet:.6f}"]
        (folder / "ir" / f"{net}.voltage.csv").write_text("\n".join(rows) + "\n")
        (folder / "ir" / f"{net}.tcl").write_text(f'set ::so::net "{net}"\nset ::so::watts [list {" ".join(watts)}]\n')


def run(tmp_path, *words):
    command = [sys.executable, str(SCRIPTS / "ir_total.py"), "tile", "top", "--pending", "none", *words]
    return subprocess.run(command, cwd=tmp_path, capture_output=True, text=True)


MACROS = [("u_banks.g_a[0].u_ram.u_macro", "fakeram_256x64", 0.0039, 0.003),
          ("u_tile0", "syrk_tile", 0.0, 0.02)]


def test_sum_of_both_levels_is_scaled_and_passes(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    result = run(tmp_path, "--json", "ir.json")
    assert result.returncode == 0, result.stdout
    assert "pass  VDD 1.25 x (1.250 + 12.400) mV = 17.062 mV, 2.437% of 0.7 V <= 3.0%" in result.stdout
    assert "pass  VSS 1.25 x (1.180 + 10.800) mV = 14.975 mV" in result.stdout
    assert "fakeram_256x64 x1: Liberty 3.90 mW, counted 6.90 mW (added 3.00 mW)" in result.stdout
    assert "syrk_tile x1: counted 20.00 mW, against 20.00 mW in the tile's own run" in result.stdout
    figures = json.loads((tmp_path / "ir.json").read_text())
    assert abs(figures["totals"]["VDD"]["total_mv"] - 17.0625) < 1e-6


def test_sum_over_the_limit_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (2.5, 1.0))
    write_run(tmp_path / "top", "syrk_top", (15.0, 10.0), MACROS)
    result = run(tmp_path)
    assert result.returncode == 1
    assert "FAIL  VDD 1.25 x (2.500 + 15.000) mV = 21.875 mV, 3.125%" in result.stdout
    assert "pass  VSS" in result.stdout


def test_missing_rail_report_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    (tmp_path / "top" / "ir" / "VSS.log").unlink()
    result = run(tmp_path)
    assert result.returncode == 2
    assert "FAIL  missing report top/ir/VSS.log" in result.stdout


def test_log_without_the_drop_line_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    log = tmp_path / "tile" / "ir" / "VDD.log"
    log.write_text(log.read_text().replace("Worstcase IR drop", "Worst drop"))
    result = run(tmp_path)
    assert result.returncode == 2
    assert "no line for worst_drop_v" in result.stdout


def test_unreadable_voltage_row_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    with open(tmp_path / "top" / "ir" / "VDD.voltage.csv", "a") as table:
        table.write("u_or,VDD,M1,5.0,2.0,nan?\n")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "VDD.voltage.csv:4: unreadable row" in result.stdout


def test_table_that_disagrees_with_its_log_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    with open(tmp_path / "top" / "ir" / "VSS.voltage.csv", "a") as table:
        table.write("u_or,VSS,M1,5.0,2.0,0.020000\n")
    result = run(tmp_path)
    assert result.returncode == 2
    assert "worst drop 0.020000 V in the table against 0.0108 V in the log" in result.stdout


def test_swapped_run_folders_fail(tmp_path):
    write_run(tmp_path / "tile", "syrk_top", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_tile", (12.4, 10.8))
    result = run(tmp_path)
    assert result.returncode == 2
    assert "is the run of syrk_top, not of syrk_tile" in result.stdout


def test_macro_without_a_counted_power_fails(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (1.25, 1.18))
    write_run(tmp_path / "top", "syrk_top", (12.4, 10.8), MACROS)
    script = tmp_path / "top" / "ir" / "VDD.tcl"
    script.write_text(script.read_text().replace('"u_tile0" "0.02"', ""))
    result = run(tmp_path)
    assert result.returncode == 2
    assert "no power for u_tile0" in result.stdout


def test_pending_row_turns_a_miss_open(tmp_path):
    write_run(tmp_path / "tile", "syrk_tile", (2.5, 1.0))
    write_run(tmp_path / "top", "syrk_top", (15.0, 10.0), MACROS)
    (tmp_path / "pending").write_text("ir_total_VDD  the top grid is being widened\n")
    result = run(tmp_path, "--pending", "pending")
    assert result.returncode == 0
    assert "open  VDD" in result.stdout
