# Tests of the scan shift check on small netlists

import json
import os
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent
LIBRARY_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBRARIES = [
    LIBRARY_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
    LIBRARY_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz",
    LIBRARY_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
]

# Chain 0 runs on clk behind a clock gate and crosses into tck through a
# lockup latch. Chain 1 starts on a falling-edge tck flop.
NETLIST = """
module scan_block (clk, tck, test_mode, scan_en, d, scan_in, scan_out);
 input clk;
 input tck;
 input test_mode;
 input scan_en;
 input d;
 input [1:0] scan_in;
 output [1:0] scan_out;

 ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
 BUFx2_ASAP7_75t_R u_in_buffer (.A(scan_in[0]), .Y(in_0));
 SDFHx1_ASAP7_75t_R u_flop_0 (.CLK(gated), .D(d), .QN(q0), .SE(scan_en), .SI(in_0));
 SDFHx1_ASAP7_75t_R u_flop_1 (.CLK(clk), .D(q0), .QN(q1), .SE(scan_en), .SI(q0));
 DLLx1_ASAP7_75t_R scan_lockup_0_0 (.CLK(clk), .D(q1), .Q(lockup_0));
 SDFHx1_ASAP7_75t_R u_flop_2 (.CLK(tck), .D(d), .QN(scan_out[0]), .SE(scan_en), .SI(lockup_0));
 SDFLx1_ASAP7_75t_R u_flop_3 (.CLK(tck), .D(d), .QN(q3), .SE(scan_en), .SI(scan_in[1]));
 DLLx1_ASAP7_75t_R scan_lockup_1_1 (.CLK(tck), .D(q3), .Q(lockup_1));
 SDFHx1_ASAP7_75t_R u_flop_4 (.CLK(clk), .D(d), .QN(q4), .SE(scan_en), .SI(lockup_1));
 INVx1_ASAP7_75t_R u_inverter (.A(q4), .Y(q4_inverted));
 SDFHx1_ASAP7_75t_R u_flop_5 (.CLK(clk), .D(q4), .QN(scan_out[1]), .SE(scan_en), .SI(q4_inverted));
endmodule
"""

DESIGN = {"clocks": [{"port": "clk"}, {"port": "tck"}]}


