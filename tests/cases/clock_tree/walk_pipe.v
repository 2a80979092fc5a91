// ============================================================================
// walk_pipe.v : partition stand-in with a clock tree of its own
// ============================================================================
module walk_pipe (clk, d, q);
 input clk;
 input d;
 output q;

 wire clk_leaf;
 wire stage;

 sg13g2_buf_4 clk_buf (.A(clk), .X(clk_leaf));
 sg13g2_dfrbpq_1 first_reg (.CLK(clk_leaf), .D(d), .RESET_B(1'b1), .Q(stage));
 sg13g2_dfrbpq_1 second_reg (.CLK(clk_leaf), .D(stage), .RESET_B(1'b1), .Q(q));
endmodule
