// APB master in the apb_clk domain, one access at a time
`timescale 1ns/1ps

module apb_master (
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);
  import counter_model_pkg::*;

  int unsigned timeout_cycles = 3000;
  bit busy = 0;
  bit reset_seen = 0;
  longint unsigned accesses = 0;
  longint unsigned aborted_accesses = 0;
  int unsigned longest_access = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // the master is reset with the slave
  always @(negedge apb_rst_n) begin
    reset_seen = 1;
    psel <= 0;
    penable <= 0;
  end

  // The access starts at the next apb_clk edge. An access cut by apb_rst_n
  // returns with aborted set.
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output bit aborted);
    int unsigned waited = 0;
    while (busy)
      @(posedge apb_clk);
    busy = 1;
    aborted = 0;
    error = 0;
    read_data = 0;
    while (!apb_rst_n)
      @(posedge apb_clk);
    reset_seen = 0;
    @(posedge apb_clk);
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge apb_clk);
    if (!reset_seen)
      penable <= 1;
    forever begin
      @(negedge apb_clk);
      if (reset_seen || !apb_rst_n) begin
        aborted = 1;
        break;
      end
      if (pready === 1'b1)
        break;
      waited++;
      if (waited > timeout_cycles) begin
        bench_fail($sformatf("APB access to 0x%03h got no apb_pready in %0d cycles", address, waited));
        aborted = 1;
        break;
      end
    end
    if (!aborted) begin
      read_data = prdata;
      error = pslverr;
    end
    @(posedge apb_clk);
    psel <= 0;
    penable <= 0;
    accesses++;
    if (aborted)
      aborted_accesses++;
    if (waited > longest_access)
      longest_access = waited;
    busy = 0;
  endtask

endmodule
