#!/usr/bin/env python3
# ============================================================================
# gen_spef.py : parasitics of the late-link test netlist
# ============================================================================
"""Write rcc_top_late_link.spef: one star node a net, each branch of the given R."""

from pathlib import Path

LINK = r"u_core\.u_link1\."
STORE = r"u_core\.u_store\."
MUX = r"u_core\.u_clk_rst\.u_bx_mux\.u_cell"

# Net, total capacitance in pF, branch resistance in ohm, driver pin, load pins
NETS = [("clk_bx_pad", 0.020, 10.0, r"u_pad_clk_bx\.u_cell:p2c", [MUX + ":A0"]),
        ("test_mode_pad", 0.010, 10.0, r"u_pad_test_mode\.u_cell:p2c", [MUX + ":S"]),
        ("clk_bx_muxed", 0.010, 10.0, MUX + ":X", ["clk_bx_root_buf:A"]),
        ("clk_bx_root", 0.030, 15.0, "clk_bx_root_buf:X",
         [LINK + "frame_pad_reg:CLK", LINK + r"data_pad_reg\[0\]:CLK", "clk_bx_late_buf0:A"])]
for stage in range(8):
    load = f"clk_bx_late_buf{stage + 1}:A" if stage < 7 else LINK + r"data_pad_reg\[1\]:CLK"
    NETS.append((f"clk_bx_late[{stage}]", 0.040, 75.0, f"clk_bx_late_buf{stage}:X", [load]))
NETS += [("clk_core_pad", 0.030, 10.0, r"u_pad_clk_core\.u_cell:p2c", ["clk_core_root_buf:A", MUX + ":A1"]),
         ("clk_core_root", 0.040, 20.0, "clk_core_root_buf:X",
          [STORE + "address_reg:CLK", STORE + "u_macro:A_CLK", STORE + "read_reg:CLK"])]

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "rcc_top"
*DATE "test case"
*VENDOR "Emerson-RCC"
*PROGRAM "tests/cases/link_insertion/gen_spef.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_bx I
clk_core I
test_mode I
link1_frame I
link1_data[0] I
link1_data[1] I
"""


def net_text(name, cap, resistance, driver, loads):
    node = f"{name}:1"
    lines = [f"*D_NET {name} {cap:.3f}", "*CONN", f"*I {driver} O"]
    lines += [f"*I {load} I" for load in loads]
    lines += ["*CAP", f"1 {node} {cap:.3f}", "*RES", f"1 {driver} {node} {resistance:.1f}"]
    lines += [f"{index} {node} {load} {resistance:.1f}" for index, load in enumerate(loads, start=2)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def main():
    text = HEADER + "".join("\n" + net_text(*net) for net in NETS)
    Path(__file__).with_name("rcc_top_late_link.spef").write_text(text)


if __name__ == "__main__":
    main()
