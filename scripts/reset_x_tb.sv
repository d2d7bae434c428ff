// No unknown control output after reset, from an all-X start in four states
`timescale 1ns/1ps

module reset_x_tb;

    localparam int CLK_HALF_PS = 500;
    localparam int APB_HALF_PS = 5000;
    localparam int RESET_CYCLES = 40;
    localparam int RUN_CYCLES = 1200;
    localparam int FILL_LATENCY = 24;

    logic clk = 0;
    logic apb_clk = 0;
    logic rst_n = 0;
    logic apb_rst_n = 0;

    always #(CLK_HALF_PS * 1ps) clk = ~clk;
    always #(APB_HALF_PS * 1ps) apb_clk = ~apb_clk;

    // Ports
    logic         hot_ready;
    wire          hot_valid;
    wire  [63:0]  hot_data;
    logic [3:0]   sample_valid;
    wire  [3:0]   sample_ready;
    logic [25:0]  sample_page [4];
    logic [3:0]   sample_write;
    wire          fill_req_valid;
    logic         fill_req_ready;
    wire  [20:0]  fill_req_addr;
    logic         fill_resp_valid;
    wire          fill_resp_ready;
    logic [511:0] fill_resp_data;
    wire          wb_valid;
    logic         wb_ready;
    wire  [20:0]  wb_addr;
    wire  [511:0] wb_data;
    logic         apb_psel;
    logic         apb_penable;
    logic         apb_pwrite;
    logic [11:0]  apb_paddr;
    logic [31:0]  apb_pwdata;
    wire  [31:0]  apb_prdata;
    wire          apb_pready;
    wire          apb_pslverr;
    wire  [36:0]  scan_out;

    counter_engine u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .apb_clk         (apb_clk),
        .apb_rst_n       (apb_rst_n),
        .hot_valid       (hot_valid),
        .hot_ready       (hot_ready),
        .hot_data        (hot_data),
        .sample0_valid   (sample_valid[0]),
        .sample0_ready   (sample_ready[0]),
        .sample0_page    (sample_page[0]),
        .sample0_write   (sample_write[0]),
        .sample1_valid   (sample_valid[1]),
        .sample1_ready   (sample_ready[1]),
        .sample1_page    (sample_page[1]),
        .sample1_write   (sample_write[1]),
        .sample2_valid   (sample_valid[2]),
        .sample2_ready   (sample_ready[2]),
        .sample2_page    (sample_page[2]),
        .sample2_write   (sample_write[2]),
        .sample3_valid   (sample_valid[3]),
        .sample3_ready   (sample_ready[3]),
        .sample3_page    (sample_page[3]),
        .sample3_write   (sample_write[3]),
        .fill_req_valid  (fill_req_valid),
        .fill_req_ready  (fill_req_ready),
        .fill_req_addr   (fill_req_addr),
        .fill_resp_valid (fill_resp_valid),
        .fill_resp_ready (fill_resp_ready),
        .fill_resp_data  (fill_resp_data),
        .wb_valid        (wb_valid),
        .wb_ready        (wb_ready),
        .wb_addr         (wb_addr),
        .wb_data         (wb_data),
        .apb_psel        (apb_psel),
        .apb_penable     (apb_penable),
        .apb_pwrite      (apb_pwrite),
        .apb_paddr       (apb_paddr),
        .apb_pwdata      (apb_pwdata),
        .apb_prdata      (apb_prdata),
        .apb_pready      (apb_pready),
        .apb_pslverr     (apb_pslverr),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (37'd0),
        .scan_out        (scan_out)
    );

    int unsigned cycle = 0;
    bit          checking = 0;
    int unsigned checked_cycles = 0;
    int unsigned unknown_cycles = 0;
    int unsigned unknown_payloads = 0;
    int unsigned reports = 0;
    string       last_unknown = "";
    int unsigned last_unknown_cycle = 0;
    int unsigned samples = 0;
    int unsigned fills = 0;
    int unsigned writebacks = 0;
    int unsigned hot_reports = 0;
    int unsigned apb_accesses = 0;
    int unsigned apb_timeouts = 0;

    function automatic void report_unknown(string what, string value);
        if (reports < 20)
            $display("RESET X FAIL cycle %0d: %s is %s", cycle, what, value);
        reports++;
    endfunction

    // Control outputs by name, and the payload that a valid qualifies. Sampled
    // at the falling edge, where every output has settled.
    always @(negedge clk) begin
        if (checking) begin
            automatic string unknown = "";
            checked_cycles++;
            if ($isunknown(hot_valid))       unknown = {unknown, " hot_valid"};
            for (int lane = 0; lane < 4; lane++)
                if ($isunknown(sample_ready[lane])) unknown = {unknown, $sformatf(" sample%0d_ready", lane)};
            if ($isunknown(fill_req_valid))  unknown = {unknown, " fill_req_valid"};
            if ($isunknown(fill_resp_ready)) unknown = {unknown, " fill_resp_ready"};
            if ($isunknown(wb_valid))        unknown = {unknown, " wb_valid"};
            for (int chain = 0; chain < 37; chain++)
                if ($isunknown(scan_out[chain])) unknown = {unknown, $sformatf(" scan_out[%0d]", chain)};
            if (unknown != "") begin
                report_unknown({"control output", unknown}, "X");
                unknown_cycles++;
                last_unknown = unknown;
                last_unknown_cycle = cycle;
            end
            if (fill_req_valid === 1'b1 && $isunknown(fill_req_addr)) begin
                report_unknown("fill_req_addr", $sformatf("%h", fill_req_addr));
                unknown_payloads++;
            end
            if (wb_valid === 1'b1 && $isunknown({wb_addr, wb_data})) begin
                report_unknown("wb_addr or wb_data", $sformatf("%h", wb_addr));
                unknown_payloads++;
            end
            if (hot_valid === 1'b1 && $isunknown(hot_data)) begin
                report_unknown("hot_data", $sformatf("%h", hot_data));
                unknown_payloads++;
            end
        end
    end

    always @(posedge apb_clk) begin
        if (checking && $isunknown({apb_pready, apb_pslverr})) begin
            report_unknown("apb_pready or apb_pslverr", $sformatf("%b%b", apb_pready, apb_pslverr));
            unknown_cycles++;
        end
        if (checking && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
            report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
            unknown_payloads++;
        end
    end

    // Samples over 96 lines: six tags in each of two sets of every slice, so
    // that lines hit, miss and are evicted
    function automatic logic [25:0] page_of(int unsigned pick);
        int unsigned tag = pick % 6;
        int unsigned set = (pick / 6) % 2;
        int unsigned low = (pick / 12) % 8;
        int unsigned index = (pick / 96) % 32;
        return 26'((tag << 14) | (set << 8) | (low << 5) | index);
    endfunction

    always @(posedge clk) begin
        cycle <= cycle + 1;
        for (int lane = 0; lane < 4; lane++) begin
            if (sample_valid[lane] === 1'b1 && sample_ready[lane] === 1'b1) begin
                samples++;
                sample_valid[lane] <= 0;
            end
            if (rst_n && cycle % 3 == lane % 3 && !(sample_valid[lane] === 1'b1 && sample_ready[lane] !== 1'b1)) begin
                sample_valid[lane] <= 1;
                sample_page[lane] <= page_of($urandom);
                sample_write[lane] <= $urandom % 2;
            end
        end
    end

    // DRAM controller: in-order fills after a fixed latency, write-backs
    // taken at once, queues cleared by rst_n
    logic [20:0]  fill_queue [$];
    int unsigned  fill_due [$];

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_queue.delete();
            fill_due.delete();
            fill_resp_valid <= 0;
        end else begin
            if (fill_req_valid === 1'b1 && fill_req_ready) begin
                fill_queue.push_back(fill_req_addr);
                fill_due.push_back(cycle + FILL_LATENCY);
                fills++;
            end
            if (wb_valid === 1'b1 && wb_ready)
                writebacks++;
            if (hot_valid === 1'b1 && hot_ready)
                hot_reports++;
            if (fill_resp_valid && fill_resp_ready === 1'b1) begin
                fill_resp_valid <= 0;
                void'(fill_queue.pop_front());
                void'(fill_due.pop_front());
            end else if (!fill_resp_valid && fill_queue.size() != 0 && fill_due[0] <= cycle) begin
                fill_resp_valid <= 1;
                for (int counter = 0; counter < 32; counter++)
                    fill_resp_data[16*counter +: 16] <= 16'(fill_queue[0] * 7 + counter);
            end
        end
    end

    // APB master
    task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data);
        @(posedge apb_clk);
        apb_psel <= 1;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= data;
        @(posedge apb_clk);
        apb_penable <= 1;
        for (int wait_cycles = 0; wait_cycles <= 100; wait_cycles++) begin
            @(posedge apb_clk);
            if (apb_pready === 1'b1)
                break;
            if (wait_cycles == 100)
                apb_timeouts++;
        end
        apb_psel <= 0;
        apb_penable <= 0;
        apb_accesses++;
    endtask

    initial begin
        hot_ready = 1;
        sample_valid = '0;
        sample_write = '0;
        foreach (sample_page[lane])
            sample_page[lane] = '0;
        fill_req_ready = 1;
        fill_resp_valid = 0;
        fill_resp_data = '0;
        wb_ready = 1;
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = 0;
        apb_paddr = '0;
        apb_pwdata = '0;

        // Both resets from time 0. Checks start once the synchronisers have
        // passed the reset to every register, two edges of each clock.
        repeat (3) @(posedge apb_clk);
        checking = 1;
        repeat (RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1;
        @(negedge apb_clk);
        apb_rst_n = 1;

        // Registers, then a short sweep with every counter above threshold
        fork
            begin
                apb_access(0, 12'h000, 0);
                apb_access(1, 12'h00C, 0);
                apb_access(1, 12'h010, 0);
                apb_access(1, 12'h014, 8);
                apb_access(0, 12'h008, 0);
                apb_access(0, 12'h3FC, 0);
                apb_access(1, 12'h004, 1);
                apb_access(0, 12'h008, 0);
            end
            repeat (RUN_CYCLES) @(posedge clk);
        join

        $display("FIGURE reset_x_cycles %0d cycles from reset checked, %0d samples, %0d fills, %0d write-backs, %0d hot reports, %0d APB accesses",
                 checked_cycles, samples, fills, writebacks, hot_reports, apb_accesses);
        $display("FIGURE reset_x_unknown %0d control cycles, %0d payloads", unknown_cycles, unknown_payloads);
        if (last_unknown != "")
            $display("RESET X FAIL last unknown at cycle %0d:%s", last_unknown_cycle, last_unknown);
        if (unknown_cycles != 0 || unknown_payloads != 0)
            $fatal(1, "RESET X FAIL: unknown outputs in %0d cycles and %0d payloads", unknown_cycles, unknown_payloads);
        if (samples == 0 || fills == 0 || writebacks == 0 || apb_accesses != 8 || apb_timeouts != 0)
            $fatal(1, "RESET X FAIL: too little traffic to judge (%0d APB accesses timed out)", apb_timeouts);
        $display("RESET X PASS: every control output 0 or 1 in %0d cycles from reset", checked_cycles);
        $finish;
    end

endmodule
