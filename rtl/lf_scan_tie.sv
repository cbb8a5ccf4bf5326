module lf_scan_tie (
  output logic [7:0] lo
);

  sg13g2_tielo u_tie_0 (.L_LO(lo[0]));
  sg13g2_tielo u_tie_1 (.L_LO(lo[1]));
  sg13g2_tielo u_tie_2 (.L_LO(lo[2]));
  sg13g2_tielo u_tie_3 (.L_LO(lo[3]));
  sg13g2_tielo u_tie_4 (.L_LO(lo[4]));
  sg13g2_tielo u_tie_5 (.L_LO(lo[5]));
  sg13g2_tielo u_tie_6 (.L_LO(lo[6]));
  sg13g2_tielo u_tie_7 (.L_LO(lo[7]));

endmodule
