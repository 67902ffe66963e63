module lmx_tx_out (
  input  logic          clk,
  input  logic          read_valid,
  input  logic [1023:0] read_data,
  input  logic [63:0]   idle_word,
  output logic [1023:0] tx_data
);

  logic [1023:0] data_q;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) begin
      data_q[64*n +: 64] <= read_valid ? read_data[64*n +: 64] : idle_word;
    end
  end

  assign tx_data = data_q;

endmodule
