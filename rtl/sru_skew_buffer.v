module sru_skew_buffer (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [127:0] write_data,
  input  wire         write_marker,
  input  wire         align_run,
  output reg          out_valid,
  output reg          out_error,
  output reg  [239:0] out_flit,
  output wire         overrun
);

  `include "sru_params.vh"

  reg  [6:0]   write_address;
  reg  [6:0]   marker_address;
  reg  [6:0]   read_pointer;
  reg          run_registered;
  reg          reading;
  reg          last_second;
  reg          data_valid;
  reg          data_second;
  reg  [7:0]   marker_age;
  reg  [127:0] first_beat;
  wire         start;
  wire [6:0]   read_address;
  wire         issue_second;
  wire [127:0] read_data;
  wire         first_load;
  wire         row_load;
  wire         row_data;
  wire         out_enable;
  reg          row_loaded;
  wire         first_clk;
  wire         out_clk;

  // write side, every beat in turn
  always @(posedge clk) begin
    if (!rst_n) begin
      write_address <= 7'd0;
      marker_address <= 7'd0;
    end else begin
      write_address <= write_address + 7'd1;
      if (write_marker) begin
        marker_address <= write_address;
      end
    end
  end

  // start register and read pointer
  assign start = run_registered && !reading;
  assign read_address = start ? marker_address : read_pointer;
  assign issue_second = !start && !last_second;

  always @(posedge clk) begin
    if (!rst_n) begin
      run_registered <= 1'b0;
      reading <= 1'b0;
      read_pointer <= 7'd0;
      last_second <= 1'b0;
      data_valid <= 1'b0;
      data_second <= 1'b0;
    end else begin
      run_registered <= align_run;
      reading <= run_registered;
      if (run_registered) begin
        read_pointer <= read_address + 7'd1;
        last_second <= issue_second;
      end
      data_valid <= run_registered;
      data_second <= issue_second;
    end
  end

  // beats written since the last detected marker, held at 129 once the marker is overwritten
  // A start reads from that marker, so the marker must not be overwritten before its read.
  // Once reads run, both pointers move every cycle and the lag cannot grow.
  // The write onto the marker counts as an overrun even when the marker is read at the same
  // edge, so the check does not rest on the memory returning the old word.
  assign overrun = (marker_age == 8'd128) && !reading;

  always @(posedge clk) begin
    if (!rst_n) begin
      marker_age <= 8'd129;
    end else if (write_marker) begin
      marker_age <= 8'd1;
    end else if (marker_age != 8'd129) begin
      marker_age <= marker_age + 8'd1;
    end
  end

  sru_sram_128x64 u_memory (
    .clk           (clk),
    .read_enable   (run_registered),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (rst_n),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // first beat held for the row
  assign first_load = data_valid && !data_second;

  sru_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always @(posedge first_clk) begin
    first_beat <= read_data;
  end

  // output register, loaded at each row boundary and cleared once a row has had its two cycles
  // The flit is zero whenever valid is low, so a cleared register needs no further clock.
  assign row_load = data_valid && data_second;
  assign row_data = rst_n && row_load && (read_data[113:112] == KIND_DATA);
  assign out_enable = row_load || (out_valid && !row_loaded) || !rst_n;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_loaded <= 1'b0;
    end else begin
      row_loaded <= row_load;
    end
  end

  sru_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always @(posedge out_clk) begin
    out_valid <= row_data;
    out_error <= row_data && read_data[114];
    if (row_data) begin
      out_flit <= {read_data[111:0], first_beat};
    end else begin
      out_flit <= 240'd0;
    end
  end

endmodule
