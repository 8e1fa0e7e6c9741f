// Netlist with the ECO's registers and a decode of address 0x03 in place of 0x01.
module eco_nets_case (clk, rst_n, d);
  input clk;
  input rst_n;
  input d;

  wire \u_reg_port.access_address[0] ;
  wire \u_reg_port.access_address[1] ;
  wire \u_reg_port.access_address[2] ;
  wire \u_reg_port.access_address[3] ;
  wire \u_reg_port.access_address[4] ;
  wire \u_reg_port.access_address[5] ;
  wire \u_reg_port.access_address[6] ;
  wire \u_reg_port.access_address[7] ;
  wire \u_reg_port.access_valid ;
  wire \u_reg_port.access_write ;
  wire \u_reg_port.access_write_data[7] ;
  wire \u_fetch.cand_end ;
  wire \u_fetch.cand_end_sent ;
  wire plate_sent_n;
  wire write_n;
  wire high_zero;
  wire middle_zero;
  wire address_0_n;
  wire select_2;
  wire select_2_n;
  wire select_3;

  sg13g2_dfrbpq_1 \u_reg_port.access_address[0]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[0] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[1]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[1] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[2]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[2] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[3]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[3] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[4]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[4] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[5]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[5] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[6]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[6] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_address[7]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_address[7] ));
  sg13g2_dfrbpq_1 \u_reg_port.access_valid$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_valid ));
  sg13g2_dfrbpq_1 \u_reg_port.access_write$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_write ));
  sg13g2_dfrbpq_1 \u_reg_port.access_write_data[7]$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_reg_port.access_write_data[7] ));
  sg13g2_dfrbpq_1 \u_fetch.cand_end$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_fetch.cand_end ));
  sg13g2_dfrbpq_1 \u_fetch.cand_end_sent$_DFF_ (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(\u_fetch.cand_end_sent ));

  sg13g2_nand2_1 g_plate (.A(\u_fetch.cand_end ), .B(\u_fetch.cand_end_sent ), .Y(plate_sent_n));
  sg13g2_nand2_1 g_write (.A(\u_reg_port.access_valid ), .B(\u_reg_port.access_write ), .Y(write_n));
  sg13g2_nor4_1 g_high (.A(\u_reg_port.access_address[7] ), .B(\u_reg_port.access_address[6] ), .C(\u_reg_port.access_address[5] ), .D(\u_reg_port.access_address[4] ), .Y(high_zero));
  sg13g2_nor2_1 g_middle (.A(\u_reg_port.access_address[3] ), .B(\u_reg_port.access_address[2] ), .Y(middle_zero));
  sg13g2_inv_1 g_address_0 (.A(\u_reg_port.access_address[0] ), .Y(address_0_n));
  sg13g2_and4_1 g_select_2 (.A(high_zero), .B(middle_zero), .C(\u_reg_port.access_address[1] ), .D(address_0_n), .X(select_2));
  sg13g2_inv_1 g_select_2_n (.A(select_2), .Y(select_2_n));
  sg13g2_and4_1 g_select_3 (.A(high_zero), .B(middle_zero), .C(\u_reg_port.access_address[1] ), .D(\u_reg_port.access_address[0] ), .X(select_3));

endmodule
