// Control outputs stay known after reset, through idle cycles and one register read

`timescale 1ns/1ps

module four_state_tb;

    localparam IDLE_CYCLES = 200;
    localparam ID_VALUE = 32'h4B495456;

    reg clk_core = 1'b0;
    reg clk_fabric = 1'b0;
    reg rst_core_n = 1'b0;
    reg rst_fabric_n = 1'b0;
    reg ahb_sel = 1'b0;
    reg [11:0] ahb_addr = 12'h000;
    reg [1:0] ahb_trans = 2'b00;
    reg ahb_write = 1'b0;
    reg [2:0] ahb_size = 3'd2;

    wire lookup_ready;
    wire fill_ready;
    wire fetch_valid;
    wire [47:0] fetch_data;
    wire response_valid;
    wire [71:0] response_data;
    wire [31:0] ahb_rdata;
    wire ahb_readyout;
    wire ahb_resp;
    wire [15:0] scan_out;

    always #0.4545 clk_core = ~clk_core;
    always #1.25 clk_fabric = ~clk_fabric;

    tree_verifier dut (
        .clk_core(clk_core),
        .rst_core_n(rst_core_n),
        .clk_fabric(clk_fabric),
        .rst_fabric_n(rst_fabric_n),
        .lookup_valid(1'b0),
        .lookup_ready(lookup_ready),
        .lookup_data(48'd0),
        .fill_valid(1'b0),
        .fill_ready(fill_ready),
        .fill_data(512'd0),
        .fill_tag(8'd0),
        .fetch_valid(fetch_valid),
        .fetch_ready(1'b1),
        .fetch_data(fetch_data),
        .response_valid(response_valid),
        .response_ready(1'b1),
        .response_data(response_data),
        .ahb_sel(ahb_sel),
        .ahb_addr(ahb_addr),
        .ahb_trans(ahb_trans),
        .ahb_write(ahb_write),
        .ahb_size(ahb_size),
        .ahb_wdata(32'd0),
        .ahb_ready(1'b1),
        .ahb_rdata(ahb_rdata),
        .ahb_readyout(ahb_readyout),
        .ahb_resp(ahb_resp),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // Sampling of the control outputs
    // Sampling starts while both resets are still asserted, once they have
    // passed their synchronizers, and every edge of either clock counts.
    reg checking = 1'b0;
    integer samples = 0;
    integer unknown = 0;

    task sample(input [8*16-1:0] clock_name);
        begin
            samples = samples + 1;
            if (^{lookup_ready, fill_ready, fetch_valid, response_valid} === 1'bx) begin
                unknown = unknown + 1;
                $display("unknown core output at %0t ns on %0s: lookup_ready %b fill_ready %b fetch_valid %b response_valid %b",
                         $time, clock_name, lookup_ready, fill_ready, fetch_valid, response_valid);
            end
            if (^{ahb_readyout, ahb_resp} === 1'bx) begin
                unknown = unknown + 1;
                $display("unknown AHB output at %0t ns on %0s: ahb_readyout %b ahb_resp %b",
                         $time, clock_name, ahb_readyout, ahb_resp);
            end
        end
    endtask

    always @(negedge clk_core) if (checking) sample("clk_core");
    always @(negedge clk_fabric) if (checking) sample("clk_fabric");

    // Reset, idle cycles and one read of ID
    reg [31:0] read_data;
    reg read_error;
    integer wait_cycles;

    initial begin
        repeat (12) @(posedge clk_core);
        checking = 1'b1;
        repeat (28) @(posedge clk_core);
        rst_core_n = 1'b1;
        @(posedge clk_fabric);
        rst_fabric_n = 1'b1;
        repeat (IDLE_CYCLES) @(posedge clk_core);

        @(negedge clk_fabric);
        ahb_sel = 1'b1;
        ahb_trans = 2'b10;
        ahb_addr = 12'h000;
        @(posedge clk_fabric);
        while (ahb_readyout !== 1'b1) @(posedge clk_fabric);
        #0.1;
        ahb_sel = 1'b0;
        ahb_trans = 2'b00;
        wait_cycles = 0;
        @(posedge clk_fabric);
        while (ahb_readyout !== 1'b1 && wait_cycles < 100) begin
            wait_cycles = wait_cycles + 1;
            @(posedge clk_fabric);
        end
        read_data = ahb_rdata;
        read_error = ahb_resp;
        repeat (10) @(posedge clk_core);

        if (wait_cycles >= 100) begin
            unknown = unknown + 1;
            $display("the ID read got no answer in 100 fabric cycles");
        end
        if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
            unknown = unknown + 1;
            $display("ID read returned %h with HRESP %b, expected %h OKAY", read_data, read_error, ID_VALUE);
        end
        if (samples == 0 || unknown != 0) begin
            $display("CHECK four_state FAIL %0d 0 (%0d unknown samples of %0d)", unknown, unknown, samples);
            $error("unknown control outputs after reset");
        end else begin
            $display("CHECK four_state PASS 0 0 (%0d samples of six control outputs, ID read %h after %0d wait states)",
                     samples, read_data, wait_cycles);
        end
        $finish;
    end

    initial begin
        #2000;
        $display("CHECK four_state FAIL timeout 0 (the bench did not finish in 2 us)");
        $error("timeout");
        $finish;
    end

endmodule
