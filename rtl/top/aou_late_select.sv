// kept as its own module, because abc times every input of a flat cone as if it
// arrived at the clock edge and would move a late select back into the logic before it
(* keep_hierarchy *)
module aou_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic [WIDTH-1:0] high,
  input  logic [WIDTH-1:0] low,
  output logic [WIDTH-1:0] out
);

  assign out = select ? high : low;

endmodule
