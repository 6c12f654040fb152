// Access order queue

module store_order (
  input  logic clk,
  input  logic rst_n,
  input  logic read_mark,
  input  logic write_mark,
  input  logic write_first,
  input  logic pop,
  output logic head_valid,
  output logic head_write
);

  logic [7:0] token;
  logic [3:0] write_pointer;
  logic [3:0] read_pointer;
  logic       first_valid;
  logic       first_write;
  logic       second_valid;
  logic [2:0] second_index;

  // Order two marks of one edge by the caller's rule
  assign first_valid = read_mark || write_mark;
  assign first_write = write_mark && (write_first || !read_mark);
  assign second_valid = read_mark && write_mark;
  assign second_index = write_pointer[2:0] + 3'd1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (first_valid && (write_pointer[2:0] == 3'(i))) begin
        token[i] <= first_write;
      end else if (second_valid && (second_index == 3'(i))) begin
        token[i] <= !write_first;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer <= 4'd0;
    end else begin
      write_pointer <= write_pointer + {3'b000, first_valid} + {3'b000, second_valid};
      read_pointer <= read_pointer + {3'b000, pop};
    end
  end

  assign head_valid = write_pointer != read_pointer;
  assign head_write = token[read_pointer[2:0]];

endmodule
