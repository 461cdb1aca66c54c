// Handover report history

module handover_history (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write,
  input  logic        clear,
  input  logic [2:0]  write_index,
  input  logic [8:0]  write_entry,
  input  logic [2:0]  read_index,
  output logic [8:0]  read_entry
);

  logic [8:0] entries [8];
  logic [7:0]  entry_gclk;

  for (genvar i = 0; i < 8; i++) begin : g_entry
    logic [8:0] value;

    // Clock one entry per write, and every entry on a clear. A clear marks the entries inactive, and the
    // entry written with it too, since that one was also made before the clear.
    clock_gate u_gate (
      .clk    (clk),
      .enable (clear || (write && write_index == 3'(i))),
      .scan_en(scan_en),
      .gclk   (entry_gclk[i])
    );

    always_ff @(posedge entry_gclk[i] or negedge rst_n) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= {write_entry[8:1], write_entry[0] && !clear};
      end
    end

    assign entries[i] = value;
  end

  assign read_entry = entries[read_index];

endmodule
