// Access samples on the four lanes: directed queues and generated traffic
`timescale 1ns/1ps

module sample_driver (
  input  logic        clk,
  input  logic        rst_n,
  output logic [3:0]  valid,
  input  logic [3:0]  ready,
  output logic [25:0] page [4],
  output logic [3:0]  write
);

  import counter_model_pkg::*;

  // generated traffic, set by the test
  traffic_t mode = TRAFFIC_OFF;
  bit [3:0] lane_enable = 4'hF;
  int unsigned valid_percent = 100;
  int unsigned write_percent = 30;
  int unsigned pool[$];
  int unsigned index_mask = 31;
  int unsigned fresh_next = 'h100000;
  int unsigned miss_percent = 10;
  int unsigned miss_lines[$];
  int unsigned miss_next = 0;
  int unsigned one_page = 0;

  // directed samples, served before generated ones
  int unsigned queue_page[4][$];
  bit queue_write[4][$];

  longint unsigned accepted = 0;
  longint unsigned fresh_lines = 0;
  bit [3:0] taken = '0;

  initial begin
    valid = 0;
    write = 0;
    for (int lane = 0; lane < 4; lane++)
      page[lane] = 0;
  end

  function automatic bit chance(int unsigned percent);
    return percent >= 100 || $urandom_range(99, 0) < percent;
  endfunction

  function automatic void push(int lane, int unsigned sample_page, bit sample_write = 0);
    queue_page[lane].push_back(sample_page);
    queue_write[lane].push_back(sample_write);
  endfunction

  function automatic bit idle();
    for (int lane = 0; lane < 4; lane++)
      if (valid[lane] || queue_page[lane].size() != 0)
        return 0;
    return 1;
  endfunction

  function automatic int unsigned queued();
    int unsigned count = 0;
    for (int lane = 0; lane < 4; lane++)
      count += queue_page[lane].size() + valid[lane];
    return count;
  endfunction

  function automatic int unsigned generate_page();
    int unsigned line;
    case (mode)
      TRAFFIC_POOL:
        return pool[$urandom_range(pool.size() - 1, 0)] * 32 + ($urandom() & index_mask);
      TRAFFIC_WORKLOAD: begin
        if ($urandom_range(99, 0) < miss_percent) begin
          if (miss_lines.size() != 0) begin
            line = miss_lines[miss_next % miss_lines.size()];
            miss_next++;
          end else begin
            line = fresh_next;
            fresh_next++;
          end
          fresh_lines++;
        end else begin
          line = pool[$urandom_range(pool.size() - 1, 0)];
        end
        return line * 32 + $urandom_range(31, 0);
      end
      default:
        return one_page;
    endcase
  endfunction

  always @(negedge clk)
    taken = valid & ready;

  always @(posedge clk) begin
    // a transfer at an edge inside rst_n is void, so the sample stays offered
    if (!rst_n)
      taken = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (taken[lane])
        accepted++;
      if (!valid[lane] || taken[lane]) begin
        if (queue_page[lane].size() != 0) begin
          valid[lane] <= 1;
          page[lane] <= queue_page[lane].pop_front();
          write[lane] <= queue_write[lane].pop_front();
        end else if (mode != TRAFFIC_OFF && lane_enable[lane] && chance(valid_percent)) begin
          valid[lane] <= 1;
          page[lane] <= generate_page();
          write[lane] <= chance(write_percent);
        end else begin
          valid[lane] <= 0;
        end
      end
    end
    taken = 0;
  end

endmodule
