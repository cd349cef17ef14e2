// Smoothing sweep: reads the raw words after the last LTF tone, smooths them and writes them back in place.
module ce_smoothing_sweep
  import ce_segment_pkg::*;
(
  input  logic               clk_bb,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               packet_start,

  // CONFIGURATION
  input  logic [9:0]         guard_low,
  input  logic [9:0]         guard_high,
  input  logic [9:0]         dc_low,
  input  logic [9:0]         dc_high,
  input  logic [159:0]       pilot_positions,
  input  logic [31:0]        psi_rotation_1,
  input  logic [31:0]        psi_rotation_2,
  input  logic [31:0]        psi_rotation_3,

  // FINAL WORDS OF THE LAST LTF SYMBOL AND LENGTH
  input  logic               final_valid,
  input  logic               final_last_tone,
  input  logic [9:0]         final_tone,
  input  logic [127:0]       final_word,
  input  logic               sums_due,
  input  logic [1:0]         length_code,
  input  logic               held_write_pending,

  // BANK ACCESS
  output logic               read_request,
  output logic [9:0]         read_tone,
  input  logic               read_grant,
  input  logic               read_valid,
  input  logic [127:0]       read_word,
  output logic               write_request,
  output logic [9:0]         write_tone,
  output logic [127:0]       write_word,

  // SHARED PRODUCTS
  output logic               window_active,
  output logic signed [16:0] window_a [24],
  output logic signed [16:0] window_b [24],
  input  logic signed [25:0] low_product [24],
  input  logic signed [25:0] high_product [24],

  // SWEEP OUTPUT
  output logic               sweep_start,
  output logic               sweep_valid,
  output logic [9:0]         sweep_tone,
  output logic [127:0]       sweep_word,
  output logic               sweep_done
);

  // The chain from the input to the window centre is eight tones deep, so the
  // first nine words (tones 0 to 8) are taken from the accumulator as they
  // are written in the last LTF symbol. The sweep then reads tones 9 to 1023
  // and shifts eight zero words after them for the last centres. The depth
  // must not be a multiple of four, or every write-back would meet a read of
  // the same bank.
  localparam int PRELOAD = 9;
  localparam int READS = TONES - PRELOAD;
  localparam int TAIL = 8;
  localparam int SLOTS = READS + TAIL;

  // START
  // Reads begin after the last LTF write request, once no held LTF write is
  // left, so no LTF access can reach a bank. They also wait for the sums to
  // be due, because the length is then chosen in the cycle tone 0 reaches the
  // window masks.
  logic ltf_ended;
  logic due_seen;
  logic running;
  logic start;
  logic [9:0] slot;

  assign start = ltf_ended & !held_write_pending & (due_seen | sums_due) & !running;

  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      ltf_ended <= 1'b0;
      due_seen <= 1'b0;
    end else begin
      if (final_valid & final_last_tone) begin
        ltf_ended <= 1'b1;
      end
      if (sums_due) begin
        due_seen <= 1'b1;
      end
      if (start) begin
        ltf_ended <= 1'b0;
        due_seen <= 1'b0;
      end
    end
  end

  // READ SLOTS
  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      running <= 1'b0;
      slot <= 10'd0;
    end else begin
      // The later write wins: start needs !running, and an else-if chain
      // would leave an open value for its unused else.
      if (running) begin
        running <= slot != 10'(SLOTS - 1);
        slot <= slot + 10'd1;
      end
      if (start) begin
        running <= 1'b1;
        slot <= 10'd0;
      end
    end
  end

  assign read_request = running & (slot < 10'(READS));
  assign read_tone = slot + 10'(PRELOAD);

  // Slots return READ_LATENCY cycles after issue, zero words for the tail.
  logic [READ_LATENCY-1:0] slot_pending;

  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      slot_pending <= '0;
    end else begin
      slot_pending <= {slot_pending[READ_LATENCY-2:0], running};
    end
  end

  // SHIFT CHAIN
  logic         preload_shift;
  logic         run_shift;
  logic         shift;
  logic [127:0] entering_word;
  logic [10:0]  entering_tone;
  logic [10:0]  run_tone;
  logic         entering_null;
  logic         entering_pilot;
  logic         class_null;
  logic         class_pilot;

  assign preload_shift = final_valid & (final_tone < 10'(PRELOAD)) & !running;
  assign run_shift = slot_pending[READ_LATENCY-1];
  assign shift = preload_shift | run_shift;
  assign entering_word = run_shift ? (read_valid ? read_word : 128'd0) : final_word;
  assign entering_tone = run_shift ? run_tone : {1'b0, final_tone};

  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      run_tone <= 11'(PRELOAD);
    end else if (run_shift) begin
      run_tone <= run_tone + 11'd1;
    end
  end

  ce_tone_class u_tone_class (
    .tone            (entering_tone[9:0]),
    .guard_low       (guard_low),
    .guard_high      (guard_high),
    .dc_low          (dc_low),
    .dc_high         (dc_high),
    .pilot_positions (pilot_positions),
    .null_tone       (class_null),
    .pilot_tone      (class_pilot)
  );

  assign entering_null = class_null | entering_tone[10];
  assign entering_pilot = class_pilot & !entering_tone[10];

  logic chain_clk;

  ce_clock_gate u_chain_gate (
    .clk_bb      (clk_bb),
    .enable      (shift | packet_start | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (chain_clk)
  );

  // Raw words, newest first, with the fill's centre in the last. The LTF
  // writes null tones as zero, and the words ahead of tone 0 and after tone
  // 1023 are cleared here, so the pilot fill takes its neighbours without a
  // null check.
  logic [127:0] raw_word [3];
  logic [2:0]   raw_null;
  logic [2:0]   raw_pilot;

  always_ff @(posedge chain_clk) begin
    if (packet_start) begin
      raw_word[0] <= 128'd0;
      raw_word[1] <= 128'd0;
      raw_word[2] <= 128'd0;
    end else begin
      raw_word[0] <= entering_word;
      raw_word[1] <= raw_word[0];
      raw_word[2] <= raw_word[1];
    end
  end

  // Class flags have reset and mark every position null at packet start, so
  // the taps ahead of tone 0 count as null tones.
  logic [1:0] fill_null;
  logic [6:0] tap_null;

  always_ff @(posedge chain_clk) begin
    if (!rst_n | packet_start) begin
      raw_null <= '1;
      raw_pilot <= '0;
      fill_null <= '1;
      tap_null <= '1;
    end else begin
      raw_null <= {raw_null[1:0], entering_null};
      raw_pilot <= {raw_pilot[1:0], entering_pilot};
      fill_null <= {fill_null[0], raw_null[2]};
      tap_null <= {fill_null[1], tap_null[6:1]};
    end
  end

  // PILOT FILL
  logic [127:0] filled_word;

  ce_pilot_fill u_pilot_fill (
    .clk_bb         (chain_clk),
    .rst_n          (rst_n),
    .psi_rotation_1 (psi_rotation_1),
    .centre_word    (raw_word[2]),
    .centre_pilot   (raw_pilot[2]),
    .right_word     (raw_word[1]),
    .filled_word    (filled_word)
  );

  // WINDOW TAPS
  // Tap 6 is the newest, tone k+3 of the centre k in tap 3.
  logic [127:0] tap_word [7];

  always_ff @(posedge chain_clk) begin
    tap_word[6] <= filled_word;
    for (int tap = 0; tap < 6; tap++) begin
      tap_word[tap] <= tap_word[tap + 1];
    end
  end

  // CENTRES
  // The centre is tone 0 from the end of the preload, and advances with every
  // run shift, so centres run one a cycle from the first returned slot.
  logic       window_valid;
  logic [9:0] window_tone;

  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      window_valid <= 1'b0;
      window_tone <= 10'd0;
    end else begin
      // The later write wins, as for the read slots.
      if (window_valid) begin
        window_valid <= window_tone != 10'(TONES - 1);
        window_tone <= window_tone + 10'd1;
      end
      if (run_shift & !window_valid) begin
        window_valid <= 1'b1;
        window_tone <= 10'd1;
      end
    end
  end

  logic       centre_valid;
  logic [9:0] centre_tone;

  assign centre_valid = (run_shift & !window_valid) | window_valid;
  assign centre_tone = window_valid ? window_tone : 10'd0;

  // WINDOW
  logic         result_valid;
  logic [9:0]   result_tone;
  logic [127:0] result_word;

  ce_smoothing_window u_window (
    .clk_bb         (clk_bb),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .half_width     (length_code),
    .psi_rotation_1 (psi_rotation_1),
    .psi_rotation_2 (psi_rotation_2),
    .psi_rotation_3 (psi_rotation_3),
    .window_valid   (centre_valid),
    .window_tone    (centre_tone),
    .tap_word       (tap_word),
    .tap_null       (tap_null),
    .window_active  (window_active),
    .window_a       (window_a),
    .window_b       (window_b),
    .low_product    (low_product),
    .high_product   (high_product),
    .result_valid   (result_valid),
    .result_tone    (result_tone),
    .result_word    (result_word)
  );

  // WRITE BACK AND OUTPUT
  // A result is written in the cycle it is presented, so any read granted a
  // cycle later returns it. A tone is written back seventeen cycles after its
  // read, which never meets a read of the same bank.
  logic result_live;

  always_ff @(posedge clk_bb) begin
    if (!rst_n | packet_start) begin
      result_live <= 1'b0;
    end else if (centre_valid) begin
      result_live <= 1'b1;
    end else if (result_valid & (result_tone == 10'(TONES - 1))) begin
      result_live <= 1'b0;
    end
  end

  assign sweep_valid = result_valid & result_live;
  assign sweep_tone = result_tone;
  assign sweep_word = result_word;
  assign sweep_start = sweep_valid & (result_tone == 10'd0);
  assign sweep_done = sweep_valid & (result_tone == 10'(TONES - 1));

  assign write_request = sweep_valid;
  assign write_tone = result_tone;
  assign write_word = result_word;

  // RESET SEEN
  // A random start in simulation can hold rst_n high before the first reset, so the checks
  // below wait for one. The flag drives nothing else and synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk_bb) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // CHECKS
  always_ff @(posedge clk_bb) begin
    if (rst_n && reset_seen) begin
      read_served: assert (!read_request || read_grant);
    end
  end

endmodule
