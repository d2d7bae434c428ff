// DRAM controller seen from the engine: fill and write-back queues over a sparse memory
`timescale 1ns/1ps

module dram_model (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fill_req_valid,
  output logic         fill_req_ready,
  input  logic [20:0]  fill_req_addr,
  output logic         fill_resp_valid,
  input  logic         fill_resp_ready,
  output logic [511:0] fill_resp_data,
  input  logic         wb_valid,
  output logic         wb_ready,
  input  logic [20:0]  wb_addr,
  input  logic [511:0] wb_data
);

  // behaviour, set by the test
  int unsigned fill_depth = 64;
  int unsigned latency_min = 150;
  int unsigned latency_max = 150;
  int unsigned fill_ready_percent = 100;
  int unsigned response_percent = 100;
  int unsigned wb_depth = 16;
  int unsigned wb_retire_percent = 100;
  int unsigned wb_ready_percent = 100;
  bit fill_hold = 0;
  bit response_hold = 0;
  bit wb_hold = 0;
  // after each write-back, wb_ready stays low for a number of cycles in this range
  int unsigned wb_gap_min = 0;
  int unsigned wb_gap_max = 0;

  bit [511:0] memory [int unsigned];

  // requests accepted and not answered, oldest first
  int unsigned request_line[$];
  bit [511:0] request_data[$];
  longint unsigned request_due[$];
  int unsigned wb_queued = 0;
  int unsigned wb_gap = 0;
  longint unsigned cycle = 0;

  longint unsigned requests = 0;
  longint unsigned responses = 0;
  longint unsigned writebacks = 0;
  longint unsigned response_wait = 0;
  longint unsigned response_wait_max = 0;
  longint unsigned stalled_response_writebacks = 0;
  int unsigned outstanding_max = 0;

  bit request_taken = 0;
  bit response_taken = 0;
  bit wb_taken = 0;
  logic [20:0] request_addr_seen = '0;
  logic [20:0] wb_addr_seen = '0;
  logic [511:0] wb_data_seen = '0;

  function automatic bit [511:0] read_line(int unsigned line);
    return memory.exists(line) ? memory[line] : '0;
  endfunction

  function automatic void write_line(int unsigned line, bit [511:0] data);
    memory[line] = data;
  endfunction

  function automatic int unsigned outstanding();
    return request_line.size();
  endfunction

  function automatic bit chance(int unsigned percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  initial begin
    fill_req_ready = 0;
    fill_resp_valid = 0;
    fill_resp_data = '0;
    wb_ready = 0;
  end

  // transfers are decided before the edge, where every signal is settled
  always @(negedge clk) begin
    request_taken = fill_req_valid && fill_req_ready;
    response_taken = fill_resp_valid && fill_resp_ready;
    wb_taken = wb_valid && wb_ready;
    request_addr_seen = fill_req_addr;
    wb_addr_seen = wb_addr;
    wb_data_seen = wb_data;
    if (fill_resp_valid && !fill_resp_ready) begin
      response_wait++;
      if (response_wait > response_wait_max)
        response_wait_max = response_wait;
      if (wb_taken)
        stalled_response_writebacks++;
    end else begin
      response_wait = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;

    // A transfer counts only at an edge at which rst_n is high; at the
    // first edge of a reset the engine may still offer one, and it is void.
    if (!rst_n) begin
      request_taken = 0;
      response_taken = 0;
      wb_taken = 0;
    end

    // a write-back lands before a fill request of the same edge reads memory
    if (wb_taken) begin
      memory[wb_addr_seen] = wb_data_seen;
      wb_queued++;
      writebacks++;
    end
    if (request_taken) begin
      automatic int unsigned latency = $urandom_range(latency_max, latency_min);
      request_line.push_back(request_addr_seen);
      request_data.push_back(read_line(request_addr_seen));
      request_due.push_back(cycle + latency - 1);
      requests++;
      if (request_line.size() > outstanding_max)
        outstanding_max = request_line.size();
    end
    if (response_taken && request_line.size() > 0) begin
      void'(request_line.pop_front());
      void'(request_data.pop_front());
      void'(request_due.pop_front());
      responses++;
    end
    if (wb_queued > 0 && chance(wb_retire_percent))
      wb_queued--;
    if (wb_taken && wb_gap_max != 0)
      wb_gap = $urandom_range(wb_gap_max, wb_gap_min);
    else if (wb_gap > 0)
      wb_gap--;

    // rst_n also clears the queues toward the engine
    if (!rst_n) begin
      request_line.delete();
      request_data.delete();
      request_due.delete();
    end

    if (request_line.size() == 0 || !rst_n) begin
      fill_resp_valid <= 0;
    end else if (!fill_resp_valid || response_taken) begin
      if (request_due[0] <= cycle && !response_hold && chance(response_percent)) begin
        fill_resp_valid <= 1;
        fill_resp_data <= request_data[0];
      end else begin
        fill_resp_valid <= 0;
      end
    end
    fill_req_ready <= !fill_hold && request_line.size() < fill_depth && chance(fill_ready_percent);
    wb_ready <= !wb_hold && wb_gap == 0 && wb_queued < wb_depth && chance(wb_ready_percent);
  end

endmodule
