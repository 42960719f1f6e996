# Four-state reset check on a copy of the RTL with one reset removed
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def test_lost_reset_of_res_valid_fails(tmp_path):
    rtl = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", rtl)
    skid = rtl / "syrk_result_skid.sv"
    text = skid.read_text()
    assert text.count("      res_valid <= 1'b0;\n") == 1
    skid.write_text(text.replace("      res_valid <= 1'b0;\n", ""))

    print(f"running the four-state check on {rtl} without the reset of res_valid")
    run = subprocess.run(["bash", str(ROOT / "tools/xcheck.sh")], cwd=ROOT, capture_output=True, text=True,
                         env={**os.environ, "RTL_DIR": str(rtl), "XCHECK_DIR": str(tmp_path / "out")})
    print(run.stdout[-2000:])
    assert run.returncode == 1

    judged = subprocess.run([sys.executable, str(ROOT / "scripts/check_xcheck.py"), str(tmp_path / "out/xcheck.log"),
                             "--pending", str(tmp_path / "none")], cwd=ROOT, capture_output=True, text=True)
    print(judged.stdout)
    assert judged.returncode == 1
    assert "FAIL  res_valid unknown at" in judged.stdout
