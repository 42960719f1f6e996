# Tests of the project's own checks on bad inputs

import pathlib
import subprocess
import sys

import cell_shares

SCRIPTS = pathlib.Path(__file__).resolve().parent

NETLIST = """
module block (clk, d, q);
 ICGx1_ASAP7_75t_R u_gate (.ENA(enable), .GCLK(gated), .SE(scan), .CLK(clk));
 BUFx2_ASAP7_75t_SL u_buffer (.A(gated), .Y(gated_buffered));
 SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gated_buffered), .D(d), .QN(q0), .SE(scan), .SI(si));
 SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(d), .QN(q1), .SE(scan), .SI(si));
 NAND2xp5_ASAP7_75t_SL u_nand (.A(q0), .B(q1), .Y(q));
endmodule
"""


def test_shares_of_a_small_netlist():
    figures = cell_shares.shares(cell_shares.read_netlist(NETLIST))
    assert figures == {"cells": 5, "slvt": 2, "flops": 2, "gated": 1}


def run(tmp_path, *words):
    return subprocess.run([sys.executable, *words], cwd=tmp_path, capture_output=True, text=True)


def test_cell_shares_fails_on_an_ungated_flop(tmp_path):
    (tmp_path / "block.v").write_text(NETLIST)
    result = run(tmp_path, str(SCRIPTS / "cell_shares.py"), "block.v", "--max-slvt-pct", "50")
    assert result.returncode == 1
    assert "FAIL  1 of 2 flops behind a clock gate" in result.stdout


def test_cell_shares_fails_on_too_many_slvt_cells(tmp_path):
    (tmp_path / "block.v").write_text(NETLIST)
    result = run(tmp_path, str(SCRIPTS / "cell_shares.py"), "block.v", "--min-gated-pct", "50")
    assert result.returncode == 1
    assert "FAIL  SLVT 2 of 5 cells" in result.stdout


def test_cell_shares_takes_a_pending_row_and_refuses_a_stale_one(tmp_path):
    (tmp_path / "block.v").write_text(NETLIST)
    (tmp_path / "pending").write_text("cell_shares_block_gated  one flop still runs free\ncell_shares_block_slvt  stale\n")
    result = run(tmp_path, str(SCRIPTS / "cell_shares.py"), "block.v", "--key", "block", "--pending", "pending",
                 "--max-slvt-pct", "50")
    assert "open  1 of 2 flops" in result.stdout
    assert "is still pending: remove the row" in result.stdout
    assert result.returncode == 1


INFERRED = """
module block (clk, d, q);
 ICGx2_ASAP7_75t_R clockgate$_7 (.ENA(enable), .GCLK(gated), .SE(scan), .CLK(clk));
 DFFHQNx1_ASAP7_75t_R \\u_unit.data[0]$_DFFE_PP_  (.CLK(gated), .D(d), .QN(q0));
 DFFHQNx1_ASAP7_75t_R \\u_unit.data[1]$_DFFE_PP_  (.CLK(gated), .D(d), .QN(q1));
 DFFHQNx1_ASAP7_75t_R \\u_unit.count[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(q2));
endmodule
"""


def test_cell_shares_follows_an_inferred_gate_and_lists_free_flops(tmp_path):
    (tmp_path / "block.v").write_text(INFERRED)
    result = run(tmp_path, str(SCRIPTS / "cell_shares.py"), "block.v", "--min-gated-pct", "60", "--list", "2")
    assert "2 of 3 flops behind a clock gate" in result.stdout
    assert "       1        1  u_unit.count" in result.stdout
    assert "u_unit.data" not in result.stdout
    assert result.returncode == 0


def test_check_timing_fails_on_a_missed_setup(tmp_path):
    (tmp_path / "build" / "syrk_tile").mkdir(parents=True)
    (tmp_path / "build" / "syrk_tile" / "place.log").write_text("timing place: wns_ps -3.5 tns_ps -9.0 hold_ps 12.0\n")
    result = run(tmp_path, str(SCRIPTS / "check_timing.py"), "syrk_tile", "--pending", "none")
    assert result.returncode == 1
    assert "FAIL  setup slack -3.5 ps" in result.stdout


def test_check_timing_fails_without_figures(tmp_path):
    (tmp_path / "build" / "syrk_tile").mkdir(parents=True)
    (tmp_path / "build" / "syrk_tile" / "place.log").write_text("placement ended early\n")
    result = run(tmp_path, str(SCRIPTS / "check_timing.py"), "syrk_tile")
    assert result.returncode == 1
    assert "no 'timing place:' line" in result.stdout


def test_check_timing_reads_the_final_stage_from_the_eco_log(tmp_path):
    (tmp_path / "build" / "syrk_top").mkdir(parents=True)
    (tmp_path / "build" / "syrk_top" / "eco.log").write_text(
        "timing route: wns_ps 0.0 tns_ps 0.0 hold_ps 1.0\ntiming final: wns_ps 0.0 tns_ps 0.0 hold_ps -2.5\n")
    result = run(tmp_path, str(SCRIPTS / "check_timing.py"), "syrk_top", "--stage", "final",
                 "--log", "build/syrk_top/eco.log", "--pending", "none")
    assert result.returncode == 1
    assert "FAIL  hold slack -2.5 ps" in result.stdout
