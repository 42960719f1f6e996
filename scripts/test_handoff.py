# Tests of the hand-off views on a small tree

import hashlib
import json
import pathlib
import subprocess
import sys

SCRIPTS = pathlib.Path(__file__).resolve().parent

TOML = {
    "syrk_tile": '[[mode]]\nname = "func"\nsdc = ["constraints/syrk_tile.func.sdc"]\n',
    "syrk_top": '[[mode]]\nname = "func"\nsdc = ["constraints/syrk_top.func.sdc"]\n'
                '[[mode]]\nname = "bist"\nsdc = ["constraints/syrk_top.bist.sdc"]\n',
}


def write(path, text):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return hashlib.sha256(text.encode()).hexdigest()


def make_tree(root):
    """Build outputs, sign-off runs and work files of both levels, in a git checkout."""
    for level, text in TOML.items():
        write(root / "signoff" / f"{level}.toml", text)
        write(root / "build" / level / "final.v", f"module {level}; endmodule\n")
        gds = write(root / "build" / level / "final.gds", f"gds of {level}\n")
        for corner in ("SS", "TT", "FF"):
            write(root / "build" / "signoff" / level / "parasitics" / f"{corner}.spef", f"*SPEF {level}\n")
        report = {"name": level, "verdict": "PASS", "inputs": {f"build/{level}/final.gds": gds}}
        write(root / "build" / "signoff" / level / "report.json", json.dumps(report))
    write(root / "build" / "syrk_tile" / "abstract" / "syrk_tile.lef", "MACRO syrk_tile\n")
    for corner in ("slow", "typical", "fast"):
        write(root / "build" / "syrk_tile" / "abstract" / f"syrk_tile_{corner}.lib", f"library ({corner}) {{}}\n")
    write(root / "build" / "syrk_top" / "abstract" / "syrk_top.lef", "MACRO syrk_top\n")
    for corner, key in (("slow", "SS"), ("typical", "TT"), ("fast", "FF")):
        write(root / "build" / "syrk_top" / "abstract" / f"syrk_top_{corner}.lib", f"library ({corner}) {{}}\n")
    write(root / "build" / "syrk_top" / "abstract" / "parasitics.txt",
          "".join(f"{corner}\tbuild/signoff/syrk_top/parasitics/{key}.spef\tsign-off extraction of syrk_top at {key}\n"
                  for corner, key in (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))))
    write(root / "build" / "abstract_check" / "report.txt", "check abstract: passed\n")
    work = root / "build" / "handoff_work"
    for name in ("syrk_tile.func", "syrk_top.func", "syrk_top.bist"):
        write(work / "sdc" / f"{name}.sdc", "create_clock -period 714 clk\n")
    for name in ("syrk_tile_power.rpt", "syrk_tile_ir.rpt", "syrk_top_power.rpt", "syrk_top_ir.rpt", "ir_total.txt",
                 "syrk_top_VDD_drop.png", "syrk_top_VSS_drop.png"):
        write(work / "reports" / name, f"{name}\n")
    totals = {"scale": 1.25, "limit_pct": 3.0,
              "totals": {"VDD": {"total_pct": 2.4}, "VSS": {"total_pct": 3.2}}}
    write(work / "reports" / "ir_total.json", json.dumps(totals))
    for words in (["init", "-q"], ["add", "signoff"], ["-c", "user.name=build", "-c", "user.email=build@localhost",
                                                       "commit", "-q", "-m", "tree"]):
        subprocess.run(["git", *words], cwd=root, check=True, capture_output=True)


def collect(root, *words):
    return subprocess.run([sys.executable, str(SCRIPTS / "handoff.py"), "collect", *words], cwd=root,
                          capture_output=True, text=True)


def test_manifest_lists_every_file_with_its_checksum(tmp_path):
    make_tree(tmp_path)
    result = collect(tmp_path)
    assert result.returncode == 0, result.stdout
    manifest = (tmp_path / "build" / "handoff" / "MANIFEST").read_text().splitlines()
    rows = [line.split("\t") for line in manifest if not line.startswith("#")][1:]
    files = sorted(str(path.relative_to(tmp_path / "build" / "handoff"))
                   for path in (tmp_path / "build" / "handoff").rglob("*") if path.is_file())
    assert sorted([row[0] for row in rows] + ["MANIFEST"]) == files
    for place, checksum, size, _ in rows:
        data = (tmp_path / "build" / "handoff" / place).read_bytes()
        assert checksum == hashlib.sha256(data).hexdigest() and int(size) == len(data)
    assert len(rows) == 1 + 2 + 4 + 4 + 6 + 3 + 8
    assert any(line.startswith("# commit ") and "uncommitted" not in line for line in manifest)
    assert "# IR drop VSS at 1.25 times: 3.200% against 3.0%, missed" in manifest
    assert any("not part of this hand-off" in line for line in manifest)


def test_engine_views_name_their_parasitics(tmp_path):
    make_tree(tmp_path)
    result = collect(tmp_path)
    assert result.returncode == 0, result.stdout
    manifest = (tmp_path / "build" / "handoff" / "MANIFEST").read_text().splitlines()
    rows = {line.split("\t")[0]: line.split("\t")[3] for line in manifest if not line.startswith("#")}
    assert "abstract/syrk_top.lef" in rows
    assert "sign-off extraction of syrk_top at FF" in rows["abstract/syrk_top_fast.lib"]
    assert "# engine abstract at the slow corner: parasitics: sign-off extraction of syrk_top at SS " \
           "(build/signoff/syrk_top/parasitics/SS.spef)" in manifest


