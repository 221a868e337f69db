module aou_first_set #(
  parameter int WIDTH = 256,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       bits,
  output logic                   found,
  output logic [INDEX_WIDTH-1:0] index
);

  // balanced tree, lower index wins at every node
  logic [WIDTH-1:0] level_found [INDEX_WIDTH+1];
  logic [INDEX_WIDTH-1:0] level_index [INDEX_WIDTH+1][WIDTH];

  always_comb begin
    for (int n = 0; n < WIDTH; n++) begin
      level_found[0][n] = bits[n];
      level_index[0][n] = '0;
    end
    for (int level = 0; level < INDEX_WIDTH; level++) begin
      for (int n = 0; n < WIDTH; n++) begin
        if (n < (WIDTH >> (level + 1))) begin
          level_found[level+1][n] = level_found[level][2*n] | level_found[level][2*n+1];
          if (level_found[level][2*n]) begin
            level_index[level+1][n] = level_index[level][2*n];
          end else begin
            level_index[level+1][n] = level_index[level][2*n+1] | INDEX_WIDTH'(1 << level);
          end
        end else begin
          level_found[level+1][n] = 1'b0;
          level_index[level+1][n] = '0;
        end
      end
    end
  end

  assign found = level_found[INDEX_WIDTH][0];
  assign index = level_index[INDEX_WIDTH][0];

endmodule
