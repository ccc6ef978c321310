module rdr_bank (clk, scan_en, inst_req_valid, upd_valid, inst_rsp_hit);
  input clk;
  input scan_en;
  input inst_req_valid;
  input upd_valid;
  output inst_rsp_hit;
  wire clknet_0_clk;
  wire sram_gated_clk;
  wire sram_clk;
  wire valid_d;
  wire valid_qn;
  wire upd_d;
  wire upd_qn;
  wire [127:0] read_data;

  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
  ICGx1_ASAP7_75t_R \u_inst.u_sram.u_gate.u_icg  (.CLK(clknet_0_clk), .ENA(inst_req_valid), .SE(scan_en), .GCLK(sram_gated_clk));
  BUFx2_ASAP7_75t_R clkbuf_1_sram (.A(sram_gated_clk), .Y(sram_clk));
  fakeram_256x128 \u_inst.u_sram.u_macro  (.clk(sram_clk), .ce_in(inst_req_valid), .we_in(1'b0), .addr_in(8'h00), .wd_in(128'h0), .rd_out(read_data));
  DFFHQNx1_ASAP7_75t_R \u_inst.valid_q$_DFF_P_  (.CLK(clknet_0_clk), .D(valid_d), .QN(valid_qn));
  DFFHQNx1_ASAP7_75t_R \u_update.upd_data[0]$_DFF_P_  (.CLK(clknet_0_clk), .D(upd_d), .QN(upd_qn));
  NAND2x1_ASAP7_75t_R _1021_ (.A(valid_qn), .B(inst_req_valid), .Y(valid_d));
  BUFx2_ASAP7_75t_R hold3 (.A(upd_qn), .Y(upd_d));
  INVx1_ASAP7_75t_R output12 (.A(valid_qn), .Y(inst_rsp_hit));
endmodule
