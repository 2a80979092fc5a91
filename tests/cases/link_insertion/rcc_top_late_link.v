// ============================================================================
// rcc_top_late_link.v : top stand-in with one late link register
// ============================================================================
module rcc_top (clk_bx, clk_core, test_mode, link1_frame, link1_data);
 input clk_bx;
 input clk_core;
 input test_mode;
 input link1_frame;
 input [1:0] link1_data;

 wire clk_bx_pad;
 wire clk_bx_muxed;
 wire test_mode_pad;
 wire clk_bx_root;
 wire [7:0] clk_bx_late;
 wire clk_core_pad;
 wire clk_core_root;
 wire frame_pad;
 wire [1:0] data_pad;
 wire frame_captured;
 wire [1:0] data_captured;
 wire [8:0] sram_address;
 wire [31:0] sram_read;
 wire read_captured;

 // Clock pads
 sg13g2_IOPadIn \u_pad_clk_bx.u_cell  (.pad(clk_bx), .p2c(clk_bx_pad));
 sg13g2_IOPadIn \u_pad_clk_core.u_cell  (.pad(clk_core), .p2c(clk_core_pad));
 sg13g2_IOPadIn \u_pad_test_mode.u_cell  (.pad(test_mode), .p2c(test_mode_pad));

 // Test arm: clk_core in shift
 sg13g2_mux2_1 \u_core.u_clk_rst.u_bx_mux.u_cell  (.A0(clk_bx_pad), .A1(clk_core_pad), .S(test_mode_pad), .X(clk_bx_muxed));

 // Link pads and their capture registers
 sg13g2_IOPadIn \u_pad_link1_frame.u_cell  (.pad(link1_frame), .p2c(frame_pad));
 sg13g2_IOPadIn \g_link1_data[0].u_pad.u_cell  (.pad(link1_data[0]), .p2c(data_pad[0]));
 sg13g2_IOPadIn \g_link1_data[1].u_pad.u_cell  (.pad(link1_data[1]), .p2c(data_pad[1]));

 sg13g2_buf_4 clk_bx_root_buf (.A(clk_bx_muxed), .X(clk_bx_root));
 sg13g2_dfrbpq_1 \u_core.u_link1.frame_pad_reg  (.CLK(clk_bx_root), .D(frame_pad), .RESET_B(1'b1), .Q(frame_captured));
 sg13g2_dfrbpq_1 \u_core.u_link1.data_pad_reg[0]  (.CLK(clk_bx_root), .D(data_pad[0]), .RESET_B(1'b1), .Q(data_captured[0]));

 // Late branch: eight weak buffers on long wires
 sg13g2_buf_1 clk_bx_late_buf0 (.A(clk_bx_root), .X(clk_bx_late[0]));
 sg13g2_buf_1 clk_bx_late_buf1 (.A(clk_bx_late[0]), .X(clk_bx_late[1]));
 sg13g2_buf_1 clk_bx_late_buf2 (.A(clk_bx_late[1]), .X(clk_bx_late[2]));
 sg13g2_buf_1 clk_bx_late_buf3 (.A(clk_bx_late[2]), .X(clk_bx_late[3]));
 sg13g2_buf_1 clk_bx_late_buf4 (.A(clk_bx_late[3]), .X(clk_bx_late[4]));
 sg13g2_buf_1 clk_bx_late_buf5 (.A(clk_bx_late[4]), .X(clk_bx_late[5]));
 sg13g2_buf_1 clk_bx_late_buf6 (.A(clk_bx_late[5]), .X(clk_bx_late[6]));
 sg13g2_buf_1 clk_bx_late_buf7 (.A(clk_bx_late[6]), .X(clk_bx_late[7]));
 sg13g2_dfrbpq_1 \u_core.u_link1.data_pad_reg[1]  (.CLK(clk_bx_late[7]), .D(data_pad[1]), .RESET_B(1'b1), .Q(data_captured[1]));

 // One store macro and the registers beside it
 sg13g2_buf_4 clk_core_root_buf (.A(clk_core_pad), .X(clk_core_root));
 sg13g2_dfrbpq_1 \u_core.u_store.address_reg  (.CLK(clk_core_root), .D(frame_captured), .RESET_B(1'b1), .Q(sram_address[0]));
 RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_store.u_macro  (.A_CLK(clk_core_root), .A_ADDR(sram_address), .A_DOUT(sram_read));
 sg13g2_dfrbpq_1 \u_core.u_store.read_reg  (.CLK(clk_core_root), .D(sram_read[0]), .RESET_B(1'b1), .Q(read_captured));
endmodule
