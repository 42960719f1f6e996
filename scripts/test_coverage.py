# Coverage report on small inputs
import pathlib
import subprocess
import sys

SCRIPT = pathlib.Path(__file__).resolve().parent / "coverage.py"

SOURCE = """module small (input logic clk, input logic a, output logic q);
  always_ff @(posedge clk) begin
    if (a)
      q <= 1'b1;
    else
      q <= 1'b0;
  end
endmodule
"""


def point(line, kind, comment, lines, count, column=1):
    fields = {"f": "rtl/small.sv", "l": str(line), "n": str(column), "t": kind,
              "page": f"v_{kind}/small", "o": comment, "S": lines, "h": "tb.dut"}
    text = "".join(f"\x01{key}\x02{value}" for key, value in fields.items())
    return f"C '{text}' {count}\n"


def make_inputs(tmp_path, else_count, exclusions):
    (tmp_path / "rtl").mkdir()
    (tmp_path / "rtl" / "small.sv").write_text(SOURCE)
    merged = tmp_path / "merged.dat"
    merged.write_text("# SystemC::Coverage-3\n"
                      + point(2, "line", "block", "2", 10)
                      + point(3, "branch", "if", "3-4", 4)
                      + point(3, "branch", "else", "5-6", else_count, column=2)
                      + point(4, "line", "if", "4", 4)
                      + point(6, "line", "else", "6", else_count))
    listed = tmp_path / "exclusions.txt"
    listed.write_text(exclusions)
    return merged, listed


def report(tmp_path, merged, listed):
    print(f"reporting on {merged} with {listed}")
    return subprocess.run([sys.executable, str(SCRIPT), "--report-only", str(merged), "--exclusions", str(listed),
                           "--root", str(tmp_path), "--out", str(tmp_path / "out")],
                          capture_output=True, text=True)


def test_full_coverage_passes(tmp_path):
    merged, listed = make_inputs(tmp_path, 3, "")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 0, result.stdout
    assert "100.0%" in result.stdout


def test_missed_else_fails_threshold(tmp_path):
    merged, listed = make_inputs(tmp_path, 0, "")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 1
    assert "under 90%" in result.stdout


def test_exclusion_restores_figure(tmp_path):
    merged, listed = make_inputs(tmp_path, 0, "rtl/small.sv:5-6 the else arm is the point of this test\n")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 0, result.stdout


def test_exclusion_past_end_of_file_fails(tmp_path):
    merged, listed = make_inputs(tmp_path, 3, "rtl/small.sv:40 no such line\n")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 1
    assert "outside rtl/small.sv" in result.stdout


def test_exclusion_without_point_fails(tmp_path):
    merged, listed = make_inputs(tmp_path, 3, "rtl/small.sv:1 the module line holds no point\n")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 1
    assert "holds no coverage point" in result.stdout


def test_exclusion_without_reason_fails(tmp_path):
    merged, listed = make_inputs(tmp_path, 3, "rtl/small.sv:6\n")
    result = report(tmp_path, merged, listed)
    assert result.returncode == 1
    assert "expected 'FILE:LINE[-LINE]" in result.stdout


def test_exclusion_follows_its_text(tmp_path):
    merged, listed = make_inputs(tmp_path, 0, 'rtl/small.sv:4-5 "else" the else arm, listed one line early\n')
    result = report(tmp_path, merged, listed)
    assert result.returncode == 0, result.stdout
    assert "from line 4 to 5" in result.stdout


def test_exclusion_with_lost_text_fails(tmp_path):
    merged, listed = make_inputs(tmp_path, 0, 'rtl/small.sv:5-6 "default:" text that the file lacks\n')
    result = report(tmp_path, merged, listed)
    assert result.returncode == 1
    assert "0 lines with 'default:'" in result.stdout


def test_unparsed_line_fails(tmp_path):
    merged, listed = make_inputs(tmp_path, 3, "")
    merged.write_text(merged.read_text() + "C 'broken\n")
    result = report(tmp_path, merged, listed)
    assert result.returncode != 0
