// ============================================================================
// secded_pkg.sv : (72,64) Hamming SECDED code tables
// ============================================================================

// Codeword {parity, check[6:0], data[63:0]}. Data bit i sits at the i-th
// Hamming position from 3 upward that is not a power of two, check bit j at
// position 2^j, and the parity bit covers the other 71 bits. Row j of the
// table below marks the data bits whose position has bit j set.

package secded_pkg;

  function automatic logic [63:0] secded_mask(input int row);
    case (row)
      0:       return 64'hAB55_5555_56AA_AD5B;
      1:       return 64'hCD99_9999_9B33_366D;
      2:       return 64'hF1E1_E1E1_E3C3_C78E;
      3:       return 64'h01FE_01FE_03FC_07F0;
      4:       return 64'h01FF_FE00_03FF_F800;
      5:       return 64'h01FF_FFFF_FC00_0000;
      default: return 64'hFE00_0000_0000_0000;
    endcase
  endfunction

  function automatic logic [6:0] secded_position(input logic [5:0] bit_index);
    logic [6:0]  position;
    logic [63:0] mask;
    for (int j = 0; j < 7; j++) begin
      mask        = secded_mask(j);
      position[j] = mask[bit_index];
    end
    return position;
  endfunction

  function automatic logic [6:0] secded_check(input logic [63:0] data);
    logic [6:0] check;
    for (int j = 0; j < 7; j++) check[j] = ^(data & secded_mask(j));
    return check;
  endfunction

  function automatic logic [71:0] secded_encode(input logic [63:0] data);
    logic [6:0] check;
    check = secded_check(data);
    return {^{data, check}, check, data};
  endfunction

endpackage
