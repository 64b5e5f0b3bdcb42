// Configuration of the three-lane product sentosa_ec.
package ec_product_pkg;

  localparam int LANES = 3;

endpackage
