# Tests of the netlist power check

import json

import pytest

import power_gates
import saif_window

EARLY = """(SAIFILE
(SAIFVERSION "2.0")
(DIRECTION "backward")
(DESIGN )
(PROGRAM_NAME "bench")
(DIVIDER / )
(TIMESCALE 1 ps)
(DURATION 5000)
(INSTANCE syrk_tb
(INSTANCE dut
(NET
(clk (T0 2500) (T1 2500) (TX 0) (TC 14))
(_000001_ (T0 5000) (T1 0) (TX 0) (TC 0))
)
(INSTANCE u_tile2
(NET
(clk (T0 5000) (T1 0) (TX 0) (TC 0))
)
)
(INSTANCE u_sched\\.lane_read\\[2\\]\\$_DFFE_PP_
(NET
(QN (T0 0) (T1 5000) (TX 0) (TC 0))
)
)
)
)
)
"""

LATE = EARLY.replace("(DURATION 5000)", "(DURATION 2000)") \
    .replace("(clk (T0 2500) (T1 2500) (TX 0) (TC 14))", "(clk (T0 1000) (T1 1000) (TX 0) (TC 4))") \
    .replace("(_000001_ (T0 5000) (T1 0) (TX 0) (TC 0))", "(_000001_ (T0 2000) (T1 0) (TX 0) (TC 0))") \
    .replace("(clk (T0 5000) (T1 0) (TX 0) (TC 0))", "(clk (T0 2000) (T1 0) (TX 0) (TC 0))") \
    .replace("(QN (T0 0) (T1 5000) (TX 0) (TC 0))", "(QN (T0 0) (T1 2000) (TX 0) (TC 0))")

LOG = """test quarter, clk period 0.714 ns, seed 1, cases from tests/cases
FIGURE window_start_ns 1760.9
FIGURE window_end_ns 40064.8
41534.483 ns: 768 operand beats sent, 1024 result beats checked, 0 mismatches
BENCH PASS
ENABLE fakeram_256x64 syrk_tb.dut.u_banks.g_a[0].u_ram.u_macro.u_enable_count high 6743 unknown 0 cycles 53647
ENABLE fakeregfile_64x64 syrk_tb.dut.u_mirror.g_buffer[1].u_buffer.u_macro.u_enable_count high 1952 unknown 0 cycles 53647
"""

REPORT = {
    "Sequential": {"internal": 1.1e-02, "switching": 2.5e-03, "leakage": 6.4e-06, "total": 1.37e-02},
    "Combinational": {"internal": 1.8e-02, "switching": 1.5e-02, "leakage": 1.3e-05, "total": 3.31e-02},
    "Clock": {"internal": 6.7e-04, "switching": 1.3e-03, "leakage": 6.8e-06, "total": 2.0e-03},
    "Macro": {"internal": 4.0e-03, "switching": 0.0, "leakage": 1.0e-04, "total": 4.1e-03},
    "Pad": {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0},
    "Total": {"internal": 3.4e-02, "switching": 1.9e-02, "leakage": 1.3e-04, "total": 5.29e-02},
}


def write(tmp_path, name, text):
    path = tmp_path / name
    path.write_text(text)
    return path


def enables(kind_counts, high=10, cycles=100):
    rows = {}
    for kind, count in kind_counts.items():
        for index in range(count):
            rows[f"{kind}_{index}"] = {"kind": kind, "high": high, "unknown": 0, "cycles": cycles}
    return rows


# Window dumps

def test_window_is_the_difference_of_the_two_dumps(tmp_path):
    early = write(tmp_path, "early.saif", EARLY)
    late = write(tmp_path, "late.saif", LATE)
    stats = saif_window.subtract(early, late, tmp_path / "window.saif", 3000.0)
    assert stats == {"nets": 4, "toggles": 10, "duration": 3000}
    header, nets = saif_window.read_saif(tmp_path / "window.saif")
    assert header["DURATION"] == "3000"
    assert nets[("syrk_tb/dut", "clk")] == {"T0": 1500, "T1": 1500, "TX": 0, "TC": 10}
    assert nets[("syrk_tb/dut/u_sched.lane_read[2]$_DFFE_PP_", "QN")]["T1"] == 3000


