// Protocol rules of every port of counter_engine
`timescale 1ns/1ps

module port_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         apb_clk,
  input logic         apb_rst_n,
  input logic         hot_valid,
  input logic         hot_ready,
  input logic [63:0]  hot_data,
  input logic [3:0]   sample_valid,
  input logic [3:0]   sample_ready,
  input logic [25:0]  sample_page [4],
  input logic [3:0]   sample_write,
  input logic         fill_req_valid,
  input logic         fill_req_ready,
  input logic [20:0]  fill_req_addr,
  input logic         fill_resp_valid,
  input logic         fill_resp_ready,
  input logic         wb_valid,
  input logic         wb_ready,
  input logic [20:0]  wb_addr,
  input logic [511:0] wb_data,
  input logic         apb_psel,
  input logic         apb_penable,
  input logic         apb_pwrite,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [36:0]  scan_out
);
  import counter_model_pkg::*;

  // The top's logic takes rst_n through its synchroniser and one register,
  // so at the first two edges after a reset falls the outputs can still show
  // the values from before it. The first reset of a run starts from an
  // unknown state and gets a few edges more.
  localparam int RESET_GRACE = 2;
  localparam int APB_RESET_GRACE = 1;
  localparam int FIRST_RESET_GRACE = 4;
  localparam int TAG_CLEAR_CYCLES = 64;

  bit armed = 0;
  bit apb_armed = 0;
  int reset_edges = 0;
  int release_edges = 1 << 30;
  int apb_reset_edges = 0;
  bit core_reset_at_apb_edge = 0;
  logic apb_pready_before = 0;
  int unsigned failures = 0;

  // previous edge, for the hold rules
  logic hot_waiting = '0;
  logic [63:0] hot_data_before = '0;
  logic request_waiting = '0;
  logic [20:0] request_addr_before = '0;
  logic wb_waiting = '0;
  logic [20:0] wb_addr_before = '0;
  logic [511:0] wb_data_before = '0;
  logic [3:0] sample_waiting = '0;
  logic [25:0] sample_page_before [4] = '{default: '0};
  logic [3:0] sample_write_before = '0;
  bit reset_between = 0;

  // fills asked for and not answered, in order
  int unsigned asked[$];
  int unsigned asked_count[int unsigned];
  longint unsigned cycle = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20)
      bench_fail(message);
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      reset_edges++;
      release_edges = 0;
      reset_between = 1;
      asked.delete();
      asked_count.delete();
    end else begin
      reset_edges = 0;
      if (release_edges < (1 << 30))
        release_edges++;
    end
  end

  always @(posedge rst_n)
    armed = 1;

  always @(negedge clk) begin
    automatic bit request_now = fill_req_valid && fill_req_ready;
    automatic bit response_now = fill_resp_valid && fill_resp_ready;
    automatic bit wb_now = wb_valid && wb_ready;

    // every valid and ready low while rst_n is held
    if (!rst_n && reset_edges >= (armed ? RESET_GRACE : FIRST_RESET_GRACE)) begin
      if (hot_valid !== 1'b0 || sample_ready !== 4'b0 || fill_req_valid !== 1'b0 ||
          fill_resp_ready !== 1'b0 || wb_valid !== 1'b0)
        fail($sformatf("north edge not quiet in reset: hot_valid %b sample_ready %b fill_req_valid %b fill_resp_ready %b wb_valid %b",
                       hot_valid, sample_ready, fill_req_valid, fill_resp_ready, wb_valid));
    end

    // samples wait for the tag clear after a reset
    if (rst_n && release_edges < TAG_CLEAR_CYCLES && sample_ready !== 4'b0)
      fail($sformatf("sample_ready %b only %0d cycles after rst_n, before the tag clear can end",
                     sample_ready, release_edges));

    // no unknown control output once reset has acted
    if (armed) begin
      if ($isunknown({hot_valid, sample_ready, fill_req_valid, fill_resp_ready, wb_valid, scan_out}))
        fail($sformatf("unknown output: hot_valid %b sample_ready %b fill_req_valid %b fill_resp_ready %b wb_valid %b scan_out %b",
                       hot_valid, sample_ready, fill_req_valid, fill_resp_ready, wb_valid, scan_out));
      if (hot_valid === 1'b1 && $isunknown(hot_data))
        fail($sformatf("hot_data unknown while hot_valid: %h", hot_data));
      if (fill_req_valid === 1'b1 && $isunknown(fill_req_addr))
        fail($sformatf("fill_req_addr unknown while fill_req_valid: %h", fill_req_addr));
      if (wb_valid === 1'b1 && $isunknown({wb_addr, wb_data}))
        fail($sformatf("wb_addr or wb_data unknown while wb_valid: %h", wb_addr));
    end

    // valid and payload held until the transfer
    if (rst_n && !reset_between) begin
      if (hot_waiting && (hot_valid !== 1'b1 || hot_data !== hot_data_before))
        fail($sformatf("hot report %h changed or dropped before hot_ready (now valid %b, %h)",
                       hot_data_before, hot_valid, hot_data));
      if (request_waiting && (fill_req_valid !== 1'b1 || fill_req_addr !== request_addr_before))
        fail($sformatf("fill request 0x%06h changed or dropped before fill_req_ready (now valid %b, 0x%06h)",
                       request_addr_before, fill_req_valid, fill_req_addr));
      if (wb_waiting && (wb_valid !== 1'b1 || wb_addr !== wb_addr_before || wb_data !== wb_data_before))
        fail($sformatf("write-back of line 0x%06h changed or dropped before wb_ready (now valid %b, 0x%06h)",
                       wb_addr_before, wb_valid, wb_addr));
      for (int lane = 0; lane < 4; lane++)
        if (sample_waiting[lane] && (sample_valid[lane] !== 1'b1 || sample_page[lane] !== sample_page_before[lane] ||
                                     sample_write[lane] !== sample_write_before[lane]))
          fail($sformatf("bench dropped or changed a sample of lane %0d before sample_ready", lane));
    end
    reset_between = 0;
    hot_waiting = hot_valid === 1'b1 && hot_ready !== 1'b1;
    hot_data_before = hot_data;
    request_waiting = fill_req_valid === 1'b1 && fill_req_ready !== 1'b1;
    request_addr_before = fill_req_addr;
    wb_waiting = wb_valid === 1'b1 && wb_ready !== 1'b1;
    wb_addr_before = wb_addr;
    wb_data_before = wb_data;
    for (int lane = 0; lane < 4; lane++) begin
      sample_waiting[lane] = sample_valid[lane] === 1'b1 && sample_ready[lane] !== 1'b1;
      sample_page_before[lane] = sample_page[lane];
      sample_write_before[lane] = sample_write[lane];
    end

    // fill_resp_ready only while a request is unanswered
    if (rst_n && fill_resp_ready === 1'b1 && asked.size() == 0)
      fail("fill_resp_ready high with no fill request outstanding");

    // one request per line at a time, and never a write-back of a line being filled
    if (rst_n && request_now) begin
      if (asked_count.exists(fill_req_addr))
        fail($sformatf("fill request for line 0x%06h, which is already outstanding", fill_req_addr));
      if (wb_now && wb_addr == fill_req_addr)
        fail($sformatf("fill request for line 0x%06h leaves in the same cycle as its write-back", fill_req_addr));
    end
    if (rst_n && wb_now && asked_count.exists(wb_addr))
      fail($sformatf("write-back of line 0x%06h while its fill is outstanding: the write-back either should have preceded the fill request or comes from a line the engine does not hold",
                     wb_addr));
    if (rst_n && response_now) begin
      if (asked.size() == 0) begin
        fail("fill response taken with no request outstanding");
      end else begin
        automatic int unsigned line = asked.pop_front();
        asked_count[line]--;
        if (asked_count[line] == 0)
          asked_count.delete(line);
      end
    end
    if (rst_n && request_now) begin
      asked.push_back(fill_req_addr);
      asked_count[fill_req_addr] = asked_count.exists(fill_req_addr) ? asked_count[fill_req_addr] + 1 : 1;
    end
  end

  // APB side
  always @(posedge apb_clk) begin
    apb_reset_edges = apb_rst_n ? 0 : apb_reset_edges + 1;
    core_reset_at_apb_edge = !rst_n;
  end

  always @(posedge apb_rst_n)
    apb_armed = 1;

  always @(negedge apb_clk) begin
    if (!apb_rst_n && apb_reset_edges >= (apb_armed ? APB_RESET_GRACE : FIRST_RESET_GRACE) && apb_pready !== 1'b0)
      fail("apb_pready high while apb_rst_n is held");
    if (apb_armed && apb_rst_n && $isunknown(apb_pready))
      fail("apb_pready unknown");

    // an access ends only once the clk domain is out of reset
    if (apb_rst_n && core_reset_at_apb_edge && apb_pready === 1'b1 && apb_pready_before !== 1'b1)
      fail("apb_pready rose at an apb_clk edge at which rst_n was held: an APB access ended inside the reset");
    apb_pready_before = apb_pready;
    if (apb_rst_n && apb_pready === 1'b1 && apb_psel && apb_penable) begin
      if ($isunknown(apb_pslverr))
        fail("apb_pslverr unknown at the end of an access");
      if (!apb_pwrite && $isunknown(apb_prdata))
        fail($sformatf("apb_prdata unknown at the end of a read: %h", apb_prdata));
    end
  end

endmodule
