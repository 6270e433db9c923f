// ============================================================
// rdc_apb.sv : APB slave, clock crossing and top registers
// ============================================================
module rdc_apb
  import rdc_pkg::*;
(
  // APB side
  input  logic                       apb_pclk,
  input  logic                       apb_rst_n,
  input  logic                       apb_psel,
  input  logic                       apb_penable,
  input  logic                       apb_pwrite,
  input  logic [11:0]                apb_paddr,
  input  logic [31:0]                apb_pwdata,
  output logic [31:0]                apb_prdata,
  output logic                       apb_pready,
  output logic                       apb_pslverr,

  // core side
  input  logic                       clk,
  input  logic                       core_rst_n,
  input  logic                       run,

  // top registers
  output logic [ADDR_W-3:0]          hash0,
  output logic [ADDR_W-3:0]          hash1,
  input  logic [NUM_CHANS-1:0]       staged,

  // partition configuration
  output logic [NUM_CHANS-1:0]       cfg_valid,
  output logic                       cfg_write,
  output logic [5:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [NUM_CHANS*32-1:0]    cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    SEND,
    WAIT
  } core_state_t;

  // held transfer, stable from the request toggle to the acknowledge
  logic        request;
  logic        busy;
  logic [11:2] transfer_addr;
  logic [31:0] transfer_wdata;
  logic        transfer_write;

  // core answer, stable from the acknowledge toggle to the next request
  logic        acknowledge;
  logic        answer_error;
  logic [31:0] answer_data;

  logic        request_core;
  logic        apb_running;
  logic        acknowledge_apb;
  logic        core_running;

  // ------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------
  // No crossing synchronizer is cleared by a reset. A cleared toggle copy
  // would differ from the far side after release and replay a transfer, and
  // a running-state copy cleared by a reset pin would change between edges
  // of its own clock into flops that the pin does not clear. Each side's
  // running state is already cleared through its own timed reset, and the
  // copies follow it within two edges.
  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_core)
  );

  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // reset state of the other side
  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_apb_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (apb_rst_n),
    .q     (apb_running)
  );

  rdc_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_running_sync (
    .clk   (apb_pclk),
    .rst_n (1'b1),
    .d     (run),
    .q     (core_running)
  );

  // ------------------------------------------------------------
  // APB side
  // ------------------------------------------------------------
  logic access;
  logic idle;
  logic start;

  assign access = apb_psel & apb_penable & ~apb_pready;
  assign idle   = acknowledge_apb == request;
  assign start  = access & ~busy & core_running & idle & apb_rst_n;

  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request     <= 1'b0;
      busy        <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else if (apb_pready) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (busy) begin
      // A core reset ends the transfer at once, and its late acknowledge is ignored.
      if (!core_running) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata  <= '0;
      end else if (idle) begin
        busy        <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= answer_error;
        apb_prdata  <= answer_error ? '0 : answer_data;
      end
    end else if (access && !core_running) begin
      apb_pready  <= 1'b1;
      apb_pslverr <= 1'b1;
      apb_prdata  <= '0;
    end else if (start) begin
      request <= ~request;
      busy    <= 1'b1;
    end
  end

  always_ff @(posedge apb_pclk) begin
    if (start) begin
      transfer_addr  <= apb_paddr[11:2];
      transfer_wdata <= apb_pwdata;
      transfer_write <= apb_pwrite;
    end
  end

  // ------------------------------------------------------------
  // Core side decode
  // ------------------------------------------------------------
  core_state_t core_state;
  logic        active;
  logic        pending;
  logic [3:0]  page;
  logic [5:0]  word;
  logic        top_page;
  logic        chan_page;
  logic        broadcast_page;
  logic [1:0]  page_chan;
  logic [31:0] top_data;
  logic [1:0]  read_chan;

  // the core serves nothing while either side is in reset
  assign active  = core_rst_n & run & apb_running;
  assign pending = request_core != acknowledge;

  assign page           = transfer_addr[11:8];
  assign word           = transfer_addr[7:2];
  assign top_page       = page == 4'h0;
  assign chan_page      = (page >= 4'h1) && (page <= 4'h4);
  assign broadcast_page = page == 4'h5;
  assign page_chan      = 2'(page - 4'h1);

  logic [31:0] top_word [5];

  assign top_word[0] = hash0[31:0];
  assign top_word[1] = 32'(hash0[ADDR_W-3:32]);
  assign top_word[2] = hash1[31:0];
  assign top_word[3] = 32'(hash1[ADDR_W-3:32]);
  assign top_word[4] = 32'(staged);

  assign top_data = (top_page && word <= 6'h04) ? top_word[word[2:0]] : '0;

  // ------------------------------------------------------------
  // Top registers
  // ------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hash0 <= '0;
      hash1 <= '0;
    end else if (active && pending && core_state == IDLE && top_page && transfer_write) begin
      case (word)
        6'h00:   hash0[31:0]         <= transfer_wdata;
        6'h01:   hash0[ADDR_W-3:32]  <= transfer_wdata[ADDR_W-35:0];
        6'h02:   hash1[31:0]         <= transfer_wdata;
        6'h03:   hash1[ADDR_W-3:32]  <= transfer_wdata[ADDR_W-35:0];
        default: ;
      endcase
    end
  end

  // ------------------------------------------------------------
  // Core side handshake and partition access
  // ------------------------------------------------------------
  // While the core or the APB side is in reset, a request is taken as seen and
  // answered with an error, so nothing is replayed after either reset alone.
  // The answer changes only at the edge where the acknowledge toggles, and
  // stays until the next request.
  always_ff @(posedge clk) begin
    if (!active) begin
      core_state  <= IDLE;
      cfg_valid   <= '0;
      acknowledge <= request_core;
      if (pending) begin
        answer_error <= 1'b1;
      end
    end else begin
      case (core_state)
        IDLE: begin
          if (pending && (chan_page || broadcast_page)) begin
            core_state <= SEND;
            if (chan_page) begin
              cfg_valid <= 4'(1) << page_chan;
            end else if (transfer_write) begin
              cfg_valid <= '1;
            end else begin
              cfg_valid <= 4'b0001;
            end
          end else if (pending) begin
            acknowledge  <= request_core;
            answer_error <= 1'b0;
          end
        end
        SEND: begin
          cfg_valid  <= '0;
          core_state <= WAIT;
        end
        default: begin
          acknowledge  <= request_core;
          answer_error <= 1'b0;
          core_state   <= IDLE;
        end
      endcase
    end
  end

  // access fields and answer data
  always_ff @(posedge clk) begin
    if (active && pending && core_state == IDLE) begin
      cfg_write <= transfer_write;
      cfg_addr  <= word;
      cfg_wdata <= transfer_wdata;
      read_chan <= chan_page ? page_chan : 2'd0;
      if (!(chan_page || broadcast_page)) begin
        answer_data <= top_data;
      end
    end
    if (active && core_state == WAIT) begin
      answer_data <= cfg_rdata[read_chan*32 +: 32];
    end
  end

`ifndef SYNTHESIS
  // ------------------------------------------------------------
  // Crossing checks
  // ------------------------------------------------------------
  // Each side's held values may change only at the edge where its toggle
  // changes, so the far side never samples them while they move. They are
  // compared at the falling edge of their clock, and a value that was
  // unknown before (power-up) is not judged.
  logic        acknowledge_last;
  logic        answer_error_last;
  logic [31:0] answer_data_last;
  logic        request_last;
  logic [11:2] transfer_addr_last;
  logic [31:0] transfer_wdata_last;
  logic        transfer_write_last;

  // answer against the acknowledge
  always_ff @(negedge clk) begin
    assert (acknowledge !== acknowledge_last || $isunknown({answer_error_last, answer_data_last})
            || {answer_error, answer_data} === {answer_error_last, answer_data_last})
      else $error("rdc_apb: answer changed at the clk edge before %0t, where the acknowledge did not toggle",
                  $realtime);
    acknowledge_last  <= acknowledge;
    answer_error_last <= answer_error;
    answer_data_last  <= answer_data;
  end

  // held transfer against the request
  always_ff @(negedge apb_pclk) begin
    assert (request !== request_last
            || $isunknown({transfer_addr_last, transfer_wdata_last, transfer_write_last})
            || {transfer_addr, transfer_wdata, transfer_write}
               === {transfer_addr_last, transfer_wdata_last, transfer_write_last})
      else $error("rdc_apb: held transfer changed at the apb_pclk edge before %0t, where the request did not toggle",
                  $realtime);
    request_last        <= request;
    transfer_addr_last  <= transfer_addr;
    transfer_wdata_last <= transfer_wdata;
    transfer_write_last <= transfer_write;
  end

  // The synchronizer outputs feed flops that no reset pin clears, so each
  // may change only at a rising edge of its receiving clock.
  realtime clk_rise;
  realtime apb_pclk_rise;
  logic    request_core_seen;
  logic    apb_running_seen;
  logic    acknowledge_apb_seen;
  logic    core_running_seen;

  always @(posedge clk) clk_rise = $realtime;
  always @(posedge apb_pclk) apb_pclk_rise = $realtime;

  // into the clk domain
  always @(request_core or apb_running) begin
    assert (request_core === request_core_seen || $isunknown(request_core_seen) || $realtime == clk_rise)
      else $error("rdc_apb: request_core changed at %0t, off the clk edge at %0t", $realtime, clk_rise);
    assert (apb_running === apb_running_seen || $isunknown(apb_running_seen) || $realtime == clk_rise)
      else $error("rdc_apb: apb_running changed at %0t, off the clk edge at %0t", $realtime, clk_rise);
    request_core_seen = request_core;
    apb_running_seen  = apb_running;
  end

  // into the apb_pclk domain
  always @(acknowledge_apb or core_running) begin
    assert (acknowledge_apb === acknowledge_apb_seen || $isunknown(acknowledge_apb_seen)
            || $realtime == apb_pclk_rise)
      else $error("rdc_apb: acknowledge_apb changed at %0t, off the apb_pclk edge at %0t", $realtime,
                  apb_pclk_rise);
    assert (core_running === core_running_seen || $isunknown(core_running_seen) || $realtime == apb_pclk_rise)
      else $error("rdc_apb: core_running changed at %0t, off the apb_pclk edge at %0t", $realtime, apb_pclk_rise);
    acknowledge_apb_seen = acknowledge_apb;
    core_running_seen    = core_running;
  end
`endif

endmodule
