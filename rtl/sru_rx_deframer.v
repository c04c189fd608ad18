module sru_rx_deframer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         phy_rx_valid,
  input  wire [127:0] phy_rx_data,
  input  wire         overrun,
  output reg          align_marker,
  output wire [7:0]   align_mask,
  output reg  [7:0]   align_own,
  output reg          align_own_valid,
  output reg  [15:0]  align_seq,
  output reg          align_far_aligned,
  output reg          align_missed,
  output reg          align_error,
  output wire [127:0] write_data,
  output wire         write_marker,
  output wire         marker_missed,
  output reg          crc_failed
);

  `include "sru_params.vh"

  reg  [127:0] beat_data;
  reg          beat_valid;
  reg          beat_predicted;
  reg          beat_misplaced;
  reg          beat_locked;
  reg  [11:0]  beat_index;
  reg          locked;
  reg          missed_once;
  reg          marker_second;
  wire         port_detect;
  wire         period_end;
  wire         marker_first;
  wire         marker_beat;
  wire         two_missed;
  wire [127:0] keystream;

  wire [127:0] plain_next;
  reg  [127:0] plain_data;
  reg          plain_second;
  reg  [1:0]   plain_kind;
  reg          plain_detect;
  reg          plain_locked;

  wire [15:0]  flit_crc;
  reg  [15:0]  computed_crc;
  reg  [1:0]   flit_kind;
  reg          flit_detect;
  reg          flit_locked;
  wire         crc_mismatch;
  wire         crc_bad;
  wire [15:0]  status;
  wire         complement_good;
  wire         own_good;

  // marker detect on the port bits
  assign port_detect = !phy_rx_valid
                    && (phy_rx_data[127:16] == MARKER_PATTERN)
                    && (phy_rx_data[15:8] == ~phy_rx_data[7:0]);

  // beat index from the last detected marker
  assign period_end = beat_index == (BEATS_PER_PERIOD - 1);

  // phy input register
  always @(posedge clk) begin
    beat_data <= phy_rx_data;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      align_marker <= 1'b0;
      align_missed <= 1'b0;
      beat_predicted <= 1'b0;
      beat_misplaced <= 1'b0;
      beat_locked <= 1'b0;
      beat_index <= 12'd0;
      locked <= 1'b0;
    end else begin
      beat_valid <= phy_rx_valid;
      align_marker <= port_detect;
      align_missed <= locked && period_end && !port_detect;
      beat_predicted <= locked && period_end;
      beat_misplaced <= port_detect && locked && !period_end;
      beat_locked <= locked || port_detect;
      if (port_detect || period_end) begin
        beat_index <= 12'd0;
      end else begin
        beat_index <= beat_index + 12'd1;
      end
      if (port_detect) begin
        locked <= 1'b1;
      end else if (two_missed) begin
        locked <= 1'b0;
      end
    end
  end

  assign align_mask = beat_data[7:0];

  // predicted markers
  // A predicted marker that is not seen is still taken as a marker, so the descrambler keeps step.
  assign marker_first = align_marker || beat_predicted;
  assign marker_beat = marker_first || marker_second;
  assign marker_missed = align_missed;
  assign two_missed = marker_missed && missed_once;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_second <= 1'b0;
      missed_once <= 1'b0;
      align_error <= 1'b0;
    end else begin
      marker_second <= marker_first;
      if (align_marker) begin
        missed_once <= 1'b0;
      end else if (marker_missed) begin
        missed_once <= 1'b1;
      end
      align_error <= beat_misplaced || two_missed || overrun;
    end
  end

  // descrambler
  sru_scrambler u_descrambler (
    .clk       (clk),
    .reset_n   (rst_n),
    .restart   (marker_beat),
    .keystream (keystream)
  );

  assign plain_next = marker_beat ? beat_data : beat_data ^ keystream;

  always @(posedge clk) begin
    plain_data <= plain_next;
    plain_second <= beat_index[0];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      plain_kind <= KIND_IDLE;
      plain_detect <= 1'b0;
      plain_locked <= 1'b0;
    end else begin
      if (marker_beat) begin
        plain_kind <= KIND_MARKER;
      end else if (beat_valid) begin
        plain_kind <= KIND_DATA;
      end else begin
        plain_kind <= KIND_IDLE;
      end
      plain_detect <= align_marker;
      plain_locked <= beat_locked;
    end
  end

  // crc check
  // The crc is taken over the first half in the plain register and the second half at its input,
  // so only the compare is left in the cycle that writes the second half.
  sru_crc16 u_crc (
    .data ({plain_next[111:0], plain_data}),
    .crc  (flit_crc)
  );

  always @(posedge clk) begin
    computed_crc <= flit_crc;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      flit_kind <= KIND_IDLE;
      flit_detect <= 1'b0;
      flit_locked <= 1'b0;
    end else begin
      flit_kind <= plain_kind;
      flit_detect <= plain_detect;
      flit_locked <= plain_locked;
    end
  end

  assign crc_mismatch = computed_crc != plain_data[127:112];
  assign crc_bad = crc_mismatch && (flit_kind != KIND_IDLE);

  // skew buffer word, kind and crc result in place of the crc field
  assign status = {13'd0, crc_bad, flit_kind};
  assign write_data = plain_second ? {status, plain_data[111:0]} : plain_data;
  assign write_marker = plain_detect && !plain_second;

  // beat 1 fields of a checked marker
  assign complement_good = plain_data[15:8] == ~plain_data[7:0];
  assign own_good = plain_second && flit_detect && complement_good && !crc_mismatch;

  always @(posedge clk) begin
    if (!rst_n) begin
      align_own_valid <= 1'b0;
      align_own <= 8'd0;
      align_seq <= 16'd0;
      align_far_aligned <= 1'b0;
      crc_failed <= 1'b0;
    end else begin
      align_own_valid <= own_good;
      if (own_good) begin
        align_own <= plain_data[7:0];
        align_seq <= plain_data[31:16];
        align_far_aligned <= plain_data[32];
      end
      crc_failed <= plain_second && flit_locked && crc_bad;
    end
  end

endmodule
