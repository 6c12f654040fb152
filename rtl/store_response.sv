// Response queue with registered head

module store_response #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             p_run,
  input  logic             reserve,
  output logic             space,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [2:0]       stored;
  logic [2:0]       claimed;
  logic [2:0]       stored_next;
  logic [2:0]       write_index;
  logic             pop;

  assign pop = out_valid && out_ready;
  assign stored_next = stored + {2'b00, push} - {2'b00, pop};
  assign write_index = stored - {2'b00, pop};
  assign space = claimed != 3'(DEPTH);
  assign out_data = entry[0];

  // Count stored entries and entries claimed by reads in flight. A response
  // already shown stays valid while p_run is low, so the port only sees
  // backpressure and never a withdrawn beat.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 3'd0;
      claimed <= 3'd0;
      out_valid <= 1'b0;
    end else begin
      stored <= stored_next;
      claimed <= claimed + {2'b00, reserve} - {2'b00, pop};
      out_valid <= (stored_next != 3'd0) && (p_run || (out_valid && !pop));
    end
  end

  // Shift toward the head and append behind the last entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry[i] <= '0;
      end else if (push && (write_index == 3'(i))) begin
        entry[i] <= push_data;
      end else if (pop && (i < DEPTH - 1)) begin
        entry[i] <= entry[(i + 1) % DEPTH];
      end
    end
  end

endmodule
