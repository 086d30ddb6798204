module otley_vsr #(
  parameter int PRIMS = 512
) (
`include "otley_vsr_ports.svh"
);

`include "otley_vsr_body.svh"

endmodule
