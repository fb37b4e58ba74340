// Two-flop synchronizer for a level or a Gray-coded word.
module rsb_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  (* async_reg = "true", keep = "true" *) logic [WIDTH-1:0] first_stage;
  (* async_reg = "true", keep = "true" *) logic [WIDTH-1:0] second_stage;

  always_ff @(posedge clk) begin
    first_stage <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
