// ============================================================================
// rcc_top.v : port stand-in with an SPI enable path to spi_miso
// ============================================================================
module rcc_top (clk_bx, spi_sclk, link1_frame, bx_zero, trig_accept, ro_busy,
                spi_mosi, spi_cs_n, ro_data, ro_valid, spi_miso);
 input clk_bx;
 input spi_sclk;
 input link1_frame;
 input bx_zero;
 input trig_accept;
 input ro_busy;
 input spi_mosi;
 input spi_cs_n;
 output [0:0] ro_data;
 output ro_valid;
 output spi_miso;

 wire high;
 wire frame_q;
 wire zero_q;
 wire accept_q;
 wire busy_q;
 wire shift_q;

 sg13g2_tiehi u_high (.L_HI(high));

 // Bunch inputs and readout outputs on clk_bx
 sg13g2_dfrbpq_1 r_frame (.CLK(clk_bx), .D(link1_frame), .RESET_B(high), .Q(frame_q));
 sg13g2_dfrbpq_1 r_zero (.CLK(clk_bx), .D(bx_zero), .RESET_B(high), .Q(zero_q));
 sg13g2_dfrbpq_1 r_accept (.CLK(clk_bx), .D(trig_accept), .RESET_B(high), .Q(accept_q));
 sg13g2_dfrbpq_1 r_busy (.CLK(clk_bx), .D(ro_busy), .RESET_B(high), .Q(busy_q));
 sg13g2_buf_1 u_data (.A(frame_q), .X(ro_data[0]));
 sg13g2_buf_1 u_valid (.A(zero_q), .X(ro_valid));

 // SPI shift register, with spi_miso enabled by spi_cs_n low
 sg13g2_dfrbpq_1 r_shift (.CLK(spi_sclk), .D(spi_mosi), .RESET_B(high), .Q(shift_q));
 sg13g2_nor2_1 u_miso (.A(shift_q), .B(spi_cs_n), .Y(spi_miso));
endmodule
