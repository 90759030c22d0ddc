// Packet buffer watch model

module fakeram7_64x256 (
  output reg [255:0] rd_out,
  input      [5:0]   addr_in,
  input              we_in,
  input      [255:0] wd_in,
  input              clk,
  input              ce_in
);
  // Watch one address without data
  // The mutant writes at every access, so after a read its copy of the word
  // differs from the original's until the next write. Flag a second read of
  // the watched address before a write, the only way the mutant can return
  // other data.
  reg [5:0] watched;
  reg stale = 1'b0;
  wire hit = ce_in && (addr_in == watched);

  always @(posedge clk) begin
    watched <= watched;
    rd_out <= 256'd0;
    if (hit) stale <= !we_in;
  end

  always @* if (hit && !we_in) assert (!stale);
endmodule
