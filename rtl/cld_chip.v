// Chip top: the 89 pad cells and the core
module cld_chip (
    input  wire        host_clk,
    input  wire        host_rst_n,
    input  wire        host_req,
    input  wire [19:0] host_addr,
    output wire        host_ready,
    output wire        host_rclk,
    output wire        host_rvalid,
    output wire        host_rerr,
    output wire [31:0] host_rdata,
    input  wire        core_clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        bist_en,
    output wire        flash_sck,
    output wire        flash_cs_n,
    input  wire        flash_dqs,
    inout  wire [7:0]  flash_dq
);

    wire        pad_host_clk;
    wire        pad_host_rst_n;
    wire        pad_host_req;
    wire [19:0] pad_host_addr;
    wire        pad_host_ready;
    wire        pad_host_rclk;
    wire        pad_host_rvalid;
    wire        pad_host_rerr;
    wire [31:0] pad_host_rdata;
    wire        pad_core_clk;
    wire        pad_core_rst_n;
    wire        pad_test_mode;
    wire        pad_scan_en;
    wire        pad_bist_en;
    wire        pad_flash_sck;
    wire        pad_flash_cs_n;
    wire        pad_flash_dqs;
    wire [7:0]  pad_flash_dq_in;
    wire [7:0]  pad_flash_dq_out;
    wire        pad_flash_dq_oe;
    wire [31:0] core_host_rdata;
    wire [7:0]  core_scan_out;

    // south edge
    sg13g2_IOPadIn u_pad_host_clk (.pad(host_clk), .p2c(pad_host_clk));
    sg13g2_IOPadIn u_pad_host_rst_n (.pad(host_rst_n), .p2c(pad_host_rst_n));
    sg13g2_IOPadIn u_pad_host_req (.pad(host_req), .p2c(pad_host_req));
    sg13g2_IOPadOut16mA u_pad_host_ready (.pad(host_ready), .c2p(pad_host_ready));
    sg13g2_IOPadIn u_pad_host_addr_0 (.pad(host_addr[0]), .p2c(pad_host_addr[0]));
    sg13g2_IOPadIn u_pad_host_addr_1 (.pad(host_addr[1]), .p2c(pad_host_addr[1]));
    sg13g2_IOPadIn u_pad_host_addr_2 (.pad(host_addr[2]), .p2c(pad_host_addr[2]));
    sg13g2_IOPadIn u_pad_host_addr_3 (.pad(host_addr[3]), .p2c(pad_host_addr[3]));
    sg13g2_IOPadIn u_pad_host_addr_4 (.pad(host_addr[4]), .p2c(pad_host_addr[4]));
    sg13g2_IOPadIn u_pad_host_addr_5 (.pad(host_addr[5]), .p2c(pad_host_addr[5]));
    sg13g2_IOPadIn u_pad_host_addr_6 (.pad(host_addr[6]), .p2c(pad_host_addr[6]));
    sg13g2_IOPadIn u_pad_host_addr_7 (.pad(host_addr[7]), .p2c(pad_host_addr[7]));
    sg13g2_IOPadIn u_pad_host_addr_8 (.pad(host_addr[8]), .p2c(pad_host_addr[8]));
    sg13g2_IOPadIn u_pad_host_addr_9 (.pad(host_addr[9]), .p2c(pad_host_addr[9]));
    sg13g2_IOPadIn u_pad_host_addr_10 (.pad(host_addr[10]), .p2c(pad_host_addr[10]));
    sg13g2_IOPadIn u_pad_host_addr_11 (.pad(host_addr[11]), .p2c(pad_host_addr[11]));
    sg13g2_IOPadIn u_pad_host_addr_12 (.pad(host_addr[12]), .p2c(pad_host_addr[12]));
    sg13g2_IOPadIn u_pad_host_addr_13 (.pad(host_addr[13]), .p2c(pad_host_addr[13]));
    sg13g2_IOPadIn u_pad_host_addr_14 (.pad(host_addr[14]), .p2c(pad_host_addr[14]));
    sg13g2_IOPadIn u_pad_host_addr_15 (.pad(host_addr[15]), .p2c(pad_host_addr[15]));
    sg13g2_IOPadIn u_pad_host_addr_16 (.pad(host_addr[16]), .p2c(pad_host_addr[16]));
    sg13g2_IOPadIn u_pad_host_addr_17 (.pad(host_addr[17]), .p2c(pad_host_addr[17]));
    sg13g2_IOPadIn u_pad_host_addr_18 (.pad(host_addr[18]), .p2c(pad_host_addr[18]));
    sg13g2_IOPadIn u_pad_host_addr_19 (.pad(host_addr[19]), .p2c(pad_host_addr[19]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south ();

    // west edge
    sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(pad_core_clk));
    sg13g2_IOPadIn u_pad_core_rst_n (.pad(core_rst_n), .p2c(pad_core_rst_n));
    sg13g2_IOPadOut16mA u_pad_flash_sck (.pad(flash_sck), .c2p(pad_flash_sck));
    sg13g2_IOPadOut16mA u_pad_flash_cs_n (.pad(flash_cs_n), .c2p(pad_flash_cs_n));
    sg13g2_IOPadIn u_pad_flash_dqs (.pad(flash_dqs), .p2c(pad_flash_dqs));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_0 (.pad(flash_dq[0]), .c2p(pad_flash_dq_out[0]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[0]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_1 (.pad(flash_dq[1]), .c2p(pad_flash_dq_out[1]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[1]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_2 (.pad(flash_dq[2]), .c2p(pad_flash_dq_out[2]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[2]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_3 (.pad(flash_dq[3]), .c2p(pad_flash_dq_out[3]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[3]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_4 (.pad(flash_dq[4]), .c2p(pad_flash_dq_out[4]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[4]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_5 (.pad(flash_dq[5]), .c2p(pad_flash_dq_out[5]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[5]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_6 (.pad(flash_dq[6]), .c2p(pad_flash_dq_out[6]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[6]));
    sg13g2_IOPadInOut16mA u_pad_flash_dq_7 (.pad(flash_dq[7]), .c2p(pad_flash_dq_out[7]), .c2p_en(pad_flash_dq_oe), .p2c(pad_flash_dq_in[7]));
    sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(pad_test_mode));
    sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(pad_scan_en));
    sg13g2_IOPadIn u_pad_bist_en (.pad(bist_en), .p2c(pad_bist_en));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

    // north edge
    sg13g2_IOPadOut16mA u_pad_host_rclk (.pad(host_rclk), .c2p(pad_host_rclk));
    sg13g2_IOPadOut16mA u_pad_host_rvalid (.pad(host_rvalid), .c2p(pad_host_rvalid));
    sg13g2_IOPadOut16mA u_pad_host_rerr (.pad(host_rerr), .c2p(pad_host_rerr));
    sg13g2_IOPadOut16mA u_pad_host_rdata_18 (.pad(host_rdata[18]), .c2p(pad_host_rdata[18]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_19 (.pad(host_rdata[19]), .c2p(pad_host_rdata[19]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_20 (.pad(host_rdata[20]), .c2p(pad_host_rdata[20]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_21 (.pad(host_rdata[21]), .c2p(pad_host_rdata[21]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_22 (.pad(host_rdata[22]), .c2p(pad_host_rdata[22]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_23 (.pad(host_rdata[23]), .c2p(pad_host_rdata[23]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_24 (.pad(host_rdata[24]), .c2p(pad_host_rdata[24]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_25 (.pad(host_rdata[25]), .c2p(pad_host_rdata[25]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_26 (.pad(host_rdata[26]), .c2p(pad_host_rdata[26]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_27 (.pad(host_rdata[27]), .c2p(pad_host_rdata[27]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_28 (.pad(host_rdata[28]), .c2p(pad_host_rdata[28]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_29 (.pad(host_rdata[29]), .c2p(pad_host_rdata[29]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_30 (.pad(host_rdata[30]), .c2p(pad_host_rdata[30]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_31 (.pad(host_rdata[31]), .c2p(pad_host_rdata[31]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north0 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_north1 ();

    // east edge
    sg13g2_IOPadOut16mA u_pad_host_rdata_0 (.pad(host_rdata[0]), .c2p(pad_host_rdata[0]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_1 (.pad(host_rdata[1]), .c2p(pad_host_rdata[1]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_2 (.pad(host_rdata[2]), .c2p(pad_host_rdata[2]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_3 (.pad(host_rdata[3]), .c2p(pad_host_rdata[3]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_4 (.pad(host_rdata[4]), .c2p(pad_host_rdata[4]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_5 (.pad(host_rdata[5]), .c2p(pad_host_rdata[5]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_6 (.pad(host_rdata[6]), .c2p(pad_host_rdata[6]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_7 (.pad(host_rdata[7]), .c2p(pad_host_rdata[7]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_8 (.pad(host_rdata[8]), .c2p(pad_host_rdata[8]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_9 (.pad(host_rdata[9]), .c2p(pad_host_rdata[9]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_10 (.pad(host_rdata[10]), .c2p(pad_host_rdata[10]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_11 (.pad(host_rdata[11]), .c2p(pad_host_rdata[11]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_12 (.pad(host_rdata[12]), .c2p(pad_host_rdata[12]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_13 (.pad(host_rdata[13]), .c2p(pad_host_rdata[13]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_14 (.pad(host_rdata[14]), .c2p(pad_host_rdata[14]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_15 (.pad(host_rdata[15]), .c2p(pad_host_rdata[15]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_16 (.pad(host_rdata[16]), .c2p(pad_host_rdata[16]));
    sg13g2_IOPadOut16mA u_pad_host_rdata_17 (.pad(host_rdata[17]), .c2p(pad_host_rdata[17]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();

    // scan outputs share the low read-data pads
    cld_scan_mux #(
        .WIDTH (8)
    ) u_scan_mux (
        .functional (core_host_rdata[7:0]),
        .scan       (core_scan_out),
        .test_mode  (pad_test_mode),
        .out        (pad_host_rdata[7:0])
    );

    assign pad_host_rdata[31:8] = core_host_rdata[31:8];

    cld_core u_core (
        .host_clk     (pad_host_clk),
        .host_rst_n   (pad_host_rst_n),
        .host_req     (pad_host_req),
        .host_addr    (pad_host_addr),
        .host_ready   (pad_host_ready),
        .host_rclk    (pad_host_rclk),
        .host_rvalid  (pad_host_rvalid),
        .host_rerr    (pad_host_rerr),
        .host_rdata   (core_host_rdata),
        .core_clk     (pad_core_clk),
        .core_rst_n   (pad_core_rst_n),
        .test_mode    (pad_test_mode),
        .scan_en      (pad_scan_en),
        .bist_en      (pad_bist_en),
        .flash_sck    (pad_flash_sck),
        .flash_cs_n   (pad_flash_cs_n),
        .flash_dqs    (pad_flash_dqs),
        .flash_dq_in  (pad_flash_dq_in),
        .flash_dq_out (pad_flash_dq_out),
        .flash_dq_oe  (pad_flash_dq_oe),
        .scan_out     (core_scan_out)
    );

endmodule
