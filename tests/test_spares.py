import random
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import reset_sim  # noqa: E402
import scan_shift  # noqa: E402
from spares import CLUSTER_CELLS, cluster_member, extremes, farthest, is_spare, reach  # noqa: E402


@pytest.mark.parametrize("name", [
    "spare_03_NOR5xp2",
    "spare_03_SDFHx1_1",
    "spare_117_TIELOx1",
    "\\spare_03_INVx1 ",
    "u_bank0/spare_03_SDFHx1_2",
])
def test_spare_names(name):
    assert is_spare(name)


@pytest.mark.parametrize("name", [
    "planted_SDFHx1_1",
    "u_spare_q",
    "u_x.spare_q",
    "\\u_x.y[3]$_DFF_P_ ",
    "u_queue.entry_data\\[1005\\]$_DFF_P_",
    "spare_03_SDFHx1_1/../u_x",
])
def test_other_names(name):
    assert not is_spare(name)


def test_cluster_members():
    assert cluster_member("spare_03_SDFHx1_2") == ("spare_03", "SDFHx1_2")
    assert cluster_member("\\spare_123_TIEHIx1 ") == ("spare_123", "TIEHIx1")
    assert cluster_member("u_bank2/spare_07_NOR5xp2") == ("spare_07", "NOR5xp2")
    assert cluster_member("spare_x") is None
    assert cluster_member("planted_SDFHx1_1") is None


def test_cluster_cells_follow_the_flow():
    text = (ROOT / "flow" / "common" / "spares.tcl").read_text()
    gates = re.search(r"set spare_gates \{([^}]*)\}", text).group(1).split()
    flops = re.search(r"set spare_flops \{([^}]*)\}", text).group(1).split()
    named = gates + [f"{flop.split('_')[0]}_{index}" for index, flop in enumerate(flops, 1)] + ["TIEHIx1", "TIELOx1"]
    assert sorted(named) == sorted(CLUSTER_CELLS)
    assert len(CLUSTER_CELLS) == 22


def test_reach_takes_the_farthest_member_of_the_nearest_cluster():
    clusters = {"spare_00": [(0.0, 0.0), (2.0, 0.0)], "spare_01": [(10.0, 10.0), (10.0, 12.0)]}
    cells = [("near", 1.0, 1.0), ("between", 10.0, 5.0)]
    result = reach(cells, clusters)
    assert result[0] == (7.0, "between", "spare_01")
    assert result[1] == (2.0, "near", "spare_00")


def test_reach_matches_brute_force():
    generator = random.Random(7)
    clusters = {f"spare_{index:02d}": [(generator.uniform(0, 80), generator.uniform(0, 60)) for _ in range(22)]
                for index in range(6)}
    cells = [(f"cell{index}", generator.uniform(0, 80), generator.uniform(0, 60)) for index in range(300)]
    for distance, name, cluster in reach(cells, clusters):
        _, x, y = next(cell for cell in cells if cell[0] == name)
        expected = min(max(abs(px - x) + abs(py - y) for px, py in points) for points in clusters.values())
        assert distance == pytest.approx(expected)
        assert max(abs(px - x) + abs(py - y) for px, py in clusters[cluster]) == pytest.approx(expected)


def test_reach_needs_a_cluster():
    with pytest.raises(ValueError):
        reach([("cell", 0.0, 0.0)], {})
    with pytest.raises(ValueError):
        extremes([])
    assert farthest(extremes([(3.0, 4.0)]), 0.0, 0.0) == 7.0


BANK = """module fib_bank (clk, scan_in, scan_out);
 input clk;
 input [0:0] scan_in;
 output [0:0] scan_out;

 wire spare_00_hi;
 wire spare_00_lo;
 wire _0001_;
 wire _0002_;

 SDFHx1_ASAP7_75t_L \\u_core.q$_DFF_P_  (.CLK(clk),
    .D(_0002_),
    .QN(_0001_),
    .SE(clk),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R u_out (.A(_0001_),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R u_loop (.A(_0001_),
    .Y(_0002_));
 TIEHIx1_ASAP7_75t_R spare_00_TIEHIx1 (.H(spare_00_hi));
 TIELOx1_ASAP7_75t_R spare_00_TIELOx1 (.L(spare_00_lo));
 SDFHx1_ASAP7_75t_L spare_00_SDFHx1_1 (.CLK(spare_00_lo),
    .D(spare_00_hi),
    .SE(spare_00_lo),
    .SI(spare_00_hi));
 INVx1_ASAP7_75t_R spare_00_INVx1 (.A(spare_00_lo));
endmodule
"""


