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
  // Both terms are kept apart, because synthesis otherwise adds the consensus term of the
  // select, which joins the pin to every reset register while test_mode is 0.
  (* keep *) wire pin_reset;
  (* keep *) wire sampled_reset;

  assign pin_reset = test_mode & ~reset_n_in;
  assign sampled_reset = ~test_mode & reset_sampled;
  assign rst = pin_reset | sampled_reset;

endmodule
