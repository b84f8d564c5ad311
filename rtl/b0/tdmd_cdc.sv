// Crossings between pclk and clk_dmd. A configuration write is held in a
// transfer register on pclk and handed over by a four-phase request and
// acknowledge, and clk_dmd loads its copies on the request's rising edge
// only. A CARRIER read uses a second handshake of the same kind, which freezes
// one word in a holding register on clk_dmd, and status bits cross through
// tdmd_sync.

module tdmd_cdc #(
  parameter int DEROT_WIDTH = 14
) (
  // pclk side
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        test_enable,

  input  logic [3:0]  early_next,
  input  logic [4:0]  kp_shift0_next,
  input  logic [4:0]  ki_shift0_next,
  input  logic [4:0]  kp_shift1_next,
  input  logic [4:0]  ki_shift1_next,
  input  logic [7:0]  base_gain_next,
  input  logic [7:0]  overlay_gain_next,
  input  logic [7:0]  offset_gain_next,
  input  logic [15:0] lock_on_next,
  input  logic [15:0] lock_off_next,
  input  logic        erase_en_next,
  input  logic        overlay_en_next,
  input  logic        write_start,
  input  logic [6:0]  write_mask,
  input  logic [9:0]  write_clear,
  output logic        transfer_busy,
  output logic        reload_busy,
  output logic        config_busy,

  output logic        dmd_reset,
  output logic [1:0]  status_lock,
  output logic [3:0]  status_aligned,
  output logic [9:0]  status_sticky,
  output logic        erase_on,
  output logic        overlay_on,

  input  logic        carrier_request,
  input  logic        carrier_complete,
  input  logic [4:0]  carrier_address,
  output logic        carrier_ready,
  output logic [31:0] carrier_data,

  // clk_dmd side
  input  logic        clk_dmd,
  input  logic        dmd_rst_n,
  input  logic        dmd_port_open,
  output logic        run,
  output logic        take,

  output logic [3:0]  early_b,
  output logic [4:0]  kp_shift0,
  output logic [4:0]  ki_shift0,
  output logic [4:0]  kp_shift1,
  output logic [4:0]  ki_shift1,
  output logic [7:0]  base_gain,
  output logic [7:0]  overlay_gain,
  output logic [7:0]  offset_gain,
  output logic [15:0] lock_on,
  output logic [15:0] lock_off,
  output logic        erase_en,
  output logic        overlay_en,
  output logic [3:0]  clear_align_drop,
  output logic [3:0]  clear_no_record,
  output logic [1:0]  clear_slot_error,

  input  logic [1:0]  lock_summary,
  input  logic [3:0]  aligned,
  input  logic [3:0]  align_drop,
  input  logic [3:0]  no_record,
  input  logic [1:0]  slot_error,

  output logic [1:0]                   carrier_select,
  input  logic [1:0][23:0]             carrier_phase,
  input  logic [1:0][23:0]             carrier_freq,
  input  logic [1:0][DEROT_WIDTH+8:0]  carrier_amplitude,
  input  logic [1:0][DEROT_WIDTH+5:0]  carrier_noise,
  input  logic [1:0]                   carrier_lock
);

  // mask bits
  localparam int MASK_EARLY  = 0;
  localparam int MASK_LOOP0  = 1;
  localparam int MASK_LOOP1  = 2;
  localparam int MASK_DEMAP  = 3;
  localparam int MASK_OFFSET = 4;
  localparam int MASK_LOCK   = 5;
  localparam int MASK_CONTROL = 6;

  // Reset state of clk_dmd

  logic in_reset;
  logic reload_pending;
  logic reload_wanted;

  // in_reset rises with reload_pending, so pclk does not start a reload just
  // as the domain enters reset
  always_ff @(posedge clk_dmd or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      in_reset <= 1'b1;
    end else begin
      in_reset <= ~dmd_port_open;
    end
  end

  tdmd_sync #(
    .WIDTH (2)
  ) u_reset_state_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({reload_pending, in_reset}),
    .q     ({reload_wanted, dmd_reset})
  );

  // Configuration transfer, pclk side

  logic       request;
  logic       acknowledge;
  logic       acknowledge_sync;
  logic       reload_start;
  logic       transfer_start;

  logic [3:0]  transfer_early;
  logic [4:0]  transfer_kp_shift0;
  logic [4:0]  transfer_ki_shift0;
  logic [4:0]  transfer_kp_shift1;
  logic [4:0]  transfer_ki_shift1;
  logic [7:0]  transfer_base_gain;
  logic [7:0]  transfer_overlay_gain;
  logic [7:0]  transfer_offset_gain;
  logic [15:0] transfer_lock_on;
  logic [15:0] transfer_lock_off;
  logic        transfer_erase_en;
  logic        transfer_overlay_en;
  logic [6:0]  transfer_mask;
  logic [9:0]  transfer_clear;
  logic        transfer_reload;

  // A reload starts only after pclk has seen the reset end, so it carries
  // every write that completed during the reset.
  assign transfer_busy  = request | acknowledge_sync;
  assign reload_busy    = transfer_busy & transfer_reload;
  assign config_busy    = transfer_busy | reload_wanted;
  assign reload_start   = reload_wanted & ~dmd_reset & ~transfer_busy;
  assign transfer_start = write_start | reload_start;

  // The transfer register has no reset, so presetn cannot change a value
  // that clk_dmd may still be loading. Its two halves have a gate each, so
  // that neither gate's tree is deeper than a carrier context's.
  logic transfer_clk;
  logic transfer_lock_clk;

  tdmd_clock_gate u_transfer_gate (
    .clk         (pclk),
    .enable      (transfer_start),
    .test_enable (test_enable),
    .gated_clk   (transfer_clk)
  );

  tdmd_clock_gate u_transfer_lock_gate (
    .clk         (pclk),
    .enable      (transfer_start),
    .test_enable (test_enable),
    .gated_clk   (transfer_lock_clk)
  );

  always_ff @(posedge transfer_clk) begin
    transfer_early        <= early_next;
    transfer_kp_shift0    <= kp_shift0_next;
    transfer_ki_shift0    <= ki_shift0_next;
    transfer_kp_shift1    <= kp_shift1_next;
    transfer_ki_shift1    <= ki_shift1_next;
    transfer_base_gain    <= base_gain_next;
    transfer_overlay_gain <= overlay_gain_next;
    transfer_offset_gain  <= offset_gain_next;
    transfer_erase_en     <= erase_en_next;
    transfer_overlay_en   <= overlay_en_next;
  end

  always_ff @(posedge transfer_lock_clk) begin
    transfer_lock_on      <= lock_on_next;
    transfer_lock_off     <= lock_off_next;
    transfer_mask         <= (write_mask & {7{write_start}}) | {7{reload_start}};
    transfer_clear        <= write_clear & {10{write_start}};
    transfer_reload       <= reload_start;
  end

  // After presetn the acknowledge synchronizer restarts from 0 while clk_dmd
  // may still hold an old acknowledge. That acknowledge falls at most three
  // clk_dmd cycles (25.5 ns) after presetn cleared the request. The pclk
  // domain stays in reset for at least one cycle, so the next request rises
  // at least 40 ns after the old one fell and never meets the old acknowledge.
  // The snapshot handshake below relies on the same margin.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
    end else if (transfer_start) begin
      assert (!(write_start && transfer_busy));
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  tdmd_sync u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Configuration transfer, clk_dmd side

  // The handshake flops on clk_dmd have no reset, so that rst_dmd_n never
  // breaks a handshake that pclk has open. A transfer taken during the reset
  // is acknowledged but changes nothing, because its targets are held reset.
  logic request_sync;

  tdmd_sync u_request_sync (
    .clk   (clk_dmd),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  always_ff @(posedge clk_dmd) begin
    acknowledge <= request_sync;
  end

  assign take = request_sync & ~acknowledge;

  // configuration copies
  // The copies take the clock only with a transfer. The gate also opens
  // during reset, so that the copies see a clock edge while dmd_rst_n is low
  // even when simulation starts without one. Each copy keeps take as its load
  // condition too, so that the crossing's qualifier stays on the data path
  // beside the gate; its else arm is reached only in scan shift.
  logic copy_enable;
  logic copy_clk;
  logic copy_lock_clk;

  assign copy_enable = take | ~dmd_rst_n;

  tdmd_clock_gate u_copy_gate (
    .clk         (clk_dmd),
    .enable      (copy_enable),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  tdmd_clock_gate u_copy_lock_gate (
    .clk         (clk_dmd),
    .enable      (copy_enable),
    .test_enable (test_enable),
    .gated_clk   (copy_lock_clk)
  );

  always_ff @(posedge copy_clk or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      early_b      <= 4'h0;
      kp_shift0    <= 5'd6;
      ki_shift0    <= 5'd12;
      kp_shift1    <= 5'd6;
      ki_shift1    <= 5'd12;
      base_gain    <= 8'h40;
      overlay_gain <= 8'h40;
      erase_en     <= 1'b0;
      overlay_en   <= 1'b0;
    end else if (take) begin
      if (transfer_mask[MASK_EARLY]) begin
        early_b <= transfer_early;
      end
      if (transfer_mask[MASK_LOOP0]) begin
        kp_shift0 <= transfer_kp_shift0;
        ki_shift0 <= transfer_ki_shift0;
      end
      if (transfer_mask[MASK_LOOP1]) begin
        kp_shift1 <= transfer_kp_shift1;
        ki_shift1 <= transfer_ki_shift1;
      end
      if (transfer_mask[MASK_DEMAP]) begin
        base_gain    <= transfer_base_gain;
        overlay_gain <= transfer_overlay_gain;
      end
      if (transfer_mask[MASK_CONTROL]) begin
        erase_en   <= transfer_erase_en;
        overlay_en <= transfer_overlay_en;
      end
    end
  end

  always_ff @(posedge copy_lock_clk or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      offset_gain  <= 8'h6A;
      lock_on      <= 16'h0100;
      lock_off     <= 16'h0180;
    end else if (take) begin
      if (transfer_mask[MASK_OFFSET]) begin
        offset_gain <= transfer_offset_gain;
      end
      if (transfer_mask[MASK_LOCK]) begin
        lock_on  <= transfer_lock_on;
        lock_off <= transfer_lock_off;
      end
    end
  end

  // sticky clear pulses
  always_ff @(posedge clk_dmd or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      clear_align_drop <= 4'b0;
      clear_no_record  <= 4'b0;
      clear_slot_error <= 2'b0;
    end else begin
      clear_align_drop <= transfer_clear[3:0] & {4{take}};
      clear_no_record  <= transfer_clear[7:4] & {4{take}};
      clear_slot_error <= transfer_clear[9:8] & {2{take}};
    end
  end

  // reload after reset
  //
  // A pulse on rst_dmd_n of one cycle lets port_open rise again on the edge
  // at which the domain enters reset. We set reload_pending as soon as
  // port_open falls, so run stays low through that edge.
  always_ff @(posedge clk_dmd or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      reload_pending <= 1'b1;
    end else if (!dmd_port_open) begin
      reload_pending <= 1'b1;
    end else if (take && transfer_reload) begin
      reload_pending <= 1'b0;
    end
  end

  assign run = dmd_port_open & ~reload_pending;

  // Status bits

  logic [15:0] status;

  // registered so that every synchronizer sees a single flop
  always_ff @(posedge clk_dmd or negedge dmd_rst_n) begin
    if (!dmd_rst_n) begin
      status <= 16'b0;
    end else begin
      status <= {slot_error, no_record, align_drop, aligned, lock_summary};
    end
  end

  tdmd_sync #(
    .WIDTH (16)
  ) u_status_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (status),
    .q     ({status_sticky, status_aligned, status_lock})
  );

  // Enables in force for CONTROL's read-back. Each copy is a single flop, so
  // it goes to the synchronizer as it is.
  tdmd_sync #(
    .WIDTH (2)
  ) u_control_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     ({overlay_en, erase_en}),
    .q     ({overlay_on, erase_on})
  );

  // CARRIER snapshot, pclk side

  logic       snapshot_request;
  logic       snapshot_acknowledge;
  logic       snapshot_acknowledge_sync;
  logic       snapshot_start;
  logic [4:0] snapshot_address;

  assign snapshot_start = carrier_request & ~snapshot_request & ~snapshot_acknowledge_sync;
  assign carrier_ready  = snapshot_request & snapshot_acknowledge_sync;

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      snapshot_request <= 1'b0;
    end else if (carrier_complete) begin
      snapshot_request <= 1'b0;
    end else if (snapshot_start) begin
      snapshot_request <= 1'b1;
    end
  end

  logic address_clk;

  tdmd_clock_gate u_address_gate (
    .clk         (pclk),
    .enable      (snapshot_start),
    .test_enable (test_enable),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk) begin
    snapshot_address <= carrier_address;
  end

  tdmd_sync u_snapshot_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (snapshot_acknowledge),
    .q     (snapshot_acknowledge_sync)
  );

  // CARRIER snapshot, clk_dmd side

  // No reset here either. The select registers change on the request's
  // rising edge and the holding register loads one cycle later, so the path
  // through the datapaths' carrier mux is an ordinary single-cycle path.
  logic        snapshot_request_sync;
  logic        snapshot_seen;
  logic        snapshot_take;
  logic        snapshot_capture;
  logic        snapshot_datapath;
  logic [1:0]  snapshot_word;
  logic [23:0] word_value;
  logic        word_lock;
  logic [23:0] holding_value;
  logic        holding_lock;

  tdmd_sync u_snapshot_request_sync (
    .clk   (clk_dmd),
    .rst_n (1'b1),
    .d     (snapshot_request),
    .q     (snapshot_request_sync)
  );

  assign snapshot_take = snapshot_request_sync & ~snapshot_seen;

  always_ff @(posedge clk_dmd) begin
    snapshot_seen        <= snapshot_request_sync;
    snapshot_capture     <= snapshot_take;
    snapshot_acknowledge <= snapshot_request_sync & snapshot_seen;
  end

  logic select_clk;
  logic holding_clk;

  tdmd_clock_gate u_select_gate (
    .clk         (clk_dmd),
    .enable      (snapshot_take),
    .test_enable (test_enable),
    .gated_clk   (select_clk)
  );

  tdmd_clock_gate u_holding_gate (
    .clk         (clk_dmd),
    .enable      (snapshot_capture),
    .test_enable (test_enable),
    .gated_clk   (holding_clk)
  );

  always_ff @(posedge select_clk) begin
    snapshot_datapath <= snapshot_address[4];
    carrier_select    <= snapshot_address[3:2];
    snapshot_word     <= snapshot_address[1:0];
  end

  // The carrier values move every cycle, so the capture also masks the data.
  always_ff @(posedge holding_clk) begin
    holding_value <= word_value & {24{snapshot_capture}};
    holding_lock  <= word_lock & snapshot_capture;
  end

  // word select
  always_comb begin
    word_value = 24'b0;
    word_lock  = 1'b0;
    case (snapshot_word)
      2'd0: begin
        word_value = carrier_phase[snapshot_datapath];
      end
      2'd1: begin
        word_value = carrier_freq[snapshot_datapath];
      end
      2'd2: begin
        word_value[DEROT_WIDTH+8:0] = carrier_amplitude[snapshot_datapath];
      end
      default: begin
        word_value[DEROT_WIDTH+5:0] = carrier_noise[snapshot_datapath];
        word_lock                   = carrier_lock[snapshot_datapath];
      end
    endcase
  end

  // read on pclk only while carrier_ready is high
  assign carrier_data = {holding_lock, 7'b0, holding_value};

endmodule
