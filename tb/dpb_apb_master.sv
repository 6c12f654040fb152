// APB master for the testbench

`timescale 1ns / 1ps

module dpb_apb_master (
  input  logic        clk,
  input  logic        rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  localparam real DRIVE_DELAY = 0.1;
  localparam int WAIT_LIMIT = 400;

  int errors;
  int accesses;
  int last_waits;
  bit busy;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // One access; waits counts the access-phase edges with pready low
  task automatic access(input bit write, input bit [11:0] address, input bit [31:0] data,
                        output bit [31:0] read_data, output bit error, output int waits);
    busy = 1;
    @(posedge clk);
    #(DRIVE_DELAY);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk);
    #(DRIVE_DELAY);
    penable = 1;
    waits = 0;
    forever begin
      @(posedge clk);
      if (pready === 1'b1) begin
        break;
      end
      waits++;
      if (waits > WAIT_LIMIT) begin
        $error("APB %s at %03h: no pready after %0d cycles", write ? "write" : "read", address, waits);
        errors++;
        break;
      end
    end
    read_data = prdata;
    error = pslverr === 1'b1;
    if (pready === 1'b1 && (^prdata === 1'bx && !write)) begin
      $error("APB read at %03h returned unknown bits %08h", address, prdata);
      errors++;
    end
    #(DRIVE_DELAY);
    psel = 0;
    penable = 0;
    accesses++;
    last_waits = waits;
    busy = 0;
  endtask

  // Offer one access for a number of access-phase edges and withdraw it if
  // pready stays low, for a slave whose clock is stopped
  task automatic offer(input bit write, input bit [11:0] address, input bit [31:0] data, input int cycles,
                       output bit answered);
    busy = 1;
    answered = 0;
    @(posedge clk);
    #(DRIVE_DELAY);
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(posedge clk);
    #(DRIVE_DELAY);
    penable = 1;
    repeat (cycles) begin
      @(posedge clk);
      if (pready === 1'b1) begin
        answered = 1;
        break;
      end
    end
    #(DRIVE_DELAY);
    psel = 0;
    penable = 0;
    busy = 0;
  endtask

endmodule
