module reset_sync (
  input clk,
  input reset_n_in,
  input test_mode,
  output rst
);

  wire reset_sampled;

  // assertion is synchronized too, so reset takes effect two or three cycles after the pin falls
  sync2 u_sync (
    .clk(clk),
    .d(~reset_n_in),
    .q(reset_sampled)
  );

  // scan test drives the reset straight from the pin
  assign rst = test_mode ? ~reset_n_in : reset_sampled;

endmodule
