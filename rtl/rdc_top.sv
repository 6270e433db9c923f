// ============================================================
// rdc_top.sv : read combiner top level
// ============================================================
module rdc_top
  import rdc_pkg::*;
(
  // clocks, resets and test
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  apb_pclk,
  input  logic                                  apb_presetn,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [8:0]                            scan_in,
  output logic [8:0]                            scan_out,

  // client requests
  input  logic [NUM_PORTS-1:0]                  cl_req_valid,
  output logic [NUM_PORTS-1:0]                  cl_req_ready,
  input  logic [NUM_PORTS*ADDR_W-1:0]           cl_req_addr,
  input  logic [NUM_PORTS*MASK_W-1:0]           cl_req_mask,
  input  logic [NUM_PORTS*TAG_W-1:0]            cl_req_tag,

  // client responses
  output logic [NUM_PORTS-1:0]                  cl_rsp_valid,
  output logic [NUM_PORTS-1:0]                  cl_rsp_sector,
  output logic [NUM_PORTS*TAG_W-1:0]            cl_rsp_tag,
  output logic [NUM_PORTS*BEAT_W-1:0]           cl_rsp_data,

  // scheduler, queue 4c+g
  output logic [NUM_CHANS*NUM_BG-1:0]           sch_valid,
  input  logic [NUM_CHANS*NUM_BG-1:0]           sch_ready,
  output logic [NUM_CHANS*NUM_BG*QWORD_W-1:0]   sch_data,

  // read return, per channel
  input  logic [NUM_CHANS-1:0]                  rr_valid,
  input  logic [NUM_CHANS-1:0]                  rr_sector,
  input  logic [NUM_CHANS*ENTRY_W-1:0]          rr_entry,
  input  logic [NUM_CHANS*BEAT_W-1:0]           rr_data,

  // APB
  input  logic                                  apb_psel,
  input  logic                                  apb_penable,
  input  logic                                  apb_pwrite,
  input  logic [11:0]                           apb_paddr,
  input  logic [31:0]                           apb_pwdata,
  output logic [31:0]                           apb_prdata,
  output logic                                  apb_pready,
  output logic                                  apb_pslverr
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // ------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------
  logic core_rst_n;
  logic chan_rst_n;
  logic admit;
  logic run;
  logic apb_rst_n;

  rdc_reset u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .test_mode   (test_mode),
    .core_rst_n  (core_rst_n),
    .chan_rst_n  (chan_rst_n),
    .admit       (admit),
    .run         (run),
    .apb_rst_n   (apb_rst_n)
  );

  // ------------------------------------------------------------
  // APB and configuration
  // ------------------------------------------------------------
  logic [ADDR_W-3:0]            hash0;
  logic [ADDR_W-3:0]            hash1;
  logic [NUM_CHANS-1:0]         staged;
  logic [NUM_CHANS-1:0]         cfg_valid;
  logic                         cfg_write;
  logic [5:0]                   cfg_addr;
  logic [31:0]                  cfg_wdata;
  logic [NUM_CHANS*32-1:0]      cfg_rdata;

  rdc_apb u_apb (
    .apb_pclk    (apb_pclk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .run         (run),
    .hash0       (hash0),
    .hash1       (hash1),
    .staged      (staged),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_rdata   (cfg_rdata)
  );

  // ------------------------------------------------------------
  // Request path
  // ------------------------------------------------------------
  logic [NUM_CHANS*NUM_PORTS-1:0]         lk_valid;
  logic [NUM_CHANS*NUM_PORTS-1:0]         lk_ready;
  logic [NUM_PORTS*ADDR_W-1:0]            lk_addr;
  logic [NUM_PORTS*MASK_W-1:0]            lk_mask;
  logic [NUM_PORTS*TAG_W-1:0]             lk_tag;
  logic [NUM_CHANS*NUM_BG-1:0]            bq_valid;
  logic [NUM_CHANS*NUM_BG-1:0]            bq_ready;
  logic [NUM_CHANS*NUM_BG*QWORD_W-1:0]    bq_data;

  rdc_client_in u_client_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .admit        (admit),
    .hash0        (hash0),
    .hash1        (hash1),
    .cl_req_valid (cl_req_valid),
    .cl_req_ready (cl_req_ready),
    .cl_req_addr  (cl_req_addr),
    .cl_req_mask  (cl_req_mask),
    .cl_req_tag   (cl_req_tag),
    .lk_valid     (lk_valid),
    .lk_ready     (lk_ready),
    .lk_addr      (lk_addr),
    .lk_mask      (lk_mask),
    .lk_tag       (lk_tag)
  );

  rdc_sched_out u_sched_out (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .bq_valid  (bq_valid),
    .bq_ready  (bq_ready),
    .bq_data   (bq_data),
    .sch_valid (sch_valid),
    .sch_ready (sch_ready),
    .sch_data  (sch_data)
  );

  // ------------------------------------------------------------
  // Return path nets
  // ------------------------------------------------------------
  logic [NUM_CHANS-1:0]                   ret_close_valid;
  logic [NUM_CHANS*ENTRY_W-1:0]           ret_close_entry;
  logic [NUM_CHANS-1:0]                   ret_read_valid;
  logic [NUM_CHANS*ENTRY_W-1:0]           ret_read_entry;
  logic [NUM_CHANS-1:0]                   ret_free_valid;
  logic [NUM_CHANS*ENTRY_W-1:0]           ret_free_entry;
  logic [NUM_CHANS-1:0]                   wl_valid;
  logic [NUM_CHANS*ENTRY_W-1:0]           wl_entry;
  logic [NUM_CHANS*MASK_W-1:0]            wl_mask;
  logic [NUM_CHANS*NUM_PORTS*CNT_W-1:0]   wl_count;
  logic [NUM_CHANS*NUM_PORTS*LIST_W-1:0]  wl_record;

  logic [NUM_CHANS*NUM_PORTS-1:0]         port_request;
  logic [NUM_CHANS*NUM_PORTS*CNT_W-1:0]   port_request_count;
  logic [NUM_CHANS*NUM_PORTS-1:0]         port_grant;
  logic [NUM_CHANS*NUM_PORTS-1:0]         port_token_next;
  logic [NUM_CHANS*NUM_PORTS-1:0]         port_wants;
  logic [NUM_CHANS*NUM_PORTS-1:0]         record_grant;
  logic [NUM_CHANS-1:0]                   record_sector;
  logic [NUM_CHANS*NUM_PORTS*SLOTS-1:0]   record_include;
  logic [NUM_CHANS*NUM_PORTS*SLOTS*TAG_W-1:0] record_tag;
  logic [NUM_CHANS*BEAT_W-1:0]            beat_data;

  // ------------------------------------------------------------
  // Channel 0
  // ------------------------------------------------------------
  rdc_chan u_chan0 (
    .clk             (clk),
    .rst_n           (chan_rst_n),
    .scan_en         (scan_en),
    .scan_in         (8'b0),
    .scan_out        (),
    .lk_valid        (lk_valid[0*NUM_PORTS +: NUM_PORTS]),
    .lk_ready        (lk_ready[0*NUM_PORTS +: NUM_PORTS]),
    .lk_addr         (lk_addr),
    .lk_mask         (lk_mask),
    .lk_tag          (lk_tag),
    .cfg_valid       (cfg_valid[0]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[0*32 +: 32]),
    .bq_valid        (bq_valid[0*NUM_BG +: NUM_BG]),
    .bq_ready        (bq_ready[0*NUM_BG +: NUM_BG]),
    .bq_data         (bq_data[0*NUM_BG*QWORD_W +: NUM_BG*QWORD_W]),
    .ret_close_valid (ret_close_valid[0]),
    .ret_close_entry (ret_close_entry[0*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[0]),
    .ret_read_entry  (ret_read_entry[0*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[0]),
    .ret_free_entry  (ret_free_entry[0*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[0]),
    .wl_entry        (wl_entry[0*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[0*MASK_W +: MASK_W]),
    .wl_count        (wl_count[0*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[0*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W])
  );

  rdc_return u_return0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .rr_valid        (rr_valid[0]),
    .rr_sector       (rr_sector[0]),
    .rr_entry        (rr_entry[0*ENTRY_W +: ENTRY_W]),
    .rr_data         (rr_data[0*BEAT_W +: BEAT_W]),
    .ret_close_valid (ret_close_valid[0]),
    .ret_close_entry (ret_close_entry[0*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[0]),
    .ret_read_entry  (ret_read_entry[0*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[0]),
    .ret_free_entry  (ret_free_entry[0*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[0]),
    .wl_entry        (wl_entry[0*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[0*MASK_W +: MASK_W]),
    .wl_count        (wl_count[0*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[0*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W]),
    .request         (port_request[0*NUM_PORTS +: NUM_PORTS]),
    .request_count   (port_request_count[0*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .grant           (port_grant[0*NUM_PORTS +: NUM_PORTS]),
    .token_next      (port_token_next[0*NUM_PORTS +: NUM_PORTS]),
    .wants           (port_wants[0*NUM_PORTS +: NUM_PORTS]),
    .record_grant    (record_grant[0*NUM_PORTS +: NUM_PORTS]),
    .record_sector   (record_sector[0]),
    .record_include  (record_include[0*NUM_PORTS*SLOTS +: NUM_PORTS*SLOTS]),
    .record_tag      (record_tag[0*NUM_PORTS*SLOTS*TAG_W +: NUM_PORTS*SLOTS*TAG_W]),
    .beat_out        (beat_data[0*BEAT_W +: BEAT_W]),
    .staged_any      (staged[0])
  );

  // ------------------------------------------------------------
  // Channel 1
  // ------------------------------------------------------------
  rdc_chan u_chan1 (
    .clk             (clk),
    .rst_n           (chan_rst_n),
    .scan_en         (scan_en),
    .scan_in         (8'b0),
    .scan_out        (),
    .lk_valid        (lk_valid[1*NUM_PORTS +: NUM_PORTS]),
    .lk_ready        (lk_ready[1*NUM_PORTS +: NUM_PORTS]),
    .lk_addr         (lk_addr),
    .lk_mask         (lk_mask),
    .lk_tag          (lk_tag),
    .cfg_valid       (cfg_valid[1]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[1*32 +: 32]),
    .bq_valid        (bq_valid[1*NUM_BG +: NUM_BG]),
    .bq_ready        (bq_ready[1*NUM_BG +: NUM_BG]),
    .bq_data         (bq_data[1*NUM_BG*QWORD_W +: NUM_BG*QWORD_W]),
    .ret_close_valid (ret_close_valid[1]),
    .ret_close_entry (ret_close_entry[1*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[1]),
    .ret_read_entry  (ret_read_entry[1*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[1]),
    .ret_free_entry  (ret_free_entry[1*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[1]),
    .wl_entry        (wl_entry[1*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[1*MASK_W +: MASK_W]),
    .wl_count        (wl_count[1*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[1*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W])
  );

  rdc_return u_return1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .rr_valid        (rr_valid[1]),
    .rr_sector       (rr_sector[1]),
    .rr_entry        (rr_entry[1*ENTRY_W +: ENTRY_W]),
    .rr_data         (rr_data[1*BEAT_W +: BEAT_W]),
    .ret_close_valid (ret_close_valid[1]),
    .ret_close_entry (ret_close_entry[1*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[1]),
    .ret_read_entry  (ret_read_entry[1*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[1]),
    .ret_free_entry  (ret_free_entry[1*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[1]),
    .wl_entry        (wl_entry[1*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[1*MASK_W +: MASK_W]),
    .wl_count        (wl_count[1*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[1*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W]),
    .request         (port_request[1*NUM_PORTS +: NUM_PORTS]),
    .request_count   (port_request_count[1*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .grant           (port_grant[1*NUM_PORTS +: NUM_PORTS]),
    .token_next      (port_token_next[1*NUM_PORTS +: NUM_PORTS]),
    .wants           (port_wants[1*NUM_PORTS +: NUM_PORTS]),
    .record_grant    (record_grant[1*NUM_PORTS +: NUM_PORTS]),
    .record_sector   (record_sector[1]),
    .record_include  (record_include[1*NUM_PORTS*SLOTS +: NUM_PORTS*SLOTS]),
    .record_tag      (record_tag[1*NUM_PORTS*SLOTS*TAG_W +: NUM_PORTS*SLOTS*TAG_W]),
    .beat_out        (beat_data[1*BEAT_W +: BEAT_W]),
    .staged_any      (staged[1])
  );

  // ------------------------------------------------------------
  // Channel 2
  // ------------------------------------------------------------
  rdc_chan u_chan2 (
    .clk             (clk),
    .rst_n           (chan_rst_n),
    .scan_en         (scan_en),
    .scan_in         (8'b0),
    .scan_out        (),
    .lk_valid        (lk_valid[2*NUM_PORTS +: NUM_PORTS]),
    .lk_ready        (lk_ready[2*NUM_PORTS +: NUM_PORTS]),
    .lk_addr         (lk_addr),
    .lk_mask         (lk_mask),
    .lk_tag          (lk_tag),
    .cfg_valid       (cfg_valid[2]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[2*32 +: 32]),
    .bq_valid        (bq_valid[2*NUM_BG +: NUM_BG]),
    .bq_ready        (bq_ready[2*NUM_BG +: NUM_BG]),
    .bq_data         (bq_data[2*NUM_BG*QWORD_W +: NUM_BG*QWORD_W]),
    .ret_close_valid (ret_close_valid[2]),
    .ret_close_entry (ret_close_entry[2*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[2]),
    .ret_read_entry  (ret_read_entry[2*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[2]),
    .ret_free_entry  (ret_free_entry[2*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[2]),
    .wl_entry        (wl_entry[2*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[2*MASK_W +: MASK_W]),
    .wl_count        (wl_count[2*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[2*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W])
  );

  rdc_return u_return2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .rr_valid        (rr_valid[2]),
    .rr_sector       (rr_sector[2]),
    .rr_entry        (rr_entry[2*ENTRY_W +: ENTRY_W]),
    .rr_data         (rr_data[2*BEAT_W +: BEAT_W]),
    .ret_close_valid (ret_close_valid[2]),
    .ret_close_entry (ret_close_entry[2*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[2]),
    .ret_read_entry  (ret_read_entry[2*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[2]),
    .ret_free_entry  (ret_free_entry[2*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[2]),
    .wl_entry        (wl_entry[2*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[2*MASK_W +: MASK_W]),
    .wl_count        (wl_count[2*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[2*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W]),
    .request         (port_request[2*NUM_PORTS +: NUM_PORTS]),
    .request_count   (port_request_count[2*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .grant           (port_grant[2*NUM_PORTS +: NUM_PORTS]),
    .token_next      (port_token_next[2*NUM_PORTS +: NUM_PORTS]),
    .wants           (port_wants[2*NUM_PORTS +: NUM_PORTS]),
    .record_grant    (record_grant[2*NUM_PORTS +: NUM_PORTS]),
    .record_sector   (record_sector[2]),
    .record_include  (record_include[2*NUM_PORTS*SLOTS +: NUM_PORTS*SLOTS]),
    .record_tag      (record_tag[2*NUM_PORTS*SLOTS*TAG_W +: NUM_PORTS*SLOTS*TAG_W]),
    .beat_out        (beat_data[2*BEAT_W +: BEAT_W]),
    .staged_any      (staged[2])
  );

  // ------------------------------------------------------------
  // Channel 3
  // ------------------------------------------------------------
  rdc_chan u_chan3 (
    .clk             (clk),
    .rst_n           (chan_rst_n),
    .scan_en         (scan_en),
    .scan_in         (8'b0),
    .scan_out        (),
    .lk_valid        (lk_valid[3*NUM_PORTS +: NUM_PORTS]),
    .lk_ready        (lk_ready[3*NUM_PORTS +: NUM_PORTS]),
    .lk_addr         (lk_addr),
    .lk_mask         (lk_mask),
    .lk_tag          (lk_tag),
    .cfg_valid       (cfg_valid[3]),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rdata       (cfg_rdata[3*32 +: 32]),
    .bq_valid        (bq_valid[3*NUM_BG +: NUM_BG]),
    .bq_ready        (bq_ready[3*NUM_BG +: NUM_BG]),
    .bq_data         (bq_data[3*NUM_BG*QWORD_W +: NUM_BG*QWORD_W]),
    .ret_close_valid (ret_close_valid[3]),
    .ret_close_entry (ret_close_entry[3*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[3]),
    .ret_read_entry  (ret_read_entry[3*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[3]),
    .ret_free_entry  (ret_free_entry[3*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[3]),
    .wl_entry        (wl_entry[3*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[3*MASK_W +: MASK_W]),
    .wl_count        (wl_count[3*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[3*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W])
  );

  rdc_return u_return3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .run             (run),
    .rr_valid        (rr_valid[3]),
    .rr_sector       (rr_sector[3]),
    .rr_entry        (rr_entry[3*ENTRY_W +: ENTRY_W]),
    .rr_data         (rr_data[3*BEAT_W +: BEAT_W]),
    .ret_close_valid (ret_close_valid[3]),
    .ret_close_entry (ret_close_entry[3*ENTRY_W +: ENTRY_W]),
    .ret_read_valid  (ret_read_valid[3]),
    .ret_read_entry  (ret_read_entry[3*ENTRY_W +: ENTRY_W]),
    .ret_free_valid  (ret_free_valid[3]),
    .ret_free_entry  (ret_free_entry[3*ENTRY_W +: ENTRY_W]),
    .wl_valid        (wl_valid[3]),
    .wl_entry        (wl_entry[3*ENTRY_W +: ENTRY_W]),
    .wl_mask         (wl_mask[3*MASK_W +: MASK_W]),
    .wl_count        (wl_count[3*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .wl_record       (wl_record[3*NUM_PORTS*LIST_W +: NUM_PORTS*LIST_W]),
    .request         (port_request[3*NUM_PORTS +: NUM_PORTS]),
    .request_count   (port_request_count[3*NUM_PORTS*CNT_W +: NUM_PORTS*CNT_W]),
    .grant           (port_grant[3*NUM_PORTS +: NUM_PORTS]),
    .token_next      (port_token_next[3*NUM_PORTS +: NUM_PORTS]),
    .wants           (port_wants[3*NUM_PORTS +: NUM_PORTS]),
    .record_grant    (record_grant[3*NUM_PORTS +: NUM_PORTS]),
    .record_sector   (record_sector[3]),
    .record_include  (record_include[3*NUM_PORTS*SLOTS +: NUM_PORTS*SLOTS]),
    .record_tag      (record_tag[3*NUM_PORTS*SLOTS*TAG_W +: NUM_PORTS*SLOTS*TAG_W]),
    .beat_out        (beat_data[3*BEAT_W +: BEAT_W]),
    .staged_any      (staged[3])
  );

  // ------------------------------------------------------------
  // Return crossbar
  // ------------------------------------------------------------
  rdc_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .request        (port_request),
    .request_count  (port_request_count),
    .wants          (port_wants),
    .grant          (port_grant),
    .token_next     (port_token_next),
    .record_grant   (record_grant),
    .record_sector  (record_sector),
    .record_include (record_include),
    .record_tag     (record_tag),
    .beat_data      (beat_data),
    .cl_rsp_valid   (cl_rsp_valid),
    .cl_rsp_sector  (cl_rsp_sector),
    .cl_rsp_tag     (cl_rsp_tag),
    .cl_rsp_data    (cl_rsp_data)
  );

endmodule
