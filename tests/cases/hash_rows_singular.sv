// ----------------------------------------------------------------------------
// hash_rows_singular.sv : hash matrix with two equal rows
// ----------------------------------------------------------------------------
package hash_rows_singular;

  // Row i selects the masked key bits that are XORed into bucket bit i
  localparam logic [255:0] HASH_ROWS [8] = '{
    256'he74c6e7802bc6071b6b0d4940ef0306cbfe2d088e5183c8d94c41fe0d2400637,
    256'he74c6e7802bc6071b6b0d4940ef0306cbfe2d088e5183c8d94c41fe0d2400637,
    256'hbd335a174cefb0bf1144b10febb1e2c610ee9c039457896c4041af2d7c65ebf8,
    256'hb05de75f2e6c2299f6d6b9079d11f6906d85817b888433cf11d33c3a966db40c,
    256'h7d01fa414d7f0408d569b3e39e3eb9273701b65b2c705241bc37437522cfc2ce,
    256'hf7b566a99e9d11669420797d15333c0de83195be0b282c62f76559e68eabf0d9,
    256'h71dceace7d5c342cd7c36062a7ccffc4aa5ea9bfcdd093a11c49adeb6ae690f6,
    256'h50989b0be8f8b929c026df0e05c4ecde815439904f6e3b5135992f3d240e82b2
  };

endpackage : hash_rows_singular
