// =============================================================
// wae_splitter_fifo.sv    two-entry request queue
// =============================================================

module wae_splitter_fifo #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic [1:0]       count
);

  logic [WIDTH-1:0] slot_q [2];
  logic             write_q;
  logic             read_q;
  logic [1:0]       count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      slot_q[write_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
      read_q  <= 1'b0;
      count_q <= '0;
    end else begin
      write_q <= write_q ^ push;
      read_q  <= read_q ^ pop;
      count_q <= count_q + {1'b0, push} - {1'b0, pop};
    end
  end

  assign head  = slot_q[read_q];
  assign count = count_q;

endmodule
