// The sign-off bench never overrides the design's parameters, so each size sets the bench and the design
// together here.

config wqs_tb_lanes2;
  design wqs_tb;
  instance wqs_tb use #(.LANES(2));
  instance wqs_tb.dut use #(.LANES(2));
endconfig

config wqs_tb_lanes4;
  design wqs_tb;
  instance wqs_tb use #(.LANES(4));
  instance wqs_tb.dut use #(.LANES(4));
endconfig

config wqs_tb_lanes6;
  design wqs_tb;
  instance wqs_tb use #(.LANES(6));
  instance wqs_tb.dut use #(.LANES(6));
endconfig
