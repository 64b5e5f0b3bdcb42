// Window, bank layout, result tags and the Gram entry table of the identification engine.
package ec_ident_pkg;

  import ec_pkg::*;

  // SUM WINDOW
  localparam int FIRST   = D_MIN + LAG_COUNT;   // first n of every lag and Gram sum
  localparam int PRIME   = 3;                   // stream samples ahead of the first product

  // BANK LAYOUT
  localparam int GRAM_BASE   = 128;
  localparam int ENTRY_COUNT = 14;

  // RESULT TAGS
  localparam logic [2:0] TAG_NONE      = 3'd0;
  localparam logic [2:0] TAG_LAG       = 3'd1;
  localparam logic [2:0] TAG_MU        = 3'd2;
  localparam logic [2:0] TAG_ENTRY     = 3'd3;
  localparam logic [2:0] TAG_WINDOW    = 3'd4;
  localparam logic [2:0] TAG_NUMERATOR = 3'd5;
  localparam logic [2:0] TAG_QUOTIENT  = 3'd6;

  // GRAM SOURCES
  localparam logic [2:0] SRC_X0 = 3'd0;
  localparam logic [2:0] SRC_X1 = 3'd1;
  localparam logic [2:0] SRC_X2 = 3'd2;
  localparam logic [2:0] SRC_C  = 3'd3;
  localparam logic [2:0] SRC_R  = 3'd4;

  // ENTRY TABLE
  // Entry e forms sum A conj(B); M[i][j] = sum conj(phi_i) phi_j has A = phi_j and
  // B = phi_i, and q[i] (column 4) has A = rx and B = phi_i.
  function automatic logic [2:0] entry_row(input int e);
    case (e)
      0, 1, 2, 6, 12: return 3'd0;
      3, 4, 7, 13:    return 3'd1;
      5, 8, 11:       return 3'd2;
      default:        return 3'd3;
    endcase
  endfunction

  function automatic logic [2:0] entry_column(input int e);
    case (e)
      0:               return 3'd0;
      1, 3:            return 3'd1;
      2, 4, 5:         return 3'd2;
      6, 7, 8, 9:      return 3'd3;
      default:         return 3'd4;
    endcase
  endfunction

  function automatic logic entry_cubic(input int e);
    return e >= 6 && e <= 10;
  endfunction

  function automatic logic [2:0] entry_a(input int e);
    case (e)
      0:          return SRC_X0;
      1, 3:       return SRC_X1;
      2, 4, 5:    return SRC_X2;
      6, 7, 8, 9: return SRC_C;
      default:    return SRC_R;
    endcase
  endfunction

  function automatic logic [2:0] entry_b(input int e);
    case (e)
      0, 1, 2, 6, 12: return SRC_X0;
      3, 4, 7, 13:    return SRC_X1;
      5, 8, 11:       return SRC_X2;
      default:        return SRC_C;
    endcase
  endfunction

  // Index of the entry that holds M[row][column] (row <= column) or q[row] (column 4).
  function automatic int entry_index(input int row, input int column);
    for (int e = 0; e < ENTRY_COUNT; e++) begin
      if (entry_row(e) == 3'(row) && entry_column(e) == 3'(column)) begin
        return e;
      end
    end
    return 0;
  endfunction

endpackage
