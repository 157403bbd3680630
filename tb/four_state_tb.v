// Four-state check: no control output is unknown once reset has acted
`timescale 1ns/1ps
module four_state_tb;

    reg          core_clk = 1'b0;
    reg          tx_clk = 1'b0;
    reg          apb_clk = 1'b0;
    reg          core_rst_n = 1'b0;
    reg          tx_rst_n = 1'b0;
    reg          apb_rst_n = 1'b0;
    reg  [127:0] odu_data = 128'd0;
    reg  [2:0]   odu_trib = 3'd0;
    reg          odu_valid = 1'b0;
    reg          odu_sor = 1'b0;
    reg          odu_sof = 1'b0;
    reg  [11:0]  apb_paddr = 12'd0;
    reg          apb_psel = 1'b0;
    reg          apb_penable = 1'b0;
    reg          apb_pwrite = 1'b0;
    reg  [31:0]  apb_pwdata = 32'd0;
    reg          scan_en = 1'b0;
    reg          test_mode = 1'b0;
    reg  [29:0]  scan_in = 30'd0;
    wire [159:0] client_data;
    wire [7:0]   client_valid;
    wire [127:0] client_pi;
    wire [31:0]  apb_prdata;
    wire         apb_pready;
    wire         apb_pslverr;
    wire [29:0]  scan_out;

    galium_gmp dut (
        .core_clk(core_clk),
        .core_rst_n(core_rst_n),
        .tx_clk(tx_clk),
        .tx_rst_n(tx_rst_n),
        .apb_clk(apb_clk),
        .apb_rst_n(apb_rst_n),
        .odu_data(odu_data),
        .odu_trib(odu_trib),
        .odu_valid(odu_valid),
        .odu_sor(odu_sor),
        .odu_sof(odu_sof),
        .client_data(client_data),
        .client_valid(client_valid),
        .client_pi(client_pi),
        .apb_paddr(apb_paddr),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .scan_en(scan_en),
        .test_mode(test_mode),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    always #4.3475 core_clk = ~core_clk;
    always #7.998 tx_clk = ~tx_clk;
    always #10.0 apb_clk = ~apb_clk;

    integer errors = 0;
    integer cycle;

    // Control outputs: valids, the APB handshake and the scan outputs
    task check_controls;
        begin
            if (^client_valid === 1'bx) begin
                errors = errors + 1;
                $display("FAIL client_valid is %b at %0t", client_valid, $time);
            end
            if (apb_pready === 1'bx || apb_pready === 1'bz || apb_pslverr === 1'bx || apb_pslverr === 1'bz) begin
                errors = errors + 1;
                $display("FAIL apb_pready %b apb_pslverr %b at %0t", apb_pready, apb_pslverr, $time);
            end
            if (^scan_out === 1'bx) begin
                errors = errors + 1;
                $display("FAIL scan_out is %b at %0t", scan_out, $time);
            end
        end
    endtask

    initial begin
        // Reset held over a few cycles of the slowest clock
        #200;
        core_rst_n = 1'b1;
        tx_rst_n = 1'b1;
        apb_rst_n = 1'b1;

        // Run on with the inputs idle, then read ID once
        for (cycle = 0; cycle < 400; cycle = cycle + 1) begin
            @(posedge tx_clk);
            check_controls;
        end
        @(posedge apb_clk);
        apb_psel <= 1'b1;
        @(posedge apb_clk);
        apb_penable <= 1'b1;
        while (apb_pready !== 1'b1) begin
            @(posedge apb_clk);
            check_controls;
        end
        if (^apb_prdata === 1'bx) begin
            errors = errors + 1;
            $display("FAIL apb_prdata is %h", apb_prdata);
        end
        apb_psel <= 1'b0;
        apb_penable <= 1'b0;
        for (cycle = 0; cycle < 100; cycle = cycle + 1) begin
            @(posedge tx_clk);
            check_controls;
        end

        if (errors == 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
