// Two-entry skid buffer

module store_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             p_run,
  input  logic             block,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             advance;
  logic             spare_valid_next;

  assign accept = in_valid && in_ready;
  assign advance = !out_valid || out_ready;
  assign spare_valid_next = advance ? 1'b0 : (spare_valid || accept);

  // Refill the head, oldest entry first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= spare_valid || accept;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && (spare_valid || accept)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
  end

  // Park a beat that arrives while the head is stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && !advance) begin
      spare_data <= in_data;
    end
  end

  // Register ready from the next occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= p_run && !block && !spare_valid_next;
    end
  end

endmodule
