// Reference row alignment and response port

module ref_align #(
  parameter int QUEUE_DEPTH = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic p_run,

  input  logic             row_valid,
  input  logic             row_left,
  input  logic             row_half,
  input  logic             row_bit10,
  input  logic [15:0][4:0] row_lane_index,
  input  logic [15:0]      row_lane_enable,
  input  logic [7:0]       row_id,
  input  logic             row_last,

  input  logic [1:0][255:0] read_data,

  output logic         ref_rsp_valid,
  input  logic         ref_rsp_ready,
  output logic [255:0] ref_rsp_data,
  output logic         ref_rsp_last,
  output logic [7:0]   ref_rsp_id,

  output logic         response_taken
);

  localparam int BEAT_BITS = 16 * 10 + 8 + 1;
  localparam int QUEUE_BITS = $clog2(QUEUE_DEPTH + 1);
  localparam int INDEX_BITS = $clog2(QUEUE_DEPTH);

  // Delay the row description to the macro read cycle
  logic             read_valid;
  logic             read_left;
  logic             read_half;
  logic             read_bit10;
  logic [15:0][4:0] read_lane_index;
  logic [15:0]      read_lane_enable;
  logic [7:0]       read_id;
  logic             read_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= row_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid) begin
      read_left <= row_left;
      read_half <= row_half;
      read_bit10 <= row_bit10;
      read_lane_index <= row_lane_index;
      read_lane_enable <= row_lane_enable;
      read_id <= row_id;
      read_last <= row_last;
    end
  end

  // Capture the two words as 32 samples, left line first
  logic [1:0][255:0] ordered_word;
  logic [31:0][9:0]  window_next;

  assign ordered_word[0] = read_left ? read_data[1] : read_data[0];
  assign ordered_word[1] = read_left ? read_data[0] : read_data[1];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int s = 0; s < 16; s++) begin
        if (read_bit10) begin
          window_next[16 * w + s] = ordered_word[w][16 * s +: 10];
        end else begin
          window_next[16 * w + s] = {2'b00, ordered_word[w][128 * read_half + 8 * s +: 8]};
        end
      end
    end
  end

  logic             capture_valid;
  logic [31:0][9:0] window;
  logic [15:0][4:0] capture_lane_index;
  logic [15:0]      capture_lane_enable;
  logic [7:0]       capture_id;
  logic             capture_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      window <= window_next;
      capture_lane_index <= read_lane_index;
      capture_lane_enable <= read_lane_enable;
      capture_id <= read_id;
      capture_last <= read_last;
    end
  end

  // Select each lane from the window, zero beyond the width
  logic                 align_valid;
  logic [BEAT_BITS-1:0] align_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      for (int i = 0; i < 16; i++) begin
        align_beat[10 * i +: 10] <= capture_lane_enable[i] ? window[capture_lane_index[i]] : 10'd0;
      end
      align_beat[160 +: 8] <= capture_id;
      align_beat[168] <= capture_last;
    end
  end

  // Queue beats behind the output register. The row issue credits keep the queue from overflowing.
  logic [QUEUE_DEPTH-1:0][BEAT_BITS-1:0] queue;
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [QUEUE_BITS-1:0] queue_count;
  logic                  output_full;
  logic [BEAT_BITS-1:0]  output_beat;
  logic                  output_take;
  logic                  queue_pop;
  logic                  queue_push;
  logic                  output_load;

  assign response_taken = ref_rsp_valid && ref_rsp_ready;
  assign output_take = !output_full || response_taken;
  assign queue_pop = output_take && (queue_count != '0);
  assign queue_push = align_valid && !(output_take && (queue_count == '0));
  assign output_load = output_take && ((queue_count != '0) || align_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      output_full <= 1'b0;
      ref_rsp_valid <= 1'b0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + 1'b1;
      end
      if (queue_push) begin
        queue_tail <= (queue_tail == INDEX_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_count <= queue_count + QUEUE_BITS'(queue_push) - QUEUE_BITS'(queue_pop);
      if (output_take) begin
        output_full <= output_load;
      end
      // Show no new beat while the restart runs, but keep a beat that is already shown
      ref_rsp_valid <= (ref_rsp_valid && !ref_rsp_ready) || (p_run && (output_take ? output_load : output_full));
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue[queue_tail] <= align_beat;
    end
  end

  // Load the port registers, resetting id and last so that no control output is unknown
  always_ff @(posedge clk) begin
    if (output_load) begin
      output_beat[159:0] <= (queue_count != '0) ? queue[queue_head][159:0] : align_beat[159:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_beat[168:160] <= '0;
    end else if (output_load) begin
      output_beat[168:160] <= (queue_count != '0) ? queue[queue_head][168:160] : align_beat[168:160];
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      ref_rsp_data[16 * i +: 16] = {6'd0, output_beat[10 * i +: 10]};
    end
  end

  assign ref_rsp_id = output_beat[160 +: 8];
  assign ref_rsp_last = output_beat[168];

endmodule
