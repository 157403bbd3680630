// APB registers: slave, crossings and core-side register file
// Requests and responses cross in held registers with a four-phase handshake. Both ends of
// both crossings are held in reset while either domain is, so a request or response never
// survives a one-sided reset and turns up later as the answer to another access. Each end
// sees the other domain's reset through a synchronizer on its own clock, two or three
// cycles late, so its reset pins never switch at a time that its clock does not set.
module apb_regs (
    input              apb_clk,
    input              apb_rst_n,
    input              core_clk,
    input              core_rst_n,
    input              core_reset_n,
    input              test_mode,
    input      [11:0]  apb_paddr,
    input              apb_psel,
    input              apb_pwrite,
    input      [31:0]  apb_pwdata,
    output     [31:0]  apb_prdata,
    output             apb_pready,
    output             apb_pslverr,
    output     [7:0]   client_enable,
    output     [31:0]  lf_scale,
    output     [15:0]  lf_gain,
    input      [7:0]   locked,
    input      [111:0] cm_current,
    input      [79:0]  cnd_current,
    input      [15:0]  justification,
    input      [255:0] freq_word,
    input      [1535:0] counter_words
);

    // Resets
    wire apb_reset_n;
    wire core_ready;
    wire apb_ready;

    reset_sync u_apb_reset (
        .clk(apb_clk),
        .rst_n_in(apb_rst_n),
        .test_mode(test_mode),
        .rst_n_out(apb_reset_n)
    );

    foreign_reset_sync u_core_reset_seen (
        .clk(apb_clk),
        .rst_n_in(core_rst_n),
        .rst_n_out(core_ready)
    );

    foreign_reset_sync u_apb_reset_seen (
        .clk(core_clk),
        .rst_n_in(apb_rst_n),
        .rst_n_out(apb_ready)
    );

    // In test the link resets follow the domain's own reset pin alone
    wire apb_link_reset_n  = apb_reset_n & (core_ready | test_mode);
    wire core_link_reset_n = core_reset_n & (apb_ready | test_mode);

    // Slave
    wire        request_load;
    wire [44:0] request;
    wire        request_busy;
    wire        response_valid;
    wire [32:0] response;

    apb_slave u_slave (
        .clk(apb_clk),
        .rst_n(apb_reset_n),
        .core_ready(core_ready),
        .paddr(apb_paddr),
        .psel(apb_psel),
        .pwrite(apb_pwrite),
        .pwdata(apb_pwdata),
        .prdata(apb_prdata),
        .pready(apb_pready),
        .pslverr(apb_pslverr),
        .request_load(request_load),
        .request(request),
        .request_busy(request_busy),
        .response_valid(response_valid),
        .response(response)
    );

    // Crossings
    wire        core_request_valid;
    wire [44:0] core_request;
    wire        core_response_load;
    wire [32:0] core_response;
    wire        core_response_busy;

    held_xfer #(
        .WIDTH(45)
    ) u_request_xfer (
        .src_clk(apb_clk),
        .src_rst_n(apb_link_reset_n),
        .src_load(request_load),
        .src_data(request),
        .src_busy(request_busy),
        .dst_clk(core_clk),
        .dst_rst_n(core_link_reset_n),
        .dst_valid(core_request_valid),
        .dst_data(core_request)
    );

    held_xfer #(
        .WIDTH(33)
    ) u_response_xfer (
        .src_clk(core_clk),
        .src_rst_n(core_link_reset_n),
        .src_load(core_response_load),
        .src_data(core_response),
        .src_busy(core_response_busy),
        .dst_clk(apb_clk),
        .dst_rst_n(apb_link_reset_n),
        .dst_valid(response_valid),
        .dst_data(response)
    );

    // Register file
    register_file u_register_file (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .link_rst_n(core_link_reset_n),
        .request_valid(core_request_valid),
        .request(core_request),
        .response_busy(core_response_busy),
        .response_load(core_response_load),
        .response(core_response),
        .client_enable(client_enable),
        .lf_scale(lf_scale),
        .lf_gain(lf_gain),
        .locked(locked),
        .cm_current(cm_current),
        .cnd_current(cnd_current),
        .justification(justification),
        .freq_word(freq_word),
        .counter_words(counter_words)
    );

endmodule
