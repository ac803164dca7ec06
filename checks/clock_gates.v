// Clock gate models that the Liberty-derived cell models leave out.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input GATE;
  input CLK;
  input SCE;
  reg enable;
  always @(*)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;

  // In a four-state run an unknown enable at a rising edge would stop or pass the edge. It counts once the enable
  // has been known, since at power-up a gate may wait for its unit's reset copy.
  reg known = 1'b0;
  always @(posedge CLK)
    if (GATE === 1'b0 || GATE === 1'b1)
      known <= 1'b1;
    else if (known && SCE !== 1'b1)
      $display("ERROR: unknown clock-gate enable in %m at %t", $realtime);
endmodule

module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input GATE;
  input CLK;
  reg enable;
  always @(*)
    if (!CLK)
      enable = GATE;
  assign GCLK = CLK & enable;
endmodule
