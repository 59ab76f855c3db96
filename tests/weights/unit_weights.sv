// Bench-side check, bound into every tile_accumulate: from a unit's first active row up to and
// including its last, the row weights on the accumulate stage's inputs stay those of the first
// row, in every cycle, idle cycles included. The unit's weights are taken at its first row by a
// register behind a clock gate; where this holds, that register would take the same value in
// any cycle of the unit, so holding the gate open there changes nothing at the outputs.
module unit_weights_check (
  input logic       clk,
  input logic       rst_n,
  input logic       row_valid,
  input logic       row_first,
  input logic       row_last,
  input logic       row_active,
  input logic [7:0] row_alpha,
  input logic [7:0] row_beta
);

  logic       in_unit = 1'b0;
  logic [7:0] first_alpha;
  logic [7:0] first_beta;
  int         units = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_unit <= 1'b0;
    end else if (row_valid && row_active && row_first) begin
      in_unit <= !row_last;
      first_alpha <= row_alpha;
      first_beta <= row_beta;
    end else if (in_unit) begin
      if (row_alpha !== first_alpha || row_beta !== first_beta)
        $error("assertion failed: unit weights changed inside a unit in %m: alpha %0d beta %0d, first row %0d %0d",
               row_alpha, row_beta, first_alpha, first_beta);
      if (row_valid && row_active && row_last) begin
        in_unit <= 1'b0;
        units <= units + 1;
      end
    end
  end

  final $display("UNIT_WEIGHTS %m: %0d units checked", units);

endmodule

bind tile_accumulate unit_weights_check u_unit_weights_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .row_valid  (row_valid),
  .row_first  (row_first),
  .row_last   (row_last),
  .row_active (row_active),
  .row_alpha  (row_alpha),
  .row_beta   (row_beta)
);
