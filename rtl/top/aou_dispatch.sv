module aou_dispatch
  import aou_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    admit,
  input  logic [1:0]              head_slice,
  input  logic [BUCKET_WIDTH-1:0] head_bucket,
  input  logic [TAG_WIDTH-1:0]    alloc_tag,
  input  logic [SLICES-1:0]       iss_valid,
  output logic [SLICES-1:0]       credit_ok,
  output logic [SLICES-1:0]       disp_valid,
  output logic [TAG_WIDTH-1:0]    disp_tag,
  output logic [BUCKET_WIDTH-1:0] disp_bucket,
  output logic                    map_wen,
  output logic [6:0]              map_waddr,
  output logic [63:0]             map_wdata,
  output logic [63:0]             map_wmask
);

  localparam int CREDIT_WIDTH = $clog2(WAIT_DEPTH + 1);

  // dispatch register
  logic [SLICES-1:0] dispatch;

  // checks start once a reset has been seen, since a simulation may start from random state
  logic checking = 1'b0;

  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_dispatch
    assign dispatch[s] = admit & (head_slice == 2'(s));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      disp_valid <= '0;
    end else begin
      disp_valid <= dispatch;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      disp_tag <= alloc_tag;
      disp_bucket <= head_bucket;
    end
  end

  // dispatch credits, returned as issued tags enter t1
  logic [CREDIT_WIDTH-1:0] credit [SLICES];

  for (genvar s = 0; s < SLICES; s++) begin : g_credit
    always_ff @(posedge clk) begin
      if (reset) begin
        credit[s] <= CREDIT_WIDTH'(WAIT_DEPTH);
      end else if (dispatch[s] && !iss_valid[s]) begin
        credit[s] <= credit[s] - 1'b1;
      end else if (iss_valid[s] && !dispatch[s]) begin
        credit[s] <= credit[s] + 1'b1;
      end
    end

    assign credit_ok[s] = (credit[s] != '0);

    always_ff @(posedge clk) begin
      if (checking && !reset) begin
        assert (!(iss_valid[s] && !dispatch[s] && credit[s] == CREDIT_WIDTH'(WAIT_DEPTH)));
      end
    end
  end

  // tag map entry, four tags a word
  logic [15:0] map_entry;

  assign map_entry = {2'b00, head_slice, head_bucket};
  assign map_wen = admit;
  assign map_waddr = alloc_tag[TAG_WIDTH-1:2];
  assign map_wdata = {4{map_entry}};
  assign map_wmask = {48'd0, 16'hffff} << {alloc_tag[1:0], 4'd0};

endmodule
