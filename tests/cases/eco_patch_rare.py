#!/usr/bin/env python3
"""Writes the rare-case ECO patch test's three netlists (eco_patch_rare_*.v) beside this file."""

import os

NOTES = {
    "base": "r2 loads (a & d) | (b & count == 0), r1 loads c",
    "eco": "r1 now loads !(a & d & c)",
    "final": "as the base, with no net that is a & d alone",
}


def netlist(kind):
    lines = [f"// Rare-case ECO test, {kind} netlist, written by eco_patch_rare.py: {NOTES[kind]}"]
    ports = ["a", "b", "c", "d", "clk", "count_in", "scan_en", "test_mode", "y", "w"]
    lines.append(f"module eco_top ({', '.join(ports)});")
    for name in ["a", "b", "c", "d", "clk", "scan_en", "test_mode"]:
        lines.append(f"  input {name};")
    lines.append("  input [15:0] count_in;")
    lines.append("  output y;")
    lines.append("  output w;")
    wires = ["one", "\\a.q ", "\\b.q ", "\\c.q ", "\\d.q ", "\\r1.q ", "\\r2.q ", "zero0", "zero1", "zero2",
             "zero3", "zero", "either_n", "either", "next1"]
    wires += [f"\\count.q[{bit}] " for bit in range(16)]
    if kind == "eco":
        wires.append("both")
    for wire in wires:
        lines.append(f"  wire {wire};")
    lines.append("  sg13g2_tiehi high (.L_HI(one));")

    # registers
    for name in "abcd":
        lines.append(f"  sg13g2_dfrbpq_1 \\{name}$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D({name}), .Q(\\{name}.q ));")
    for bit in range(16):
        lines.append(f"  sg13g2_dfrbpq_1 \\count[{bit}]$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D(count_in[{bit}]), "
                     f".Q(\\count.q[{bit}] ));")

    # A 16-bit zero count, which independent random bits almost never give
    for group in range(4):
        pins = ", ".join(f".{pin}(\\count.q[{4 * group + index}] )" for index, pin in enumerate("ABCD"))
        lines.append(f"  sg13g2_nor4_1 u_zero{group} ({pins}, .Y(zero{group}));")
    lines.append("  sg13g2_and4_1 u_zero (.A(zero0), .B(zero1), .C(zero2), .D(zero3), .X(zero));")
    lines.append("  sg13g2_a22oi_1 u_either (.A1(\\a.q ), .A2(\\d.q ), .B1(\\b.q ), .B2(zero), .Y(either_n));")
    lines.append("  sg13g2_inv_1 u_either_inv (.A(either_n), .Y(either));")
    lines.append("  sg13g2_dfrbpq_1 \\r2$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D(either), .Q(\\r2.q ));")

    # the change
    if kind == "eco":
        lines.append("  sg13g2_and2_1 u_both (.A(\\a.q ), .B(\\d.q ), .X(both));")
        lines.append("  sg13g2_nand2_1 u_next1 (.A(both), .B(\\c.q ), .Y(next1));")
    else:
        lines.append("  sg13g2_buf_1 u_next1 (.A(\\c.q ), .X(next1));")
    lines.append("  sg13g2_dfrbpq_1 \\r1$_DFF_PN0_  (.CLK(clk), .RESET_B(one), .D(next1), .Q(\\r1.q ));")
    lines.append("  assign y = \\r1.q ;")
    lines.append("  assign w = \\r2.q ;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


folder = os.path.dirname(os.path.abspath(__file__))
for kind in NOTES:
    with open(os.path.join(folder, f"eco_patch_rare_{kind}.v"), "w") as file:
        file.write(netlist(kind))
