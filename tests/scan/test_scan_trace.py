"""Chain tracing of the scan flush on small hand-written netlists."""

import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
import scan_flush  # noqa: E402

PART = """
module part (scan_in, scan_out);
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a;
 wire b;
 sg13g2_sdfrbpq_1 first (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(a));
 sg13g2_buf_1 hold (.A(a), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 second (.CLK(clk), .D(a), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(1'b1), .Q(b));
 sg13g2_inv_1 flip (.A(b), .Y(scan_out[1]));
endmodule
"""

TOP = """
module top (scan_in, scan_out);
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire \\link[0] ;
 wire \\link[1] ;
 wire q0;
 wire q1;
 sg13g2_sdfrbpq_1 \\u_a/flop  (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(scan_in[0]), .SCE(1'b1), .Q(q0));
 sg13g2_dlygate4sd3_1 delay (.A(q0), .X(scan_out[0]));
 sg13g2_sdfrbpq_1 \\u_b/flop  (.CLK(clk), .D(q0), .RESET_B(1'b1), .SCD(scan_in[1]), .SCE(1'b1), .Q(q1));
 part u_part (.scan_in({\\link[0] , q1}), .scan_out({scan_out[1], \\link[0] }));
endmodule
"""


def trace(tmp_path, top=TOP):
    netlist = tmp_path / "netlist.v"
    netlist.write_text(PART + top)
    return scan_flush.trace_chains(scan_flush.parse_netlist(netlist), "top")


def test_chains_through_buffers_inverters_and_parts(tmp_path):
    chains = trace(tmp_path)
    assert [chain["error"] for chain in chains] == [None, None]
    assert chains[0]["flops"] == ["u_a/flop"]
    assert chains[1]["flops"] == ["u_b/flop", "u_part/first", "u_part/second"]
    assert chains[1]["inverted"]
    assert not chains[0]["inverted"]


def test_cut_scan_input_stops_the_trace(tmp_path):
    chains = trace(tmp_path, TOP.replace(".SCD(scan_in[1])", ".SCD(1'b0)"))
    assert chains[0]["error"] is None
    assert "reaches no scan input" in chains[1]["error"]


def test_branch_is_rejected(tmp_path):
    branch = TOP.replace("endmodule", " sg13g2_sdfrbpq_1 extra (.CLK(clk), .D(1'b0), .RESET_B(1'b1), "
                                      ".SCD(q0), .SCE(1'b1), .Q(q2));\nendmodule")
    assert "reaches 2 scan inputs" in trace(tmp_path, branch)[0]["error"]


def test_loop_is_rejected(tmp_path):
    loop = TOP.replace(".SCD(scan_in[0])", ".SCD(q3)").replace(
        "endmodule", " sg13g2_buf_1 start (.A(scan_in[0]), .X(q2));\n"
                     " sg13g2_sdfrbpq_1 entry (.CLK(clk), .D(1'b0), .RESET_B(1'b1), .SCD(q2), .SCE(1'b1), "
                     ".Q(q3));\n"
                     " sg13g2_buf_1 back (.A(q0), .X(q3));\nendmodule").replace(
        " sg13g2_dlygate4sd3_1 delay (.A(q0), .X(scan_out[0]));\n", "")
    assert "loops back" in trace(tmp_path, loop)[0]["error"]


def test_wrong_port_is_rejected(tmp_path):
    swapped = TOP.replace(".X(scan_out[0])", ".X(scan_out[9])").replace(
        "output [1:0] scan_out", "output [9:0] scan_out")
    chains = trace(tmp_path, swapped)
    assert "arrives at scan_out[9]" in chains[0]["error"]


def test_chain_without_flops_is_rejected(tmp_path):
    bypass = TOP.replace(".SCD(scan_in[0])", ".SCD(q4)").replace(
        ".A(q0), .X(scan_out[0])", ".A(scan_in[0]), .X(scan_out[0])")
    assert "no scan flop" in trace(tmp_path, bypass)[0]["error"]


if __name__ == "__main__":
    sys.exit(pytest.main([__file__, "-q"]))
