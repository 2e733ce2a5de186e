// Four-byte hash

module bpc_eng_hash (
  input  logic [31:0] key,
  output logic [8:0]  bucket
);

  logic [31:0] folded;

  assign folded = key ^ (key >> 9) ^ (key >> 18) ^ (key >> 27);
  assign bucket = folded[8:0];

endmodule
