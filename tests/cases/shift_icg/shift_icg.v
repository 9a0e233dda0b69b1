// Ingress header clock gate in scan shift: its enable is masked by test_mode, as link_rx_ready is
module shift_icg (
  input  clk,
  input  scan_en,
  input  test_mode,
  input  ready_n,
  input  d,
  input  scan_in,
  output q
);

  wire enable;
  wire gated_clk;
  wire launch_n;

  NOR2xp33_ASAP7_75t_L u_enable (.A(ready_n), .B(test_mode), .Y(enable));

  ICGx1_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L u_launch (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in), .QN(launch_n));
  SDFHx1_ASAP7_75t_L u_capture (.CLK(gated_clk), .D(d), .SE(scan_en), .SI(launch_n), .QN(q));

endmodule
