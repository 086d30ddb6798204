module otley_vsr_2k #(
  parameter int PRIMS = 2048
) (
`include "otley_vsr_ports.svh"
);

`include "otley_vsr_body.svh"

endmodule
