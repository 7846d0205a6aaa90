module host_link_pipe
  import es_pkg::*;
(
  input  logic                       clk,
  input  logic [HOST_LINK_WIDTH-1:0] link_in,
  output logic [HOST_LINK_WIDTH-1:0] link_out
);

  // west and east stages
  logic [HOST_LINK_WIDTH-1:0] west_stage;

  always_ff @(posedge clk) begin
    west_stage <= link_in;
    link_out <= west_stage;
  end

endmodule
