module views_gate (clk, scan_en, enable, d, q_n);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q_n;

  wire launch_n;

  DFFHQNx1_ASAP7_75t_R u_launch (.CLK(clk), .D(d), .QN(launch_n));
  views_gate_branch u_branch (.clk(clk), .scan_en(scan_en), .enable(enable), .d(launch_n), .q_n(q_n));
endmodule

module views_gate_branch (clk, scan_en, enable, d, q_n);
  input clk;
  input scan_en;
  input enable;
  input d;
  output q_n;

  wire gated_clk;

  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));
  DFFHQNx1_ASAP7_75t_R u_capture (.CLK(gated_clk), .D(d), .QN(q_n));
endmodule
