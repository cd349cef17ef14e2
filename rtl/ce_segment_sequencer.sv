// Packet and symbol sequencing of one segment, from the registered tone lane.
module ce_segment_sequencer
  import ce_segment_pkg::*;
(
  input  logic         clk_bb,
  input  logic         rst_n,
  input  logic         ltf_four,
  input  logic [9:0]   guard_low,
  input  logic [9:0]   guard_high,
  input  logic [9:0]   dc_low,
  input  logic [9:0]   dc_high,
  input  logic [159:0] pilot_positions,

  // REGISTERED LANE
  input  logic         lane_valid,
  input  logic [1:0]   lane_kind,
  input  logic         lane_first,
  input  logic [9:0]   lane_tone,
  input  logic [11:0]  lane_rx0_i,
  input  logic [11:0]  lane_rx0_q,
  input  logic [11:0]  lane_rx1_i,
  input  logic [11:0]  lane_rx1_q,

  // PACKET EVENTS
  output logic         packet_start,
  output logic         data_symbol_start,
  output logic [7:0]   data_symbol_index,
  output logic         packet_end,

  // LTF TONE STREAM
  output logic         ltf_valid,
  output logic [9:0]   ltf_tone,
  output logic [1:0]   ltf_symbol,
  output logic         ltf_first_symbol,
  output logic         ltf_last_symbol,
  output logic         ltf_last_tone,
  output logic         ltf_null,
  output logic         ltf_pilot,
  output logic [11:0]  ltf_rx0_i,
  output logic [11:0]  ltf_rx0_q,
  output logic [11:0]  ltf_rx1_i,
  output logic [11:0]  ltf_rx1_q
);

  // SYMBOL STATE
  logic       in_packet;
  logic       data_seen;
  logic       ltf_active;     // tones of an accepted LTF symbol are arriving
  logic [2:0] symbol_index;   // saturates, symbols past the packet's count are dropped
  logic [7:0] data_count;

  logic       lane_ltf;
  logic       lane_data;
  logic       lane_end;
  logic       start_ltf;
  logic       start_data;
  logic       start_packet;
  logic [2:0] next_symbol;
  logic [2:0] symbol_count;
  logic       next_accepted;

  assign lane_ltf = lane_valid & (lane_kind == KIND_LTF);
  assign lane_data = lane_valid & (lane_kind == KIND_DATA);
  assign lane_end = lane_valid & (lane_kind == KIND_END);
  assign start_ltf = lane_ltf & lane_first;
  assign start_data = lane_data & lane_first & in_packet;
  assign start_packet = start_ltf & (!in_packet | data_seen);
  assign symbol_count = ltf_four ? 3'd4 : 3'd2;
  assign next_symbol = start_packet ? 3'd0 : (symbol_index == 3'd7) ? 3'd7 : symbol_index + 3'd1;
  assign next_accepted = next_symbol < symbol_count;

  always_ff @(posedge clk_bb) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      data_seen <= 1'b0;
      ltf_active <= 1'b0;
      symbol_index <= 3'd0;
      data_count <= 8'd0;
    end else begin
      // The later of two writes wins. The events exclude each other, and an
      // else-if chain of them would leave an open value for its unused else.
      if (lane_end) begin
        in_packet <= 1'b0;
      end
      if (start_packet) begin
        in_packet <= 1'b1;
      end

      if (start_data) begin
        data_seen <= 1'b1;
      end
      if (start_packet | lane_end) begin
        data_seen <= 1'b0;
      end

      if (start_data | lane_end) begin
        ltf_active <= 1'b0;
      end
      if (start_ltf) begin
        ltf_active <= next_accepted;
        symbol_index <= next_symbol;
      end

      if (start_data) begin
        data_count <= data_count + 8'd1;
      end
      if (start_packet | lane_end) begin
        data_count <= 8'd0;
      end
    end
  end

  // EVENT PULSES
  // Events leave in the cycle of their first tone on the registered lane,
  // because a pilot can sit on tone 1 of a data symbol.
  assign packet_start = start_packet;
  assign data_symbol_start = start_data;
  assign data_symbol_index = data_count;
  assign packet_end = lane_end;

  // TONE CLASS
  logic lane_null;
  logic lane_pilot;

  ce_tone_class u_tone_class (
    .tone            (lane_tone),
    .guard_low       (guard_low),
    .guard_high      (guard_high),
    .dc_low          (dc_low),
    .dc_high         (dc_high),
    .pilot_positions (pilot_positions),
    .null_tone       (lane_null),
    .pilot_tone      (lane_pilot)
  );

  // LTF TONE STREAM
  // The stream leaves in the cycle of the registered lane, so the old word
  // of a tone is requested one cycle after the tone enters the segment.
  logic [2:0] tone_symbol;
  logic       tone_last_symbol;

  assign tone_symbol = start_ltf ? next_symbol : symbol_index;
  assign tone_last_symbol = tone_symbol == symbol_count - 3'd1;

  assign ltf_valid = start_ltf ? next_accepted : (lane_ltf & ltf_active);
  assign ltf_tone = lane_tone;
  assign ltf_symbol = tone_symbol[1:0];
  assign ltf_first_symbol = tone_symbol == 3'd0;
  assign ltf_last_symbol = tone_last_symbol;
  assign ltf_last_tone = tone_last_symbol & (lane_tone == 10'(TONES - 1));
  assign ltf_null = lane_null;
  assign ltf_pilot = lane_pilot;
  assign ltf_rx0_i = lane_rx0_i;
  assign ltf_rx0_q = lane_rx0_q;
  assign ltf_rx1_i = lane_rx1_i;
  assign ltf_rx1_q = lane_rx1_q;

endmodule