def test_window_of_another_length_is_refused(tmp_path):
    early = write(tmp_path, "early.saif", EARLY)
    late = write(tmp_path, "late.saif", LATE)
    with pytest.raises(saif_window.SaifError, match="not the window's 2500 ps"):
        saif_window.subtract(early, late, tmp_path / "window.saif", 2500.0)


def test_count_that_falls_between_the_dumps_is_refused(tmp_path):
    early = write(tmp_path, "early.saif", EARLY)
    late = write(tmp_path, "late.saif", LATE.replace("(TC 4))", "(TC 40))"))
    with pytest.raises(saif_window.SaifError, match="TC of clk falls from 14 to 40"):
        saif_window.subtract(early, late, tmp_path / "window.saif", 3000.0)


def test_dumps_of_different_designs_are_refused(tmp_path):
    early = write(tmp_path, "early.saif", EARLY)
    late = write(tmp_path, "late.saif", LATE.replace("(_000001_ ", "(_000002_ "))
    with pytest.raises(saif_window.SaifError, match="pairs with _000002_"):
        saif_window.subtract(early, late, tmp_path / "window.saif", 3000.0)


def test_dump_cut_short_is_refused(tmp_path):
    early = write(tmp_path, "early.saif", EARLY)
    late = write(tmp_path, "late.saif", LATE[:LATE.index("(INSTANCE u_tile2")])
    with pytest.raises(saif_window.SaifError, match="differ in length"):
        saif_window.subtract(early, late, tmp_path / "window.saif", 3000.0)


def test_unparsed_saif_line_is_refused(tmp_path):
    path = write(tmp_path, "window.saif", EARLY.replace("(TC 14))", "(TC many))"))
    with pytest.raises(saif_window.SaifError, match="unparsed SAIF line"):
        saif_window.read_saif(path)


# Bench runs

def test_passing_run_gives_its_window_and_enables(tmp_path):
    window, rows = power_gates.bench_result(write(tmp_path, "run.log", LOG), 0)
    assert window == (1760.9, 40064.8)
    assert rows["u_banks.g_a[0].u_ram.u_macro"] == {"kind": "fakeram_256x64", "high": 6743, "unknown": 0,
                                                    "cycles": 53647}


@pytest.mark.parametrize("text, status", [
    (LOG.replace("BENCH PASS", "BENCH FAIL"), 1),
    (LOG.replace("BENCH PASS\n", ""), 124),
    (LOG, 124),
    (LOG.replace("41534.483 ns:", "ERROR 41534.483 ns:"), 0),
    (LOG.replace("FIGURE window_end_ns 40064.8\n", ""), 0),
])
def test_failed_or_unfinished_run_is_an_error(tmp_path, text, status):
    with pytest.raises(power_gates.PowerError):
        power_gates.bench_result(write(tmp_path, "run.log", text), status)


def test_missing_log_is_an_error(tmp_path):
    with pytest.raises(power_gates.PowerError, match="no log"):
        power_gates.bench_result(tmp_path / "run.log", 0)


# Chip enables

def test_sram_power_weights_each_macro_by_its_enabled_cycles():
    rows = {"a": {"kind": "fakeram_256x64", "high": 25, "unknown": 0, "cycles": 100},
            "b": {"kind": "fakeregfile_128x64", "high": 100, "unknown": 0, "cycles": 100},
            "c": {"kind": "fakeregfile_64x64", "high": 0, "unknown": 0, "cycles": 100}}
    assert power_gates.sram_power_mw(rows) == pytest.approx(3.0 * 0.25 + 0.2 * 0.75 + 2.0 + 0.2)


