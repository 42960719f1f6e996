# Tests of the BIST fault judge on written logs

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import bist_faults  # noqa: E402

INSTANCE = "u_banks.g_a[2].u_ram.u_macro"
MASK = 0x4


def log(status="20000004", result="00000004", armed=1, events=1, verdict="BENCH PASS"):
    lines = ["test bist_fault, clk period 0.714 ns, seed 1, cases from tests/cases"]
    lines += [f"SRAM FAULT armed syrk_tb.dut.{INSTANCE}: stuck word 77 bit 13 value 1 aggressor 0 bit 0 alias 0"] * armed
    lines += ["169.607 ns: expecting fail bits 0x00000004"]
    lines += [f"SRAM FAULT event syrk_tb.dut.{INSTANCE}: read of word 77 returns bit 13 as 1 at 897.254 ns"] * events
    if status is not None:
        lines.append(f"3773.710 ns: BIST_STATUS 0x{status} after 4 polls")
    if result is not None:
        lines.append(f"3776.735 ns: BIST_RESULT 0x{result}")
    lines += ["3785.303 ns: 0 operand beats sent, 0 result beats checked, 0 mismatches", verdict]
    return "\n".join(lines) + "\n"


def problems(text, exit_text="0", instance=INSTANCE, mask=MASK):
    issues, _ = bist_faults.judge(text, exit_text, instance, "stuck", mask)
    return issues


def test_detected_fault_passes():
    assert problems(log()) == []


def test_pass_reported_with_a_fault_fails():
    assert any("TAP fail bits" in item for item in problems(log(status="20000000", result="00000000")))


def test_other_macro_fails():
    found = problems(log(status="20000008", result="00000008"))
    assert any("TAP fail bits" in item for item in found)
    assert any("BIST_RESULT 0x00000008" in item for item in found)


def test_tap_and_ahb_must_agree():
    assert any("BIST_RESULT" in item for item in problems(log(result="00000000")))


def test_unfinished_run_fails():
    text = log(status=None, result=None, verdict="169.607 ns: expecting fail bits 0x00000004")
    found = problems(text, exit_text="timeout")
    assert "simulation did not finish" in found
    assert "bench verdict is not BENCH PASS" in found


def test_unknown_status_fails():
    assert any("BIST_STATUS" in item for item in problems(log(status="2000000x")))


def test_status_still_running_fails():
    assert any("not done" in item for item in problems(log(status="60000004")))


def test_fault_not_armed_fails():
    assert any("instances armed" in item for item in problems(log(armed=0)))
    assert any("instances armed" in item for item in problems(log(armed=2)))


def test_fault_that_never_acts_fails():
    assert "the fault never acted" in problems(log(events=0))


def test_bench_failure_fails():
    assert "bench verdict is not BENCH PASS" in problems(log(verdict="BENCH FAIL"))


def test_simulator_error_fails():
    assert "simulator exit 1" in problems(log(), exit_text="1")


def test_fail_bits_follow_the_specification():
    assert bist_faults.fail_bit("u_banks.g_a[0].u_ram.u_macro") == 0
    assert bist_faults.fail_bit("u_banks.g_t[11].u_ram.u_macro") == 23
    assert bist_faults.fail_bit("u_fpacc.g_lane[2].u_partial.u_macro") == 26
    assert bist_faults.fail_bit("u_mirror.g_buffer[1].u_buffer.u_macro") == 28


def test_every_macro_type_has_every_class():
    detected = {(instance.split(".")[0], kind) for _, instance, kind, _, seen in bist_faults.RUNS
                if instance and seen}
    assert detected == {(unit, kind) for unit in ("u_banks", "u_fpacc", "u_mirror")
                        for kind in ("stuck", "coupling", "address")}
