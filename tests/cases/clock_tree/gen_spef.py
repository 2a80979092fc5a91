#!/usr/bin/env python3
# ============================================================================
# gen_spef.py : parasitics of the clock tree stand-in
# ============================================================================
"""Write the stand-in's parasitics: one star node a net, each branch of the given R.

rcc_top.spef and walk_pipe.spef are the good pair. rcc_top_late.spef puts one
clk_bx leaf on a long wire, and rcc_top_partial.spef leaves that net out.
"""

from pathlib import Path

MUXES = r"u_core\.u_clk_rst\."
BX_MUX = MUXES + r"u_bx_mux\.u_cell"
SPI_MUX = MUXES + r"u_spi_mux\.u_cell"
LEAF = "clk_bx_leaf"

# Net, total capacitance in pF, branch resistance in ohm, driver pin, load pins
TOP_NETS = [
    ("clk_core_pad", 0.030, 10.0, r"u_pad_clk_core\.u_cell:p2c", ["clk_core_root_buf:A", BX_MUX + ":A1", SPI_MUX + ":A1"]),
    ("clk_bx_pad", 0.020, 10.0, r"u_pad_clk_bx\.u_cell:p2c", [BX_MUX + ":A0"]),
    ("spi_sclk_pad", 0.020, 10.0, r"u_pad_spi_sclk\.u_cell:p2c", [SPI_MUX + ":A0"]),
    ("test_mode_pad", 0.020, 10.0, r"u_pad_test_mode\.u_cell:p2c", [BX_MUX + ":S", SPI_MUX + ":S"]),
    ("clk_core_root", 0.040, 20.0, "clk_core_root_buf:X",
     [r"u_core\.u_store\.address_reg:CLK", r"u_core\.u_store\.u_macro:A_CLK", r"u_core\.u_pipe0:clk"]),
    ("clk_bx_muxed", 0.010, 10.0, BX_MUX + ":X", ["clk_bx_root_buf:A"]),
    ("clk_bx_root", 0.020, 10.0, "clk_bx_root_buf:X", ["clk_bx_link_buf:A", "clk_bx_leaf_buf:A"]),
    ("clk_bx_link", 0.010, 10.0, "clk_bx_link_buf:X", [r"u_core\.u_link1\.frame_reg:CLK"]),
    (LEAF, 0.010, 10.0, "clk_bx_leaf_buf:X", [r"u_core\.u_readout\.word_reg:CLK"]),
    ("spi_muxed", 0.010, 10.0, SPI_MUX + ":X", [r"u_core\.u_regs\.shift_reg\[0\]:CLK", r"u_core\.u_regs\.shift_reg\[1\]:CLK"]),
]
PIPE_NETS = [
    ("clk", 0.010, 10.0, "clk", ["clk_buf:A"]),
    ("clk_leaf", 0.010, 10.0, "clk_buf:X", ["first_reg:CLK", "second_reg:CLK"]),
]
LATE_LEAF = (LEAF, 0.050, 5000.0, "clk_bx_leaf_buf:X", [r"u_core\.u_readout\.word_reg:CLK"])


def header(design, ports):
    lines = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{design}"', '*DATE "test case"', '*VENDOR "Emerson-RCC"',
             '*PROGRAM "tests/cases/clock_tree/gen_spef.py"', '*VERSION "1"',
             '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    return "\n".join(lines + [f"{port} {direction}" for port, direction in ports]) + "\n"


def net_text(name, cap, resistance, driver, loads):
    node = f"{name}:1"
    kind = "*P" if ":" not in driver else "*I"
    lines = [f"*D_NET {name} {cap:.3f}", "*CONN", f"{kind} {driver} {'I' if kind == '*P' else 'O'}"]
    lines += [f"*I {load} I" for load in loads]
    lines += ["*CAP", f"1 {node} {cap:.3f}", "*RES", f"1 {driver} {node} {resistance:.1f}"]
    lines += [f"{index} {node} {load} {resistance:.1f}" for index, load in enumerate(loads, start=2)]
    lines.append("*END")
    return "\n".join(lines) + "\n"


def write(name, design, ports, nets):
    text = header(design, ports) + "".join("\n" + net_text(*net) for net in nets)
    Path(__file__).with_name(name).write_text(text)


def main():
    top_ports = [(port, "I") for port in ("clk_core", "clk_bx", "spi_sclk", "test_mode")]
    write("rcc_top.spef", "rcc_top", top_ports, TOP_NETS)
    write("rcc_top_late.spef", "rcc_top", top_ports, [LATE_LEAF if net[0] == LEAF else net for net in TOP_NETS])
    write("rcc_top_partial.spef", "rcc_top", top_ports, [net for net in TOP_NETS if net[0] != LEAF])
    write("walk_pipe.spef", "walk_pipe", [("clk", "I"), ("d", "I"), ("q", "O")], PIPE_NETS)


if __name__ == "__main__":
    main()