def run_check(tmp_path, netlist):
    (tmp_path / "scan_block.v").write_text(netlist)
    (tmp_path / "scan_block.json").write_text(json.dumps(DESIGN))
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), "scan_block", "--netlist", "scan_block.v",
               "--design", "scan_block.json", "--work", "work", "--libs", " ".join(map(str, LIBRARIES))]
    result = subprocess.run(command, cwd=tmp_path, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def test_good_chains_shift(tmp_path):
    result = run_check(tmp_path, NETLIST)
    assert result.returncode == 0
    assert "chain 0: 3 flops, 1 lockup latches, 0 on the falling edge, inverts, delay 3 cycles" in result.stdout
    assert "chain 1: 3 flops, 1 lockup latches, 1 on the falling edge, keeps polarity, delay 2 cycles" in result.stdout
    assert "scan shift: all 2 chains passed" in result.stdout


def test_cut_chain_is_named(tmp_path):
    netlist = NETLIST.replace(".SI(q4_inverted)", ".SI(1'b0)")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 1: broken after u_flop_4" in result.stdout


def test_flops_swapped_between_chains_are_named(tmp_path):
    netlist = NETLIST.replace(".SI(q0)", ".SI(swap)").replace(".SI(lockup_1)", ".SI(q0)").replace(".SI(swap)", ".SI(lockup_1)")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 0: ends on scan_out[1], not scan_out[0]" in result.stdout


def test_clock_gate_off_scan_en_is_named(tmp_path):
    netlist = NETLIST.replace(".SE(scan_en), .GCLK(gated)", ".SE(1'b0), .GCLK(gated)")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL scan_en misses the SE pin of 1 cells, such as u_gate" in result.stdout


def test_stopped_clock_fails_the_shift(tmp_path):
    netlist = NETLIST.replace("(.CLK(clk), .ENA(1'b0)", "(.CLK(d), .ENA(1'b0)")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 0: scan_out[0] wrong" in result.stdout
    assert "FAIL chain 1" not in result.stdout


def test_unchained_flop_fails_the_count(tmp_path):
    extra = " SDFHx1_ASAP7_75t_R u_loose (.CLK(clk), .D(d), .QN(loose), .SE(scan_en), .SI(loose));\nendmodule"
    result = run_check(tmp_path, NETLIST.replace("endmodule", extra))
    assert result.returncode == 1
    assert "FAIL chains hold 6 flops, but the netlist has 7 scan flops" in result.stdout


# Chain 1 ends on a gate that test_mode opens, as at the top's scan outputs
GATED = NETLIST.replace(".QN(scan_out[1])", ".QN(q5)").replace(
    "endmodule",
    " BUFx2_ASAP7_75t_R u_mode_buffer (.A(test_mode), .Y(mode));\n"
    " AND2x2_ASAP7_75t_R scan_out_gate_1 (.A(q5), .B(mode), .Y(gated_1));\n"
    " BUFx2_ASAP7_75t_R u_out_buffer (.A(gated_1), .Y(scan_out[1]));\nendmodule")


def test_chain_through_output_gate_shifts(tmp_path):
    result = run_check(tmp_path, GATED)
    assert result.returncode == 0
    assert "chain 1: 3 flops, 1 lockup latches, 1 on the falling edge, keeps polarity, delay 2 cycles" in result.stdout
    assert "scan shift: all 2 chains passed" in result.stdout


def test_inverting_output_gate_shifts(tmp_path):
    netlist = GATED.replace("AND2x2_ASAP7_75t_R scan_out_gate_1", "NAND2xp5_ASAP7_75t_R scan_out_gate_1")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 0
    assert "chain 1: 3 flops, 1 lockup latches, 1 on the falling edge, inverts, delay 2 cycles" in result.stdout
    assert "scan shift: all 2 chains passed" in result.stdout


def test_output_gate_on_another_signal_breaks_the_chain(tmp_path):
    netlist = GATED.replace(".B(mode)", ".B(d)")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 1: broken after u_flop_5" in result.stdout


def test_output_gate_held_closed_fails_the_shift(tmp_path):
    netlist = GATED.replace("(.A(test_mode), .Y(mode))", "(.A(scan_en), .Y(mode))").replace(
        "BUFx2_ASAP7_75t_R u_mode_buffer", "INVx1_ASAP7_75t_R u_mode_buffer")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 1: broken after u_flop_5" in result.stdout


def test_chain_over_the_limit_fails(tmp_path):
    flops = []
    for index in range(601):
        source = "scan_in[0]" if index == 0 else f"long_{index - 1}"
        target = "scan_out[0]" if index == 600 else f"long_{index}"
        flops.append(f" SDFHx1_ASAP7_75t_R u_long_{index} (.CLK(clk), .D(d), .QN({target}), .SE(scan_en), .SI({source}));")
    netlist = NETLIST.replace(".QN(scan_out[0])", ".QN(old_end)").replace("(.A(scan_in[0]), .Y(in_0))", "(.A(d), .Y(in_0))")
    netlist = netlist.replace(" BUFx2_ASAP7_75t_R u_in_buffer", "\n".join(flops) + "\n BUFx2_ASAP7_75t_R u_in_buffer")
    result = run_check(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 0: 601 flops, over the limit of 600" in result.stdout


LEAF = """
module scan_leaf (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
endmodule
"""

PARENT = """
module scan_parent (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [2:0] scan_in;
 output [2:0] scan_out;

 SDFHx1_ASAP7_75t_R u_flop (.CLK(clk), .D(1'b0), .QN(scan_out[0]), .SE(scan_en), .SI(scan_in[0]));
 scan_leaf u_leaf0 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[2], scan_in[1]}), .scan_out({scan_out[2], scan_out[1]}));
endmodule
"""


def run_parent(tmp_path, netlist):
    (tmp_path / "scan_leaf.v").write_text(LEAF)
    (tmp_path / "scan_parent.v").write_text(netlist)
    (tmp_path / "scan_parent.json").write_text(json.dumps({"clocks": [{"port": "clk"}]}))
    command = [sys.executable, str(SCRIPTS / "scan_shift.py"), "scan_parent", "--netlist", "scan_parent.v",
               "--block", "scan_leaf=scan_leaf.v", "--design", "scan_parent.json", "--work", "work",
               "--libs", " ".join(map(str, LIBRARIES))]
    result = subprocess.run(command, cwd=tmp_path, capture_output=True, text=True, timeout=600)
    print(result.stdout)
    return result


def test_block_chains_pass_through(tmp_path):
    result = run_parent(tmp_path, PARENT)
    assert result.returncode == 0
    assert "chain 2: passes through u_leaf0 scan_in[1] to scan_out[2]" in result.stdout
    assert "scan shift: all 3 chains passed" in result.stdout


def test_block_chain_through_output_gate_passes(tmp_path):
    netlist = PARENT.replace("(clk, scan_en, scan_in, scan_out);", "(clk, test_mode, scan_en, scan_in, scan_out);")
    netlist = netlist.replace(" input scan_en;", " input test_mode;\n input scan_en;")
    netlist = netlist.replace("scan_out({scan_out[2], scan_out[1]})", "scan_out({leaf_out_1, scan_out[1]})")
    netlist = netlist.replace("endmodule", " AND2x2_ASAP7_75t_R u_gate (.A(leaf_out_1), .B(test_mode), .Y(scan_out[2]));\nendmodule")
    result = run_parent(tmp_path, netlist)
    assert result.returncode == 0
    assert "chain 2: passes through u_leaf0 scan_in[1] to scan_out[2]" in result.stdout
    assert "scan shift: all 3 chains passed" in result.stdout


def test_block_chain_on_the_wrong_pin_is_named(tmp_path):
    netlist = PARENT.replace(".scan_in({scan_in[2], scan_in[1]})", ".scan_in({scan_in[1], scan_in[2]})")
    result = run_parent(tmp_path, netlist)
    assert result.returncode == 1
    assert "FAIL chain 2: reaches u_leaf0 scan_in[0], which belongs to scan_in[1]" in result.stdout
