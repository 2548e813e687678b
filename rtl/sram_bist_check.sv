// Registered MBIST compare of a macro read word against one repeated bit.
module sram_bist_check #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             check,
  input  logic             expect_bit,
  input  logic [WIDTH-1:0] rdata,
  output logic             bist_err
);

  logic check_q;
  logic expect_q;

  // READ CYCLE
  always_ff @(posedge clk) begin
    check_q <= check;
    expect_q <= expect_bit;
  end

  // DATA CYCLE
  always_ff @(posedge clk) begin
    bist_err <= check_q & (|(rdata ^ {WIDTH{expect_q}}));
  end

endmodule
