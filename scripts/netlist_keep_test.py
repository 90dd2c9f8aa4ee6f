#!/usr/bin/env python3
"""Cases for netlist_keep.py: a remapped module is kept, a changed one is not."""

import glob
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
LIB_DIR = os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lib", "NLDM")

# Each module: a register and its next state, mapped two ways
REFERENCE = """module \\top_level (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y;
  \\same_function  u_same (.clk(clk), .a(a), .b(b), .y(y));
endmodule
module \\same_function (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y; wire _0_; wire _1_;
  AND2x2_ASAP7_75t_L _2_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_L \\state_q$_DFF_P_  (.CLK(clk), .D(_0_), .QN(_1_));
  INVx1_ASAP7_75t_L _3_ (.A(_1_), .Y(y));
endmodule
module \\changed_function (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y; wire _0_; wire _1_;
  AND2x2_ASAP7_75t_L _2_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_L \\state_q$_DFF_P_  (.CLK(clk), .D(_0_), .QN(_1_));
  INVx1_ASAP7_75t_L _3_ (.A(_1_), .Y(y));
endmodule
"""

NEW = """module \\top_level (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y;
  \\same_function  u_same (.clk(clk), .a(a), .b(b), .y(y));
endmodule
module \\same_function (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y; wire _0_; wire _1_; wire _4_;
  NAND2xp5_ASAP7_75t_L _2_ (.A(a), .B(b), .Y(_4_));
  INVx1_ASAP7_75t_L _5_ (.A(_4_), .Y(_0_));
  DFFHQNx1_ASAP7_75t_L \\state_q$_DFF_P_  (.CLK(clk), .D(_0_), .QN(_1_));
  INVx1_ASAP7_75t_L _3_ (.A(_1_), .Y(y));
endmodule
module \\changed_function (clk, a, b, y);
  input clk; input a; input b; output y;
  wire clk; wire a; wire b; wire y; wire _0_; wire _1_;
  OR2x2_ASAP7_75t_L _2_ (.A(a), .B(b), .Y(_0_));
  DFFHQNx1_ASAP7_75t_L \\state_q$_DFF_P_  (.CLK(clk), .D(_0_), .QN(_1_));
  INVx1_ASAP7_75t_L _3_ (.A(_1_), .Y(y));
endmodule
"""


def main():
    liberties = sorted(glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_SIMPLE_LVT_SS_nldm_*.lib*")) +
                       glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_INVBUF_LVT_SS_nldm_*.lib*")) +
                       glob.glob(os.path.join(LIB_DIR, "asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib")))
    if len(liberties) != 3:
        print("netlist_keep_test: expected 3 Liberty files in %s, found %d" % (LIB_DIR, len(liberties)))
        return 2
    with tempfile.TemporaryDirectory() as work:
        paths = {}
        for name, text in (("reference.v", REFERENCE), ("new.v", NEW)):
            paths[name] = os.path.join(work, name)
            with open(paths[name], "w") as handle:
                handle.write(text)
        out = os.path.join(work, "out.v")
        report = os.path.join(work, "report.txt")
        result = subprocess.run([sys.executable, os.path.join(HERE, "netlist_keep.py"), paths["new.v"],
                                 paths["reference.v"], out, report, os.path.join(work, "keep")] + liberties,
                                capture_output=True, text=True)
        print(result.stdout.strip())
        if result.returncode != 0:
            print("netlist_keep_test: FAIL, exit %d" % result.returncode)
            return 1
        report_text = open(report).read()
        out_text = open(out).read()
        checks = [
            ("remapped AND kept", "kept       \\same_function" in report_text and "AND2x2" in out_text),
            ("OR not kept", "remapped   \\changed_function" in report_text and "OR2x2" in out_text),
        ]
    failed = [label for label, passed in checks if not passed]
    for label, passed in checks:
        print("netlist_keep_test: %s: %s" % (label, "pass" if passed else "FAIL"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
