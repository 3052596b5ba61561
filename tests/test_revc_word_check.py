import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
PATCHES = {
    "grade": ["eco/revb/rtl.patch", "eco/f1100/rtl.patch"],
    "revc": ["eco/revb/rtl.patch", "eco/f1100/rtl.patch", "eco/revc/rtl.patch"],
}

# Every clock gate is left open, so every register loads in every cycle. The change under
# check is combinational, and the gates are the same in both versions.
OPEN_CLOCK_GATE = """module fib_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);
  assign gated_clk = clk;
endmodule
"""

SBY = """[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 4
cover: mode cover
cover: depth 6

[engines]
smtbmc

[script]
read_slang --top revc_word_check {files}
prep -top revc_word_check

[files]
{paths}
"""


def patched_rtl(work, version):
    folder = work / version
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    for patch in PATCHES[version]:
        result = subprocess.run(
            ["patch", "-d", str(folder), "-p1", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch",
             "--reject-file=-", "--quiet", "-i", str(ROOT / patch)],
            capture_output=True, text=True)
        assert result.returncode == 0, patch + " does not apply\n" + result.stdout + result.stderr
    return folder / "rtl"


def renamed(source, suffix, target):
    text = source.read_text()
    text = re.sub(r"\bfib_pkg\b", "fib_pkg_" + suffix, text)
    text = re.sub(r"\bfib_hit_select\b", "fib_hit_select_" + suffix, text)
    target.write_text(text)
    return target


def test_revision_c_word_check(tmp_path):
    sources = []
    for version in ("grade", "revc"):
        rtl = patched_rtl(tmp_path, version)
        for name in ("fib_pkg", "fib_hit_select"):
            sources.append(renamed(rtl / (name + ".sv"), version, tmp_path / ("%s_%s.sv" % (name, version))))
    gate = tmp_path / "fib_clock_gate.sv"
    gate.write_text(OPEN_CLOCK_GATE)
    sources += [gate, ROOT / "tests" / "cases" / "revc_word_check.sv"]

    config = tmp_path / "revc_word_check.sby"
    config.write_text(SBY.format(files=" ".join(path.name for path in sources),
                                 paths="\n".join(str(path) for path in sources)))
    result = subprocess.run(["sby", "-f", config.name], cwd=tmp_path, capture_output=True, text=True, timeout=600)
    log = result.stdout + result.stderr
    assert result.returncode == 0, log[-4000:]
    for task in ("prove", "cover"):
        status = (tmp_path / ("revc_word_check_" + task) / "status").read_text().split()
        assert status[0] == "PASS", (task, log[-4000:])
    assert log.count("reached cover statement") == 2, log[-4000:]
