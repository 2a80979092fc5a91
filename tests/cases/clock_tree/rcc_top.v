// ============================================================================
// rcc_top.v : top stand-in with three clocks, test muxes and a partition
// ============================================================================
module rcc_top (clk_core, clk_bx, spi_sclk, test_mode);
 input clk_core;
 input clk_bx;
 input spi_sclk;
 input test_mode;

 wire clk_core_pad;
 wire clk_bx_pad;
 wire spi_sclk_pad;
 wire test_mode_pad;
 wire clk_core_root;
 wire clk_bx_muxed;
 wire clk_bx_root;
 wire clk_bx_leaf;
 wire clk_bx_link;
 wire spi_muxed;
 wire [8:0] sram_address;
 wire pipe_out;
 wire [1:0] spi_bits;
 wire frame;
 wire word;

 // Pads
 sg13g2_IOPadIn \u_pad_clk_core.u_cell  (.pad(clk_core), .p2c(clk_core_pad));
 sg13g2_IOPadIn \u_pad_clk_bx.u_cell  (.pad(clk_bx), .p2c(clk_bx_pad));
 sg13g2_IOPadIn \u_pad_spi_sclk.u_cell  (.pad(spi_sclk), .p2c(spi_sclk_pad));
 sg13g2_IOPadIn \u_pad_test_mode.u_cell  (.pad(test_mode), .p2c(test_mode_pad));

 // Test arms: clk_core in shift
 sg13g2_mux2_1 \u_core.u_clk_rst.u_bx_mux.u_cell  (.A0(clk_bx_pad), .A1(clk_core_pad), .S(test_mode_pad), .X(clk_bx_muxed));
 sg13g2_mux2_1 \u_core.u_clk_rst.u_spi_mux.u_cell  (.A0(spi_sclk_pad), .A1(clk_core_pad), .S(test_mode_pad), .X(spi_muxed));

 // clk_core: a register, an SRAM and the partition
 sg13g2_buf_4 clk_core_root_buf (.A(clk_core_pad), .X(clk_core_root));
 sg13g2_dfrbpq_1 \u_core.u_store.address_reg  (.CLK(clk_core_root), .D(pipe_out), .RESET_B(1'b1), .Q(sram_address[0]));
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_store.u_macro  (.A_CLK(clk_core_root), .A_ADDR(sram_address));
 walk_pipe \u_core.u_pipe0  (.clk(clk_core_root), .d(frame), .q(pipe_out));

 // clk_bx: two leaves
 sg13g2_buf_4 clk_bx_root_buf (.A(clk_bx_muxed), .X(clk_bx_root));
 sg13g2_buf_4 clk_bx_link_buf (.A(clk_bx_root), .X(clk_bx_link));
 sg13g2_buf_4 clk_bx_leaf_buf (.A(clk_bx_root), .X(clk_bx_leaf));
 sg13g2_dfrbpq_1 \u_core.u_link1.frame_reg  (.CLK(clk_bx_link), .D(1'b0), .RESET_B(1'b1), .Q(frame));
 sg13g2_dfrbpq_1 \u_core.u_readout.word_reg  (.CLK(clk_bx_leaf), .D(frame), .RESET_B(1'b1), .Q(word));

 // spi_sclk: the shift register
 sg13g2_dfrbpq_1 \u_core.u_regs.shift_reg[0]  (.CLK(spi_muxed), .D(word), .RESET_B(1'b1), .Q(spi_bits[0]));
 sg13g2_dfrbpq_1 \u_core.u_regs.shift_reg[1]  (.CLK(spi_muxed), .D(spi_bits[0]), .RESET_B(1'b1), .Q(spi_bits[1]));
endmodule
