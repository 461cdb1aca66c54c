// Truncated carry-save tree for x*u + y*v

module phase_tree (
  input  logic [15:0] x,
  input  logic [15:0] y,
  input  logic [15:0] u,
  input  logic [15:0] v,
  output logic [24:0] sum,
  output logic [24:0] carry
);

  localparam int WIDTH = 25;
  localparam int ROWS  = 32;

  // rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int n = ROWS;
    for (int l = 0; l < level; l++) n = 2 * (n / 3) + n % 3;
    return n;
  endfunction

  function automatic int level_count();
    int l = 0;
    while (rows_at(l) > 2) l++;
    return l;
  endfunction

  localparam int LEVELS = level_count();

  // One signed 16 x 16 product in Baugh-Wooley form. Bits at 2^25 and above are dropped, so the
  // correction constant 2^16 + 2^31 reduces to 2^16, which rides in the free bit of row 0.
  function automatic logic [WIDTH-1:0] product_row(logic [15:0] a, logic [15:0] b, int j);
    logic [WIDTH-1:0] row;
    row = '0;
    for (int i = 0; i < 16; i++)
      if (i + j < WIDTH) row[i + j] = (a[i] & b[j]) ^ ((i == 15) != (j == 15));
    if (j == 0) row[16] = 1'b1;
    return row;
  endfunction

  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [WIDTH-1:0] row [COUNT];

    if (l == 0) begin : g_products
      // form partial products
      for (genvar j = 0; j < 16; j++) begin : g_row
        assign row[j]      = product_row(x, u, j);
        assign row[16 + j] = product_row(y, v, j);
      end
    end else begin : g_compress
      // compress three rows into two
      localparam int SOURCE = rows_at(l - 1);

      for (genvar g = 0; g < SOURCE / 3; g++) begin : g_csa
        logic [WIDTH-1:0] a, b, c, majority;
        assign a        = g_level[l - 1].row[3 * g];
        assign b        = g_level[l - 1].row[3 * g + 1];
        assign c        = g_level[l - 1].row[3 * g + 2];
        assign majority = (a & b) | (a & c) | (b & c);
        assign row[2 * g]     = a ^ b ^ c;
        assign row[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar k = 0; k < SOURCE % 3; k++) begin : g_pass
        assign row[2 * (SOURCE / 3) + k] = g_level[l - 1].row[3 * (SOURCE / 3) + k];
      end
    end
  end

  assign sum   = g_level[LEVELS].row[0];
  assign carry = g_level[LEVELS].row[1];

endmodule