def test_enable_counts_need_every_macro_and_agreeing_runs():
    rows = enables(power_gates.SRAM_COUNT)
    assert power_gates.enable_table("quarter", rows, rows) is rows
    with pytest.raises(power_gates.PowerError, match="different chip enables"):
        power_gates.enable_table("quarter", rows, enables(power_gates.SRAM_COUNT, high=11))
    short = dict(power_gates.SRAM_COUNT, fakeregfile_64x64=1)
    with pytest.raises(power_gates.PowerError, match="expected"):
        power_gates.enable_table("quarter", enables(short), enables(short))


def test_unknown_chip_enable_is_an_error():
    rows = enables(power_gates.SRAM_COUNT)
    rows["fakeram_256x64_3"]["unknown"] = 2
    with pytest.raises(power_gates.PowerError, match="unknown chip enable"):
        power_gates.enable_table("quarter", rows, rows)


def tile_nets(request_high=0, clocked_tile=None):
    nets = {}
    for tile in range(8):
        nets[(f"syrk_tb/dut/u_tile{tile}", "clk")] = {"T0": 50, "T1": 50, "TX": 0, "TC": 40 if tile == clocked_tile else 0}
    for kind in ("lane_read", "row_read"):
        for tile in range(8):
            high = request_high if tile == 5 and kind == "row_read" else 0
            nets[(f"syrk_tb/dut/u_sched.{kind}[{tile}]$_DFFE_PP_", "QN")] = {"T0": high, "T1": 100 - high, "TX": 0, "TC": 0}
    return nets


def test_quarter_enables_pass_when_inactive_tiles_stay_quiet(capsys):
    clocks, requests = power_gates.tile_activity(tile_nets(), "quarter")
    banks, failed = power_gates.quarter_enables(enables(power_gates.SRAM_COUNT), clocks, requests, {})
    assert (banks, failed) == (24, 0)
    assert "pass  quarter enables: 24 of 24 banks and 5 of 5 register files raised" in capsys.readouterr().out


def test_read_request_from_an_inactive_tile_fails(capsys):
    clocks, requests = power_gates.tile_activity(tile_nets(request_high=3), "quarter")
    _, failed = power_gates.quarter_enables(enables(power_gates.SRAM_COUNT), clocks, requests, {})
    assert failed == 1
    assert "read requests from inactive tiles [5]" in capsys.readouterr().out


def test_clock_on_an_inactive_tile_fails(capsys):
    clocks, requests = power_gates.tile_activity(tile_nets(clocked_tile=6), "quarter")
    _, failed = power_gates.quarter_enables(enables(power_gates.SRAM_COUNT), clocks, requests, {})
    assert failed == 1
    assert "inactive tiles clocked [6]" in capsys.readouterr().out


def test_missing_request_flop_is_an_error():
    nets = tile_nets()
    del nets[("syrk_tb/dut/u_sched.lane_read[7]$_DFFE_PP_", "QN")]
    with pytest.raises(power_gates.PowerError, match="15 of the scheduler's 16"):
        power_gates.tile_activity(nets, "quarter")


# Ratios

def test_ratios_within_the_limits_pass(capsys):
    ratios, failed = power_gates.evaluate({"workload": 400.0, "quarter": 120.0, "idle": 12.0},
                                          {"workload": 40.0, "quarter": 14.0, "idle": 5.8}, {})
    assert failed == 0
    assert ratios["idle"] == pytest.approx(0.03)
    assert ratios["quarter"] == pytest.approx(134.0 / 440.0)
    assert "(standard cells alone 30.0%)" in capsys.readouterr().out


def test_workload_activity_given_as_the_idle_one_fails(capsys):
    _, failed = power_gates.evaluate({"workload": 400.0, "quarter": 120.0, "idle": 400.0},
                                     {"workload": 40.0, "quarter": 14.0, "idle": 40.0}, {})
    assert failed == 1
    assert "FAIL  idle/full standard cells 100.0% against at most 15%" in capsys.readouterr().out


