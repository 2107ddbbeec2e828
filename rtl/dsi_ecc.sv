// DSI packet header ECC (Hamming code over the 24 header bits)
module dsi_ecc (
  input  logic [23:0] header,
  output logic [7:0]  ecc
);

  assign ecc[0] = ^{header[0], header[1], header[2], header[4], header[5], header[7], header[10],
                    header[11], header[13], header[16], header[20], header[21], header[22], header[23]};
  assign ecc[1] = ^{header[0], header[1], header[3], header[4], header[6], header[8], header[10],
                    header[12], header[14], header[17], header[20], header[21], header[22], header[23]};
  assign ecc[2] = ^{header[0], header[2], header[3], header[5], header[6], header[9], header[11],
                    header[12], header[15], header[18], header[20], header[21], header[22]};
  assign ecc[3] = ^{header[1], header[2], header[3], header[7], header[8], header[9], header[13],
                    header[14], header[15], header[19], header[20], header[21], header[23]};
  assign ecc[4] = ^{header[4], header[5], header[6], header[7], header[8], header[9], header[16],
                    header[17], header[18], header[19], header[20], header[22], header[23]};
  assign ecc[5] = ^{header[10], header[11], header[12], header[13], header[14], header[15], header[16],
                    header[17], header[18], header[19], header[21], header[22], header[23]};
  assign ecc[7:6] = 2'b00;

endmodule
