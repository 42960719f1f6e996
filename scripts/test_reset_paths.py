# Tests of the reset path check on small netlists

import os
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
LIBRARY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARIES = [
    LIBRARY_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    LIBRARY_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    LIBRARY_DIR / "asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
    LIBRARY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]

# A two-stage reset synchronizer whose test-mode bypass is an OA222 with the
# consensus term, as synthesis builds it, and one flop on the synchronized
# reset. The core reset is active high.
NETLIST = """
module reset_block (clk, rst_n, test_mode, d, q);
 input clk;
 input rst_n;
 input test_mode;
 input d;
 output q;
 wire stage_0;

 TIEHIx1_ASAP7_75t_R u_tie (.H(one));
 DFFASRHQNx1_ASAP7_75t_R \\u_clkrst.u_reset.stage[0]  (.CLK(clk), .D(one), .QN(stage_0_n), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R u_stage_inverter (.A(stage_0_n), .Y(stage_0));
 DFFASRHQNx1_ASAP7_75t_R \\u_clkrst.u_reset.stage[1]  (.CLK(clk), .D(stage_0), .QN(stage_1_n), .RESETN(rst_n), .SETN(one));
 INVx1_ASAP7_75t_R u_reset_inverter (.A(rst_n), .Y(reset_raw));
 INVx1_ASAP7_75t_R u_mode_inverter (.A(test_mode), .Y(mode_n));
 OA222x2_ASAP7_75t_R u_mux (.A1(mode_n), .A2(reset_raw), .B1(test_mode), .B2(stage_1_n), .C1(reset_raw), .C2(stage_1_n), .Y(core_reset));
 INVx1_ASAP7_75t_R u_data_inverter (.A(core_reset), .Y(core_run));
 AND2x2_ASAP7_75t_R u_data_gate (.A(core_run), .B(d), .Y(next));
 DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(next), .QN(q));
endmodule
"""


def run_check(tmp_path, netlist, *options):
    (tmp_path / "reset_block.v").write_text(netlist)
    command = [sys.executable, str(SCRIPTS / "reset_paths.py"), str(tmp_path / "reset_block.v"),
               "--libs", " ".join(map(str, LIBRARIES)), "--reset", "rst_n", *options]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    print(result.stdout)
    return result


def test_consensus_term_is_blocked_by_test_mode(tmp_path):
    result = run_check(tmp_path, NETLIST, "--hold", "test_mode=0")
    assert result.returncode == 0
    assert "pass  rst_n reaches only the clears of 2 synchronizer stages" in result.stdout
    assert "stops at u_mux (OA222x2_ASAP7_75t_R)" in result.stdout


def test_bypass_reaches_the_flop(tmp_path):
    result = run_check(tmp_path, NETLIST, "--hold", "test_mode=1")
    assert result.returncode == 1
    assert "FAIL  rst_n reaches 1 other register or macro pins" in result.stdout
    assert "u_flop/D" in result.stdout


def test_free_test_mode_reaches_the_flop(tmp_path):
    result = run_check(tmp_path, NETLIST)
    assert result.returncode == 1
    assert "u_flop/D" in result.stdout


def test_unsynchronized_path_fails(tmp_path):
    netlist = NETLIST.replace(".A(core_run), .B(d)", ".A(reset_raw), .B(d)")
    result = run_check(tmp_path, netlist, "--hold", "test_mode=0")
    assert result.returncode == 1
    assert "u_flop/D" in result.stdout


def test_unknown_statement_fails(tmp_path):
    netlist = NETLIST.replace(" wire stage_0;", " wire stage_0;\n always @(posedge clk) x <= d;")
    result = run_check(tmp_path, netlist, "--hold", "test_mode=0")
    assert result.returncode == 1
    assert "FAIL  reset paths:" in result.stdout


def test_missing_reset_fails(tmp_path):
    netlist = NETLIST.replace("rst_n", "reset_n")
    result = run_check(tmp_path, netlist, "--hold", "test_mode=0")
    assert result.returncode == 1
    assert "rst_n is no input" in result.stdout
