module lf_clock_delay (
  input  logic a,
  output logic y
);

  logic inverted;
  logic delayed_0;
  logic delayed_1;

  // the chain inverts and gives about 1.45 ns at slow and 0.63 ns at fast
  // into 80 fF of pad input and wire, which the buffer keeps off the last
  // delay cell
  sg13g2_inv_1 u_inv (
    .A (a),
    .Y (inverted)
  );

  sg13g2_dlygate4sd3_1 u_dly_0 (
    .A (inverted),
    .X (delayed_0)
  );

  sg13g2_dlygate4sd3_1 u_dly_1 (
    .A (delayed_0),
    .X (delayed_1)
  );

  sg13g2_buf_4 u_buf (
    .A (delayed_1),
    .X (y)
  );

endmodule
