module aou_tag_decode #(
  parameter int INDEX_WIDTH = 9
) (
  input  logic                        enable,
  input  logic [INDEX_WIDTH-1:0]      index,
  output logic [(1<<INDEX_WIDTH)-1:0] onehot
);

  localparam int LOW_WIDTH = INDEX_WIDTH / 2;
  localparam int HIGH_WIDTH = INDEX_WIDTH - LOW_WIDTH;

  // predecode
  logic [(1<<LOW_WIDTH)-1:0] low_onehot;
  logic [(1<<HIGH_WIDTH)-1:0] high_onehot;

  always_comb begin
    for (int i = 0; i < (1 << LOW_WIDTH); i++) begin
      low_onehot[i] = (index[LOW_WIDTH-1:0] == LOW_WIDTH'(i));
    end
    for (int i = 0; i < (1 << HIGH_WIDTH); i++) begin
      high_onehot[i] = enable & (index[INDEX_WIDTH-1:LOW_WIDTH] == HIGH_WIDTH'(i));
    end
  end

  // final and
  always_comb begin
    for (int i = 0; i < (1 << INDEX_WIDTH); i++) begin
      onehot[i] = high_onehot[i >> LOW_WIDTH] & low_onehot[i % (1 << LOW_WIDTH)];
    end
  end

endmodule