def test_quarter_judged_on_the_whole_power(capsys):
    _, failed = power_gates.evaluate({"workload": 100.0, "quarter": 35.0, "idle": 10.0},
                                     {"workload": 130.0, "quarter": 130.0, "idle": 6.0}, {})
    assert failed == 1
    assert "FAIL  quarter/full whole power 71.7% against at most 40% (standard cells alone 35.0%)" \
        in capsys.readouterr().out


def test_zero_full_load_is_an_error():
    with pytest.raises(power_gates.PowerError, match="not positive"):
        power_gates.evaluate({"workload": 0.0, "quarter": 0.0, "idle": 0.0}, {"workload": 0.0, "quarter": 0.0, "idle": 0.0}, {})


# Power session outputs

def test_standard_cell_power_leaves_out_the_macros():
    watts, _ = power_gates.standard_cell_power(json.dumps(REPORT))
    assert watts == pytest.approx(5.29e-02 - 4.1e-03)


def test_power_report_without_macro_row_is_refused():
    broken = {key: value for key, value in REPORT.items() if key != "Macro"}
    with pytest.raises(power_gates.PowerError, match="unparsed power report"):
        power_gates.standard_cell_power(json.dumps(broken))


def test_annotation_counts_are_read_and_a_stray_line_refused():
    counts = power_gates.annotation_counts("Annotated 1539588 pin activities.\nsaif        1539588\nunannotated     0\n")
    assert counts == {"saif": 1539588, "unannotated": 0}
    with pytest.raises(power_gates.PowerError, match="unparsed annotation line"):
        power_gates.annotation_counts("saif 1\nunannotated 2\nWarning: pins skipped\n")


def test_physical_cells_are_dropped_from_the_netlist_copy(tmp_path):
    source = write(tmp_path, "in.v", "module m;\n FILLER_ASAP7_75t_R FILLER_0_1 ();\n"
                   " TAPCELL_ASAP7_75t_R PHY_1 ();\n BUFx2_ASAP7_75t_R b (.A(a), .Y(y));\nendmodule\n")
    assert power_gates.strip_physical(source, tmp_path / "out.v") == 2
    assert (tmp_path / "out.v").read_text() == "module m;\n BUFx2_ASAP7_75t_R b (.A(a), .Y(y));\nendmodule\n"


# Known start

CELLS = """module DFFHQNx1_ASAP7_75t_R (CLK, D, QN);
  scan_model_flop #(0) model (.CLK(CLK), .D(D), .SE(1'b0), .SI(1'b0), .QN(QN));
endmodule

module DFFASRHQNx1_ASAP7_75t_R (CLK, D, RESETN, SETN, QN);
  scan_model_reset_flop model (.CLK(CLK), .D(D), .RESETN(RESETN), .SETN(SETN), .QN(QN));
endmodule

module ICGx1_ASAP7_75t_R (CLK, ENA, SE, GCLK);
  scan_model_clock_gate model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module BUFx2_ASAP7_75t_R (A, Y);
  assign Y = A;
endmodule
"""


def small_design(tmp_path, tiles=8):
    top = [" DFFASRHQNx1_ASAP7_75t_R r (.CLK(c), .D(d), .RESETN(n), .SETN(s), .QN(q));",
           " BUFx2_ASAP7_75t_R b (.A(a), .Y(y));"]
    top += [f" syrk_tile u_tile{tile} (.clk(c));" for tile in range(tiles)]
    for kind, count in power_gates.SRAM_COUNT.items():
        top += [f" {kind} m_{kind}_{index} (.clk(c));" for index in range(count)]
    tile = [" DFFHQNx1_ASAP7_75t_R f0 (.CLK(c), .D(d), .QN(q));", " DFFHQNx1_ASAP7_75t_R f1 (.CLK(c), .D(d), .QN(q));",
            " ICGx1_ASAP7_75t_R g (.CLK(c), .ENA(e), .SE(s), .GCLK(k));"]
    return (write(tmp_path, "top.v", "module syrk_top;\n" + "\n".join(top) + "\nendmodule\n"),
            write(tmp_path, "tile.v", "module syrk_tile;\n" + "\n".join(tile) + "\nendmodule\n"),
            write(tmp_path, "cells.v", CELLS))


