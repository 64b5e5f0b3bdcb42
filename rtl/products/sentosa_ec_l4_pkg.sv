// Configuration of the four-lane product sentosa_ec_l4.
package ec_product_pkg;

  localparam int LANES = 4;

endpackage
