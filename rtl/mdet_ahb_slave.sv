// ============================================================================
// mdet_ahb_slave.sv
// AHB-Lite slave, registers and fabric side of the crossings
// ============================================================================

module mdet_ahb_slave
  import mdet_pkg::*;
(
  input  logic        hclk,
  input  logic        hrst_n,

  // AHB-Lite
  input  logic        ahb_sel,
  input  logic [11:0] ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [2:0]  ahb_burst,
  input  logic        ahb_ready,
  input  logic [31:0] ahb_wdata,
  output logic [31:0] ahb_rdata,
  output logic        ahb_readyout,
  output logic        ahb_resp,
  output logic        irq,

  // START request and its shadow configuration
  output logic        start_req,
  output logic        shadow_redetect,
  output logic [1:0]  shadow_qam_bits,
  output logic [2:0]  shadow_llr_shift,
  output logic [6:0]  shadow_llr_clip,
  output logic [11:0] shadow_count,
  input  logic        start_ack,
  input  logic [1:0]  start_result,

  // ABORT request
  output logic        abort_req,
  input  logic        abort_ack,

  // counter snapshot
  output logic        snap_req,
  output logic [2:0]  snap_select,
  input  logic        snap_ack,
  input  logic [31:0] snapshot,

  // detector status levels
  input  logic        busy,
  input  logic        list_stored,
  input  logic [1:0]  outcome,
  input  logic        det_reset
);

  // ------------------------------------------------------------------------
  // Register map
  // ------------------------------------------------------------------------

  localparam logic [3:0]  WORD_ID         = 4'd0;
  localparam logic [3:0]  WORD_CTRL       = 4'd1;
  localparam logic [3:0]  WORD_CONFIG     = 4'd2;
  localparam logic [3:0]  WORD_TONES      = 4'd3;
  localparam logic [3:0]  WORD_STATUS     = 4'd4;
  localparam logic [3:0]  WORD_ERROR      = 4'd5;
  localparam logic [3:0]  WORD_IRQ_ENABLE = 4'd6;
  localparam logic [3:0]  WORD_IRQ_STATUS = 4'd7;
  localparam logic [3:0]  WORD_COUNTERS   = 4'd8;
  localparam logic [3:0]  WORD_LAST       = 4'd12;

  localparam logic [1:0]  TRANS_NONSEQ    = 2'b10;
  localparam logic [2:0]  SIZE_WORD       = 3'b010;
  localparam logic [2:0]  BURST_SINGLE    = 3'b000;

  localparam logic [1:0]  RESULT_STARTED  = 2'd0;
  localparam logic [1:0]  RESULT_BUSY     = 2'd1;
  localparam logic [1:0]  RESULT_NO_LIST  = 2'd2;

  localparam logic [7:0]  ID_LANES        = LANES[7:0];
  localparam logic [7:0]  ID_LIST_LEN     = LIST_LEN[7:0];
  localparam logic [31:0] ID_VALUE        = {16'h4D44, ID_LANES, ID_LIST_LEN};

  // bus decode
  logic        response_ready;
  logic        sample;
  logic        transfer;
  logic [3:0]  bus_word;
  logic        bus_legal;
  logic        ready_last;
  logic        held;
  logic [3:0]  held_word;
  logic        held_legal;
  logic        held_write;
  logic [3:0]  word;
  logic        legal;
  logic        write;
  logic        bad;
  logic        write_phase;
  logic        read_phase;
  logic        counter_read;
  logic        counter_wait;

  // data phase selects
  logic        write_ctrl;
  logic        write_config;
  logic        write_tones;
  logic        write_error;
  logic        write_irq_enable;
  logic        write_irq_status;
  logic        read_id;
  logic        read_config;
  logic        read_tones;
  logic        read_status;
  logic        read_error;
  logic        read_irq_enable;
  logic        read_irq_status;
  logic        read_counter;

  // registers
  logic        config_redetect;
  logic [1:0]  config_qam_bits;
  logic [2:0]  config_llr_shift;
  logic [6:0]  config_llr_clip;
  logic [11:0] tones_count;
  logic [1:0]  irq_enable;
  logic [2:0]  error;
  logic [2:0]  error_clear;
  logic [1:0]  irq_status;
  logic [1:0]  irq_clear;
  logic        done;

  // detector status
  logic [4:0]  status_sync;
  logic [4:0]  status_last;
  logic [4:0]  status_seen;
  logic [4:0]  status_seen_next;
  logic        seen_busy;
  logic        seen_busy_next;
  logic        seen_list_stored;
  logic [1:0]  seen_outcome;
  logic        seen_det_reset;
  logic        seen_det_reset_next;

  // START and ABORT
  logic        start_ack_sync;
  logic        abort_ack_sync;
  logic        ctrl_start;
  logic        start_new;
  logic        start_answer;
  logic        start_decided;
  logic        start_pending;
  logic [1:0]  result;
  logic        started;
  logic        refused_busy;
  logic        refused_no_list;
  logic        refused_bad_count;
  logic        abort_pending;
  logic        busy_hold;
  logic        busy_hold_next;
  logic        busy_shown;
  logic        busy_shown_next;

  // counter reads
  logic        snap_ack_sync;
  logic        snap_wait;
  logic        snap_answer;
  logic        snap_abandon;
  logic [31:0] count_hold;

  // read data
  logic [31:0] config_word;
  logic [31:0] tones_word;
  logic [31:0] status_word;
  logic        unused_wdata;

  // ------------------------------------------------------------------------
  // Address phase
  // ------------------------------------------------------------------------

  assign bus_word  = ahb_addr[5:2];
  assign bus_legal = (ahb_trans == TRANS_NONSEQ)
                   & (ahb_size == SIZE_WORD)
                   & (ahb_burst == BURST_SINGLE)
                   & (ahb_addr[1:0] == 2'b00)
                   & (ahb_addr[11:6] == 6'd0)
                   & (bus_word <= WORD_LAST);

  // The interconnect can take an address phase for this slave in the two
  // cycles in which hresetn has risen but the slave is still in reset. Such a
  // phase is held here and carried out in the first cycle out of reset, with
  // HREADYOUT low until then. A held phase outlives only the one edge at which
  // its own data phase holds HREADY low. That and the IDLE that masters drive
  // during reset clear these flops without a reset of their own, also where
  // HREADY is this slave's HREADYOUT and stays low throughout the reset.
  always_ff @(posedge hclk) begin
    ready_last <= ahb_ready;
  end

  always_ff @(posedge hclk) begin
    if (hrst_n) begin
      held <= 1'b0;
    end else if (ahb_ready) begin
      held <= ahb_sel & ahb_trans[1];
    end else begin
      held <= held & ready_last;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n & ahb_ready) begin
      held_word  <= bus_word;
      held_legal <= bus_legal;
      held_write <= ahb_write;
    end
  end

  // Nothing is sampled while this slave inserts wait states.
  assign sample       = ahb_ready & response_ready;
  assign transfer     = held | (sample & ahb_sel & ahb_trans[1]);
  assign word         = held ? held_word : bus_word;
  assign legal        = held ? held_legal : bus_legal;
  assign write        = held ? held_write : ahb_write;
  assign bad          = transfer & !legal;
  assign write_phase  = transfer & legal & write;
  assign read_phase   = transfer & legal & !write;
  assign counter_read = read_phase & (word >= WORD_COUNTERS);
  assign counter_wait = counter_read & !seen_det_reset;

  // ------------------------------------------------------------------------
  // Data phase selects
  // ------------------------------------------------------------------------

  // Writes complete with no wait state and their selects last one cycle.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      write_ctrl       <= 1'b0;
      write_config     <= 1'b0;
      write_tones      <= 1'b0;
      write_error      <= 1'b0;
      write_irq_enable <= 1'b0;
      write_irq_status <= 1'b0;
    end else begin
      write_ctrl       <= write_phase & (word == WORD_CTRL);
      write_config     <= write_phase & (word == WORD_CONFIG);
      write_tones      <= write_phase & (word == WORD_TONES);
      write_error      <= write_phase & (word == WORD_ERROR);
      write_irq_enable <= write_phase & (word == WORD_IRQ_ENABLE);
      write_irq_status <= write_phase & (word == WORD_IRQ_STATUS);
    end
  end

  // read selects hold through the wait states of a counter read
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      read_id         <= 1'b0;
      read_config     <= 1'b0;
      read_tones      <= 1'b0;
      read_status     <= 1'b0;
      read_error      <= 1'b0;
      read_irq_enable <= 1'b0;
      read_irq_status <= 1'b0;
      read_counter    <= 1'b0;
    end else if (response_ready) begin
      read_id         <= read_phase & (word == WORD_ID);
      read_config     <= read_phase & (word == WORD_CONFIG);
      read_tones      <= read_phase & (word == WORD_TONES);
      read_status     <= read_phase & (word == WORD_STATUS);
      read_error      <= read_phase & (word == WORD_ERROR);
      read_irq_enable <= read_phase & (word == WORD_IRQ_ENABLE);
      read_irq_status <= read_phase & (word == WORD_IRQ_STATUS);
      read_counter    <= counter_read;
    end
  end

  // ------------------------------------------------------------------------
  // Configuration registers
  // ------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      config_redetect  <= 1'b0;
      config_qam_bits  <= '0;
      config_llr_shift <= '0;
      config_llr_clip  <= '0;
      tones_count      <= '0;
      irq_enable       <= '0;
    end else begin
      if (write_config) begin
        config_redetect  <= ahb_wdata[0];
        config_qam_bits  <= ahb_wdata[5:4];
        config_llr_shift <= ahb_wdata[10:8];
        config_llr_clip  <= ahb_wdata[22:16];
      end
      if (write_tones) begin
        tones_count <= ahb_wdata[11:0];
      end
      if (write_irq_enable) begin
        irq_enable <= ahb_wdata[1:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Detector status
  // ------------------------------------------------------------------------

  mdet_sync #(
    .WIDTH (5)
  ) u_sync_status (
    .clk      (hclk),
    .async_in ({det_reset, outcome, list_stored, busy}),
    .sync_out (status_sync)
  );

  // The levels change together in the detector domain but may resolve a
  // cycle apart here. A new value is taken once two samples agree.
  always_ff @(posedge hclk) begin
    status_last <= status_sync;
  end

  assign status_seen_next = (status_sync == status_last) ? status_sync : status_seen;

  // A fabric reset takes the levels as they are, so no event is invented.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      status_seen <= status_sync;
    end else begin
      status_seen <= status_seen_next;
    end
  end

  assign seen_busy        = status_seen[0];
  assign seen_list_stored = status_seen[1];
  assign seen_outcome     = status_seen[3:2];
  assign seen_det_reset   = status_seen[4];

  // ------------------------------------------------------------------------
  // START and ABORT
  // ------------------------------------------------------------------------

  mdet_sync u_sync_start_ack (
    .clk      (hclk),
    .async_in (start_ack),
    .sync_out (start_ack_sync)
  );

  mdet_sync u_sync_abort_ack (
    .clk      (hclk),
    .async_in (abort_ack),
    .sync_out (abort_ack_sync)
  );

  // START and ABORT written together are an ABORT alone.
  assign ctrl_start   = write_ctrl & ahb_wdata[0] & !ahb_wdata[1];
  assign start_new    = ctrl_start & !start_pending;
  assign start_answer = start_req & start_ack_sync;

  // The shadow has no reset and loads only while no START is pending. A
  // fabric reset therefore cannot tear the configuration of a START in flight.
  always_ff @(posedge hclk) begin
    if (start_new) begin
      shadow_redetect  <= config_redetect;
      shadow_qam_bits  <= config_qam_bits;
      shadow_llr_shift <= config_llr_shift;
      shadow_llr_clip  <= config_llr_clip;
      shadow_count     <= tones_count;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_answer) begin
      result <= start_result;
    end
  end

  // The request waits until the previous acknowledge has fallen, which
  // after a fabric reset may still be up.
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      start_pending <= 1'b0;
      start_req     <= 1'b0;
      start_decided <= 1'b0;
      abort_pending <= 1'b0;
      abort_req     <= 1'b0;
    end else begin
      start_decided <= start_answer;

      if (start_new) begin
        start_pending <= 1'b1;
      end else if (start_decided) begin
        start_pending <= 1'b0;
      end

      if (start_req) begin
        start_req <= !start_ack_sync;
      end else begin
        start_req <= (start_pending | start_new) & !start_decided & !start_ack_sync;
      end

      if (write_ctrl & ahb_wdata[1]) begin
        abort_pending <= 1'b1;
      end else if (abort_req & abort_ack_sync) begin
        abort_pending <= 1'b0;
      end

      if (abort_req) begin
        abort_req <= !abort_ack_sync;
      end else begin
        abort_req <= abort_pending & !abort_ack_sync;
      end
    end
  end

  assign started           = start_decided & (result == RESULT_STARTED);
  assign refused_busy      = (ctrl_start & start_pending) | (start_decided & (result == RESULT_BUSY));
  assign refused_no_list   = start_decided & (result == RESULT_NO_LIST);
  assign refused_bad_count = start_decided & (result > RESULT_NO_LIST);

  // BUSY reads 1 from the cycle the START is answered until the detector's
  // own level is seen, because the two cross on separate synchronizers.
  assign seen_busy_next      = status_seen_next[0];
  assign seen_det_reset_next = status_seen_next[4];
  assign busy_hold_next      = started | (busy_hold & !seen_busy_next & !seen_det_reset_next);
  assign busy_shown          = seen_busy | busy_hold;
  assign busy_shown_next     = seen_busy_next | busy_hold_next;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      busy_hold <= 1'b0;
    end else begin
      busy_hold <= busy_hold_next;
    end
  end

  // ------------------------------------------------------------------------
  // ERROR, IRQ_STATUS and irq
  // ------------------------------------------------------------------------

  assign done        = busy_shown & !busy_shown_next;
  assign error_clear = write_error ? ahb_wdata[2:0] : 3'd0;
  assign irq_clear   = write_irq_status ? ahb_wdata[1:0] : 2'd0;

  // a new event wins over a clearing write in the same cycle
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      error      <= '0;
      irq_status <= '0;
      irq        <= 1'b0;
    end else begin
      error      <= (error & ~error_clear) | {refused_bad_count, refused_no_list, refused_busy};
      irq_status <= (irq_status & ~irq_clear)
                  | {refused_busy | refused_no_list | refused_bad_count, done};
      irq        <= |(irq_status & irq_enable);
    end
  end

  // ------------------------------------------------------------------------
  // Counter reads
  // ------------------------------------------------------------------------

  mdet_sync u_sync_snap_ack (
    .clk      (hclk),
    .async_in (snap_ack),
    .sync_out (snap_ack_sync)
  );

  // A read that meets a detector reset completes with zero.
  assign snap_answer  = snap_req & snap_ack_sync & !seen_det_reset;
  assign snap_abandon = snap_wait & seen_det_reset;

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      snap_wait <= 1'b0;
      snap_req  <= 1'b0;
    end else begin
      if (counter_wait) begin
        snap_wait <= 1'b1;
      end else if (snap_answer | snap_abandon) begin
        snap_wait <= 1'b0;
      end

      if (snap_req) begin
        snap_req <= !(snap_ack_sync | seen_det_reset);
      end else begin
        snap_req <= snap_wait & !snap_ack_sync & !seen_det_reset;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (counter_wait) begin
      snap_select <= word[2:0];
    end
  end

  always_ff @(posedge hclk) begin
    if (snap_answer) begin
      count_hold <= snapshot;
    end else if (counter_read | snap_abandon) begin
      count_hold <= '0;
    end
  end

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      response_ready <= 1'b1;
      ahb_resp       <= 1'b0;
    end else if (response_ready) begin
      response_ready <= !(bad | counter_wait);
      ahb_resp       <= bad;
    end else if (ahb_resp) begin
      response_ready <= 1'b1;
    end else if (snap_answer | snap_abandon) begin
      response_ready <= 1'b1;
    end
  end

  assign ahb_readyout = response_ready & !held;

  // ------------------------------------------------------------------------
  // Read data
  // ------------------------------------------------------------------------

  assign config_word = {9'd0, config_llr_clip, 5'd0, config_llr_shift, 2'd0, config_qam_bits, 3'd0, config_redetect};
  assign tones_word  = {20'd0, tones_count};
  assign status_word = {23'd0, seen_det_reset, 2'd0, seen_outcome, abort_pending, start_pending, seen_list_stored, busy_shown};

  assign ahb_rdata = ({32{read_id}}         & ID_VALUE)
                   | ({32{read_config}}     & config_word)
                   | ({32{read_tones}}      & tones_word)
                   | ({32{read_status}}     & status_word)
                   | ({32{read_error}}      & {29'd0, error})
                   | ({32{read_irq_enable}} & {30'd0, irq_enable})
                   | ({32{read_irq_status}} & {30'd0, irq_status})
                   | ({32{read_counter}}    & count_hold);

  // wdata bits outside every field
  assign unused_wdata = &{1'b0, ahb_wdata[31:23], ahb_wdata[15:12]};

endmodule
