// Constants shared by the live path and the identification engine.
package ec_pkg;

  // LAG GEOMETRY
  localparam int LAG_OFFSET = 12;   // centre-tap lag = LAG_OFFSET + b + s + mu
  localparam int D_MIN      = 15;   // shortest centre-tap lag at commit (b = 1, s = 2, mu = 0)
  localparam int LAG_COUNT  = 128;
  localparam int BLOCK_LEN  = 1024;

endpackage
