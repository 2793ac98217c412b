module vpe (
    input  logic        clk_core,
    input  logic        clk_fabric,
    input  logic        rst_core_n,
    input  logic        rst_fabric_n,

    input  logic        ahb_hsel,
    input  logic [15:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    input  logic        pix_valid,
    input  logic [63:0] pix_data,
    output logic        pix_ready,

    output logic        res_valid,
    output logic [63:0] res_data,
    output logic        res_first,
    output logic        res_last,
    input  logic        res_ready,

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    logic core_rst_n;

    // core bus
    logic        imem_en;
    logic [8:0]  imem_addr;
    logic        dbus_req;
    logic        dbus_we;
    logic [17:0] dbus_addr;
    logic [31:0] dbus_wdata;
    logic [3:0]  dbus_wstrb;
    logic        dbus_gnt;
    logic [31:0] regs_rdata;
    logic        dmem_req;
    logic        resbuf_req;
    logic        resbuf_core_gnt;

    // coprocessor
    logic         cop_start;
    logic [7:0]   cop_start_addr;
    logic         cop_busy;
    logic         cop_active;
    logic         ag0_load;
    logic [11:0]  ag0_value;
    logic [47:0]  ag0_steps;
    logic [11:0]  ag0_ptr;
    logic         ag1_load;
    logic [6:0]   ag1_value;
    logic [27:0]  ag1_steps;
    logic [6:0]   ag1_ptr;
    logic [1:0]   wr_load;
    logic [11:0]  wr_value;
    logic [47:0]  wr_steps;
    logic [5:0]   wr_cfg;
    logic [23:0]  wr_ptrs;
    logic         coef_we;
    logic [3:0]   coef_index;
    logic [15:0]  coef_wdata;
    logic [15:0]  coef_rdata;
    logic         ring_room;
    logic         res_word_done;
    logic         cop_ucode_en;
    logic [7:0]   cop_ucode_addr;
    logic [3:0]   bank_en;
    logic [3:0]   bank_we;
    logic [31:0]  bank_addr;
    logic [127:0] bank_wdata;
    logic [127:0] bank_wmask;
    logic [127:0] bank_rdata;
    logic         curblk_en;
    logic         curblk_we;
    logic [5:0]   curblk_addr;
    logic [63:0]  curblk_wdata;
    logic [63:0]  curblk_wmask;
    logic [63:0]  curblk_rdata;
    logic         pix_wr_req;
    logic         pix_wr_dest;
    logic [8:0]   pix_wr_addr;
    logic [63:0]  pix_wr_data;
    logic         pix_wr_ack;
    logic         rb_wr_en;
    logic [7:0]   rb_wr_addr;
    logic [31:0]  rb_wr_data;
    logic [31:0]  rb_wr_mask;

    // registers to the streaming ports
    logic [8:0]  pix_addr;
    logic        pix_dest;
    logic [9:0]  pix_count;
    logic        pix_accept;
    logic        pix_written;
    logic        pix_pending;
    logic        out_start;
    logic [7:0]  out_addr;
    logic [8:0]  out_words;
    logic [3:0]  out_kind;
    logic        out_release;
    logic [15:0] out_mb;
    logic        out_busy;
    logic        out_release_word;
    logic        stream_req;
    logic [7:0]  stream_addr;
    logic        stream_gnt;

    // bridge
    logic        launch;
    logic [12:2] launch_addr;
    logic        launch_write;
    logic [3:0]  launch_mask;
    logic [31:0] launch_wdata;
    logic        bridge_free;
    logic        core_ready;
    logic        bridge_done;
    logic        bridge_error;
    logic [31:0] bridge_rdata;
    logic        run;
    logic        doorbell_write;
    logic [31:0] doorbell_value;
    logic        irq_clear;
    logic        irq_request;
    logic        bridge_pmem;
    logic        bridge_dmem;
    logic        bridge_ucode;
    logic        bridge_write;
    logic [8:0]  bridge_addr;
    logic        bridge_upper;
    logic [31:0] bridge_wdata;
    logic [3:0]  bridge_mask;
    logic [31:0] bridge_bitmask;
    logic        ucode_free;

    // memory pins and read data
    logic        pmem_enable;
    logic        pmem_write;
    logic [8:0]  pmem_addr;
    logic [31:0] pmem_rdata;
    logic        dmem_enable;
    logic        dmem_write;
    logic [8:0]  dmem_addr;
    logic [31:0] dmem_wdata;
    logic [31:0] dmem_wmask;
    logic [31:0] dmem_rdata;
    logic        ucode_enable;
    logic        ucode_write;
    logic [7:0]  ucode_addr;
    logic [47:0] ucode_wmask;
    logic [47:0] ucode_rdata;
    logic [47:0] ucode_capture;
    logic        resbuf_enable;
    logic        resbuf_write;
    logic [7:0]  resbuf_addr;
    logic [31:0] resbuf_wdata;
    logic [31:0] resbuf_wmask;
    logic [31:0] resbuf_rdata;

    assign scan_out = 8'd0;

    vpe_reset_sync u_reset_sync (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    vpe_cpu u_cpu (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .scan_en      (scan_en),
        .run          (run),
        .imem_en      (imem_en),
        .imem_addr    (imem_addr),
        .imem_rdata   (pmem_rdata),
        .dbus_req     (dbus_req),
        .dbus_we      (dbus_we),
        .dbus_addr    (dbus_addr),
        .dbus_wdata   (dbus_wdata),
        .dbus_wstrb   (dbus_wstrb),
        .dbus_gnt     (dbus_gnt),
        .dmem_rdata   (dmem_rdata),
        .resbuf_rdata (resbuf_rdata),
        .regs_rdata   (regs_rdata)
    );

    // data bus grant: the bridge takes the data memory for one cycle ahead of the core
    assign dmem_req = dbus_req && (dbus_addr[17:16] == 2'd1);
    assign resbuf_req = dbus_req && (dbus_addr[17:16] == 2'd2);

    always_comb begin
        case (dbus_addr[17:16])
            2'd1: dbus_gnt = !bridge_dmem;
            2'd2: dbus_gnt = resbuf_core_gnt;
            default: dbus_gnt = 1'b1;
        endcase
    end

    vpe_cop u_cop (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .start         (cop_start),
        .start_addr    (cop_start_addr),
        .busy          (cop_busy),
        .ag0_load      (ag0_load),
        .ag0_value     (ag0_value),
        .ag0_steps     (ag0_steps),
        .ag0_ptr       (ag0_ptr),
        .ag1_load      (ag1_load),
        .ag1_value     (ag1_value),
        .ag1_steps     (ag1_steps),
        .ag1_ptr       (ag1_ptr),
        .wr_load       (wr_load),
        .wr_value      (wr_value),
        .wr_steps      (wr_steps),
        .wr_cfg        (wr_cfg),
        .wr_ptrs       (wr_ptrs),
        .coef_we       (coef_we),
        .coef_index    (coef_index),
        .coef_wdata    (coef_wdata),
        .coef_rindex   (coef_index),
        .coef_rdata    (coef_rdata),
        .ring_room     (ring_room),
        .res_word_done (res_word_done),
        .ucode_en      (cop_ucode_en),
        .ucode_addr    (cop_ucode_addr),
        .ucode_rdata   (ucode_rdata),
        .ucode_capture (ucode_capture),
        .bank_en       (bank_en),
        .bank_we       (bank_we),
        .bank_addr     (bank_addr),
        .bank_wdata    (bank_wdata),
        .bank_wmask    (bank_wmask),
        .bank_rdata    (bank_rdata),
        .curblk_en     (curblk_en),
        .curblk_we     (curblk_we),
        .curblk_addr   (curblk_addr),
        .curblk_wdata  (curblk_wdata),
        .curblk_wmask  (curblk_wmask),
        .curblk_rdata  (curblk_rdata),
        .pix_wr_req    (pix_wr_req),
        .pix_wr_dest   (pix_wr_dest),
        .pix_wr_addr   (pix_wr_addr),
        .pix_wr_data   (pix_wr_data),
        .pix_wr_ack    (pix_wr_ack),
        .rb_wr_en      (rb_wr_en),
        .rb_wr_addr    (rb_wr_addr),
        .rb_wr_data    (rb_wr_data),
        .rb_wr_mask    (rb_wr_mask)
    );

    vpe_regs u_regs (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .bus_req          (dbus_req),
        .bus_we           (dbus_we),
        .bus_addr         (dbus_addr),
        .bus_wdata        (dbus_wdata),
        .bus_rdata        (regs_rdata),
        .run              (run),
        .doorbell_write   (doorbell_write),
        .doorbell_wdata   (bridge_wdata),
        .irq_clear        (irq_clear),
        .doorbell_value   (doorbell_value),
        .irq_request      (irq_request),
        .cop_active       (cop_active),
        .cop_start        (cop_start),
        .cop_start_addr   (cop_start_addr),
        .cop_busy         (cop_busy),
        .ag0_load         (ag0_load),
        .ag0_value        (ag0_value),
        .ag0_steps        (ag0_steps),
        .ag0_ptr          (ag0_ptr),
        .ag1_load         (ag1_load),
        .ag1_value        (ag1_value),
        .ag1_steps        (ag1_steps),
        .ag1_ptr          (ag1_ptr),
        .wr_load          (wr_load),
        .wr_value         (wr_value),
        .wr_steps         (wr_steps),
        .wr_cfg           (wr_cfg),
        .wr_ptrs          (wr_ptrs),
        .coef_we          (coef_we),
        .coef_index       (coef_index),
        .coef_wdata       (coef_wdata),
        .coef_rdata       (coef_rdata),
        .ring_room        (ring_room),
        .res_word_done    (res_word_done),
        .pix_addr         (pix_addr),
        .pix_dest         (pix_dest),
        .pix_count        (pix_count),
        .pix_accept       (pix_accept),
        .pix_written      (pix_written),
        .pix_pending      (pix_pending),
        .out_start        (out_start),
        .out_addr         (out_addr),
        .out_words        (out_words),
        .out_kind         (out_kind),
        .out_release      (out_release),
        .out_mb           (out_mb),
        .out_busy         (out_busy),
        .out_release_word (out_release_word)
    );

    vpe_pixin u_pixin (
        .clk          (clk_core),
        .rst_n        (core_rst_n),
        .pix_valid    (pix_valid),
        .pix_data     (pix_data),
        .pix_ready    (pix_ready),
        .desc_addr    (pix_addr),
        .desc_dest    (pix_dest),
        .desc_count   (pix_count),
        .beat_accept  (pix_accept),
        .beat_written (pix_written),
        .pending      (pix_pending),
        .wr_req       (pix_wr_req),
        .wr_dest      (pix_wr_dest),
        .wr_addr      (pix_wr_addr),
        .wr_data      (pix_wr_data),
        .wr_ack       (pix_wr_ack)
    );

    vpe_resout u_resout (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .start         (out_start),
        .start_addr    (out_addr),
        .words         (out_words),
        .kind          (out_kind),
        .release_words (out_release),
        .mb            (out_mb),
        .busy          (out_busy),
        .release_word  (out_release_word),
        .rd_req        (stream_req),
        .rd_addr       (stream_addr),
        .rd_gnt        (stream_gnt),
        .rd_data       (resbuf_rdata),
        .res_valid     (res_valid),
        .res_data      (res_data),
        .res_first     (res_first),
        .res_last      (res_last),
        .res_ready     (res_ready)
    );

    vpe_resbuf u_resbuf (
        .wr_en       (rb_wr_en),
        .wr_addr     (rb_wr_addr),
        .wr_data     (rb_wr_data),
        .wr_mask     (rb_wr_mask),
        .stream_req  (stream_req),
        .stream_addr (stream_addr),
        .stream_gnt  (stream_gnt),
        .core_req    (resbuf_req),
        .core_we     (dbus_we),
        .core_addr   (dbus_addr[9:2]),
        .core_wdata  (dbus_wdata),
        .core_wstrb  (dbus_wstrb),
        .core_gnt    (resbuf_core_gnt),
        .ram_enable  (resbuf_enable),
        .ram_write   (resbuf_write),
        .ram_addr    (resbuf_addr),
        .ram_wdata   (resbuf_wdata),
        .ram_wmask   (resbuf_wmask)
    );

    vpe_ahb u_ahb (
        .clk          (clk_fabric),
        .rst_n        (rst_fabric_n),
        .hsel         (ahb_hsel),
        .haddr        (ahb_haddr),
        .htrans       (ahb_htrans),
        .hwrite       (ahb_hwrite),
        .hsize        (ahb_hsize),
        .hwdata       (ahb_hwdata),
        .hready       (ahb_hready),
        .hreadyout    (ahb_hreadyout),
        .hrdata       (ahb_hrdata),
        .hresp        (ahb_hresp),
        .launch       (launch),
        .launch_addr  (launch_addr),
        .launch_write (launch_write),
        .launch_mask  (launch_mask),
        .launch_wdata (launch_wdata),
        .bridge_free  (bridge_free),
        .core_ready   (core_ready),
        .done         (bridge_done),
        .done_error   (bridge_error),
        .done_rdata   (bridge_rdata)
    );

    // the microcode memory goes to the bridge only while the coprocessor is idle and not starting
    assign ucode_free = !cop_active;

    vpe_bridge u_bridge (
        .clk_fabric     (clk_fabric),
        .rst_fabric_n   (rst_fabric_n),
        .clk_core       (clk_core),
        .rst_core_n     (core_rst_n),
        .launch         (launch),
        .launch_addr    (launch_addr),
        .launch_write   (launch_write),
        .launch_mask    (launch_mask),
        .launch_wdata   (launch_wdata),
        .free           (bridge_free),
        .core_ready     (core_ready),
        .done           (bridge_done),
        .done_error     (bridge_error),
        .done_rdata     (bridge_rdata),
        .irq_request    (irq_request),
        .irq_fabric     (ahb_irq),
        .pmem_access    (bridge_pmem),
        .dmem_access    (bridge_dmem),
        .ucode_access   (bridge_ucode),
        .mem_write      (bridge_write),
        .mem_addr       (bridge_addr),
        .ucode_upper    (bridge_upper),
        .mem_wdata      (bridge_wdata),
        .mem_mask       (bridge_mask),
        .pmem_rdata     (pmem_rdata),
        .dmem_rdata     (dmem_rdata),
        .ucode_capture  (ucode_capture),
        .ucode_free     (ucode_free),
        .run            (run),
        .cop_busy       (cop_active),
        .doorbell_write (doorbell_write),
        .doorbell_value (doorbell_value),
        .irq_clear      (irq_clear)
    );

    // memory port selection
    assign bridge_bitmask = {{8{bridge_mask[3]}}, {8{bridge_mask[2]}}, {8{bridge_mask[1]}}, {8{bridge_mask[0]}}};

    assign pmem_enable = bridge_pmem || imem_en;
    assign pmem_write = bridge_pmem && bridge_write;
    assign pmem_addr = bridge_pmem ? bridge_addr : imem_addr;

    assign dmem_enable = bridge_dmem || dmem_req;
    assign dmem_write = bridge_dmem ? bridge_write : dbus_we;
    assign dmem_addr = bridge_dmem ? bridge_addr : dbus_addr[10:2];
    assign dmem_wdata = bridge_dmem ? bridge_wdata : dbus_wdata;
    assign dmem_wmask = bridge_dmem ? bridge_bitmask : {{8{dbus_wstrb[3]}}, {8{dbus_wstrb[2]}}, {8{dbus_wstrb[1]}}, {8{dbus_wstrb[0]}}};

    assign ucode_enable = bridge_ucode || cop_ucode_en;
    assign ucode_write = bridge_ucode && bridge_write;
    assign ucode_addr = bridge_ucode ? bridge_addr[8:1] : cop_ucode_addr;
    assign ucode_wmask = bridge_upper ? {bridge_bitmask[15:0], 32'd0} : {16'd0, bridge_bitmask};

    // memories
    vpe_sram_512x32 u_pmem (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (pmem_enable),
        .write  (pmem_write),
        .addr   (pmem_addr),
        .wdata  (bridge_wdata),
        .wmask  (bridge_bitmask),
        .rdata  (pmem_rdata)
    );

    vpe_sram_512x32 u_dmem (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (dmem_enable),
        .write  (dmem_write),
        .addr   (dmem_addr),
        .wdata  (dmem_wdata),
        .wmask  (dmem_wmask),
        .rdata  (dmem_rdata)
    );

    vpe_sram_256x48 u_ucode (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (ucode_enable),
        .write  (ucode_write),
        .addr   (ucode_addr),
        .wdata  ({bridge_wdata[15:0], bridge_wdata}),
        .wmask  (ucode_wmask),
        .rdata  (ucode_rdata)
    );

    vpe_sram_256x32 u_bank0 (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (bank_en[0]),
        .write  (bank_we[0]),
        .addr   (bank_addr[7:0]),
        .wdata  (bank_wdata[31:0]),
        .wmask  (bank_wmask[31:0]),
        .rdata  (bank_rdata[31:0])
    );

    vpe_sram_256x32 u_bank1 (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (bank_en[1]),
        .write  (bank_we[1]),
        .addr   (bank_addr[15:8]),
        .wdata  (bank_wdata[63:32]),
        .wmask  (bank_wmask[63:32]),
        .rdata  (bank_rdata[63:32])
    );

    vpe_sram_256x32 u_bank2 (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (bank_en[2]),
        .write  (bank_we[2]),
        .addr   (bank_addr[23:16]),
        .wdata  (bank_wdata[95:64]),
        .wmask  (bank_wmask[95:64]),
        .rdata  (bank_rdata[95:64])
    );

    vpe_sram_256x32 u_bank3 (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (bank_en[3]),
        .write  (bank_we[3]),
        .addr   (bank_addr[31:24]),
        .wdata  (bank_wdata[127:96]),
        .wmask  (bank_wmask[127:96]),
        .rdata  (bank_rdata[127:96])
    );

    vpe_sram_64x64 u_curblk (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (curblk_en),
        .write  (curblk_we),
        .addr   (curblk_addr),
        .wdata  (curblk_wdata),
        .wmask  (curblk_wmask),
        .rdata  (curblk_rdata)
    );

    vpe_sram_256x32 u_resbuf_ram (
        .clk    (clk_core),
        .hold   (scan_mode),
        .enable (resbuf_enable),
        .write  (resbuf_write),
        .addr   (resbuf_addr),
        .wdata  (resbuf_wdata),
        .wmask  (resbuf_wmask),
        .rdata  (resbuf_rdata)
    );

endmodule
