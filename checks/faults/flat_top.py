#!/usr/bin/env python3
"""Test top netlist and SPEF for the flat checks"""

import os
import sys

# Give hju_top its ports and eight banks, with one register on each bank port group
out = sys.argv[1]
ports = [("input", "clk", 1), ("input", "rst_n", 1), ("input", "ring_clk", 1), ("input", "ring_rst_n", 1)]
for lane in range(4):
    ports += [("input", f"in{lane}_valid", 1), ("input", f"in{lane}_data", 136), ("output", f"in{lane}_ready", 1)]
for lane in range(4):
    ports += [("output", f"out{lane}_valid", 1), ("output", f"out{lane}_data", 160), ("input", f"out{lane}_ready", 1)]
ports += [("input", "ring_in", 8), ("output", "ring_out", 8), ("input", "scan_en", 1), ("input", "test_mode", 1),
          ("input", "scan_in", 16), ("output", "scan_out", 16), ("input", "ring_scan_in", 1),
          ("output", "ring_scan_out", 1)]
lines = ["module hju_top (" + ", ".join(name for _, name, _ in ports) + ");"]
for direction, name, width in ports:
    lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
flops = 0


def flop(d, q):
    global flops
    flops += 1
    lines.append(f"  DFFHQNx1_ASAP7_75t_L flop{flops} (.CLK(clk), .D({d}), .QN({q}));")


ring_in = "ring_in"
for bank in range(8):
    lane = bank % 4
    lines.append(f"  wire request_valid_{bank}, request_bit_{bank}, request_credit_{bank}, result_valid_{bank};")
    lines.append(f"  wire result_credit_{bank}, credit_seen_{bank}, result_seen_{bank};")
    lines.append(f"  wire [7:0] ring_{bank};")
    flop(f"in{lane}_valid", f"request_valid_{bank}")
    flop(f"in{lane}_data[{bank}]", f"request_bit_{bank}")
    flop(f"out{lane}_ready", f"result_credit_{bank}")
    flop(f"request_credit_{bank}", f"credit_seen_{bank}")
    flop(f"result_valid_{bank}", f"result_seen_{bank}")
    ring_out = "ring_out" if bank == 7 else f"ring_{bank}"
    request = "{" + ", ".join([f"request_bit_{bank}"] * 146) + "}"
    lines.append(
        f"  hju_bank u_bank{bank} (.clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n), "
        f".req_valid(request_valid_{bank}), .req_data({request}), .req_credit(request_credit_{bank}), "
        f".res_valid(result_valid_{bank}), .res_credit(result_credit_{bank}), .ring_in({ring_in}), "
        f".ring_out({ring_out}), .scan_en(scan_en), .test_mode(test_mode), "
        f".scan_in(scan_in[{2 * bank + 1}:{2 * bank}]), .scan_out(scan_out[{2 * bank + 1}:{2 * bank}]), "
        f".ring_scan_in(ring_scan_in), .ring_scan_out());")
    ring_in = ring_out
lines.append("  assign in0_ready = credit_seen_0;")
lines.append("  assign out0_valid = result_seen_0;")
lines.append("endmodule")
os.makedirs(f"{out}/layout", exist_ok=True)
os.makedirs(f"{out}/parasitics", exist_ok=True)
with open(f"{out}/layout/final.v", "w") as handle:
    handle.write("\n".join(lines) + "\n")

# Annotate one net, from the first register to a bank port
spef = """*SPEF "ieee 1481-1999"
*DESIGN "hju_top"
*DATE "0"
*VENDOR "test"
*PROGRAM "test"
*VERSION "1.0"
*DESIGN_FLOW "NAME_SCOPE LOCAL"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET request_valid_0 1.0
*CONN
*I flop1:QN O
*I u_bank0:req_valid I
*CAP
1 flop1:QN 1.0
*RES
1 flop1:QN u_bank0:req_valid 0.1
*END
"""
for corner in ("SS", "FF"):
    with open(f"{out}/parasitics/{corner}.spef", "w") as handle:
        handle.write(spef)
print(f"flat_top: {out} with eight banks and {flops} registers")