def test_state_elements_count_every_tile_copy(tmp_path):
    counts = power_gates.state_elements(*small_design(tmp_path))
    assert counts == {"flops": 17, "latches": 0, "clock_gates": 8, "memories": 29}


def test_state_elements_need_eight_tile_copies(tmp_path):
    with pytest.raises(power_gates.PowerError, match="7 tile copies"):
        power_gates.state_elements(*small_design(tmp_path, tiles=7))


DEPOSITED = {"flops": 17, "latches": 0, "clock_gates": 8, "memories": 29}


def test_known_start_report_that_set_everything_passes(tmp_path):
    log = write(tmp_path, "run.log", LOG + "KNOWN START seed 7 flops 17 latches 0 clock_gates 8 memories 29\n")
    power_gates.check_deposits(log, 7, DEPOSITED)


@pytest.mark.parametrize("report, seed, message", [
    ("", 7, "0 known start reports"),
    ("KNOWN START seed 8 flops 17 latches 0 clock_gates 8 memories 29\n", 7, "seed 8, not 7"),
    ("KNOWN START seed 7 flops 16 latches 0 clock_gates 8 memories 29\n", 7, "the design has"),
    ("KNOWN START seed 7 flops 17 latches 0 clock_gates 8 memories 29\n", None, "none was asked for"),
])
def test_known_start_report_that_does_not_match_is_an_error(tmp_path, report, seed, message):
    log = write(tmp_path, "run.log", LOG + report)
    with pytest.raises(power_gates.PowerError, match=message):
        power_gates.check_deposits(log, seed, DEPOSITED)


def test_unknown_nets_leave_out_the_sram_model_variables():
    unknown = {"T0": 0, "T1": 0, "TX": 100, "TC": 0}
    known = {"T0": 100, "T1": 0, "TX": 0, "TC": 0}
    nets = {
        ("syrk_tb/dut/u_banks.g_a[0].u_ram.u_macro", "sensed[3]"): unknown,
        ("syrk_tb/dut/u_banks.g_a[0].u_ram.u_macro", "rd_out[3]"): unknown,
        ("syrk_tb/dut/u_tile4/u_array.acc[3]$_DFF_P_/model", "state"): unknown,
        ("syrk_tb/dut/u_tile4/u_array.acc[3]$_DFF_P_", "QN"): unknown,
        ("syrk_tb/dut/_012345_", "Y"): unknown,
        ("syrk_tb/dut", "u_xbar.col_word[3]"): unknown,
        ("syrk_tb/dut", "u_xbar.col_word[4]"): known,
    }
    summary = power_gates.unknown_summary(nets, {"rd_out", "clk"})
    assert summary == {"nets": 6, "netlist_nets": 5, "states": 1,
                       "blocks": {"u_banks": 1, "u_tile4": 2, "top, no unit": 1, "u_xbar": 1}}


def test_unknown_nets_above_the_limit_fail(capsys):
    assert power_gates.unknown_limit({"workload": 0, "quarter": 12, "idle": 3}, 12) == 0
    assert power_gates.unknown_limit({"workload": 0, "quarter": 13, "idle": 3}, 12) == 1
    out = capsys.readouterr().out
    assert "pass  unknown netlist nets: at most 12 in a window (quarter) against at most 12" in out
    assert "fail  unknown netlist nets: at most 13 in a window (quarter) against at most 12" in out