def test_missing_engine_view_fails(tmp_path):
    make_tree(tmp_path)
    (tmp_path / "build" / "syrk_top" / "abstract" / "syrk_top_typical.lib").unlink()
    result = collect(tmp_path)
    assert result.returncode == 1
    assert "missing: build/syrk_top/abstract/syrk_top_typical.lib" in result.stdout


def test_engine_parasitics_without_a_corner_fail(tmp_path):
    make_tree(tmp_path)
    choice = tmp_path / "build" / "syrk_top" / "abstract" / "parasitics.txt"
    choice.write_text("".join(line + "\n" for line in choice.read_text().splitlines()[:2]))
    result = collect(tmp_path)
    assert result.returncode == 1
    assert "names no parasitics at fast" in result.stdout


def choose(root):
    return subprocess.run([sys.executable, str(SCRIPTS / "handoff.py"), "parasitics"], cwd=root,
                          capture_output=True, text=True)


def test_abstract_takes_the_signoff_extraction_of_this_layout(tmp_path):
    make_tree(tmp_path)
    layout = write(tmp_path / "build" / "syrk_top" / "final.def", "DESIGN syrk_top ;\n")
    report = {"name": "syrk_top", "verdict": "PASS", "inputs": {"build/syrk_top/final.def": layout}}
    write(tmp_path / "build" / "signoff" / "syrk_top" / "report.json", json.dumps(report))
    result = choose(tmp_path)
    assert result.returncode == 0, result.stdout
    lines = (tmp_path / "build" / "syrk_top" / "abstract" / "parasitics.txt").read_text().splitlines()
    assert lines[0] == "slow\tbuild/signoff/syrk_top/parasitics/SS.spef\tsign-off extraction of syrk_top at SS"
    assert lines[2].startswith("fast\tbuild/signoff/syrk_top/parasitics/FF.spef\t")


def test_abstract_takes_the_flow_extraction_after_another_layout(tmp_path):
    make_tree(tmp_path)
    write(tmp_path / "build" / "syrk_top" / "final.def", "DESIGN syrk_top ;\n")
    write(tmp_path / "build" / "syrk_top" / "final.spef", "*SPEF\n")
    report = {"name": "syrk_top", "verdict": "PASS", "inputs": {"build/syrk_top/final.def": "0" * 64}}
    write(tmp_path / "build" / "signoff" / "syrk_top" / "report.json", json.dumps(report))
    result = choose(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "read another build/syrk_top/final.def" in result.stdout
    lines = (tmp_path / "build" / "syrk_top" / "abstract" / "parasitics.txt").read_text().splitlines()
    assert [line.split("\t")[1] for line in lines] == ["build/syrk_top/final.spef"] * 3


def test_abstract_without_any_extraction_fails(tmp_path):
    make_tree(tmp_path)
    (tmp_path / "build" / "signoff" / "syrk_top" / "report.json").unlink()
    result = choose(tmp_path)
    assert result.returncode == 1
    assert "holds no finished sign-off run, and build/syrk_top/final.spef is missing" in result.stdout


def test_missing_view_fails(tmp_path):
    make_tree(tmp_path)
    (tmp_path / "build" / "syrk_tile" / "abstract" / "syrk_tile_fast.lib").unlink()
    result = collect(tmp_path)
    assert result.returncode == 1
    assert "missing: build/syrk_tile/abstract/syrk_tile_fast.lib" in result.stdout
    assert not (tmp_path / "build" / "handoff" / "MANIFEST").exists()


def test_signoff_run_of_another_layout_fails(tmp_path):
    make_tree(tmp_path)
    (tmp_path / "build" / "syrk_top" / "final.gds").write_text("a newer top\n")
    result = collect(tmp_path)
    assert result.returncode == 1
    assert "the sign-off run of syrk_top read another build/syrk_top/final.gds" in result.stdout


def test_empty_power_folder_fails(tmp_path):
    make_tree(tmp_path)
    (tmp_path / "build" / "power_gates").mkdir()
    result = collect(tmp_path, "--power-dir", "build/power_gates")
    assert result.returncode == 1
    assert "power folder build/power_gates is missing or holds no" in result.stdout


def test_power_files_join_the_manifest(tmp_path):
    make_tree(tmp_path)
    write(tmp_path / "build" / "power_gates" / "windows.rpt", "idle 3%\n")
    write(tmp_path / "build" / "power_gates" / "obj" / "model.o", "object\n")
    result = collect(tmp_path, "--power-dir", "build/power_gates")
    assert result.returncode == 0, result.stdout
    manifest = (tmp_path / "build" / "handoff" / "MANIFEST").read_text()
    assert "power/windows.rpt\t" in manifest
    assert "model.o" not in manifest
    assert "not part of this hand-off" not in manifest


def test_failing_timer_fails_the_sdc_step(tmp_path):
    make_tree(tmp_path)
    result = subprocess.run([sys.executable, str(SCRIPTS / "handoff.py"), "sdc", "--tool", "false", "--libs", "x.lib",
                             "--out", "sdc"], cwd=tmp_path, capture_output=True, text=True)
    assert result.returncode == 1
    assert result.stdout.count("sdc: FAILED") == 3


def test_power_report_without_group_figures_fails(tmp_path):
    make_tree(tmp_path)
    work = tmp_path / "build" / "handoff_work" / "reports"
    level = {"level": "syrk_tile", "macros": {}, "window": [1.0, 2.0, 1.0], "power_w": 0.02}
    write(work / "ir_total.json", json.dumps({"levels": [level, dict(level, level="syrk_top")]}))
    result = subprocess.run([sys.executable, str(SCRIPTS / "handoff.py"), "reports"], cwd=tmp_path,
                            capture_output=True, text=True)
    assert result.returncode == 1
    assert "report.json has no power_mw" in result.stdout
