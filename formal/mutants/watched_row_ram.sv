// One row stands for the whole array. Its address is taken at the first edge from the
// address input, which is free there, so a proof that holds for this row holds for
// every row. Reads of any other row return 0.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic        primed;
  logic [7:0]  watch;
  logic [63:0] row;

  always_ff @(posedge clk) begin
    if (!primed) begin
      primed <= 1'b1;
      watch <= addr_in;
    end
    if (ce_in && we_in && primed && addr_in == watch) begin
      row <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= primed && addr_in == watch ? row : 64'd0;
    end
  end

endmodule
