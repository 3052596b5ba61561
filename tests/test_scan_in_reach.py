import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[1] / "scripts" / "scan_in_reach.py"

TOP = """module chip_top (clk, scan_in, scan_out);
 input clk;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire net1;
 wire net2;
 wire \\u_core.scan_q$_DFF_P_ ;
 wire _0001_;
 wire _0002_;

 BUFx2_ASAP7_75t_L input1 (.A(scan_in[0]),
    .Y(net1));
 BUFx4f_ASAP7_75t_SL input2 (.A(scan_in[1]),
    .Y(net2));
 part u_part (.clk(clk),
    .scan_in({net2,
    net1}),
    .scan_out({scan_out[1],
    scan_out[0]}));
 SDFHx1_ASAP7_75t_L \\u_core.scan_q$_DFF_P_  (.CLK(clk),
    .QN(_0001_),
    .D(_0002_),
    .SE(clk),
    .SI(scan_in[2]));
 INVx1_ASAP7_75t_R u_invert (.A(_0001_),
    .Y(scan_out[2]));
endmodule
"""

PARTITION = """module part (clk, scan_in, scan_out);
 input clk;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_in_buffered_0;
 wire scan_alias_1;
 wire _0001_;
 wire _0002_;
 wire _0003_;

 assign scan_alias_1 = scan_in[1];

 BUFx2_ASAP7_75t_L scan_in_buffer_0 (.A(scan_in[0]),
    .Y(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_L \\first_q[0]$_DFF_P_  (.CLK(clk),
    .QN(_0001_),
    .D(_0003_),
    .SE(clk),
    .SI(scan_in_buffered_0));
 SDFHx1_ASAP7_75t_L \\first_q[1]$_DFF_P_  (.CLK(clk),
    .QN(_0002_),
    .D(_0003_),
    .SE(clk),
    .SI(scan_alias_1));
 NAND2x1_ASAP7_75t_R u_gate (.A(_0001_),
    .B(_0002_),
    .Y(_0003_));
 INVx1_ASAP7_75t_R u_out0 (.A(_0001_),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R u_out1 (.A(_0002_),
    .Y(scan_out[1]));
endmodule
"""


def run(tmp_path, top=TOP, partition=PARTITION, partition_name="part.v"):
    (tmp_path / "top.v").write_text(top)
    (tmp_path / "part.v").write_text(partition)
    command = [
        sys.executable, str(SCRIPT),
        "--top", f"chip_top={tmp_path / 'top.v'}",
        "--partition", f"part={tmp_path / partition_name}",
    ]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout


def test_clean_netlists_pass(tmp_path):
    code, output = run(tmp_path)
    assert code == 0, output
    lines = output.splitlines()
    assert lines[0] == "scan_in[0]: 2 buffers, u_part/scan_in[0], SI of u_part/first_q[0]$_DFF_P_"
    assert lines[1] == "scan_in[1]: 1 buffer, u_part/scan_in[1], SI of u_part/first_q[1]$_DFF_P_"
    assert lines[2] == "scan_in[2]: 0 buffers, SI of u_core.scan_q$_DFF_P_"
    assert lines[-1] == "scan-in-reach: PASS, 3 bits"


def test_d_pin_fails(tmp_path):
    partition = PARTITION.replace(".D(_0003_),\n    .SE(clk),\n    .SI(scan_alias_1)", ".D(scan_alias_1),\n    .SE(clk),\n    .SI(_0003_)")
    code, output = run(tmp_path, partition=partition)
    assert code != 0
    assert "scan_in[1]: FAIL, D of u_part/first_q[1]$_DFF_P_ (SDFHx1_ASAP7_75t_L); no SI pin" in output
    assert output.splitlines()[-1] == "scan-in-reach: FAIL, 1 of 3 bits"


def test_logic_load_beside_si_fails(tmp_path):
    partition = PARTITION.replace(".B(_0002_)", ".B(scan_in_buffered_0)")
    code, output = run(tmp_path, partition=partition)
    assert code != 0
    assert "scan_in[0]: FAIL, B of u_part/u_gate (NAND2x1_ASAP7_75t_R); reached" in output


def test_two_si_pins_fail(tmp_path):
    top = TOP.replace(".SI(scan_in[2])", ".SI(net1)")
    code, output = run(tmp_path, top=top)
    assert code != 0
    assert "scan_in[0]: FAIL, 2 SI pins" in output
    assert "scan_in[2]: FAIL, net scan_in[2] has no load; no SI pin" in output


def test_missing_netlist_fails(tmp_path):
    code, output = run(tmp_path, partition_name="absent.v")
    assert code != 0
    assert output.startswith("scan-in-reach: FAIL, cannot read")