def write(tmp_path, text, name="bank.v"):
    path = tmp_path / name
    path.write_text(text)
    return path


def test_scan_shift_keeps_spare_flops_apart(tmp_path):
    netlist = scan_shift.read_netlist(str(write(tmp_path, BANK)))
    assert netlist["scan_flops"] == {"u_core.q$_DFF_P_"}
    assert netlist["spare_flops"] == {"spare_00_SDFHx1_1"}
    planted = scan_shift.read_netlist(str(write(tmp_path, BANK.replace("spare_00_SDFHx1_1", "planted_SDFHx1_1"))))
    assert planted["scan_flops"] == {"u_core.q$_DFF_P_", "planted_SDFHx1_1"}


def test_reset_sim_accepts_tied_spare_flops(tmp_path):
    assert reset_sim.tied_clocks(str(write(tmp_path, BANK))) == (1, [])


def test_reset_sim_rejects_a_tied_flop_without_the_prefix(tmp_path):
    path = write(tmp_path, BANK.replace("spare_00_SDFHx1_1", "planted_SDFHx1_1"))
    spares, faults = reset_sim.tied_clocks(str(path))
    assert spares == 0
    assert len(faults) == 1 and "planted_SDFHx1_1 (SDFHx1_ASAP7_75t_L) has a tied clock" in faults[0]


def test_reset_sim_rejects_a_spare_that_drives_logic(tmp_path):
    text = BANK.replace(".SI(spare_00_hi));\n INVx1", ".SI(spare_00_hi),\n    .QN(_0003_));\n INVx1")
    text = text.replace(".A(spare_00_lo));", ".A(_0003_));").replace(" wire _0002_;", " wire _0002_;\n wire _0003_;")
    spares, faults = reset_sim.tied_clocks(str(write(tmp_path, text)))
    assert spares == 1
    assert faults and "spare spare_00_SDFHx1_1 drives net _0003_ from QN" in faults[0]


def scan_in_reach(tmp_path, bank):
    path = write(tmp_path, bank)
    command = [sys.executable, str(ROOT / "scripts" / "scan_in_reach.py"), "--top", f"fib_bank={path}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_scan_in_reach_leaves_tied_spares_out(tmp_path):
    code, output = scan_in_reach(tmp_path, BANK)
    assert code == 0, output
    assert "fib_bank: 1 spare flops with tied scan inputs left out" in output
    assert output.splitlines()[-1] == "scan-in-reach: PASS, 1 bits"


def test_scan_in_reach_fails_on_a_tied_flop_without_the_prefix(tmp_path):
    code, output = scan_in_reach(tmp_path, BANK.replace("spare_00_SDFHx1_1", "planted_SDFHx1_1"))
    assert code != 0
    assert "fib_bank: FAIL, scan flop planted_SDFHx1_1 has a tied or open SI and is not a spare" in output
    assert output.splitlines()[-1] == "scan-in-reach: FAIL, 1 scan flops with a tied SI outside the spares"


def test_scan_in_reach_fails_when_a_chain_enters_a_spare(tmp_path):
    bank = BANK.replace(".SI(scan_in[0]));", ".SI(spare_00_hi));").replace(".SI(spare_00_hi));\n INVx1_ASAP7_75t_R spare",
                                                                          ".SI(scan_in[0]));\n INVx1_ASAP7_75t_R spare")
    code, output = scan_in_reach(tmp_path, bank)
    assert code != 0
    assert "scan_in[0]: FAIL, SI of spare_00_SDFHx1_1, a spare; no SI pin" in output
